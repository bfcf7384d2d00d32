source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_hold.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
write_db $::env(RESULTS_DIR)/5_3_fillcell_hold.odb
