# REGION GATES AT THE ROOT
# The tree builder balances each region gate against the free-running flops of the
# root net by a chain of delay buffers ahead of the gate, which keeps toggling while the
# gate is closed. Each gate is moved up to the tree net above its chain, and a copy of
# the chain goes behind it, so that its branch keeps its arrival. Chains shared by two
# or three gates are copied for each, and the old ones are removed once they drive
# nothing.
proc region_gate_names {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(g_\w+\\?\[\d+\\?\]\.)?u_\w+_gate\.u_icg$} $name]} {
      lappend names $name
    }
  }
  return $names
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set gate_report [open $stage_dir/region_gates.rpt w]
set moved 0
foreach name [region_gate_names] {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm [lindex $clock_gate_pins 0]]
  set gated_pin [$gate findITerm [lindex $clock_gate_pins 1]]
  set net [$clock_pin getNet]
  set chain {}
  while 1 {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]]} break
    set chain [linsert $chain 0 [$inst getMaster]]
    set net [[$inst findITerm A] getNet]
  }
  if {![llength $chain]} {
    puts $gate_report "$name: no delay ahead"
    continue
  }

  # Gate onto the tree net, chain behind it
  $clock_pin disconnect
  $clock_pin connect $net
  set branch [$gated_pin getNet]
  $gated_pin disconnect
  set location [$gate getLocation]
  set from [odb::dbNet_create $block clknet_gate_${moved}_0]
  $from setSigType CLOCK
  $gated_pin connect $from
  set index 0
  foreach master $chain {
    incr index
    set buffer [odb::dbInst_create $block $master clkdelay_gate_${moved}_$index]
    [$buffer findITerm A] connect $from
    if {$index == [llength $chain]} {
      set to $branch
    } else {
      set to [odb::dbNet_create $block clknet_gate_${moved}_$index]
      $to setSigType CLOCK
    }
    [$buffer findITerm Y] connect $to
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set from $to
  }
  puts $gate_report "$name: onto [$net getName], [llength $chain] delay buffers behind it"
  incr moved
}

# Old chains that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
puts $gate_report "gates moved: $moved; delay buffers removed ahead of them: $removed"
close $gate_report
global_connect
