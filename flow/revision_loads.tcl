# environment: LOADS_ODB (the routed base top), LOADS_FILE
# writes each revision bit's loads in the base as "bit instance pin", one a line
read_db $::env(LOADS_ODB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  if {![regexp {^u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(one|zero)\.u_tie$} [$inst getName] -> bit]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend lines [list $bit [[$load getInst] getName] [[$load getMTerm] getName]]
      }
    }
  }
}
if {[llength $lines] == 0} {
  error "revision loads: no loads found on the revision tie cells"
}
set channel [open $::env(LOADS_FILE) w]
foreach line [lsort -index 0 -integer $lines] {
  puts $channel $line
}
close $channel
puts "revision loads: [llength $lines] loads of [llength [lsort -unique [lmap line $lines {lindex $line 0}]]] bits"
