Release run r19
===============

r19 is ``make signoff`` in the main checkout from an empty build folder, with
the locked limits compared, on commit 0652b4b, which sizes each delay chain of
the clock tree on the mean arrival of the registers below it (trial r18,
runs/r15_r18_port_registers.rst). It ran uninterrupted from 20:04:12 to its
verdict at 23:49:06, 3:45 hours, and sign-off failed on hold at SS by 4.8 ps
on one endpoint. The cause was in the flow's timing sessions after routing,
which commit 65b73a1 fixes. ``make signoff`` at 65b73a1 then reran the ECO,
fill and final stages and sign-off in the same build folder, since the stamps
of every stage through detailed route were unchanged, and gave SIGNOFF PASS
with every own check passing.

Clock tree
----------

The tree is r18's, byte for byte, at 8 threads against r18's 3. Seventeen of
the 33 delay chains changed. Chain 12, above the 86 free-running registers with
the input registers of ``in_valid`` and ``in_sof``, lost two stages, and the
chains above small groups of registers lost up to three. The report of the tree
stage (delay_chains.rpt, offset of the chain's registers from their clock's
mean before and after sizing, ps)::

    chain  last stage                   before  after registers    offset     final
    12     delaybuf_197_clk                 11      9        86      31.6      -2.7
    14     delaybuf_180_clk                  6      4       256      33.9      -0.2
    24     delaybuf_168_clk                  9      6        16      56.2       3.1

====================================  =========  =========
after the tree (SS)                   r16        r19
====================================  =========  =========
latest ``clk`` register (ps)          514.3      480.0
port registers against the mean (ps)  44.2       32.4
setup WNS (ps)                        +28.3      +12.5
hold WNS (ps)                         +10.0      +10.0
cells                                 68,086     68,000
====================================  =========  =========

Global route read +21.1 ps of setup and +14.7 ps of hold with 68,507 cells and
no overflow, as r18 did.

Detailed route
--------------

The router took 1:36 hours at 12 threads (CPU 17:57 hours, peak 28.2 GB),
against 2:01 hours in r16 with trials beside it and 1:50 hours in r13. It went
through the same passes (19,787, 1,891, 928, 14, then 0 violations after the
fourth iteration). Setup after routing is +37.6 ps against r16's +22.7 ps. The
worst path is still ``u_ingress.cfg_enable_q`` to bank 7's ingress data, whose
launch clock now arrives at 435.6 ps (504.1 ps in r13).

The hold miss
-------------

Sign-off on the first pass::

    FAIL  slack        37 of 39 items passed, 507 s
        fail hold/func/SS: -0.004809 ns (at least 0), scan_in[3] to
          u_sequencer.u_decode.g_halves.first_changed[0]$_DFF_P_/SI; 1 of 25655 endpoints miss

The ECO had read +4.7 ps before its swap and +5.4 ps after it. The port
budgets count from the register nearest the mean clock arrival, which the
constraints pick when they are read. The ECO, fill and final sessions read the
constraints before the SPEF, so they picked that register on parasitics
estimated from placement, while sign-off picks it on the extracted ones. In
r19 sign-off took ``g_engine[2].u_engine.hold[40]``, at 366.6 ps at SS on the
launch side, and the flow's choice sat about 10 ps later, so the flow saw every
input's hold path 10 ps better than sign-off. In r16 the flow and sign-off read
the same hold slack, +5.5 ps.

Commit 65b73a1 reads the SPEF in those sessions ahead of the constraints, and
once more after them for the port loads (flow/timing_extracted.tcl). The ECO
then read the miss and swapped the input buffer of ``scan_in[3]`` and one
inverter to their RVT twins::

    before  setup     37.6 ps (SS)  hold     -3.4 ps (SS and FF)  slew misses    0  capacitance misses    0
    cells swapped to RVT: 2 in 1 rounds; swaps taken back for setup: 0
    rvt     setup     37.6 ps (SS)  hold      5.4 ps (SS and FF)  slew misses    0  capacitance misses    0

