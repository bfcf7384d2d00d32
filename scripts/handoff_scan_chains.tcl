# environment: CHAINS_ODB (routed database), CHAINS_PLAN (the stitch plan of the level), CHAINS_OUT, and
# CHAINS_LANE (the lane's traced chain file) at the top
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]
set level [$block getName]
set failures 0

proc result {name ok text} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {name text} {
  result $name 0 $text
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

proc is_buffer {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# clock domain
# a clock net is traced back through the tree's buffers and inverters and through clock gates to the
# input port that drives it.
set domains {}
proc domain {net} {
  set path {}
  while {![dict exists $::domains [$net getName]]} {
    lappend path [$net getName]
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      dict set ::domains [$net getName] $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set pin CLK
    } elseif {[is_buffer $master] || [string match sg13g2_inv_* $master]} {
      set pin A
    } else {
      return ""
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  set root [dict get $::domains [$net getName]]
  foreach name $path {
    dict set ::domains $name $root
  }
  return $root
}

proc clock_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  domain $net
}

# scan successor
# the scan data net of an element also feeds functional logic, and repair may have moved the scan input
# behind buffers (hold repair among them) or an inverter pair, so every load behind buffers and inverters
# is searched, with the number of inversions on the way, and exactly one scan input must be found.
proc successor {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match {scan_in\[*} $pin]} {
        lappend found [list block $inst $inverted $pin]
      } elseif {[string match sg13g2_sdf* $name] && $pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {$name eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {([is_buffer $name] || [string match sg13g2_inv_* $name]) && $pin eq "A"} {
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $name] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match sg13g2_inv_* $name]}]]
        }
      }
    }
  }
  return $found
}

# stitch plan
foreach file [list $::env(CHAINS_PLAN) {*}[expr {$level eq "bdm_lane" ? {} : [list $::env(CHAINS_LANE)]}]] {
  if {![file readable $file]} {
    stop inputs "missing input $file"
  }
}
set plan {}
set planned_order {}
set channel [open $::env(CHAINS_PLAN)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
    dict set plan $index $length
    dict set planned_order $index {}
  } elseif {[regexp {^  (flop|latch) (\S+)$} $line -> kind name]} {
    dict lappend planned_order $index [list $kind [plain $name]]
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    stop plan "unparsed line in $::env(CHAINS_PLAN): $line"
  }
}
close $channel

# lane segments, for the top
set lane_segments {}
set lane_elements {}
if {$level ne "bdm_lane"} {
  set channel [open $::env(CHAINS_LANE)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) length (\d+)} $line -> index input output length]} {
      set segment $index
      dict set lane_segments $segment input $input
      dict set lane_segments $segment output $output
      dict set lane_segments $segment length $length
      dict set lane_elements $segment {}
    } elseif {[regexp {^\s+(\d+|-)\s+(flop|latch)\s+(\S+)\s+(\S+)( inverted)?$} $line -> position kind name clock inverted]} {
      dict lappend lane_elements $segment [list $kind $name [expr {$inverted ne ""}]]
    } elseif {[regexp {^\s+\S} $line]} {
      stop lane "unparsed line in $::env(CHAINS_LANE): $line"
    }
  }
  close $channel
  if {![dict size $lane_segments]} {
    stop lane "no chain found in $::env(CHAINS_LANE)"
  }
  dict for {segment value} $lane_segments {
    set count [llength [lsearch -all -index 0 [dict get $lane_elements $segment] flop]]
    if {$count != [dict get $value length]} {
      stop lane "lane chain $segment lists $count flops for a length of [dict get $value length]"
    }
  }
}

