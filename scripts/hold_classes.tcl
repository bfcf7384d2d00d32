# sourced by hold_buffers.tcl once the database, libraries and constraints are read

proc hold_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_dlygate* $name] || [string match hold* [$inst getName]]}
}

proc passes_through {inst} {
  set name [[$inst getMaster] getName]
  expr {[hold_buffer $inst] || [string match sg13g2_buf_* $name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins and ports that a net reaches through buffers and delay cells; a clock net on the way stops
# the walk and is returned alone.
proc sinks_of {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getSigType] eq "CLOCK"} {
      return [list clock]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [passes_through $inst]} {
        lappend todo [output_net $inst]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# Class of one pin that a hold buffer delays, with a detail for the listing.
proc sink_class {sink} {
  if {$sink eq "clock"} {
    return [list clock balance]
  }
  if {[string match *dbBTerm* $sink]} {
    if {[string match scan_out* [$sink getName]]} {
      return [list shift scan_out_port]
    }
    return [list other "port [regsub {\[.*} [$sink getName] {}]"]
  }
  set inst [$sink getInst]
  set master [$inst getMaster]
  set pin [[$sink getMTerm] getName]
  if {[$master isBlock] && [string match RM_IHPSG13* [$master getName]]} {
    if {[string match *_DIN* $pin]} {
      return [list sram data]
    } elseif {[string match *_ADDR* $pin]} {
      return [list sram address]
    }
    return [list sram control]
  }
  if {[$master isBlock] && [string match scan_in* $pin]} {
    return [list shift lane_scan_in]
  }

  # the worst hold path to the pin names its start
  set start_clock ""
  set end_clock ""
  set start ""
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  if {$sta_pin ne "NULL" && $sta_pin ne ""} {
    set ends [sta::find_timing_paths -to $sta_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      set ends [sta::find_timing_paths -through $sta_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends]} {
      set path_end [lindex $ends 0]
      set start_clock [sta::get_full_name [sta::get_property $path_end startpoint_clock]]
      set end_clock [sta::get_full_name [sta::get_property $path_end endpoint_clock]]
      set start [sta::get_full_name [sta::get_property $path_end startpoint]]
    }
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return [list crossing "$start_clock to $end_clock"]
  }
  if {[string match scan_in* $start] || [regexp {^u_lane[0-9]/scan_out} $start]} {
    return [list shift [expr {[string match scan_in* $start] ? "scan_in port" : "lane_scan_out"}]]
  }
  if {$pin eq "SCD" || [string match scan_lockup* [$inst getName]]} {
    return [list shift top_chain]
  }
  if {[$master isBlock]} {
    return [list lane lane_input]
  }
  if {[regexp {^u_lane[0-9]/} $start]} {
    return [list lane lane_output]
  }
  if {[regexp {^u_port[0-9]\.} [$inst getName]]} {
    return [list lane port_register]
  }
  if {$start eq ""} {
    return [list other "untimed $pin"]
  }
  return [list other [expr {[string match u_* [$inst getName]] ? [lindex [split [$inst getName] .] 0] : "top"}]]
}

# buffers go to the first class of their pins in this order
set class_order {clock sram crossing shift lane other}
foreach class $class_order {
  set class_count($class) 0
  set class_area($class) 0.0
  set class_detail($class) {}
}

foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set net [output_net $inst]
  if {$net eq "NULL"} {
    set class other
    set detail unconnected
  } else {
    set best [llength $class_order]
    set class other
    set detail unloaded
    foreach sink [sinks_of $net] {
      lassign [sink_class $sink] sink_class sink_detail
      set rank [lsearch $class_order $sink_class]
      if {$rank < $best} {
        set best $rank
        set class $sink_class
        set detail $sink_detail
      }
    }
  }
  incr class_count($class)
  set class_area($class) [expr {$class_area($class) + $area}]
  dict incr class_detail($class) $detail
}

foreach class $class_order {
  set parts [lmap {detail count} [lsort -stride 2 -index 1 -integer -decreasing $class_detail($class)] {
    format "%s %d" $detail $count
  }]
  puts [format "note  hold_buffers/%s class %-8s %5d buffers %8.0f um2  (%s)" $level $class \
    $class_count($class) $class_area($class) [join $parts ", "]]
}
