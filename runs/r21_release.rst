Release run r21
===============

r21 is ``make signoff`` in the main checkout from an empty build folder, with
the locked limits compared, on commit 7fdc409. Its RTL is f7c8168's, in which
the four snapshot registers of the counters have no reset and change only in
a copy, and counter reads answer zero from ``rst_n`` until a snapshot after it
(specification, Crossings). The same commit has the detailed route stage read
the constraints after the SPEF, as the later stages do, and 7fdc409 adds a
step to the clock tree stage that moves late ``clk`` port registers up their
branch. It ran uninterrupted from 15:37:26 to 18:36:13, 10,727 s (2:59 h), and
gave SIGNOFF PASS on 28 groups, with every own check passing and failing on
its bad input.

Two earlier passes reused none of their files here. r20a, at f7c8168, was
stopped in detailed route, 48 minutes in, because its clock tree put two port
registers beyond sign-off's port skew limit (below). r20, at 7fdc409 like
r21, ended in detailed route when its machine was shut down, and its build
folder was lost with the machine. Their stages through global route are
recorded here from the reports read while they ran.

The snapshot registers
----------------------

Under ``rst_n`` the clk reset used to clear the snapshot registers at the
first ``clk`` edges after the fall, while the APB side, which sees the reset
two ``pclk`` flops later, could still capture them for a counter read. A new
assertion in ``pcd_counters`` holds them still outside a copy cycle and shift.
On the earlier RTL it fails in reset_clk at 4,734 ns, where ``rst_n`` falls over
a FRAMES snapshot of 1, and in reset_both and reset_sweep at the power-up
reset. On f7c8168 all twelve bench runs pass, and sign-off's function groups
pass with the same four surviving mutants as before (18, 90, 93 and 107).

Synthesis gives 63,471 cells (63,585 at 4d212dd) and 8,301.3 um2 of
standard cells. The scratch gate check of the testbench notes, rerun on six
runs, flags the snapshot gate alone, which no longer opens under reset.

The port registers in the first tree
------------------------------------

With the changed netlist, placement put ``u_ingress.in_sof_q`` and
``in_valid_q`` more than 60 um from their tree buffer, so the far-sink step
gave them a BUFx4f of their own, and the tree stage's report read::

    Registers on port paths against the mean arrival (ps)
    clk   ss    107 registers:  404.8 to  469.9, mean of all registers  416.4, worst offset   53.4

Sign-off allows 47.05 ps, and in r19 the tree's 32.4 ps came out as 33.5 ps
at sign-off, so the pass was stopped. Commit 7fdc409 moves each ``clk`` port
register that lies more than 30 ps after the mean up to the input net of the
buffer that drives it, and on up while that net is still too late, never past
a clock gate. In r20 it moved the two registers onto the leaf net above the
far-sink buffer (port_registers.rpt of the tree stage)::

    mean clk register arrival at SS 420.0 ps, tolerance 30.0 ps
    u_ingress.in_sof_q$_SDFF_PP0_/CLK      471.6   445.3   clknet_far_0 -> clknet_3_1_0_clk_regs
    u_ingress.in_valid_q$_SDFF_PP0_/CLK    471.6   445.3   clknet_far_0 -> clknet_3_1_0_clk_regs

and the report after timing repair read a worst offset of 29.3 ps at SS and
9.5 ps at FF. The leaf net's slew at SS stays at 56 ps (a probe on r20a's
tree database with the step applied).

==============================  ==========  ==========  ==========
figure (SS)                     r19         r20a        r20 and r21
==============================  ==========  ==========  ==========
detailed placement, setup       +58.5 ps    +30.7 ps    +30.7 ps
tree: latest ``clk`` register   480.0 ps    500.8 ps    500.8 ps
tree: port registers off the    32.4 ps     53.4 ps     29.3 ps
mean
tree: setup / hold              +12.5 /     +10.9 /     +10.9 /
                                +10.0 ps    +12.2 ps    +12.2 ps
global route: setup / hold      +21.1 /     +19.1 /     +7.1 /
                                +14.7 ps    +15.0 ps    +15.0 ps
global route: overflow          0           0           0
cells after global route        68,507      68,169      68,207
==============================  ==========  ==========  ==========

r20 and r21 read the same figures at every stage through global route, as
the flow's fixed thread count should give.

At global route r21 lost 12 ps of setup against r20a. Its worst path runs from
``u_ingress.cfg_loaded_q``, on the free-running tree, to bank 7's ingress
data, as in trials r15 and r17, where moving the same two registers up the
free-running tree cost 13 ps on the paths of ``cfg_enable_q``.

Detailed route, ECO and final
-----------------------------

The router took 4,463 s at 12 threads (6,149 s in r19) and left 0
violations: 12,399 after the first pass, 1,417, 745 and 15 after the next
three, and 0 after the guides pass. Since f7c8168 the stage reads the SPEF
before the constraints, as the later stages do, and its report read setup
+31.3 ps and hold +7.0 ps, the figures that sign-off then read. The worst
setup path is still ``u_ingress.cfg_loaded_q`` to bank 7's ingress data.

The ECO found nothing to mend (eco.rpt)::

    before  setup     31.3 ps (SS)  hold      7.0 ps (SS and FF)  slew misses    0  capacitance misses    0
    ECO NOT APPLIED: hold above its margin and no setup, slew or capacitance miss on the routed parasitics

