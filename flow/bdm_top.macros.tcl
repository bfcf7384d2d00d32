set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc size_of {inst dbu} {
  list [expr {[[$inst getMaster] getWidth] / double($dbu)}] [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# lanes
# four lanes in a row along the north edge, lane 0 at the west end, 20 um inside the die edges and
# 30 um apart. All stand in R0, so that their pins face the south region.
set lanes [macros_of $block bdm_lane]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
set margin 20.0
set channel 30.0
lassign [size_of [lindex $lanes 0] $dbu] lane_width lane_height
set lane_y [snap [expr {$die_uy - $margin - $lane_height - $core_ly}] 3.78]
set lane_y [expr {$core_ly + $lane_y}]
set x [snap $margin 0.48]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
  set x [snap_down [expr {$x + $lane_width + $channel}] 0.48]
}

# burst plan
# near the west end of the south region, flush with the south core edge in MX so that its pins face
# north to the scheduler. The first 200 um stay free for the clock and reset entry at the corner.
set plans [macros_of $block RM_IHPSG13_1P_256x32_*]
if {[llength $plans] != 1} {
  error "expected one burst plan macro, found [llength $plans]"
}
place_macro -macro_name [[lindex $plans 0] getName] -location [list [snap 200.0 0.48] $core_ly] -orientation MX -exact

# statistics banks
# toward the east end beside the stream output, flush with the south core edge in MX, bank 0 to the
# west. 100 um are left at the east edge for the stream port and 60 um between the banks.
set banks [macros_of $block RM_IHPSG13_1P_256x64_*]
if {[llength $banks] != 2} {
  error "expected two statistics bank macros, found [llength $banks]"
}
lassign [size_of [lindex $banks 0] $dbu] bank_width bank_height
set x [snap [expr {$core_ux - 100.0 - 2 * $bank_width - 60.0}] 0.48]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $core_ly] -orientation MX -exact
  set x [snap [expr {$x + $bank_width + 60.0}] 0.48]
}

# keep-outs
# the lane row with its channels and margins stays free of cells, and a 10 um ring round each SRAM.
set halo 10.0
set first [[lindex $lanes 0] getBBox]
odb::dbBlockage_create $block [$core xMin] [expr {[$first yMin] - int($halo * $dbu)}] [$core xMax] [$core yMax]
foreach inst [concat $plans $banks] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - int($halo * $dbu), [$core xMin])}] \
    [expr {max([$box yMin] - int($halo * $dbu), [$core yMin])}] \
    [expr {min([$box xMax] + int($halo * $dbu), [$core xMax])}] \
    [expr {min([$box yMax] + int($halo * $dbu), [$core yMax])}]
}
