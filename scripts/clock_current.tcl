# environment: CLOCK_LEVEL, CLOCK_ODB, CLOCK_LIBS (slow corner, the lane's view at the top), CLOCK_SPEF
# (extracted at the slow corner), CLOCK_SDC, CLOCK_REPORT, and the IR session's CORE_PERIOD and IR_VOLTS
set level $::env(CLOCK_LEVEL)

proc give_up {text} {
  puts "FAIL em/$::level/clocks $text"
  exit 1
}

foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  give_up "parasitics not read: $message"
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# clock-tree nets
# every net with a pin in the clock network, from the clock ports to the register and memory clock
# pins, gated branches included
set names {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set names [get_full_name $net] 1
  }
}
if {![dict size $names]} {
  give_up "no net in the clock network"
}

# capacitance and narrowest segment of each
set channel [open $::env(CLOCK_REPORT) w]
puts $channel "supply $::env(IR_VOLTS)"
puts $channel "period $::env(CORE_PERIOD)"
set corner [sta::cmd_corner]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name [lsort [dict keys $names]] {
  set capacitance [[get_nets $name] capacitance $corner max]
  set net [$block findNet $name]
  set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
  set narrowest {}
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shapes isPatch]} {
        continue
      }
      set width [expr {min([$shape getDX], [$shape getDY])}]
      if {![llength $narrowest] || $width < [lindex $narrowest 0]} {
        set narrowest [list $width [[$shape getTechLayer] getName] \
          [expr {([$shape xMin] + [$shape xMax]) / 2.0}] [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]
      }
    }
  }
  if {![llength $narrowest]} {
    puts $channel [format "unrouted %s %.6e" $name $capacitance]
    continue
  }
  lassign $narrowest width layer x y
  puts $channel [format "clock %s %.6e %s %.3f %.3f %.3f" $name $capacitance $layer [expr {$width / $dbu}] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $channel
puts "note  em/$level/clocks [dict size $names] clock-tree nets written to $::env(CLOCK_REPORT)"
