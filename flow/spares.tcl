set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# group layout
# two abutting rows of 24.96 um each, listed west to east as name, master and the inputs that go on a
# tie-low. The tie-lows take 8, 8 and 6 loads, so that the third can take two more in a metal change.
set lower_row {
  flop sg13g2_sdfrbpq_1 {D}
  tielo_2 sg13g2_tielo {}
  tiehi sg13g2_tiehi {}
  inv_0 sg13g2_inv_1 {A}
  inv_1 sg13g2_inv_1 {A}
}
set upper_row {
  nand2_0 sg13g2_nand2_1 {A B}
  nand2_1 sg13g2_nand2_1 {A B}
  tielo_0 sg13g2_tielo {}
  nor2_0 sg13g2_nor2_1 {A B}
  nor2_1 sg13g2_nor2_1 {A B}
  mux2 sg13g2_mux2_1 {A0 A1 S}
  tielo_1 sg13g2_tielo {}
  a21oi sg13g2_a21oi_1 {A1 A2 B1}
  o21ai sg13g2_o21ai_1 {A1 A2 B1}
  xor2 sg13g2_xor2_1 {A B}
}
set tie_loads {8 8 6}

set widths {}
foreach row [list $lower_row $upper_row] {
  set width 0
  foreach {name master inputs} $row {
    incr width [[$db findMaster $master] getWidth]
  }
  lappend widths $width
}
set group_width [tcl::mathfunc::max {*}$widths]

# obstacles
# placement blockages hold the macro keep-outs and, at the top, the lane row with its channels. Rows are
# already cut at the macros; anything placed before this step is an obstacle too.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free stretches of each row, in site steps from the row's origin
proc free_stretches {row obstacles} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  lassign [$row getOrigin] origin
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set x0 [expr {$origin + (($x0 - $origin) / $step) * $step}]
    set x1 [expr {$origin + (($x1 - $origin + $step - 1) / $step) * $step}]
    set cut {}
    foreach stretch $stretches {
      lassign $stretch low high
      if {$x1 <= $low || $x0 >= $high} {
        lappend cut $stretch
        continue
      }
      if {$x0 > $low} {
        lappend cut [list $low $x0]
      }
      if {$x1 < $high} {
        lappend cut [list $x1 $high]
      }
    }
    set stretches $cut
  }
  return $stretches
}

# row pairs
# a group needs two rows on top of each other; its windows are where both are free.
set windows {}
set bottoms {}
foreach row [$block getRows] {
  dict lappend bottoms [[$row getBBox] yMin] $row
}
foreach lower [$block getRows] {
  set lower_box [$lower getBBox]
  if {![dict exists $bottoms [$lower_box yMax]]} {
    continue
  }
  set step [[$lower getSite] getWidth]
  foreach upper [dict get $bottoms [$lower_box yMax]] {
    if {([lindex [$upper getOrigin] 0] - [lindex [$lower getOrigin] 0]) % $step} {
      continue
    }
    foreach a [free_stretches $lower $obstacles] {
      foreach b [free_stretches $upper $obstacles] {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$high > $low} {
          lappend windows [list $lower $upper $low $high]
        }
      }
    }
  }
}

# a placed group splits the windows that it overlaps
proc take_box {windows x0 y0 x1 y1} {
  set left {}
  foreach window $windows {
    lassign $window lower upper low high
    if {[[$upper getBBox] yMax] <= $y0 || [[$lower getBBox] yMin] >= $y1 || $x1 <= $low || $x0 >= $high} {
      lappend left $window
      continue
    }
    if {$x0 > $low} {
      lappend left [list $lower $upper $low $x0]
    }
    if {$x1 < $high} {
      lappend left [list $lower $upper $x1 $high]
    }
  }
  return $left
}

# grid
# SPARE_GRID gives the pitch and the offset of the first point from the core's lower left corner, x
# then y, in um. SPARE_REACH is how far a group may move from its point to the nearest free site.
lassign $::env(SPARE_GRID) pitch_x pitch_y offset_x offset_y
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set core [$block getCoreArea]
set points {}
for {set y [expr {[$core yMin] + round($offset_y * $dbu)}]} {$y < [$core yMax]} {set y [expr {$y + round($pitch_y * $dbu)}]} {
  for {set x [expr {[$core xMin] + round($offset_x * $dbu)}]} {$x < [$core xMax]} {set x [expr {$x + round($pitch_x * $dbu)}]} {
    lappend points [list $x $y]
  }
}

