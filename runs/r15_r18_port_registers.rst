Port register clocks: trials r15, r17 and r18
=============================================

The own clock check fails on r13's final layout: ``u_ingress.in_sof_q`` and
``u_ingress.in_valid_q`` sit 59.8 ps after the mean of the ``clk`` port
registers at SS, against 47 ps. Both registers run free, so the tree builder
hangs them on the tree of the free-running registers (86 registers behind
``clkbuf_regs_0_clk``), which sits behind delay chain 12 (eleven BUFx2 and
``delaybuf_197_clk``). Sign-off's own port skew figure is 45.6 ps against
47.05 ps, at the same register.

All three trials start from r13's detailed placement, run the changed clock
tree stage and global route in a scratch build folder, and were judged there.
None of them was routed in detail.

Moving the two registers (r15, r17)
-----------------------------------

r15 and r17 add a step to the tree stage, after the macro clock balance and
before timing repair. A ``clk`` port register whose arrival at SS is later than
the port registers' mean by more than a tolerance is moved up its branch one
tree net at a time, as long as each move brings it nearer the mean. r15 used a
tolerance of 15 ps, which also moved 32 ``group_beats`` capture registers of
the ingress; r17 used 35 ps, which moved only the two free-running registers.
Both took them from 466.2 and 474.8 ps to 420.5 and 421.0 ps at the tree.

At global route both lost 13 ps of setup on the same worst path, from
``u_ingress.cfg_enable_q`` to the ingress data registers of a bank. The two
registers moved onto the net of ``clkbuf_1_0_0_clk_regs``, which also drives
the branch of ``cfg_enable_q``. The buffer's fanout went from 4 to 6 and its
load from 17.5 to 25.4 fF, and the leaf below it was routed longer::

    r13  clkbuf_1_0_0_clk_regs/Y  33.1 ps   clkbuf_3_1_0_clk_regs/Y  41.9 ps   cfg_enable_q/CLK  504.1 ps
    r17  clkbuf_1_0_0_clk_regs/Y  35.2 ps   clkbuf_3_1_0_clk_regs/Y  50.8 ps   cfg_enable_q/CLK  513.6 ps

The launch of the worst path thus came 9.5 ps later. Moving a register up
the free-running tree delays the rest of that tree, which already launches
late, so this approach was dropped.

Chains balanced on their registers (r18)
----------------------------------------

The delay chain step (flow/cts_chains.tcl) rebuilds each chain from BUFx2 to
the arrival that the builder chose for the chain's last stage. The builder
chooses that target from its own estimate of the subtree below, and a probe
on r13's tree database, with the tree stage's parasitics estimate, showed the
estimate a stage or two off for several chains. The 86 registers behind chain
12 arrive 33.1 ps after the mean of all ``clk`` registers, with a latest
arrival of 514.3 ps, and the registers behind ``delaybuf_168_clk`` arrive
55.1 ps after it.

r18 adds a second pass to the chain step. Each chain, in order of arrival,
gains or loses a BUFx2 until the mean arrival of the registers that it clocks
is within half a stage (14 ps) of the mean of all registers on its clock.
Registers are found through buffers and clock gates below the chain's last
stage. The patch is runs/r18_chain_balance.patch against commit 51b7bf8.

Of the 33 chains, 17 changed and 16 were already within half a stage. The
chains hold 119 BUFx2 in place of 136. Chain 12 went from 11 to 9 stages, and
its registers from 31.6 ps after the mean to 2.7 ps before it::

    chain  last stage                   before  after registers    offset     final
    12     delaybuf_197_clk                 11      9        86      31.6      -2.7
    14     delaybuf_180_clk                  6      4       256      33.9      -0.2
    24     delaybuf_168_clk                  9      6        16      56.2       3.1
    13     delaybuf_9_clk                    4      5        57     -23.9      -6.7

At the tree the worst setup path moved from the ingress configuration to the
enables of two engine gates, launched by the reset synchronizer (+12.5 ps),
which the repair at global route took to +22.0 ps. The worst path after
global route runs inside the sequencer, from ``u_decode.write_set[1]`` to
``stage1[20]`` (+21.1 ps). ``cfg_enable_q`` is clocked at 466.2 ps against
504.1 ps in r13.

=================================  =========  =========  =========  =========
figure                             r13        r15        r17        r18
=================================  =========  =========  =========  =========
change                             none       move,      move,      chains on
                                              15 ps      35 ps      registers
**after the tree (SS)**
latest ``clk`` register (ps)       514.3      514.3      514.3      480.0
mean ``clk`` register (ps)         417.8      417.8      417.9      416.1
port registers off the mean (ps)   44.2       34.0       34.1       32.4
setup WNS (ps)                     +28.3      +24.5      +24.5      +12.5
hold WNS (ps)                      +10.0      +10.0      +10.0      +10.0
hold buffers                       4,975      4,941      4,968      4,910
**after global route**
setup WNS (ps)                     +18.7      +5.3       +5.9       +21.1
hold WNS (ps)                      +15.0      +15.0      +15.0      +14.7
hold buffers added                 422        443        485        502
cells                              68,508     68,494     68,563     68,507
utilization                        52.1%      52.1%      52.1%      52.1%
=================================  =========  =========  =========  =========

"Port registers off the mean" is the tree stage's own figure (clock.rpt),
taken against the mean of all ``clk`` registers. The own check measures
against the port registers' own mean on the extracted final layout, so the
two are not equal. A probe with the placement estimate at global route gave
the two input registers at 430.9 ps in r18 against 464.4 ps in r13, now
earlier than the ``group_beats`` registers (459.9 ps) and no longer the
latest port registers.

r18 removes the cause at the tree stage, keeps setup and utilization at
r13's figures, and brings the latest register arrival down by 34 ps. Its hold
WNS at global route is 0.3 ps under the 15 ps margin. It has not been routed,
so its own clock check, clock slew at TT (58.1 of 60 ps in r13) and sign-off
figures are not known. The release run r16 was started before r18's result
and carries r13's flow.

Runs
----

================  ==============================  ============  ============
run               build                           tree          global route
================  ==============================  ============  ============
r15               scratch, r13's placement        3,649 s, 3    1,318 s, 8
r17               scratch, r13's placement        2,444 s, 4    2,235 s, 3
r18               scratch, r13's placement        3,467 s, 3    2,460 s, 3
================  ==============================  ============  ============

Times are wall times with the thread count after them; r17 and r18 ran beside
r16 and beside each other.
