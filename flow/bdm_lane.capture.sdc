# core clock
# the grade's period: 7.142 ns at 140 MHz, 6.666 ns at 150 MHz. Sign-off and the own checks name it in
# CORE_PERIOD; the layout flow, from synthesis on, is constrained at the 150 MHz grade's 6.666 ns.
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) } else { set core_period 6.666 }
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# the slow corner binds this limit, and 0.225 ns there is 150 ps at the typical corner.
set_max_transition -clock_path 0.225 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# capture mode
# scan_mode high and scan_en low let the chains capture on the functional clock.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n scan_en scan_mode scan_in[*] smp_* win_* cfg_* rec_ack dump_start dump_slot[*] dump_grant bist_start}]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# lane ports
# every lane port has a register on each side, so a path between the top and a lane is one
# register-to-register wire, and the lane keeps only the stretch from its pin to its own register.
# the reset fans out to every register of the lane, so it gets 2.9 ns inside and the top carries
# it from its synchronizer in 4.0 ns.
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 5.0 [get_ports {smp_* win_* cfg_* rec_ack dump_start dump_slot[*] dump_grant bist_start}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_* win_* cfg_* rec_ack dump_start dump_slot[*] dump_grant bist_start}]
set_input_delay {*}$core_edge -max 4.0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_output_delay {*}$core_edge -max 5.0 [get_ports {rec_valid rec_slot[*] rec_status[*] rec_points[*] rec_evm[*] rec_freq[*] rec_phase[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {rec_valid rec_slot[*] rec_status[*] rec_points[*] rec_evm[*] rec_freq[*] rec_phase[*]}]
set_output_delay {*}$core_edge -max 5.0 [get_ports {dump_valid dump_data[*] dump_first_bin[*] dump_busy lane_idle lane_ready bist_busy bist_done bist_fail[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {dump_valid dump_data[*] dump_first_bin[*] dump_busy lane_idle lane_ready bist_busy bist_done bist_fail[*]}]

# scan ports
# scan_en is low, so the chains carry no data, and the ports keep the lane's own budgets.
set_input_delay {*}$core_edge -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
