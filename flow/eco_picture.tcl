# picture of a metal change's region from its DEF, with the wiring of the change's nets alone
# PICTURE_DEF, PICTURE_LEFS (technology first), PICTURE_NETS (name patterns), PICTURE_AREA (um) and
# PICTURE_PNG come from the environment
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the wires of every other signal net are taken out of this session's copy
set found 0
foreach net [[ord::get_db_block] getNets] {
  set keep 0
  foreach pattern $::env(PICTURE_NETS) {
    if {[string match $pattern [$net getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    incr found
  } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$found == 0} {
  puts "FAIL picture: no net matches $::env(PICTURE_NETS)"
  exit 1
}
puts "picture: wiring of $found nets"

save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {{Shape Types/Fills} false} -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $::env(PICTURE_PNG)
exit
