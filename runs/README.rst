Runs
====

Each row is one run of the flow or of synthesis alone, on the commit named.
Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the macros and 28 ps
of setup uncertainty, and hold at FF with 8 ps. Before the clock tree the
clocks are ideal, so the hold figures there only show the macro inputs' 50 ps
requirement. A record below explains each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - engines
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - r01
     - f5010fd
     - 8
     - synthesis
     -
     -
     -
     -
     -
     - 10,961
     - 83,418
   * - r02
     - f5010fd
     - 8
     - detailed placement
     - +45.8
     - 0
     - -14.4
     - not run
     - not run
     - 11,921
     - 79,257
   * - r03
     - ce55a66
     - 4 and 8
     - synthesis
     -
     -
     -
     -
     -
     - 8,442 (4)
     - 63,686 (4), 84,094 (8)
   * - r04
     - ce55a66
     - 4
     - detailed placement
     - +44.7
     - 0
     - -14.3
     - not run
     - not run
     - 9,262
     - 60,744
   * - r05
     - 450f891
     - 4
     - clock tree
     - +4.3
     - 0
     - -0.7
     - not run
     - not run
     - 10,626
     - 72,626
   * - r05
     - 450f891
     - 4
     - global route
     - +5.6
     - 0
     - +5.0
     - 0
     - not run
     - 10,679
     - 73,353
   * - r05
     - 450f891
     - 4
     - detailed route
     - +42.2
     - 0
     - -5.1
     - 0
     - 0 (router)
     - 10,679
     - 73,353
   * - r06a
     - f674b92 (trial)
     - 4
     - clock tree
     - +5.7
     - 0
     - +1.5
     - not run
     - not run
     - 10,648
     - 72,896
   * - r06b
     - trial
     - 4
     - clock tree
     - +5.2
     - 0
     - -5.7
     - not run
     - not run
     - 10,662
     - 73,087
   * - r06
     - dc7982d
     - 4
     - detailed placement
     - +59.2
     - 0
     - -14.3
     - not run
     - not run
     - 9,281
     - 61,014
   * - r06
     - dc7982d
     - 4
     - clock tree
     - +5.9
     - 0
     - -56.7
     - not run
     - not run
     - 10,775
     - 74,642
   * - r06
     - dc7982d
     - 4
     - global route
     - +8.5
     - 0
     - +4.0
     - 0
     - not run
     - 10,911
     - 76,487
   * - r06
     - dc7982d
     - 4
     - detailed route
     - +21.2
     - 0
     - -16.6
     - 0
     - 0 (router)
     - 10,911
     - 76,487
   * - r07
     - 7fef55f
     - 4
     - clock tree
     - -10.0
     - -10.0
     - -84.0
     - not run
     - not run
     - 10,748
     - 74,724
   * - r07
     - 7fef55f
     - 4
     - global route
     - +11.7
     - 0
     - +4.6
     - 0
     - not run
     - 10,855
     - 76,176
   * - r08
     - 5e974c5
     - 4
     - detailed route
     - +20.9
     - 0
     - -2.3
     - 0
     - 0 (router)
     - 10,855
     - 76,176
   * - r08
     - 5e974c5
     - 4
     - final, sign-off
     - +20.9
     - 0
     - -4.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 10,769 (sign-off)
     - 76,176
   * - r09
     - trial
     - 4
     - clock tree
     - -10.8
     - -10.8
     - +9.7
     - not run
     - not run
     - 10,224
     - 67,530
   * - r09
     - trial
     - 4
     - global route
     - +14.8
     - 0
     - +5.5
     - 0
     - not run
     - 10,225
     - 67,540
   * - r10
     - 9c8b042
     - 4
     - global route
     - +13.3
     - 0
     - +14.9
     - 0
     - not run
     - 10,254
     - 67,936
   * - r10
     - 9c8b042
     - 4
     - detailed route
     - +36.8
     - 0
     - +1.9
     - 0
     - 0 (router)
     - 10,254
     - 67,936
   * - r10
     - 84ab76a
     - 4
     - ECO and final
     - +36.8
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 10,254
     - 67,936
   * - r11
     - 8a143b3
     - 4
     - synthesis with the hierarchy kept
     -
     -
     -
     -
     -
     - 8,930
     - 66,378
   * - r12
     - dad71ae
     - 4
     - global placement
     - +59.2
     - 0
     - -14.4
     - not run
     - not run
     - 9,290
     - 61,079
   * - r12
     - dad71ae
     - 4
     - clock tree
     - +28.3
     - 0
     - +10.0
     - not run
     - not run
     - 10,267
     - 68,086
   * - r12
     - dad71ae
     - 4
     - global route
     - +18.7
     - 0
     - +15.0
     - 0
     - not run
     - 10,297
     - 68,508
   * - r13
     - 0b8f15f
     - 4
     - detailed placement
     - +58.5
     - 0
     - -14.3
     - not run
     - not run
     - 9,290
     - 61,079
   * - r13
     - 0b8f15f
     - 4
     - clock tree
     - +28.3
     - 0
     - +10.0
     - not run
     - not run
     - 10,267
     - 68,086
   * - r13
     - 0b8f15f
     - 4
     - global route
     - +18.7
     - 0
     - +15.0
     - 0
     - not run
     - 10,297
     - 68,508
   * - r13
     - 0b8f15f
     - 4
     - detailed route
     - +22.7
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 10,297
     - 68,508
   * - r13
     - 795f9ea
     - 4
     - ECO and final
     - +22.7
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 10,297
     - 68,508
   * - r16
     - 51b7bf8
     - 4
     - detailed placement
     - +58.5
     - 0
     - -14.3
     - not run
     - not run
     - 9,290
     - 61,079
   * - r16
     - 51b7bf8
     - 4
     - clock tree
     - +28.3
     - 0
     - +10.0
     - not run
     - not run
     - 10,267
     - 68,086
   * - r16
     - 51b7bf8
     - 4
     - global route
     - +18.7
     - 0
     - +15.0
     - 0
     - not run
     - 10,297
     - 68,508
   * - r16
     - 51b7bf8
     - 4
     - detailed route
     - +22.7
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 10,297
     - 68,508
   * - r16
     - 51b7bf8
     - 4
     - ECO and final
     - +22.7
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 10,297
     - 68,508
   * - r14
     - 0b8f15f
     - 4
     - clock tree, local gates copied
     - +8.9
     - 0
     - +10.1
     - not run
     - not run
     - 10,746
     - 70,652
   * - r15
     - 51b7bf8 (trial)
     - 4
     - clock tree, port registers moved (15 ps)
     - +24.5
     - 0
     - +10.0
     - not run
     - not run
     - 10,264
     - 68,051
   * - r15
     - 51b7bf8 (trial)
     - 4
     - global route
     - +5.3
     - 0
     - +15.0
     - 0
     - not run
     - 10,296
     - 68,494
   * - r17
     - 51b7bf8 (trial)
     - 4
     - clock tree, port registers moved (35 ps)
     - +24.5
     - 0
     - +10.0
     - not run
     - not run
     - 10,266
     - 68,078
   * - r17
     - 51b7bf8 (trial)
     - 4
     - global route
     - +5.9
     - 0
     - +15.0
     - 0
     - not run
     - 10,301
     - 68,563
   * - r18
     - 51b7bf8 (trial)
     - 4
     - clock tree, chains balanced on their registers
     - +12.5
     - 0
     - +10.0
     - not run
     - not run
     - 10,260
     - 68,000
   * - r18
     - 51b7bf8 (trial)
     - 4
     - global route
     - +21.1
     - 0
     - +14.7
     - 0
     - not run
     - 10,297
     - 68,507

   * - r19
     - 0652b4b
     - 4
     - detailed placement
     - +58.5
     - 0
     - -14.3
     - not run
     - not run
     - 9,290
     - 61,079
   * - r19
     - 0652b4b
     - 4
     - clock tree, chains balanced on their registers
     - +12.5
     - 0
     - +10.0
     - not run
     - not run
     - 10,260
     - 68,000
   * - r19
     - 0652b4b
     - 4
     - global route
     - +21.1
     - 0
     - +14.7
     - 0
     - not run
     - 10,297
     - 68,507
   * - r19
     - 0652b4b
     - 4
     - detailed route
     - +37.6
     - 0
     - +4.7
     - 0
     - 0 (router)
     - 10,297
     - 68,507
   * - r19
     - 65b73a1
     - 4
     - ECO and final
     - +37.6
     - 0
     - +5.4
     - 0
     - 0 (router)
     - 10,297
     - 68,507

   * - r20a
     - f7c8168
     - 4
     - detailed placement
     - +30.7
     - 0
     - -14.3
     - not run
     - not run
     - 9,272
     - 60,955
   * - r20a
     - f7c8168
     - 4
     - clock tree
     - +10.9
     - 0
     - +12.2
     - not run
     - not run
     - 10,227
     - 67,621
   * - r20a
     - f7c8168
     - 4
     - global route
     - +19.1
     - 0
     - +15.0
     - 0
     - not run
     - 10,268
     - 68,169
   * - r20
     - 7fdc409
     - 4
     - detailed placement
     - +30.7
     - 0
     - -14.3
     - not run
     - not run
     - 9,272
     - 60,955
   * - r20
     - 7fdc409
     - 4
     - clock tree, late port registers moved
     - +10.9
     - 0
     - +12.2
     - not run
     - not run
     - 10,227
     - 67,621
   * - r20
     - 7fdc409
     - 4
     - global route
     - +7.1
     - 0
     - +15.0
     - 0
     - not run
     - 10,271
     - 68,207
   * - r21
     - 7fdc409
     - 4
     - detailed placement
     - +30.7
     - 0
     - -14.3
     - not run
     - not run
     - 9,272
     - 60,955
   * - r21
     - 7fdc409
     - 4
     - clock tree, late port registers moved
     - +10.9
     - 0
     - +12.2
     - not run
     - not run
     - 10,227
     - 67,621
   * - r21
     - 7fdc409
     - 4
     - global route
     - +7.1
     - 0
     - +15.0
     - 0
     - not run
     - 10,271
     - 68,207
   * - r21
     - 7fdc409
     - 4
     - detailed route
     - +31.3
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 10,271
     - 68,207
   * - r21
     - 7fdc409
     - 4
     - ECO (none applied) and final
     - +31.3
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 10,271
     - 68,207

