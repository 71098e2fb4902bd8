source [file join [file dirname [info script]] common.tcl]

source [file join [file dirname [info script]] timing_extracted.tcl]

load_stage eco
load_libraries
load_constraints [dict create ss $build/eco/$top.spef ff $build/eco/$top.spef]

# FILLER CELLS
# Every free site of every row is filled, beside the taps and end caps. The placer
# fills a gap with fillers of its neighbour's implant, so the RVT cells of the ECO need
# the RVT fillers (DPL-0050 in r13 without them).
set fillers $fill_cells
if {[has_rvt]} {
  lappend fillers FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt

# CHECKS AND REPORTS
check_macros
check_supplies

# report_stage estimates every net from placement, which would replace the extracted
# parasitics, so its estimate is held off while it runs.
rename estimate_parasitics placement_parasitics
proc estimate_parasitics {args} {}
report_stage 10
rename estimate_parasitics {}
rename placement_parasitics estimate_parasitics

save_stage
save_picture fill
