source [file join [file dirname [info script]] common.tcl]

load_stage dpl
load_timing
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, apart from the flops that capture
# their data. Their clock pins are taken off here and hung on the register tree of their
# own gated branch once it is built.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  dict set macro_clocks $inst [$pin getNet]
  $pin disconnect
}

# CLOCK TREE
# Dummy loads are left out: with two corners loaded the builder finds no master for them
# (CTS-0118).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load -repair_clock_nets

source [file join [file dirname [info script]] cts_gates.tcl]

proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set cell [lindex [get_lib_cells */$name] 0]
    set buffer_masters($name) [expr {$cell ne "" && [$cell is_buffer]}]
  }
  return $buffer_masters($name)
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FAR CLOCK SINKS
# The builder can leave a sink far from the buffer that drives it: at r05 the compute
# reset synchronizer hung 114 um from its tree buffer, with 91.8 ps of clock slew at TT
# against sign-off's 60. The flops of a tree net beyond the reach get a buffer of their
# own at their centre, driven from the same net. Tree buffers and clock gates are left
# alone, since a buffer in front of them would delay a whole branch.
set db [ord::get_db]
set reach [expr {round($clock_leaf_reach * $dbu)}]
set leaf_master [$db findMaster $clock_leaf_buffer]
set far_report [open $stage_dir/far_sinks.rpt w]
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
  lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[is_buffer $master] || [string match ICG* [$master getName]]} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [centre [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_far_$index]
  set far_net [odb::dbNet_create $block clknet_far_$index]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
    puts $far_report "[$net getName] [[$driver getInst] getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to clkbuf_far_$index"
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts $far_report "far sinks: $index buffers added"
close $far_report
global_connect

# MACRO CLOCK LEAVES
# Leaf nets below a gated net are found by walking down through the tree and delay
# buffers.

proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } else {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc distance {box x y} {
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Each macro gets a buffer of its own, a copy of the leaf buffer nearest its pin, driven
# from the same net. Where the gated net has no buffers, the pin goes back on it.
set halo [expr {round($macro_halo * $dbu)}]
set index 0
dict for {macro gated_net} $macro_clocks {
  set pin [$macro findITerm $macro_clock_pin]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest NULL
  foreach leaf [clock_leaves $gated_net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![is_buffer [$driver getMaster]]} continue
    if {$nearest eq "NULL" || [distance [$driver getBBox] $pin_x $pin_y] < [distance [$nearest getBBox] $pin_x $pin_y]} {
      set nearest $driver
    }
  }
  if {$nearest eq "NULL"} {
    $pin connect $gated_net
    continue
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $pin connect $net

  # Beside the pin, outside the halo
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set x [expr {[$box xMax] + $halo + $dbu}]
  } else {
    set x [expr {[$box xMin] - $halo - $dbu - [$master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival of the built tree, so the constraints
# are read again. scan_en is then released as in load_timing.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints_dir/$top.func.sdc
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# CLOCK ARRIVALS
# Mean of early and late arrival of the rising edge, in ps
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return ""
}

proc spread {pins corner} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return [list 0 0 0 0]
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc clock_pins {cells {skip ""}} {
  set pins {}
  foreach cell $cells {
    if {$skip ne "" && [get_full_name $cell] eq [get_full_name $skip]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

source [file join [file dirname [info script]] cts_chains.tcl]

# MACRO CLOCK BALANCE
# The capture flops sit behind a local gate, one level deeper than the macro's leaf, so
# delay buffers go in front of the macro pin until it is within the tolerance of their
# mean arrival at SS.
set index 0
dict for {macro gated_net} $macro_clocks {
  set name [$macro getName]
  set pin [get_pins $name/$macro_clock_pin]
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set capture [clock_pins [get_fanout -from $outputs -endpoints_only -flat -only_cells] $cell]
  set target [lindex [spread $capture ss] 2]
  set iterm [$macro findITerm $macro_clock_pin]
  set box [$iterm getBBox]
  set master [$db findMaster $macro_delay_buffer]
  set count 0
  while {$count < $macro_delay_limit && [arrival $pin ss] < $target - $macro_clock_tolerance} {
    set driver [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkdelay_macro_${index}_$count]
    set net [odb::dbNet_create $block clknet_macro_${index}_$count]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [$macro getBBox]
    if {[$box xMin] - [$macro_box xMin] > [$macro_box xMax] - [$box xMax]} {
      set x [expr {[$macro_box xMax] + $halo + 2 * $dbu}]
    } else {
      set x [expr {[$macro_box xMin] - $halo - 2 * $dbu - [$master getWidth]}]
    }
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  incr index
}
global_connect
detailed_placement

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path, the scan chains' ends among them,
# within 5% of the period (47 ps) of its clock's mean arrival. The delay chains bring
# each group's mean there, but a register deep in its group, or behind a far-sink
# buffer, can lie beyond. Each clk port register later than the mean by more than the
# tolerance moves up its branch to the input net of the buffer that drives it, and on
# up while that net is still later than the tolerance allows. A move never passes a
# clock gate, so each register keeps its gate, and it stops at the clock port. The
# tolerance leaves room for the spread that routing adds (1.1 ps in r19).
set port_clock_tolerance 30.0
estimate_parasitics -placement

# The input pin of the buffer that drives the net of a clock pin, or "" at a clock gate
# or the port
proc buffer_input {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  set lib_cell [lindex [get_lib_cells -of_objects $cell] 0]
  if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "direction == input"]
}

set port_pins {}
foreach pin [concat \
    [clock_pins [get_fanout -from [get_ports {in_* apb_* scan_in*} -filter "direction == input"] \
      -endpoints_only -flat -only_cells]] \
    [clock_pins [get_fanin -to [get_ports {out_* apb_* scan_out*} -filter "direction == output"] \
      -startpoints_only -flat -only_cells]]] {
  if {[sta::get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    dict set port_pins [get_full_name $pin] $pin
  }
}
set mean [mean_clock_arrival clk ss]
set limit [expr {$mean + $port_clock_tolerance}]
set moves {}
dict for {name pin} $port_pins {
  set now [arrival $pin ss]
  if {$now eq "" || $now <= $limit} continue
  set from [get_full_name [get_nets -of_objects $pin]]
  set at $pin
  while {$now > $limit} {
    set input [buffer_input $at]
    if {$input eq ""} break
    set at $input
    set now [arrival $input ss]
  }
  if {$at ne $pin} {
    lappend moves [list $name [arrival $pin ss] $now [sta::sta_to_db_pin $pin] $from \
      [sta::sta_to_db_net [get_nets -of_objects $at]]]
  }
}
# All arrivals are read before any register moves
set port_report [open $stage_dir/port_registers.rpt w]
puts $port_report [format "mean clk register arrival at SS %.1f ps, tolerance %.1f ps" $mean $port_clock_tolerance]
puts $port_report "register                                                  before  at new net  from -> to"
foreach move $moves {
  lassign $move name before after iterm from net
  $iterm disconnect
  $iterm connect $net
  puts $port_report [format "%-56s %7.1f %7.1f     %s -> %s" $name $before $after $from [$net getName]]
}
puts $port_report "registers moved: [llength $moves]"
close $port_report

# TIMING REPAIR
# Setup is repaired against the slow corner and hold against the fast one, both loaded.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt

# CHECKS AND REPORTS
check_macros
check_supplies
check_constrained
report_stage 20

# CLOCK REPORT
set report [open $stage_dir/clock.rpt w]
foreach corner {ss ff} {
  puts $report "Mean register arrival at $corner: [format %.1f [mean_clock_arrival clk $corner]] ps (clk), [format %.1f [mean_clock_arrival pclk $corner]] ps (pclk)"
}
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  if {[sta::get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend registers $pin
  }
}
foreach corner {ss ff} {
  lassign [spread $registers $corner] count min mean max
  puts $report [format "clk registers at %s: %d, arrival %.1f to %.1f, mean %.1f" $corner $count $min $max $mean]
}
puts $report ""
puts $report "Macro clock pins against their capture and launch flops (ps, min / mean / max)"
puts $report [format "%-44s %-3s %8s %26s %26s" macro "" pin "capture flops" "input flops"]
dict for {macro gated_net} $macro_clocks {
  set name [$macro getName]
  set pin [get_pins $name/$macro_clock_pin]
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set capture [clock_pins [get_fanout -from $outputs -endpoints_only -flat -only_cells] $cell]
  set launch [clock_pins [get_fanin -to $inputs -startpoints_only -flat -only_cells] $cell]
  foreach corner {ss ff} {
    lassign [spread $capture $corner] count_c min_c mean_c max_c
    lassign [spread $launch $corner] count_l min_l mean_l max_l
    puts $report [format "%-44s %-3s %8.1f %4d: %6.1f %6.1f %6.1f %4d: %6.1f %6.1f %6.1f" \
      $name $corner [arrival $pin $corner] $count_c $min_c $mean_c $max_c $count_l $min_l $mean_l $max_l]
  }
}

puts $report ""
puts $report "Registers on port paths against the mean arrival (ps)"
set data_inputs [get_ports {in_* apb_* scan_in*} -filter "direction == input"]
set data_outputs [get_ports {out_* apb_* scan_out*} -filter "direction == output"]
set port_registers [concat \
  [clock_pins [get_fanout -from $data_inputs -endpoints_only -flat -only_cells]] \
  [clock_pins [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]]]
foreach clock {clk pclk} {
  set pins {}
  foreach pin $port_registers {
    if {[sta::get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      lappend pins $pin
    }
  }
  foreach corner {ss ff} {
    set mean [mean_clock_arrival $clock $corner]
    lassign [spread $pins $corner] count min average max
    puts $report [format "%-5s %-3s %5d registers: %6.1f to %6.1f, mean of all registers %6.1f, worst offset %6.1f" \
      $clock $corner $count $min $max $mean [expr {max($max - $mean, $mean - $min)}]]
  }
}

puts $report ""
puts $report "Region gates"
set gates [dict create]
foreach gate [get_cells *_gate*u_icg] {
  dict set gates [get_full_name $gate] $gate
}
dict for {name gate} $gates {
  if {![regexp {^(g_\w+\[\d+\]\.)?u_\w+_gate\.u_icg$} $name]} continue
  set pin [get_pins -of_objects $gate -filter "name == [lindex $clock_gate_pins 0]"]
  set depth [llength [get_fanin -to $pin -flat -only_cells]]
  puts $report [format "%-44s %2d buffers from the port, arrival %6.1f (ss) %6.1f (ff)" \
    $name $depth [arrival $pin ss] [arrival $pin ff]]
}
close $report

set skew $stage_dir/skew.rpt
file delete $skew
tee -file $skew -append -quiet {report_clock_skew -setup -scenes ss}
tee -file $skew -append -quiet {report_clock_skew -hold -scenes ff}
tee -file $skew -append -quiet {report_clock_latency -scenes ss}
tee -file $skew -append -quiet {report_clock_latency -scenes ff}
puts [read [open $stage_dir/clock.rpt]]

save_stage
save_picture cts
