# environment: VIEW_ODB, VIEW_DIR, VIEW_CORNER and VIEW_LIBS (that corner alone), and either VIEW_SPEF
# for the timing view of a routed lane (a placed lane's takes estimated wires), or VIEW_MODE and
# VIEW_GRADE for the constraints of one mode at that corner and speed grade, with CORE_PERIOD set to the
# grade's period, which read VIEW_DIR/bdm_lane_CORNER.spef
set dir $::env(VIEW_DIR)

# constraints of one mode at one corner and grade
# the port delays refer to the register nearest the routed tree's mean arrival. Sign-off times one corner
# a session, and so picks that register at each corner on its own; with the three corners loaded at once
# one register had to serve all three, and the written constraints then timed some paths up to 9 ps apart
# from sign-off. So each mode's constraints are written once a corner, in a session of that corner alone,
# with the register named.
if {[info exists ::env(VIEW_MODE)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_ODB)
  read_spef $dir/bdm_lane_$::env(VIEW_CORNER).spef
  set ::clock_tree_built 1
  read_sdc [file dirname [info script]]/bdm_lane.$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  set file $dir/bdm_lane.$::env(VIEW_MODE).$::env(VIEW_CORNER).$::env(VIEW_GRADE).sdc
  write_sdc $file

  # each driving cell is written with the name of its library; the name is left out, as in the flow's
  # own constraints, so that the cell is found in whatever copy of the corner's library is loaded.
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
# the top derates the view's delay arcs as it does its own cells, but takes a check arc as written, so the
# lane's clock latency and input wiring inside a setup or hold time would go underated. The view takes
# its delay arcs from a model written without derates and its checks from one written with the mode
# constraints' 5%.
write_timing_model -library_name bdm_lane_$corner -cell_name bdm_lane $dir/bdm_lane_$corner.delays.lib
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
write_timing_model -library_name bdm_lane_$corner -cell_name bdm_lane $dir/bdm_lane_$corner.checks.lib
puts [exec tclsh [file dirname [info script]]/../scripts/merge_view_checks.tcl \
  $dir/bdm_lane_$corner.delays.lib $dir/bdm_lane_$corner.checks.lib $dir/bdm_lane_$corner.lib]

# abstract and netlist, once
if {$corner eq "slow"} {
  # a whole-layer blockage would cover the south-edge pins, so a narrow band inside the outline keeps its
  # detail. The top may draw only in that band, which holds every pin (at most 1 um deep), and the fill
  # keeps back from the outline by the band and the kit's fill-to-metal spacing.
  set fill_rules [open [file dirname [info script]]/metal_fill.json]
  set text [read $fill_rules]
  close $fill_rules
  if {![regexp {"outline_band":\s*([0-9.]+)} $text -> band]} {
    error "no outline_band in metal_fill.json"
  }
  write_abstract_lef -edge_detail $band $dir/bdm_lane.lef
  if {$routed} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $dir/bdm_lane.v
  }
}
