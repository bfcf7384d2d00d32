# usage: tclsh scripts/handoff_sdc.tcl SDC...
# Each file is evaluated in an interpreter that knows only the SDC commands below, so a sourced file, a
# procedure of the flow or a variable fails at the command that uses it.
set commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
  current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  group_path list set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_resistance
  set_sense set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group
}
set forbidden {/opt/signoff at_mean_arrival}
set failures 0

proc result {name ok text} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc record {name args} {
  incr ::counts($name)
  return $name
}

if {![llength $argv]} {
  result sdc 0 "no constraint files named"
}
foreach file $argv {
  set name [file tail $file]
  if {![file readable $file]} {
    result $name 0 "missing file $file"
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel

  # names of the sign-off installation, comments included
  set problems {}
  foreach word $forbidden {
    set line 1
    foreach row [split $text "\n"] {
      if {[string first $word $row] >= 0} {
        lappend problems "line $line names $word"
      }
      incr line
    }
  }

  # commands
  set sandbox [interp create -safe]
  foreach command [$sandbox eval {info commands}] {
    $sandbox hide $command
  }
  foreach command $commands {
    interp alias $sandbox $command {} record $command
  }
  array unset ::counts
  set pending ""
  set first 0
  set line 0
  foreach row [split $text "\n"] {
    incr line
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $row]} {
      continue
    }
    if {$pending eq ""} {
      set first $line
    }
    append pending $row "\n"
    if {![info complete $pending]} {
      continue
    }
    if {[catch {$sandbox eval $pending} message]} {
      lappend problems "line $first: $message"
    }
    set pending ""
  }
  if {$pending ne ""} {
    lappend problems "line $first: command not complete at the end of the file"
  }
  interp delete $sandbox

  if {![info exists ::counts(create_clock)]} {
    lappend problems "no create_clock"
  }
  set total 0
  foreach command [array names ::counts] {
    incr total $::counts($command)
  }
  result $name [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first [join [lrange $problems 0 2] {; }]" :
      "$total SDC commands, nothing outside the file"}]
}
exit [expr {$failures > 0}]
