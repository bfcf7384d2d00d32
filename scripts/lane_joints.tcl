# environment: JOINTS_ODB (the routed top) and JOINTS_FILE
read_db $::env(JOINTS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc give_up {text} {
  puts "FAIL em/joints $text"
  exit 1
}

proc transform_point {transform x y} {
  set point [odb::Point $x $y]
  $transform apply $point
  list [$point x] [$point y]
}

# joints of each placement
# a joint is a via that lands on one of the lane's supply pins from the layer above. Its place is
# written in top and in lane coordinates, the lane's taken back through the inverse of the placement.
set placements {}
set joints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bdm_lane"} {
    continue
  }
  set name [$inst getName]
  set transform [$inst getTransform]
  set inverse [$inst getTransform]
  $inverse invert
  set key {}
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      give_up "$name has no $net pin on net $net"
    }
    set pins {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} {
          continue
        }
        lassign [transform_point $transform [$box xMin] [$box yMin]] x0 y0
        lassign [transform_point $transform [$box xMax] [$box yMax]] x1 y1
        lappend pins [list [$box getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
        set cuts 0
        set cut_layer ""
        foreach shape [$box getViaBoxes] {
          if {[[$shape getTechLayer] getRoutingLevel] == 0} {
            incr cuts
            set cut_layer [[$shape getTechLayer] getName]
          }
        }
        lassign [$box getViaXY] x y
        foreach pin $pins {
          lassign $pin layer x0 y0 x1 y1
          if {$layer ne $bottom || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
          }
          lassign [transform_point $inverse $x $y] lane_x lane_y
          set size [expr {min([$box getDX], [$box getDY]) / $dbu}]
          lappend found [list [expr {$lane_x / $dbu}] [expr {$lane_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] \
            $size $cuts [$layer getName] $cut_layer]
          break
        }
      }
    }
    if {![llength $found]} {
      give_up "no via lands on the $net pins of $name"
    }
    set found [lsort -real -index 1 [lsort -real -index 0 $found]]
    dict set joints $name $net $found
    lappend key $net [lmap joint $found {format "%.3f %.3f" {*}[lrange $joint 0 1]}]
  }
  lassign [$transform getOffset] origin_x origin_y
  dict set placements $name [list [$transform getOrient] [expr {$origin_x / $dbu}] [expr {$origin_y / $dbu}] $key]
}
if {![dict size $placements]} {
  give_up "no bdm_lane instance in $::env(JOINTS_ODB)"
}

# placements with the same joints in lane coordinates share one lane run
set channel [open $::env(JOINTS_FILE) w]
set sets {}
set runs {}
dict for {name placement} $placements {
  lassign $placement orient origin_x origin_y key
  set same $name
  dict for {other other_key} $sets {
    if {$other_key eq $key} {
      set same $other
      break
    }
  }
  if {$same eq $name} {
    dict set sets $name $key
  }
  dict set runs $name $same
  puts $channel [format "placement %s %s %.3f %.3f %s" $name $orient $origin_x $origin_y $same]
  foreach net {VDD VSS} {
    set index 0
    foreach joint [dict get $joints $name $net] {
      lassign $joint lane_x lane_y x y size cuts layer cut_layer
      puts $channel [format "joint %s %s %d %s %s %.3f %.3f %.3f %.3f %.3f %d" $name $net $index $layer $cut_layer \
        $lane_x $lane_y $x $y $size $cuts]
      incr index
    }
  }
}
close $channel
puts "note  joints: [dict size $placements] lane placements, [dict size $sets] distinct joint sets"
dict for {name placement} $placements {
  puts [format "note  joints: %s %s, %d on VDD and %d on VSS, lane run %s" $name [lindex $placement 0] \
    [llength [dict get $joints $name VDD]] [llength [dict get $joints $name VSS]] [dict get $runs $name]]
}
