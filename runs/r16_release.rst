Release run r16
===============

r16 is ``make signoff`` of commit 51b7bf8 in the main checkout, in one
uninterrupted run from an empty build folder, with the locked limits in
signoff/ for the ``lock`` group to compare. It started at 14:41:13 and gave its
verdict at 19:00:28, 4:19 hours. The flow ran at its pinned thread counts, 8
for every stage and 12 for detailed routing. The clock tree trials r17 and
r18 (runs/r15_r18_port_registers.rst) ran beside it at 3 and 4 threads until
the second iteration of detailed routing, so the stage times below are longer
than r13's for the same work.

Commit 51b7bf8 differs from r13's flow only in the fill and final stages
(RVT fillers, commits 795f9ea and 8ed1f3e), so r16 repeats r13 and is the
run that r13 could not be, since r13 stopped in the fill stage and resumed.

Stage times
-----------

=========================  ============  ==========  ========
stage                      r16 wall      r13 wall    peak
=========================  ============  ==========  ========
synthesis                  242 s         188 s       0.4 GB
floorplan, grid, taps,     51 s          43 s        0.4 GB
scan
global placement           730 s         599 s       1.4 GB
detailed placement         216 s         162 s       1.5 GB
clock tree                 2,123 s       1,704 s     1.5 GB
global route               1,211 s       884 s       2.7 GB
detailed route (12 thr.)   7,758 s       7,056 s     28.8 GB
ECO                        116 s         165 s       1.9 GB
fill                       143 s         206 s       3.1 GB
final and views (SS, FF)   203 + 115 s   310 + 166   2.9 GB
sign-off with own checks   2,646 s       2,731 s     not read
=========================  ============  ==========  ========

Sign-off itself took 1,820 s of the 2,646, and the own checks and their bad
inputs ran beside it and after it.

The router went through the same passes as r13, with the same violation
counts (19,434, 1,799, 914, 17, then 0 after the fourth iteration). Its CPU
time was 22:26 hours against r13's 20:24, and its wall time 2:01 hours of
routing against 1:50, while the trials shared the machine in the first two
passes.

Repeatability
-------------

Every stage's report through global route equals r13's, the detailed
placement database is byte for byte r13's, and the ECO made the same single
RVT swap (hold +3.5 to +5.5 ps)::

    before  setup     22.7 ps (SS)  hold      3.5 ps (SS and FF)  slew misses    0  capacitance misses    0
    cells swapped to RVT: 1 in 1 rounds; swaps taken back for setup: 0
    rvt     setup     22.7 ps (SS)  hold      5.5 ps (SS and FF)  slew misses    0  capacitance misses    0

The final DEF, netlist, abstract LEF and both Liberty views are byte for byte
r13's final rerun at 8ed1f3e, and the SPEF of both corners differs only in its
date line. The fill stage placed the RVT fillers and did not stop.

Sign-off
--------

The sign-off command ran beside the own checks, as ``make signoff`` calls it
(``signoff run signoff/pcd_slice.toml -j 8 --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  rtl          7 of 7 items passed, 1817 s
    figures: ... die_area_um2=32098 core_area_um2=30559 cell_area_um2=10211 wire_length_um=5.0782e+05
      power_mw=41.207 period_ns=0.941 setup_slack_ns=0.022739 hold_slack_ns=0.005502 ...
    SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 260 item lines of the report read as r13's, apart from the folder named in
the DRC and mutant lines. runs/signoff.csv, which the run wrote, equals r13's
file, so the figures match the README's exactly. ``record`` read N/A, since the
run wrote that file rather than compared it.

==========================  ==============================
figure (sign-off)           r16
==========================  ==============================
setup WNS, SS               +22.7 ps
hold WNS                    +5.5 ps
port skew, ``clk``, SS      45.6 ps (at most 47.05), at
                            ``u_ingress.in_sof_q``
clock slew, TT              58.1 ps (at most 60)
IR drop, VSS / VDD          2.97 / 2.77%
power, workload, TT         41.21 mW
die / core                  32,098 / 30,559 um2
wire                        508 mm
==========================  ==============================

Own checks
----------

``make signoff`` exits with an error, because the own clock check fails as it
did in r13::

    FIGURE sram_skew_ps 26.3
    FIGURE port_register_skew_ps 59.8
    FIGURE insertion_delay_ps 456.5
    CHECK FAIL clock_skew: ss clk port registers 59.8 ps off the mean (1 at SS)

The other own checks pass with r13's figures: floorplan 46.0% for the frozen
netlist and 6.10 of 6.2 points of growth, SLVT 0%, 98.88% of flops gated, bank
read to engine 3 cycles, no unknown output after reset, nine scan chains of at
most 1,545 flops, and idle power 12.00% of full load at TT (1.572 against
13.099 mW). Each own check failed on its bad input.

Views and power
---------------

``make views-check`` and ``make power-corners`` ran on r16's final layout
after the verdict, each with its bad input, and gave r13's figures. The
Liberty views agree with the block's own timing within 7.1 ps at SS and
4.3 ps at FF (limit 8 ps), and the bad view failed at +216.3 ps. Idle power
is 12.00% of full load for the standard cells at TT, 21.01% at SS and 11.34%
at FF. The bad power input failed at 100.00% at TT.
