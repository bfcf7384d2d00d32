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

# layout mode
# scan_en and scan_in are left free so that the shift paths get hold repair on the functional clocks,
# which covers the func, capture and shift modes in one set of constraints.
set_case_analysis 0 [get_ports scan_mode]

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
# shift runs at 40 ns. On the functional clock a 0.5 ns outside budget is still tighter than shift and keeps
# the scan_en tree short. The lane views ask about 1.5 ns of setup on scan_en at a lane clock pin that runs
# 1.9 ns ahead of the top's mean arrival, so the lane's own 3.0 ns budget would leave no time for the wire.
set_input_delay {*}$core_edge -max 0.5 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_in[*]}]
# scan_out changes only while the chains shift, where it has 20 ns of the 40 ns period. On the functional
# clock the same window is an output delay of the period less 20 ns, and the hold check stays at the
# launching edge, as in shift. The minimum then lies above the maximum, which the timer warns of and
# takes as given: setup reads the maximum and hold the minimum.
set_output_delay {*}$core_edge -max [expr {$core_period - 20.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# each reset is asserted asynchronously and released through its own synchronizer, so only the wire to the
# synchronizer is bounded, to 6.5 ns, under one period of the faster clock at either grade, and hold is not checked.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6.5 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
set_max_delay 6.5 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# core reset distribution
# with scan_mode high, rst_n drives the registers straight through the bypass mux, and capture mode bounds
# the port to every reset pin at 6.5 ns. These constraints hold scan_mode low, so the net behind the mux
# gets its own bound here, which leaves about 2 ns for the wire from the port to the mux.
set_max_delay 4.8 -ignore_clock_latency -from [get_cells u_core_reset.held*]

# apb bridge crossings
# requests and acknowledges pass through two-flop synchronizers, and address and data are held stable for
# the whole handshake, so each crossing only needs a wire shorter than one clk period: 6.5 ns, under the period of either grade.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# crossing hold in shift
# shift runs clk, pclk and tck from one source with their edges aligned, and the chains and the logic
# between the three clocks then need hold at those edges. The functional constraints' hold cut, which
# this flow reads first, is lifted, so the crossings keep the ordinary hold check, which is timed at the
# clocks' common zero edge with their latencies as in shift.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks tck] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks tck]

# scan enable into the apb and tap domains
# scan_en is timed on clk, so its paths to the pclk and tck flops fall under the clk crossing bounds, which
# count the port's reference arrival as well. These paths switch only in shift, where the three clocks
# run together at 40 ns, so they get a shift-sized bound here.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {pclk tck}]

# tap and mbist crossings
# the start request and its acknowledge pass through two-flop synchronizers, and the status word
# changes only at the start and end of a run, so the bound is 6.5 ns here too.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
