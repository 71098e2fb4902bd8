yosys -import
source [file join [file dirname [info script]] settings.tcl]

set top $::env(FLOW_TOP)
set out $::env(FLOW_STAGE_DIR)
file mkdir $out/lib

# LIBRARIES
# ABC reads plain Liberty only, so the slow-corner views are unpacked first.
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

# ELABORATION
read_slang --top $top --ignore-assertions {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc \
  -extra-map $adder_map
chformal -remove
delete {t:$print}
opt -purge

# LOCAL CLOCK GATES
# Inferred gates get their test enable from scan_en, since shift needs every gate open.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
set local_gates 0
foreach path [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
  set cell [string range $path [expr {[string first / $path] + 1}] end]
  if {[string match {$auto$clockgate*} $cell]} {
    yosys cd $top
    yosys connect -port $cell SE scan_en
    yosys cd ..
    incr local_gates
  }
}
log "Local clock gates connected to scan_en: $local_gates"

# Name every flop after the register that it holds
yosys rename -wire {t:$_*DFF*}

# TECHNOLOGY MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# REPORTS
tee -o $out/check.rpt check -mapped
tee -o $out/stat.rpt stat {*}$lib_args
check -assert -mapped

proc count {pattern} {
  set names [split [string trim [tee -q -s result.string select -list $pattern]] "\n"]
  return [llength [lsearch -all -inline -not $names {}]]
}
set stat [read [open $out/stat.rpt]]
regexp {Chip area for module[^:]*:\s*([0-9.]+)} $stat -> area
set macros [count t:$macro_master]
set summary [open $out/summary.rpt w]
puts $summary [format "%-28s %10d" cells [count t:*]]
puts $summary [format "%-28s %10d" "flops DFFHQN" [count t:DFFHQN*]]
puts $summary [format "%-28s %10d" "flops DFFASRHQN (reset sync)" [count t:DFFASRHQN*]]
puts $summary [format "%-28s %10d" "clock gates" [count t:ICG*]]
puts $summary [format "%-28s %10d" "local clock gates" $local_gates]
puts $summary [format "%-28s %10d" "macros" $macros]
puts $summary [format "%-28s %10.1f" "area um2" $area]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
