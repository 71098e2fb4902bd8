Release run r13: placement density and the clean sign-off
=========================================================

r13 is ``make signoff`` of commit 0b8f15f in the main checkout, from an empty
build folder, with the locked limits in signoff/ for the ``lock`` group to
compare. The flow ran at its pinned thread counts, 8 for every stage and 12
for detailed routing, with nothing else on the machine apart from the r14
trial at 4 threads during the clock tree.

Placement density
-----------------

r10's layout showed the cells packed into the middle of the core at the
placer's target density of 0.60, and its router spent 7:06 hours of CPU on the
first pass, as in r08 with 11% more cells. Trial r12 (commit dad71ae with the
target set to 0.50 by an overrides file, from an empty build folder) spread
the cells further east and west and cut that pass to 5:18 hours. The flow took
the 0.50 in commit 0b8f15f. r13 repeats r12's reports through global route
exactly, and its detailed placement database is byte for byte r12's.

==========================  ==========  ==========
figure                      r10         r13
==========================  ==========  ==========
density target              0.60        0.50
setup WNS, global route     +13.3 ps    +18.7 ps
hold WNS, global route      +14.9 ps    +15.0 ps
cells, global route         67,936      68,508
utilization, global route   51.9%       52.1%
M2 / M3 demand              132,651 /   151,105 /
                            281,550     301,899
wire after routing          480 mm      508 mm
vias                        707,759     706,866
==========================  ==========  ==========

