# Clock power by branch of the tree, in idle and at full load: the part above the
# region gates (with the registers and local gates that hang on it), and each region
# gate's branch with its registers. A report for diagnosis beside the power check, with
# the same inputs (CHECK_NETLIST, CHECK_SDC, CHECK_SPEF, CHECK_IDLE, CHECK_LOAD) and the
# typical corner. It judges nothing.
proc input {key} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    puts "report_idle_clock: cannot read [expr {[info exists ::env($key)] ? $::env($key) : $key}]"
    exit 1
  }
  return $::env($key)
}
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "pcd_slice"}]
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "pcd_slice_tb/dut"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# DESIGN
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,SLVT,RVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog [input CHECK_NETLIST]
link_design $top
read_sdc [input CHECK_SDC]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [input CHECK_SPEF]
} else {
  puts "note: no parasitics, pin loads only"
}

# TREE WALK
# Buffers, inverters and clock gates pass the walk on; every other cell ends it.
proc passes {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
    || [string match ICG* [get_property $cell ref_name]]}]
}

proc walk {net stop_cells} {
  set cells {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $stop_cells $name]} continue
    lappend cells $cell
    if {[passes $cell]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend cells {*}[walk $next $stop_cells]
        }
      }
    }
  }
  return $cells
}

set regions [dict create]
foreach gate [get_cells -quiet *_gate*u_icg] {
  set name [get_full_name $gate]
  if {[regexp {^(g_\w+\[\d+\]\.)?u_\w+_gate\.u_icg$} $name]} {
    dict set regions $name $gate
  }
}
if {![dict size $regions]} {
  puts "report_idle_clock: no region gates found"
  exit 1
}
# Macros are left out, as in the power check, and the part above the region gates is
# split by kind of cell.
proc standard_cells {cells} {
  set kept {}
  foreach cell $cells {
    if {![string match fakeram* [get_property $cell ref_name]]} {
      lappend kept $cell
    }
  }
  return $kept
}

set groups [dict create]
set above [standard_cells [walk [get_nets clk] $regions]]
foreach kind {"delay buffers" "tree buffers" "clock gates" "registers"} {
  dict set groups "above the region gates: $kind" {}
}
foreach cell $above {
  set ref [get_property $cell ref_name]
  if {[string match delaybuf_* [get_full_name $cell]]} {
    set kind "delay buffers"
  } elseif {[string match ICG* $ref]} {
    set kind "clock gates"
  } elseif {[passes $cell]} {
    set kind "tree buffers"
  } else {
    set kind "registers"
  }
  dict lappend groups "above the region gates: $kind" $cell
}
dict for {name gate} $regions {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  dict set groups $name [standard_cells [concat [list $gate] [walk [get_nets -of_objects $output] {}]]]
}

# POWER BY GROUP
proc group_power {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1e3}]
}

set figures [dict create]
foreach {label file} [list idle [input CHECK_IDLE] load [input CHECK_LOAD]] {
  if {[string match *.saif $file]} {
    read_saif -scope $scope $file
  } else {
    read_vcd -scope $scope $file
  }
  dict for {name cells} $groups {
    dict set figures $name $label [group_power $cells]
  }
}

puts [format "%-52s %7s %10s %10s" group cells "idle mW" "load mW"]
set idle_sum 0.0
set load_sum 0.0
dict for {name cells} $groups {
  set idle [dict get $figures $name idle]
  set load [dict get $figures $name load]
  set idle_sum [expr {$idle_sum + $idle}]
  set load_sum [expr {$load_sum + $load}]
  puts [format "%-52s %7d %10.4f %10.4f" $name [llength $cells] $idle $load]
}
puts [format "%-52s %7s %10.4f %10.4f" "clock network with its registers, without macros" "" $idle_sum $load_sum]
