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

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# CHECKS
check_macros
check_supplies
check_constrained

report_stage 10

save_stage
save_picture gpl
