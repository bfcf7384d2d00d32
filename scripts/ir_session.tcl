# the part of the IR session that ir_drop.tcl and current_density.tcl share, with their environment
set level $::env(IR_LEVEL)
set volts $::env(IR_VOLTS)
set failures 0

proc result {name ok text} {
  puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {name text} {
  puts "FAIL $name $text"
  exit 1
}

# saif reading
# returns {path {toggles high_time}} and the duration, for every bit under the scope, with the path
# written as the netlist names it (dots between levels, no escapes)
proc read_activity {file scope} {
  set channel [open $file]
  set stack {}
  set bits {}
  set duration ""
  set unit ""
  set step ""
  set inside [llength [split $scope /]]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE (\d+)\s*(\w+)\)} $line -> step unit]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      lappend stack ""
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name high toggles]} {
      set path [lsearch -all -inline -not [lrange $stack 0 end-1] ""]
      if {[join [lrange $path 0 $inside-1] /] eq $scope} {
        dict set bits [join [concat [lrange $path $inside end] [list [string map {\\ {}} $name]]] .] [list $toggles $high]
      }
    } elseif {$line ni {"(SAIFILE" ""} && ![regexp {^(//|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|VERSION|DESIGN|DATE|VENDOR) )} $line]} {
      close $channel
      give_up ir/$::level "unparsed line in $file: $line"
    }
  }
  close $channel
  if {$duration eq "" || $unit ne "ps" || $step ne "1" || ![dict size $bits]} {
    give_up ir/$::level "$file has no 1ps timescale, no duration or nothing under $scope"
  }
  list $bits [expr {$duration / 1000.0}]
}

# density and duty of one bit over the window, or nothing if either run lacks it
# the duty is taken in whole picoseconds, because a bit that is high for the whole window otherwise
# came out a rounding step above 1, which the timer refuses.
proc window_activity {before after key window} {
  if {![dict exists $after $key] || ![dict exists $before $key]} {
    return {}
  }
  lassign [dict get $after $key] toggles high
  lassign [dict get $before $key] toggles_before high_before
  list [expr {($toggles - $toggles_before) / $window}] [expr {double($high - $high_before) / round($window * 1000)}]
}

# activity of one window
# the window is the difference of the two runs; registers take their output bit, memories and the
# level's ports take their pins, and all other nets are propagated by the timer.
proc annotate {files scope} {
  lassign [read_activity [lindex $files 0] $scope] before start
  lassign [read_activity [lindex $files 1] $scope] after end
  set window [expr {$end - $start}]
  if {$window <= 0} {
    give_up ir/$::level "empty window in $files"
  }
  set registers 0
  set matched 0
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set keys {}
    set register ""
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        # the memories' Liberty prices an access by the functional enables alone, so while a port
        # runs its BIST each functional pin takes the activity of its BIST twin
        set key $plain.$pin
        if {[regexp {^([AB])_(.*)$} $pin -> side rest] && ![string match BIST_* $rest]} {
          set select [window_activity $before $after $plain.${side}_BIST_EN $window]
          if {[llength $select] && [lindex $select 1] > 0.5 && [dict exists $after $plain.${side}_BIST_$rest]} {
            set key $plain.${side}_BIST_$rest
          }
        }
        lappend keys $key $pin
      }
    } elseif {[$master isSequential] && [regexp {^(.*?)\$_} $plain -> register]} {
      incr registers
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend keys $register [[$iterm getMTerm] getName]
          break
        }
      }
    }
    set found 0
    foreach {key pin} $keys {
      set activity [window_activity $before $after $key $window]
      if {[llength $activity]} {
        set_power_activity -pins [get_pins $name/$pin] -density [lindex $activity 0] -duty [lindex $activity 1]
        set found 1
      }
    }
    if {$register ne ""} {
      if {$found} {
        incr matched
      } else {
        lappend missing $register
      }
    }
  }
  foreach port [all_inputs -no_clocks] {
    set activity [window_activity $before $after [get_name $port] $window]
    if {[llength $activity]} {
      set_power_activity -input_ports $port -density [lindex $activity 0] -duty [lindex $activity 1]
    }
  }
  list $registers $matched $window $missing
}

