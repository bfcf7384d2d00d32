set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# order of one band, in rows of a few flops, boustrophedon from its south or north end
proc snake {items pitch from} {
  set keyed {}
  if {![llength $items]} {
    return {}
  }
  set ys [lmap item $items {lindex $item 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  foreach item $items {
    lassign $item inst x y
    set row [expr {$from eq "south" ? ($y - $low) / $pitch : ($high - $y) / $pitch}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# a synchronizer's first stage may feed only its second stage, so it never sits before a latch or a port
proc first_stage {inst} {
  regexp {\.meta\$|\.stage\\\[0\\\]} [$inst getName]
}
proc settle_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $order $i]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "scan stitch: no flop in this group may end a segment"
}

proc by_x {items} {
  lsort -integer -index 1 $items
}

# order of one band of the top, a branch of the clock after another
# a register behind a clock gate takes its edge later than one on the root, by the gate and the tree behind
# it (0.4 to 0.8 ns at the slow corner, more than the tree's balancing can take back), so a shift path from
# a root register into a gated one needs hold cells, and one the other way round does not. The band's
# registers behind each gate follow one another, the gated branches first, each in a snake, and the root's
# registers end the band.
proc by_branch {items pitch root_net} {
  set branches {}
  foreach item $items {
    dict lappend branches [[[lindex $item 0] findITerm CLK] getNet] $item
  }
  set gated {}
  dict for {net group} $branches {
    if {$net ne $root_net} {
      set middle [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      lappend gated [list $middle $group]
    }
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 $gated] {
    lappend order {*}[snake [lindex $entry 1] $pitch north]
  }
  if {[dict exists $branches $root_net]} {
    lappend order {*}[snake [dict get $branches $root_net] $pitch north]
  }
  return $order
}

# lockup latch
# open while its clock is low, with the clock of the flop that feeds it and its reset tied inactive, so
# that the next flop sees the data change half a shift cycle after that flop's edge.
proc lockup {block name data clock near} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
  }
  set reset [odb::dbNet_create $block "${name}_reset"]
  [$tie findITerm L_HI] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

proc output_net {inst block} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

# clock domains
# each flop's clock is traced back through clock gates and buffers to the port that drives it.
set roots {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net $clock_net
  while {![dict exists $roots [$net getName]]} {
    set port [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $port]} {
      dict set roots [$net getName] [lindex $port 0]
      break
    }
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $driver]} {
      error "scan stitch: clock of [$inst getName] reaches no port"
    }
    set source [lindex $driver 0]
    set pin [expr {[string match *lgcp* [[[$source getInst] getMaster] getName]] ? "CLK" : "A"}]
    set net [[[$source getInst] findITerm $pin] getNet]
  }
  dict set roots [$clock_net getName] [dict get $roots [$net getName]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [dict get $roots [$clock_net getName]]]
}