r06a and r06b are trials of the r06 settings in a scratch build folder, before
the commit: r06a with a 5 ps hold margin after the tree, r06b with the region
gates moved to the core's centre (runs/r05_r06_closure_trials.rst). r06 is the
clean ``make signoff`` of commit dc7982d (the flow of f674b92) on an empty build
folder. It was stopped as the ECO stage began and resumed there with commit
6780e8a, whose ECO routes in sessions of its own; no stage before it changed.
The resumed ECO route ended unfinished with the working session, so r06 has no
final layout. Its hold
figure after the tree is before global route's repair: with the 15 ps margin,
repair after the tree inserted 11,598 buffers and stopped short (RSZ-0064,
-52.3 ps against the margin at SI pins); repair at global route then inserted
1,841 more and left +4.0 ps.

r07 is ``make grt`` of commit 7fef55f, with the region gates moved above their
delay chains and the chains rebuilt from BUFx2, in a build folder that holds
r06's stages through detailed placement, whose inputs are unchanged. Its setup
miss after the tree is one clock gate's enable from the reset synchronizer
(-10.0 ps), repaired at global route (runs/r06_r07_clock_power.rst).

r08 is ``make signoff`` of commit 5e974c5 (the r07 flow) in a fresh clone, in a
build folder that holds r07's stages through global route, whose inputs are
unchanged. It is the first whole sign-off run. Its ECO route was stopped by
hand because it ran at the pace of a full route, so the ECO was not applied
and the routed database went on to fill and the final layout
(runs/r08_signoff.rst). The sign-off command fails on hold at FF only (-4.3 ps,
26 endpoints).

