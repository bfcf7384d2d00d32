# environment: CLOCK_RUN (one level's sign-off output folder) and CLOCK_LIBS (the typical corner's
# standard cells, while the memories' Liberty comes from the run's power folder)
set run $::env(CLOCK_RUN)
set inputs [list $run/layout/final.odb $run/parasitics/typ_1p20V_25C.spef $run/power/ports.sdc \
  $run/power/clocks.log $run/activity/activity.tcl]
foreach file [concat $::env(CLOCK_LIBS) $inputs] {
  if {![file readable $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}

# design, wires and activity as the power check reads them
foreach lib [concat $::env(CLOCK_LIBS) [lsort [glob -nocomplain $run/power/macro*.lib]]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
set scene [sta::cmd_scene]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# clock cells, registers and the clock port, as the power check grouped them
set clock_cells {}
set registers {}
set source ""
set channel [open $run/power/clocks.log]
while {[gets $channel line] >= 0} {
  if {[regexp {^GROUP clock (.+)$} $line -> name]} {
    dict set clock_cells $name 1
  } elseif {[regexp {^GROUP sequential (.+)$} $line -> name]} {
    dict set registers $name 1
  } elseif {[regexp {^CLOCK (\S+) } $line -> name]} {
    set source $name
  }
}
close $channel
if {![dict size $clock_cells] || ![dict size $registers] || $source eq ""} {
  puts "Error: no clock groups or clock source in $run/power/clocks.log"
  exit 1
}
set source_density [lindex [get_property [get_ports $source] activity] 0]
if {!($source_density > 0)} {
  puts "Error: no activity on the clock port $source"
  exit 1
}

# tree from the port
set nets {}
set order {}
set queue [list [list [get_nets $source] "" ""]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net driver gate
  set name [plain $net]
  set loads {}
  set children {}
  foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
    set inst [$pin instance]
    set inst_name [plain $inst]
    set port [$pin liberty_port]
    set capacitance [expr {$port eq "NULL" ? 0.0 : [$port capacitance $scene max]}]
    if {[dict exists $clock_cells $inst_name]} {
      set enable [llength [get_pins -quiet -of_objects $inst -filter {direction == input}]]
      set kind [expr {$enable > 1 ? "gate" : "tree"}]
      set output [get_pins -of_objects $inst -filter {direction == output}]
      set child [get_nets -quiet -of_objects $output]
      if {[llength $output] != 1 || $child eq ""} {
        puts "Error: clock cell $inst_name has no single driven output"
        exit 1
      }
      lappend children [plain $child]
      lappend queue [list $child $inst_name [expr {$kind eq "gate" ? $inst_name : $gate}]]
    } elseif {[dict exists $registers $inst_name]} {
      set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "register"}]
    } else {
      set kind other
    }
    if {![dict exists $loads $kind]} {
      dict set loads $kind {count 0 capacitance 0.0}
    }
    dict set loads $kind count [expr {[dict get $loads $kind count] + 1}]
    dict set loads $kind capacitance [expr {[dict get $loads $kind capacitance] + $capacitance}]
  }
  if {$driver eq ""} {
    set density $source_density
    set power {0 0 0 0}
    set cell port
  } else {
    set density [lindex [get_property [get_pins -of_objects [get_cells $driver] -filter {direction == output}] activity] 0]
    set power [sta::instance_power [get_cells $driver] $scene]
    set cell [get_property [get_cells $driver] ref_name]
  }
  dict set nets $name [dict create driver $driver cell $cell gate $gate density $density \
    wire [$net wire_capacitance $scene max] pins [$net pin_capacitance $scene max] \
    loads $loads children $children power $power]
  lappend order $name
}
if {[llength $order] != [dict size $clock_cells] + 1} {
  puts "Error: [expr {[dict size $clock_cells] + 1 - [llength $order]}] clock cells not reached from $source"
  exit 1
}

# level of each net
# a leaf net drives register or memory clock pins, a branch net drives the cell of a leaf net, and the
# trunk is the rest
foreach name [lreverse $order] {
  set loads [dict get $nets $name loads]
  if {[dict exists $loads register] || [dict exists $loads macro]} {
    set level leaf
  } else {
    set level trunk
    foreach child [dict get $nets $name children] {
      if {[dict get $nets $child level] eq "leaf"} {
        set level branch
      }
    }
  }
  dict set nets $name level $level
}

# sums by part, gated or not
# a driver's switching power is shared over its net's wire and pins by capacitance
set sums {}
proc add {key value} {
  if {[dict exists $::sums $key]} {
    set value [expr {[dict get $::sums $key] + $value}]
  }
  dict set ::sums $key $value
}
foreach name $order {
  set net [dict get $nets $name]
  set side [expr {[dict get $net gate] eq "" ? "ungated" : "gated"}]
  set level [dict get $net level]
  set total [expr {[dict get $net wire] + [dict get $net pins]}]
  lassign [dict get $net power] internal switching leakage
  if {[dict get $net driver] eq ""} {
    continue
  }
  add "nets $side $level" 1
  add "wire_pf $side $level" [expr {[dict get $net wire] * 1e12}]
  add "pins_pf $side $level" [expr {[dict get $net pins] * 1e12}]
  set role [expr {[dict get $net gate] eq [dict get $net driver] ? "gate" : $level}]
  add "cells $side $role" 1
  add "type $side $role [dict get $net cell]" 1
  add "internal $side $role" [expr {$internal * 1e3}]
  add "leakage $side" [expr {$leakage * 1e3}]
  add "switching $side wire $level" [expr {$total > 0 ? $switching * 1e3 * [dict get $net wire] / $total : 0}]
  dict for {kind entry} [dict get $net loads] {
    add "load_count $side $kind" [dict get $entry count]
    add "load_pf $side $kind" [expr {[dict get $entry capacitance] * 1e12}]
    set part [expr {$kind eq "tree" ? "tree $level" : $kind}]
    add "switching $side $part" [expr {$total > 0 ? $switching * 1e3 * [dict get $entry capacitance] / $total : 0}]
  }
}
proc sum {key} {
  expr {[dict exists $::sums $key] ? [dict get $::sums $key] : 0.0}
}

