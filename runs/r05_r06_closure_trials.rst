Closure trials on r05 and the flow changes of r06
=================================================

What was run between the first routed layout (r05, flow of commit 450f891) and
the clean ``make signoff`` of commit f674b92 (r06), what each run showed and
what went into r06 from it. Tool lines are quoted as printed.

Sign-off groups not yet run on r05
----------------------------------

``signoff run --only gatesim,equiv,rtl,drc,lvs,frozen,rebuilt,levels,goals,faults
-j 6`` on the r05 final layout. Every judged item passed; each check failed only
on its own pending row, which said that it had not run::

    FAIL  equiv        6 of 7 items passed, 93 s
            fail pending/*: nothing fails under the pending row pcd_slice:equiv: remove the row
    FAIL  lvs          7 of 8 items passed, 266 s
    FAIL  gatesim      22 of 23 items passed, 494 s
    FAIL  rtl          7 of 8 items passed, 795 s
            note: not a full proof: 134 of 37966 compare points rest on 20000 random cycles
    FAIL  drc          3 of 4 items passed, 816 s
            note: the deck ran on 72 of the die's 357 windows; --seed draws others
            note: 34082 markers lie in 15 rules that stock blocks break too, and are not judged

DRC: 0 judged violations. ``goals`` errs in a partial run, since the bench that
measures its figures was not part of it. The rows for gatesim, equiv, rtl, drc
and lvs were removed from signoff/pending for r06.

IR drop with bump sites
-----------------------

``signoff run --only ir`` on r05 with VDD and VSS fed at twelve points each, the
crossings of the M9 and M8 straps at a 50 um pitch (signoff/pcd_slice.toml,
power.sources), in place of the whole M9 straps::

    PASS  ir           2 of 2 items passed, 593 s
    drop/VDD  2.7636 % (at most 3), 19.3 mV at g_bank[4].u_bank.u_sram.u_macro (149.698, 175.296)
    drop/VSS  2.972 % (at most 3), 20.8 mV at g_bank[4].u_bank.u_sram.u_macro (149.698, 174.912)

The worst drop sits at a macro's supply pins, so moving the feed from the whole
straps to bump points changed the figure by less than 0.01 points. Macro power is
Liberty's (3.6 mW a bank), above the requirements' 2.0 mW.

Slew misses after routing
-------------------------

``report_check_types -max_slew -violators`` on the r05 routed database with its
extracted parasitics::

    _106036_/C                            320.00  366.21  -46.21 (VIOLATED)
    _106174_/C                            320.00  366.20  -46.20 (VIOLATED)

97 pins over at FF, 55 at SS. The worst pins are loads of one repair buffer,
``place6630`` (BUFx10), driving 129 loads over 30 um. Neither Liberty nor the
constraints bound fanout, and repair_design at global route saw the net within
its limit. Fix in r06: a fanout bound of 64 in the flow (141 nets of r05 exceed
it) and 10% slew and capacitance margins for repair at placement and global route.

ECO on the routed database (two trials)
---------------------------------------

flow/eco.tcl on the r05 routed database with its extracted parasitics, six
threads. Repair found::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 413 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 415 hold buffers.

repair_design saw 3 of the 97 slew misses: it judges nets on its own estimate,
not on the extracted parasitics. The first trial routed again only the nets of
the 418 new and resized cells (834 nets); the second also the nets of every cell
abutting one (988 cells, 2,225 nets). Both times detailed routing stopped in its
first pass, ten minutes in, at 23 GB::

    [ERROR DRT-1231] Pin g_engine\[1\].u_engine.hold\[711\]$_DFF_P_/D does not have access point

That flop was not among the touched cells. The stage keeps both routes of the
fix open: when nothing misses it passes the routed database on, and when the
router stops it passes it on unchanged and says so::

    ECO NOT APPLIED: detailed route stopped: DRT-1231

That fallback was seen to work in the second trial. The hold misses are therefore
met earlier in r06: hold is repaired after the tree with a 15 ps margin instead of 5.

Own checks on the r05 final layout
----------------------------------

``make own-checks`` against the r05 final database (folder
build/scratch/checks_r05)::

    floorplan FAIL core_aspect=1.257 utilization_pct=53.3
    vt_mix PASS slvt_pct=0.00 lvt_pct=100.00 rvt_pct=0.00
    gated_flops PASS gated_flop_pct=98.88 free_running_flops=139
    bank_latency PASS bank_read_to_engine_cycles=3
    reset_x PASS unknown_outputs_after_reset=0
    scan_shift PASS scan_chains=9 scan_longest_chain=1545
    power FAIL idle_power_mw=2.1168 load_power_mw=13.8064 idle_to_load_pct=15.33
    clock_skew PASS sram_skew_ps=22.0 port_register_skew_ps=30.5 insertion_delay_ps=456.6

The floorplan check holds utilization to 46% +/- 5 points. It was written for the
placed design, where r05 read 48.7%; on the final layout the tree and 9,894 hold
buffers bring it to 53.3%. The outline itself (46.0% from the synthesized area)
is unchanged.

Idle power: of the 2.12 mW idle standard-cell power, 1.37 mW is the clock tree
(typical corner, extracted parasitics):

====================  ===========  ===========
group                 idle (mW)    load (mW)
====================  ===========  ===========
sequential            0.433        3.296
combinational         0.312        6.026
clock                 1.373        4.485
====================  ===========  ===========

The trial on the placed netlist without a tree had read 7.95%; the tree's levels
above the region gates keep toggling in idle.

Flow trial r06a: new settings to the tree
-----------------------------------------

The r06 settings with a 5 ps hold margin after the tree and 15 ps at global
route, four threads, folder build/scratch/r06. After the tree::

    setup WNS (ss, ps)                      5.7
    hold WNS (ff, ps)                       1.5
    cells                                 72896
    utilization (%)                        53.2

Port buffers: ``Inserted 68 BUFx4f_ASAP7_75t_L input buffers``, ``Inserted 100
BUFx4f_ASAP7_75t_L output buffers``. The first try crashed in insert_buffer
without -buffer_name (signal 11 in odb::dbBlock::makeNewInstName); the names
are now given. Far clock sinks::

    clknet_3_1_0_clk_regs clkbuf_3_1_0_clk_regs: u_clk_reset_sync.stage1_n$_DFF_PN0_/CLK to clkbuf_far_0
    clknet_3_1_0_clk_regs clkbuf_3_1_0_clk_regs: u_clk_reset_sync.stage2_n$_DFF_PN0_/CLK to clkbuf_far_0

Hold repair at global route with the 15 ps margin had not finished its first
iteration after 20 minutes::

    [INFO RSZ-0046] Found 9106 endpoints with hold violations.

It was stopped, and the wider margin moved to the repair after the tree, on
placement parasitics, where 9,852 buffers took about two minutes.

Flow trial r06b: region gates at the root
-----------------------------------------

The fifteen region gates moved to a cluster at the core's centre before the tree
(folder build/scratch/r07). The builder still put them 5 to 10 buffers below the
port, at the same arrival as before, to within 1 ps:

==================================  =========  =========
gate                                r06a (ss)  r06b (ss)
==================================  =========  =========
g_bank_gate[1]                      280.1 ps   280.2 ps
g_engine_gate[1]                    175.4 ps   175.6 ps
u_sequencer_gate                    276.0 ps   275.8 ps
==================================  =========  =========

It balances each gate against the free-running flops of the root net, so the
delay sits ahead of the gate wherever the gate stands. The buffers ahead of each
gate are shared by two or three gates (for example ``delaynet_55_clk`` feeds bank
gates 4 and 5 and the sequencer gate), so they cannot simply move behind it. Idle
against full-load power on the netlist after the tree, without parasitics, read
16.67% in both trials (1.933 against 11.594 mW). The change was dropped; the
region gates stay where placement puts them, which is open against the
specification (Clock gating).

Own checks on bad inputs
------------------------

``make own-checks-bad`` on the r05 databases (floorplan from detailed placement,
the rest from the final layout). Each check must fail, with the reason named in
scripts/checks.mk::

    floorplan PASS failed on its bad input: CHECK FAIL floorplan: 2 items failed, first: FAIL  g_bank\[0\].u_bank.u_sram.u_macro pins face the core (R0, pins on its west edge)
    vt_mix PASS failed on its bad input: CHECK FAIL vt_mix: SLVT is 100.00% of 73353 cells, above 25%
    gated_flops PASS failed on its bad input: CHECK FAIL gated_flops: 0.00% of 12421 flops behind a clock gate, below 90%
    bank_latency PASS failed on its bad input: CHECK FAIL bank_latency: bank read to syndrome register takes 5 cycles, above 4
    reset_x PASS failed on its bad input: CHECK FAIL reset_x: 57 output bits unknown after reset (RESET_X cycles 200 unknown_cycles 200 unknown_bits 57)
    scan_shift PASS failed on its bad input: CHECK FAIL scan_shift: chain 0 (length 1543, arrival 1544, 38 mismatches)
    power PASS failed on its bad input: CHECK FAIL power_ratio: idle standard-cell power is 100.00% of the workload's, above 15%
    clock_skew PASS failed on its bad input: CHECK FAIL clock_skew: ss g_bank\[0\].u_bank.u_sram.u_macro capture skew 138.5 ps (1 at SS); ...

The first floorplan case mirrored bank 0 about its origin, which also moved it
off the core edge, so the first failed item was the edge, not the pins; the bad
input now keeps the footprint. The power case proves only that the ratio can
fail: the good input fails it too (15.33% above).
