# clock nets round the memories
# The tree builder times its nets on straight wires, but where a memory's keep-out lies across every
# shortest path from a tree cell to one of its loads, the router takes the net round the macro. In the
# lane of release 1.2 the histogram request branches ran so from their gate south of the lower bank to
# the registers in the channel above it: 830 and 970 um of wire for 230 um apart, with 0.243 ns of
# transition at the far end where the constraints allow 0.225 ns.
#
# Each tree cell whose net is cut so is sized up by the length of the way round: to x8 or more from
# 200 um, to x16 from 400 um. A tree cell that a clock gate drives stays as it is, because the gate
# has a single size and a larger load gave 0.283 ns at its output; its cut loads get a repeater at the
# corner of the macro instead, on the way round, which halves the wire that each cell drives.
#
# The tree builder also aims the edges inside the tree at the constraints' clock-path limit itself: on
# the routed lane an inverter with six loads on 160 um came out at 0.2228 ns, 2 ps under it. Once the
# detours are mended, each tree cell whose estimated edge at a load passes 0.19 ns is sized up a step
# (to x16 at most), as often as it takes, again with the cells behind a clock gate left as they are.

# Shortest way from one point to another round a keep-out that lies across all the straight ways, as
# {length corner_x corner_y}, or {} where the box cuts no such way. The corner is the middle of the
# side that the way follows.
proc clock_detour {from to box} {
  lassign $from x0 y0
  lassign $to x1 y1
  lassign $box bx0 by0 bx1 by1
  set lx [expr {min($x0, $x1)}]
  set ux [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set uy [expr {max($y0, $y1)}]
  set core [[ord::get_db_block] getCoreArea]
  set ways {}
  if {$bx0 <= $lx && $bx1 >= $ux && $by0 > $ly && $by1 < $uy} {
    # across the macro from south to north: round its west or its east end, where the core leaves room
    set middle [expr {($by0 + $by1) / 2}]
    if {$bx0 > [$core xMin]} {
      lappend ways [list [expr {($x0 - $bx0) + ($x1 - $bx0) + ($uy - $ly)}] $bx0 $middle]
    }
    if {$bx1 < [$core xMax]} {
      lappend ways [list [expr {($bx1 - $x0) + ($bx1 - $x1) + ($uy - $ly)}] $bx1 $middle]
    }
  } elseif {$by0 <= $ly && $by1 >= $uy && $bx0 > $lx && $bx1 < $ux} {
    set middle [expr {($bx0 + $bx1) / 2}]
    if {$by0 > [$core yMin]} {
      lappend ways [list [expr {($y0 - $by0) + ($y1 - $by0) + ($ux - $lx)}] $middle $by0]
    }
    if {$by1 < [$core yMax]} {
      lappend ways [list [expr {($by1 - $y0) + ($by1 - $y1) + ($ux - $lx)}] $middle $by1]
    }
  } else {
    return {}
  }
  if {![llength $ways]} {
    error "clock detours: a keep-out spans the core"
  }
  lindex [lsort -real -index 0 $ways] 0
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc size_clock_detours {halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set tree {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] &&
        [regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
      lappend tree [list $inst $kind $size]
    }
  }
  set sized 0
  set repeaters 0
  foreach entry $tree {
    lassign $entry inst kind size
    set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set from [pin_point $output]

    # cut loads, by the box whose way round is the longest for each
    set longest 0
    set cut {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set worst {}
      foreach box $boxes {
        set way [clock_detour $from [pin_point $load] $box]
        if {[llength $way] && (![llength $worst] || [lindex $way 0] > [lindex $worst 0])} {
          set worst $way
        }
      }
      if {[llength $worst]} {
        set longest [expr {max($longest, [lindex $worst 0])}]
        dict lappend cut [lrange $worst 1 2] $load
      }
    }
    if {![dict size $cut]} {
      continue
    }
    set longest [expr {$longest / double($dbu)}]
    set need [expr {$longest >= 400.0 ? 16 : ($longest >= 200.0 ? 8 : 0)}]
    if {$need <= $size} {
      continue
    }

    # a tree cell behind a clock gate: a repeater at the corner for each way round
    set input [$inst findITerm A]
    set gated 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} {
      dict for {corner loads} $cut {
        lassign $corner cx cy
        set name "[$inst getName]_detour"
        insert_buffer -buffer_cell sg13g2_buf_8 \
          -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}] \
          -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
          -buffer_name $name -net_name $name
        puts [format "clock detours: %s behind a clock gate, repeater at %.1f %.1f for %d loads, %.0f um round a macro" \
          [$inst getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $loads] $longest]
        incr repeaters
      }
      continue
    }
    set master "sg13g2_${kind}_$need"
    puts [format "clock detours: %s %s to %s, %.0f um round a macro" [$inst getName] \
      [[$inst getMaster] getName] $master $longest]
    replace_cell [$inst getName] $master
    incr sized
  }
  puts "clock detours: [llength $tree] tree cells, $sized sized up, $repeaters repeaters"
}

# True where a clock gate drives the cell's input.
proc behind_clock_gate {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc size_clock_edges {aim} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] ||
          ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
        continue
      }
      if {$size >= 16 || [behind_clock_gate $inst]} {
        continue
      }
      set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst > $aim} {
        set master "sg13g2_${kind}_[expr {2 * $size}]"
        puts [format "clock edges: %s %s to %s, %.3f ns at a load" [$inst getName] [[$inst getMaster] getName] $master $worst]
        replace_cell [$inst getName] $master
        incr changed
      }
    }
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  puts "clock edges: $sized tree cells sized up to bring every edge under $aim ns on the estimate"
}
