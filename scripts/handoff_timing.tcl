# environment: HANDOFF_LEVEL, HANDOFF_NAME (the set's name where it differs from the level),
# HANDOFF_MODE, HANDOFF_CORNER (the sign-off's corner name), HANDOFF_GRADE and HANDOFF_PERIOD (the speed
# grade and its core clock period), HANDOFF_NETLIST, HANDOFF_LIBS (that corner alone), HANDOFF_SPEF,
# HANDOFF_SDC, HANDOFF_REPORT (the grade's sign-off report.json of the level), HANDOFF_MODES and
# HANDOFF_CORNERS (every mode and corner that the sessions cover)
package require json

set level $::env(HANDOFF_LEVEL)
set set_name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $level}]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set grade $::env(HANDOFF_GRADE)
set tolerance 0.005
set failures 0

proc result {name ok text} {
  puts [format "%-4s %-14s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $::set_name/$::grade $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {text} {
  result session/$::mode/$::corner 0 $text
  exit 1
}

# inputs
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) \
              $::env(HANDOFF_REPORT)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# sign-off figures
set channel [open $::env(HANDOFF_REPORT)]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report checks slack items]} {
  stop "no slack items in $::env(HANDOFF_REPORT)"
}

# the report must come from this grade's sign-off, because a swap of report and constraints between the
# grades would match slack for slack
if {![dict exists $report figures period_clk_ns]} {
  stop "no clk period in $::env(HANDOFF_REPORT)"
}
set period [dict get $report figures period_clk_ns]
if {abs($period - $::env(HANDOFF_PERIOD)) > 0.0005} {
  stop "sign-off report times clk at $period ns, not at the $grade grade's $::env(HANDOFF_PERIOD) ns"
}
set signoff {}
foreach item [dict get $report checks slack items] {
  lassign [split [dict get $item name] /] check item_mode item_corner
  if {$check ni {setup hold}} {
    continue
  }
  if {$item_mode ni $::env(HANDOFF_MODES) || $item_corner ni $::env(HANDOFF_CORNERS)} {
    result coverage 0 "sign-off item [dict get $item name] is not compared by any session"
  }
  if {![regexp {^(-?[0-9.eE+-]+) ns} [dict get $item text] -> value]} {
    stop "unparsed sign-off item [dict get $item name]: [dict get $item text]"
  }
  dict set signoff [dict get $item name] $value
}

# design
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes $level]} {
  stop "a cell of $::env(HANDOFF_NETLIST) is in no library"
}
if {[catch {read_spef $::env(HANDOFF_SPEF)} message]} {
  stop "parasitics not read: $message"
}
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  stop "constraints not read: $message"
}

# worst slack by check
# outputs get a group of their own, and recovery and removal have theirs already, so the worst few ends
# of each group hold the worst register and macro check. Sign-off's setup and hold count the checks at
# latches' data pins too (the scan lockup latches), which the timer names latch setup and latch hold.
group_path -name handoff_outputs -to [all_outputs]
foreach {side check} {max setup min hold} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
    if {[$path_end is_output_delay] || [$path_end check_role] ni [list $check "latch $check"]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [$path_end pin]]
    }
  }
  set name $check/$mode/$corner
  if {$worst eq ""} {
    result $name 0 "no $check check found"
  } elseif {![dict exists $signoff $name]} {
    result $name 0 [format "%.4f ns at %s, no sign-off item of this name" $worst $endpoint]
  } else {
    set reference [dict get $signoff $name]
    set apart [expr {abs($worst - $reference)}]
    result $name [expr {$apart <= $tolerance}] \
      [format "%.4f ns, sign-off %.4f ns, %.1f ps apart (limit %.0f) at %s" \
        $worst $reference [expr {$apart * 1000}] [expr {$tolerance * 1000}] $endpoint]
  }
}
exit [expr {$failures > 0}]
