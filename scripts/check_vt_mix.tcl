set name vt_mix
set slvt_limit_pct 25.0

proc finish {ok reason} {
  global name
  if {$ok} {
    puts "CHECK PASS $name"
    exit 0
  }
  puts "CHECK FAIL $name: $reason"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  finish 0 "no database (set CHECK_DB)"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  finish 0 "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish 0 "the database holds no block"
}

# COUNT BY FLAVOUR
# Physical-only cells (taps, fill, decaps, tie-offs of the well) carry no logic and are
# left out, and so are the macros.
set count [dict create SLVT 0 LVT 0 RVT 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} continue
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set cell [$master getName]
  if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $cell]} continue
  switch -regexp -matchvar match -- $cell {
    {_ASAP7_75t_SL$} {dict incr count SLVT}
    {_ASAP7_75t_L$}  {dict incr count LVT}
    {_ASAP7_75t_R$}  {dict incr count RVT}
    default          {lappend unknown $cell}
  }
}

set total [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
if {$total == 0} {
  finish 0 "no standard cells in the block"
}
foreach flavour {SLVT LVT RVT} {
  set pct($flavour) [expr {100.0 * [dict get $count $flavour] / $total}]
  puts [format "%-5s %8d cells %6.2f%%" $flavour [dict get $count $flavour] $pct($flavour)]
}
puts [format "FIGURE slvt_pct %.2f" $pct(SLVT)]
puts [format "FIGURE lvt_pct %.2f" $pct(LVT)]
puts [format "FIGURE rvt_pct %.2f" $pct(RVT)]

if {[llength $unknown]} {
  finish 0 "[llength $unknown] cells of no known flavour, e.g. [lindex [lsort -unique $unknown] 0]"
}
if {$pct(SLVT) > $slvt_limit_pct} {
  finish 0 [format "SLVT is %.2f%% of %d cells, above %.0f%%" $pct(SLVT) $total $slvt_limit_pct]
}
finish 1 ""
