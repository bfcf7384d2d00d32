set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set driver [$db findMaster sg13g2_buf_16]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# One buffer at each point, each driving the next; returns the last buffer's output net. Nets take a
# suffix, because a netlist reader refuses a net and an instance of one name.
proc clock_chain {name input points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net $input
  set index 0
  foreach point $points {
    lassign $point x y
    set label [expr {[llength $points] > 1 ? "${name}_$index" : $name}]
    set buffer [odb::dbInst_create $block $::clock_driver $label]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${label}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend ::clock_structure $buffer
    incr index
  }
  return $net
}

# Points at an even pitch along a path of corners, from its start to its end.
proc points_along {corners step} {
  set length 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set pitch [expr {$length / $count}]
  set points {}
  for {set i 0} {$i <= $count} {incr i} {
    set left [expr {$i * $pitch}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set span [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$left <= $span + 1e-6} {
        set share [expr {$span > 0 ? $left / $span : 0}]
        lappend points [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set left [expr {$left - $span}]
    }
  }
  return $points
}

set ::clock_driver $driver
set ::clock_structure {}

# clock entry and lane pins
set clock_net [[$block findBTerm clk] getNet]
set entry [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [microns [expr {([$entry xMin] + [$entry xMax]) / 2}]]

set lane_pins {}
set lane_bottom 1e9
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane [$block findInst $name]
  set pin [$lane findITerm clk]
  set box [$pin getBBox]
  lappend lane_pins $pin [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set lane_bottom [expr {min($lane_bottom, [microns [[$lane getBBox] yMin]])}]
}

# rows of the south region
set row_height 3.78
set first_row 1e9
set last_row 0
foreach row [$block getRows] {
  set low [microns [[$row getBBox] yMin]]
  set first_row [expr {min($first_row, $low)}]
  if {[microns [[$row getBBox] yMax]] < $lane_bottom - 10.0} {
    set last_row [expr {max($last_row, $low)}]
  }
}

# trunk
# the trunk climbs the west margin to the top row of the south region and runs east under the lanes to a
# tap halfway between the inner lane pins.
set tap_x [expr {([lindex $lane_pins 3] + [lindex $lane_pins 5]) / 2}]
set tap_y $last_row
set trunk_points [points_along [list [list $entry_x $first_row] [list $entry_x $tap_y] [list $tap_x $tap_y]] 240.0]
set trunk [clock_chain clock_trunk $clock_net [lrange $trunk_points 0 end-1]]
set tap [clock_chain clock_tap $trunk [list [lindex $trunk_points end]]]

# lane branches
# both levels are mirror images about their branch point, so every lane pin sees the same wire length and
# the same number of buffers.
set west_x [expr {([lindex $lane_pins 1] + [lindex $lane_pins 3]) / 2}]
set east_x [expr {([lindex $lane_pins 5] + [lindex $lane_pins 7]) / 2}]
set level_one_step [expr {($tap_x - $west_x) / 3.0}]
set level_two_step [expr {($west_x - [lindex $lane_pins 1]) / 2.0}]
foreach side {west east} middle [list $west_x $east_x] sign {-1 1} {
  set points {}
  foreach k {1 2 3} {
    lappend points [list [expr {$tap_x + $sign * $k * $level_one_step}] $tap_y]
  }
  set branch($side) [clock_chain clock_$side $tap $points]
}
foreach {pin pin_x} $lane_pins {
  set side [expr {$pin_x < $tap_x ? "west" : "east"}]
  set middle [expr {$side eq "west" ? $west_x : $east_x}]
  set sign [expr {$pin_x < $middle ? -1 : 1}]
  set points {}
  foreach k {1 2} {
    lappend points [list [expr {$middle + $sign * $k * $level_two_step}] $tap_y]
  }
  set lane [string range [[$pin getInst] getName] 2 end]
  set net [clock_chain clock_$lane $branch($side) $points]
  $pin disconnect
  $pin connect $net
}

# core registers
# the top's own registers and SRAMs, the stream port's among them, hang on one root at the tap. The tree
# builder grows their tree, and the step after it delays the root until they meet the lane registers.
set core [clock_chain clock_core_root $tap [list [list $tap_x [expr {$tap_y - $row_height}]]]]

# apb and test clocks
# each gets a root buffer at its port, so that the step after the tree builder can delay it to the core
# registers. In shift the three clocks come from one source, and the crossings between them must then
# hold.
foreach port {pclk tck} name {clock_apb_root clock_test_root} {
  set net [[$block findBTerm $port] getNet]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set sinks [$net getITerms]
  set root [clock_chain $name $net [list [list [microns [$box xMin]] $first_row]]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  lappend roots [$root getName]
}

# sinks to their roots
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $::clock_structure $inst] >= 0} {
    continue
  }
  $iterm disconnect
  $iterm connect $core
}
global_connect

# the trunk and branches are kept as placed; the roots stay free until they are delayed
foreach inst $::clock_structure {
  if {[$inst getName] ni {clock_core_root clock_apb_root clock_test_root}} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "clock structure: [llength $::clock_structure] buffers, tap at $tap_x $tap_y"

# clock gates
# a net behind a gate gets a tree only if the tree builder is given it, and its registers would hang on
# the gate's output unbuffered. The gate itself stays a sink of its root's tree, which places it by the
# time behind it.
set gated {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || ([string match *u_cell $name] && [$inst findITerm GCLK] ne "NULL")} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gate $name drives nothing"
    }
    lappend gated [$net getName]
  }
}
puts "clock gates: [llength $gated]"

# tree builder
# only the roots below the hand-built buffers and the gated nets get trees. The IHP fanout limit of 8
# binds the leaves. The slew aim stays at the libraries' own 83.6 ps, since the constraints'
# clock-path limit would slow the edges. With a skew bound of 0.15 ns the builder left the core tree
# 129 ps apart, which the shift paths between neighbouring registers had to make up with hold cells;
# at 0.08 ns it came out 39 to 75 ps apart, for the same wire.
set ::env(CTS_ARGS) [list -clk_nets [concat [$core getName] $roots $gated] \
  -sink_clustering_size 8 -max_skew 0.08 -max_slew 0.0836]
