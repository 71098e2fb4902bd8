# LIBRARIES
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# LVT for the whole flow. RVT buffers and inverters come in only at the ECO, where a
# slower cell mends hold without moving a cell or a wire. SLVT is held back for late
# timing repair.
set rvt_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set rvt_library asap7sc7p5t_28_R_1x_220121a
proc kit_libs {corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
}
proc rvt_libs {corner} {
  global lib_dir
  return [list $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
}

# The x1p and xp cells are barred as in the platform, to ease congestion.
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# SYNTHESIS
set orfs_dir /opt/orfs/flow
set abc_script $orfs_dir/scripts/abc_speed.script
set adder_map $orfs_dir/platforms/common/lcu_kogge_stone.v
set clock_period 941
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.46
set target_aspect 1.21                ;# height over width, from the outline estimate
set aspect_range {1.0 1.3}
set die_margin 2.16                   ;# core to die edge, eight rows
set fixed_core {155.85 196.00}        ;# um, the estimate at RTL freeze (specification, Outline)
set outline_tolerance 0.005           ;# rounding of the outline to the row and placement grids
set utilization_growth_budget 0.062   ;# cells added by the flow (specification, Outline)
set macro_halo 2.0
set bank_gap 20.0
set bank_strip 12.0
set west_banks {0 1 2 3}
set east_banks {4 5 6 7}

# Banks by index from the bank generate loop (u_bank_N, g_bank[N]) or the hierarchy path.
set bank_pattern {(?i)bank\D{0,3}(\d+)}

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set pin_spacing_tracks 2
set south_span 60.0                   ;# APB pins around the centre of the south edge
set north_span 40.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}   ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
set chip_strap {1.6 1.6 50.0 12.5}    ;# M8 and M9, one pair per bump pitch
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains {clk 8 pclk 1}
set scan_band 5.4                     ;# snake band height, twenty rows
set sync_first_stage {*stage1*}           ;# pcd_sync first stage, by register name

# PLACEMENT
# At 0.60 the placer packed the logic into the core's middle and the router's first
# pass took 7.1 h of CPU (r10). At 0.50 it took 5.3 h (r12) for 0.2 points of utilization.
set place_density 0.50
set max_threads 8

# CLOCK TREE
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_wire_layer M5                 ;# 19 ohm/um, against the platform's 51
set cts_cluster_size 20
set cts_cluster_diameter 50           ;# um
set macro_clock_pin clk
set macro_delay_buffer BUFx4f_ASAP7_75t_L
set macro_delay_limit 6
set macro_clock_tolerance 8           ;# ps, macro pin against its capture flops at SS
set clock_gate_pins {CLK GCLK}        ;# input and output of the kit's ICG
set clock_leaf_reach 60.0             ;# um; flops farther from their tree buffer get one of their own
set clock_leaf_buffer BUFx4f_ASAP7_75t_L

# TIMING REPAIR
# Margins in ps, above the constraints' uncertainty
set setup_margin 5
# After the tree, hold is repaired with a wider margin: at r05 (5 ps at both stages)
# detailed routing took 10 ps of hold at FF from scan inputs, +5.0 ps at global route
# and -5.1 ps after. Repair on global-route parasitics is slow (a 15 ps margin there
# had not passed its first iteration over 9,106 endpoints in 20 minutes), so the
# margin is taken on placement parasitics.
set hold_margin 15
set grt_hold_margin 5
set hold_buffer_percent 20
# Slew and capacitance margins in percent of the Liberty limits, for repair on global-route
# parasitics: routed wires came out longer than the estimate (r05: 55 pins over at SS).
set slew_margin 10
set cap_margin 10
# Fanout bound for repair, in the flow only (Liberty and the constraints set none): at r05
# a repair buffer drove 129 loads over 30 um, 0.366 ns of slew at FF after routing.
set max_fanout 64
set port_buffer BUFx4f_ASAP7_75t_L
set clock_ports {clk pclk}

# ROUTING AND ECO
# In a file of their own, which only the stages from global route on take as an input,
# so that a change to them reruns routing and not placement or the tree.
source [file join [file dirname [info script]] settings_route.tcl]

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# FINAL
set rcx_rules $platform_dir/rcx_patterns.rules
set cell_gds $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds
set rvt_gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds
set empty_gds_cells $macro_master     ;# the fakeram ships no layout

# Local overrides for experiments, kept in the build folder
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
