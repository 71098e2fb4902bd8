set name liberty_view
# The constraints' hold uncertainty. The views take ideal edges at their clock pins, which
# leaves a few ps against the block under the constraints' driving cells.
set tolerance_ps 8.0
# The views give each output one table, from its latest path, so the early groups are
# shown and not judged.
set groups {
  in_data_setup    {in_data[*]    max from 1}
  in_data_hold     {in_data[*]    min from 1}
  out_data_late    {out_data[*]   max to   1}
  out_data_early   {out_data[*]   min to   0}
  apb_pwdata_setup {apb_pwdata[*] max from 1}
  apb_pwdata_hold  {apb_pwdata[*] min from 1}
  apb_prdata_late  {apb_prdata[*] max to   1}
  apb_prdata_early {apb_prdata[*] min to   0}
}

proc finish {ok reason} {
  global name
  if {$ok} {
    puts "CHECK PASS $name"
    exit 0
  }
  puts "CHECK FAIL $name: $reason"
  exit 1
}

proc input {key} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    finish 0 "cannot read [expr {[info exists ::env($key)] ? $::env($key) : "the file"}] (set $key)"
  }
  return $::env($key)
}

set sdc [input CHECK_SDC]
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "pcd_slice"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
if {![info exists ::env(CHECK_CORNER)] || [string toupper $::env(CHECK_CORNER)] ni {SS TT FF}} {
  finish 0 "no corner of the block's timing (set CHECK_CORNER to SS, TT or FF)"
}
set corner [string toupper $::env(CHECK_CORNER)]
set lib_dir $platform/lib/NLDM

# PORT FIGURES
# Each port's figure is taken in ps from the clock edge at the clock port, so that it
# does not depend on how the constraints place the input and output delays: an input's
# latest (setup) or earliest (hold) arrival at the pin that still meets its checks, and
# an output's latest and earliest arrival.
proc port_figure {port min_max side} {
  if {$side eq "from"} {
    set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 100 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 100 -sort_by_slack]
  }
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  if {$side eq "to"} {
    return [get_property [lindex $points end] arrival]
  }
  set arrival [get_property [lindex $points 0] arrival]
  set slack [get_property $end slack]
  return [expr {$min_max eq "max" ? $arrival + $slack : $arrival - $slack}]
}

proc figures {} {
  global groups
  set found [dict create]
  foreach {group spec} $groups {
    lassign $spec pattern min_max side
    foreach port [get_ports $pattern] {
      set value [port_figure $port $min_max $side]
      if {$value ne ""} {
        dict set found $group [get_full_name $port] $value
      }
    }
  }
  return $found
}

proc print_figures {label found} {
  dict for {group ports} $found {
    dict for {port value} $ports {
      puts [format "%s %s %s %.2f" $label $group $port $value]
    }
  }
}

# BLOCK SESSION
# The block's own timing on its netlist and parasitics, with the constraints that wrote
# the views and then once more with the derates, which the views leave out.
if {[info exists ::env(CHECK_PART)] && $::env(CHECK_PART) eq "block"} {
  set libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
    $lib_dir/fakeram_256x64.lib]
  foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
      finish 0 "cannot read $lib: $message"
    }
  }
  if {[catch {read_verilog [input CHECK_NETLIST]; link_design $top} message]} {
    finish 0 "cannot link $::env(CHECK_NETLIST): $message"
  }
  if {[catch {read_spef [input CHECK_SPEF]} message]} {
    finish 0 "cannot read $::env(CHECK_SPEF): $message"
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    finish 0 "cannot read $sdc: $message"
  }
  print_figures BLOCK [figures]
  if {[catch {read_sdc [input CHECK_DERATE]} message]} {
    finish 0 "cannot read $::env(CHECK_DERATE): $message"
  }
  print_figures DERATED [figures]
  puts "BLOCK DONE"
  exit 0
}

# TOP WITH THE VIEW
set view [input CHECK_VIEW]
foreach key {CHECK_NETLIST CHECK_SPEF CHECK_DERATE} {
  input $key
}
if {![info exists ::env(CHECK_WORK)] || $::env(CHECK_WORK) eq ""} {
  finish 0 "no work folder (set CHECK_WORK)"
}
set work $::env(CHECK_WORK)
file mkdir $work

