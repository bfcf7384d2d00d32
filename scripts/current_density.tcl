# environment: as ir_drop.tcl, with IR_REPORT_DIR for the current files, EM_JOINTS (the top's joints over
# each lane placement, from lane_joints.tcl) and, at the top, EM_SHARES (each joint's share of its lane's
# current, from a lane run)
source [file join [file dirname [info script]] ir_session.tcl]

# one grid solution with its segment and via currents
proc analyze_currents {net sources file args} {
  file delete $file
  with_output_to_variable text [concat [list analyze_power_grid -net $net -vsrc $sources -enable_em -em_outfile $file] $args]
  if {![regexp -line {^Total power\s*:\s*(\S+) W} $text -> grid_power] ||
      ![regexp -line {^Number of resistors:\s*(\d+)} $text -> resistors]} {
    give_up em/$::level/$net "unparsed grid report: $text"
  }
  if {!$resistors || ![file exists $file]} {
    give_up em/$::level/$net "no currents written to $file"
  }
  return $grid_power
}

proc check_grid_power {name grid_power expected} {
  if {abs($grid_power - $expected) > 0.02 * $expected} {
    give_up em/$::level/$name [format "grid took %.2f mW, power report %.2f mW" [expr {$grid_power * 1e3}] [expr {$expected * 1e3}]]
  }
}

# supply geometry
# every shape that the analysis builds its grid from: special wires and via enclosures, instance pins
# and the level's own pins, with the cut count of each via and the outline of each macro
proc write_geometry {file} {
  set channel [open $file w]
  foreach net {VDD VSS} {
    set db_net [$::block findNet $net]
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $channel [format "shape %s %s %s %.3f %.3f %.3f %.3f" $net [[$box getTechLayer] getName] \
            [string tolower [$box getWireShapeType]] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]]
          continue
        }
        set cuts 0
        set cut_box {}
        foreach shape [$box getViaBoxes] {
          set layer [$shape getTechLayer]
          set corners [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $::dbu}}]
          if {[$layer getRoutingLevel] != 0} {
            puts $channel [format "shape %s %s enclosure %.3f %.3f %.3f %.3f" $net [$layer getName] {*}$corners]
            continue
          }
          incr cuts
          set cut_layer [$layer getName]
          if {![llength $cut_box]} {
            set cut_box $corners
          } else {
            lassign $cut_box x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set cut_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          }
        }
        puts $channel [format "via %s %s %d %.3f %.3f %.3f %.3f" $net $cut_layer $cuts {*}$cut_box]
      }
    }
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} {
        continue
      }
      set transform [$inst getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] == 0} {
            continue
          }
          set low [odb::Point [$box xMin] [$box yMin]]
          set high [odb::Point [$box xMax] [$box yMax]]
          $transform apply $low
          $transform apply $high
          puts $channel [format "pin %s %s %s %.3f %.3f %.3f %.3f" $net [[$box getTechLayer] getName] [$inst getName] \
            [expr {min([$low x], [$high x]) / $::dbu}] [expr {min([$low y], [$high y]) / $::dbu}] \
            [expr {max([$low x], [$high x]) / $::dbu}] [expr {max([$low y], [$high y]) / $::dbu}]]
        }
      }
    }
    foreach bterm [$db_net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $channel [format "tap %s %s %.3f %.3f %.3f %.3f" $net [[$box getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel [format "block %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]]
    }
  }
  close $channel
}

# joints
# lines: placement NAME ORIENT X Y RUN, and joint NAME NET INDEX LAYER CUT_LAYER LANE_X LANE_Y X Y SIZE CUTS
if {![file readable $::env(EM_JOINTS)]} {
  give_up em/$level "no joints in $::env(EM_JOINTS)"
}
set runs {}
set joints {}
set channel [open $::env(EM_JOINTS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^placement (\S+) \S+ \S+ \S+ (\S+)$} $line -> name run]} {
    dict set runs $name $run
  } elseif {[regexp {^joint (\S+) (VDD|VSS) (\d+) (\S+) \S+ (\S+) (\S+) (\S+) (\S+) (\S+) \d+$} $line -> name net index layer lane_x lane_y x y size]} {
    dict lappend joints [list $name $net] [list $index $layer $lane_x $lane_y $x $y $size]
  } else {
    close $channel
    give_up em/$level "unparsed line in $::env(EM_JOINTS): $line"
  }
}
close $channel
if {![dict size $runs]} {
  give_up em/$level "no placement in $::env(EM_JOINTS)"
}

set report [open $out/runs.txt w]
puts $report "supply $volts"
foreach case {workload mbist} {
  puts $report [format "case %s %.6e %.6f" $case [dict get $powers $case total] \
    [expr {$larger / [dict get $powers $case total] * $::env(IR_SCALE)}]]
}
write_geometry $out/geometry.txt

