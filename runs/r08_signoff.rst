First whole sign-off run (r08)
==============================

r08 is ``make signoff`` of commit 5e974c5 (the r07 flow) in a fresh clone. Its
build folder held r07's stages through global route, whose input stamps matched
the clone, so the run began at detailed routing. The stages ran at 8 threads,
and nothing else large ran beside detailed routing. The sign-off command ran on
the final layout in both modes and at SS, TT and FF, followed by the own checks
and the own checks on bad inputs.

Detailed route
--------------

Detailed routing took 13,839 s at a peak of 27.1 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 446164 um.
    Total number of vias = 737053.

Global route had left no overflow (r07)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              469509        162673           34.65%             0 /  0 /  0
    M3              842144        333085           39.55%             0 /  0 /  0
    M4              698651        175507           25.12%             0 /  0 /  0
    M5              733889         83985           11.44%             0 /  0 /  0
    M6              522191         16059            3.08%             0 /  0 /  0
    M7              525121           703            0.13%             0 /  0 /  0

On the extracted parasitics the flow read setup +20.9 ps at SS, hold -2.3 ps at
FF (TNS -13.8 ps) and no slew or capacitance miss.

ECO stage
---------

The ECO session repaired hold to its 5 ps margin, with 256 cells added or
resized, 960 cells with their neighbours and 2,220 nets to route again
(eco.rpt). Its detailed route then ran as slowly as a full route. After 25.6
minutes it had finished half of its first pass, against 14.9 minutes for the
same half in the full route::

    Completing 50% with 2050 violations.
    elapsed time = 00:25:34, memory = 24845.96 (MB).

At that pace the ECO would have taken about as long as detailed routing itself,
so the router was stopped by hand (SIGTERM). The stage then passed the routed
database on unchanged, as it is written to do, and eco.rpt says so::

    ECO NOT APPLIED: detailed route stopped in attempt 1:     elapsed time = 00:25:34, memory = 24845.96 (MB).

The reason line is the log's last line, since the stop came from outside.
Why the router did not keep the existing wires on a database in which 2,220
of 76,791 nets had lost theirs was not found. The retry path on DRT-1231 was
not reached.

Sign-off
--------

