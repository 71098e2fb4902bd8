source [file join [file dirname [info script]] common.tcl]

load_stage cts
set ::clock_tree_built 1
load_timing

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $stage_dir/congestion.rpt -verbose

# ELECTRICAL AND TIMING REPAIR
# Repair works on global-route parasitics. Moved cells are legalized and their nets
# routed again after each step.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt
global_connect

# ANTENNAS
# Repair runs only where the technology LEF has antenna rules. ASAP7 has none.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations $antenna_iterations
  check_placement -verbose -report_file_name $stage_dir/antenna_placement.rpt
}
check_antennas -report_file $stage_dir/antenna.rpt

# CHECKS AND REPORTS
check_placement -verbose -report_file_name $stage_dir/placement.rpt
check_macros
check_supplies
check_constrained

# report_stage estimates every net from placement, which would replace the global-route
# parasitics, so its estimate is held off while it runs.
estimate_parasitics -global_routing
rename estimate_parasitics placement_parasitics
proc estimate_parasitics {args} {}
report_stage 20
rename estimate_parasitics {}
rename placement_parasitics estimate_parasitics

save_stage
save_picture grt