and passed the routed database on unchanged, so the layout has no RVT cell.
Fill and final read the same figures, and 1,095,260 supply pins, none
unconnected.

In that case the ECO copies the database with Tcl's ``file copy``, which
keeps the modification time to the second only, so the copy reads 0.73 s
older than the routed database it came from. The own checks and their bad
inputs, which ``make signoff`` calls as make targets, therefore ran the ECO
stage twice more (126 s each). It read the same figures and copied the same
file, and fill, final and sign-off were not run again, since the fill
database stayed newer. The flaw is listed in the README as open.

Stage times
-----------

=========================  ==========  ==========  ==========
stage                      r21 wall    r20 wall    r19 wall
=========================  ==========  ==========  ==========
synthesis                  127 s       89 s        158 s
floorplan, grid, taps,     37 s        23 s        38 s
scan
global placement           432 s       299 s       452 s
detailed placement         109 s       73 s        157 s
clock tree                 1,623 s     1,414 s     2,390 s
global route               732 s       521 s       917 s
detailed route (12 thr.)   4,463 s     cut off     6,149 s
ECO                        115 s                   124 s
fill                       158 s                   142 s
final and views (SS, FF)   228 + 103 s             230 + 115 s
sign-off with own checks   2,598 s                 2,617 s
=========================  ==========  ==========  ==========

r20 ran on another machine. In r21, ``.ci/run`` on a clean clone of 7fdc409
ran beside synthesis and global placement and took 669 s.

Sign-off
--------

As ``make signoff`` calls it (``signoff run signoff/pcd_slice.toml -j 8
--record``), beside the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 794 s
    PASS  ir           2 of 2 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  rtl          7 of 7 items passed, 1515 s
    figures: ... synth_cells=63463 die_area_um2=32098 core_area_um2=30559 cell_area_um2=10184
      wire_length_um=5.0615e+05 power_mw=41.276 period_ns=0.941 setup_slack_ns=0.031306
      hold_slack_ns=0.006957 ...
    SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` read N/A, since the run wrote runs/signoff.csv rather than compared
it. The worst hold path is bank 7's address register to its macro at FF
(+7.0 ps), and at SS bank 0's write data (+23.3 ps). The mutant group kept
the four survivors 18, 90, 93 and 107.

==========================  ==================  ==================
figure (sign-off)           r19                 r21
==========================  ==================  ==================
setup WNS, SS               +37.6 ps            +31.3 ps
hold WNS                    +5.3 ps             +7.0 ps
port skew, ``clk``, SS      33.5 ps             21.3 ps
                            (``hold[872]``)     (``in_valid_q``)
port skew, ``pclk``, SS     2.6 ps              2.9 ps
mean ``clk`` arrival, SS    400 ps              398 ps
clock slew, TT              57.5 ps             48.5 ps
IR drop, VSS / VDD          2.97 / 2.77%        2.97 / 2.76%
power, workload, TT         41.20 mW            41.28 mW
die / core                  32,098 /            32,098 /
                            30,559 um2          30,559 um2
wire                        508 mm              506 mm
==========================  ==================  ==================

Own checks
----------

``make own-checks`` on the final layout (build/pcd_slice/checks/summary.txt)::

    floorplan PASS core_aspect=1.257 outline_utilization_pct=45.9 utilization_pct=52.0 growth_points=6.07
    vt_mix PASS slvt_pct=0.00 lvt_pct=100.00 rvt_pct=0.00
    gated_flops PASS gated_flop_pct=98.87 free_running_flops=140
    bank_latency PASS bank_read_to_engine_cycles=3
    reset_x PASS unknown_outputs_after_reset=0
    scan_shift PASS scan_chains=9 scan_longest_chain=1545
    power PASS ... idle_power_mw=1.6064 load_power_mw=13.1839 idle_to_load_pct=12.18
    clock_skew PASS sram_skew_ps=17.3 port_register_skew_ps=14.2 insertion_delay_ps=430.0

``make own-checks-bad`` saw each of the eight fail on its bad input. The
outline's 45.9% is that of this netlist, 114 cells smaller than 4d212dd's,
for which the specification derives the core at 46.0%.

Views and power by corner
-------------------------

After the run, a copy of the final folder in another folder was read by
``make views``, ``views-check``, ``views-check-bad``, ``power-corners`` and
``power-corners-bad`` with VIEWS_RUN=r21 (1,654 s in all, with two
simulation jobs). Each Liberty view is within 6.8 ps of the block's own
timing at SS and 4.8 ps at FF (limit 8 ps), and the slow view read against
the fast timing failed by 230.1 ps. Power, in mW, standard cells and banks::

    corner  idle cells  idle macro  idle total  load cells  load macro  load total  cells pct
    TT          1.6064      1.0312      2.6376     13.1839     13.6906     26.8745      12.18
    SS          2.4592      1.0312      3.4904     11.6437     13.6906     25.3343      21.12
    FF          2.0094      1.0312      3.0406     17.4545     13.6906     31.1451      11.51

The bound is judged at TT. At SS the cells' leakage at 100 C takes the ratio
to 21.12%, over the specification's 15%, as in r19 (20.89%).
