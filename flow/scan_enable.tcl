# scan enable tree
# timing-driven placement buffers scan_en while the placement constraints hold it at 0, so its tree
# follows no timing. With the spare groups fixed it came out 26 to 28 cells deep, 3.8 ns over the shift
# budget once the tree was timed, and the repair that followed strung buffers onto the reset net. Left to
# the resize step, the tree came out 21 deep (590 buffers of the smallest size), and the timing repair then
# sized it up to 6,300 um2 in the lane, against 5,000 um2 in release 1.1. Every scan_en load is joined to
# the port's net again and the old tree's cells are removed; a tree of at most eight loads a buffer is then
# built here from the loads' placed locations, each buffer at the middle of the loads that follow it on a
# space-filling curve, so that it is a few levels deep, and the resize step sizes it for its wires.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
if {$port_net eq "NULL"} {
  error "scan_en drives no net"
}

set cells {}
set sinks {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      lappend cells $inst
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      lappend nets [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}

foreach iterm $sinks {
  if {[$iterm getNet] ne $port_net} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
foreach inst $cells {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  odb::dbInst_destroy $inst
  if {$output ne "" && $output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "scan enable: [llength $cells] tree cells removed, [llength $sinks] loads on the port's net"

# new tree
# Hilbert-curve index of a point on a 2^16 grid over the core, so that loads next to each other on the
# curve lie near each other on the die.
proc curve_index {x y} {
  set d 0
  for {set s 32768} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {65535 - $x}]
        set y [expr {65535 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set fanout 8
# each level's cell, from the leaves up; the resize step sizes them for their wires
set level_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set items {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $iterm $x $y]
  }
}
set level 0
set created 0
while {[llength $items] > $fanout} {
  set master [[ord::get_db] findMaster [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]]
  set keyed {}
  foreach item $items {
    lassign $item iterm x y
    set gx [expr {int(65535.0 * ($x - [$core xMin]) / $span)}]
    set gy [expr {int(65535.0 * ($y - [$core yMin]) / $span)}]
    lappend keyed [list [curve_index [expr {max(0, min(65535, $gx))}] [expr {max(0, min(65535, $gy))}]] $item]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set next {}
  for {set start 0} {$start < [llength $keyed]} {incr start $fanout} {
    set group [lmap entry [lrange $keyed $start [expr {$start + $fanout - 1}]] {lindex $entry 1}]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set name "scan_en_tree_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr created
  }
  set items $next
  incr level
}
global_connect
puts "scan enable: tree of $created buffers in $level levels for [llength $sinks] loads"
