# TIMING ON EXTRACTED PARASITICS
# The constraints place the port budgets at the register nearest the mean clock arrival,
# and sign-off picks that register with the extracted parasitics loaded. These sessions
# therefore read the SPEF ahead of the constraints, so that they pick it the same way,
# and once more after them, since the port loads that the constraints set are timed only
# from the next read. In r19 the constraints read ahead of the SPEF took a register
# about 10 ps later than sign-off's, and the ECO saw +5.4 ps of hold where sign-off read
# -4.8 ps on scan_in[3].

proc load_libraries {} {
  global macro_lib platform_dir dont_use signal_layers clock_layers
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat [kit_libs [string toupper $corner]] [list $macro_lib]] {
      read_liberty -corner $corner $lib
    }
    if {[has_rvt]} {
      foreach lib [rvt_libs [string toupper $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use
  set_max_fanout $::max_fanout [current_design]
}

# spef: the file of each corner, as a dictionary
proc load_constraints {spef} {
  global constraints_dir top
  set ::clock_tree_built 1
  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
  read_sdc_strict $constraints_dir/$top.func.sdc
  read_sdc_strict $constraints_dir/$top.derate.sdc

  # As in load_timing: scan_en free, with the shift budget and no hold check
  unset_case_analysis [get_ports scan_en]
  set_max_delay 7000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
}
