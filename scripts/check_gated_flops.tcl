set name gated_flops
set gated_limit_pct 90.0

proc finish {ok reason} {
  global name
  if {$ok} {
    puts "CHECK PASS $name"
    exit 0
  }
  puts "CHECK FAIL $name: $reason"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  finish 0 "no database (set CHECK_DB)"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  finish 0 "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish 0 "the database holds no block"
}

# CLOCK PATH WALK
# Each clock net resolves to {gated root}: gated is 1 when a clock gate lies between the
# net and the root. The walk passes buffers, inverters and gates, and stops anywhere else.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set result [list 0 "undriven [$net getName]"]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list 0 [$bterm getName]]
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [clock_source [[$inst findITerm CLK] getNet]]
      set result [list 1 [lindex $upstream 1]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set result [clock_source [[$inst getFirstInput] getNet]]
    } else {
      set result [list 0 "logic $master [$inst getName]"]
    }
  }
  set source_of($net) $result
  return $result
}

# Register name without bit index or mapping suffix, engine and bank indices folded
proc register_group {name} {
  set name [regsub {\$_.*$} $name ""]
  set name [regsub -all {\\?\[\d+\\?\]} $name {[*]}]
  return [regsub {\[\*\]$} $name ""]
}

# FLOPS
set flops 0
set gated 0
set ungated [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  incr flops
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    set source [list 0 "unconnected"]
  } else {
    set source [clock_source $net]
  }
  lassign $source is_gated root
  dict incr roots $root
  if {$is_gated} {
    incr gated
  } else {
    dict incr ungated [register_group [$inst getName]]
  }
}
if {$flops == 0} {
  finish 0 "no flops in the block"
}

# REPORT
set free [expr {$flops - $gated}]
set gated_pct [expr {100.0 * $gated / $flops}]
set lines {}
lappend lines "Clock roots"
dict for {root count} $roots {
  lappend lines [format "  %-40s %8d" $root $count]
}
lappend lines "Free-running flops by register"
foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $ungated] {
  lappend lines [format "  %-60s %6d" $group $count]
}
lappend lines [format "flops %d, gated %d, free-running %d" $flops $gated $free]
if {[info exists ::env(CHECK_REPORT)]} {
  set file [open $::env(CHECK_REPORT) w]
  puts $file [join $lines "\n"]
  close $file
}
puts [join $lines "\n"]

puts [format "FIGURE gated_flop_pct %.2f" $gated_pct]
puts "FIGURE free_running_flops $free"

set stray [lsearch -all -inline -regexp [dict keys $roots] {^(undriven|logic|unconnected)}]
if {[llength $stray]} {
  finish 0 "clock pins reach no clock port: [lindex $stray 0]"
}
if {$gated_pct < $gated_limit_pct} {
  finish 0 [format "%.2f%% of %d flops behind a clock gate, below %.0f%%" $gated_pct $flops $gated_limit_pct]
}
finish 1 ""
