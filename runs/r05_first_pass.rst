First pass through the clock tree and routing (r05)
===================================================

r05 takes the frozen RTL with four engines from synthesis through the clock
tree, timing repair and global routing, then detailed routing (make drt, then
make final). The flow scripts are those of commit 450f891. The same stages ran
first on the eight-engine database of r02 while the scripts were written; that
run reached global route (setup +9.2 ps, hold +5.0 ps, no overflow, 94,304
cells) and its detailed routing was stopped after 44 minutes with 26,755
violations left after the first iteration, mostly M2 end-of-line spacing.

Clock tree
----------

The tree is built on M5 wires with BUFx12f and BUFx16f. Each macro clock pin is
taken off the macro tree and hung on its bank gate's register tree, then
balanced against the bank port's capture flops with up to six BUFx4f. At SS
the macro pins arrive within 23 ps of their capture flops' mean (bank 2 is the
worst, 467.6 ps against 444.5). The registers on port paths lie within 29.9 ps
of their mean on ``clk`` and 64.0 ps on ``pclk`` at SS::

    clk   ss    107 registers:  404.3 to  455.1, mean of all registers  425.2, worst offset   29.9
    pclk  ss     89 registers:   52.7 to  120.2, mean of all registers  116.7, worst offset   64.0

The SDC is sourced again after the tree, so the port budgets count from the
mean arrival. Hold repair at FF then inserted 9,894 hold buffers at 6,845
endpoints::

    [INFO RSZ-0046] Found 6845 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9894 hold buffers.

Most of them sit on scan paths (QN to SI), which the flow times with
``scan_en`` free so that shift mode gets its hold repair. The chains are
stitched by location without regard to the gated branches, so many hops cross
from one branch to another with a large skew. Stitching each chain within a
branch would remove most of them. This is the main open point of the tree: it
costs about 12,000 cells (60,711 placed, 72,626 after the tree) and much of the
detailed routing time.

The region gates are not next to the clock root. The tree builder puts them on
a tree of their own, 5 to 10 buffers deep, and balances their latency with
delay buffers. This is the second open point.

Figures
-------

==================  ===========  ===========  ============  ==============
figure              placement    clock tree   global route  detailed route
==================  ===========  ===========  ============  ==============
setup WNS at SS     +65.1 ps     +4.3 ps      +5.6 ps       +42.2 ps
setup TNS at SS     0            0            0             0
hold WNS at FF      -14.3 ps     -0.7 ps      +5.0 ps       -5.1 ps
hold TNS at FF      -3,938 ps    -1.1 ps      0             -17.8 ps
cells               60,711       72,626       73,353        73,353
cell area (um2)     9,260        10,626       10,679        10,679
utilization         48.7%        53.2%        53.3%         53.3%
overflow                                      0
router violations                                           0
==================  ===========  ===========  ============  ==============

Global routing uses 20.3% of the resources of M2 to M7 (M2 34.3%, M3 39.2%,
M4 25.4%) and 558 mm of wire, with no overflow in any layer.

Detailed routing
----------------

Detailed routing took 107 minutes on 8 threads and 26.5 GB. The router's own
count went from 22,055 violations after the first iteration to 2,397, 1,591,
and then 43, 12, 6 and 0::

    [INFO DRT-0199]   Number of violations = 22055.
    [INFO DRT-0199]   Number of violations = 2397.
    [INFO DRT-0199]   Number of violations = 1591.
    [INFO DRT-0199]   Number of violations = 0.

With parasitics extracted from the routed wires, setup at SS gains 37 ps over
global route (+42.2 ps, on the paired read of engine 0's hold buffers into
engine 1's output register), and hold at FF loses 10 ps (-5.1 ps, TNS
-17.8 ps). The hold misses are to be mended by an ECO on the routed database.
The layout picture is r05_routed.png.

Sign-off groups on the final layout
-----------------------------------

After fill and the final stage (GDS, netlist, SPEF, LEF and Liberty views), the
sign-off command ran by groups in parallel, each with its own output folder:
timing, layout, and structure, crossings and size. A whole run, with gate-level
simulation, equivalence, DRC and LVS, was not made in the time left.

====================  ======  =================================================
check                 result  figure or miss
====================  ======  =================================================
placement, macros,    pass    core 155.90 x 196.02 um, utilization 53.3%
grid, antenna
routing               pass    0 violations, 444 mm of wire, none on M8 or M9
power                 pass    41.9 mW on the workload (12.8 mW cells, 29.1 mW
                              macros)
ir                    pass    2.97% (20.8 mV), fed over the top straps, not
                              from bump sites
corners, parasitics,  pass
sdc, constrained,
exceptions
structure, crossings, pass    63,577 synthesized cells
size
slack                 open    func setup +42.2 ps (SS); func hold -5.1 ps (FF,
                              10 endpoints on scan-in pins); shift setup
                              -2.89 ns and removal -0.16 ns on the reset pins
clocks                open    clock-pin slew 91.8 ps at TT on two reset
                              synchronizer flops (limit 60); skew 81.9 ps,
                              port skew 52.2 ps
electrical            open    55 pins over the 0.32 ns slew limit at SS, 23
                              APB inputs with no port buffer
====================  ======  =================================================

The slack lines as the command printed them::

    fail hold/func/FF: -0.005087 ns (at least 0), u_sequencer.access[8]$_SDFF_PP0_/QN to beat_active$_SDFFE_PP0P_/SI; 10 of 25655 endpoints miss
    fail setup/shift/SS: -2.8935 ns (at least 0), rst_n to u_registers.u_compute_reset_sync.stage1$_DFF_P_/D; 2 of 25661 endpoints miss
    fail removal/shift/SS: -0.16196 ns (at least 0), rst_n to u_clk_reset_sync.stage1_n$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

The shift-mode misses come from the shift SDC, which gives the reset pins a
3.0 ns input delay and no bound, while test mode hands them straight to the
resets. The func hold misses and the slew misses are for an ECO on the routed
database. The IR figure is fed over every top strap, which the sign-off notes
call optimistic; the bump sites at 50 um still have to be given as sources.
