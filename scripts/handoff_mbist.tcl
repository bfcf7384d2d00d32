# environment: MBIST_RUNS (folder of the gate-level runs), MBIST_MODEL (folder of their simulation model),
# MBIST_NETLISTS (the hand-off netlists that the runs must have used), MBIST_GRADE and MBIST_PERIOD (the
# speed grade and the core clock period that the runs must have used), MBIST_SEED, MBIST_INIT and
# MBIST_OUT (the results document)
set runs $::env(MBIST_RUNS)
set built $::env(MBIST_MODEL)
set grade $::env(MBIST_GRADE)
set period $::env(MBIST_PERIOD)
set failures 0

proc result {name ok text} {
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {name text} {
  result $name 0 $text
  exit 1
}

# reST simple table from a header row and data rows
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc microseconds {picoseconds} {
  format "%.2f us" [expr {$picoseconds / 1e6}]
}

# macros in the order of the fail map
set macros {}
foreach lane {0 1 2 3} {
  lappend macros [list "Lane $lane burst buffer" "u_lane$lane/u_burst_buffer.u_sram.u_macro" RM_IHPSG13_2P_256x32_c2_bm_bist]
  foreach bank {0 1} {
    lappend macros [list "Lane $lane histogram bank $bank" "u_lane$lane/u_histogram.g_bank\[$bank\].u_sram.u_macro" \
      RM_IHPSG13_1P_256x32_c2_bm_bist]
  }
}
lappend macros [list "Burst plan" u_scheduler.u_plan.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist]
lappend macros [list "Statistics bank 0" u_statistics.u_bank0.u_bank.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
lappend macros [list "Statistics bank 1" u_statistics.u_bank1.u_bank.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist]

# expected MBIST_STATUS: done set, pass set without a fault, and the fail map in bits 19:5
proc expected_status {fault} {
  expr {$fault < 0 ? 0x00006 : 0x00002 | (1 << ($fault + 5))}
}

# netlists of the runs against the hand-off netlists
set model $built/model/bdm_gate_tb
foreach file [list $built/netlists.txt $model {*}$::env(MBIST_NETLISTS)] {
  if {![file readable $file]} {
    stop inputs "missing input $file"
  }
}
set channel [open $built/netlists.txt]
set used {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> sum path]} {
    stop netlists "unparsed line in $built/netlists.txt: $line"
  }
  dict set used [file tail $path] [list $sum $path]
}
close $channel
set netlist_rows {}
foreach netlist $::env(MBIST_NETLISTS) {
  set sum [lindex [exec sha256sum $netlist] 0]
  set name [file tail $netlist]
  set ok [expr {[dict exists $used $name] && [lindex [dict get $used $name] 0] eq $sum}]
  result netlist/$name $ok [expr {$ok ? "runs used the hand-off netlist, SHA-256 $sum" :
    "runs did not use the hand-off netlist $netlist"}]
  lappend netlist_rows [list ``$name`` $sum]
}

# runs
set faults {-1}
for {set bit 0} {$bit < [llength $macros]} {incr bit} {
  lappend faults $bit
}
set result_rows {}
set times {}
foreach fault $faults {
  set run [expr {$fault < 0 ? "mbist" : "mbist_fault_$fault"}]
  set log $runs/$run.log
  if {![file readable $log]} {
    result $run 0 "missing log $log"
    lappend result_rows [list $run - - - - "missing log"]
    continue
  }
  if {[file mtime $log] < [file mtime $model]} {
    result $run 0 "log is older than the simulation model"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^GATE MBIST (PASS|FAIL)} $text -> verdict]} {
    result $run 0 "no verdict in $log"
    lappend result_rows [list $run - - - - "no verdict"]
    continue
  }
  if {![regexp -line {^clk period ([0-9.]+) ns} $text -> used] || abs($used - $period) > 0.0005} {
    result $run 0 "log shows no clk period of $period ns"
  }
  set injected -1
  regexp -line {^stuck-at-0 at address \d+ bit \d+ of the macro of fail map bit (\d+)} $text -> injected
  if {$injected != $fault} {
    result $run 0 "log shows a fault in bit $injected, not in bit $fault"
  }
  if {![regexp -line {^MBIST start at (\d+)} $text -> start] ||
      ![regexp -line {^MBIST_STATUS ([0-9a-fA-F]+) at (\d+) after (\d+) polls: busy (\d) done (\d) pass (\d) refused (\d) fail map ([0-9a-fA-F]+)} \
        $text -> status done_at polls busy done pass refused map]} {
    result $run 0 "verdict $verdict, but no MBIST start or status line in $log"
    lappend result_rows [list $run - - - - [string tolower $verdict]]
    continue
  }
  set expected [expected_status $fault]
  set ok [expr {$verdict eq "PASS" && "0x$status" == $expected}]
  result $run $ok [format "verdict %s, MBIST_STATUS 0x%s, expected 0x%05X" $verdict $status $expected]
  lappend times [expr {$done_at - $start}]
  lappend result_rows [list $run [expr {$fault < 0 ? "none" : "bit $fault"}] [format 0x%05X $expected] \
    0x$status 0x$map [string tolower $verdict]]
}

