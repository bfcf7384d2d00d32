# diodes at the input pins
# the top's long wires into these pins end on small lane gates, and an abstract may carry no antenna
# values. A diode beside each input pin protects them in the merged layout.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  set box [$bterm getBBox]
  set inst [odb::dbInst_create $block $diode antenna_[string map {\[ _ \] {}} [$bterm getName]]]
  # the nets from the pins to their buffers are held from repair, which also refuses the diode's pin
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $diode_pin] connect $net
  $net setDoNotTouch $held
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $inst setPlacementStatus PLACED
  incr added
}
puts "input diodes: $added"
global_connect
detailed_placement
check_placement -verbose
