# metal fill into the routed database
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $::env(FILL_SHAPES)]
set count [dict create]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
    puts "FAIL fill insert: unparsed line '$line'"
    exit 1
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "FAIL fill insert: no layer $name"
    exit 1
  }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  dict incr count $name
}
close $channel
puts "fill insert: $count"
write_db $::env(FILL_RESULT)
