# environment: VIEW_ODB, VIEW_DIR, VIEW_LIBS, and VIEW_CORNER with VIEW_RULES for parasitics and the
# timing view, or VIEW_MODE for the constraints of one mode
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set dir $::env(VIEW_DIR)

# constraints of one mode
# the port delays follow the routed tree, so the reference register is resolved here, on the slow
# corner's parasitics, and written out.
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $dir/bdm_top_slow.spef
  set ::clock_tree_built 1
  read_sdc [file dirname [info script]]/bdm_top.$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc $dir/bdm_top.$::env(VIEW_MODE).sdc
  exit
}

# parasitics of one corner
# the kit's extraction rules are nominal. The slow and fast corners take the capacitance spread of its
# other rule sets (1.12 and 0.88), written into the unit line of each corner's SPEF.
set corner $::env(VIEW_CORNER)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $dir/bdm_top_$corner.nominal.spef
set channel [open $dir/bdm_top_$corner.nominal.spef]
set text [read $channel]
close $channel
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "no capacitance unit line in the extracted SPEF"
}
set channel [open $dir/bdm_top_$corner.spef w]
puts -nonewline $channel $text
close $channel
file delete $dir/bdm_top_$corner.nominal.spef

# timing view of this corner alone
read_sdc [file dirname [info script]]/bdm_top.func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name bdm_top_$corner -cell_name bdm_top $dir/bdm_top_$corner.lib

# netlist and abstract, once
if {$corner eq "slow"} {
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $dir/bdm_top.v
  write_abstract_lef -edge_detail 10 $dir/bdm_top.lef
}
