# environment: VIEW_ODB, VIEW_DIR, and either VIEW_CORNER with VIEW_LIBS (that corner alone) and VIEW_SPEF
# for the timing view, or VIEW_MODE with VIEW_LIBS_slow, VIEW_LIBS_typ and VIEW_LIBS_fast for the
# constraints of one mode, which read VIEW_DIR/bdm_top_CORNER.spef
set dir $::env(VIEW_DIR)

# constraints of one mode
# the port delays follow the routed tree and refer to the register nearest its mean arrival. With all
# three corners loaded, that is the register nearest the mean at each of them, and it is named in the
# written constraints.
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
    read_spef -corner $corner $dir/bdm_top_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [file dirname [info script]]/bdm_top.$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  set file $dir/bdm_top.$::env(VIEW_MODE).sdc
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
set corner $::env(VIEW_CORNER)
read_spef $::env(VIEW_SPEF)

# timing view of this corner alone
read_sdc [file dirname [info script]]/bdm_top.func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name bdm_top_$corner -cell_name bdm_top $dir/bdm_top_$corner.lib

# netlist and abstract, once
if {$corner eq "slow"} {
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $dir/bdm_top.v
  write_abstract_lef -edge_detail 10 $dir/bdm_top.lef
}
