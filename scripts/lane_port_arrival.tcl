# environment: ARRIVAL_ODB, ARRIVAL_LIBS (slow corner), ARRIVAL_SDC (the views' clock), ARRIVAL_TRANSITION
# (ns at the clk pin), ARRIVAL_FILE, and ARRIVAL_SPEF for a routed lane or PLATFORM_DIR for a placed one
source [file dirname [info script]]/port_registers.tcl
set routed [info exists ::env(ARRIVAL_SPEF)]
set inputs [concat $::env(ARRIVAL_LIBS) $::env(ARRIVAL_ODB) $::env(ARRIVAL_SDC)]
if {$routed} {
  lappend inputs $::env(ARRIVAL_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL port_arrival missing input $file"
    exit 1
  }
}
if {![string is double -strict $::env(ARRIVAL_TRANSITION)]} {
  puts "FAIL port_arrival clock transition '$::env(ARRIVAL_TRANSITION)' is no number"
  exit 1
}

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)
read_sdc $::env(ARRIVAL_SDC)
set block [ord::get_db_block]

# clock edge and parasitics
# the top drives the lane pin from a buffer beside it, so the edge is sharp. The placed lane has no tree,
# and its views take the clock as ideal, so its registers are clocked at the pin.
set_input_transition $::env(ARRIVAL_TRANSITION) [get_ports clk]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(ARRIVAL_SPEF)
  set source "[file tail $::env(ARRIVAL_ODB)] with [file tail $::env(ARRIVAL_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  set source "[file tail $::env(ARRIVAL_ODB)] with estimated parasitics, ideal clock"
}

# midpoint of the early and late rising arrival, in ns
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    puts "FAIL port_arrival no rising clk arrival at $pin"
    exit 1
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# port registers against the rest
set ports [port_registers]
if {![dict size $ports]} {
  puts "FAIL port_arrival no register drives or captures a lane port"
  exit 1
}
set port_times {}
set gated_times {}
set other_times {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || [clock_gate $inst]} {
    continue
  }
  set time [arrival [get_full_name $pin]]
  if {[dict exists $ports $name]} {
    lappend port_times $time
  } elseif {[lsearch -index 1 [clock_path [$inst findITerm [lindex [split [get_full_name $pin] /] end]]] sg13g2_*lgcp_*] >= 0} {
    lappend gated_times $time
  } else {
    lappend other_times $time
  }
}
if {[llength $port_times] != [dict size $ports]} {
  puts "FAIL port_arrival [dict size $ports] port registers, [llength $port_times] of them clocked by clk"
  exit 1
}
set port_mean [mean $port_times]

# clock gates, for the record
foreach inst [$block getInsts] {
  if {[clock_gate $inst]} {
    set levels [llength [clock_path [$inst findITerm CLK]]]
    puts [format "clock gate %s: %d cells below clk, clock at %.3f ns" [$inst getName] $levels [arrival [$inst getName]/CLK]]
  }
}
foreach {group times} [list port $port_times gated $gated_times other $other_times] {
  if {[llength $times]} {
    puts [format "%-6s registers: %4d, arrival %.3f to %.3f ns, mean %.3f ns" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
}

set channel [open $::env(ARRIVAL_FILE) w]
puts $channel [format "arrival_ns %.4f" $port_mean]
puts $channel [format "transition_ns %.4f" $::env(ARRIVAL_TRANSITION)]
puts $channel "registers [llength $port_times]"
puts $channel "corner slow"
puts $channel "source $source"
close $channel
puts [format "PASS port_arrival %.3f ns mean slow-corner clock arrival at %d port registers, clk transition %.3f ns" \
  $port_mean [llength $port_times] $::env(ARRIVAL_TRANSITION)]
