source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_extracted.tcl]

# The router needs no timing: the constraints are read once the SPEF is, so that the
# report takes the port budgets' reference register as sign-off does.
load_stage grt
set ::clock_tree_built 1
load_libraries

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
  -droute_end_iter $route_end_iteration -verbose 1

set drc [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set report [open $stage_dir/route.rpt w]
puts $report "router violations: $violations"
close $report
check_antennas -report_file $stage_dir/antenna.rpt

# CHECKS AND OUTPUT
# The database is written ahead of extraction, which drops the router's patches.
check_placement -verbose -report_file_name $stage_dir/placement.rpt
check_macros
check_supplies
save_stage
save_picture drt

# EXTRACTED TIMING
# ASAP7 has one set of extraction rules, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$top.spef
load_constraints [dict create ss $stage_dir/$top.spef ff $stage_dir/$top.spef]
check_constrained

# report_stage estimates every net from placement, which would replace the extracted
# parasitics, so its estimate is held off while it runs.
rename estimate_parasitics placement_parasitics
proc estimate_parasitics {args} {}
report_stage 20
rename estimate_parasitics {}
rename placement_parasitics estimate_parasitics

if {$violations} {
  puts "detailed route left $violations violations, see $stage_dir/drc.rpt"
}
