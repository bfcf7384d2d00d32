# environment: IR_LEVEL, IR_ODB, IR_LIBS (typical corner), IR_SDC, IR_VOLTS, IR_LIMIT_PCT, IR_SCALE,
# IR_SOURCE_PITCH, IR_WORKLOAD and IR_MBIST (two SAIF files each, the run stopped at the start and at
# the end of its window), IR_SCOPES (the level's instances in the bench, one or more), IR_POWER_FILE
# (a lane writes its power there, and the top reads it) and IR_REPORT_DIR
source [file join [file dirname [info script]] ir_session.tcl]

# sources
foreach net {VDD VSS} {
  write_pin_sources $net $out/$net.sources
}

# static drop
# the grid is linear and its currents follow power, so each case is scaled to the larger of the two
# powers. The level's share holds at that power, which is the same as the factor times the share at
# the factor times the power.
foreach case {workload mbist} variable {IR_WORKLOAD IR_MBIST} {
  annotate $::env($variable) [dict get $powers $case scope]
  foreach lane $lanes {
    set_pdnsim_inst_power -inst $lane -power [dict get $lane_power $case]
  }
  set scale [expr {$larger / [dict get $powers $case total]}]
  foreach net {VDD VSS} {
    with_output_to_variable text [list analyze_power_grid -net $net -vsrc $out/$net.sources \
      -voltage_file $out/$net.$case.voltage.csv]
    if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $text -> drop] || ![regexp -line {^Total power\s*:\s*(\S+) W} $text -> grid_power]} {
      give_up ir/$level/$case/$net "unparsed grid report: $text"
    }
    if {abs($grid_power - [dict get $powers $case total]) > 0.02 * [dict get $powers $case total]} {
      give_up ir/$level/$case/$net [format "grid took %.2f mW, power report %.2f mW" \
        [expr {$grid_power * 1e3}] [expr {[dict get $powers $case total] * 1e3}]]
    }
    set percent [expr {100.0 * $drop * $scale / $volts}]
    set factor $::env(IR_SCALE)
    result ir/$level/$case/$net [expr {$percent <= $::env(IR_LIMIT_PCT)}] \
      [format "%.3f%% at %.2f mW, %.3f%% at the larger power %.2f mW (limit %.2f%%), %.3f%% at %s times it (limit %.2f%%)" \
        [expr {100.0 * $drop / $volts}] [expr {$grid_power * 1e3}] $percent [expr {$larger * 1e3}] $::env(IR_LIMIT_PCT) \
        [expr {$percent * $factor}] $factor [expr {$::env(IR_LIMIT_PCT) * $factor}]]
  }
}

puts "ir drop $level: $failures failed, the $binding case has the larger power"
exit [expr {$failures ? 1 : 0}]
