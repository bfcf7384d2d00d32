# setup endpoints under a slack threshold, grouped by unit and by cause, in one session of one mode and one corner
# environment: GROUP_LIBS (that corner's cells and memories, and for a top its lane view unless flat),
# GROUP_SDC, GROUP_OUT (report file), GROUP_THRESHOLD (ns, endpoints below it are listed), and either
# GROUP_ODB with GROUP_SPEF (one level) or GROUP_TOP_NETLIST, GROUP_LANE_NETLIST, GROUP_TOP_SPEF and
# GROUP_LANE_SPEF (flat, the four lanes from one netlist and one extraction)
#
# cause of a path, in this order:
#   clock  the endpoint is a clock gate's enable, or the capture clock reaches its pin more than 0.25 ns
#          before the launch clock reaches the start
#   wire   wire delay is over a quarter of the data path, a pin on it switches slower than 0.45 ns, or
#          buffers and inverters take over half of its cell delay (distance and fan-out, as on a reset)
#   logic  the rest: the time goes in the logic cells, counted as logic levels
set threshold $::env(GROUP_THRESHOLD)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(GROUP_ODB)]} {
  read_db $::env(GROUP_ODB)
  if {[catch {read_spef $::env(GROUP_SPEF)} message]} {
    puts "FAIL groups: parasitics not read: $message"
    exit 1
  }
} else {
  read_verilog $::env(GROUP_TOP_NETLIST)
  read_verilog $::env(GROUP_LANE_NETLIST)
  if {![link_design -no_black_boxes bdm_top]} {
    puts "FAIL groups: a cell of the netlists is in no library"
    exit 1
  }
  if {[catch {read_spef $::env(GROUP_TOP_SPEF)} message]} {
    puts "FAIL groups: top parasitics not read: $message"
    exit 1
  }
  foreach lane $lanes {
    if {[catch {read_spef -path $lane $::env(GROUP_LANE_SPEF)} message]} {
      puts "FAIL groups: lane parasitics not read for $lane: $message"
      exit 1
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]

# unit: the lane copy (flat only) and the first two levels of the register's name
proc unit_of {pin} {
  set name [get_full_name $pin]
  set prefix ""
  if {[regexp {^(u_lane[0-3])/(.*)$} $name -> lane rest]} {
    set prefix "lane/"
    set name $rest
  }
  if {![regexp {/} $name]} {
    return "${prefix}(port)"
  }
  set cell [lindex [split $name /] 0]
  set parts [split $cell .]
  set kept {}
  foreach part [lrange $parts 0 1] {
    if {![string match u_* $part]} {
      break
    }
    lappend kept [regsub {\[.*$} $part {}]
  }
  if {![llength $kept]} {
    return "${prefix}(own registers)"
  }
  return "${prefix}[join $kept .]"
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects [$pin instance]] {
    if {[get_property $candidate direction] eq "input" && [sta::is_clock $candidate]} {
      return $candidate
    }
  }
  return ""
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
# the paths are read out first, pins and arrivals: a pin query after them can start a new search that
# frees the path objects
set collected {}
foreach path $paths {
  set trace {}
  foreach point [get_property $path points] {
    lappend trace [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend collected [list [get_property $path slack] [get_property $path startpoint] \
    [get_property $path endpoint] $trace]
}

set groups [dict create]
set rows {}
foreach entry $collected {
  lassign $entry slack start end trace
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set first [lindex $trace 0 1]
  set last [lindex $trace end 1]
  set cell_delay 0.0
  set wire_delay 0.0
  set buffer_delay 0.0
  set levels 0
  set worst_slew 0.0
  set previous ""
  foreach point $trace {
    lassign $point pin arrival
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
    }
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delta [expr {$arrival - $previous_arrival}]
      if {![get_property $previous_pin is_port] && ![get_property $pin is_port] &&
          [$previous_pin instance] eq [$pin instance]} {
        set cell_delay [expr {$cell_delay + $delta}]
        incr levels
        if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_property [$pin instance] liberty_cell] name]]} {
          set buffer_delay [expr {$buffer_delay + $delta}]
        }
      } else {
        set wire_delay [expr {$wire_delay + $delta}]
      }
    }
    set previous [list $pin $arrival]
  }
  set launch_pin [clock_pin_of $start]
  set launch [expr {$launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_max_rise]}]
  set capture_pin [clock_pin_of $end]
  set capture [expr {$capture_pin eq "" ? 0.0 : [get_property $capture_pin arrival_max_rise]}]
  set gate 0
  if {![get_property $end is_port]} {
    set gate [string match *lgcp* [get_property [get_property [$end instance] liberty_cell] name]]
  }
  set data [expr {$last - $first}]
  if {$gate || ($launch_pin ne "" && $capture_pin ne "" && $launch - $capture > 0.25)} {
    set cause clock
  } elseif {($data > 0 && $wire_delay > 0.25 * $data) || $worst_slew > 0.45 ||
            $buffer_delay > 0.5 * $cell_delay} {
    set cause wire
  } else {
    set cause logic
  }
  set unit [unit_of $end]
  set key "$unit $cause"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $start_name $end_name $levels $cell_delay $wire_delay $worst_slew $launch $capture]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  lappend rows [format "%8.3f %-6s %-28s %3d %6.3f %6.3f %6.3f %6.3f %6.3f %s -> %s" $slack $cause $unit $levels \
    $cell_delay $wire_delay $worst_slew $launch $capture $start_name $end_name]
}

set channel [open $::env(GROUP_OUT) w]
puts $channel "setup endpoints under $threshold ns: [llength $paths]"
puts $channel "groups (unit, cause): endpoints, worst slack, worst path with its logic levels, cell and wire delay,"
puts $channel "worst slew on the path, launch and capture clock arrival (ns)"
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count slack start end levels cells wires slew launch capture
  puts $channel [format "%-36s %5d %8.3f  %s -> %s  levels %d cells %.3f wire %.3f slew %.3f clocks %.3f/%.3f" \
    $key $count $slack $start $end $levels $cells $wires $slew $launch $capture]
}
puts $channel ""
puts $channel "endpoints: slack cause unit levels cells wire slew launch capture start -> end"
foreach row $rows {
  puts $channel $row
}
close $channel
puts "groups: [llength $paths] endpoints under $threshold ns in [dict size $groups] groups, $::env(GROUP_OUT)"
