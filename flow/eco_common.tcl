# PROCEDURES SHARED BY THE ECO SESSIONS (eco.tcl, eco_route.tcl)

# One line of eco.rpt: worst setup slack at SS, worst hold slack at FF, and the slew and
# capacitance misses, on the parasitics that are loaded
proc timing_summary {label} {
  global stage_dir
  set report [open $stage_dir/eco.rpt a]
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  puts $report [format "%-7s setup %8.1f ps (SS)  hold %8.1f ps (SS and FF)  slew misses %4d  capacitance misses %4d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    $slew_pins $cap_pins]
  close $report
}

# The routed database and its reports pass on unchanged, with the reason in eco.rpt and
# in the log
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

# Only cells were swapped for their RVT twins: the database is written and the
# routed wires, and with them the parasitics and the router's reports, pass on
proc pass_on_swapped {} {
  global stage_dir build top
  set report [open $stage_dir/eco.rpt a]
  puts $report "ECO APPLIED by threshold-voltage swaps alone, with no cell moved and no wire changed"
  close $report
  puts "ECO APPLIED by threshold-voltage swaps alone"
  global_connect
  check_supplies
  save_stage
  save_picture eco
  foreach {from to} [list $top.spef $top.spef drc.rpt drc.rpt route.rpt route.rpt] {
    file copy -force $build/drt/$from $stage_dir/$to
  }
  exit
}
