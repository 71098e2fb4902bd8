source [file join [file dirname [info script]] common.tcl]

load_stage tap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each DFFHQN becomes the SDFH of equal drive under the same name. The masters differ in
# their pins, so the flop is rebuilt rather than swapped in place. SI stays open until the
# chains are stitched after global placement. The reset synchronizer flops (DFFASRHQN)
# have no scan twin and stay out.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} {
    if {[string match DFF* $master]} {
      dict lappend kept $master [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr swapped [dict get $scan_swap $master]
}
global_connect

# REPORT
set report [open $stage_dir/scan.rpt w]
puts $report "Scan flops"
dict for {master count} $swapped {
  puts $report [format "  %-24s %8d" $master $count]
}
puts $report "Flops left out of the chains"
dict for {master names} $kept {
  puts $report [format "  %-24s %8d" $master [llength $names]]
  foreach name $names {
    puts $report "    $name"
  }
}
close $report
puts [read [open $stage_dir/scan.rpt]]

set unexpected [lsearch -all -inline -not [dict keys $kept] DFFASRHQN*]
if {[llength $unexpected]} {
  error "flops without a scan twin: $unexpected"
}

check_supplies
save_stage
save_picture scan
