set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the early and late arrival of the clock's rising edge at a pin, in ns.
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no $clock arrival at $pin in the $corner corner"
  }
  expr {($early + $late) / 2}
}

# Mean slow-corner arrival at the registers of a clock whose names match, or don't match, pattern. The
# lanes' clock pins are left out, because their registers lie behind them.
proc register_arrival {clock pattern matching} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name] || [string match $pattern $name] != $matching} {
      continue
    }
    set total [expr {$total + [clock_arrival $name slow $clock]}]
    incr count
  }
  expr {$total / $count}
}

# Delay cells, then buffers, go in ahead of a root buffer until its registers reach the target within 50 ps.
proc delay_root {root offset target {clock clk}} {
  set block [ord::get_db_block]
  set location [[$block findInst $root] getLocation]
  set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$target - [clock_arrival $root/A slow $clock] - $offset}]
    if {$gap < 0.05} {
      break
    }
    set cell [expr {$gap > 0.7 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $root/A] -location $location \
      -buffer_name ${root}_delay_$step -net_name ${root}_delay_$step
    set_dont_touch [get_cells ${root}_delay_$step*]
    estimate_parasitics -placement
  }
  set_dont_touch [get_cells $root]
  puts [format "clock balance: %s at %.3f ns for %.3f ns, %d cells added" $root \
    [expr {$target - $gap}] $target $step]
}

# lane register arrival
# a lane's registers are clocked later than its pin by the tree inside it, which its timing view gives as
# min and max_clock_tree_path. The midpoint is taken, read at the table's sharpest edge, because the
# trunk's edge at the lane pins is sharper than the table's second point.
set view [open $::env(LANE_VIEWS)/bdm_lane_slow.lib]
set text [read $view]
close $view
set inside 0.0
set pattern {_clock_tree_path;.*?values\("([-0-9.e]+)[,"]}
foreach side {min max} {
  if {![regexp $side$pattern $text -> value]} {
    error "the lane's slow view gives no $side clock tree latency"
  }
  set inside [expr {$inside + $value / 2}]
}
set lanes {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend lanes [expr {[clock_arrival $lane/clk slow] + $inside}]
}
set lane_mean [expr {[tcl::mathop::+ {*}$lanes] / 4.0}]
puts [format "clock balance: lane pins %s ns, %.3f ns inside the lane" [lmap t $lanes {format %.3f $t}] $inside]

# core registers to the lanes
set core_offset [expr {[register_arrival clk - 0] - [clock_arrival clock_core_root/A slow]}]
delay_root clock_core_root $core_offset $lane_mean

# apb and test clocks
# both are delayed to the core registers, so that shift, which runs the three clocks from one source,
# holds across their crossings.
foreach clock {pclk tck} root {clock_apb_root clock_test_root} {
  set offset [expr {[register_arrival $clock - 0] - [clock_arrival $root/A slow $clock]}]
  delay_root $root $offset $lane_mean $clock
}
detailed_placement
estimate_parasitics -placement

# flow constraints
# placement ran on the functional constraints, which hold scan_en and scan_in at 0. The flow constraints
# leave them free from here on, so that the shift paths get hold repair, and their port budgets now count
# from the registers' mean clock arrival.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# scan port buffers
# the placer's port buffering skips inputs under case analysis, so scan_en and scan_in get theirs here,
# at the port, and so does trst_n, which it also left bare. The repair below then grows the scan_en tree
# from its buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports [list scan_en trst_n]
for {set n 0} {$n < 20} {incr n} {
  lappend ports "scan_in\[$n\]"
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 5.0}]
  set name [string map {[ _ ] ""} $port]_port
  insert_buffer -buffer_cell [expr {$port eq "scan_en" ? "sg13g2_buf_8" : "sg13g2_buf_2"}] \
    -net [[$bterm getNet] getName] -location [list $x $y] -buffer_name $name -net_name $name
}

# the later repairs took the trst_n buffer out again and hung the tap reset synchronizer on the bare port
set_dont_touch [get_cells trst_n_port*]
estimate_parasitics -placement

# repair against the balanced tree
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_latency -digits 3
