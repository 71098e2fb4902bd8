source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ECO ON THE ROUTED DATABASE, REPAIR
# Detailed routing lengthens wires past the global-route estimate, so a few hold and
# slew misses can appear only on the extracted parasitics (r05: hold -5.1 ps at FF on
# ten scan inputs, 55 pins over the slew limit at SS). They are repaired here on the
# routed database. Cells that the repair neither adds nor resizes are locked while the
# new ones are legalized, and only the nets of new and resized cells and of the cells
# beside them lose their wires. With no miss, the routed database passes on unchanged.
#
# This session ends with the database before detailed routing (eco_pre.odb). The route
# itself runs in sessions of its own (eco_route.tcl, called by eco_route.sh), since the
# router can stop on a pin of an untouched cell that lost its access point beside a new
# one (DRT-1231, twice on r05): the next session then also removes the wires of that
# cell's nets and routes again. After the last attempt the routed database passes on
# unchanged, and eco.rpt and the log say so.
file delete -force $stage_dir/eco_pre.odb $stage_dir/eco_pins.txt $stage_dir/eco.rpt
load_stage drt
set ::clock_tree_built 1
load_timing
foreach corner {ss ff} {
  read_spef -corner $corner $build/drt/$top.spef
}

set block [ord::get_db_block]

timing_summary before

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
# its row or in the rows above and below, are removed and routed again.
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
  foreach y [list [expr {[$box yMin] - [$box getDY]}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} continue
    foreach other [dict get $rows $y] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
        dict set touched [$other getName] $other
      }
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

# The database before detailed routing, with the guides of incremental global routing
write_db $stage_dir/eco_pre.odb