# commit
if {[catch {exec git rev-parse HEAD} commit]} {
  stop commit "no commit found: $commit"
}
set changes [expr {[catch {exec git status --porcelain --untracked-files=no} local] || $local ne ""}]

# document
set macro_rows {}
foreach macro $macros fault [lrange $faults 1 end] {
  lassign $macro title instance master
  lappend macro_rows [list $fault $title ``$instance`` $master [format 0x%05X [expected_status $fault]]]
}
set seed $::env(MBIST_SEED)
set init [dict get {0 zeros 1 ones 2 random} $::env(MBIST_INIT)]
set channel [open $::env(MBIST_OUT) w]
set title "bdm_top MBIST and TAP results, $grade MHz grade"
set rule [string repeat = [string length $title]]
puts $channel "$rule
$title
$rule

``bdm_top`` contains 15 SRAM macros, three in each of its four ``bdm_lane`` instances and three
in the top. The memory BIST tests all of them at once with March C- at the core clock, and it is
started and read back through the IEEE 1149.1 TAP on ``tck``. The same result can be read over APB.

The results below come from gate-level runs of the routed netlists of commit ``$commit``[expr {$changes ? " with local changes to tracked files" : ""}].
The top's netlist contains the four lane instances, which are linked to the lane's own netlist.

[table {Netlist SHA-256} $netlist_rows]

TAP instructions
================

The TAP follows the IEEE 1149.1 state machine, with ``trst_n`` as its asynchronous reset. The
instruction register is 4 bits long, captures 0b0001 and holds IDCODE after reset. Data registers
shift least significant bit first. ``tdo`` is launched on the rising edge of ``tck``, so the host
samples each bit on the next rising edge, one edge later than with a standard TAP (Interface chapter,
section tdo timing). Every other instruction code selects BYPASS.

[table {Instruction Code {Data register}} {
  {IDCODE 0b0001 {32 bits, captures 0x4BD01001}}
  {BYPASS 0b1111 {1 bit, captures 0}}
  {MBIST_START 0b1000 {1 bit, Update-DR with 1 requests a start}}
  {MBIST_STATUS 0b1001 {20 bits, the status word below}}
}]

[table {Bits Name Meaning} {
  {0 busy {Run in progress, or a start request not yet answered}}
  {1 done {Last run has ended, set until the next accepted start}}
  {2 pass {Fail map all zero, 0 while done is 0}}
  {3 refused {Most recent start request was refused}}
  {4 - 0}
  {19:5 fail {Fail map, bit 5+i holds macro i, 0 while done is 0}}
}]

Procedure
=========

The scheduler must be stopped (CTRL.ENABLE = 0) and no burst, dump or APB access may be in
progress. The full start conditions are listed in the Interface chapter, section Running MBIST.

#. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` = 1, then enter Run-Test/Idle
   with ``tms`` = 0.
#. Load MBIST_STATUS and capture it. After reset, busy, done, pass and refused read 0.
#. Load MBIST_START, shift 1 into its register and pass Update-DR.
#. Load MBIST_STATUS and capture it until done is 1 with busy at 0, or until refused is 1.
#. Read pass and the fail map from the same capture. A set bit of the fail map names a failing
   macro in the table below.
#. Write the burst plan again before the scheduler is enabled, because the run clears the memories.

Over APB, STATUS shows MBIST_BUSY, MBIST_DONE, MBIST_PASS and SRAM_LOCKED, and MBIST_FAIL holds the
fail map in the same bit order (Interface chapter, sections STATUS and MBIST_FAIL).

Expected status words
=====================

A run without a fault ends with MBIST_STATUS 0x00006 (done and pass). A fault in one macro alone
ends with done set, pass clear and that macro's bit set in the fail map.

[table {Bit Macro Instance Cell {MBIST_STATUS with a fault here}} $macro_rows]

Results
=======

The testbench asserts all three resets, reads ID and STATUS over APB, checks IDCODE and BYPASS
through the TAP and then follows the procedure above. A fault run holds bit 5 of address 77 at 0 in
the behavioural model of one macro for the whole run. Every run started from $init register and
memory contents with seed $seed. The clocks run at $period ns (``clk``), 20 ns (``pclk``) and 40 ns
(``tck``). A verdict of pass means that the status word, the fail map and the APB registers all
matched the expected values.

[table {Run Fault Expected Status {Fail map} Verdict} $result_rows]
"
if {[llength $times]} {
  set shortest [microseconds [tcl::mathfunc::min {*}$times]]
  set longest [microseconds [tcl::mathfunc::max {*}$times]]
  if {$shortest eq $longest} {
    puts $channel "In every run, done was captured $shortest of simulated time after the start request.\n"
  } else {
    puts $channel "Done was captured $shortest to $longest of simulated time after the start request.\n"
  }
}
puts $channel "The cells have no delays and the runs are two-state, so they check the function of the BIST,
the TAP and the path of the fail map, not timing, which the timing analysis covers. Each fault is a
single stuck cell placed in a behavioural model, so the runs do not test the macros themselves. Other
seeds, start states and fault sites were not run for this document."
close $channel
puts "mbist: [llength $result_rows] runs written to $::env(MBIST_OUT)"
exit [expr {$failures > 0}]
