# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the lane supply pins, which the top joins from TopMetal2. The pitch sets the
# length of Metal1 rail between two via stacks of one net: at 50 um a cluster of busy derotator flops
# on one rail segment dropped 0.89% on VSS at 1.25 times the workload power (limit 0.75%), so the straps
# stand every 30 um, each 4 um wide, for the same share of TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# the SRAM supply bars run upright on Metal4, so Metal5 stripes cross them and carry the current up
# to the TopMetal1 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {RM_IHPSG13_*} -halo 2.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
