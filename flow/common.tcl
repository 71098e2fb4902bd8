set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set stage_dir $::env(FLOW_STAGE_DIR)
set constraints_dir $::env(FLOW_CONSTRAINTS)
file mkdir $stage_dir

set threads [expr {min($max_threads, [info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $max_threads)}]
set_thread_count $threads

proc load_stage {stage} {
  global build top
  read_db $build/$stage/$top.odb
}

proc save_stage {} {
  global stage_dir top
  write_db $stage_dir/$top.odb
}

# TIMING SETUP
# Slow corner for setup, fast corner for hold. The macro has a typical view only,
# which serves both corners under its own derate from the derate constraints.
proc load_timing {} {
  global macro_lib platform_dir constraints_dir top dont_use signal_layers clock_layers
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat [kit_libs [string toupper $corner]] [list $macro_lib]] {
      read_liberty -corner $corner $lib
    }
    if {[has_rvt]} {
      foreach lib [rvt_libs [string toupper $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use
  set_max_fanout $::max_fanout [current_design]

  read_sdc_strict $constraints_dir/$top.func.sdc
  read_sdc_strict $constraints_dir/$top.derate.sdc

  # The flow leaves scan_en free, so that repair buffers its net, and gives it the shift
  # budget of 7 ns with no hold check. Sign-off holds it low in func and high in shift.
  unset_case_analysis [get_ports scan_en]
  set_max_delay 7000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# RVT cells enter the database only at the ECO, with their LEF library
proc has_rvt {} {
  global rvt_library
  return [expr {[[ord::get_db] findLib $rvt_library] ne "NULL"}]
}

# A constraint that matches nothing is only a warning in OpenSTA, so it is made an error here.
proc read_sdc_strict {file} {
  tee -variable messages [list read_sdc $file]
  set misses [regexp -all -inline -line {^.*(?:STA-\d+).*(?:not found|matches nothing|no valid).*$} $messages]
  if {[llength $misses]} {
    error "constraints in $file match nothing:\n[join $misses \n]"
  }
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance must sit on a supply net of its kind.
proc check_supplies {} {
  global stage_dir
  set block [ord::get_db_block]
  set misses {}
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set report [open $stage_dir/supplies.rpt w]
  puts $report "supply pins checked: $count"
  puts $report "unconnected: [llength $misses]"
  foreach miss [lrange $misses 0 99] {
    puts $report "  $miss"
  }
  close $report
  if {[llength $misses]} {
    error "[llength $misses] supply pins are not connected, see $stage_dir/supplies.rpt"
  }
}

# LAYOUT PICTURE
# Drawn by KLayout from the DEF, since the GUI can not save images without a display
proc save_picture {name} {
  global stage_dir top tech_lef cell_lef macro_lef rvt_lef flow_dir
  set def $stage_dir/$top.def
  write_def $def
  set lefs [list $tech_lef $cell_lef $macro_lef]
  if {[has_rvt]} {
    lappend lefs $rvt_lef
  }
  exec -ignorestderr klayout -b -r $flow_dir/picture.py \
    -rd def_file=$def -rd png_file=$stage_dir/$name.png \
    -rd lef_files=[join $lefs " "]
  file delete $def
}

# CONSTRAINED ENDPOINTS
# Unconstrained endpoints, unclocked registers and loops fail the stage.
proc check_constrained {} {
  global stage_dir
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set report [open $stage_dir/constrained.rpt w]
  puts $report "check_setup"
  puts $report $text
  close $report
  if {[string trim $text] ne ""} {
    error "check_setup is not clean, see $stage_dir/constrained.rpt"
  }
}

# MACRO LEGALITY
# Every macro is placed and fixed, on the manufacturing grid, inside the core, clear of
# every other macro and of every row.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set rect [$other getBBox]
      if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set rect [$row getBBox]
      if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
        lappend problems "$name overlaps row [$row getName]"
        break
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
  return [llength $macros]
}

# TIMING AND SIZE REPORT
# Setup at the slow corner, hold at the fast one, both with the derates and uncertainty
# of the constraints.
proc report_stage {paths} {
  global stage_dir
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set file $stage_dir/timing.rpt
  report_checks -path_delay max -scenes ss -group_path_count $paths -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay max -scenes ss -group_path_count $paths -sort_by_slack -format end -digits 1 >> $file
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $file

  set cells 0
  set physical 0
  set area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
      incr physical
      set area [expr {$area + $size}]
    } else {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set summary [open $stage_dir/summary.rpt w]
  puts $summary [format "%-30s %12s" "setup WNS (ss, ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
  puts $summary [format "%-30s %12s" "setup TNS (ss, ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
  puts $summary [format "%-30s %12s" "hold WNS (ss and ff, ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  puts $summary [format "%-30s %12s" "hold TNS (ss and ff, ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
  puts $summary [format "%-30s %12d" "cells" $cells]
  puts $summary [format "%-30s %12d" "taps and end caps" $physical]
  puts $summary [format "%-30s %12.1f" "cell area (um2, with taps)" $area]
  puts $summary [format "%-30s %12.1f" "macro area (um2)" $macro_area]
  puts $summary [format "%-30s %12.1f" "core area (um2)" $core_area]
  puts $summary [format "%-30s %12.1f" "utilization (%)" [expr {100 * ($area + $macro_area) / $core_area}]]
  close $summary
  puts [read [open $stage_dir/summary.rpt]]
}
