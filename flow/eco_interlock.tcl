# environment: ECO_ODB (revision 2's routed top), ECO_REVISION (two hex digits), ECO_REVISION_LOADS (the
# base's revision loads, "bit instance pin" a line), ECO_LAYERS (the routing layers that new wires may
# use), ECO_REPEAT_UM, ECO_RESULTS, ECO_REPORT, ECO_FILL_WINDOWS, ECO_THREADS, and MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER for flow/layers.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set_thread_count $::env(ECO_THREADS)
source [file dirname [info script]]/layers.tcl
source [file dirname [info script]]/eco_procs.tcl

set declared $::env(ECO_LAYERS)
set allowed_layers $declared
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getName] in $declared
      && [[$layer getUpperLayer] getName] in $declared} {
    lappend allowed_layers [$layer getName]
  }
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# a net's logic value where tie cells and inverters fix it, else an error
proc driven_value {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "eco: net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_tiehi {return 1}
    sg13g2_tielo {return 0}
    sg13g2_inv_* {return [expr {1 - [driven_value [[$inst findITerm A] getNet]]}]}
    default {error "eco: net [$net getName] is driven by $master, not by a tie cell or an inverter"}
  }
}

# dont_touch is lifted from the cell and both nets of each move and set again after it, because the
# database refuses to change their connections while it is set
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  set held_new [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  $net setDoNotTouch $held_new
  dict set ::touched [$net getName] $net
}

# layout as built
set cells_before [cells_of $block]
set wires_before [wires_of $block]
set touched [dict create]
set lines {}
global_route -start_incremental

# revision bits
# each bit's present value comes from the driver of its loads, which the base's loads name; a bit is set
# by moving its loads back onto the wrapper's tie cell where that holds the wanted value
scan $::env(ECO_REVISION) %x wanted
set bit_loads [dict create]
set channel [open $::env(ECO_REVISION_LOADS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line bit name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco: revision load $name/$pin of bit $bit not found"
  }
  dict lappend bit_loads $bit [$inst findITerm $pin]
}
close $channel
if {[dict size $bit_loads] != 8} {
  error "eco: loads of [dict size $bit_loads] revision bits listed, not 8"
}
set held 0
set bit_changes 0
foreach bit [lsort -integer [dict keys $bit_loads]] {
  set loads [dict get $bit_loads $bit]
  set nets [lsort -unique [lmap iterm $loads {[$iterm getNet] getName}]]
  if {[llength $nets] != 1} {
    error "eco: loads of revision bit $bit lie on [llength $nets] nets"
  }
  set net [net_named [lindex $nets 0]]
  set value [driven_value $net]
  set held [expr {$held | ($value << $bit)}]
  set want [expr {($wanted >> $bit) & 1}]
  if {$value == $want} {
    continue
  }
  set tie ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_revision\\.g_bit\\\\?\\\[$bit\\\\?\\\]\\.g_(one|zero)\\.u_tie$" [$inst getName]]} {
      set tie $inst
    }
  }
  if {$tie eq "" || [driven_value [output_net $tie]] != $want} {
    error "eco: revision bit $bit needs a value that its wrapper tie cell does not hold"
  }
  foreach iterm $loads {
    reconnect $iterm [output_net $tie]
  }
  incr bit_changes
  lappend lines [format "bit %d %d -> %d: %d loads moved from %s back onto %s (%s)" $bit $value $want \
    [llength $loads] [$net getName] [[output_net $tie] getName] [$tie getName]]
}
set lines [linsert $lines 0 [format "revision 0x%02X -> 0x%02X, bits changed %d" $held $wanted $bit_changes]]

