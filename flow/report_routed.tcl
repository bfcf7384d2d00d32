# environment: REPORT_ODB, REPORT_SDC, REPORT_LIBS (one corner), REPORT_CORNER, REPORT_RULES, REPORT_DIR
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set out $::env(REPORT_DIR)/routed_$::env(REPORT_CORNER)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REPORT_RULES)
write_spef $out.spef
read_spef $out.spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3 > $out.txt
report_tns -digits 3 >> $out.txt
report_worst_slack -min -digits 3 >> $out.txt
report_clock_latency -digits 3 >> $out.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${out}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${out}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_drv.txt

# clock arrival at the lane pins, with the late derate
set channel [open $out.txt a]
foreach pin [get_pins u_lane*/clk] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    puts $channel "clock arrival [get_full_name $pin] $early $late"
  }
}
close $channel
