# supply taps
# each rail enters at six TopMetal2 taps, three on its northmost strap and three on its southmost,
# at a sixth, a half and five sixths of the die width. These pins are the power sources of the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set tap_length [expr {int(20.0 * $dbu)}]
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bdm_lane" ? [$inst getBBox] : [continue]}}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set joints {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getTopLayer] eq $layer} {
          lappend joints [list [$box xCenter] [$box yCenter]]
        }
        continue
      }
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box xMax] - [$box xMin] > $width / 2} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "no TopMetal2 strap on $name"
  }
  set straps [lsort -integer -index 0 $straps]

  # north strap on the lanes
  # the north taps feed the lanes only if their strap crosses the lanes' TopMetal1 pins. Through the
  # channel straps alone the rail's static drop doubles, so the flow stops here instead.
  lassign [lindex $straps end] low high
  set joined 0
  foreach joint $joints {
    lassign $joint x y
    if {$y < $low || $y > $high} {
      continue
    }
    foreach lane $lanes {
      if {$x > [$lane xMin] && $x < [$lane xMax] && $y > [$lane yMin] && $y < [$lane yMax]} {
        incr joined
      }
    }
  }
  if {[llength $lanes] && !$joined} {
    error "the northmost TopMetal2 strap of $name joins no lane"
  }
  puts "supply taps: northmost strap of $name joins the lanes at $joined vias"

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set index 0
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap low high
    foreach share {0.1667 0.5 0.8333} {
      # on the 5 nm manufacturing grid, else the pin shapes break the deck's grid rule
      set middle [expr {[$die xMin] + 10 * int($share * $width / 10)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$middle - $tap_length / 2}] $low [expr {$middle + $tap_length / 2}] $high
      $pin setPlacementStatus FIRM
      incr index
    }
  }
  puts "supply taps: $index on $name"
}

# spare cells
source [file join [file dirname [info script]] spares.tcl]
