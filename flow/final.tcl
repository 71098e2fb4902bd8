source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_extracted.tcl]

# TIMING VIEW
# Run once a corner, in a session of its own, after the main run below. With both corners
# loaded, the fast view would take the slow clock-to-output.
if {[info exists ::env(FLOW_VIEW_CORNER)]} {
  set corner $::env(FLOW_VIEW_CORNER)
  read_db $stage_dir/$top.odb
  set libs [concat [kit_libs [string toupper $corner]] [list $macro_lib]]
  if {[has_rvt]} {
    lappend libs {*}[rvt_libs [string toupper $corner]]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
  read_spef $stage_dir/$top.$corner.spef

  # write_timing_model counts the driving cell of the clock port into every arc, and the
  # port loads once more on top of the output tables (r08: out_data 26.7 ps late at SS),
  # so the view is written from the constraints without either. Derates are left to
  # the top.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  rename set_load {}
  proc set_load {args} {}
  set ::clock_tree_built 1
  read_sdc_strict $constraints_dir/$top.func.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $stage_dir/$top.$corner.lib
  exit
}

load_stage fill
load_libraries
global_connect

# DATABASE, PICTURE AND DEF
# All of them ahead of extraction, which drops the router's patches
check_macros
check_supplies
save_stage
save_picture final
write_def $stage_dir/$top.def

# NETLIST AND ABSTRACT
set fillers $fill_cells
if {[has_rvt]} {
  lappend fillers FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
}
write_verilog -remove_cells [concat $fillers $tap_cell] $stage_dir/$top.v
write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef

# GDS
# KLayout finds the LEFs through the technology file, whose paths count from the DEF's
# folder. A copy with absolute paths is written beside the DEF, since a missing LEF only
# costs the vias, with a warning.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lef_files [list $tech_lef $cell_lef $macro_lef]
set gds_files [list $cell_gds]
if {[has_rvt]} {
  lappend lef_files $rvt_lef
  lappend gds_files $rvt_gds
}
set lefs {}
foreach lef $lef_files {
  append lefs "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lefs technology
set file [open $stage_dir/$top.lyt w]
puts -nonewline $file $technology
close $file

set ::env(GDS_ALLOW_EMPTY) $empty_gds_cells
exec klayout -zz -rd design_name=$top -rd in_def=$stage_dir/$top.def -rd in_files=[join $gds_files " "] \
  -rd seal_file= -rd layer_map= -rd out_file=$stage_dir/$top.gds -rd tech_file=$stage_dir/$top.lyt \
  -r $orfs_dir/util/def2stream.py > $stage_dir/gds.log 2>@1

# PARASITICS
# ASAP7 has one set of extraction rules. The file is written and read for each corner,
# since a single read leaves the fast corner a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner {ss ff} {
  write_spef $stage_dir/$top.$corner.spef
}
load_constraints [dict create ss $stage_dir/$top.ss.spef ff $stage_dir/$top.ff.spef]
check_constrained

# report_stage estimates every net from placement, which would replace the extracted
# parasitics, so its estimate is held off while it runs.
rename estimate_parasitics placement_parasitics
proc estimate_parasitics {args} {}
report_stage 20
rename estimate_parasitics {}
rename placement_parasitics estimate_parasitics

set file [open $stage_dir/wire.rpt w]
close $file
tee -file $stage_dir/wire.rpt -quiet {report_design_area}
tee -file $stage_dir/wire.rpt -append -quiet {report_cell_usage}
