Closure run r10: hold margin, routing layers and the swap ECO
=============================================================

r10 takes the current flow from global route to sign-off. It ran in a scratch
build folder that held r09's stages through the clock tree, whose inputs equal
those of the current flow (r09 built them at 4 threads). Make was given those
stages as old files (``make final -o ...``), so their stamps were not compared.
Global route and detailed route ran the scripts of commit 9c8b042, at 8 and 12
threads. The ECO, fill and final stages ran those of commit 84ab76a, whose
changes before the ECO touch only the stage summaries' labels and the library
loading for RVT cells, which stays off until the ECO.

Hold margin at global route
---------------------------

The margin at global route went from 5 to 15 ps. It is derived in the
specification (Budgets) from r08's loss per endpoint class between global route
and the extracted layout. At global route r10 repaired 437 endpoints with 405
hold buffers, on top of the 4,459 placed after the tree (r09)::

    [INFO RSZ-0046] Found 437 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 405 hold buffers.

==========================  ==========  ==========
figure at global route      r09         r10
==========================  ==========  ==========
hold margin                 5 ps        15 ps
setup WNS (SS)              +14.8       +13.3 ps
hold WNS                    +5.5        +14.9 ps
cells                       67,540      67,936
utilization                 51.8        51.9 %
overflow                    0           0
==========================  ==========  ==========