# clock power by part, mW
puts [format "%-38s %9s %9s %9s" "power (mW)" ungated gated all]
set rows {}
foreach role {trunk branch leaf gate} {
  lappend rows "internal, $role cells" "internal $role"
}
foreach level {trunk branch leaf} {
  lappend rows "switching, $level wire" "switching wire $level"
}
foreach level {trunk branch leaf} {
  lappend rows "switching, tree pins on $level nets" "switching tree $level"
}
foreach kind {gate register macro other} {
  lappend rows "switching, $kind pins" "switching $kind"
}
set all {0.0 0.0}
foreach {label key} $rows {
  set ungated [sum "[lindex $key 0] ungated [lrange $key 1 end]"]
  set gated [sum "[lindex $key 0] gated [lrange $key 1 end]"]
  lset all 0 [expr {[lindex $all 0] + $ungated}]
  lset all 1 [expr {[lindex $all 1] + $gated}]
  puts [format "%-38s %9.4f %9.4f %9.4f" $label $ungated $gated [expr {$ungated + $gated}]]
}
set ungated [expr {[lindex $all 0] + [sum "leakage ungated"]}]
set gated [expr {[lindex $all 1] + [sum "leakage gated"]}]
puts [format "%-38s %9.4f %9.4f %9.4f" leakage [sum "leakage ungated"] [sum "leakage gated"] \
  [expr {[sum "leakage ungated"] + [sum "leakage gated"]}]]
puts [format "%-38s %9.4f %9.4f %9.4f" "clock power" $ungated $gated [expr {$ungated + $gated}]]
puts ""

# capacitance by level, pF
puts [format "%-12s %-7s %6s %9s %9s" level side nets wire_pf pins_pf]
foreach level {trunk branch leaf} {
  foreach side {ungated gated} {
    puts [format "%-12s %-7s %6d %9.3f %9.3f" $level $side [expr {int([sum "nets $side $level"])}] \
      [sum "wire_pf $side $level"] [sum "pins_pf $side $level"]]
  }
}
set port [dict get $nets [lindex $order 0]]
puts [format "%-12s %-7s %6d %9.3f %9.3f" port ungated 1 [expr {[dict get $port wire] * 1e12}] \
  [expr {[dict get $port pins] * 1e12}]]
puts ""

# loads on the clock nets
puts [format "%-10s %-7s %6s %9s" load side count pf]
foreach kind {tree gate register macro other} {
  foreach side {ungated gated} {
    puts [format "%-10s %-7s %6d %9.3f" $kind $side [expr {int([sum "load_count $side $kind"])}] [sum "load_pf $side $kind"]]
  }
}
puts ""

# cells by role and type
puts [format "%-7s %-7s %6s  %s" side role cells types]
foreach side {ungated gated} {
  foreach role {trunk branch leaf gate} {
    set types {}
    dict for {key count} $sums {
      if {[lrange $key 0 2] eq [list type $side $role]} {
        lappend types "[lindex $key 3] $count"
      }
    }
    puts [format "%-7s %-7s %6d  %s" $side $role [expr {int([sum "cells $side $role"])}] [join [lsort $types] ", "]]
  }
}
puts ""

# gates, with the power of each and of all that it drives
set gates {}
foreach name $order {
  set gate [dict get $nets $name gate]
  if {$gate eq ""} {
    continue
  }
  set net [dict get $nets $name]
  if {![dict exists $gates $gate]} {
    dict set gates $gate {0 0.0 0.0 0.0}
  }
  lassign [dict get $gates $gate] count capacitance power enabled
  set loads [dict get $net loads]
  if {[dict exists $loads register]} {
    incr count [dict get $loads register count]
  }
  set capacitance [expr {$capacitance + ([dict get $net wire] + [dict get $net pins]) * 1e12}]
  lassign [dict get $net power] internal switching leakage
  set power [expr {$power + ($internal + $switching + $leakage) * 1e3}]
  if {[dict get $net driver] eq $gate} {
    set enabled [expr {[dict get $net density] / $source_density}]
  }
  dict set gates $gate [list $count $capacitance $power $enabled]
}
puts [format "%-48s %8s %9s %10s %9s" gate enabled registers behind_pf power_mw]
foreach gate [lsort [dict keys $gates]] {
  lassign [dict get $gates $gate] count capacitance power enabled
  puts [format "%-48s %8.4f %9d %10.3f %9.4f" $gate $enabled $count $capacitance $power]
}
