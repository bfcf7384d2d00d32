# environment: VIEW_LIBS (any one corner), VIEW_ODB, VIEW_NETLIST, VIEW_SPEF
# the parasitics are written in the units of the libraries read, so at least one must be read first.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
write_verilog $::env(VIEW_NETLIST)

# parasitics
# the platform's extraction rules hold a single model, so one file serves both corners. A database
# that has no routing yet gets the placement estimate instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}
puts "views: [expr {$routed ? "extracted" : "estimated from placement"}], $::env(VIEW_NETLIST) and $::env(VIEW_SPEF)"
