# keep-outs of the metal fill: outline, memories, hardened blocks and clock wiring
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set out [open $::env(FILL_KEEPOUTS) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# memories and hardened blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] in $::env(FILL_BLOCKS)} {
    puts $out "block [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
  } else {
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# clock wiring
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set nets 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr nets
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      # a via's outline stands on both of its metal layers
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        puts $out "clock [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr shapes
      }
    } else {
      puts $out "clock [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr shapes
    }
  }
}
close $out
if {$nets == 0} {
  puts "FAIL fill keep-outs: no clock nets in $::env(FILL_ODB)"
  exit 1
}
puts "fill keep-outs: $nets clock nets, $shapes shapes"
