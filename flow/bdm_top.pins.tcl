set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

set lane_bottom 1e9
set plan_east 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "bdm_lane"} {
    set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  } elseif {[string match RM_IHPSG13_1P_256x32_* $master]} {
    set plan_east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}

# clock and reset at the southwest corner
# place_pin takes the pin's centre, so it stands half its length above the die edge.
place_pin -pin_name clk -layer Metal2 -location {30.24 0.5} -pin_size {0.2 1.0}
place_pin -pin_name rst_n -layer Metal2 -location {40.32 0.5} -pin_size {0.2 1.0}

# samples and frame sync, west edge at the height of the sample corridor
set corridor_low [expr {round($lane_bottom - 130)}]
set corridor_high [expr {round($lane_bottom - 12)}]
set_io_pin_constraint -region left:$corridor_low-$corridor_high -pin_names {sample_* frame_sync}

# stream, east edge beside the statistics banks
set_io_pin_constraint -region right:40-$corridor_high -pin_names {m_axis_*}

# apb, tap and scan, south edge in the western third, east of the burst plan
set south_low [expr {round($plan_east + 20)}]
set south_high [expr {round($width / 3)}]
set_io_pin_constraint -region bottom:$south_low-$south_high -pin_names {pclk presetn apb_* tck trst_n tms tdi tdo scan_*}
