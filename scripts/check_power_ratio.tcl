set name power_ratio
set ratio_limit_pct 15.0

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

# LIBRARIES, TYPICAL CORNER
# Every Vt flavour is read, so that a netlist after repair links as well.
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,SLVT,RVT}_TT_nldm_*.lib*]
lappend libs $platform/lib/NLDM/fakeram_256x64.lib
if {[llength $libs] < 16} {
  finish 0 "typical Liberty files missing under $platform"
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    finish 0 "cannot read $lib: $message"
  }
}

# DESIGN
if {[catch {read_verilog $netlist; link_design $top} message]} {
  finish 0 "cannot link $netlist: $message"
}
if {[catch {read_sdc $sdc} message]} {
  finish 0 "cannot read $sdc: $message"
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {[catch {read_spef [input CHECK_SPEF]} message]} {
    finish 0 "cannot read $::env(CHECK_SPEF): $message"
  }
} else {
  puts "note: no parasitics, pin loads only"
}

# POWER PER RUN
# Standard-cell power is the design total less the macro group. Both runs annotate the
# same nets, so the second file replaces the first one's activities.
# A wrong scope annotates nothing and leaves the default activity, so most nets must
# take their activity from the file.
set annotated_share_min 0.5
set net_count [llength [get_nets *]]

proc activity {file} {
  global scope net_count annotated_share_min
  sta::redirect_string_begin
  if {[string match *.saif $file]} {
    read_saif -scope $scope $file
  } else {
    read_vcd -scope $scope $file
  }
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    finish 0 "no annotation count from $file"
  }
  if {$annotated < $annotated_share_min * $net_count} {
    finish 0 "$file annotates $annotated pins for $net_count nets (scope $scope)"
  }
}

proc cell_power_mw {file} {
  activity $file
  set report [sta::capture_report_power]
  puts $report
  set total ""
  set macro ""
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set total $value
    }
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set macro $value
    }
  }
  if {![string is double -strict $total] || ![string is double -strict $macro]} {
    finish 0 "cannot read the power report for $file"
  }
  return [expr {1e3 * ($total - $macro)}]
}

proc sta::capture_report_power {} {
  sta::redirect_string_begin
  report_power -digits 6
  return [sta::redirect_string_end]
}

if {[catch {set idle_mw [cell_power_mw $idle]} message]} {
  finish 0 "power of $idle: $message"
}
if {[catch {set load_mw [cell_power_mw $load]} message]} {
  finish 0 "power of $load: $message"
}
if {$load_mw <= 0.0} {
  finish 0 "workload power is not positive ($load_mw mW)"
}
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]

puts [format "FIGURE idle_power_mw %.4f" $idle_mw]
puts [format "FIGURE load_power_mw %.4f" $load_mw]
puts [format "FIGURE idle_to_load_pct %.2f" $ratio_pct]

if {$ratio_pct > $ratio_limit_pct} {
  finish 0 [format "idle standard-cell power is %.2f%% of the workload's, above %.0f%%" $ratio_pct $ratio_limit_pct]
}
finish 1 ""
