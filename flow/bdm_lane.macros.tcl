set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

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

# burst buffer
# flush with the north edge and centred, in R0 so that its pins face the tracker to the south.
set buffers [macros_of $block RM_IHPSG13_2P_256x32_*]
if {[llength $buffers] != 1} {
  error "expected one burst buffer macro, found [llength $buffers]"
}
set buffer [lindex $buffers 0]
set width [expr {[[$buffer getMaster] getWidth] / double($dbu)}]
set height [expr {[[$buffer getMaster] getHeight] / double($dbu)}]
set x [snap [expr {($core_lx + $core_ux - $width) / 2}] 0.48]
set y [snap [expr {$core_uy - $height}] 0.005]
place_macro -macro_name [$buffer getName] -location [list $x $y] -orientation R0 -exact

# histogram banks
# the two banks are stacked against the east edge with their pin edges facing each other across the
# histogram unit: bank 0 above in R0, bank 1 below in MX. The pair is centred at 60% of the core height,
# between the tracker and the dump ports.
set banks [macros_of $block RM_IHPSG13_1P_256x32_*]
if {[llength $banks] != 2} {
  error "expected two histogram bank macros, found [llength $banks]"
}
set channel 100.0
set width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set x [snap [expr {$core_ux - $width}] 0.48]
set middle [expr {$core_ly + 0.6 * ($core_uy - $core_ly)}]
set upper_y [snap [expr {$middle + $channel / 2}] 3.78]
set lower_y [snap [expr {$middle - $channel / 2 - $height}] 3.78]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $x $lower_y] -orientation MX -exact

# keep-outs
# a 10 um ring round each macro stays free of cells, so that its pins and the Metal5 straps over it
# can be reached.
set halo 10.0
foreach inst [concat $buffers $banks] {
  set box [$inst getBBox]
  set keep_out [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - int($halo * $dbu), [$core xMin])}] \
    [expr {max([$box yMin] - int($halo * $dbu), [$core yMin])}] \
    [expr {min([$box xMax] + int($halo * $dbu), [$core xMax])}] \
    [expr {min([$box yMax] + int($halo * $dbu), [$core yMax])}]]
}
