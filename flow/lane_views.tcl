# environment: VIEW_ODB, VIEW_DIR, and either VIEW_CORNER with VIEW_LIBS (that corner alone) and, for a
# routed lane, VIEW_SPEF for the timing view, or VIEW_MODE with VIEW_LIBS_slow, VIEW_LIBS_typ and
# VIEW_LIBS_fast for the constraints of one mode, which read VIEW_DIR/bdm_lane_CORNER.spef
set dir $::env(VIEW_DIR)

# constraints of one mode
# the port delays refer to the register nearest the tree's mean arrival. With all three corners loaded,
# that is the register nearest the mean at each of them, and it is named in the written constraints.
if {[info exists ::env(VIEW_MODE)]} {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(VIEW_ODB)
  foreach corner $corners {
    read_spef -corner $corner $dir/bdm_lane_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [file dirname [info script]]/bdm_lane.$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  set file $dir/bdm_lane.$::env(VIEW_MODE).sdc
  write_sdc $file

  # with several corners loaded, each driving cell is written with the slow corner's library, which a
  # session of another corner cannot find, so the library is left out.
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc [file dirname [info script]]/bdm_lane.view.sdc
set corner $::env(VIEW_CORNER)

# parasitics
set routed [info exists ::env(VIEW_SPEF)]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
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
  if {$routed} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $dir/bdm_lane.v
  }
}
