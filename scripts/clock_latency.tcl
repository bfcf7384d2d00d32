# environment: LATENCY_CORNER, LATENCY_LIBS (that corner's cells, memories and lane view),
# LATENCY_NETLIST, LATENCY_SPEF, LATENCY_SDC (the hand-off's func constraints) and LATENCY_REPORT
set corner $::env(LATENCY_CORNER)
foreach file [concat $::env(LATENCY_LIBS) $::env(LATENCY_NETLIST) $::env(LATENCY_SPEF) $::env(LATENCY_SDC)] {
  if {![file readable $file]} {
    puts "FAIL latency/$corner missing input $file"
    exit 1
  }
}
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LATENCY_NETLIST)
if {![link_design -no_black_boxes bdm_top]} {
  puts "FAIL latency/$corner a cell of the netlist is in no library"
  exit 1
}
read_spef $::env(LATENCY_SPEF)
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    puts "FAIL latency/$::corner no rising clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# registers next to the functional ports; the scan ports reach the ends of the chains only
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin direction] ne "input"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# arrival groups: the lane clock pins, the memories, the port registers and the other registers
set channel [open $::env(LATENCY_REPORT) w]
puts $channel [format "%-6s %-18s %6s %8s %8s %8s" clock sinks count min mean max]
set failures 0
foreach clock {clk pclk tck} {
  set groups [dict create lane_pins {} memories {} port_registers {} registers {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set master [get_property [get_property $cell liberty_cell] name]
    if {$master eq "bdm_lane"} {
      set group lane_pins
    } elseif {[string match RM_IHPSG13_* $master]} {
      set group memories
    } elseif {[dict exists $port_registers $name]} {
      set group port_registers
    } else {
      set group registers
    }
    dict lappend groups $group [arrival $pin]
  }
  foreach group {lane_pins memories port_registers registers} {
    set values [dict get $groups $group]
    if {![llength $values]} {
      continue
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts $channel [format "%-6s %-18s %6d %8.3f %8.3f %8.3f" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  if {![llength [dict get $groups registers]] && ![llength [dict get $groups port_registers]]} {
    puts "FAIL latency/$corner/$clock no register of this clock"
    incr failures
  }
}
close $channel
puts "latency $corner: arrivals in ns from the clock pin, late derate in, in $::env(LATENCY_REPORT)"
exit [expr {$failures ? 1 : 0}]
