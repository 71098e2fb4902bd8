source [file join [file dirname [info script]] common.tcl]

load_stage gpl
load_timing

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/placement.rpt

# CHECKS AND REPORTS
check_macros
check_supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt]} {
    error "$net grid is broken, see $stage_dir/grid_$net.rpt"
  }
}
check_constrained
report_stage 20

save_stage
save_picture dpl
