set name clock_skew
set sram_limit_ps 30.0
set port_limit_ps 30.0
set port_limit_period_pct 5.0
set macro_master fakeram_256x64
set corners {SS TT FF}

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

set database [input CHECK_DB]
set sdc [input CHECK_SDC]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# CORNER SESSIONS
# Pin arrivals are read for one corner at a time, so each corner runs in a session of
# its own. This session collects their results.
if {![info exists ::env(CHECK_CORNER)]} {
  set figures [dict create sram_skew_ps 0.0 port_register_skew_ps 0.0 insertion_delay_ps 0.0]
  set violations {}
  foreach corner $corners {
    set status [catch {exec env CHECK_CORNER=$corner [info nameofexecutable] -no_init -exit [info script] 2>@1} output]
    set result ""
    foreach line [split $output "\n"] {
      if {[regexp {^(ss|tt|ff|SS|TT|FF) } $line]} {
        puts $line
      }
      if {[regexp {^CORNER (\S+) (\S+) (\S+) (\S+) (\d+)(.*)$} $line -> which sram port insertion count first]} {
        set result [list $sram $port $insertion $count [string trim $first]]
      }
      if {[string match "CHECK FAIL*" $line] && $result eq ""} {
        finish 0 "$corner: [string range $line [string length "CHECK FAIL $name: "] end]"
      }
    }
    if {$result eq ""} {
      finish 0 "the $corner session gave no result ([lindex [split $output \n] end])"
    }
    lassign $result sram port insertion count first
    dict set figures sram_skew_ps [expr {max([dict get $figures sram_skew_ps], $sram)}]
    dict set figures port_register_skew_ps [expr {max([dict get $figures port_register_skew_ps], $port)}]
    dict set figures insertion_delay_ps [expr {max([dict get $figures insertion_delay_ps], $insertion)}]
    if {$count > 0} {
      lappend violations "$first ($count at $corner)"
    }
  }
  dict for {figure value} $figures {
    puts [format "FIGURE %s %.1f" $figure $value]
  }
  if {[llength $violations]} {
    finish 0 [join $violations "; "]
  }
  finish 1 ""
}
set corner $::env(CHECK_CORNER)

# DESIGN
if {[catch {read_db $database} message]} {
  finish 0 "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish 0 "the database holds no block"
}

# CORNERS
# Liberty is read for the Vt flavours that the block uses
set flavours {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  switch -regexp -- $master {
    {_ASAP7_75t_SL$} {lappend flavours SLVT}
    {_ASAP7_75t_L$}  {lappend flavours LVT}
    {_ASAP7_75t_R$}  {lappend flavours RVT}
  }
}
set flavours [lsort -unique $flavours]
set libs {}
foreach flavour $flavours {
  lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_${corner}_nldm_*.lib*]
}
if {![llength $flavours] || [llength $libs] < 5 * [llength $flavours]} {
  finish 0 "Liberty files for $corner missing under $platform"
}
# The macro has a typical view only
lappend libs $platform/lib/NLDM/$macro_master.lib
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    finish 0 "cannot read $lib: $message"
  }
}

# CONSTRAINTS AND PARASITICS
if {[catch {read_sdc $sdc} message]} {
  finish 0 "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {[catch {read_spef [input CHECK_SPEF]} message]} {
    finish 0 "cannot read $::env(CHECK_SPEF): $message"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
}

# STRUCTURE
proc cell_class {master} {
  set cell [$master getName]
  if {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} $cell]} {
    return stop
  }
  return [expr {[regexp {^(DFF|SDF)} $cell] ? "flop" : "logic"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flops whose D is reached from the nets through logic alone
proc capture_flops {nets} {
  set flops [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_class [$inst getMaster]] {
        flop {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set flops $inst 1
          }
        }
        logic {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $flops]
}

# Flops that drive the nets through logic alone
proc launch_flops {nets} {
  set flops [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    switch [cell_class [$inst getMaster]] {
      flop {
        dict set flops $inst 1
      }
      logic {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $flops]
}

# The database keeps brackets escaped in instance names, which is the pattern form too
proc clock_pin {inst} {
  return [get_pins -quiet "[$inst getName]/[expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]"]
}

# GROUPS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  finish 0 "no $macro_master instance"
}

set sram_groups {}
foreach macro $macros {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set flops [capture_flops $nets]
  if {![llength $flops]} {
    finish 0 "no capture flop behind [$macro getName]"
  }
  lappend sram_groups [list $macro $flops]
}

set port_flops [dict create clk {} pclk {}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[regexp {^(in_|out_)} $port]} {
    set clock clk
  } elseif {[regexp {^apb_} $port]} {
    set clock pclk
  } else {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    dict lappend port_flops $clock {*}[capture_flops [list $net]]
  } else {
    dict lappend port_flops $clock {*}[launch_flops [list $net]]
  }
}
dict for {clock flops} $port_flops {
  if {![llength $flops]} {
    finish 0 "no port register on $clock"
  }
  dict set port_flops $clock [lsort -unique $flops]
  puts "$clock: [llength [dict get $port_flops $clock]] port registers"
}

# ARRIVALS
# The clock's rising-edge latency at a register pin, late side, in ps
report_checks -group_count 1 -format end > /dev/null
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
proc arrival_ps {inst corner} {
  global ps_per_unit
  set pin [clock_pin $inst]
  if {$pin eq ""} {
    finish 0 "no clock pin on [$inst getName]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    finish 0 "no clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {$value * $ps_per_unit}]
}

set sram_skew 0.0
set port_skew 0.0
set insertion 0.0
set violations {}
set label [string tolower $corner]

foreach group $sram_groups {
  lassign $group macro flops
  set macro_ps [arrival_ps $macro $corner]
  set insertion [expr {max($insertion, $macro_ps)}]
  set worst 0.0
  foreach flop $flops {
    set worst [expr {max($worst, abs([arrival_ps $flop $corner] - $macro_ps))}]
  }
  puts [format "%-3s %-40s clk %7.1f ps  capture skew %6.1f ps" $label [$macro getName] $macro_ps $worst]
  set sram_skew [expr {max($sram_skew, $worst)}]
  if {$worst > $sram_limit_ps} {
    lappend violations [format "%s %s capture skew %.1f ps" $label [$macro getName] $worst]
  }
}

dict for {clock flops} $port_flops {
  set period_ps [expr {[sta::time_sta_ui [[sta::find_clock $clock] period]] * $ps_per_unit}]
  set limit [expr {max($port_limit_ps, $port_limit_period_pct / 100.0 * $period_ps)}]
  set arrivals {}
  foreach flop $flops {
    lappend arrivals [arrival_ps $flop $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0.0
  foreach value $arrivals {
    set worst [expr {max($worst, abs($value - $mean))}]
    set insertion [expr {max($insertion, $value)}]
  }
  puts [format "%-3s %-40s mean %7.1f ps  off mean %6.1f ps  limit %5.1f ps" $label "port registers on $clock" $mean $worst $limit]
  set port_skew [expr {max($port_skew, $worst)}]
  if {$worst > $limit} {
    lappend violations [format "%s %s port registers %.1f ps off the mean" $label $clock $worst]
  }
}

puts [format "CORNER %s %.1f %.1f %.1f %d %s" $label $sram_skew $port_skew $insertion [llength $violations] [lindex $violations 0]]
exit 0
