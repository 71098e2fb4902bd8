set name power_corners
set ratio_limit_pct 15.0
set corners {tt ss ff}
set judged_corner tt                  ;# as the power check and sign-off's power figure

proc finish {ok reason} {
  global name
  if {$ok} {
    puts "CHECK PASS $name"
    exit 0
  }
  puts "CHECK FAIL $name: $reason"
  exit 1
}

proc input {key} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    finish 0 "cannot read [expr {[info exists ::env($key)] ? $::env($key) : "the file"}] (set $key)"
  }
  return $::env($key)
}

set netlist [input CHECK_NETLIST]
set sdc [input CHECK_SDC]
set idle [input CHECK_IDLE]
set load [input CHECK_LOAD]
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "pcd_slice"}]
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "pcd_slice_tb/dut"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
if {![info exists ::env(CHECK_GATED_PCT)] || ![string is double -strict $::env(CHECK_GATED_PCT)]} {
  finish 0 "no gated-flop share (set CHECK_GATED_PCT)"
}
set gated_pct $::env(CHECK_GATED_PCT)

# LIBRARIES BY CORNER
# Every Vt flavour is read, as in the power check. Where the kit has two releases of a
# library (SIMPLE RVT at FF), the later one is taken, since both define the same cells.
define_corners {*}$corners
foreach corner $corners {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach flavour {LVT SLVT RVT} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_[string toupper $corner]_nldm_*.lib*]]
      if {![llength $files]} {
        finish 0 "no $group $flavour library at [string toupper $corner] under $platform"
      }
      if {[catch {read_liberty -corner $corner [lindex $files end]} message]} {
        finish 0 "cannot read [lindex $files end]: $message"
      }
    }
  }

  # The bank macro has a typical view only, which serves every corner.
  set macro_lib $platform/lib/NLDM/fakeram_256x64.lib
  if {[catch {read_liberty -corner $corner $macro_lib} message]} {
    finish 0 "cannot read $macro_lib: $message"
  }
}

# DESIGN
if {[catch {read_verilog $netlist; link_design $top} message]} {
  finish 0 "cannot link $netlist: $message"
}
if {[catch {read_sdc $sdc} message]} {
  finish 0 "cannot read $sdc: $message"
}
foreach corner $corners {
  set spef [input CHECK_SPEF_[string toupper $corner]]
  if {[catch {read_spef -corner $corner $spef} message]} {
    finish 0 "cannot read $spef: $message"
  }
  puts "parasitics at [string toupper $corner]: $spef"
}

# POWER PER RUN AND CORNER
# As in the power check, a wrong scope leaves the default activity, so most nets must
# take theirs from the file.
set annotated_share_min 0.5
set net_count [llength [get_nets *]]

proc activity {file} {
  global scope net_count annotated_share_min
  sta::redirect_string_begin
  read_saif -scope $scope $file
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    finish 0 "no annotation count from $file"
  }
  if {$annotated < $annotated_share_min * $net_count} {
    finish 0 "$file annotates $annotated pins for $net_count nets (scope $scope)"
  }
}

proc power_mw {corner} {
  sta::redirect_string_begin
  report_power -scene $corner -digits 6
  set report [sta::redirect_string_end]
  puts "[string toupper $corner]:"
  puts $report
  set total ""
  set macro ""
  foreach line [split $report "\n"] {
    regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total
    regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> macro
  }
  if {![string is double -strict $total] || ![string is double -strict $macro]} {
    finish 0 "cannot read the power report at $corner"
  }
  return [list [expr {1e3 * ($total - $macro)}] [expr {1e3 * $macro}] [expr {1e3 * $total}]]
}

set power [dict create]
foreach {run file} [list idle $idle load $load] {
  if {[catch {activity $file} message]} {
    finish 0 "activity of $file: $message"
  }
  foreach corner $corners {
    if {[catch {dict set power $corner $run [power_mw $corner]} message]} {
      finish 0 "power of $file at $corner: $message"
    }
  }
}

# TABLE
puts ""
puts [format "%-6s %11s %11s %11s %11s %11s %11s %10s" corner \
  "idle cells" "idle macro" "idle total" "load cells" "load macro" "load total" "cells pct"]
set misses {}
foreach corner $corners {
  lassign [dict get $power $corner idle] idle_cells idle_macro idle_total
  lassign [dict get $power $corner load] load_cells load_macro load_total
  if {$load_cells <= 0.0} {
    finish 0 "workload standard-cell power at $corner is not positive ($load_cells mW)"
  }
  set ratio_pct [expr {100.0 * $idle_cells / $load_cells}]
  puts [format "%-6s %11.4f %11.4f %11.4f %11.4f %11.4f %11.4f %10.2f" [string toupper $corner] \
    $idle_cells $idle_macro $idle_total $load_cells $load_macro $load_total $ratio_pct]
  foreach {figure value} [list idle_cells_mw $idle_cells idle_macro_mw $idle_macro idle_total_mw $idle_total \
    load_cells_mw $load_cells load_macro_mw $load_macro load_total_mw $load_total] {
    puts [format "FIGURE %s_%s %.4f" $corner $figure $value]
  }
  puts [format "FIGURE %s_idle_to_load_pct %.2f" $corner $ratio_pct]
  if {$corner eq $judged_corner && $ratio_pct > $ratio_limit_pct} {
    lappend misses [format "%.2f%% at %s" $ratio_pct [string toupper $corner]]
  }
}
puts "mW; cells pct is idle over workload standard-cell power"
puts [format "FIGURE gated_flop_pct %.2f" $gated_pct]

if {[llength $misses]} {
  finish 0 "idle standard-cell power is above [format %.0f $ratio_limit_pct]% of the workload's: [join $misses {, }]"
}
finish 1 ""
