source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] timing_extracted.tcl]

# ECO ON THE ROUTED DATABASE, REPAIR
# Detailed routing lengthens wires past the global-route estimate, so a few hold and
# slew misses can appear only on the extracted parasitics. Hold is mended first by
# threshold-voltage swaps, which leave every wire in place. What is left is repaired
# with buffers and sizing: cells that the repair neither adds nor resizes are locked
# while the new ones are legalized, and only the nets of new and resized cells and of
# the cells beside them lose their wires. This session then ends with the database
# before detailed routing (eco_pre.odb), which eco_route.sh routes in a session of its
# own. With no miss, the routed database passes on unchanged.
file delete -force $stage_dir/eco_pre.odb $stage_dir/eco.rpt
load_stage drt
load_libraries
load_constraints [dict create ss $build/drt/$top.spef ff $build/drt/$top.spef]

set block [ord::get_db_block]

timing_summary before

if {[sta::worst_slack_cmd min] >= $eco_hold_margin * 1e-12 && [sta::worst_slack_cmd max] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  pass_on "hold above its margin and no setup, slew or capacitance miss on the routed parasitics"
}

# HOLD BY THRESHOLD VOLTAGE
# Hold is checked at both corners, since the slow one can hold the worst path too (r10:
# +1.9 ps at SS against +6.9 ps at FF). An RVT buffer or inverter has the footprint and pins of its LVT twin and is slower, so
# a swap on a hold path mends hold without moving a cell or touching a wire. On each
# path below the margin, the unswapped buffer nearest the endpoint is swapped, a round
# at a time. A swap that takes setup below its margin, or lower than it was, is taken
# back. The paths of a round are read before its first swap, since a swap invalidates
# them.
read_lef $rvt_lef
foreach corner {ss ff} {
  foreach lib [rvt_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
set setup_floor [expr {$setup_margin * 1e-12}]
set swapped [dict create]
set reverted 0
for {set round 0} {$round < 12} {incr round} {
  set candidates {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set cells {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_full_name [$pin instance]]
      set master [get_property [$pin instance] ref_name]
      if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] && [get_lib_cells -quiet */$twin] ne ""} {
        lappend cells [list $cell $master $twin]
      }
    }
    lappend candidates $cells
  }

  set progress 0
  foreach cells $candidates {
    foreach candidate $cells {
      lassign $candidate cell master twin
      if {[dict exists $swapped $cell]} continue
      set setup_before [sta::worst_slack_cmd max]
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
      set setup_after [sta::worst_slack_cmd max]
      if {$setup_after < $setup_floor && $setup_after < $setup_before} {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
        dict set swapped $cell reverted
        incr reverted
        continue
      }
      dict set swapped $cell $master
      incr progress
      break
    }
  }
  if {!$progress} break
}
set swaps [expr {[dict size $swapped] - $reverted}]
set report [open $stage_dir/eco.rpt a]
puts $report "cells swapped to RVT: $swaps in $round rounds; swaps taken back for setup: $reverted"
close $report
timing_summary "rvt"

if {[sta::worst_slack_cmd min] >= 0 && [sta::worst_slack_cmd max] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  if {$swaps == 0} {
    pass_on "hold below its margin but met, with no buffer to swap on the paths below the margin"
  }
  pass_on_swapped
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
