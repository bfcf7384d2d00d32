# environment: HOLD_LEVEL, HOLD_ODB, HOLD_LIBS (one corner), HOLD_SDC, and optionally HOLD_AREA_LIMIT and
# CELL_AREA_LIMIT in um2
# a hold buffer is a delay cell, or any cell that the hold repair named hold*. One database serves
# every mode, so the figure holds for all of them.
set level $::env(HOLD_LEVEL)
foreach file [concat $::env(HOLD_ODB) $::env(HOLD_SDC) $::env(HOLD_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL hold_buffers/$level missing input $file"
    exit 1
  }
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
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

# classes
source [file join [file dirname [info script]] hold_classes.tcl]
set classified [tcl::mathop::+ {*}[lmap class $class_order {set class_count($class)}]]
if {$classified != $hold_count} {
  puts "FAIL hold_buffers/$level $classified of $hold_count hold buffers classified"
  exit 1
}

# share of the cell area, and the level's own area limits
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < 10.0}]
set limits "under 10%"
if {[info exists ::env(HOLD_AREA_LIMIT)] && $::env(HOLD_AREA_LIMIT) ne ""} {
  set ok [expr {$ok && $hold_area <= $::env(HOLD_AREA_LIMIT)}]
  append limits ", hold buffers at most $::env(HOLD_AREA_LIMIT) um2"
}
if {[info exists ::env(CELL_AREA_LIMIT)] && $::env(CELL_AREA_LIMIT) ne ""} {
  set ok [expr {$ok && $cell_area <= $::env(CELL_AREA_LIMIT)}]
  append limits ", cells at most $::env(CELL_AREA_LIMIT) um2"
}
puts [format "%-5s %-28s %.2f%% of %.0f um2 of standard cells, %d hold buffers of %.0f um2 (limit %s)" \
  [expr {$ok ? "PASS" : "FAIL"}] hold_buffers/$level $share $cell_area $hold_count $hold_area $limits]
exit [expr {$ok ? 0 : 1}]
