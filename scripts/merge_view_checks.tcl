# usage: tclsh scripts/merge_view_checks.tcl DELAYS.lib CHECKS.lib VIEW.lib
# a block's timing view from two models of one session: its delay arcs from DELAYS.lib, written without
# derates, and its check arcs from CHECKS.lib, written with them. The two must agree line for line
# outside their check arcs' tables.
lassign $argv delays checks target
if {[llength $argv] != 3} {
  puts stderr "usage: merge_view_checks.tcl DELAYS.lib CHECKS.lib VIEW.lib"
  exit 1
}

proc fail {text} {
  puts stderr "merge_view_checks: $text"
  exit 1
}

# a file as a list of items: a plain line, or a whole timing group as {group TYPE LINES}
proc items {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      lappend result [list line $line]
      continue
    }
    set group [list $line]
    set depth 1
    while {$depth > 0} {
      if {$index >= [llength $lines]} {
        fail "unclosed timing group in $file"
      }
      set line [lindex $lines $index]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      incr index
    }
    if {![regexp {timing_type\s*:\s*([a-z_]+)\s*;} [join $group "\n"] -> type]} {
      set type combinational
    }
    lappend result [list group $type $group]
  }
  return $result
}

proc is_check {type} {
  expr {[regexp {^(setup|hold|recovery|removal|skew|nochange|non_seq_setup|non_seq_hold)_} $type] ||
        $type in {min_pulse_width minimum_period}}
}

# the lines of a group that are not table values, to match the two models' groups
proc frame {lines} {
  lmap line $lines {
    if {[regexp {^\s*(values\s*\(|")} $line]} continue
    set line
  }
}

set plain [items $delays]
set derated [items $checks]
if {[llength $plain] != [llength $derated]} {
  fail "$delays and $checks differ in shape: [llength $plain] and [llength $derated] items"
}

set merged {}
set counts {}
set header "/* timing view merged by scripts/merge_view_checks.tcl: delay arcs from [file tail $delays],\n   check arcs from [file tail $checks] */"
set number 0
foreach a $plain b $derated {
  incr number
  if {[lindex $a 0] ne [lindex $b 0]} {
    fail "item $number is a [lindex $a 0] in $delays and a [lindex $b 0] in $checks"
  }
  if {[lindex $a 0] eq "line"} {
    set line [lindex $a 1]
    if {$line ne [lindex $b 1] && ![regexp {^/\* generated-by:} $line]} {
      fail "line $number differs outside the timing groups: '$line' and '[lindex $b 1]'"
    }
    lappend merged $line
    if {[regexp {^/\* generated-by:} $line]} {
      lappend merged $header
    }
    continue
  }
  lassign $a - type lines
  if {[frame $lines] ne [frame [lindex $b 2]]} {
    fail "timing group $number ($type) differs outside its tables"
  }
  if {[is_check $type]} {
    lappend merged {*}[lindex $b 2]
    dict incr counts "$type from [file tail $checks]"
  } else {
    lappend merged {*}$lines
    dict incr counts "$type from [file tail $delays]"
  }
}
if {[lsearch -glob $merged {/\* timing view merged*}] < 0} {
  set merged [linsert $merged 0 $header]
}

set channel [open $target w]
puts -nonewline $channel [join $merged "\n"]
close $channel
puts "merged $target: [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]"
