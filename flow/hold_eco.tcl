source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# extracted parasitics of each corner, then the flow constraints
# the constraints are read after the parasitics, as sign-off reads them, so that the port delays refer
# to the routed tree's mean arrival and not to the one that the route stage wrote out.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(HOLD_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(HOLD_FLOW_SDC)
set_propagated_clock [all_clocks]
puts "hold stage: before repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -min -digits 3

# cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# reset tree
# The lane's rst_n reaches about 2,200 registers through a tree of up to 13 buffers, most of them
# buf_1 and buf_2 at a fanout of up to 8, and its recovery paths were the lane's worst at 6.666 ns.
# Setup repair stops short of them, so every buf_1 and buf_2 of that tree takes the cell that
# RESET_TREE_CELL names, and the rows are legalized before the repair. This runs ahead of the port
# buffers' hold below, because holding a port buffer also holds the buffer tree behind it.
if {[env_var_exists_and_non_empty RESET_TREE_CELL]} {
  set reset_nets [list [[$block findBTerm rst_n] getNet]]
  set reset_swapped 0
  set reset_buffers 0
  while {[llength $reset_nets] > 0} {
    set next_nets {}
    foreach net $reset_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
          continue
        }
        incr reset_buffers
        if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
          replace_cell $inst $::env(RESET_TREE_CELL)
          incr reset_swapped
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set reset_nets $next_nets
  }
  puts "hold stage: reset tree, $reset_swapped of $reset_buffers buffers take $::env(RESET_TREE_CELL)"
  report_worst_slack -max -digits 3
}

# port buffers
# sign-off wants a buffer between every port and the logic, and the repairs below may take one out
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# setup repair
# the estimates of the earlier stages missed long data wires by up to 0.5 ns in a gated lane, so the
# last setup misses are mended here on the extracted wires too. Row fill placed before routing is taken
# out first and put back ahead of the router.
remove_fillers
if {[env_var_exists_and_non_empty RESET_TREE_CELL]} {
  log_cmd detailed_placement
}
global_route -start_incremental

# repeaters at the outputs of hardened blocks
# A block's timing view gives its output's delay and transition for the whole net as one load. On a
# long wire the view and the block's own netlist then give the far end different transitions, and the
# setup and hold times of the register there differ with them: on one lane output with 1.15 mm of wire
# straight to a port register, by 21 and 22 ps, over the lane boundary's 20 ps between the view and
# flat timing. Where BLOCK_OUTPUT_WIRE is set, each block output net routed longer than that many
# microns gets a buffer of BLOCK_OUTPUT_BUFFER beside the block's pin, so that the view sees a short
# wire, and the buffer drives the rest. The buffers are held, so that the repairs below keep them.
# The row fill is out by now, and the nets count as changed for the router.
if {[env_var_exists_and_non_empty BLOCK_OUTPUT_WIRE]} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(BLOCK_OUTPUT_WIRE) * $dbu}]
  set step [expr {5 * $dbu}]
  set repeaters {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL" || [odb::dbWire_getLength $wire] <= $limit} {
        continue
      }
      # beside the pin, just outside the block's nearest edge
      lassign [$iterm getAvgXY] - x y
      set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
                      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] - bx by
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set buffer [insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $::env(BLOCK_OUTPUT_BUFFER) \
        -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] -buffer_name block_output]
      lappend repeaters [get_full_name $buffer]
    }
  }
  foreach name $repeaters {
    [$block findInst $name] setDoNotTouch 1
  }
  puts "hold stage: [llength $repeaters] block outputs routed over $::env(BLOCK_OUTPUT_WIRE) um take a $::env(BLOCK_OUTPUT_BUFFER) beside the pin"
  log_cmd detailed_placement
  report_worst_slack -max -digits 3
}

# setup repair on the extracted wires
log_cmd repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN) -verbose

# last setup paths
# The repair above stops where it judges more area not worth the slack, and the lane's last paths then
# keep too little for the fill's coupling. Where SETUP_SIZE_SLACK is set, each single-drive gate on the
# paths under that slack (a path for each of up to 40 endpoints) takes the double-drive cell of the
# same function.
if {[env_var_exists_and_non_empty SETUP_SIZE_SLACK]} {
  set sized [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_SIZE_SLACK)]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(sg13g2_[a-z0-9]+)_1$} $master -> function]} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {[string match sg13g2_*df* $master] || [$inst isDoNotTouch] || [dict exists $sized [get_full_name $cell]]} {
        continue
      }
      if {[llength [get_lib_cells -quiet */${function}_2]] == 0} {
        continue
      }
      replace_cell [get_full_name $cell] ${function}_2
      dict set sized [get_full_name $cell] $master
    }
  }
  puts "hold stage: [dict size $sized] gates on [llength $paths] paths under $::env(SETUP_SIZE_SLACK) ns take double drive"
  log_cmd detailed_placement
  report_worst_slack -max -digits 3
}

# hold repair
# the margin is added to the clocks' hold uncertainty (0.05 ns in the flow constraints), and the repair
# aims just under zero, because a positive -hold_margin also pads ends that already meet hold.
set hold_uncertainty 0.05
foreach clock [all_clocks] {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(HOLD_ECO_MARGIN)}] $clock
}
log_cmd repair_timing -hold -hold_margin -0.001 -verbose
log_cmd detailed_placement
check_placement -verbose
foreach clock [all_clocks] {
  set_clock_uncertainty -hold $hold_uncertainty $clock
}

# wires of the nets whose pins were added, resized or moved
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name]} {
    if {[dict get $routed $name] eq $now} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold stage: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

# row fill again, ahead of the router
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
global_route -end_incremental

# detailed routing of the touched nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_hold_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
set passes 0
while {[check_antennas] && $passes < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr passes
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_hold_antennas.log
if {![design_is_routed]} {
  error "hold stage: unrouted nets"
}

# slack as this stage sees it, extracted wires on old nets and estimates on new ones, for comparison
# with sign-off
puts "hold stage: after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
set report [open $::env(REPORTS_DIR)/5_2_hold_slack.txt w]
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.2] {
  puts $report [format "%s %.4f" [sta::get_full_name [sta::get_property $path_end endpoint]] [sta::get_property $path_end slack]]
}
close $report
report_design_area
write_db $::env(RESULTS_DIR)/5_2_hold.odb