if {![llength $lanes]} {
  # lane fed at the top's joints
  # each placement whose joints differ in lane coordinates gets its own run. A source covers the joint's
  # via, so the analysis feeds the lane where the top does.
  foreach case {workload mbist} variable {IR_WORKLOAD IR_MBIST} {
    annotate $::env($variable) [dict get $powers $case scope]
    foreach run [lsort -unique [dict values $runs]] {
      foreach net {VDD VSS} {
        set sources $out/$net.$run.sources
        set channel [open $sources w]
        foreach joint [dict get $joints [list $run $net]] {
          lassign $joint index layer lane_x lane_y x y size
          puts $channel [format "%s, %s, %s, %s" $lane_x $lane_y $size [expr {$net eq "VDD" ? $volts : 0}]]
        }
        close $channel
        set file $out/$net.$case.$run.csv
        set grid_power [analyze_currents $net $sources $file]
        check_grid_power $case/$run/$net $grid_power [dict get $powers $case total]
        puts $report [format "run %s %s %s %.6e %s" $case $run $net $grid_power $file]
      }
    }
  }
  close $report
  puts "note  em/$level currents at the joints of [llength [lsort -unique [dict values $runs]]] placement runs written to $out"
  exit 0
}

# lane shares
# lines: share CASE RUN NET INDEX FRACTION
if {![file readable $::env(EM_SHARES)]} {
  give_up em/$level "no joint shares in $::env(EM_SHARES)"
}
set shares {}
set channel [open $::env(EM_SHARES)]
while {[gets $channel line] >= 0} {
  if {![regexp {^share (\S+) (\S+) (VDD|VSS) (\d+) (\S+)$} $line -> case run net index fraction]} {
    close $channel
    give_up em/$level "unparsed line in $::env(EM_SHARES): $line"
  }
  dict set shares $case $run $net $index $fraction
}
close $channel

# current sinks at the joints
# the analysis takes only a power for a macro, and no current at a given node. Each joint gets a sink
# of its own, a runtime cell with one pin on the lane's pin layer, and the lane itself draws nothing.
set lef $out/current_sinks.lef
set channel [open $lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set sink_layer [lindex [dict get $joints [list [lindex $lanes 0] VDD]] 0 1]
foreach net {VDD VSS} use {POWER GROUND} {
  puts $channel "MACRO current_sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 1 BY 1 ;"
  puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $sink_layer ;\n        RECT 0 0 1 1 ;"
  puts $channel "    END\n  END $net\nEND current_sink_$net"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $lef

set sinks {}
foreach lane $lanes {
  if {![dict exists $runs $lane]} {
    give_up em/$level "no joints for $lane in $::env(EM_JOINTS)"
  }
  foreach net {VDD VSS} {
    set master [[ord::get_db] findMaster current_sink_$net]
    foreach joint [dict get $joints [list $lane $net]] {
      lassign $joint index layer lane_x lane_y x y size
      set inst [odb::dbInst_create $block $master current_sink_${lane}_${net}_$index]
      $inst setLocation [expr {round(($x - 0.5) * $dbu)}] [expr {round(($y - 0.5) * $dbu)}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $net] connect [$block findNet $net]
      lappend sinks [list [$inst getName] $lane $net $index]
    }
  }
}

# the analysis's own lane model
# the binding case with the lanes' power at their instances, as ir_drop.tcl gives it, and again with each
# lane's current shared evenly over its joints. Equal currents in the two show that the analysis draws a
# macro's power evenly from the grid nodes on its pins.
foreach net {VDD VSS} {
  write_pin_sources $net $out/$net.sources
}
annotate $::env([expr {$binding eq "workload" ? "IR_WORKLOAD" : "IR_MBIST"}]) [dict get $powers $binding scope]
foreach model {instance even} {
  foreach lane $lanes {
    set_pdnsim_inst_power -inst $lane -power [expr {$model eq "instance" ? [dict get $lane_power $binding] : 0}]
  }
  foreach sink $sinks {
    lassign $sink name lane net index
    set count [llength [dict get $joints [list $lane $net]]]
    set_pdnsim_inst_power -inst $name -power [expr {$model eq "even" ? [dict get $lane_power $binding] / $count : 0}]
  }
  foreach net {VDD VSS} {
    set file $out/$net.$binding.$model.csv
    set grid_power [analyze_currents $net $out/$net.sources $file]
    check_grid_power $binding/$model/$net $grid_power [dict get $powers $binding total]
    puts $report [format "model %s %s %s %.6e %s" $model $binding $net $grid_power $file]
  }
}

# lanes drawn at their joints
foreach case {workload mbist} variable {IR_WORKLOAD IR_MBIST} {
  annotate $::env($variable) [dict get $powers $case scope]
  foreach lane $lanes {
    set_pdnsim_inst_power -inst $lane -power 0
  }
  foreach sink $sinks {
    lassign $sink name lane net index
    set run [dict get $runs $lane]
    if {![dict exists $shares $case $run $net $index]} {
      give_up em/$level "no $case share for joint $index of $net in lane run $run"
    }
    set_pdnsim_inst_power -inst $name -power [expr {[dict get $shares $case $run $net $index] * [dict get $lane_power $case]}]
  }
  foreach net {VDD VSS} {
    set file $out/$net.$case.csv
    set grid_power [analyze_currents $net $out/$net.sources $file]
    check_grid_power $case/$net $grid_power [dict get $powers $case total]
    puts $report [format "run %s top %s %.6e %s" $case $net $grid_power $file]
  }
}
close $report
puts "note  em/$level currents with [llength $sinks] joint sinks for [llength $lanes] lanes written to $out"
exit 0
