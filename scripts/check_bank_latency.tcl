set name bank_latency
set cycle_limit 4
set search_depth 8                     ;# flop stages walked before a macro is given up
set macro_master fakeram_256x64
set target_pattern {g_engine\\?\[(\d+)\\?\]\.u_engine\.accum_(s1|s3|parity)}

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

# CELL CLASSES
# A flop passes data from D alone: scan and enable pins of the swapped flops are not
# functional paths. Clock gates, latches and macros end a path.
proc cell_class {master} {
  global class_of
  set cell [$master getName]
  if {![info exists class_of($cell)]} {
    if {[$master isBlock]} {
      set class_of($cell) stop
    } elseif {[regexp {^(DFF|SDF)} $cell]} {
      set class_of($cell) flop
    } elseif {[regexp {^(ICG|DHL|DLL)} $cell]} {
      set class_of($cell) stop
    } else {
      set class_of($cell) logic
    }
  }
  return $class_of($cell)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# STAGE SEARCH
# A 0-1 breadth-first walk from the macro's read data: logic costs nothing and each flop
# costs one stage, so every flop gets the fewest flop stages that reach it. The count
# includes the syndrome register itself, which equals the clock edges after the macro's
# sampling edge.
proc flop_stages {macro} {
  global search_depth
  set stages [dict create]
  set seen [dict create]
  set current {}
  foreach iterm [$macro getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend current [$iterm getNet]
    }
  }
  if {![llength $current]} {
    return ""
  }
  for {set depth 1} {$depth <= $search_depth && [llength $current]} {incr depth} {
    set next {}
    while {[llength $current]} {
      set net [lindex $current end]
      set current [lreplace $current end end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch [cell_class [$inst getMaster]] {
          logic {
            lappend current {*}[output_nets $inst]
          }
          flop {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            if {[dict exists $stages $inst]} continue
            dict set stages $inst $depth
            lappend next {*}[output_nets $inst]
          }
        }
      }
    }
    set current $next
  }
  return $stages
}

# MACROS AND TARGETS
set macros {}
set engines [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  } elseif {[regexp $target_pattern [$inst getName]] && [cell_class $master] eq "flop"} {
    regexp $target_pattern [$inst getName] -> engine
    dict lappend engines $engine $inst
  }
}
if {![llength $macros]} {
  finish 0 "no $macro_master instance"
}
if {![dict size $engines]} {
  finish 0 "no syndrome accumulator flop matches $target_pattern"
}
puts "[llength $macros] macros, [dict size $engines] engines,\
  [llength [concat {*}[dict values $engines]]] syndrome flops"

# PER MACRO AND ENGINE
set header [format "%-40s" "cycles, macro by engine"]
foreach engine [lsort -integer [dict keys $engines]] {
  append header [format " %3s" $engine]
}
puts $header
set worst 0
set missing {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set stages [flop_stages $macro]
  set row [format "%-40s" [$macro getName]]
  foreach engine [lsort -integer [dict keys $engines]] {
    set fewest ""
    set most 0
    foreach flop [dict get $engines $engine] {
      if {![dict exists $stages $flop]} continue
      set depth [dict get $stages $flop]
      if {$fewest eq "" || $depth < $fewest} {
        set fewest $depth
      }
      set most [expr {max($most, $depth)}]
    }
    if {$fewest eq ""} {
      lappend missing "[$macro getName] to engine $engine"
      append row "   -"
      continue
    }
    append row [format " %3d" $most]
    set worst [expr {max($worst, $most)}]
  }
  puts $row
}

puts "FIGURE bank_read_to_engine_cycles $worst"

if {[llength $missing]} {
  finish 0 "no register path within $search_depth stages from [lindex $missing 0]\
    ([llength $missing] macro and engine pairs)"
}
if {$worst > $cycle_limit} {
  finish 0 "bank read to syndrome register takes $worst cycles, above $cycle_limit"
}
finish 1 ""
