# shift clocks
# the tester drives clk, pclk and tck from one 25 MHz source, so the three clocks are left related and every
# chain crossing between them, lockup latches included, is timed.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# the slow corner binds this limit, and 0.225 ns there is 150 ps at the typical corner.
set_max_transition -clock_path 0.225 [get_clocks clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set_max_transition -clock_path 0.225 [get_clocks pclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set_max_transition -clock_path 0.225 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# scan_mode high bypasses the reset synchronizers, and scan_en stays free as a timed input.
set_case_analysis 1 [get_ports scan_mode]

# resets held inactive
# the tester holds every reset high while the chains shift, so no reset tree is timed in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
set_case_analysis 1 [get_ports trst_n]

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

# scan, south edge
set_input_delay {*}$core_edge -max 16.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
