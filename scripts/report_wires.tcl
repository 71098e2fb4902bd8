package require md5

set db $::env(CHECK_DB)
if {![file readable $db]} {
  puts "report_wires: cannot read $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]

# ONE LINE A NET
# A digest of the wire's encoded path (opcodes and data), which changes with any shape
# or via of the net
set file [open $::env(REPORT_FILE) w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $file "[$net getName] none"
    continue
  }
  set stream {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend stream [$wire getOpcode $index] [$wire getData $index]
  }
  puts $file "[$net getName] [md5::md5 -hex $stream]"
}
close $file
