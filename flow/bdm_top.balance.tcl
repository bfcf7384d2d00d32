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
# the lane's flow exports the mean clock arrival at its port registers, from its clk pin at a stated
# edge, so the top's side of the boundary meets the registers that face it. Gated registers deeper in
# the lane would move a midpoint of the whole tree.
set file $::env(LANE_VIEWS)/bdm_lane.port_arrival
set channel [open $file]
set text [read $channel]
close $channel
foreach key {arrival_ns transition_ns} {
  if {![regexp -line "^$key (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
    error "$file gives no $key"
  }
  set reference($key) $value
}
set lanes {}
set edges {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend lanes [expr {[clock_arrival $lane/clk slow] + $reference(arrival_ns)}]
  lappend edges [format %.3f [get_property [get_pins $lane/clk] slew_max_rise]]
}
set lane_mean [expr {[tcl::mathop::+ {*}$lanes] / 4.0}]
puts [format "clock balance: lane port-register arrival %.3f ns from %s, at a %.3f ns clk transition (%s ns at the lane pins)" \
  $reference(arrival_ns) $file $reference(transition_ns) $edges]
puts [format "clock balance: lane port registers at %s ns" [lmap t $lanes {format %.3f $t}]]

# clock gates near their root
# the tree builder takes a gate for a register and hangs it at a leaf, so that its registers come a gate
# and a second tree late. Each gate is moved up its own branch to the net of the same sense whose arrival,
# with the time behind the gate, comes nearest the root's ungated registers. Nets at the kit's fanout
# limit of 8 are passed over.
source [file dirname [info script]]/../scripts/port_registers.tcl
set block [ord::get_db_block]
set behind {}
set ungated {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[string match u_lane* $name] || [clock_gate $inst]} {
    continue
  }
  set cells [lmap step [clock_path [$inst findITerm [lindex [split $name /] end]]] {lindex $step 0}]
  set gates [lmap cell $cells {if {[clock_gate [$block findInst $cell]]} {set cell} else continue}]
  if {[llength $gates]} {
    set gate [lindex $gates end]
    dict lappend behind $gate [expr {[clock_arrival $name slow] - [clock_arrival $gate/CLK slow]}]
  } elseif {"clock_core_root" in $cells} {
    lappend ungated [clock_arrival $name slow]
  }
}
set moved {}
dict for {gate times} $behind {
  set delay [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
  set clock [[$block findInst $gate] findITerm CLK]
  set best [$clock getNet]
  set gap [expr {abs([clock_arrival $gate/CLK slow] + $delay - $target)}]
  set sense 0
  foreach step [clock_path $clock] {
    lassign $step cell master
    set inverter [string match sg13g2_inv* $master]
    set net [[[$block findInst $cell] findITerm [expr {$inverter ? "Y" : "X"}]] getNet]
    if {!$sense && [llength [$net getITerms]] <= 8} {
      set offset [expr {abs([clock_arrival $cell/[expr {$inverter ? "Y" : "X"}] slow] + $delay - $target)}]
      if {$offset < $gap} {
        set best $net
        set gap $offset
      }
    }
    if {$cell eq "clock_core_root"} {
      break
    }
    set sense [expr {$sense ^ $inverter}]
  }
  if {$best ne [$clock getNet]} {
    $clock disconnect
    $clock connect $best
    dict lappend moved [$best getName] $gate
  }
  puts [format "clock balance: gate %s on %s, %d registers %.3f ns behind it" $gate [$best getName] [llength $times] $delay]
}

# tree cells left without loads
# a leaf whose only loads were gates moved up their branches drives nothing, so it goes, and so does a
# cell above it that this leaves without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    puts "clock balance: [$inst getName] drives no load and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
    break
  }
}
puts "clock balance: $removed tree cells without loads removed"
estimate_parasitics -placement

# edges at the moved gates
# a gate moved up its branch hangs on a net of the upper tree, whose driver may stand far off: on one
# placement two such nets reached six gates 700 to 1,000 um from their drivers, and those gates' clock
# pins had 0.26 ns of transition at the slow corner, where the constraints allow 0.225 ns. Where the
# estimated edge at a moved gate passes 0.19 ns, the net's gates that stand more than 300 um from its
# driver get a repeater at their middle. Gates taken later so are balanced no worse than before: the
# root's delay below is set from the ungated registers.
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
dict for {name gates} $moved {
  set net [$block findNet $name]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [[$driver getInst] getLocation] dx dy
  set worst 0.0
  set far {}
  foreach gate $gates {
    set worst [expr {max($worst, [get_property [get_pins $gate/CLK] slew_max])}]
    lassign [[$block findInst $gate] getLocation] gx gy
    if {abs($gx - $dx) + abs($gy - $dy) > 300 * $dbu} {
      lappend far $gate
    }
  }
  if {$worst <= 0.19 || ![llength $far]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap gate $far {lindex [[$block findInst $gate] getLocation] 0}]] / [llength $far] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap gate $far {lindex [[$block findInst $gate] getLocation] 1}]] / [llength $far] / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap gate $far {get_pins $gate/CLK}] -location [list $x $y] \
    -buffer_name clock_gates_$repeaters -net_name clock_gates_$repeaters
  set_dont_touch [get_cells clock_gates_$repeaters*]
  puts [format "clock balance: %s had %.3f ns at a moved gate; repeater at %.1f %.1f for %d gates" $name $worst $x $y [llength $far]]
  incr repeaters
}
estimate_parasitics -placement

# long tree nets
# the tree builder can stand two inverters of the core tree side by side and leave the second one a
# long net: on one placement an inverter 23 um from its driver fed two inverters 405 and 780 um away,
# whose far input then had 0.238 ns of transition at the slow corner after routing (limit 0.225 ns).
# Such an inverter, the only load of its input net, is moved halfway from its driver to the middle of
# its loads, which splits the wire between its input and output nets.
set moved_drivers 0
foreach net [$block getNets] {
  if {![string match clknet_*_clock_core_root_net [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set farthest 0
  foreach load $loads {
    lassign [$load getLocation] lx ly
    set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
  }
  set input [[$driver findITerm A] getNet]
  if {$farthest <= 500 * $dbu || $input eq "NULL" || [llength [$input getITerms]] != 2} {
    continue
  }
  set source [lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  lassign [$source getLocation] sx sy
  set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 0}]] / double([llength $loads])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 1}]] / double([llength $loads])}]
  set x [expr {int(($sx + $cx) / 2.0)}]
  set y [expr {int(($sy + $cy) / 2.0)}]
  $driver setLocation $x $y
  puts [format "clock balance: %s moved to %.1f %.1f, its loads up to %.1f um away" [$driver getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$farthest / double($dbu)}]]
  incr moved_drivers
}
if {$moved_drivers > 0} {
  detailed_placement
  estimate_parasitics -placement
}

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
# setup is repaired on the wire capacitance that extraction gives (flow/bdm_top.rc.tcl) and hold on the
# platform's estimate. With the larger capacitance the hold repair found 278 ends against 145 here and
# left 6,976 um2 of hold cells after routing, over the top's limit of 6,700.
source [file dirname [info script]]/bdm_top.rc.tcl
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_clock_latency -digits 3
