# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCE...
# LIBERTY_VIEWS and LEF_VIEWS from the environment add hardened blocks, BLACKBOXES names them.
set argv [lassign $argv top out_dir sdc]
set sources $argv
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# libraries
# scan flops and lockup latches are placed by the layout scripts, and the clock gate only by the RTL wrapper,
# so synthesis may not pick them on its own.
set macros [glob $sram/lib/RM_IHPSG13_*_256x*_c2_bm_bist_slow_1p08V_125C.lib]
set blocks [expr {[info exists ::env(LIBERTY_VIEWS)] ? $::env(LIBERTY_VIEWS) : {}}]
read_liberty -dont_use {sg13g2_sdf* sg13g2_dllr* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$macros {*}$blocks
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef {*}[glob $sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef]
if {[info exists ::env(LEF_VIEWS)]} {
  read_lef {*}$::env(LEF_VIEWS)
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written
# registers keep their names and polarity so that the equivalence check pairs them and the scan swap
# sees every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# design
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
