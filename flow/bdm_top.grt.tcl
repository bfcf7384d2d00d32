# lane boundary diodes
# the lane abstract carries no antenna values, so a long top wire into a lane gate, or from a lane driver
# to a top gate, passes the router's check and can still break the rule in the merged GDS. A diode is
# placed beside every lane input pin and beside every top gate that a lane output drives.
source [file dirname [info script]]/bdm_top.rc.tcl

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode name net x y} {
  set cell [odb::dbInst_create $block $diode $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
}

set count 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock] || [[$lane getMaster] getName] ne "bdm_lane"} {
    continue
  }
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      add_diode $block $diode antenna_$count $net [$box xMin] [expr {[$box yMin] - 12000}]
      incr count
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $lane || ![$load isInputSignal]} {
          continue
        }
        set location [[$load getInst] getLocation]
        add_diode $block $diode antenna_$count $net [lindex $location 0] [lindex $location 1]
        incr count
      }
    }
  }
}
global_connect
detailed_placement
puts "lane boundary diodes: $count"

# routing capacity
# the statistics posts crowd Metal3 and Metal5 between the banks and the lane row, so the top reserves
# less of each layer than the lane does. These settings reach the global router alone, not the placer.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