r09 is ``make grt FLOW_THREADS=4`` of the scan order that keeps each clock
gate's flops together in the chains, in a scratch build folder that holds r07's
stages through scan insertion. It carries 4,469 hold buffers after global route
against r07's 13,107 (runs/r07_r09_scan_order.rst). The flow holds the change
from the commit that records r09. r09 has not been routed in detail.

r10 is the current flow from global route on, in a scratch build folder that
held r09's stages through the clock tree, whose inputs equal the current
flow's: ``make final`` with those stages given as old files, global and
detailed route at commit 9c8b042 (8 and 12 threads), and the ECO, fill and
final stages at commit 84ab76a. Its sign-off run and own checks are in
runs/r10_closure.rst. From r10 on, the hold figure is the worst of both
corners; r10's worst after detailed route was at SS.

r11 is ``make report-unit-size`` of commit 8a143b3: synthesis with the
hierarchy kept, for the cells of each unit (specification, Size). Its cell
area excludes the eight macros at their Liberty area (687.97 um2 each).

r12 is ``make drt`` of commit dad71ae in a fresh clone with an empty build
folder, with the placement density set to 0.50 in place of 0.60 by an
overrides file. Its router's first pass took 5:18 hours of CPU against 7:06 in
r10. The working session ended in the router's second pass, so r12 has no
routed layout. The flow holds the density from commit 0b8f15f, and r13 repeats
r12's stages through global route with identical reports.

