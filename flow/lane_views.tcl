# environment: VIEW_ODB, VIEW_CORNER, VIEW_LIBS (that corner alone), VIEW_DIR, and VIEW_RULES for a routed lane
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc [file dirname [info script]]/bdm_lane.view.sdc
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)

# parasitics
# the kit's extraction rules are nominal. The slow and fast corners take the capacitance spread of its
# other rule sets (1.12 and 0.88), written into the unit line of each corner's SPEF.
if {[info exists ::env(VIEW_RULES)]} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $dir/bdm_lane_$corner.nominal.spef
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set channel [open $dir/bdm_lane_$corner.nominal.spef]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit line in the extracted SPEF"
  }
  set channel [open $dir/bdm_lane_$corner.spef w]
  puts -nonewline $channel $text
  close $channel
  file delete $dir/bdm_lane_$corner.nominal.spef
  read_spef $dir/bdm_lane_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# timing view
write_timing_model -library_name bdm_lane_$corner -cell_name bdm_lane $dir/bdm_lane_$corner.lib

# abstract and netlist, once
if {$corner eq "slow"} {
  # a whole-layer blockage would cover the south-edge pins, so the edge keeps its detail
  write_abstract_lef -edge_detail 10 $dir/bdm_lane.lef
  if {[info exists ::env(VIEW_RULES)]} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $dir/bdm_lane.v
  }
}
