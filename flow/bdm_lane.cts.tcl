# constraints on the built tree
# placement ran on the functional constraints, which hold scan_en at 0. The flow constraints leave it
# free from here on, and their port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(LANE_FLOW_SDC)

# tree cells whose nets must go round a histogram bank
source [file join [file dirname [info script]] clock_detours.tcl]
size_clock_detours 10.0
size_clock_edges 0.19

# repair on the tree
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# port buffers at the pins
# they move once the tree is built and repaired. Moved after global placement, they made the port paths
# late enough that the tree builder skewed the clock for them (0.40 ns of skew against 0.14 ns), and the
# repair on the tree places cells again, which took them back towards their loads. The repairs at
# global routing and after routing mend the paths that the move slows.
source [file join [file dirname [info script]] port_buffers.tcl]

# area recovery
# the lane's area limit leaves little over release 1.1 for the spares' clock and scan wiring, so slack
# beyond the margin is given back as smaller cells. The estimates here run about 0.3 ns ahead of the
# extracted wires, and the repair after routing mends what falls under 0.2 ns there.
repair_timing -recover_power 100 -setup_margin 0.35
detailed_placement
check_placement -verbose

# report
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