The flow still reads -3.4 ps where sign-off read -4.8 ps, because the flow's
session holds both corners and picks one register for both, while sign-off
picks one per corner. The ECO's hold margin of 5 ps covers that. The detailed
route stage's own report (hold +4.7 ps) still comes from the old order, since
changing that stage would route again.

Stage times
-----------

=========================  ============  ==========
stage                      r19 wall      r16 wall
=========================  ============  ==========
synthesis                  158 s         242 s
floorplan, grid, taps,     38 s          51 s
scan
global placement           452 s         730 s
detailed placement         157 s         216 s
clock tree                 2,390 s       2,123 s
global route               917 s         1,211 s
detailed route (12 thr.)   6,149 s       7,758 s
ECO                        124 s         116 s
fill                       142 s         143 s
final and views (SS, FF)   230 + 115 s   203 + 115 s
sign-off with own checks   2,617 s       2,646 s
=========================  ============  ==========

The first pass ran alone on the machine and gave its verdict 3:45 hours after
the start. The stages after 65b73a1 took 164 s (ECO), 189 s (fill), 276 + 120 s
(final and views) and 2,613 s (sign-off with own checks, of which sign-off
itself 2,013 s), 53 minutes in all.

Sign-off
--------

The second pass, as ``make signoff`` calls it (``signoff run
signoff/pcd_slice.toml -j 8 --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 594 s
    PASS  clocks       16 of 16 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 1667 s
    PASS  rtl          7 of 7 items passed, 2013 s
    figures: ... die_area_um2=32098 core_area_um2=30559 cell_area_um2=10211 wire_length_um=5.0761e+05
      power_mw=41.196 period_ns=0.941 setup_slack_ns=0.037609 hold_slack_ns=0.005296 ...
    SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` read N/A, since the run wrote runs/signoff.csv rather than compared
it. The worst hold path is still ``scan_in[3]`` at SS, now +5.3 ps, and at FF
the worst is the write data of bank 0 (+5.4 ps).

==========================  ==============  ==============
figure (sign-off)           r16             r19
==========================  ==============  ==============
setup WNS, SS               +22.7 ps        +37.6 ps
hold WNS                    +5.5 ps         +5.3 ps
port skew, ``clk``, SS      45.6 ps         33.5 ps
                            (``in_sof_q``)  (``u_egress.hold[872]``)
clock slew, TT              58.1 ps         57.5 ps
IR drop, VSS / VDD          2.97 / 2.77%    2.97 / 2.77%
power, workload, TT         41.21 mW        41.20 mW
die / core                  32,098 /        32,098 /
                            30,559 um2      30,559 um2
wire                        508 mm          508 mm
==========================  ==============  ==============

The limits are 47.05 ps of port skew, 60 ps of clock slew and 3% of drop.

Own checks
----------

``make signoff`` exited without error, and every own check passed::

    FIGURE sram_skew_ps 26.1
    FIGURE port_register_skew_ps 13.0
    FIGURE insertion_delay_ps 434.0
    CHECK PASS clock_skew

The port registers sit at most 13.0 ps from their mean at SS, against 59.8 ps
in r16 and the limit of 47 ps, and the insertion delay fell from 456.5 to
434.0 ps. The other own checks read: floorplan 46.0% for the frozen netlist and
6.10 of 6.2 points of growth, SLVT 0% (two RVT cells), 98.88% of flops gated,
bank read to engine 3 cycles, no unknown output after reset, nine scan chains
of at most 1,545 flops, and idle power 11.87% of full load at TT (1.554
against 13.091 mW, 12.00% in r16). Each own check failed on its bad input.

Views and power
---------------

``make views-check`` and ``make power-corners`` ran on r19's final layout after
the verdict, each with its bad input. The Liberty views agree with the block's
own timing within 7.2 ps at SS and 4.2 ps at FF (limit 8 ps), and the bad view
failed at +223.6 ps. Idle power is 11.87% of full load for the standard cells
at TT, 20.89% at SS and 11.21% at FF (r16: 12.00%, 21.01% and 11.34%). The
bad power input failed at 100.00% at TT.

Not run
-------

- ``make signoff`` of 65b73a1 from an empty build folder. The stages through
  detailed route come from the first pass at 0652b4b, whose inputs to those
  stages are the same files.
