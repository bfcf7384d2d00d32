# placed timing at the slow corner, ideal clocks
# environment: REPORT_ODB, REPORT_SDC, REPORT_LIBS (slow corner), REPORT_DIR
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_worst_slack -max -digits 3 > $out/placed_wns.txt
report_tns -digits 3 >> $out/placed_wns.txt
report_worst_slack -min -digits 3 >> $out/placed_wns.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $out/placed_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_drv.txt
