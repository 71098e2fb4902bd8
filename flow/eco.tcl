source [file join [file dirname [info script]] common.tcl]

# ECO ON THE ROUTED DATABASE
# Detailed routing lengthens wires past the global-route estimate, so a few hold and
# slew misses can appear only on the extracted parasitics (r05: hold -5.1 ps at FF on
# ten scan inputs, 55 pins over the slew limit at SS). They are repaired here on the
# routed database. Cells that the repair neither adds nor resizes are locked while the
# new ones are legalized, and only the nets of new and resized cells and of the cells
# beside them are routed again. With no miss, the routed database passes on unchanged.
#
# The router can stop on a pin of an untouched cell that lost its access point beside a
# new one (DRT-1231). The nets of the cells abutting every new or resized cell are
# therefore routed again too. Should the router still stop, the stage writes the routed
# database unchanged, says so in eco.rpt and in the log, and the misses stay for
# sign-off to report.
load_stage drt
set ::clock_tree_built 1
load_timing
foreach corner {ss ff} {
  read_spef -corner $corner $build/drt/$top.spef
}

set block [ord::get_db_block]

proc timing_summary {label} {
  global stage_dir
  set report [open $stage_dir/eco.rpt a]
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  puts $report [format "%-7s setup %8.1f ps (SS)  hold %8.1f ps (FF)  slew misses %4d  capacitance misses %4d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    $slew_pins $cap_pins]
  close $report
}
file delete $stage_dir/eco.rpt
timing_summary before

proc pass_on {reason} {
  global stage_dir build top
  set report [open $stage_dir/eco.rpt a]
  puts $report "ECO NOT APPLIED: $reason"
  close $report
  puts "ECO NOT APPLIED: $reason"
  foreach {from to} [list $top.odb $top.odb $top.spef $top.spef drc.rpt drc.rpt route.rpt route.rpt drt.png eco.png] {
    file copy -force $build/drt/$from $stage_dir/$to
  }
  exit
}

if {[sta::worst_slack_cmd min] >= 0 && [sta::worst_slack_cmd max] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  pass_on "no hold, setup, slew or capacitance miss on the routed parasitics"
}

# The state of every cell before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# LEGALIZATION
# Only new and resized cells may move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend changed $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED" \
      && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $stage_dir/placement.rpt
global_connect

# Wires of every net on a new, resized or moved cell, and on the cells that abut one in
# its row, are removed and routed again.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $inst
}
set touched [dict create]
foreach inst $changed {
  dict set touched [$inst getName] $inst
  set box [$inst getBBox]
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
      dict set touched [$other getName] $other
    }
  }
}
set nets [dict create]
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $stage_dir/eco.rpt a]
puts $report "cells added or resized: [llength $changed]; with their neighbours: [dict size $touched]; nets routed again: [dict size $nets]"
close $report
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# DETAILED ROUTE
set_thread_count $route_threads
if {[catch {detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
      -droute_end_iter $route_end_iteration -verbose 1} message]} {
  pass_on "detailed route stopped: $message"
}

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
save_picture eco

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$top.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/$top.spef
}
check_constrained
timing_summary after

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
