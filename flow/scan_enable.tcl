# scan enable tree
# timing-driven placement buffers scan_en while the placement constraints hold it at 0, so its tree
# follows no timing. With the spare groups fixed it came out 26 to 28 cells deep, 3.8 ns over the shift
# budget once the tree was timed, and the repair that followed strung buffers onto the reset net. Every
# scan_en load is joined to the port's net again and the tree's cells are removed, so that the resize
# step builds a new tree by fanout and wire length.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
if {$port_net eq "NULL"} {
  error "scan_en drives no net"
}

set cells {}
set sinks {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      lappend cells $inst
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      lappend nets [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}

foreach iterm $sinks {
  if {[$iterm getNet] ne $port_net} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
foreach inst $cells {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  odb::dbInst_destroy $inst
  if {$output ne "" && $output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "scan enable: [llength $cells] tree cells removed, [llength $sinks] loads on the port's net"
