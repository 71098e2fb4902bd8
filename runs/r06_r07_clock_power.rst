Idle power and the clock tree's delay chains (r06 to r07)
=========================================================

The power check failed on r05 (idle 15.33% of full load) and on the r06 tree
(16.28% on the netlist after the tree, without parasitics). This record covers
the diagnosis on the r06 tree, the trials in a scratch build folder from r06's
placed database, and the change that went into r07 (commits 2812870 and
7fef55f). Power is at the typical corner from the bench's ``idle`` and
``workload`` activity, standard cells only.

Where the idle power goes
-------------------------

``make report-idle-clock`` (scripts/report_idle_clock.tcl) splits the clock
network with its registers by branch. On the r06 tree::

    group                                                  cells    idle mW    load mW
    above the region gates: delay buffers                     72     0.6790     0.6790
    above the region gates: tree buffers                      70     0.2336     0.2575
    above the region gates: clock gates                        8     0.0032     0.0050
    above the region gates: registers                        377     0.1237     0.1431
    u_ingress_gate.u_icg                                    1175     0.5445     0.6682
    g_engine_gate[0].u_engine_gate.u_icg                    2406     0.0095     0.5532

Of 1.892 mW idle, 0.679 mW is 72 delay buffers that the tree builder puts
ahead of the region gates and at the root of the free-running flops' tree. They
are its tree buffer (BUFx16f), one stage of about 21 ps each. The free-running
flops' tree starts with fifteen of them, from the trial's worst path::

     2   28.3   95.0   34.7   34.7 ^ clk (in)
     1    3.4   14.2   36.2   70.9 ^ delaybuf_188_clk/Y (BUFx16f_ASAP7_75t_L)
     1    3.3    9.8   22.1   93.0 ^ delaybuf_189_clk/Y (BUFx16f_ASAP7_75t_L)
    ...
     1    3.3    9.7   20.7  362.6 ^ delaybuf_202_clk/Y (BUFx16f_ASAP7_75t_L)
     1    2.4    9.0   20.3  382.9 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)

Ten region gates sat behind a chain of one to five such stages, shared by two
or three gates (``g_bank_gate[1]``: clock pin at 324.3 ps, the tree net above
its chain at 217.3 ps). The ingress branch is open in idle by design, since it
waits for a frame.

Change
------

- flow/cts_gates.tcl, right after the tree is built: each region gate moves onto
  the tree net above its chain, and a copy of the chain goes behind the gate, so
  that the branch keeps its arrival and the delay stops when the gate closes.
- flow/cts_chains.tcl, once the constraints are read again: every chain of two
  or more delay stages is rebuilt from BUFx2 ahead of its last stage, chains in
  order of arrival, each measured with its wires and given a stage more or less
  until it is within half a stage (14 ps) of its old arrival at SS.

Trials
------

All from r06's detailed placement, in a scratch folder, figures after the tree
on the netlist without parasitics.

=====================================  ==========  ==========  ========  =========  ===========
trial                                  idle (mW)   load (mW)   idle (%)  setup (ps)  hold (ps)
=====================================  ==========  ==========  ========  =========  ===========
r06 tree as built                      1.892       11.620      16.28     +5.9       -56.7
gates moved, chains as built           1.809       11.791      15.34     -5.5       -77.8
gates moved, chains rebuilt (first)    1.252       10.805      11.59     +9.6       -64.4
=====================================  ==========  ==========  ========  =========  ===========

Moving the gates alone took out only 9 of the 72 stages, since most chains sit
elsewhere. The first version of the rebuild read each chain's target after
earlier chains had already changed and placed new stages round the old places
in turn. A second version read all targets first, but still placed stages in
turn and measured without wires: the free-running flops' chain of 18 stages
folded back to its head, two stages drove 17 fF of wire (60 ps each), and the
flops arrived 300 ps late::

     1   17.0  111.4   60.6  424.6 ^ clkchain_16_13/Y (BUFx2_ASAP7_75t_L)
     1   16.2  106.5   58.6  591.0 ^ clkchain_16_17/Y (BUFx2_ASAP7_75t_L)
     1    3.3   14.9   53.9  644.8 ^ delaybuf_202_clk/Y (BUFx16f_ASAP7_75t_L)

    setup WNS (ss, ps)                   -211.3
    hold WNS (ff, ps)                    -366.2

That version was stopped at global route. The committed one (7fef55f) places
the stages in order along the old ones and estimates the wires before each
measurement. Every chain then lands within its tolerance, with about as many
BUFx2 as there were BUFx16f stages (r07, build/pcd_slice/cts/delay_chains.rpt)::

    chain  last stage                   before  after    target     final
    16     delaybuf_202_clk                 14     11     341.1     342.2
    18     delaybuf_187_clk                 10      9     347.9     340.8
    31     delaybuf_22_clk                  11     11     393.1     392.1

r07 through global route
------------------------

``make grt`` of commit 7fef55f from r06's detailed placement. After the tree,
setup missed by 10.0 ps at one endpoint, the enable of ``g_bank_gate[3]`` from
the compute reset synchronizer, since the gate's clock now arrives about 130 ps
earlier. Repair at global route closed it, with fewer hold buffers than r06:

==========================  ==========  ==========
figure                      r06         r07
==========================  ==========  ==========
region gate clock pins      200 to 330  162 to 197 ps (SS)
clk register arrival        402 to 534  383 to 535 ps (SS)
setup after the tree        +5.9        -10.0 ps
hold after the tree         -56.7       -84.0 ps (TNS -9,492 / -5,207)
hold buffers, tree + grt    13,439      13,105
setup at global route       +8.5        +11.7 ps
hold at global route        +4.0        +4.6 ps
cells at global route       76,487      76,176
utilization at global route 54.1        53.9 %
overflow                    0           0
==========================  ==========  ==========

Power on the netlist after global route, without parasitics (scratch run of
scripts/check_power_activity.sh and scripts/check_power_ratio.tcl)::

    FIGURE idle_power_mw 1.2818
    FIGURE load_power_mw 10.8725
    FIGURE idle_to_load_pct 11.79
    CHECK PASS power_ratio

The delay buffers above the region gates now take 0.067 mW in idle, against
0.679 mW on the r06 tree. Detailed routing, the ECO, sign-off and the own checks
of r07 have not been run. The whole sign-off run stands on r06.
