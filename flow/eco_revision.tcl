# environment: ECO_ODB (the routed top), ECO_REVISION (two hex digits), ECO_RESULTS, ECO_REPORT,
# ECO_THREADS, and MIN_ROUTING_LAYER and MAX_ROUTING_LAYER for flow/layers.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_thread_count $::env(ECO_THREADS)
source [file dirname [info script]]/layers.tcl

source [file dirname [info script]]/eco_procs.tcl

# layout as built
set cells_before [cells_of $block]
set wires_before [wires_of $block]

# revision bits
# each bit is one wrapper tie cell, and its master gives the value that the layout holds
scan $::env(ECO_REVISION) %x wanted
set bits [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(one|zero)\.u_tie$} [$inst getName] -> bit]} {
    continue
  }
  set master [[$inst getMaster] getName]
  switch $master {
    sg13g2_tiehi {set value 1}
    sg13g2_tielo {set value 0}
    default {error "revision bit $bit is a $master, not a tie cell"}
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    error "revision bit $bit drives no net"
  }
  dict set bits $bit [dict create cell $inst value $value net $net loads [loads_of $net]]
}
if {[dict size $bits] != 8} {
  error "expected eight revision tie cells, found [dict size $bits]"
}
set held 0
foreach bit [lsort -integer [dict keys $bits]] {
  set held [expr {$held | ([dict get $bits $bit value] << $bit)}]
}
puts [format "eco: layout holds revision 0x%02X, wanted 0x%02X" $held $wanted]

# spare inverters, unused: output open and input on its own group's tie-low
set inverters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_inv_\d+$} [$inst getName] -> group]
      || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" && [$input getNet] ne "NULL"
      && [string match spare_g${group}_zero_* [[$input getNet] getName]]} {
    lappend inverters $inst
  }
}

# spare tie-low nets and their loads
set tie_nets [dict create]
foreach net [$block getNets] {
  if {![string match spare_g*_zero_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo] && [$iterm isOutputSignal]} {
      dict set tie_nets [$net getName] [dict create net $net cell [$iterm getInst] loads [llength [loads_of $net]]]
    }
  }
}
puts "eco: [llength $inverters] unused spare inverters, [dict size $tie_nets] spare tie-low nets"

# moves
# dont_touch is lifted from the nets and cells of each move and set again after it, because the database
# refuses to change their connections while it is set.
proc move_loads {loads from to} {
  set held [list [$from isDoNotTouch] [$to isDoNotTouch]]
  $from setDoNotTouch 0
  $to setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  $from setDoNotTouch [lindex $held 0]
  $to setDoNotTouch [lindex $held 1]
}

set fanout_limit 8
set touched [dict create]
set used {}
set changes {}
global_route -start_incremental
foreach bit [lsort -integer [dict keys $bits]] {
  set value [expr {($wanted >> $bit) & 1}]
  if {$value == [dict get $bits $bit value]} {
    continue
  }
  set old_net [dict get $bits $bit net]
  set loads [dict get $bits $bit loads]
  set target [loads_centre $loads]

  # one: the nearest unused spare inverter drives every load
  if {$value == 1} {
    set best ""
    foreach inst $inverters {
      if {$inst in $used} {
        continue
      }
      set distance [distance_um [centre $inst] $target]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no unused spare inverter left for revision bit $bit"
    }
    lappend used $best
    set new_net [odb::dbNet_create $block revision_2_bit_$bit]
    set spare_held [$best isDoNotTouch]
    $best setDoNotTouch 0
    [$best findITerm Y] connect $new_net
    $best setDoNotTouch $spare_held
    move_loads $loads $old_net $new_net
    $new_net setDoNotTouch 1
    dict set touched [$old_net getName] $old_net
    dict set touched [$new_net getName] $new_net
    lappend changes [list $bit 0 1 [$best getName] [[$best getMaster] getName] $best_distance [llength $loads] [$new_net getName]]
    continue
  }

  # zero: the nearest spare tie-low that stays within the fanout limit takes every load
  set best ""
  dict for {name tie} $tie_nets {
    if {[dict get $tie loads] + [llength $loads] > $fanout_limit} {
      continue
    }
    set distance [distance_um [centre [dict get $tie cell]] $target]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare tie-low with room for [llength $loads] more loads for revision bit $bit"
  }
  set tie_net [dict get $tie_nets $best net]
  set tie_cell [dict get $tie_nets $best cell]
  move_loads $loads $old_net $tie_net
  dict set tie_nets $best loads [expr {[dict get $tie_nets $best loads] + [llength $loads]}]
  dict set touched [$old_net getName] $old_net
  dict set touched $best $tie_net
  lappend changes [list $bit 1 0 [$tie_cell getName] [[$tie_cell getMaster] getName] $best_distance [llength $loads] $best]
}

