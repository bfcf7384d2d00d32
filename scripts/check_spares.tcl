# environment: SPARES_LEVEL (bdm_lane or bdm_top), SPARES_DB (.odb, or .def with SPARES_LEFS),
# SPARES_AREA_LIMIT (um2 of standard cells without the spares); optional SPARES_LIST (cells written
# there) and SPARES_START (a list written from the placed database, compared cell by cell)
set level $::env(SPARES_LEVEL)
set failures 0

proc result {name ok text} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

set source $::env(SPARES_DB)
if {![file exists $source]} {
  result database 0 "$source is missing"
  exit 1
}
if {[file extension $source] eq ".def"} {
  foreach lef $::env(SPARES_LEFS) {
    read_lef $lef
  }
  read_def $source
} else {
  read_db $source
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  result database 0 "$source holds no $level"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# group contents
set roles {
  flop sg13g2_sdfrbpq_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo
  tiehi sg13g2_tiehi
}

# standard cells, spares and registers
# cells are counted as sign-off counts cell_area_um2: every placed cell but macros, fill, decap and taps.
set cell_area 0.0
set spare_area 0.0
set groups {}
set strays {}
set registers {}
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_g(\d+)_(.+)$} $name -> group role]} {
    set spare_area [expr {$spare_area + $area}]
    dict set groups $group $role $inst
    continue
  }
  if {[string match spare_clock_gate_* $name] && [$master getName] eq "sg13g2_slgcp_1"} {
    set spare_area [expr {$spare_area + $area}]
    incr clock_gates
    continue
  }
  if {[string match spare* $name]} {
    lappend strays $name
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
    lappend registers $inst
  }
}
set group_count [dict size $groups]
result groups [expr {$group_count > 0 && ![llength $strays]}] \
  "$group_count groups, $clock_gates spare clock gates[expr {[llength $strays] ? ", cells named spare outside a group: [join [lrange $strays 0 4] {, }]" : ""}]"

# completeness and ties
# a group holds its fifteen cells, every gate input and the flop's data pin on the group's tie-lows,
# and the flop's reset on its tie-high.
set incomplete {}
set tie_loads {}
set worst_tie 0
dict for {group cells} $groups {
  set faults {}
  foreach {role master} $roles {
    if {![dict exists $cells $role]} {
      lappend faults "no $role"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
      lappend faults "$role is [[[dict get $cells $role] getMaster] getName]"
    }
  }
  if {[dict size $cells] != 15} {
    lappend faults "[dict size $cells] cells"
  }
  if {![llength $faults]} {
    set zeros {}
    foreach role {tielo_0 tielo_1 tielo_2} {
      set net [[[dict get $cells $role] findITerm L_LO] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      lappend zeros $net
      lappend tie_loads $loads
      set worst_tie [expr {max($worst_tie, $loads)}]
    }
    set one [[[dict get $cells tiehi] findITerm L_HI] getNet]
    dict for {role inst} $cells {
      if {[string match tie* $role]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
          continue
        }
        set net [$iterm getNet]
        if {$pin eq "RESET_B" ? $net ne $one : [lsearch -exact $zeros $net] < 0} {
          lappend faults "$role/$pin not on its tie"
        }
      }
    }
  }
  if {[llength $faults]} {
    lappend incomplete "spare_g$group ([join $faults {, }])"
  }
}
result complete [expr {$group_count > 0 && ![llength $incomplete]}] \
  "[expr {$group_count - [llength $incomplete]}] of $group_count groups hold all 15 cells, wired to their ties[expr {[llength $incomplete] ? ": [join [lrange $incomplete 0 4] {; }]" : ""}]"
result tie-loads [expr {$group_count > 0 && [llength $tie_loads] && $worst_tie <= 8}] \
  "tie-low loads at most $worst_tie (limit 8), [llength [lsearch -all $tie_loads 6]] of [llength $tie_loads] with room for two more"

# area
set other_area [expr {$cell_area - $spare_area}]
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result spare-area [expr {$group_count > 0 && $share >= 1.0 && $share <= 3.0}] \
  [format "%.1f um2 of spares, %.2f%% of %.2f um2 of standard cells (between 1%% and 3%%)" $spare_area $share $cell_area]
result cell-area [expr {$cell_area > 0 && $other_area <= $::env(SPARES_AREA_LIMIT)}] \
  [format "%.2f um2 of standard cells with the spares left out (limit %s)" $other_area $::env(SPARES_AREA_LIMIT)]

# coverage
# every register of the level lies within 150 um of a group's centre, Manhattan and centre to centre.
# A group that alone covers some register is named, since removing it uncovers that register.
set centres {}
dict for {group cells} $groups {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  dict for {role inst} $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
set farthest ""
set farthest_distance -1.0
set sole {}
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  set within {}
  foreach {group gx gy} $centres {
    set distance [expr {(abs($x - $gx) + abs($y - $gy)) / $dbu}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= 150.0} {
      lappend within $group
    }
  }
  if {[llength $within] == 1} {
    dict incr sole [lindex $within 0]
  }
  if {$nearest > $farthest_distance} {
    set farthest_distance $nearest
    set farthest [$inst getName]
  }
}
if {$group_count} {
  set text [format "%d registers, farthest %s at %.1f um from a group (limit 150)" [llength $registers] $farthest $farthest_distance]
} else {
  set text "[llength $registers] registers and no group"
}
result coverage [expr {$group_count > 0 && [llength $registers] && $farthest_distance <= 150.0}] $text
set sole_groups [lsort -integer [dict keys $sole]]
puts "note  sole cover: [llength $sole_groups] groups alone cover some register[expr {[llength $sole_groups] ? ", first spare_g[lindex $sole_groups 0] ([dict get $sole [lindex $sole_groups 0]] registers)" : ""}]"

# cell list, and comparison with the placed database
set listing {}
dict for {group cells} $groups {
  dict for {role inst} $cells {
    lassign [$inst getLocation] x y
    lappend listing [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set listing [lsort -index 0 $listing]
if {[info exists ::env(SPARES_LIST)] && $::env(SPARES_LIST) ne ""} {
  set channel [open $::env(SPARES_LIST) w]
  puts $channel [join $listing "\n"]
  close $channel
}
if {[info exists ::env(SPARES_START)] && $::env(SPARES_START) ne ""} {
  set changed {}
  if {![file exists $::env(SPARES_START)]} {
    lappend changed "no list at $::env(SPARES_START)"
    set start {}
  } else {
    set channel [open $::env(SPARES_START)]
    set start [split [string trim [read $channel]] "\n"]
    close $channel
  }
  set now [dict create {*}[concat {*}[lmap cell $listing {list [lindex $cell 0] [lrange $cell 1 4]}]]]
  foreach cell $start {
    set name [lindex $cell 0]
    if {![dict exists $now $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $now $name] ne [lrange $cell 1 4]} {
      lappend changed "$name now [dict get $now $name]"
    }
  }
  result unchanged [expr {[llength $start] && [llength $start] == [llength $listing] && ![llength $changed]}] \
    "[llength $start] spare cells in the placed list, [llength $listing] here, [llength $changed] changed[expr {[llength $changed] ? ": [join [lrange $changed 0 4] {; }]" : ""}]"
}

puts "spares check: $failures failed"
exit [expr {$failures ? 1 : 0}]
