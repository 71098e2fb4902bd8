# DELAY CHAINS
# The builder makes its delay from its tree buffers (BUFx16f, about 21 ps a stage at SS),
# the costliest way to make delay: above the region gates 72 of them took 0.68 of the
# 1.89 mW of idle power at r06's tree. Each chain of two or more is rebuilt from small
# buffers ahead of its last stage, to the same arrival at SS within half a small stage.
# Sourced after the constraints are read again, so that arrivals are propagated.
proc is_delay_cell {inst} {
  set name [$inst getName]
  return [expr {[string match delaybuf_* $name] || [string match clkdelay_gate_* $name]}]
}

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return NULL
}

# Chains as lists of cell names, first stage first
set next_cell [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if {![is_delay_cell $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set load [only_load $net]
  if {$load ne "NULL" && [is_delay_cell $load]} {
    dict set next_cell [$inst getName] [$load getName]
    dict set has_previous [$load getName] 1
  }
}
set chains {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_delay_cell $inst] || [dict exists $has_previous $name]} continue
  set chain [list $name]
  while {[dict exists $next_cell $name]} {
    set name [dict get $next_cell $name]
    lappend chain $name
  }
  if {[llength $chain] >= 2} {
    lappend chains $chain
  }
}

# Small stages from the chain's input net to its last stage
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_stage_ratio 0.75      ;# first guess of small stages for each BUFx16f stage
set clock_delay_stage_ps 28.0         ;# one small stage at SS, the tolerance of a rebuilt chain
set chain_master [$db findMaster $clock_delay_buffer]
proc build_stages {id in_net last count locations} {
  global block chain_master
  set from $in_net
  set names {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $chain_master clkchain_${id}_$index]
    set net [odb::dbNet_create $block clknet_chain_${id}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[lindex $locations [expr {$index * [llength $locations] / $count}]]
    $buffer setPlacementStatus PLACED
    lappend names [$buffer getName]
    set from $net
  }
  set pin [$last findITerm A]
  $pin disconnect
  $pin connect $from
  return $names
}

proc remove_stages {names} {
  global block
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Targets first, then the chains in order of arrival, so that a chain is rebuilt only
# after those ahead of it. Each is measured with its wires and given a stage more or
# less until its last stage's output is within half a stage of the target. The new
# stages stand in order on the old stages' places, since a stage put back at the head
# of a long chain adds a wire of the chain's length (60 ps a stage in a first try).
set targets {}
foreach chain $chains {
  set target [arrival [get_pins [lindex $chain end]/Y] ss]
  if {$target ne ""} {
    lappend targets [list $target $chain]
  }
}
set chain_report [open $stage_dir/delay_chains.rpt w]
set rebuilt {}
puts $chain_report [format "%-6s %-28s %6s %6s %9s %9s" chain "last stage" before after target final]
set id 0
foreach item [lsort -real -index 0 $targets] {
  lassign $item target chain
  set last [$block findInst [lindex $chain end]]
  set first [$block findInst [lindex $chain 0]]
  set in_net [[$first findITerm A] getNet]
  set locations {}
  foreach name [lrange $chain 0 end-1] {
    set inst [$block findInst $name]
    lappend locations [$inst getLocation]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set count [expr {round(([llength $chain] - 1) * $clock_delay_stage_ratio)}]
  set names [build_stages $id $in_net $last $count $locations]
  estimate_parasitics -placement
  set time [arrival [get_pins [$last getName]/Y] ss]
  set tried [dict create $count $time]
  while 1 {
    set stage $clock_delay_stage_ps
    if {$time < $target - $stage / 2} {
      set next [expr {$count + 1}]
    } elseif {$time > $target + $stage / 2 && $count > 0} {
      set next [expr {$count - 1}]
    } else {
      break
    }
    if {[dict exists $tried $next]} break
    remove_stages $names
    set count $next
    set names [build_stages $id $in_net $last $count $locations]
    estimate_parasitics -placement
    set time [arrival [get_pins [$last getName]/Y] ss]
    dict set tried $count $time
  }
  puts $chain_report [format "%-6d %-28s %6d %6d %9.1f %9.1f" $id [$last getName] \
    [expr {[llength $chain] - 1}] $count $target $time]
  lappend rebuilt [list $id $in_net $last $count $names $locations]
  incr id
}
puts $chain_report "chains rebuilt: $id"

# SINK BALANCE
# The builder sets a chain's target from its own estimate of the subtree below, which
# can be a stage or two off: at r13 the 86 free-running registers behind chain 12 came
# 33 ps after the mean of the clk registers, and with them the input registers of
# in_valid and in_sof. Each chain, in order of arrival, gains or loses stages until the
# mean arrival of the registers that it clocks is within half a stage of the mean of
# their clock's registers.
set register_pin [dict create]
set registers_of_clock [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set clock [sta::get_name [lindex [get_property $pin clocks] 0]]
  dict set register_pin [sta::sta_to_db_pin $pin] [list $clock $pin]
  dict lappend registers_of_clock $clock $pin
}

proc clocked_registers {net} {
  global register_pin
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $register_pin $iterm]} {
        lappend found [dict get $register_pin $iterm]
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![is_buffer $master] && ![string match ICG* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  lassign [spread $pins ss] count earliest mean latest
  return $mean
}

puts $chain_report ""
puts $chain_report [format "%-6s %-28s %6s %6s %9s %9s %9s" chain "last stage" before after registers offset final]
foreach item $rebuilt {
  lassign $item id in_net last count names locations
  set found [clocked_registers [[$last findITerm Y] getNet]]
  if {![llength $found]} continue
  set clock [lindex $found 0 0]
  set pins {}
  foreach entry $found {
    lappend pins [lindex $entry 1]
  }
  set reference [mean_arrival [dict get $registers_of_clock $clock]]
  set offset [expr {[mean_arrival $pins] - $reference}]
  set first_offset $offset
  set first_count $count
  set tried [dict create $count $offset]
  while 1 {
    set stage $clock_delay_stage_ps
    if {$offset < -$stage / 2} {
      set next [expr {$count + 1}]
    } elseif {$offset > $stage / 2 && $count > 0} {
      set next [expr {$count - 1}]
    } else {
      break
    }
    if {[dict exists $tried $next]} {
      if {abs([dict get $tried $next]) < abs($offset)} {
        remove_stages $names
        set count $next
        set names [build_stages $id $in_net $last $count $locations]
        estimate_parasitics -placement
        set offset [expr {[mean_arrival $pins] - $reference}]
      }
      break
    }
    remove_stages $names
    set count $next
    set names [build_stages $id $in_net $last $count $locations]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $pins] - $reference}]
    dict set tried $count $offset
  }
  puts $chain_report [format "%-6d %-28s %6d %6d %9d %9.1f %9.1f" $id [$last getName] \
    $first_count $count [llength $pins] $first_offset $offset]
}
close $chain_report
estimate_parasitics -placement
