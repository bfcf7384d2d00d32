# environment: EXTRACT_LEFS, EXTRACT_DEF (the routed level), EXTRACT_RULES, EXTRACT_NAME and EXTRACT_DIR
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# fill as grounded metal
# the extraction reads no fill shapes, so for the fill's own timing check they become the wiring of a
# ground net. Fill floats in silicon, and grounded it couples at least as much to its neighbours.
if {[info exists ::env(EXTRACT_FILL)] && $::env(EXTRACT_FILL)} {
  set block [ord::get_db_block]
  set ground [odb::dbNet_create $block FILL_GROUND]
  $ground setSpecial
  $ground setSigType GROUND
  set wire [odb::dbSWire_create $ground ROUTED]
  set count 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    odb::dbFill_destroy $fill
    incr count
  }
  if {$count == 0} {
    error "no fill in $::env(EXTRACT_DEF)"
  }
  puts "parasitics: $count fill shapes taken as grounded metal"
}

# extraction
# the views take this extraction of the final DEF, which is the one that the sign-off times with. The
# router's own extraction gave the lane about 4% more wire capacitance, and a hand-off set timed with it
# missed the sign-off's slack by up to 67 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set base $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)
write_spef $base.nominal.spef

# corners
# the kit's extraction rules are nominal. The slow and fast corners take the capacitance spread of its
# other rule sets (1.12 and 0.88), written into the unit line of each corner's SPEF.
set channel [open $base.nominal.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set text $nominal
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit line in the extracted SPEF"
  }
  set channel [open ${base}_$corner.spef w]
  puts -nonewline $channel $text
  close $channel
}
file delete $base.nominal.spef
puts "parasitics: ${base}_slow.spef, ${base}_typ.spef and ${base}_fast.spef"
