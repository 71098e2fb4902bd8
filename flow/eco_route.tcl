source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ECO ON THE ROUTED DATABASE, DETAILED ROUTE
# One attempt, called by eco_route.sh on the database that eco.tcl wrote before detailed
# routing. eco_pins.txt lists the pins on which earlier attempts stopped (DRT-1231, a pin
# without access point). The wires of every net on those pins' cells, and on the cells
# abutting them in their row and the rows above and below, are removed first, so that
# the router lays them again around the new cells. The session fails when the router
# stops; eco_route.sh then reads the pin from its log.
read_db $stage_dir/eco_pre.odb
set ::clock_tree_built 1
load_timing
set block [ord::get_db_block]

if {[file exists $stage_dir/eco_pins.txt]} {
  set file [open $stage_dir/eco_pins.txt]
  set pins [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
  }
  set cells [dict create]
  set nets [dict create]
  foreach pin $pins {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      # A port of the block: its net alone
      set bterm [$block findBTerm [string range $pin [expr {$slash + 1}] end]]
      if {$bterm eq "NULL"} {
        error "eco_route: pin $pin from the router's message is neither a cell pin nor a port"
      }
      dict set nets [[$bterm getNet] getName] [$bterm getNet]
      continue
    }
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - [$box getDY]}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $y]} continue
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
          dict set cells [$other getName] $other
        }
      }
    }
  }
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  set removed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  set report [open $stage_dir/eco.rpt a]
  puts $report "pins without access point in earlier attempts: [llength $pins]; cells around them: [dict size $cells]; nets whose wires were removed as well: $removed"
  close $report
}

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
