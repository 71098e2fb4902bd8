source [file join [file dirname [info script]] common.tcl]

load_stage pdn

# Taps every 25 um, well inside the 30 um that the kit allows, with end caps at
# every row end, the macro halos included
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

check_supplies
save_stage
save_picture tap
