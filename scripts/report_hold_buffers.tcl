set db $::env(CHECK_DB)
if {![file readable $db]} {
  puts "report_hold_buffers: cannot read $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]

# HOLD CELLS
# repair_timing names its hold buffers hold<N>. A run of them ends on the pins that it
# delays, and each head is driven by the path's own cell.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate nearest above a register, or its port when no gate is passed
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set cell [$source getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell getFirstInput] getNet]
  }
  return ""
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# SINKS BY KIND
set total 0
set sinks [dict create]
set cells [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set head_source [driver [[$inst getFirstInput] getNet]]
  if {$head_source ne "" && [is_hold [$head_source getInst]]} continue

  set front [list $inst]
  set length 0
  set ends {}
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      incr length
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal]} continue
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          if {[is_hold [$iterm getInst]]} {
            lappend next [$iterm getInst]
          } else {
            lappend ends $iterm
          }
        }
      }
    }
    set front $next
  }

  foreach iterm $ends {
    set pin [[$iterm getMTerm] getName]
    set sink [$iterm getInst]
    if {$pin eq "SI"} {
      set launch [expr {$head_source eq "" ? "" : [$head_source getInst]}]
      if {$launch eq "" || ![is_register $launch]} {
        set kind "scan input, launched by a cell that is no register"
      } elseif {[clock_gate $launch] eq [clock_gate $sink]} {
        set kind "scan input, same clock gate"
      } else {
        set kind "scan input, another clock gate"
      }
    } elseif {[[$sink getMaster] isBlock]} {
      set kind "SRAM input"
    } elseif {[is_register $sink]} {
      set kind "register data input"
    } else {
      set kind "logic input"
    }
    dict incr sinks $kind
    dict incr cells $kind $length
  }
}

puts "hold cells: $total"
puts [format "%-52s %7s %11s" "sink" "pins" "hold cells"]
foreach kind [lsort [dict keys $sinks]] {
  puts [format "%-52s %7d %11d" $kind [dict get $sinks $kind] [dict get $cells $kind]]
}
puts "A run of hold cells that ends on several kinds counts once for each."
