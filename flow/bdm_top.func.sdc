# core clock
# the grade's period: 7.142 ns at 140 MHz, 6.666 ns at 150 MHz. Sign-off and the own checks name it in
# CORE_PERIOD; the layout flow, from synthesis on, is constrained at the 150 MHz grade's 6.666 ns.
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) } else { set core_period 6.666 }
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# the slow corner binds this limit, and 0.225 ns there is 150 ps at the typical corner.
set_max_transition -clock_path 0.225 [get_clocks clk]

# apb clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set_max_transition -clock_path 0.225 [get_clocks pclk]

# test clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set_max_transition -clock_path 0.225 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_mode low keeps the reset synchronizers in use, and scan_en low keeps the chains idle.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan inputs held low
# outside shift the chains carry no data, so scan_in is held at 0 like scan_en, and the chip must tie it
# low in mission mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n sample_* frame_sync m_axis_tready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {trst_n tms tdi scan_en scan_mode scan_in[*]}]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# samples and frame sync, west edge
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.2 [get_ports {sample_*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {sample_*}]
set_input_delay {*}$core_edge -max 2.9 [get_ports frame_sync]
set_input_delay {*}$core_edge -min 0.0 [get_ports frame_sync]

# stream, east edge
set_input_delay {*}$core_edge -max 3.2 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 3.6 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# apb, south edge
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 8.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_edge -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# tap, south edge
set tap_edge [at_mean_arrival tck]
set_input_delay {*}$tap_edge -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_edge -min 0.0 [get_ports tdo]

# scan outputs
# the tester reads scan_out only while the chains shift, so outside shift the setup check to it is false
# and only its hold check stays.
set_output_delay {*}$core_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# asynchronous resets
# each reset is asserted asynchronously and released through its own synchronizer, so only the wire to the
# synchronizer is bounded, to 6.5 ns, under one period of the faster clock at either grade, and hold is not checked.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6.5 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
set_max_delay 6.5 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# apb bridge crossings
# requests and acknowledges pass through two-flop synchronizers, and address and data are held stable for
# the whole handshake, so each crossing only needs a wire shorter than one clk period: 6.5 ns, under the period of either grade.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# tap and mbist crossings
# the start request and its acknowledge pass through two-flop synchronizers, and the status word
# changes only at the start and end of a run, so the bound is 6.5 ns here too.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