# chains
set chains {}
set on_chain {}
for {set index 0} {[set input [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set name chain_$index
  set elements {}
  set net [$input getNet]
  set output ""
  set broken ""
  while {$output eq "" && $broken eq ""} {
    set found [successor $net]
    if {[llength $found] != 1} {
      set after [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$index\]"}]
      set names [lmap entry $found {expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [plain [[lindex $entry 1] getName]]}}]
      set broken [expr {[llength $found] ? "[llength $found] scan inputs follow $after: [lrange $names 0 3]" :
        "no scan input follows $after"}]
      break
    }
    lassign [lindex $found 0] kind object inverted pin
    switch $kind {
      port {
        set output $object
      }
      block {
        set segment ""
        dict for {key value} $lane_segments {
          if {[dict get $value input] eq $pin} {
            set segment $key
          }
        }
        if {$segment eq ""} {
          set broken "[$object getName]/$pin is no scan input of the lane's chain file"
          break
        }
        set prefix [$object getName]
        set clock [clock_of $object clk]
        set first 1
        foreach element [dict get $lane_elements $segment] {
          lassign $element lane_kind lane_name lane_inverted
          lappend elements [list $lane_kind $prefix/$lane_name $clock [expr {$first ? $inverted : $lane_inverted}]]
          set first 0
        }
        set net [[$object findITerm [dict get $lane_segments $segment output]] getNet]
      }
      flop - latch {
        if {[dict exists $on_chain [$object getName]]} {
          set broken "[plain [$object getName]] is reached a second time"
          break
        }
        dict set on_chain [$object getName] 1
        set clock [clock_of $object [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]]
        lappend elements [list $kind [plain [$object getName]] $clock $inverted]
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      set broken "[lindex $elements end 1] drives no net"
    }
  }
  if {$broken ne ""} {
    result $name 0 "broken: $broken"
    continue
  }
  if {$output ne "scan_out\[$index\]"} {
    result $name 0 "ends at $output"
    continue
  }

  set flops [llength [lsearch -all -index 0 $elements flop]]
  set latches [llength [lsearch -all -index 0 $elements latch]]
  if {![dict exists $plan $index]} {
    result $name 0 "chain is not in the stitch plan"
    continue
  }
  set planned [dict get $plan $index]
  set top_part [lmap element $elements {expr {[string first / [lindex $element 1]] < 0 ? [lrange $element 0 1] : [continue]}}]
  set as_planned [expr {$top_part eq [dict get $planned_order $index]}]
  set unknown [lsearch -all -inline -index 2 $elements {}]
  set inversions [llength [lsearch -all -index 3 $elements 1]]
  set text "$flops flops and $latches lockup latches, plan $planned flops,\
    [expr {$as_planned ? "order as planned" : "order differs from the plan"}], $inversions inverting links"
  if {[llength $unknown]} {
    append text ", no clock domain for [llength $unknown] cells, first [lindex $unknown 0 1]"
  }
  result $name [expr {$flops == $planned && $as_planned && ![llength $unknown]}] $text
  dict set chains $index [list $output $elements]
}
if {![dict size $chains] && !$failures} {
  stop chains "no scan_in port found"
}
if {[dict size $chains] != [dict size $plan]} {
  result chains 0 "[dict size $chains] chains traced, [dict size $plan] in the stitch plan"
}

# every scan flop on a chain
set missing {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend missing [plain [$inst getName]]
  }
}
result unchained [expr {![llength $missing]}] "[llength $missing] scan flops of $level on no chain [lrange $missing 0 2]"

# chain order file
set flops 0
set latches 0
set inversions 0
dict for {index chain} $chains {
  foreach element [lindex $chain 1] {
    incr [expr {[lindex $element 0] eq "flop" ? "flops" : "latches"}]
    incr inversions [lindex $element 3]
  }
}
set channel [open $::env(CHAINS_OUT) w]
puts $channel "$level scan chains, traced from the routed database"
puts $channel "[dict size $chains] chains, $flops flops, $latches lockup latches"
puts $channel "Shift with scan_mode = 1 and scan_en = 1. Cells are listed in shift order from the scan input with"
puts $channel "the clock port that clocks them. Positions count flops, and a lockup latch adds no shift cycle."
if {$inversions} {
  puts $channel "A cell marked inverted takes the inverse of the data of the cell before it."
}
dict for {index chain} $chains {
  lassign $chain output elements
  set length [llength [lsearch -all -index 0 $elements flop]]
  puts $channel ""
  puts $channel "chain $index scan_in\[$index\] $output length $length"
  set position 0
  foreach element $elements {
    lassign $element kind name clock inverted
    set mark [expr {$inverted ? " inverted" : ""}]
    if {$kind eq "flop"} {
      puts $channel [format "  %5d  flop   %s %s%s" [incr position] $name $clock $mark]
    } else {
      puts $channel [format "  %5s  latch  %s %s%s" - $name $clock $mark]
    }
  }
}
close $channel
puts "scan chains: [dict size $chains] chains, $flops flops, $latches lockup latches written to $::env(CHAINS_OUT)"
exit [expr {$failures > 0}]
