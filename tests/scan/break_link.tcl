# scan data pin of one flop tied back to its own output, which cuts its chain there
read_db $::env(BREAK_ODB)
set block [ord::get_db_block]

set channel [open $::env(BREAK_CHAINS)]
set flops {}
set chain -1
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain == $::env(BREAK_CHAIN) && [regexp {^\s+flop (.+)$} $line -> name]} {
    lappend flops $name
  }
}
close $channel

set name [lindex $flops $::env(BREAK_POSITION)]
set inst [$block findInst $name]
if {$name eq "" || $inst eq "NULL"} {
  error "no flop $::env(BREAK_POSITION) in chain $::env(BREAK_CHAIN)"
}
[$inst findITerm SCD] disconnect
[$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
puts "broken link: chain $::env(BREAK_CHAIN) at $name"

write_verilog $::env(BREAK_VERILOG)
