# environment: CHECK_LEVEL (bdm_lane or bdm_top), CHECK_ODB (placed database), CHECK_CHAINS (stitched
# or unstitched) and LANE_SEGMENT (scan flops in one lane segment, top level only)
set level $::env(CHECK_LEVEL)
set failures 0

proc result {name ok text} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*\"?(\[^\"\\s\]+)" $text -> value]} {
    error "$name not found in $file"
  }
  return $value
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / $dbu}]
set die_h [expr {[$die dy] / $dbu}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}
proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}
proc of_master {insts pattern} {
  by_name [lmap inst $insts {expr {[string match $pattern [[$inst getMaster] getName]] ? $inst : [continue]}}]
}
proc um {value} {
  expr {$value / $::dbu}
}

# utilization
set area 0.0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$level eq "bdm_lane"} {
  result utilization [expr {$utilization <= 53.0 && $utilization >= 40.0}] \
    [format "%.1f%% of the core, placed cells and macros (between 40%% before the tree and 53%%)" $utilization]
} else {
  result utilization 1 [format "%.1f%% of the core, no target at the top" $utilization]
}

# macro orientation and place
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result orientation [expr {![llength $bad]}] "every macro R0, MX, MY or R180 [join $bad {, }]"

set placed {}
proc expect {what ok} {
  if {!$ok} {
    lappend ::placed $what
  }
}
if {$level eq "bdm_lane"} {
  set buffer [of_master $macros RM_IHPSG13_2P_256x32_*]
  set banks [of_master $macros RM_IHPSG13_1P_256x32_*]
  expect "one burst buffer" [expr {[llength $buffer] == 1}]
  expect "two histogram banks" [expr {[llength $banks] == 2}]
  foreach inst $buffer {
    expect "buffer in R0" [expr {[$inst getOrient] eq "R0"}]
    expect "buffer on the north edge" [expr {[$core yMax] - [[$inst getBBox] yMax] < 2 * $dbu}]
  }
  if {[llength $banks] == 2} {
    set upper [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $banks] 0]
    set lower [lindex [lsearch -all -inline -not $banks $upper] 0]
    expect "upper bank in R0" [expr {[$upper getOrient] eq "R0"}]
    expect "lower bank in MX" [expr {[$lower getOrient] eq "MX"}]
    foreach inst $banks {
      expect "[$inst getName] on the east edge" [expr {[$core xMax] - [[$inst getBBox] xMax] < 2 * $dbu}]
    }
  }
} else {
  set lanes [of_master $macros bdm_lane]
  expect "four lanes" [expr {[llength $lanes] == 4}]
  set previous ""
  foreach inst $lanes {
    set box [$inst getBBox]
    expect "[$inst getName] in R0" [expr {[$inst getOrient] eq "R0"}]
    expect "[$inst getName] along the north edge" [expr {[$die yMax] - [$box yMax] <= 21 * $dbu}]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      expect "[$inst getName] east of the one before, at most 30 um apart ($gap um)" [expr {$gap >= 0 && $gap <= 30.0}]
    }
    set previous $box
  }
  foreach inst [of_master $macros RM_IHPSG13_1P_256x32_*] {
    expect "burst plan in MX" [expr {[$inst getOrient] eq "MX"}]
    expect "burst plan on the south edge, west third" \
      [expr {[[$inst getBBox] yMin] - [$core yMin] < 2 * $dbu && [um [[$inst getBBox] xMax]] < $die_w / 3}]
  }
  foreach inst [of_master $macros RM_IHPSG13_1P_256x64_*] {
    expect "[$inst getName] in MX" [expr {[$inst getOrient] eq "MX"}]
    expect "[$inst getName] on the south edge, centre in the east half" \
      [expr {[[$inst getBBox] yMin] - [$core yMin] < 2 * $dbu && [um [[$inst getBBox] xCenter]] > $die_w / 2}]
  }
}
result macros [expr {![llength $placed]}] [expr {[llength $placed] ? "missed: [join $placed {; }]" : "placed as planned"}]

# keep-outs
set missing {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    set reach [expr {10 * $dbu}]
    if {[$keep_out xMin] <= max([$box xMin] - $reach, [$core xMin]) && [$keep_out yMin] <= max([$box yMin] - $reach, [$core yMin]) &&
        [$keep_out xMax] >= min([$box xMax] + $reach, [$core xMax]) && [$keep_out yMax] >= min([$box yMax] + $reach, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [$inst getName]
  }
}
set intruders 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getBBox] dx] / 2}]
  set y [expr {$y + [[$inst getBBox] dy] / 2}]
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {$x > [$keep_out xMin] && $x < [$keep_out xMax] && $y > [$keep_out yMin] && $y < [$keep_out yMax]} {
      incr intruders
      break
    }
  }
}
result keep-outs [expr {![llength $missing] && !$intruders}] \
  "10 um ring round every macro: [expr {[llength $missing] ? "missing at [join $missing {, }]" : "present"}], $intruders cells inside"

