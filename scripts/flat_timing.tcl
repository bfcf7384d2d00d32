# environment: FLAT_MODE, FLAT_CORNER (slow or fast), FLAT_SDC, FLAT_LIBS (that corner's cells and
# memories, no lane view), FLAT_TOP_NETLIST, FLAT_LANE_NETLIST, FLAT_TOP_SPEF, FLAT_LANE_SPEF,
# FLAT_TREE (1 once the databases hold a clock tree) and FLAT_REPORT_DIR
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0

proc result {name ok text} {
  puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

# netlists, libraries and parasitics
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
              $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    puts "FAIL flat/$mode/$corner missing input $file"
    exit 1
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
if {![link_design -no_black_boxes bdm_top]} {
  puts "FAIL flat/$mode/$corner a cell of the netlists is in no library"
  exit 1
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  puts "FAIL flat/$mode/$corner top parasitics not read: $message"
  exit 1
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $::env(FLAT_LANE_SPEF)} message]} {
    puts "FAIL flat/$mode/$corner lane parasitics not read for $lane: $message"
    exit 1
  }
}

# constraints
# the flow's constraints take the port budgets from the tree's mean arrival once it is built.
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TREE)} {
  set_propagated_clock [all_clocks]
}

set out $::env(FLAT_REPORT_DIR)
file mkdir $out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out/annotation.$mode.$corner.txt w]
puts $channel $annotation
close $channel
set names {}
set counted 0
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr counted $count
  } elseif {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {![regexp {Found \d+ unannotated} $annotation] || $counted != [llength $names]} {
  puts "FAIL parasitics/$mode/$corner unparsed annotation report, $counted counted and [llength $names] listed"
  exit 1
}

# tie cells and drivers without loads carry no timing, so only the rest count
set unannotated {}
foreach name $names {
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet -of_objects $port]
  } elseif {[llength $pin]} {
    if {[string match sg13g2_tie* [get_property [get_property [$pin instance] liberty_cell] name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    puts "FAIL parasitics/$mode/$corner unparsed driver $name"
    exit 1
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
result parasitics/$mode/$corner [expr {![llength $unannotated]}] \
  "[llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 4]"

# setup and hold
foreach {side check} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp "worst slack $side (\[-0-9.eE+\]+)" $text -> slack]} {
    puts "FAIL $check/$mode/$corner unparsed slack report: $text"
    exit 1
  }
  set limit [expr {$check eq "setup" && [info exists ::env(FLAT_SETUP_LIMIT)] ? $::env(FLAT_SETUP_LIMIT) : 0.0}]
  result $check/$mode/$corner [expr {$slack >= $limit}] [format "worst slack %.3f ns across the lanes and the top (limit %g)" $slack $limit]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $out/${check}_ends.$mode.$corner.txt
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${check}_paths.$mode.$corner.txt
}

# lane boundary
# paths that cross a lane's pins in either direction, the registers on both sides being ungated
set boundary {}
foreach lane $lanes {
  foreach pin [get_pins -quiet $lane/*] {
    if {[get_property $pin direction] ne "internal"} {
      lappend boundary $pin
    }
  }
}
if {![llength $boundary]} {
  puts "FAIL boundary/$mode/$corner no lane pins in the flat netlist"
  exit 1
}
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL boundary_$check/$mode/$corner no timed path crosses a lane pin"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  result boundary_$check/$mode/$corner [expr {$slack >= 0.0}] [format "worst slack %.3f ns across the lane pins, %s to %s (limit 0)" \
    $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# clock insertion and lane skew
# every register clock pin of clk counts for the insertion, memories included. Skew counts only the
# lanes' flops and latches, as the tree's leaves, and reads the late arrival at every pin alike.
set insertion -1.0
set lane_arrivals {}
set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    puts "FAIL insertion/$mode/$corner no rising clock arrival at [get_full_name $pin]"
    exit 1
  }
  incr registers
  set insertion [expr {max($insertion, $arrival)}]
  set cell [$pin instance]
  if {[lindex [split [get_full_name $cell] /] 0] in $lanes && ![get_property $cell is_macro] &&
      ![string match *lgcp* [get_property [get_property $cell liberty_cell] name]]} {
    lappend lane_arrivals $arrival
  }
}
if {!$registers || ![llength $lane_arrivals]} {
  puts "FAIL insertion/$mode/$corner found $registers clk register pins and [llength $lane_arrivals] in the lanes"
  exit 1
}
set spread [expr {[tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals]}]
if {!$::env(FLAT_TREE)} {
  result insertion/$mode/$corner 0 "no clock tree in these databases, so clocks are ideal"
  result lane_skew/$mode/$corner 0 "no clock tree in these databases, so clocks are ideal"
} else {
  if {$corner eq "slow"} {
    result insertion/$mode/$corner [expr {$insertion <= 5.1}] \
      [format "%.3f ns from clk to the latest of %d register clock pins, late derate in (limit 5.1)" $insertion $registers]
  }
  result lane_skew/$mode/$corner [expr {$spread <= 0.7}] \
    [format "%.3f ns spread of arrival over %d lane registers (limit 0.7)" $spread [llength $lane_arrivals]]
}

# clock-path slew
# the limit is read back as the timer holds it. Every clock must carry one, and the tightest is held at
# every leaf pin of the clock network, the lanes' trees included.
set written $out/constraints.$mode.$corner.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set constraints [read $channel]
close $channel
set limits {}
foreach line [split $constraints "\n"] {
  if {![regexp {^set_max_transition .*-clock_path} $line]} {
    continue
  }
  if {![regexp {^set_max_transition -clock_path (?:-rise |-fall )?([0-9.eE+-]+) \[get_clocks \{?([^{} ]+)\}?\]$} $line -> limit clock] ||
      ![string is double -strict $limit]} {
    puts "FAIL clock_slew/$mode/$corner unparsed limit in $written: $line"
    exit 1
  }
  if {![dict exists $limits $clock] || $limit < [dict get $limits $clock]} {
    dict set limits $clock $limit
  }
}
set unlimited {}
foreach clock [all_clocks] {
  if {![dict exists $limits [get_property $clock name]]} {
    lappend unlimited [get_property $clock name]
  }
}
if {![dict size $limits]} {
  result clock_slew/$mode/$corner 0 "no set_max_transition -clock_path in $::env(FLAT_SDC)"
} elseif {[llength $unlimited]} {
  result clock_slew/$mode/$corner 0 "no set_max_transition -clock_path for [join $unlimited {, }] in $::env(FLAT_SDC)"
} elseif {!$::env(FLAT_TREE)} {
  result clock_slew/$mode/$corner 0 "no clock tree in these databases, so clocks are ideal"
} else {
  set limit [tcl::mathfunc::min {*}[dict values $limits]]
  set slews {}
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "FAIL clock_slew/$mode/$corner no slew at [get_full_name $pin]"
      exit 1
    }
    lappend slews [list $slew [get_full_name $pin]]
    if {$slew > $limit} {
      incr over
    }
  }
  if {![llength $slews]} {
    puts "FAIL clock_slew/$mode/$corner no pin of the clock network found"
    exit 1
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set channel [open $out/clock_slew.$mode.$corner.txt w]
  foreach entry [lrange $slews 0 49] {
    puts $channel [format "%.4f %s" {*}$entry]
  }
  close $channel
  lassign [lindex $slews 0] worst pin
  result clock_slew/$mode/$corner [expr {!$over}] [format "%.3f ns at %s, worst of %d clock network pins, %d over (limit %.3f)" \
    $worst $pin [llength $slews] $over $limit]
}

puts "flat timing $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