The wider spread costs 6% more wire and 572 more cells at global route. The
hold repair after the tree accounts for 516 of them (4,975 hold buffers
against r09's 4,459, whose tree r10 used), while the tree itself has 23 buffers
fewer (2,028 against 2,051).

Stage times
-----------

Wall time of each stage from the empty build folder, from the stages'
time.txt files:

=========================  ============  ========
stage                      wall          peak
=========================  ============  ========
synthesis                  188 s         0.4 GB
floorplan, grid, taps,     43 s          0.4 GB
scan
global placement           599 s         1.4 GB
detailed placement         162 s         1.5 GB
clock tree                 1,704 s       1.5 GB
global route               884 s         2.7 GB
detailed route (12 thr.)   7,056 s       28.5 GB
ECO                        165 s         1.9 GB
fill                       206 s         3.1 GB
final and views (SS, FF)   310 + 166 s   2.9 GB
sign-off with own checks   2,731 s       not read
=========================  ============  ========

``make signoff`` took 3:01:56 up to the stop in the fill stage and 0:57:42
after the resumption, 4:00 hours in all, within the aim of five hours.

Detailed route
--------------

Per iteration, with the router's own CPU and elapsed times at 12 threads:

=========  ==========  =========  =========  ==========  =========  =========
iteration  r10 viol.   r10 CPU    r10 wall   r13 viol.   r13 CPU    r13 wall
=========  ==========  =========  =========  ==========  =========  =========
0          20,962      7:06:04    0:42:10    19,434      5:06:11    0:27:11
1          2,272       10:35:12   0:58:58    1,799       8:28:58    0:44:44
2          1,312       6:45:40    0:36:00    914         4:37:35    0:24:38
3          39          2:43:48    0:14:56    17          2:07:00    0:12:12
4 to 6     1, 1, 0     1:03:47    0:12:13    0           0:03:58    0:01:27
total      0           28:14:38   2:44:24    0           20:23:47   1:50:17
=========  ==========  =========  =========  ==========  =========  =========

The stage took 7,056 s and 28.5 GB, against 10,498 s in r10, and ended with no
violation after the fourth iteration. The router's CPU fell by 28% over the
whole stage. The second cause named in r10's record, the 2.64 million V1 cuts
of the rails, was not tested.

ECO and fill
------------

After routing the worst hold was +3.5 ps, at SS. The ECO swapped one buffer
for its RVT twin and took it to +5.5 ps in 165 s, with no cell moved and no
wire changed::

    before  setup     22.7 ps (SS)  hold      3.5 ps (SS and FF)  slew misses    0  capacitance misses    0
    cells swapped to RVT: 1 in 1 rounds; swaps taken back for setup: 0
    rvt     setup     22.7 ps (SS)  hold      5.5 ps (SS and FF)  slew misses    0  capacitance misses    0

The fill stage then stopped::

    [ERROR DPL-0050] No fillers found for RVTN.

The filler placer fills each gap with fillers of the implant of the cell beside
it, and the flow offered LVT fillers only. r10's single RVT cell did not stop
it, and why was not looked up. Commit 795f9ea adds the RVT fillers to the list
whenever the database holds RVT cells. ``make signoff`` was then run again in
the same checkout and build folder. The content stamps of every stage up to
the ECO matched the new commit, so only fill, final and sign-off ran again.
r13 is therefore not one uninterrupted run from an empty folder: its stages
through the ECO ran from empty at 0b8f15f, and the rest at 795f9ea.

Sign-off
--------

The sign-off command ran on the final layout beside the own checks
(``signoff run signoff/pcd_slice.toml -j 8 --record``, 2,731 s) and passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1210 s
    PASS  clocks       16 of 16 items passed, 1734 s
    PASS  ir           2 of 2 items passed, 2196 s
    PASS  drc          3 of 3 items passed, 2476 s
    PASS  mutants      2 of 2 items passed, 2576 s
    figures: ... die_area_um2=32098 core_area_um2=30559 cell_area_um2=10211 wire_length_um=5.0782e+05
      power_mw=41.207 period_ns=0.941 setup_slack_ns=0.022739 hold_slack_ns=0.005502 ...
    SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``lock`` group compared the locked limits and passed. ``record`` read N/A,
since the run wrote its figures to runs/signoff.csv. The rest of the 28 groups
are those that passed in r10.

==========================  ==============  ==============
figure (sign-off)           r10             r13
==========================  ==============  ==============
setup WNS, SS               +36.8 ps        +22.7 ps
hold WNS                    +6.9 ps         +5.5 ps
port skew, ``clk``, SS      42.3 ps         45.6 ps (at most 47.05)
clock slew, TT              not read        58.1 ps (at most 60)
IR drop, VSS / VDD          2.95 / 2.75%    2.97 / 2.77%
power, workload, TT         41.11 mW        41.21 mW
wire                        480 mm          508 mm
cells, final                67,936          68,508
verdict                     PASS            PASS
==========================  ==============  ==============

The worst setup path runs from ``u_ingress.cfg_enable_q`` to the ingress data
register of bank 7, and the worst hold path (FF) from ``macro_data[62]`` of
bank 0 to its macro's write data pin. The port skew on ``clk`` is at
``u_ingress.in_sof_q`` (448.2 ps against a mean of 402.6 ps), as in r10, and is
1.5 ps inside its limit.

The final stage ran a second time at commit 8ed1f3e, which leaves the RVT
fillers out of the netlist. Its database, DEF, LEF and Liberty views are byte
for byte those that sign-off read. The GDS differs in its time stamps only: a
GDS written again from the same DEF gives the same records once the library
and cell dates are masked. The SPEF files were extracted again from the same
database, and the earlier ones were not kept for a comparison.

Own checks
----------

The own checks first ran beside the sign-off command on the final netlist of
795f9ea. The reset-X and power checks stopped there, because the netlist held
the ten RVT fillers and no Liberty model exists for them::

    CHECK FAIL reset_x: cell models: liberty_models: no Liberty for FILLER_ASAP7_75t_R, FILLERxp5_ASAP7_75t_R

With the netlist of 8ed1f3e all own checks ran again (``make own-checks`` and
``make own-checks-bad``):

=================  ================================================================
check              figures
=================  ================================================================
floorplan          aspect 1.257, outline 46.0% for the frozen netlist, 52.1% on the
                   layout, growth 6.10 points against the budget of 6.2
vt_mix             SLVT 0%, one RVT cell of 68,508
gated_flops        98.88%, 139 free-running flops of 12,421
bank_latency       3 cycles
reset_x            0 unknown outputs after reset
scan_shift         9 chains, the longest of 1,545 flops
power              idle 1.572 mW, full load 13.099 mW, 12.00% at TT
clock_skew         **fails**: port registers on ``clk`` 59.8 ps off their mean at SS
                   (limit 47), SRAM pins at most 26.3 ps from their capture flops,
                   insertion 456.5 ps (SS)
=================  ================================================================

Each own check then failed on its bad input, and the clock check also fails
on the layout itself, on the port registers at SS::

    ss  port registers on clk                    mean   396.1 ps  off mean   59.8 ps  limit  47.0 ps
    CHECK FAIL clock_skew: ss clk port registers 59.8 ps off the mean (1 at SS)

A scratch copy of the check that prints each register more than 35 ps off the
mean names two, ``u_ingress.in_sof_q`` and ``u_ingress.in_valid_q``, both at
455.9 ps. They are free-running, so the tree builder hangs them on the tree
of the free registers (``clk_regs``, 86 flops), which sits behind a chain of
eleven BUFx2 and one BUFx16f that balances it against the gated branches, and
then four levels of BUFx16f. The other port registers sit behind the ingress
and egress gates at about 396 ps. In r10 the same two registers were the worst
in sign-off's figure (438.1 ps), and the own check read 27.5 ps. Why they
moved later between r10 and r13 was not looked up. Sign-off measures against the
mean of its 107 port registers and passes with 45.6 ps. The fix belongs in the
tree stage, where the flow balances the macros' clock pins already. An ECO on
the routed database would need the full-pace route that r10's record
describes, so it was not tried.

The floorplan check's growth by class::

    growth by scan      905.2 um2   2.96 points
      growth by taps       86.7 um2   0.28 points
      growth by ports      19.6 um2   0.06 points
      growth by tree      613.3 um2   2.01 points
      growth by hold      393.4 um2   1.29 points
      growth by repair    196.0 um2   0.64 points
      growth, rest      -350.3 um2  -1.15 points (sizing, and synthesis buffers removed)

Hold and repair are 0.02 points over their lines of the budget in the
specification (Outline), and the total of 6.10 points is within the 6.2.

Liberty views
-------------

``make views-check`` read r13's views back against the block's own timing and
passed, within 7.1 ps at SS and 4.3 ps at FF (limit 8 ps). The check failed on
its bad input, the SS view against FF timing (+216.3 ps at ``out_data[18]``).

Power by corner
---------------

``make power-corners`` on the final netlist of 8ed1f3e, in mW:

======  =====  =====  ========  ========  ===============
corner  idle   idle   workload  workload  idle over
        cells  total  cells     total     workload, cells
======  =====  =====  ========  ========  ===============
TT      1.57   2.60   13.10     26.79     12.00%
SS      2.43   3.46   11.58     25.27     21.01%
FF      1.96   3.00   17.33     31.02     11.34%
======  =====  =====  ========  ========  ===============

The banks draw 1.03 mW in idle and 13.69 mW in the workload at every corner.
The figures stay within a few percent of r08's.

Not run or not changed
----------------------

- r13 is not one uninterrupted run from an empty build folder (ECO and fill,
  above). The release needs that run of the release commit.
- The own clock check fails on two port registers, and no fix was run.
- The V1 cuts of the rails, the second suspected cause of the router's time,
  were not tested.
- The SPEF files that sign-off's run saw were not kept, so the second final
  stage's SPEF was not compared with them.
