# environment: HOLD_LEVEL, HOLD_ODB
# a hold buffer is a delay cell, or any cell that the hold repair named hold*. One database serves
# every mode, so the figure holds for all of them.
set level $::env(HOLD_LEVEL)
if {![file readable $::env(HOLD_ODB)]} {
  puts "FAIL hold_buffers/$level missing database $::env(HOLD_ODB)"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* $name] || [string match sg13g2_fill* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match sg13g2_dlygate* $name] || [string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {!$cells} {
  puts "FAIL hold_buffers/$level no standard cells in $::env(HOLD_ODB)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < 10.0}]
puts [format "%-5s %-28s %.2f%% of %.0f um2 of standard cells, %d hold buffers of %.0f um2 (limit under 10%%)" \
  [expr {$ok ? "PASS" : "FAIL"}] hold_buffers/$level $share $cell_area $hold_count $hold_area]
exit [expr {$ok ? 0 : 1}]
