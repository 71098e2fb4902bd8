source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog $build/synth/$top.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set column_height [expr {4 * $macro_height + 2 * $macro_halo + $bank_gap}]
set core_height [expr {max(sqrt($core_area * $target_aspect), $column_height + 2 * $macro_halo)}]
set core_width [expr {$core_area / $core_height}]
set estimate [list $core_width $core_height]
if {[llength $fixed_core] == 2} {
  lassign $fixed_core core_width core_height
}

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-9) * $pitch * 1000) / 1000.0}]
}
set site_width 0.054
set row_height 0.27
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M7. M8 and M9 belong to the chip's grid.
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] bottom_layer top_layer
$block setMinRoutingLayer [[$tech findLayer $bottom_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_layer] getRoutingLevel]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set aspect [expr {$core_height / $core_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-34s %10.1f um2" "standard cells, synthesized" $cell_area]
puts $report [format "%-34s %10.1f um2 (%d x %.2f x %.2f)" "macros, from the LEF" $macro_area [llength $macros] $macro_width $macro_height]
puts $report [format "%-34s %10.1f um2" "core at [expr {round($target_utilization * 100)}]%" $core_area]
puts $report [format "%-34s %10.2f x %.2f um" "estimated core" {*}$estimate]
puts $report [format "%-34s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-34s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-34s %10.3f" "aspect (height / width)" $aspect]
puts $report [format "%-34s %10.1f %%" "utilization" [expr {100 * $utilization}]]
puts $report [format "%-34s %10s" "outline" [expr {[llength $fixed_core] == 2 ? "frozen" : "from synthesis"}]]
close $report
puts [read [open $stage_dir/floorplan.rpt]]

lassign $aspect_range aspect_min aspect_max
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error [format "core aspect %.3f is outside %s" $aspect $aspect_range]
}

# MACROS
# Banks are found by master and numbered from their instance path. The pins sit on the
# macro's left edge, so the west column is mirrored (MY) to face them east.
set banks [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "unexpected macro [$inst getName]"
  }
  if {![regexp $bank_pattern [$inst getName] -> index]} {
    error "no bank index in [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne [lsort -integer [concat $west_banks $east_banks]]} {
  error "banks found: [dict keys $banks]"
}

# Within a pair the macros stand one halo apart. The pairs meet the gap at mid-height.
set middle [expr {($core_ly + $core_uy) / 2.0}]
set pitch [expr {$macro_height + $macro_halo}]
set slots [list \
  [expr {$middle + $bank_gap / 2 + $pitch}] \
  [expr {$middle + $bank_gap / 2}] \
  [expr {$middle - $bank_gap / 2 - $macro_height}] \
  [expr {$middle - $bank_gap / 2 - $macro_height - $pitch}]]
set m4_pitch 0.048

foreach column {west east} {
  set members [expr {$column eq "west" ? $west_banks : $east_banks}]
  set x [expr {$column eq "west" ? $core_lx : $core_ux - $macro_width}]
  set orientation [expr {$column eq "west" ? "MY" : "R0"}]
  foreach index $members y $slots {
    # Snap down to the M4 track pitch so the macro pins land on tracks
    set y [expr {floor($y / $m4_pitch) * $m4_pitch}]
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# HALOS AND KEEP-OUTS
# The halo is set explicitly to 2 um, since the platform default of 10 um would fill
# the mid-height gap and the bank-port strip. Each halo is also a hard placement blockage.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo $halo $halo $halo
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set die_mid_y [expr {$die_height / 2.0}]
set die_mid_x [expr {$die_width / 2.0}]
set gap_low [expr {$die_mid_y - $bank_gap / 2 + $macro_halo}]
set gap_high [expr {$die_mid_y + $bank_gap / 2 - $macro_halo}]

set_io_pin_constraint -pin_names [port_names {in_*}] -region [format "left:%.3f-%.3f" $gap_low $gap_high]
set_io_pin_constraint -pin_names [port_names {out_*}] -region [format "right:%.3f-%.3f" $gap_low $gap_high]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] \
  -region [format "bottom:%.3f-%.3f" [expr {$die_mid_x - $south_span / 2}] [expr {$die_mid_x + $south_span / 2}]]
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_* test_mode}] \
  -region [format "top:%.3f-%.3f" [expr {$die_mid_x - $north_span / 2}] [expr {$die_mid_x + $north_span / 2}]]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# CHECKS AND OUTPUT
check_macros

save_stage
save_picture floorplan