# pin sides
# each rule is a pattern, the edge, and the allowed stretch along that edge as shares of its length.
if {$level eq "bdm_lane"} {
  set rules {
    {clk bottom 0.45 0.55} {smp_* bottom 0 0.5} {win_* bottom 0 0.5}
    {rec_* bottom 0.5 1} {dump_* bottom 0.5 1}
    {cfg_* bottom 0.25 0.75} {scan_* bottom 0.25 0.75} {bist_* bottom 0.25 0.75}
    {rst_n bottom 0.25 0.75} {lane_* bottom 0.25 0.75}
  }
} else {
  set lane_bottom [tcl::mathfunc::min {*}[lmap inst [of_master $macros bdm_lane] {um [[$inst getBBox] yMin]}]]
  set corridor [expr {($lane_bottom - 150) / $die_h}]
  set south [expr {$lane_bottom / $die_h}]
  set rules [list \
    [list clk bottom 0 [expr {100 / $die_w}]] [list rst_n bottom 0 [expr {100 / $die_w}]] \
    [list sample_* left $corridor $south] [list frame_sync left $corridor $south] \
    [list m_axis_* right 0 $south] \
    [list apb_* bottom 0 0.3334] [list pclk bottom 0 0.3334] [list presetn bottom 0 0.3334] \
    [list tck bottom 0 0.3334] [list trst_n bottom 0 0.3334] [list tms bottom 0 0.3334] \
    [list tdi bottom 0 0.3334] [list tdo bottom 0 0.3334] [list scan_* bottom 0 0.3334]]
}
set top_layer [setting signoff/$level.limits.toml top_layer]
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  lassign $rule pattern edge low high
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set side [expr {$y <= [$die yMin] + $dbu ? "bottom" : $y >= [$die yMax] - $dbu ? "top" :
                      $x <= [$die xMin] + $dbu ? "left" : $x >= [$die xMax] - $dbu ? "right" : "inside"}]
      set share [expr {$side in {bottom top} ? ($x - [$die xMin]) / [$die dx] : ($y - [$die yMin]) / [$die dy]}]
      if {$side ne $edge || $share < $low || $share > $high} {
        lappend misplaced [format "%s (%s at %.2f)" $name $side $share]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend misplaced "$name above $top_layer"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name (not placed)"
  }
}
result pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [join [lrange $misplaced 0 9] {, }]" : "every signal pin on its edge and stretch"}]

# routing layers and supply pins
set flow_layer [setting flow/$level.mk MAX_ROUTING_LAYER]
set supply_layer [setting signoff/$level.limits.toml top_supply_layer]
set flow_number [[[ord::get_db_tech] findLayer $flow_layer] getRoutingLevel]
set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set boxes {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes $box
      }
    }
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  if {$level eq "bdm_lane"} {
    if {$layers ne $supply_layer} {
      lappend supply_pins "$net pins on {$layers}, not $supply_layer"
    }
  } else {
    set north [llength [lmap box $boxes {expr {[$box yMin] > [$die yMax] / 2 ? 1 : [continue]}}]]
    set south [expr {[llength $boxes] - $north}]
    if {$layers ne $supply_layer || $north != 3 || $south != 3} {
      lappend supply_pins "$net has $north north and $south south taps on {$layers}"
    }
  }
}
result layers [expr {$flow_number <= $top_number && ![llength $supply_pins]}] \
  "signals up to $flow_layer (limit $top_layer), supply pins on $supply_layer [join $supply_pins {; }]"

# TopMetal2 wide-line spacing
# a TopMetal2 line wider than 5 um needs 5 um to any line beside it over more than 50 um (TM2.bR).
# Fill counts as a line. A pair can run beside each other for over 50 um only if both are longer than
# that, so shorter lines, every fill tile among them, are counted but need no pairing.
set layer [[ord::get_db_tech] findLayer TopMetal2]
set lines {}
set fills 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $layer} {
    set rect [$fill getRect]
    lappend lines [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    incr fills
  }
}
set long [lmap line $lines {
  lassign $line x0 y0 x1 y1
  expr {max($x1 - $x0, $y1 - $y0) > 50 * $dbu ? $line : [continue]}
}]
set close 0
foreach a $long {
  lassign $a ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= 5 * $dbu} {
    continue
  }
  foreach b $long {
    lassign $b bx0 by0 bx1 by1
    if {$a eq $b} {
      continue
    }
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {($run_x > 50 * $dbu && $run_y > -5 * $dbu) || ($run_y > 50 * $dbu && $run_x > -5 * $dbu)} {
      incr close
    }
  }
}
result TM2.bR [expr {!$close}] "[llength $lines] TopMetal2 lines ($fills of them fill), $close pairs closer than 5 um beside a wide one"

# scan chains
# a chain is traced back from each scan output through the scan data pins of the flops, through
# buffers, inverters and lockup latches, and through lane segments, to a scan input.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set chains {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100000} {
    if {[llength [lmap b [$net getBTerms] {expr {[string match scan_in* [$b getName]] ? 1 : [continue]}}]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set net NULL
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {$master eq "bdm_lane"} {
      incr length $::env(LANE_SEGMENT)
      set net [[$inst findITerm [string map {scan_out scan_in} [[$driver getMTerm] getName]]] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set net NULL
    }
  }
  if {$net eq "NULL" || $length == 0} {
    lappend broken [$bterm getName]
  } else {
    lappend chains $length
  }
}
if {$::env(CHECK_CHAINS) eq "stitched"} {
  set spread 1.0
  if {[llength $chains]} {
    set longest [tcl::mathfunc::max {*}$chains]
    set spread [expr {($longest - [tcl::mathfunc::min {*}$chains]) / double($longest)}]
  }
  set expected [expr {$level eq "bdm_lane" ? 5 : 20}]
  result chains [expr {![llength $broken] && [llength $chains] == $expected && $spread <= 0.05}] \
    "[llength $chains] of $expected traced, lengths [lsort -integer $chains], [llength $broken] broken"
} else {
  result chains 1 "not stitched yet, so not traced ([llength $broken] scan outputs reach no scan input)"
}

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
