set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set middle [expr {round($width / 2 / 0.48) * 0.48}]

# clock at the middle of the south edge
place_pin -pin_name clk -layer Metal2 -location [list $middle 0] -pin_size {0.2 1.0}

# samples and window timing, west half
set west_end [expr {round(0.40 * $width)}]
set_io_pin_constraint -region bottom:10-$west_end -pin_names {smp_* win_*}

# configuration, reset, test and status, middle
set east_start [expr {round(0.60 * $width)}]
set_io_pin_constraint -region bottom:$west_end-$east_start -pin_names {rst_n cfg_* scan_* bist_* lane_idle lane_ready}

# records and dumps, east half
set east_end [expr {round($width - 10)}]
set_io_pin_constraint -region bottom:$east_start-$east_end -pin_names {rec_* dump_*}