After detailed routing the worst hold at FF by class, with the loss from global
route measured as in the specification (endpoints under 20 ps at either stage,
flow's own extraction), was:

===========================  =========  ==========  ==========  ======  ======
endpoints                    count      worst, grt  worst, drt  p99     worst
                                                                loss    loss
===========================  =========  ==========  ==========  ======  ======
from input ports             40         +15.2       +8.8        11.2    11.2
scan inputs (SI)             7,987      +15.0       +10.5       2.7     12.2
data inputs (D)              614        +14.9       +10.7       7.0     8.7
macro inputs                 364        +14.9       +6.9        12.8    18.6
===========================  =========  ==========  ==========  ======  ======

The losses repeat r08's within a few ps, and every class ends above zero at FF.
The worst hold after routing was at SS instead (+1.9 ps). The global-route
figure of +14.9 ps is the worst of both corners, so that path lost about 13 ps
at SS. Which class it belongs to was not looked up.

Routing layers
--------------

In r08 the router's first pass left 18,222 of its 21,309 violations on M2 and
M3, mostly end-of-line rules at cell pins, while M6 and M7 carried almost no
wire. The global-route adjustments went from 0.45, 0.30 and 0.25 (M2, M3, M4
to M7) to 0.60, 0.45, 0.25 and 0.15 (M5 to M7), and global route moved wire
up as intended::

    Layer         Resource        Demand        Usage (%)
    M2              321410        132651           41.27%     (r09: 174022, 37.04%)
    M3              623009        281550           45.19%     (r09: 339529, 40.32%)
    M4              698651        229447           32.84%     (r09: 203804, 29.17%)
    M5              827329        149698           18.09%     (r09:  90737, 12.36%)
    M6              597296         39264            6.57%     (r09:  24180,  4.63%)

After detailed routing M2 and M3 hold 71 and 165 mm of wire against 84 and
195 mm in r08, and M5 and M6 81 and 27 mm against 43 and 11 mm. The total
rose from 446 to 480 mm, and the vias fell from 737,053 to 707,759.

Detailed route
--------------

Detailed routing took 10,498 s at 12 threads and 28.6 GB, against 13,839 s at
8 threads and 27.1 GB in r08, and ended with no violation. Per iteration, with
the router's own CPU and elapsed times:

=========  ==========  =========  =========  ==========  =========  =========
iteration  r08 viol.   r08 CPU    r08 wall   r10 viol.   r10 CPU    r10 wall
=========  ==========  =========  =========  ==========  =========  =========
0          21,309      7:01:01    0:54:51    20,962      7:06:04    0:42:10
1          2,438       10:25:23   1:20:32    2,272       10:35:12   0:58:58
2          1,587       6:08:33    0:48:14    1,312       6:45:40    0:36:00
3          26          3:01:33    0:24:04    39          2:43:48    0:14:56
4 to 6     11, 5, 0    0:46:14    0:08:29    1, 1, 0     (in total  about 0:12)
=========  ==========  =========  =========  ==========  =========  =========

The gain is the thread count alone. The router spent the same CPU time on each
pass as in r08, although r10 has 11% fewer cells (67,936 against 76,176) and
its global route put 19% less demand on M2 and 17% less on M3. The first
pass's violations did not fall either, so the signal wiring as a whole is not
what sets the router's work. Two causes remain, and neither has been tested:

- Local density. The layout picture (runs/r10_final.png) shows the cells
  packed into the middle of the core at the placer's target density of 0.60,
  with wide empty margins along the bank columns and at the north and south
  edges. The standard cells fill about 41% of the core outside the banks, so the
  middle holds about half again the density that the area allows, and fewer
  cells only shrink the packed region. A target near the real density spreads
  the pins over more routing windows.
- The power grid. The M1 and M2 rails are joined by a via at every cut
  position along each rail, 2.64 million V1 shapes against some 700,000 vias
  of the signal routing, and every routing window must take them into
  account. A sparser connection (the cut pitch of that ``add_pdn_connect``)
  would cut them.

Each is judged by the first pass's CPU time (7.1 hours in r08 and r10). The
placement density also moves the tree, hold repair and global route, so it is
judged at global route first.

ECO
---

The ECO now mends hold first by swapping buffers on the failing paths for their
RVT twins, which moves no cell and changes no wire (specification, Budgets).
Its first version looked for paths at FF only. After detailed routing the worst
hold was at SS (+1.9 ps, against +6.9 ps at FF), so it found nothing to swap
and passed the database on. With both corners searched, one swap took hold to
+5.2 ps::

    before  setup     36.8 ps (SS)  hold      1.9 ps (FF)  slew misses    0  capacitance misses    0
    cells swapped to RVT: 1 in 1 rounds; swaps taken back for setup: 0
    rvt     setup     36.8 ps (SS)  hold      5.2 ps (FF)  slew misses    0  capacitance misses    0
    ECO APPLIED by threshold-voltage swaps alone, with no cell moved and no wire changed

(eco.rpt labelled the hold figure FF at the time. It is the worst of both
corners.) The stage took 176 s.

On r08's routed database the same ECO, run as a trial in a scratch folder,
swapped 339 buffers in three rounds and 178 s, and took hold from -2.3 ps to
+1.0 ps. ``make report-eco-wires`` compared a digest of every net's wires
before and after: all 76,791 nets were unchanged. The same report on r08's
earlier buffer ECO, before its route, finds 2,223 nets new or changed. Sign-off's
slack group on the trial's database passed in both modes and at every corner
(setup +20.9 ps, hold +0.97 ps), which shows that sign-off takes the RVT cells.

The buffer ECO of r08 had 2,220 nets to route again and ran at the pace of a
full route. Its log shows why a route on a routed database costs that much:
track assignment handled as many wires as in the full route (328,775 vertical
and 232,582 horizontal against 328,249 and 232,300), and the router visits
every routing window of the die in its first pass, whatever part of it
changed. The buffer repair stays in the ECO for what swaps cannot mend, with
that cost. Its retry after a pin without access point (DRT-1231) had never run
and was taken out.

Sign-off
--------

The sign-off command ran on r10's final layout in both modes and at SS, TT and
FF (``signoff run signoff/pcd_slice.toml -j 8 --record``) and passed::

    PASS  slack        39 of 39 items passed, 626 s
    PASS  clocks       16 of 16 items passed, 1467 s
    PASS  ir           2 of 2 items passed, 1599 s
    PASS  gatesim      24 of 24 items passed, 2087 s
    PASS  drc          3 of 3 items passed, 2196 s
    PASS  mutants      2 of 2 items passed, 2245 s
    figures: ... die_area_um2=32098 core_area_um2=30559 cell_area_um2=10167 wire_length_um=4.7996e+05
      power_mw=41.114 period_ns=0.941 setup_slack_ns=0.036751 hold_slack_ns=0.00694 ...
    SIGNOFF PASS pcd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every group that applies passed: design, bench, coverage, mutants (the four
listed survivors), gatesim, equiv, rtl, structure, crossings, size, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals (die area 32,098 um2 against
the goal of 32,100). ``lock`` read N/A, since the run's scratch clone held no
locked limits to compare with. runs/signoff.csv is this run's record.

==========================  ==============  ==============
figure (sign-off)           r08             r10
==========================  ==============  ==============
setup WNS, SS               +20.9 ps        +36.8 ps
hold WNS                    -4.3 ps         +6.9 ps
failing endpoints           26              0
port skew, ``clk``, SS      29.4 ps         42.3 ps (at most 47.05)
IR drop, VSS / VDD          2.95 / 2.75%    2.95 / 2.75%
power, workload, TT         41.16 mW        41.11 mW
wire                        446 mm          480 mm
cells, final                76,176          67,936
verdict                     FAIL            PASS
==========================  ==============  ==============

The port skew on ``clk`` grew from 29.4 to 42.3 ps at SS, at
``u_ingress.in_sof_q`` (438.1 ps against a mean of 395.8 ps), and is the
figure closest to its limit. The IR drop did not change, since its worst point
is still the supply pins of bank 4 (specification, Power grid).

Own checks
----------

The own checks ran beside the sign-off command on the same layout, and every
one passed:

=================  ================================================================
check              figures
=================  ================================================================
floorplan          aspect 1.257, outline 46.0% for the frozen netlist, 51.9% on the
                   layout, growth 5.96 points against the budget of 6.2
vt_mix             SLVT 0%, one RVT cell of 67,936
gated_flops        98.88%, 139 free-running flops of 12,421
bank_latency       3 cycles
reset_x            0 unknown outputs after reset
scan_shift         9 chains, the longest of 1,545 flops
power              idle 1.553 mW, full load 12.995 mW, 11.95% at TT
clock_skew         SRAM pins at most 16.6 ps from their capture flops, port registers
                   at most 27.5 ps off their mean, insertion 444.9 ps (SS)
=================  ================================================================

The floorplan check's growth by class on r10::

    growth by scan      905.2 um2   2.96 points
      growth by taps       86.7 um2   0.28 points
      growth by ports      19.6 um2   0.06 points
      growth by tree      616.2 um2   2.02 points
      growth by hold      354.6 um2   1.16 points
      growth by repair    187.8 um2   0.61 points
      growth, rest      -349.6 um2  -1.14 points (sizing, and synthesis buffers removed)

Every class lies within its line of the budget in the specification (Outline).
Hold takes 1.16 points against the 1.27 budgeted for the 15 ps margin.

Each own check then failed on its bad input (``make own-checks-bad``). The new
growth case, 3% of the core in added buffers, failed as it must::

    growth PASS failed on its bad input: CHECK FAIL floorplan: 1 items failed, first: FAIL  utilization 54.9% on this layout, growth 8.96 points within the budget of 6.20 points

Liberty views
-------------

``make views-check`` read r10's views back against the block's own timing and
passed at both corners, within 6.8 ps at SS and 4.9 ps at FF (limit 8 ps). The
flow now writes the views with the constraints' output loads held off. The
check failed on its bad input, the SS view against FF timing (+229.0 ps at
``out_data[21]``).

Not run or not changed
----------------------

- ``make power-corners`` was not run on r10, so the power at SS and FF is
  r08's (integration notes).
- The ``lock`` group has not compared a run yet.
- The clock tree, and with it the insertion delay, is r09's.
- r10 is not a clean run: its stages through the clock tree come from r09's
  build at 4 threads.