r13 is ``make signoff`` of commit 0b8f15f in the main checkout, with an empty
build folder and the locked limits compared. The fill stage stopped on a
missing RVT filler, and the run resumed at commit 795f9ea from the fill stage,
since the stamps of every earlier stage matched. The final netlist was written
again at commit 8ed1f3e for the own checks (runs/r13_release.rst).

r16 is ``make signoff`` of commit 51b7bf8 in the main checkout, in one
uninterrupted run from an empty build folder with the locked limits compared.
It repeats r13 exactly and is the run of release 1.0 (runs/r16_release.rst).

r19 is ``make signoff`` of commit 0652b4b in the main checkout from an empty
build folder with the locked limits compared, with the delay chains sized as in
r18. Sign-off failed on one hold endpoint at SS (-4.8 ps), which the flow had
read 10 ps better. Commit 65b73a1 fixes the flow's reading, and ``make
signoff`` at that commit reran the ECO, fill and final stages and sign-off in
the same build folder (runs/r19_release.rst). Its hold figure at detailed
route comes from the flow's earlier reading.

r20a is ``make signoff`` of commit f7c8168 (snapshot registers without reset)
in the main checkout from an empty build folder. It was stopped in detailed
route, since its tree put two port registers 53.4 ps after the mean clock
arrival at SS, over sign-off's 47.05 ps. r20 is ``make signoff`` of commit
7fdc409, which moves such registers up their branch, from another empty build
folder. It ended in detailed route when the machine was shut down, and that
machine's build folders were lost. r21 is the same ``make signoff`` of
7fdc409 on another machine from an empty build folder, uninterrupted
(runs/r21_release.rst). runs/signoff.csv is r21's record.

r14 is a trial of the clock tree on r13's detailed placement (r12's database,
which is byte for byte the same), in a scratch build folder,
with each local gate copied for every cluster of 20 flops before the tree was
built (specification, Clock gating). It was judged at the tree and not routed.

r15, r17 and r18 are trials of the clock tree stage on r13's detailed
placement, in scratch build folders, taken to global route and not routed in
detail (runs/r15_r18_port_registers.rst). r15 and r17 move the late port
registers up their branch, with tolerances of 15 and 35 ps. r18 balances each
delay chain on the mean arrival of the registers below it
(runs/r18_chain_balance.patch).

Cell areas include tap and end cap cells after placement and exclude the eight
macros (5,617.9 um2). The sign-off command's cell area of r08 is 86.7 um2 below
the flow's figure for the same cells, about the area of the taps and end caps,
and has no fillers in it. Placed cell counts exclude taps and end caps (3,553 in
r02, 2,972 in r04).

Records
-------

- r01_r03_engine_count.rst: the engine count from the first synthesized counts.
- r02_r04_placement.rst: the first placements of the full-size slice.
- r05_first_pass.rst: the first pass through clock tree and routing.
- r05_r06_closure_trials.rst: the rest of sign-off on r05, the ECO trials, own
  checks on r05's final layout and on bad inputs, and the trials r06a and r06b.
- r06_r07_clock_power.rst: idle power by branch of the tree, the delay-chain
  trials and r07.
- r08_signoff.rst: detailed route, the stopped ECO, the whole sign-off run and
  the own checks on r08.
- r07_r09_scan_order.rst: hold buffers by the pins that they delay, and the
  scan order by clock gate (r09).
- r08_views_power.rst: the hand-off views of r08 read back against the
  block's own timing, and its power at TT, SS and FF.
- r10_closure.rst: the hold margin at global route, the routing layers, the
  router's time per pass, the swap ECO and the sign-off run of r10.
- r13_release.rst: the placement density, the stage times from an empty build
  folder, the fill stop, and the sign-off run and own checks of r13.
- r16_release.rst: the release run, its stage times, and its sign-off and own
  checks against r13.
- r19_release.rst: the delay chains sized on their registers, the hold miss
  of the first pass and the flow's fix, and the sign-off run and own checks of
  r19.
- r15_r18_port_registers.rst: the late port registers, two ways of moving
  them (r15, r17) and the delay chains balanced on their registers (r18).
- r21_release.rst: the snapshot registers without reset, the late port
  registers of the first tree (r20a) and the step that moves them, and the
  sign-off run and own checks of r21.
