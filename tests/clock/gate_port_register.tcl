# clock pin of one port register moved behind a clock gate, the named one or a new gate beside it
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

set inst [$block findInst $::env(FAULT_REGISTER)]
if {$inst eq "NULL"} {
  error "no register $::env(FAULT_REGISTER)"
}
set clock [$inst findITerm CLK]
if {[info exists ::env(FAULT_GATE)]} {
  set gate [$block findInst $::env(FAULT_GATE)]
  if {$gate eq "NULL"} {
    error "no clock gate $::env(FAULT_GATE)"
  }
} else {
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] fault_gate.u_cell]
  lassign [$inst getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [$clock getNet]
  [$gate findITerm GCLK] connect [odb::dbNet_create $block fault_gate_clock]
}
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "gated port register: $::env(FAULT_REGISTER) behind [$gate getName]"

write_db $::env(FAULT_OUT)