``signoff run signoff/pcd_slice.toml -j 8``::

    SIGNOFF FAIL pcd_slice (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failed group is hold at FF, in both modes::

    fail hold/func/FF: -0.004256 ns (at least 0), scan_in[7] to g_engine[3].u_engine.hold[663]$_DFF_P_/SI; 26 of 25655 endpoints miss, by 0.02888 ns in all
    fail hold/shift/FF: -0.004256 ns (at least 0), scan_in[7] to g_engine[3].u_engine.hold[663]$_DFF_P_/SI; 26 of 25655 endpoints miss, by 0.02888 ns in all

The worst paths start at ``scan_in[7]`` and ``in_data[31]``, whose input delay
is taken from the port budgets after the tree, then come register to register
(-2.3 ps) and register to SRAM input (-2.2 ps). The worst hold path::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: g_engine[3].u_engine.hold[663]$_DFF_P_
      0.2238 v scan_in[7] (in)
      0.2342 v hold7183/Y (BUFx2_ASAP7_75t_L)
      0.2448 v input6932/Y (BUFx4f_ASAP7_75t_L)
      0.2622 v hold7184/Y (BUFx2_ASAP7_75t_L)
      0.2648 v g_engine[3].u_engine.hold[663]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      0.2562 ^ g_engine[3].u_engine.hold[663]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    clock uncertainty
      0.0049    library hold time
     -0.0043    slack (VIOLATED)

The worst setup path at SS, +20.9 ps, runs from an engine's read buffer into
the neighbouring engine's output data through eleven cells::

    433.1 ^ g_engine[0].u_engine.g_paired_read.g_way[0].buffer[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    522.4 v g_engine[0].u_engine.g_paired_read.g_way[0].buffer[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    600.9 v place6354/Y (BUFx2_ASAP7_75t_L)
    693.0 v place6342/Y (BUFx2_ASAP7_75t_L)
    ...
   1227.5 v g_engine[1].engine_out_data[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1288.7 ^ g_engine[1].engine_out_data[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     20.9   slack (MET)

DRC, LVS and routing::

    pass deck : ran 258 rules; markers in .../drc/violations.txt
    pass gds/wires : 0 wires, vias or pins of the database are missing from the GDS
    pass shorts : 0 shorts
    pass opens : 0 of 76793 nets open
    pass rules : 0 violations
    pass top_layer : 0 nets above M7

=============================  ==========================================
sign-off figure                r08
=============================  ==========================================
setup slack at SS              +20.9 ps
hold slack at FF               -4.3 ps, 26 of 25,655 endpoints
port register skew, ``clk``    29.4 ps at SS (limit 47.05)
clock slew at TT               33.5 ps (limit 60)
IR drop                        2.75% VDD, 2.95% VSS (limit 3%)
power, workload at TT          41.16 mW
cell area                      10,768.5 um2
wire length                    446,164 um
gate-level simulation          22 of 22 (synthesis and final netlists)
=============================  ==========================================

The flow's final summary counts the filler cells as taps (458,914, 96.3%
utilization). The own floorplan check counts without them.

Own checks
----------

``make signoff`` ran the own checks on the final layout after the sign-off
command (build/pcd_slice/checks/summary.txt)::

    floorplan FAIL core_aspect=1.257 utilization_pct=53.9
    vt_mix PASS slvt_pct=0.00 lvt_pct=100.00 rvt_pct=0.00
    gated_flops PASS gated_flop_pct=98.88 free_running_flops=139
    bank_latency PASS bank_read_to_engine_cycles=3
    reset_x PASS unknown_outputs_after_reset=0
    scan_shift PASS scan_chains=9 scan_longest_chain=1545
    power PASS ... idle_power_mw=1.5297 load_power_mw=13.0547 idle_to_load_pct=11.72
    clock_skew PASS sram_skew_ps=15.9 port_register_skew_ps=16.9 insertion_delay_ps=431.3

The floorplan check fails on utilization only::

    CHECK FAIL floorplan: 1 items failed, first: FAIL  utilization 53.9% within 46% +/- 5 points

Idle power is 11.72% of full load on the routed netlist with its parasitics,
against 16.28% on r06's tree without parasitics, so the region gates above the
delay chains (r07) hold up after routing. The SRAM clock pins arrive at 387.6
to 413.1 ps at SS, at most 15.9 ps from the flops that capture their read
data.

Each own check then ran on an input that breaks its target
(build/pcd_slice/checks/bad/)::

    floorplan PASS failed on its bad input: CHECK FAIL floorplan: 2 items failed, first: FAIL  g_bank\[0\].u_bank.u_sram.u_macro pins face the core (R0, pins on its west edge)
    vt_mix PASS failed on its bad input: CHECK FAIL vt_mix: SLVT is 100.00% of 76176 cells, above 25%
    gated_flops PASS failed on its bad input: CHECK FAIL gated_flops: 0.00% of 12421 flops behind a clock gate, below 90%
    bank_latency PASS failed on its bad input: CHECK FAIL bank_latency: bank read to syndrome register takes 5 cycles, above 4
    reset_x PASS failed on its bad input: CHECK FAIL reset_x: 57 output bits unknown after reset (RESET_X cycles 200 unknown_cycles 200 unknown_bits 57)
    scan_shift PASS failed on its bad input: CHECK FAIL scan_shift: chain 0 (length 1543, arrival 1544, 38 mismatches)

    power PASS failed on its bad input: CHECK FAIL power_ratio: idle standard-cell power is 100.00% of the workload's, above 15%
    clock_skew PASS failed on its bad input: CHECK FAIL clock_skew: ss g_bank\[0\].u_bank.u_sram.u_macro capture skew 138.4 ps (1 at SS); ...

Every own check failed on its bad input, as it must. The power check ran twice
in ``make signoff``, since its bad input needs its activity files, and gave
11.72% both times. ``make signoff`` ended with exit status 1, from the sign-off
command's FAIL and the floorplan check.

The pending row for the hold miss was written after the run, so the command's
verdict was FAIL and not OPEN.

Not done
--------

- Hold at FF misses by 4.3 ps at 26 endpoints, since the ECO's route was
  stopped.
- The ECO's slow route was not diagnosed, and the DRT-1231 retry is still
  unexercised.
- r08 uses the scan order of r07, with 13,107 hold buffers. The scan order by
  clock gate (r09) has not been routed.
