# usage: tclsh scripts/shift_view_clock.tcl VIEW.lib SHIFTED.lib SHIFT_NS
# a copy of a block's timing view whose clock reaches its registers SHIFT_NS later: arcs from clk and
# the clock-tree latency grow by the shift, setup and recovery times shrink by it, hold and removal
# times grow by it
lassign $argv source target shift
if {[llength $argv] != 3 || ![string is double -strict $shift]} {
  puts stderr "usage: shift_view_clock.tcl VIEW.lib SHIFTED.lib SHIFT_NS"
  exit 1
}

proc shifted {line delta} {
  set parts [split $line "\""]
  for {set i 1} {$i < [llength $parts]} {incr i 2} {
    set numbers {}
    foreach number [split [lindex $parts $i] ","] {
      if {![string is double -strict [string trim $number]]} {
        error "not a number in a table: $line"
      }
      lappend numbers [format %.5f [expr {$number + $delta}]]
    }
    lset parts $i [join $numbers ","]
  }
  join $parts "\""
}

set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# each timing group is read whole, then its tables are moved by the sign that its type gives
set result {}
set shifted_groups {}
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    lappend result $line
    incr index
    continue
  }
  set group {}
  set depth 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    incr index
    if {$depth == 0} {
      break
    }
  }
  set related ""
  set type combinational
  regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} [join $group "\n"] -> related
  regexp {timing_type\s*:\s*([a-z_]+)\s*;} [join $group "\n"] -> type
  set delta 0
  if {$related eq "clk" || [string match *_clock_tree_path $type]} {
    switch -glob -- $type {
      rising_edge - falling_edge - *_clock_tree_path {
        set delta $shift
      }
      setup_* - recovery_* {
        set delta [expr {-$shift}]
      }
      hold_* - removal_* {
        set delta $shift
      }
    }
  }
  if {$delta == 0} {
    lappend result {*}$group
    continue
  }
  dict incr shifted_groups $type
  set table 0
  set values 0
  foreach line $group {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line]} {
      set table 1
    } elseif {[regexp {^\s*[a-z_]+\s*\(} $line] && ![regexp {^\s*values\s*\(} $line]} {
      set table 0
    }
    if {$table && [regexp {^\s*values\s*\(} $line]} {
      set values 1
    }
    if {$values} {
      set line [shifted $line $delta]
      if {[string match *)* $line]} {
        set values 0
      }
    }
    lappend result $line
  }
}
if {![dict size $shifted_groups]} {
  puts stderr "no timing group from clk in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "shifted by $shift ns: [join [lmap {type count} $shifted_groups {list $count $type}] {, }]"