# room for the new wires
# fill on the routing layers goes from a window round each touched net, its old wiring and every pin it
# now has, and the windows are filled again after the GDS is streamed. Fill that the new wires still
# come near is taken out after routing, with a window of its own.
set fill_margin [expr {int(5.0 * $dbu)}]
proc grow {box x1 y1 x2 y2} {
  if {$box eq ""} {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $box a b c d
  list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]
}
set windows {}
foreach net [dict values $touched] {
  set box ""
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getBBox]
    set box [grow $box [$inst xMin] [$inst yMin] [$inst xMax] [$inst yMax]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [grow $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lassign $box x1 y1 x2 y2
  lappend windows [list [expr {$x1 - $fill_margin}] [expr {$y1 - $fill_margin}] [expr {$x2 + $fill_margin}] [expr {$y2 + $fill_margin}]]
}
proc clear_fill {windows} {
  set removed 0
  set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getRoutingLevel] > $top} {
      continue
    }
    set rect [$fill getRect]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  return $removed
}
set fills_before [llength [$block getFills]]
set fills_cleared [clear_fill $windows]

# wires of the touched nets
set layers_before [dict create]
foreach net [dict values $touched] {
  dict set layers_before [$net getName] [net_layers $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# detailed routing
# antennas are mended with metal bridges alone, so that the router adds no diode
detailed_route -bridge_antennas -verbose 1
set drc_file $::env(ECO_RESULTS)/eco_route_drc.rpt
detailed_route -check_only -output_drc $drc_file
set channel [open $drc_file]
set drc_text [read $channel]
close $channel
set violations [regexp -all -line {^violation type} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  error "eco: $drc_file holds no violation line that this script reads"
}
set opens [check_wiring]
if {![design_is_routed]} {
  error "eco: unrouted nets after detailed routing"
}

# fill beside the new wires
set spacing [expr {int(0.6 * $dbu)}]
set near {}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    lappend near [list [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
      [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]]
  }
}
set fills_near [clear_fill $near]
if {$fills_near > 0} {
  foreach box $near {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr {$x1 - $fill_margin}] [expr {$y1 - $fill_margin}] [expr {$x2 + $fill_margin}] [expr {$y2 + $fill_margin}]]
  }
}
set channel [open $::env(ECO_FILL_WINDOWS) w]
foreach window $windows {
  puts $channel [join [lmap value $window {format %.3f [expr {$value / double($dbu)}]}] " "]
}
close $channel

# cells against the layout as built
set cells_after [cells_of $block]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[lindex $state 0] ne $master} {
    incr resized
  }
  if {[lrange $state 1 2] ne [list $location $orient]} {
    incr moved
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

# wires against the layout as built
set wires_after [wires_of $block]
set rerouted {}
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend rerouted $name
  }
}
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name]} {
    lappend rerouted $name
  }
}
set layers {}
set net_lines {}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set before [dict get $layers_before $name]
  set after [net_layers $net]
  lappend layers {*}$before {*}$after
  lappend net_lines [format "net %-22s loads %d  layers before {%s} after {%s}" $name \
    [llength [loads_of $net]] $before $after]
}
set untouched_rerouted {}
foreach name $rerouted {
  if {![dict exists $touched $name]} {
    lappend untouched_rerouted $name
  }
}

# figures
set lines {}
lappend lines [format "revision 0x%02X -> 0x%02X, bits changed %d" $held $wanted [llength $changes]]
foreach change $changes {
  lassign $change bit from to cell master distance count net
  lappend lines [format "bit %d %d -> %d: %s (%s), %.1f um from its loads' centre, %d loads moved onto %s" \
    $bit $from $to $cell $master $distance $count $net]
}
lappend lines {*}$net_lines
lappend lines "cells added $added, removed $removed, resized $resized, moved $moved"
lappend lines "nets rerouted [llength $rerouted] ([dict size $touched] touched, [llength $untouched_rerouted] others)"
if {[llength $untouched_rerouted] > 0} {
  lappend lines "other nets rerouted [lsort $untouched_rerouted]"
}
lappend lines "layers touched [lsort -unique $layers]"
lappend lines "router violations $violations, wiring faults $opens"
lappend lines "fill shapes $fills_before, cleared $fills_cleared in [llength $windows] windows round the touched nets and $fills_near beside their new wires"
set report [open $::env(ECO_REPORT) w]
foreach line $lines {
  puts "eco: $line"
  puts $report $line
}
close $report

if {$added + $removed + $resized + $moved > 0} {
  error "eco: the change is not metal-only"
}
if {$violations > 0 || $opens > 0} {
  error "eco: $violations routing violations and $opens wiring faults left"
}

# the stock final stage reads its fill stage's database
write_db $::env(ECO_RESULTS)/6_1_fill.odb