proc total_power {} {
  with_output_to_variable text {report_power}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    give_up ir/$::level "unparsed power report"
  }
  return $watts
}

# design
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(IR_REPORT_DIR)
file mkdir $out

# lane power at the top
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bdm_lane" ? [$inst getName] : [continue]}}]
if {[llength $lanes]} {
  if {![file readable $::env(IR_POWER_FILE)]} {
    give_up ir/$level "no lane power in $::env(IR_POWER_FILE)"
  }
  set lane_power [string trim [read [set channel [open $::env(IR_POWER_FILE)]]]]
  close $channel
}

# power of each case
# a lane takes the busiest of the scopes given
set powers {}
foreach case {workload mbist} variable {IR_WORKLOAD IR_MBIST} {
  set best -1.0
  foreach scope $::env(IR_SCOPES) {
    lassign [annotate $::env($variable) $scope] registers matched window missing
    set channel [open $out/unmatched.$case.[string map {/ .} $scope].txt w]
    puts $channel [join $missing "\n"]
    close $channel
    if {$matched < 0.9 * $registers} {
      give_up ir/$level/$case "only $matched of $registers registers found in the activity of $scope"
    }
    set watts [total_power]
    if {$watts > $best} {
      set best $watts
      report_power > $out/power.$case.txt
      dict set powers $case scope $scope
      dict set powers $case cells $watts
      dict set powers $case note "$matched of $registers registers annotated over [format %.0f $window] ns"
    }
  }
  set total [dict get $powers $case cells]
  if {[llength $lanes]} {
    if {![dict exists $lane_power $case]} {
      give_up ir/$level "no $case power for the lanes"
    }
    set total [expr {$total + [llength $lanes] * [dict get $lane_power $case]}]
  }
  dict set powers $case total $total
  puts [format "power %s %s: %.2f mW in all, %.2f mW in the level's own cells (%s, %s)" $level $case \
    [expr {$total * 1e3}] [expr {[dict get $powers $case cells] * 1e3}] [dict get $powers $case scope] [dict get $powers $case note]]
}
if {![llength $lanes] && [info exists ::env(IR_POWER_FILE)]} {
  set channel [open $::env(IR_POWER_FILE) w]
  puts $channel [list workload [dict get $powers workload total] mbist [dict get $powers mbist total]]
  close $channel
}
set larger [expr {max([dict get $powers workload total], [dict get $powers mbist total])}]
set binding [expr {[dict get $powers mbist total] >= [dict get $powers workload total] ? "mbist" : "workload"}]

# sources
# every supply pin of the level feeds its net, at points a pitch apart along the pin
proc write_pin_sources {net file} {
  set bterm [$::block findBTerm $net]
  if {$bterm eq "NULL"} {
    give_up ir/$::level "no $net pins"
  }
  set channel [open $file w]
  set pitch [expr {$::env(IR_SOURCE_PITCH) * $::dbu}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set size [expr {max(1, int(min([$box dx], [$box dy]) / $::dbu))}]
      if {[$box dy] > [$box dx]} {
        set count [expr {max(1, int([$box dy] / $pitch))}]
        for {set i 0} {$i < $count} {incr i} {
          puts $channel [format "%.3f, %.3f, %d, %s" [expr {[$box xCenter] / $::dbu}] \
            [expr {([$box yMin] + ($i + 0.5) * [$box dy] / $count) / $::dbu}] $size [expr {$net eq "VDD" ? $::volts : 0}]]
        }
      } else {
        set count [expr {max(1, int([$box dx] / $pitch))}]
        for {set i 0} {$i < $count} {incr i} {
          puts $channel [format "%.3f, %.3f, %d, %s" [expr {([$box xMin] + ($i + 0.5) * [$box dx] / $count) / $::dbu}] \
            [expr {[$box yCenter] / $::dbu}] $size [expr {$net eq "VDD" ? $::volts : 0}]]
        }
      }
    }
  }
  close $channel
}
