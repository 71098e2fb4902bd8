source [file join [file dirname [info script]] common.tcl]

load_stage scan
load_timing

# NETLIST CLEANUP
# Synthesis buffers are placed blind, so they go and repair buffers the placed nets.
# Tie cells are split so that each load gets its own.
remove_buffers
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# Every data port meets a buffer beside its pin before any logic (sign-off, electrical:
# at r05, 23 APB inputs reached gates directly). buffer_ports skips inputs under case
# analysis, so any input whose net still reaches a gate gets one from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set tag [regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$tag -net_name port_net_$tag \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_connect

# CHECKS
check_macros
check_supplies
check_constrained

report_stage 10

save_stage
save_picture gpl