set status [catch {exec env CHECK_PART=block [info nameofexecutable] -no_init -exit [info script] 2>@1} output]
set file [open $work/block_$corner.log w]
puts $file $output
close $file
set block [dict create]
set derated [dict create]
foreach line [split $output "\n"] {
  if {[regexp {^BLOCK (\S+) (\S+) (\S+)$} $line -> group port value]} {
    dict set block $group $port $value
  } elseif {[regexp {^DERATED (\S+) (\S+) (\S+)$} $line -> group port value]} {
    dict set derated $group $port $value
  } elseif {[string match "CHECK FAIL*" $line]} {
    finish 0 "block session: [string range $line [string length "CHECK FAIL $name: "] end]"
  }
}
if {$status || ![regexp -line {^BLOCK DONE$} $output]} {
  finish 0 "the block session ended early, see $work/block_$corner.log"
}

# The driving cell of the constraints comes from the kit.
foreach lib [list $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz $view] {
  if {[catch {read_liberty $lib} message]} {
    finish 0 "cannot read $lib: $message"
  }
}
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
  finish 0 "$view holds no single cell $top"
}
set library [get_name [get_property [lindex $cells 0] library]]

# The supply pins stay open, since the view gives them as signal inputs.
set declarations {}
set connections {}
set names {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set port_name [$port name]
  if {$port_name in {VDD VSS}} continue
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb
    lappend declarations "  $direction \[$msb:$lsb\] $port_name;"
  } else {
    lappend declarations "  $direction $port_name;"
  }
  lappend names $port_name
  lappend connections ".$port_name\($port_name\)"
}
$ports finish
set file [open $work/${top}_top.v w]
puts $file "module ${top}_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $top u_slice ([join $connections {, }]);"
puts $file "endmodule"
close $file

if {[catch {read_verilog $work/${top}_top.v; link_design ${top}_top} message]} {
  finish 0 "cannot link the top around $view: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  finish 0 "cannot read $sdc on the top: $message"
}
set view_figures [figures]

# AGREEMENT
puts "view $library against the block's timing at $corner"
puts [format "%-18s %5s  %-16s %9s %9s %9s %12s" group ports "worst port" "block ps" "view ps" "diff ps" "derates ps"]
set worst 0.0
set worst_text ""
set early_worst 0.0
set compared 0
set one_sided {}
foreach {group spec} $groups {
  set block_ports [expr {[dict exists $block $group] ? [dict get $block $group] : {}}]
  set view_ports [expr {[dict exists $view_figures $group] ? [dict get $view_figures $group] : {}}]
  set group_worst -1.0
  set derate_shift 0.0
  dict for {port value} $block_ports {
    if {![dict exists $view_ports $port]} {
      lappend one_sided "$port ($group, block only)"
      continue
    }
    incr compared
    set difference [expr {[dict get $view_ports $port] - $value}]
    if {abs($difference) > $group_worst} {
      set group_worst [expr {abs($difference)}]
      set row [list $port $value [dict get $view_ports $port] $difference]
    }
    if {[dict exists $derated $group $port]} {
      set shift [expr {[dict get $derated $group $port] - $value}]
      if {abs($shift) > abs($derate_shift)} {
        set derate_shift $shift
      }
    }
  }
  dict for {port value} $view_ports {
    if {![dict exists $block_ports $port]} {
      lappend one_sided "$port ($group, view only)"
    }
  }
  if {$group_worst < 0} {
    puts [format "%-18s %5d  no timed port" $group 0]
    lappend one_sided "no port of $group"
    continue
  }
  lassign $row port block_value view_value difference
  set judged [lindex $spec 3]
  puts [format "%-18s %5d  %-16s %9.1f %9.1f %+9.1f %+12.1f%s" $group [dict size $block_ports] \
    $port $block_value $view_value $difference $derate_shift [expr {$judged ? "" : "  not judged"}]]
  if {!$judged} {
    set early_worst [expr {max($early_worst, $group_worst)}]
  } elseif {$group_worst > $worst} {
    set worst $group_worst
    set worst_text [format "%+.1f ps at %s (%s)" $difference $port $group]
  }
}

puts [format "FIGURE ports_compared %d" $compared]
puts [format "FIGURE worst_difference_ps %.1f" $worst]
puts [format "FIGURE early_output_difference_ps %.1f" $early_worst]
if {[llength $one_sided]} {
  finish 0 "[llength $one_sided] ports timed on one side only, first: [lindex $one_sided 0]"
}
if {$worst > $tolerance_ps} {
  finish 0 "the view differs from the block by $worst_text, above $tolerance_ps ps"
}
finish 1 ""