# placement of one group
# the nearest window, by Manhattan distance from the grid point to the group's centre, on the site grid.
proc nearest_window {windows x y width} {
  set best ""
  foreach window $windows {
    lassign $window lower upper low high
    if {$high - $low < $width} {
      continue
    }
    set step [[$lower getSite] getWidth]
    set origin [lindex [$lower getOrigin] 0]
    set start [expr {$x - $width / 2}]
    set start [expr {$origin + round(double($start - $origin) / $step) * $step}]
    set start [expr {min(max($start, $low), $high - $width)}]
    set centre_y [[$lower getBBox] yMax]
    set distance [expr {abs($start + $width / 2 - $x) + abs($centre_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $lower $upper $start]
    }
  }
  return $best
}

proc inside_obstacle {x y obstacles} {
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: clk or scan_en drives no net"
}

# spare clock gates
# a spare flop's clock pin and its share of the tree drew about 10 uW in the workload, so the spare flops
# hang on clock gates of their own, one for the groups of each tile of SPARE_CLOCK_TILE (x and y, um).
# One gate for the whole level spread its branch over the level and made the tree 0.4 ns later. Each
# gate's enable is a register that is low in normal operation (SPARE_CLOCK_ENABLE) and its test enable
# is scan_en, so the flops are clocked in every mode and shift with their chains. An ECO that uses a
# spare flop moves its gate's enable onto a tie-high.
# A level without SPARE_CLOCK_ENABLE clocks its spare flops from the clk port's net.
set gated [expr {[info exists ::env(SPARE_CLOCK_ENABLE)] && $::env(SPARE_CLOCK_ENABLE) ne ""}]
if {$gated} {
  set enable [$block findNet $::env(SPARE_CLOCK_ENABLE)]
  if {$enable eq "NULL"} {
    error "spares: no net $::env(SPARE_CLOCK_ENABLE) for the spare clock gates' enable"
  }
  lassign $::env(SPARE_CLOCK_TILE) tile_x tile_y
  set tile_x [expr {round($tile_x * $dbu)}]
  set tile_y [expr {round($tile_y * $dbu)}]
}
set spare_clocks [dict create]
proc spare_clock_of {x y} {
  foreach name {block db clock enable gated scan_enable spare_clocks tile_x tile_y core} {
    upvar 1 $name $name
  }
  if {!$gated} {
    return $clock
  }
  set tile "[expr {($x - [$core xMin]) / $tile_x}]_[expr {($y - [$core yMin]) / $tile_y}]"
  if {![dict exists $spare_clocks $tile]} {
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] spare_clock_gate_$tile]
    set net [odb::dbNet_create $block spare_clock_$tile]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $net
    dict set spare_clocks $tile $net
  }
  return [dict get $spare_clocks $tile]
}

# groups
# a grid point deep inside a keep-out gets no group; the groups round the keep-out cover its area.
# Any other point that finds no window within reach stops the flow.
set index 0
set skipped 0
foreach point $points {
  lassign $point x y
  set found [nearest_window $windows $x $y $group_width]
  if {$found eq "" || [lindex $found 0] > $reach} {
    if {[inside_obstacle $x $y $obstacles]} {
      incr skipped
      continue
    }
    error [format "spares: no free window within %.1f um of grid point %.2f %.2f" \
      [expr {$reach / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lassign $found distance lower upper start
  set prefix "spare_g$index"

  set zeros {}
  foreach k {0 1 2} {
    lappend zeros [odb::dbNet_create $block "${prefix}_zero_$k"]
  }
  set one [odb::dbNet_create $block "${prefix}_one"]

  set cells {}
  foreach row [list $lower $upper] content [list $lower_row $upper_row] {
    set cell_x $start
    foreach {name master inputs} $content {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$name"]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
      dict set cells $name [list $inst $inputs]
    }
  }

  # ties
  foreach k {0 1 2} {
    [[lindex [dict get $cells tielo_$k] 0] findITerm L_LO] connect [lindex $zeros $k]
  }
  [[lindex [dict get $cells tiehi] 0] findITerm L_HI] connect $one

  # inputs on the tie-lows, the flop's data pin last
  set tie 0
  set loads 0
  foreach name {nand2_0 nand2_1 nor2_0 nor2_1 mux2 a21oi o21ai xor2 inv_0 inv_1 flop} {
    lassign [dict get $cells $name] inst inputs
    foreach pin $inputs {
      if {$loads == [lindex $tie_loads $tie]} {
        incr tie
        set loads 0
      }
      [$inst findITerm $pin] connect [lindex $zeros $tie]
      incr loads
    }
  }
  if {$tie != 2 || $loads != [lindex $tie_loads 2]} {
    error "spares: $prefix tie loads do not come out as $tie_loads"
  }

  # flop
  # clocked from the spare clock gate ahead of the tree, reset held off, scan enable on scan_en. SCD waits
  # on scan_en, as in the scan swap, until the chains are stitched, because a tie net held for the
  # metal change cannot give up a pin.
  set flop [lindex [dict get $cells flop] 0]
  [$flop findITerm CLK] connect [spare_clock_of $x $y]
  [$flop findITerm RESET_B] connect $one
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect $scan_enable

  # the gates and ties stay as they are through repair; the flop stays free for the tree builder
  dict for {name entry} $cells {
    if {$name ne "flop"} {
      [lindex $entry 0] setDoNotTouch 1
    }
  }
  foreach net [concat $zeros [list $one]] {
    $net setDoNotTouch 1
  }

  # the new groups are obstacles for the next ones
  set box_top [[$upper getBBox] yMax]
  set windows [take_box $windows $start [[$lower getBBox] yMin] [expr {$start + $group_width}] $box_top]

  puts [format "spares: %s at %.2f %.2f, %.1f um from its grid point" $prefix \
    [expr {($start + $group_width / 2) / double($dbu)}] [expr {[[$lower getBBox] yMax] / double($dbu)}] [expr {$distance / double($dbu)}]]
  incr index
}
if {!$index} {
  error "spares: no group placed"
}
global_connect
puts "spares: $index groups of 15 cells on [dict size $spare_clocks] clock gates, $skipped grid points inside keep-outs left out"
