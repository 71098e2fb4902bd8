set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {ok what} {
  global failures
  puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE
set core [$block getCoreArea]
set core_box [corners $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
set aspect [expr {$core_height / $core_width}]
lassign $aspect_range aspect_min aspect_max
verdict [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
  [format "aspect %.3f (core %.2f x %.2f um) within %s" $aspect $core_width $core_height $aspect_range]

# UTILIZATION
# The outline's utilization counts the frozen netlist, from its synthesis statistics,
# over the core. The layout's own utilization then grows by the cells that the flow
# adds, which is held to the growth budget (specification, Outline).
set stat_file $::env(CHECK_SYNTH_STAT)
set synth_area 0.0
set synth_cells 0
set file [open $stat_file]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> count name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} continue
  set synth_area [expr {$synth_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
  incr synth_cells $count
}
close $file
set core_area [expr {$core_width * $core_height}]
set outline_utilization [expr {$synth_area / $core_area}]
verdict [expr {$synth_cells > 0 && abs($outline_utilization - $target_utilization) <= $outline_tolerance}] \
  [format "outline utilization %.1f%% (frozen netlist, %d cells) within %.0f%% +/- %.1f points" \
    [expr {100 * $outline_utilization}] $synth_cells [expr {100 * $target_utilization}] [expr {100 * $outline_tolerance}]]

set scan_twins [dict create]
foreach {plain scan} $scan_swap {
  dict set scan_twins $scan $plain
}
set growth_classes {
  taps {^TAP_}
  ports {^(input|output)[0-9]+$}
  tree {^(clkbuf|clkchain|clkdelay|delaybuf)}
  hold {^hold[0-9]+$}
  repair {^(place|rebuffer|split|wire|gain|clone|max_)[0-9]*}
}
set classes {scan 0.0 taps 0.0 ports 0.0 tree 0.0 hold 0.0 repair 0.0}
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  # Filler cells only close the rows and are no part of the utilization
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $size}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[dict exists $scan_twins $master_name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    dict set classes scan [expr {[dict get $classes scan] + $size - [um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  foreach {class pattern} $growth_classes {
    if {[regexp $pattern $name] || ($class eq "taps" && $master_name eq $tap_cell)} {
      dict set classes $class [expr {[dict get $classes $class] + $size}]
      break
    }
  }
}
set utilization [expr {$area / $core_area}]
set growth [expr {$utilization - $outline_utilization}]
verdict [expr {$growth <= $utilization_growth_budget}] \
  [format "utilization %.1f%% on this layout, growth %.2f points within the budget of %.2f points" \
    [expr {100 * $utilization}] [expr {100 * $growth}] [expr {100 * $utilization_growth_budget}]]
set listed 0.0
dict for {class value} $classes {
  puts [format "      growth by %-7s %7.1f um2 %6.2f points" $class $value [expr {100 * $value / $core_area}]]
  set listed [expr {$listed + $value}]
}
puts [format "      growth, rest     %7.1f um2 %6.2f points (sizing, and synthesis buffers removed)" \
  [expr {$area - $synth_area - $listed}] [expr {100 * ($area - $synth_area - $listed) / $core_area}]]

# MACROS
# The pins of a bank are found from its placed pin shapes, so the check holds for any
# orientation that puts them on the side facing the core.
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round($bank_strip * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [corners [$blockage getBBox]]
  }
}
set columns [dict create west {} east {}]
verdict [expr {[llength $macros] == [llength [concat $west_banks $east_banks]]}] "[llength $macros] banks placed"

foreach inst $macros {
  set name [$inst getName]
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set rect [$iterm getBBox]
    lappend pin_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
  }
  set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ($x0 + $x1) / 2}]
  set column [expr {($x0 + $x1) / 2 < $core_mid_x ? "west" : "east"}]
  dict lappend columns $column $inst
  regexp $bank_pattern $name -> index
  set expected [expr {$index in $west_banks ? "west" : "east"}]
  verdict [expr {$column eq $expected}] "$name (bank $index) in the $expected column"
  verdict [expr {$column eq "west" ? $x0 == $core_x0 : $x1 == $core_x1}] "$name on the $column core edge"
  verdict [expr {$pins_east == ($column eq "west")}] \
    "$name pins face the core ([$inst getOrient], pins on its [expr {$pins_east ? "east" : "west"}] edge)"

  set instance_halo [$inst getHalo]
  verdict [expr {$instance_halo ne "NULL" && [$instance_halo xMin] >= $halo && [$instance_halo yMin] >= $halo && \
    [$instance_halo xMax] >= $halo && [$instance_halo yMax] >= $halo}] "$name has a halo of at least $macro_halo um"
  set ring [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set kept 0
  foreach blockage $blockages {
    if {[overlap $blockage $ring] >= [overlap $ring $ring] * 0.999} {
      set kept 1
    }
  }
  verdict $kept "$name has a placement keep-out over its halo"

  # The bank-port strip beyond the halo on the pin side stays open to cells
  if {$pins_east} {
    set strip_box [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $strip}] $y1]
  } else {
    set strip_box [list [expr {$x0 - $strip}] $y0 [expr {$x0 - $halo}] $y1]
  }
  set blocked 0
  foreach blockage $blockages {
    set blocked [expr {$blocked + [overlap $blockage $strip_box]}]
  }
  set covered 0
  foreach row [$block getRows] {
    set covered [expr {$covered + [overlap [corners [$row getBBox]] $strip_box]}]
  }
  set share [expr {double($covered) / [overlap $strip_box $strip_box]}]
  verdict [expr {$blocked == 0 && $share > 0.95}] \
    [format "%s keeps its %.0f um bank-port strip open (rows over %.0f%%)" $name $bank_strip [expr {100 * $share}]]
}

