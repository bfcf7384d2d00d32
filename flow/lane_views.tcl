# lane abstract for the top: one corner a session
# environment: VIEW_ODB, VIEW_CORNER, VIEW_LIBS (that corner), VIEW_DIR
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc [file dirname [info script]]/bdm_lane.view.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bdm_lane_$corner -cell_name bdm_lane $::env(VIEW_DIR)/bdm_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bdm_lane.lef
}
