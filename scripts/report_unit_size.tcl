yosys -import
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set top $::env(FLOW_TOP)
set out $::env(REPORT_DIR)
file mkdir $out/lib

# LIBRARIES
set libs {}
foreach lib [concat [kit_libs SS] [list $macro_lib]] {
  set plain $out/lib/[file rootname [file tail $lib]].lib
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend libs $plain
}
set seq_lib [lsearch -inline $libs *SEQ_LVT*]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# SYNTHESIS WITH THE HIERARCHY KEPT
# The same steps as flow/synth.tcl, without flattening, so that each unit keeps its
# cells. Logic that the flat run optimizes across unit boundaries is counted here in
# both units, so the sum is a little above the flat count.
read_slang --top $top --ignore-assertions --keep-hierarchy {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top
synth -top $top -run :fine
synth -top $top -run fine:check -noabc -extra-map $adder_map
chformal -remove
delete {t:$print}
opt -purge
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period
opt_clean -purge

tee -o $out/unit_size.rpt stat -top $top {*}$lib_args
