# environment: CHECK_ODB, CHECK_SDC, CHECK_LIBS (slow corner) and CHECK_DEF (written for the early
# sign-off run)
set failures {}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# strict object queries
# a pattern that matches nothing only warns in a timer, so while the constraints are read each pattern
# of each query is looked up on its own and an empty one is recorded as a failure.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::loose_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::loose_QUERY -quiet {*}$options $pattern]]} {
          lappend ::failures "constraint matches nothing: QUERY $pattern"
        }
      }
    }
    return [::loose_QUERY {*}$args]
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::loose_$query $query
}

# unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file rootname $::env(CHECK_DEF)].setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set text [read [set channel [open $report]]]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    lappend failures "timing setup: $message"
  }
}

# macros
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % int(0.005 * $dbu) || $y % int(0.005 * $dbu)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# supplies
# cells are not yet on their rows after global placement, so the grid itself is checked, and each
# cell only for a supply net on its pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend failures "supply [$net getName] is not one connected grid: $message"
    }
  }
}

write_def $::env(CHECK_DEF)

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "placed check: [llength $failures] failures"
  exit 1
}
puts "placed check: pass"
