# environment: BOUNDARY_ROLE (constraints, flat, then view), BOUNDARY_MODE, BOUNDARY_CORNER, BOUNDARY_LIBS
# (that corner's cells and memories), BOUNDARY_TOP_NETLIST, BOUNDARY_TOP_SPEF, BOUNDARY_TREE (1 once the
# top has a clock tree) and BOUNDARY_DIR; the constraints role also takes BOUNDARY_SDC, the flat role
# BOUNDARY_LANE_NETLIST and BOUNDARY_LANE_SPEF, the constraints and view roles BOUNDARY_LANE_VIEW, and the
# view role BOUNDARY_LIMIT (ns) and BOUNDARY_UNMODELED (a file of the path classes that a view cannot time)
set role $::env(BOUNDARY_ROLE)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set out $::env(BOUNDARY_DIR)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0

proc result {name ok text} {
  puts [format "%-5s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {name text} {
  puts [format "%-5s %-32s %s" FAIL $name $text]
  exit 1
}

# inputs
# both timed sessions read the constraints that the constraints role resolved on the top and its lane
# views, so that a port budget refers to the same register in both. Left to itself, the flat session
# would count the lanes' registers into the mean arrival too, and time paths from the top's ports tens of
# picoseconds apart from the view session.
set constraints $out/constraints.$mode.$corner.sdc
set inputs [concat $::env(BOUNDARY_LIBS) $::env(BOUNDARY_TOP_NETLIST) $::env(BOUNDARY_TOP_SPEF)]
if {$role eq "constraints"} {
  lappend inputs $::env(BOUNDARY_LANE_VIEW) $::env(BOUNDARY_SDC)
} elseif {$role eq "flat"} {
  lappend inputs $::env(BOUNDARY_LANE_NETLIST) $::env(BOUNDARY_LANE_SPEF) $constraints
} elseif {$role eq "view"} {
  lappend inputs $::env(BOUNDARY_LANE_VIEW) $::env(BOUNDARY_UNMODELED) $constraints $out/flat.$mode.$corner.tsv
} else {
  stop boundary/$mode/$corner "unknown role $role"
}
foreach file $inputs {
  if {![file readable $file]} {
    stop boundary_$role/$mode/$corner "missing input $file"
  }
}

# netlists, libraries and parasitics
# the constraints and view roles link the top alone, so each lane instance takes the lane's Liberty view
set on_view [expr {$role in {constraints view}}]
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
if {$on_view} {
  read_liberty $::env(BOUNDARY_LANE_VIEW)
}
read_verilog $::env(BOUNDARY_TOP_NETLIST)
if {$role eq "flat"} {
  read_verilog $::env(BOUNDARY_LANE_NETLIST)
}
if {![link_design -no_black_boxes bdm_top]} {
  stop boundary_$role/$mode/$corner "a cell of the netlists is in no library"
}
if {[catch {read_spef $::env(BOUNDARY_TOP_SPEF)} message]} {
  stop boundary_$role/$mode/$corner "top parasitics not read: $message"
}
if {$role eq "flat"} {
  foreach lane $lanes {
    if {[catch {read_spef -path $lane $::env(BOUNDARY_LANE_SPEF)} message]} {
      stop boundary_$role/$mode/$corner "lane parasitics not read for $lane: $message"
    }
  }
}

# constraints
if {$::env(BOUNDARY_TREE)} {
  set ::clock_tree_built 1
}
read_sdc [expr {$role eq "constraints" ? $::env(BOUNDARY_SDC) : $constraints}]
if {$::env(BOUNDARY_TREE)} {
  set_propagated_clock [all_clocks]
}

# constraints role
# the mode's constraints as the top's sign-off resolves them, each port budget's register named
if {$role eq "constraints"} {
  write_sdc $constraints
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  set references [lsort -unique [lmap {- braced plain} [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $text] {
    expr {$braced ne "" ? $braced : $plain}
  }]]
  if {$::env(BOUNDARY_TREE) && ![llength $references]} {
    stop boundary_constraints/$mode/$corner "no port budget refers to a register in the written constraints"
  }
  puts [format "note  %-32s port budgets refer to %s" boundary_constraints/$mode/$corner \
    [expr {[llength $references] ? [join $references " "] : "the clock edge"}]]
  exit 0
}

# drivers without parasitics
# a compared path may pass no such driver; spares and other drivers off the boundary do not matter here
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted 0
set unannotated {}
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr counted $count
  } elseif {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
if {![regexp {Found \d+ unannotated} $annotation] || $counted != [dict size $unannotated]} {
  stop boundary_$role/$mode/$corner "unparsed annotation report, $counted counted and [dict size $unannotated] listed"
}

# lane pins
# the clock pins carry the tree, not data, so they are left out
set boundary {}
set names {}
set clock_pins {}
foreach lane $lanes {
  foreach pin [get_pins -quiet $lane/*] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    if {[llength [get_property $pin clocks]]} {
      lappend clock_pins [get_full_name $pin]
      continue
    }
    lappend boundary $pin
    dict set names [get_full_name $pin] 1
  }
}
if {![llength $boundary]} {
  stop boundary_$role/$mode/$corner "no lane pins in the netlist"
}

proc lane_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::lanes && [string first / $name] > 0} {
    return $head
  }
  return ""
}

# the kind of path end and the data-path pins of each path in a report, by start and end
# the path objects of the timer lose their points after the first thousand or so paths of a session, so
# the pins are read from the report in its json form instead; its slacks carry four digits, too few here
proc report_pins {query} {
  with_output_to_variable text [concat report_checks $query -format json]
  set at [string first "\{\"checks\": \[" $text]
  if {$at < 0} {
    return -code error "no json path report"
  }
  set text [string range $text $at end]
  set marks [lmap pair [regexp -all -indices -inline {\{\s*"type": "} $text] {lindex $pair 0}]
  lappend marks [string length $text]
  set quoted {"((?:[^"\\]|\\.)*)"}
  set found {}
  foreach begin [lrange $marks 0 end-1] finish [lrange $marks 1 end] {
    set check [string range $text $begin [expr {$finish - 1}]]
    if {![regexp {^\{\s*"type": "(\w+)"} $check -> type] ||
        ![regexp "\"startpoint\": $quoted" $check -> start] || ![regexp "\"endpoint\": $quoted" $check -> end] ||
        ![regexp {"source_path": \[(.*?)\n  \]} $check -> data]} {
      return -code error "unparsed json path: [string range $check 0 200]"
    }
    set pins [lmap {- name} [regexp -all -inline "\"pin\": $quoted" $data] {unquote $name}]
    dict set found [list [unquote $start] [unquote $end]] [list $type $pins]
  }
  return $found
}

proc unquote {text} {
  string map [list {\\} "\\" {\"} "\""] $text
}

# the lane pins that a flat path crosses, in order, named by the lane-side net at each crossing
proc crossings {pins} {
  set crossed {}
  set previous ""
  set previous_lane ""
  foreach name $pins {
    set lane [lane_of $name]
    if {$previous ne "" && $lane ne $previous_lane} {
      foreach {inside side} [list $previous $previous_lane $name $lane] {
        if {$side eq ""} {
          continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $inside]]
        set crossing [expr {[llength $net] == 1 ? [get_full_name $net] : ""}]
        if {![dict exists $::names $crossing]} {
          return -code error "no lane pin on net '$crossing' of $inside"
        }
        lappend crossed $crossing
      }
    }
    set previous $name
    set previous_lane $lane
  }
  return $crossed
}

proc named {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  return $object
}

proc slack_text {slack} {
  if {$slack eq "-"} {
    return "    -  "
  }
  return [format "%7.3f" $slack]
}

# flat role
# the worst path through each lane pin in each path group, kept once for each set of lane pins and
# top-side start and end that it has
if {$role eq "flat"} {
  set rows {}
  set pins_without_paths 0
  foreach {side check} {max setup min hold} {
    foreach pin $boundary {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        if {$side eq "max"} {
          incr pins_without_paths
        }
        continue
      }
      set query [list -through $pin -path_delay $side -group_path_count 1]
      if {[catch {report_pins $query} reported]} {
        stop boundary_flat/$mode/$corner "path report through [get_full_name $pin]: $reported"
      }
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $reported [list $start $end]]} {
          stop boundary_flat/$mode/$corner "path $start to $end through [get_full_name $pin] is not in its report"
        }
        lassign [dict get $reported [list $start $end]] type pins
        foreach name $pins {
          if {[dict exists $unannotated $name]} {
            stop boundary_flat/$mode/$corner "path through [get_full_name $pin] passes $name, which has no parasitics"
          }
        }
        if {[catch {crossings $pins} crossed]} {
          stop boundary_flat/$mode/$corner "unparsed crossing at [get_full_name $pin]: $crossed"
        }
        if {[get_full_name $pin] ni $crossed} {
          stop boundary_flat/$mode/$corner "path through [get_full_name $pin] crosses only $crossed"
        }
        set from_lane [expr {[lane_of $start] ne ""}]
        set to_lane [expr {[lane_of $end] ne ""}]
        set kind [lindex {{through into} {out lane}} $from_lane $to_lane]
        set top_start [expr {$from_lane ? "-" : $start}]
        set top_end [expr {$to_lane ? "-" : $end}]
        set slack [get_property $path slack]
        set key [list $check $crossed $top_start $top_end]
        if {![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 1]} {
          dict set rows $key [list $kind $slack $start $end $type]
        }
      }
    }
  }
  if {![dict size $rows]} {
    stop boundary_flat/$mode/$corner "no timed path crosses a lane pin"
  }
  set channel [open $out/flat.$mode.$corner.tsv w]
  dict for {key value} $rows {
    lassign $key check crossed top_start top_end
    lassign $value kind slack start end type
    puts $channel [join [list $check $kind [join $crossed " "] $top_start $top_end $slack $start $end $type] "\t"]
  }
  close $channel
  puts [format "note  %-32s %d paths across %d lane pins, %d pins with no timed path, clock pins left out: %s" \
    boundary_flat/$mode/$corner [dict size $rows] [llength $boundary] $pins_without_paths [join $clock_pins " "]]
  exit 0
}

# view role
# each flat path is timed again from its top-side start, through its lane pins, to its top-side end; a
# lane pin stands for the start or end that the flat path has inside the lane
set limit $::env(BOUNDARY_LIMIT)

# path classes that a view cannot time as flat timing does, this mode's by check and top-side start
set unmodeled {}
set channel [open $::env(BOUNDARY_UNMODELED)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(setup|hold)\s+(\S+)\s+(\S.*)$} $line -> class_mode class_check class_start reason]} {
    stop boundary_view/$mode/$corner "unparsed line in [file tail $::env(BOUNDARY_UNMODELED)]: $line"
  }
  if {$class_mode eq $mode} {
    dict set unmodeled [list $class_check $class_start] $reason
  }
}
close $channel
set channel [open $out/flat.$mode.$corner.tsv]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set compared {}
foreach line $lines {
  set fields [split $line "\t"]
  if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 5]] ||
      [lindex $fields 0] ni {setup hold} || [lindex $fields 1] ni {into out lane through}} {
    stop boundary_view/$mode/$corner "unparsed line in flat.$mode.$corner.tsv: $line"
  }
  lassign $fields check kind crossed top_start top_end flat start end type
  set crossed [split $crossed " "]
  set query [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 -sort_by_slack]
  set throughs $crossed
  if {$top_start ne "-"} {
    lappend query -from [named $top_start]
  }
  if {$top_end ne "-"} {
    lappend query -to [named $top_end]
  } else {
    lappend query -to [get_pins [lindex $crossed end]]
    set throughs [lrange $crossed 0 end-1]
  }
  foreach pin $throughs {
    lappend query -through [get_pins $pin]
  }
  set view "-"
  if {![catch {find_timing_paths {*}$query} paths] && [llength $paths]} {
    set view [get_property [lindex $paths 0] slack]
  }
  lappend compared [list $check $kind $crossed $top_start $top_end $flat $view $start $end $type]
}

# full comparison
set compared [lsort -real -index 5 $compared]
set channel [open $out/paths.$mode.$corner.tsv w]
puts $channel [join {check direction lane_pins top_start top_end flat_ns view_ns view_minus_flat_ns flat_start flat_end flat_end_kind} "\t"]
foreach row $compared {
  lassign $row check kind crossed top_start top_end flat view start end type
  set gap [expr {$view eq "-" ? "-" : [format %.4f [expr {$view - $flat}]]}]
  puts $channel [join [list $check $kind [join $crossed " "] $top_start $top_end [format %.4f $flat] \
    [expr {$view eq "-" ? "-" : [format %.4f $view]}] $gap $start $end $type] "\t"]
}
close $channel

# unmodeled classes
# each is reported with both slacks and held by its flat slack alone. A class must be bound in flat
# timing by a path delay exception, which is what the view cannot carry: one that finds no path, or whose
# paths meet an ordinary check, fails, and its paths are then compared as all others are.
set table [open $out/table.$mode.$corner.txt w]
dict for {class reason} $unmodeled {
  lassign $class class_check class_start
  set name boundary_unmodeled/$mode/$corner
  set rows {}
  set kept {}
  foreach row $compared {
    if {[lindex $row 0] eq $class_check && [lindex $row 3] eq $class_start} {
      lappend rows $row
    } else {
      lappend kept $row
    }
  }
  if {![llength $rows]} {
    result $name 0 "no $class_check path from $class_start, which is listed as a class that the view cannot time"
    continue
  }
  set bound [llength [lsearch -all -exact -index 9 $rows path_delay]]
  if {$bound != [llength $rows]} {
    result $name 0 "[expr {[llength $rows] - $bound}] of [llength $rows] $class_check paths from $class_start meet a check in flat timing, not a path delay bound"
    continue
  }
  set compared $kept
  lassign [lindex $rows 0] - - crossed - - flat view
  set gap [expr {$view eq "-" ? "no view path" : [format "view - flat %+.3f ns" [expr {$view - $flat}]]}]
  result $name [expr {$flat >= 0.0}] [format "%d %s paths from %s held by flat slack alone: worst flat %.3f ns, view %s, %s, at %s; %s" \
    [llength $rows] $class_check $class_start $flat [string trim [slack_text $view]] $gap [join $crossed " "] $reason]
  foreach row [lrange $rows 0 9] {
    lassign $row check kind crossed top_start top_end flat view
    set gap "      -"
    if {$view ne "-"} {
      set gap [format "%+7.3f" [expr {$view - $flat}]]
    }
    puts $table [format "%-7s %-6s %-5s %-7s %-5s %-9s %s %s %s  %s  %s" $mode $corner $check $kind slack unmodeled \
      [slack_text $flat] [slack_text $view] $gap [join $crossed " "] $top_start]
  }
}

# verdicts and table, by check and direction
set directions {into "into a lane" out "out of a lane" lane "lane to lane" through "through a lane"}
foreach check {setup hold} {
  foreach {kind title} $directions {
    set rows [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $compared $check] $kind]
    set name boundary_${check}_$kind/$mode/$corner
    if {![llength $rows]} {
      if {$kind in {into out}} {
        result $name 0 "no path $title found"
      } else {
        puts [format "note  %-32s no path %s" $name $title]
      }
      continue
    }
    set unmatched 0
    set over 0
    set gap_row {}
    foreach row $rows {
      lassign $row - - - - - flat view
      if {$view eq "-"} {
        incr unmatched
        continue
      }
      set gap [expr {$view - $flat}]
      if {abs($gap) > $limit} {
        incr over
      }
      if {![llength $gap_row] || abs($gap) > abs([lindex $gap_row end])} {
        set gap_row [concat $row $gap]
      }
    }
    lassign [lindex $rows 0] - - crossed top_start top_end flat view
    set worst [format "worst flat %.3f ns, view %s, at %s" $flat [string trim [slack_text $view]] [join $crossed " "]]
    if {[llength $gap_row]} {
      set gap_crossed [lindex $gap_row 2]
      set gap [lindex $gap_row end]
      set largest [format "largest view - flat %+.3f ns at %s" $gap [join $gap_crossed " "]]
    } else {
      set largest "no path matched"
    }
    result $name [expr {!$unmatched && !$over && $flat >= 0.0}] \
      "[llength $rows] paths, $worst; $largest; $over over, $unmatched unmatched (limit $limit)"

    # worst ten by flat slack, then the ten largest differences
    set gaps [lsort -real -decreasing -index end [lmap row $rows {
      if {[lindex $row 6] eq "-"} continue
      concat $row [expr {abs([lindex $row 6] - [lindex $row 5])}]
    }]]
    foreach {label list} [list slack [lrange $rows 0 9] gap [lrange $gaps 0 9]] {
      foreach row $list {
        lassign $row - - crossed top_start top_end flat view
        if {$view eq "-"} {
          set gap "      -"
          set state unmatched
        } else {
          set gap [format "%+7.3f" [expr {$view - $flat}]]
          set state [expr {abs($view - $flat) > $limit ? "over" : "within"}]
        }
        set top [dict get [list into $top_start out $top_end lane - through "$top_start > $top_end"] $kind]
        puts $table [format "%-7s %-6s %-5s %-7s %-5s %-9s %s %s %s  %s  %s" $mode $corner $check $kind $label $state \
          [slack_text $flat] [slack_text $view] $gap [join $crossed " "] $top]
      }
    }
  }
}
close $table

puts "boundary timing $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