# segments
# a segment is its flops in order, the net that feeds it, its scan output and, at the top, the clock of
# the lane that feeds it.
set pitch [expr {round(18.9 * $dbu)}]
set segments {}
if {$level eq "bdm_lane"} {
  set sorted [by_x $flops]
  set count [llength $sorted]
  set start 0
  for {set k 0} {$k < 5} {incr k} {
    set size [expr {$count / 5 + ($k < $count % 5)}]
    set band [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    set order [concat [snake [lrange $band 0 [expr {$half - 1}]] $pitch south] [snake [lrange $band $half end] $pitch north]]
    lappend segments [list $k [settle_end $order] [[$block findBTerm "scan_in\[$k\]"] getNet] "scan_out\[$k\]" ""]
  }
} else {
  set chains_file [expr {[info exists ::env(SCAN_LANE_CHAINS)] ? $::env(SCAN_LANE_CHAINS) :
    [file join [file dirname $::env(WORK_HOME)] bdm_lane scan chains.txt]}]
  set channel [open $chains_file]
  set lane_lengths {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> k length]} {
      dict set lane_lengths $k $length
    }
  }
  close $channel
  if {[dict size $lane_lengths] != 5} {
    error "scan stitch: $chains_file gives [dict size $lane_lengths] lane segments, not 5"
  }

  # shares of the top's flops
  # chain n gets whatever brings its total (lane segment plus top segment) to an even share.
  set lane_total 0
  dict for {k length} $lane_lengths {
    incr lane_total [expr {4 * $length}]
  }
  set total [expr {$lane_total + [llength $flops]}]
  set shares {}
  for {set n 0} {$n < 20} {incr n} {
    lappend shares [expr {$total / 20 + ($n < $total % 20) - [dict get $lane_lengths [expr {$n % 5}]]}]
  }

  # flops of the apb and tap clocks
  # each other domain stays in one piece in the chain whose stretch of the top lies nearest, between two
  # lockup latches, so that every segment starts and ends on clk.
  set core_flops [by_x [lmap item $flops {expr {[lindex $item 3] eq "clk" ? $item : [continue]}}]]
  set foreign {}
  foreach domain [lsort -unique [lmap item $flops {lindex $item 3}]] {
    if {$domain eq "clk"} {
      continue
    }
    set group [lmap item $flops {expr {[lindex $item 3] eq $domain ? $item : [continue]}}]
    set middle [expr {[tcl::mathfunc::max {*}[lmap item $group {lindex $item 1}]] / 2 + [tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]] / 2}]
    set position [llength [lmap item $core_flops {expr {[lindex $item 1] < $middle ? 1 : [continue]}}]]
    set reach 0
    for {set n 0} {$n < 20} {incr n} {
      incr reach [lindex $shares $n]
      if {$reach > $position && ![dict exists $foreign $n]} {
        break
      }
    }
    if {$n == 20} {
      error "scan stitch: no chain left for the $domain flops"
    }
    dict set foreign $n $group
  }

  set start 0
  for {set n 0} {$n < 20} {incr n} {
    set size [lindex $shares $n]
    set group {}
    if {[dict exists $foreign $n]} {
      set group [dict get $foreign $n]
      incr size -[llength $group]
    }
    set order [by_branch [lrange $core_flops $start [expr {$start + $size - 1}]] $pitch [[$block findBTerm clk] getNet]]
    incr start $size
    if {[llength $group]} {
      set half [expr {[llength $order] / 2}]
      set order [concat [settle_end [lrange $order 0 [expr {$half - 1}]]] \
        [settle_end [snake $group $pitch north]] [lrange $order $half end]]
    }
    set lane [$block findInst "u_lane[expr {$n / 5}]"]
    set lane_out [$lane findITerm "scan_out\[[expr {$n % 5}]\]"]
    lappend segments [list $n [settle_end $order] [$lane_out getNet] "scan_out\[$n\]" [[$lane findITerm clk] getNet]]
  }
}

# stitching
# a lockup latch stands at the lane edge of every top segment and wherever a flop is followed by one
# clocked from another port.
set chains {}
set latches 0
foreach segment $segments {
  lassign $segment index order feed port lane_clock
  set net $feed
  set previous ""
  if {$lane_clock ne ""} {
    set net [lockup $block "scan_lockup_${index}_$latches" $net $lane_clock [lindex $order 0]]
    dict lappend chains $index "latch scan_lockup_${index}_$latches"
    incr latches
  }
  foreach inst $order {
    if {$previous ne "" && [dict get $roots [[[$previous findITerm CLK] getNet] getName]] ne
        [dict get $roots [[[$inst findITerm CLK] getNet] getName]]} {
      set net [lockup $block "scan_lockup_${index}_$latches" $net [[$previous findITerm CLK] getNet] $previous]
      dict lappend chains $index "latch scan_lockup_${index}_$latches"
      incr latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    dict lappend chains $index "flop [$inst getName]"
    set net [output_net $inst $block]
    set previous $inst
  }

  # scan output
  # the tie cell that held the port low in the RTL goes, and a buffer keeps the port off the last
  # flop's functional net.
  set out_net [[$block findBTerm $port] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
}
global_connect

# chain order for the hand-off
set folder [file join $::env(WORK_HOME) scan]
file mkdir $folder
set channel [open [file join $folder chains.txt] w]
puts $channel "# scan chain order of $level, generated by flow/scan_stitch.tcl after the first global placement"
foreach segment $segments {
  lassign $segment index order feed port
  set length [llength $order]
  set lane_note ""
  if {$level ne "bdm_lane"} {
    set lane_length [dict get $lane_lengths [expr {$index % 5}]]
    set lane_note " top $length lane $lane_length (u_lane[expr {$index / 5}] segment [expr {$index % 5}])"
    incr length $lane_length
  }
  puts $channel "chain $index length $length scan_in\[$index\] $port$lane_note"
  foreach element [dict get $chains $index] {
    puts $channel "  $element"
  }
  puts "scan stitch: chain $index length $length$lane_note"
}
close $channel
puts "scan stitch: [llength $segments] segments, [llength $flops] flops, $latches lockup latches"
