# Writes a database that breaks one target, from the database in CHECK_DB, to BAD_DB.
# The project's own checks are run on these by own-checks-bad (scripts/checks.mk) and
# must fail there, which shows that each check can fail. BAD_CASE is one of:
#
#   vt         every standard cell with an SLVT twin swapped to it
#   gated      every flop clocked straight from the clk port
#   bank       two more register stages behind bank 0's read data
#   floorplan  bank 0 mirrored, so that its pins face the die edge
#   skew       six buffers in front of bank 0's clock pin
#   growth     unconnected buffers of 3% of the core area, past the growth budget
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set case $::env(BAD_CASE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc bank0 {} {
  global block macro_master
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [regexp {bank\\?\[0\\?\]} [$inst getName]]} {
      return $inst
    }
  }
  error "no bank 0 macro"
}

proc beside {inst macro offset} {
  set box [$macro getBBox]
  $inst setLocation [expr {[$box xMax] + $offset}] [$box yMin]
  $inst setPlacementStatus PLACED
}

switch $case {
  vt {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set twin [$db findMaster "[string range $name 0 end-1]SL"]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr count
      }
    }
    puts "bad vt: $count cells swapped to SLVT"
  }
  gated {
    set clock [[$block findBTerm clk] getNet]
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL"} continue
      $pin disconnect
      $pin connect $clock
      incr count
    }
    puts "bad gated: $count flops moved to the clk port"
  }
  bank {
    set macro [bank0]
    set master [$db findMaster DFFHQNx1_ASAP7_75t_L]
    set clock [[$macro findITerm $macro_clock_pin] getNet]
    set count 0
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set tag [regsub -all {\W} [[$iterm getMTerm] getName] _]
      # macro pin -> first -> second -> the pin's old loads
      set first [odb::dbInst_create $block $master bad_bank_first_$tag]
      set second [odb::dbInst_create $block $master bad_bank_second_$tag]
      set middle [odb::dbNet_create $block bad_bank_middle_$tag]
      set head [odb::dbNet_create $block bad_bank_head_$tag]
      $iterm disconnect
      $iterm connect $head
      [$first findITerm D] connect $head
      [$first findITerm QN] connect $middle
      [$second findITerm D] connect $middle
      [$second findITerm QN] connect $net
      foreach flop [list $first $second] {
        [$flop findITerm CLK] connect $clock
        beside $flop $macro 1000
      }
      incr count
    }
    puts "bad bank: $count read-data bits of [$macro getName] behind two more flops"
  }
  floorplan {
    set macro [bank0]
    set orient [$macro getOrient]
    set mirrored [expr {$orient eq "MY" ? "R0" : "MY"}]
    set box [$macro getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    $macro setPlacementStatus PLACED
    $macro setOrient $mirrored
    # The same footprint: only the pins move to the other edge
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    $macro setLocation [expr {$x + $x0 - [$box xMin]}] [expr {$y + $y0 - [$box yMin]}]
    $macro setPlacementStatus FIRM
    puts "bad floorplan: [$macro getName] turned from $orient to $mirrored"
  }
  skew {
    set macro [bank0]
    set pin [$macro findITerm $macro_clock_pin]
    set master [$db findMaster BUFx4f_ASAP7_75t_L]
    for {set index 0} {$index < 6} {incr index} {
      set driver [$pin getNet]
      set buffer [odb::dbInst_create $block $master bad_skew_$index]
      set net [odb::dbNet_create $block bad_skew_net_$index]
      $net setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $driver
      [$buffer findITerm Y] connect $net
      $pin connect $net
      beside $buffer $macro [expr {2000 + 500 * $index}]
    }
    puts "bad skew: six buffers in front of [$macro getName]/$macro_clock_pin"
  }
  growth {
    set master [$db findMaster BUFx16f_ASAP7_75t_L]
    set core [$block getCoreArea]
    set count [expr {int(ceil(0.03 * [$core dx] * [$core dy] / double([$master getWidth] * [$master getHeight])))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master bad_growth_$index
    }
    puts "bad growth: $count unplaced [$master getName] added"
  }
  default {
    error "unknown BAD_CASE $case"
  }
}
global_connect
write_db $::env(BAD_DB)