# Each column is two pairs around a gap at mid-height
dict for {column members} $columns {
  set upper {}
  set lower {}
  foreach inst $members {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $core_mid_y} {
      lappend upper [$box yMin]
    } else {
      lappend lower [$box yMax]
    }
  }
  set ok [expr {[llength $upper] == 2 && [llength $lower] == 2}]
  set gap [expr {$ok ? [um [expr {[tcl::mathfunc::min {*}$upper] - [tcl::mathfunc::max {*}$lower]}]] : 0}]
  verdict [expr {$ok && $gap >= $bank_gap - 0.1}] [format "%s column: two pairs, gap %.2f um at mid-height" $column $gap]
}

# PINS
proc pin_side {bterm} {
  global core_x0 core_y0 core_x1 core_y1
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $core_x0} { return [list west $y [[lindex [$bpin getBoxes] 0] getTechLayer]] }
    if {$x >= $core_x1} { return [list east $y [[lindex [$bpin getBoxes] 0] getTechLayer]] }
    if {$y <= $core_y0} { return [list south $x [[lindex [$bpin getBoxes] 0] getTechLayer]] }
    if {$y >= $core_y1} { return [list north $x [[lindex [$bpin getBoxes] 0] getTechLayer]] }
  }
  return {none 0 NULL}
}

set gap_low [expr {$core_mid_y - round($bank_gap / 2 * $dbu)}]
set gap_high [expr {$core_mid_y + round($bank_gap / 2 * $dbu)}]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set sides {in_* west out_* east apb_* south pclk south presetn south clk north rst_n north scan_* north test_mode north}
set misplaced {}
set too_high {}
set outside_gap {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  lassign [pin_side $bterm] side position layer
  if {$side ne $expected} {
    lappend misplaced "$name ($side, not $expected)"
  }
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend too_high $name
  }
  if {$side in {west east} && ($position < $gap_low || $position > $gap_high)} {
    lappend outside_gap $name
  }
}
verdict [expr {[llength $misplaced] == 0}] [string trim "pins on their interface edges [lrange $misplaced 0 9]"]
verdict [expr {[llength $outside_gap] == 0}] [string trim "ingress and egress pins inside the mid-height gap [lrange $outside_gap 0 9]"]
verdict [expr {[llength $too_high] == 0}] [string trim "pins on $top_signal_layer or below [lrange $too_high 0 9]"]

# ROUTING LAYERS
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level == $top_level}] \
  "top signal routing layer [[$tech findRoutingLayer $max_level] getName] is $top_signal_layer"

# SCAN CHAINS
# Chains are traced from scan_in through SI and QN, across any repair buffers, to scan_out.
proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set next [[$inst getFirstInput] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# The scan inputs and scan outputs that a net reaches through buffers and inverters
proc chain_step {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $flops $ports]
}

set expected_chains {}
dict for {domain count} $scan_chains {
  for {set k 0} {$k < $count} {incr k} {
    lappend expected_chains $domain
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_step $net] flops ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    }
    if {[llength $flops] != 1} break
    set last [lindex $flops 0]
    lappend domains [clock_domain [[$last findITerm CLK] getNet]]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  set expected [lindex $expected_chains $chain]
  verdict [expr {$ended && $length > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
  verdict [expr {$domains eq [list $expected]}] "chain $chain is in one clock domain ($domains, expected $expected)"
  if {$last ne ""} {
    verdict [expr {![string match $sync_first_stage [$last getName]]}] "chain $chain does not end on a synchronizer first stage"
  }
  incr chained $length
  lappend lengths $length
  incr chain_count
}
verdict [expr {$chain_count == [llength $expected_chains]}] "$chain_count chains, [llength $expected_chains] expected"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
set clk_lengths [lrange $lengths 0 [expr {[dict get $scan_chains clk] - 1}]]
if {[llength $clk_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  verdict [expr {$spread <= 1}] "clk chains balanced (lengths $clk_lengths)"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
