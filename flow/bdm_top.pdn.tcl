# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 straps run east-west over the whole die, with 4.5 um width and at least 10 um between
# neighbours, so that the TopMetal2 wide-line spacing rule (TM2.bR) never applies. TopMetal1 straps
# feed the rails of the south region and are cut where the lanes stand.
# the offset puts the northmost strap of both rails across the lanes' TopMetal1 pins, which end 7 um
# below the lane's north edge. A strap in the north margin joins the lanes only through the channel
# straps, which leaves that rail's north taps almost unused.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 50.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.5 -spacing 20.5 -pitch 50.0 -offset 21.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
# the lane supply pins are its TopMetal1 straps, joined where the TopMetal2 straps cross them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {bdm_lane}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# memory grid
# the SRAM supply bars run upright on Metal4, so Metal5 stripes cross them and carry the current up
# to the TopMetal1 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {RM_IHPSG13_*} -halo 2.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