# interlock nets
# the refusal term of the configuration registers is found from RUN: an inverter of RUN meets an
# inverter of the access's write flag and the core-ready flag in one gate, whose inverted output is the
# "no refusal" term. Of its loads, the one that reaches the configuration registers' clock gates is moved
# onto the new term; the other serves the plan window, which keeps the RUN-only rule.
proc inverted {net} {
  set nets {}
  foreach iterm [loads_of $net] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [output_net [$iterm getInst]]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

proc reaches {iterm targets depth} {
  set inst [$iterm getInst]
  foreach target $targets {
    if {[$inst getName] eq [lindex $target 0] && [[$iterm getMTerm] getName] eq [lindex $target 1]} {
      return 1
    }
  }
  if {$depth == 0 || [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [loads_of $net] {
    if {[reaches $load $targets [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set run [net_named u_core_regs.run]
set ready [net_named u_core_regs.core_ready]
set write [net_named u_apb_bridge.access_write]
set write_inverted [lmap net [inverted $write] {$net getName}]
set gates {}
foreach run_inverted [inverted $run] {
  foreach iterm [loads_of $run_inverted] {
    set inputs [input_nets [$iterm getInst]]
    if {[llength $inputs] == 3 && [$ready getName] in $inputs} {
      foreach name $inputs {
        if {$name in $write_inverted} {
          lappend gates [list [$iterm getInst] $name]
        }
      }
    }
  }
}
if {[llength $gates] != 1} {
  error "eco: [llength $gates] gates join RUN, the write flag and core ready, not one"
}
lassign [lindex $gates 0] refusal_gate write_n_name
set write_n [net_named $write_n_name]
set refused [output_net $refusal_gate]
set accepted_nets [inverted $refused]
if {[llength $accepted_nets] != 1} {
  error "eco: the refusal term [$refused getName] has [llength $accepted_nets] inverters, not one"
}
set accepted [lindex $accepted_nets 0]
set gate_pins {}
foreach name {u_window_gate u_threshold_gate u_loop_gate} {
  lappend gate_pins [list u_core_regs.$name.u_cell GATE]
}
set config_pins {}
set other_pins {}
foreach iterm [loads_of $accepted] {
  set all 1
  foreach pin $gate_pins {
    if {![reaches $iterm [list $pin] 5]} {
      set all 0
    }
  }
  if {$all} {
    lappend config_pins $iterm
  } elseif {[reaches $iterm $gate_pins 5]} {
    error "eco: [[$iterm getInst] getName] reaches some configuration clock gates but not all"
  } else {
    lappend other_pins $iterm
  }
}
if {[llength $config_pins] != 1} {
  error "eco: [llength $config_pins] loads of [$accepted getName] reach the configuration clock gates, not one"
}
set config_pin [lindex $config_pins 0]
lappend lines [format "refusal term %s (%s), accepted term %s, moved load %s/%s, kept loads %s" \
  [$refused getName] [[$refusal_gate getMaster] getName] [$accepted getName] \
  [[$config_pin getInst] getName] [[$config_pin getMTerm] getName] \
  [lmap iterm $other_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]

# idle flags of the four lane ports
set idle {}
foreach lane {0 1 2 3} {
  lappend idle [net_named u_port$lane.core_lane_idle]
}
set idle_names [lsort [lmap net $idle {$net getName}]]
set combined ""
foreach net $idle {
  foreach iterm [loads_of $net] {
    if {[lsort [input_nets [$iterm getInst]]] eq $idle_names} {
      set combined [$iterm getInst]
    }
  }
}
if {$combined ne ""} {
  error "eco: [$combined getName] already combines the four idle flags; this script builds the term itself"
}
lappend lines "no cell combines the four idle flags alone, so the term is built from spares"

# new logic
# allowed = !(refused | (write & !(idle0 & idle1 & idle2 & idle3))), in spare nand2 and nor2 cells. Each
# cell takes the nearest free spare of its type to the cells that it joins, from the output back.
proc spare_free {inst} {
  set output [output_net $inst]
  if {$output ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_g*_zero_* [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_} [$inst getName]] && [spare_free $inst]} {
    lappend free $inst
  }
}

proc nearest_spare {master point} {
  set best ""
  foreach inst $::free {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set distance [distance_um [centre $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master left"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  return [list $best $best_distance]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set idle_drivers [lmap net $idle {[driver_of $net] getInst}]
set plan {
  config_allowed sg13g2_nor2_1
  busy_write sg13g2_nor2_1
  lanes_idle sg13g2_nor2_1
  idle_01 sg13g2_nand2_1
  idle_23 sg13g2_nand2_1
}
set spares [dict create]
set nets [dict create]
foreach {role master} $plan {
  switch $role {
    config_allowed {set anchors [list [[driver_of $refused] getInst] [$config_pin getInst]]}
    busy_write {set anchors [list [[driver_of $write_n] getInst] [dict get $spares config_allowed]]}
    lanes_idle {set anchors [concat $idle_drivers [list [dict get $spares busy_write]]]}
    idle_01 {set anchors [list {*}[lrange $idle_drivers 0 1] [dict get $spares lanes_idle]]}
    idle_23 {set anchors [list {*}[lrange $idle_drivers 2 3] [dict get $spares lanes_idle]]}
  }
  lassign [nearest_spare $master [centre_of $anchors]] spare distance
  dict set spares $role $spare
  dict set nets $role [odb::dbNet_create $block revision_3_$role]
  lappend lines [format "%-15s %s (%s), %.1f um from the centre of the cells that it joins" $role \
    [$spare getName] $master $distance]
}

proc wire_up {role inputs} {
  set spare [dict get $::spares $role]
  foreach {pin net} $inputs {
    reconnect [$spare findITerm $pin] $net
  }
  reconnect [$spare findITerm Y] [dict get $::nets $role]
}
wire_up idle_01 [list A [lindex $idle 0] B [lindex $idle 1]]
wire_up idle_23 [list A [lindex $idle 2] B [lindex $idle 3]]
wire_up lanes_idle [list A [dict get $nets idle_01] B [dict get $nets idle_23]]
wire_up busy_write [list A $write_n B [dict get $nets lanes_idle]]
wire_up config_allowed [list A $refused B [dict get $nets busy_write]]
reconnect $config_pin [dict get $nets config_allowed]

# repeaters
# a new wire longer than ECO_REPEAT_UM from its driver to its load gets pairs of spare inverters at even
# steps along it, each pair from one group
set repeat_um $::env(ECO_REPEAT_UM)
set repeaters 0
set longest 0.0
foreach role [dict keys $nets] {
  set net [dict get $nets $role]
  set driver [centre [[driver_of $net] getInst]]
  set loads [loads_of $net]
  set length [distance_um $driver [centre [[lindex $loads 0] getInst]]]
  set longest [expr {max($longest, $length)}]
  set pairs [expr {int($length / $repeat_um)}]
  if {$pairs == 0} {
    continue
  }
  lassign $driver x0 y0
  lassign [centre [[lindex $loads 0] getInst]] x1 y1
  set source $net
  for {set step 1} {$step <= $pairs} {incr step} {
    set point [list [expr {$x0 + ($x1 - $x0) * $step / ($pairs + 1)}] [expr {$y0 + ($y1 - $y0) * $step / ($pairs + 1)}]]
    lassign [nearest_spare sg13g2_inv_1 $point] first
    lassign [nearest_spare sg13g2_inv_1 [centre $first]] second
    set middle [odb::dbNet_create $block revision_3_${role}_repeat_${step}_n]
    set next [odb::dbNet_create $block revision_3_${role}_repeat_$step]
    reconnect [$first findITerm A] $source
    reconnect [$first findITerm Y] $middle
    reconnect [$second findITerm A] $middle
    reconnect [$second findITerm Y] $next
    set source $next
    incr repeaters 2
    lappend lines "repeater pair [$first getName] [$second getName] on $role"
  }
  foreach iterm $loads {
    reconnect $iterm $source
  }
}
lappend lines [format "longest new wire %.1f um (driver to load), repeat length %s um, repeaters %d" $longest $repeat_um $repeaters]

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

# room for the new wires
# fill goes only on the declared layers, from the route guides of the touched nets grown by 1 um, and the
# same boxes are filled again after the GDS is streamed
set margin [expr {int(1.0 * $dbu)}]
set windows {}
foreach net [dict values $touched] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $declared} {
      continue
    }
    set box [$guide getBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $layer]
  }
}

proc clear_fill {windows} {
  set by_layer [dict create]
  foreach window $windows {
    dict lappend by_layer [lindex $window 4] [lrange $window 0 3]
  }
  set removed [dict create]
  foreach fill [[ord::get_db_block] getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $by_layer $layer]} {
      continue
    }
    set rect [$fill getRect]
    foreach box [dict get $by_layer $layer] {
      lassign $box x1 y1 x2 y2
      if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
        odb::dbFill_destroy $fill
        dict incr removed $layer
        break
      }
    }
  }
  return $removed
}
set fills_before [llength [$block getFills]]
set cleared [clear_fill $windows]

# nets held
# the router's repair passes rip up neighbours as well, so every other net whose wiring comes within
# 5 um of a touched net's route guides is made special for the routing, with its shapes as special
# wires, and turned back afterwards with its own wiring unchanged
set reach [expr {int(5.0 * $dbu)}]
proc grow {box x1 y1 x2 y2} {
  if {$box eq ""} {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $box a b c d
  list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]
}
set regions {}
foreach net [dict values $touched] {
  set box ""
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set box [grow $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {$box ne ""} {
    lassign $box x1 y1 x2 y2
    lappend regions [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
}

proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
}

set held {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [[$net getWire] getBBox]
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      hold_net $net
      lappend held $net
      break
    }
  }
}

# detailed routing
# antennas are mended with metal bridges alone, so that the router adds no diode
detailed_route -bridge_antennas -verbose 1
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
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

# fill that the new wires still come near, on their own layer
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
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    lappend near [list [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
      [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}] $layer]
  }
}
set cleared_near [clear_fill $near]
if {[dict size $cleared_near] > 0} {
  foreach box $near {
    lassign $box x1 y1 x2 y2 layer
    lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}] $layer]
  }
}
set channel [open $::env(ECO_FILL_WINDOWS) w]
foreach window $windows {
  puts $channel "[join [lmap value [lrange $window 0 3] {format %.3f [expr {$value / double($dbu)}]}] " "] [lindex $window 4]"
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
set others {}
set clocks {}
foreach name $rerouted {
  if {![dict exists $touched $name]} {
    lappend others $name
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clocks $name
  }
}
set layers {}
set outside {}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set before [dict get $layers_before $name]
  set after [net_layers $net]
  lappend layers {*}$after
  foreach layer $after {
    if {$layer ni $allowed_layers} {
      lappend outside "$name:$layer"
    }
  }
  lappend lines [format "net %-32s loads %d  layers before {%s} after {%s}" $name [llength [loads_of $net]] $before $after]
}

# figures
lappend lines "cells added $added, removed $removed, resized $resized, moved $moved"
lappend lines "nets rerouted [llength $rerouted] ([dict size $touched] touched, [llength $others] others, [llength $clocks] clock nets)"
if {[llength $others] > 0} {
  lappend lines "other nets rerouted [lsort $others]"
}
lappend lines "declared layers $allowed_layers; layers of the new wiring [lsort -unique $layers]"
if {[llength $outside] > 0} {
  lappend lines "wiring outside the declared layers $outside"
}
lappend lines "nets held as special wiring during the routing [llength $held]"
lappend lines "router violations $violations, wiring faults $opens"
set fill_line "fill shapes $fills_before, cleared along the route guides:"
foreach layer $declared {
  append fill_line [format " %s %d" $layer [expr {[dict exists $cleared $layer] ? [dict get $cleared $layer] : 0}]]
}
append fill_line ", beside the new wires:"
foreach layer $declared {
  append fill_line [format " %s %d" $layer [expr {[dict exists $cleared_near $layer] ? [dict get $cleared_near $layer] : 0}]]
}
lappend lines "$fill_line; [llength $windows] windows to refill"
set report [open $::env(ECO_REPORT) w]
foreach line $lines {
  puts "eco: $line"
  puts $report $line
}
close $report

if {$added + $removed + $resized + $moved > 0} {
  error "eco: the change is not metal-only"
}
if {[llength $others] > 0 || [llength $clocks] > 0} {
  error "eco: nets outside the change were rerouted ([llength $others], [llength $clocks] clock nets)"
}
if {[llength $outside] > 0} {
  error "eco: new wiring on layers outside the declared set"
}
if {$violations > 0 || $opens > 0} {
  error "eco: $violations routing violations and $opens wiring faults left"
}

# the stock final stage reads its fill stage's database
write_db $::env(ECO_RESULTS)/6_1_fill.odb
