# constraints on the built tree
# placement ran on the functional constraints, which hold scan_en at 0. The flow constraints leave it
# free from here on, and their port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(LANE_FLOW_SDC)

# repair on the tree
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# report
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
