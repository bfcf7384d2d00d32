proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc loads_centre {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      foreach box [[$decoder getVia] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } elseif {[$decoder getLayer] ne "NULL"} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc wires_of {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}
