module bdm_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  sample_valid,
  input  logic [31:0] sample_i,
  input  logic [31:0] sample_q,
  input  logic        frame_sync,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  input  logic        m_axis_tready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_rst_n;
  logic             apb_rst_n;
  logic             tap_rst_n;

  logic             frame_pulse;
  logic [3:0]       smp_valid;
  logic [31:0]      smp_i;
  logic [31:0]      smp_q;

  logic             run;
  logic [15:0]      cfg_window;
  logic [15:0]      cfg_threshold;
  logic [3:0]       cfg_kp_shift;
  logic [3:0]       cfg_ki_shift;
  logic [15:0]      frame_number;
  logic [3:0]       sched_win_start;
  logic [1:0]       sched_win_slot;
  logic [11:0]      sched_win_symbols;

  logic [3:0]       core_rec_valid;
  logic [3:0][1:0]  core_rec_slot;
  logic [3:0][1:0]  core_rec_status;
  logic [3:0][15:0] core_rec_points;
  logic [3:0][31:0] core_rec_evm;
  logic [3:0][15:0] core_rec_freq;
  logic [3:0][15:0] core_rec_phase;
  logic [3:0]       core_rec_ack;
  logic [3:0]       core_dump_start;
  logic [1:0]       core_dump_slot;
  logic [3:0]       core_dump_grant;
  logic [3:0]       core_dump_valid;
  logic [3:0][63:0] core_dump_data;
  logic [3:0][7:0]  core_dump_first_bin;
  logic [3:0]       core_dump_busy;
  logic [3:0]       core_lane_idle;
  logic             config_write;
  logic [3:0]       core_lane_ready;
  logic             core_bist_start;
  logic [3:0]       core_bist_busy;
  logic [3:0]       core_bist_done;
  logic [3:0][2:0]  core_bist_fail;

  logic [3:0]       lane_win_start;
  logic [3:0][1:0]  lane_win_slot;
  logic [3:0][11:0] lane_win_symbols;
  logic [3:0][15:0] lane_cfg_window;
  logic [3:0][15:0] lane_cfg_threshold;
  logic [3:0][3:0]  lane_cfg_kp_shift;
  logic [3:0][3:0]  lane_cfg_ki_shift;
  logic [3:0]       lane_rec_valid;
  logic [3:0]       lane_rec_ack;
  logic [3:0][1:0]  lane_rec_slot;
  logic [3:0][1:0]  lane_rec_status;
  logic [3:0][15:0] lane_rec_points;
  logic [3:0][31:0] lane_rec_evm;
  logic [3:0][15:0] lane_rec_freq;
  logic [3:0][15:0] lane_rec_phase;
  logic [3:0]       lane_dump_start;
  logic [3:0][1:0]  lane_dump_slot;
  logic [3:0]       lane_dump_grant;
  logic [3:0]       lane_dump_valid;
  logic [3:0][63:0] lane_dump_data;
  logic [3:0][7:0]  lane_dump_first_bin;
  logic [3:0]       lane_dump_busy;
  logic [3:0]       lane_idle;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_bist_start;
  logic [3:0]       lane_bist_busy;
  logic [3:0]       lane_bist_done;
  logic [3:0][2:0]  lane_bist_fail;
  logic [3:0][4:0]  lane_scan_out;

  logic             queue_valid;
  logic [101:0]     queue_record;
  logic             queue_pop;
  logic [15:0]      lost_records;
  logic             stats_clearing;
  logic             stats_idle;
  logic             clear_start;
  logic             dump_request;
  logic [1:0]       dump_lane;
  logic [1:0]       dump_slot;
  logic             dump_active;
  logic             feed_valid;
  logic [63:0]      feed_data;
  logic             feed_last;
  logic [1:0]       feed_user;
  logic             feed_ready;

  logic             apb_req;
  logic             apb_req_write;
  logic [15:2]      apb_req_addr;
  logic [31:0]      apb_req_wdata;
  logic             apb_ack;
  logic [31:0]      apb_resp_rdata;
  logic             apb_resp_error;
  logic             core_alive;
  logic             core_ready;
  logic             access_req;
  logic             access_write;
  logic [15:2]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             access_error;
  logic             plan_req;
  logic             plan_write;
  logic [7:0]       plan_addr;
  logic [31:0]      plan_wdata;
  logic             plan_done;
  logic [31:0]      plan_rdata;
  logic             stats_req;
  logic             stats_write;
  logic [11:2]      stats_addr;
  logic [31:0]      stats_wdata;
  logic             stats_done;
  logic [31:0]      stats_rdata;

  logic             mbist_start_req;
  logic             mbist_start_ack;
  logic             mbist_start_refused;
  logic             sram_locked;
  logic             mbist_busy;
  logic             mbist_done;
  logic             mbist_pass;
  logic [14:0]      mbist_fail;
  logic             top_bist_start;
  logic             plan_bist_busy;
  logic             plan_bist_done;
  logic             plan_bist_fail;
  logic [1:0]       stats_bist_busy;
  logic [1:0]       stats_bist_done;
  logic [1:0]       stats_bist_fail;
  logic [7:0]       revision;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  bdm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  bdm_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  bdm_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tap_rst_n)
  );

  // samples
  bdm_sample_input u_sample_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .frame_sync   (frame_sync),
    .frame_pulse  (frame_pulse),
    .lane_valid   (smp_valid),
    .lane_i       (smp_i),
    .lane_q       (smp_q)
  );

  // frame schedule
  bdm_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .frame_pulse  (frame_pulse),
    .frame_number (frame_number),
    .win_start    (sched_win_start),
    .win_slot     (sched_win_slot),
    .win_symbols  (sched_win_symbols),
    .plan_req     (plan_req),
    .plan_write   (plan_write),
    .plan_addr    (plan_addr),
    .plan_wdata   (plan_wdata),
    .plan_done    (plan_done),
    .plan_rdata   (plan_rdata),
    .bist_start   (top_bist_start),
    .bist_busy    (plan_bist_busy),
    .bist_done    (plan_bist_done),
    .bist_fail    (plan_bist_fail)
  );

  // lane 0
  bdm_lane_port u_port0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_win_start      (sched_win_start[0]),
    .core_win_slot       (sched_win_slot),
    .core_win_symbols    (sched_win_symbols),
    .core_window         (cfg_window),
    .core_threshold      (cfg_threshold),
    .core_kp_shift       (cfg_kp_shift),
    .core_ki_shift       (cfg_ki_shift),
    .core_rec_ack        (core_rec_ack[0]),
    .core_dump_start     (core_dump_start[0]),
    .core_dump_slot      (core_dump_slot),
    .core_dump_grant     (core_dump_grant[0]),
    .core_bist_start     (core_bist_start),
    .core_rec_valid      (core_rec_valid[0]),
    .core_rec_slot       (core_rec_slot[0]),
    .core_rec_status     (core_rec_status[0]),
    .core_rec_points     (core_rec_points[0]),
    .core_rec_evm        (core_rec_evm[0]),
    .core_rec_freq       (core_rec_freq[0]),
    .core_rec_phase      (core_rec_phase[0]),
    .core_dump_valid     (core_dump_valid[0]),
    .core_dump_data      (core_dump_data[0]),
    .core_dump_first_bin (core_dump_first_bin[0]),
    .core_dump_busy      (core_dump_busy[0]),
    .core_lane_idle      (core_lane_idle[0]),
    .core_lane_ready     (core_lane_ready[0]),
    .core_bist_busy      (core_bist_busy[0]),
    .core_bist_done      (core_bist_done[0]),
    .core_bist_fail      (core_bist_fail[0]),
    .win_start           (lane_win_start[0]),
    .win_slot            (lane_win_slot[0]),
    .win_symbols         (lane_win_symbols[0]),
    .cfg_window          (lane_cfg_window[0]),
    .cfg_threshold       (lane_cfg_threshold[0]),
    .cfg_kp_shift        (lane_cfg_kp_shift[0]),
    .cfg_ki_shift        (lane_cfg_ki_shift[0]),
    .rec_valid           (lane_rec_valid[0]),
    .rec_ack             (lane_rec_ack[0]),
    .rec_slot            (lane_rec_slot[0]),
    .rec_status          (lane_rec_status[0]),
    .rec_points          (lane_rec_points[0]),
    .rec_evm             (lane_rec_evm[0]),
    .rec_freq            (lane_rec_freq[0]),
    .rec_phase           (lane_rec_phase[0]),
    .dump_start          (lane_dump_start[0]),
    .dump_slot           (lane_dump_slot[0]),
    .dump_grant          (lane_dump_grant[0]),
    .dump_valid          (lane_dump_valid[0]),
    .dump_data           (lane_dump_data[0]),
    .dump_first_bin      (lane_dump_first_bin[0]),
    .dump_busy           (lane_dump_busy[0]),
    .lane_idle           (lane_idle[0]),
    .lane_ready          (lane_ready[0]),
    .bist_start          (lane_bist_start[0]),
    .bist_busy           (lane_bist_busy[0]),
    .bist_done           (lane_bist_done[0]),
    .bist_fail           (lane_bist_fail[0])
  );

  bdm_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (lane_scan_out[0]),
    .smp_valid      (smp_valid[0]),
    .smp_i          (smp_i[7:0]),
    .smp_q          (smp_q[7:0]),
    .win_start      (lane_win_start[0]),
    .win_slot       (lane_win_slot[0]),
    .win_symbols    (lane_win_symbols[0]),
    .cfg_window     (lane_cfg_window[0]),
    .cfg_threshold  (lane_cfg_threshold[0]),
    .cfg_kp_shift   (lane_cfg_kp_shift[0]),
    .cfg_ki_shift   (lane_cfg_ki_shift[0]),
    .rec_valid      (lane_rec_valid[0]),
    .rec_ack        (lane_rec_ack[0]),
    .rec_slot       (lane_rec_slot[0]),
    .rec_status     (lane_rec_status[0]),
    .rec_points     (lane_rec_points[0]),
    .rec_evm        (lane_rec_evm[0]),
    .rec_freq       (lane_rec_freq[0]),
    .rec_phase      (lane_rec_phase[0]),
    .dump_start     (lane_dump_start[0]),
    .dump_slot      (lane_dump_slot[0]),
    .dump_grant     (lane_dump_grant[0]),
    .dump_valid     (lane_dump_valid[0]),
    .dump_data      (lane_dump_data[0]),
    .dump_first_bin (lane_dump_first_bin[0]),
    .dump_busy      (lane_dump_busy[0]),
    .lane_idle      (lane_idle[0]),
    .lane_ready     (lane_ready[0]),
    .bist_start     (lane_bist_start[0]),
    .bist_busy      (lane_bist_busy[0]),
    .bist_done      (lane_bist_done[0]),
    .bist_fail      (lane_bist_fail[0])
  );

  // lane 1
  bdm_lane_port u_port1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_win_start      (sched_win_start[1]),
    .core_win_slot       (sched_win_slot),
    .core_win_symbols    (sched_win_symbols),
    .core_window         (cfg_window),
    .core_threshold      (cfg_threshold),
    .core_kp_shift       (cfg_kp_shift),
    .core_ki_shift       (cfg_ki_shift),
    .core_rec_ack        (core_rec_ack[1]),
    .core_dump_start     (core_dump_start[1]),
    .core_dump_slot      (core_dump_slot),
    .core_dump_grant     (core_dump_grant[1]),
    .core_bist_start     (core_bist_start),
    .core_rec_valid      (core_rec_valid[1]),
    .core_rec_slot       (core_rec_slot[1]),
    .core_rec_status     (core_rec_status[1]),
    .core_rec_points     (core_rec_points[1]),
    .core_rec_evm        (core_rec_evm[1]),
    .core_rec_freq       (core_rec_freq[1]),
    .core_rec_phase      (core_rec_phase[1]),
    .core_dump_valid     (core_dump_valid[1]),
    .core_dump_data      (core_dump_data[1]),
    .core_dump_first_bin (core_dump_first_bin[1]),
    .core_dump_busy      (core_dump_busy[1]),
    .core_lane_idle      (core_lane_idle[1]),
    .core_lane_ready     (core_lane_ready[1]),
    .core_bist_busy      (core_bist_busy[1]),
    .core_bist_done      (core_bist_done[1]),
    .core_bist_fail      (core_bist_fail[1]),
    .win_start           (lane_win_start[1]),
    .win_slot            (lane_win_slot[1]),
    .win_symbols         (lane_win_symbols[1]),
    .cfg_window          (lane_cfg_window[1]),
    .cfg_threshold       (lane_cfg_threshold[1]),
    .cfg_kp_shift        (lane_cfg_kp_shift[1]),
    .cfg_ki_shift        (lane_cfg_ki_shift[1]),
    .rec_valid           (lane_rec_valid[1]),
    .rec_ack             (lane_rec_ack[1]),
    .rec_slot            (lane_rec_slot[1]),
    .rec_status          (lane_rec_status[1]),
    .rec_points          (lane_rec_points[1]),
    .rec_evm             (lane_rec_evm[1]),
    .rec_freq            (lane_rec_freq[1]),
    .rec_phase           (lane_rec_phase[1]),
    .dump_start          (lane_dump_start[1]),
    .dump_slot           (lane_dump_slot[1]),
    .dump_grant          (lane_dump_grant[1]),
    .dump_valid          (lane_dump_valid[1]),
    .dump_data           (lane_dump_data[1]),
    .dump_first_bin      (lane_dump_first_bin[1]),
    .dump_busy           (lane_dump_busy[1]),
    .lane_idle           (lane_idle[1]),
    .lane_ready          (lane_ready[1]),
    .bist_start          (lane_bist_start[1]),
    .bist_busy           (lane_bist_busy[1]),
    .bist_done           (lane_bist_done[1]),
    .bist_fail           (lane_bist_fail[1])
  );

  bdm_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (lane_scan_out[1]),
    .smp_valid      (smp_valid[1]),
    .smp_i          (smp_i[15:8]),
    .smp_q          (smp_q[15:8]),
    .win_start      (lane_win_start[1]),
    .win_slot       (lane_win_slot[1]),
    .win_symbols    (lane_win_symbols[1]),
    .cfg_window     (lane_cfg_window[1]),
    .cfg_threshold  (lane_cfg_threshold[1]),
    .cfg_kp_shift   (lane_cfg_kp_shift[1]),
    .cfg_ki_shift   (lane_cfg_ki_shift[1]),
    .rec_valid      (lane_rec_valid[1]),
    .rec_ack        (lane_rec_ack[1]),
    .rec_slot       (lane_rec_slot[1]),
    .rec_status     (lane_rec_status[1]),
    .rec_points     (lane_rec_points[1]),
    .rec_evm        (lane_rec_evm[1]),
    .rec_freq       (lane_rec_freq[1]),
    .rec_phase      (lane_rec_phase[1]),
    .dump_start     (lane_dump_start[1]),
    .dump_slot      (lane_dump_slot[1]),
    .dump_grant     (lane_dump_grant[1]),
    .dump_valid     (lane_dump_valid[1]),
    .dump_data      (lane_dump_data[1]),
    .dump_first_bin (lane_dump_first_bin[1]),
    .dump_busy      (lane_dump_busy[1]),
    .lane_idle      (lane_idle[1]),
    .lane_ready     (lane_ready[1]),
    .bist_start     (lane_bist_start[1]),
    .bist_busy      (lane_bist_busy[1]),
    .bist_done      (lane_bist_done[1]),
    .bist_fail      (lane_bist_fail[1])
  );

  // lane 2
  bdm_lane_port u_port2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_win_start      (sched_win_start[2]),
    .core_win_slot       (sched_win_slot),
    .core_win_symbols    (sched_win_symbols),
    .core_window         (cfg_window),
    .core_threshold      (cfg_threshold),
    .core_kp_shift       (cfg_kp_shift),
    .core_ki_shift       (cfg_ki_shift),
    .core_rec_ack        (core_rec_ack[2]),
    .core_dump_start     (core_dump_start[2]),
    .core_dump_slot      (core_dump_slot),
    .core_dump_grant     (core_dump_grant[2]),
    .core_bist_start     (core_bist_start),
    .core_rec_valid      (core_rec_valid[2]),
    .core_rec_slot       (core_rec_slot[2]),
    .core_rec_status     (core_rec_status[2]),
    .core_rec_points     (core_rec_points[2]),
    .core_rec_evm        (core_rec_evm[2]),
    .core_rec_freq       (core_rec_freq[2]),
    .core_rec_phase      (core_rec_phase[2]),
    .core_dump_valid     (core_dump_valid[2]),
    .core_dump_data      (core_dump_data[2]),
    .core_dump_first_bin (core_dump_first_bin[2]),
    .core_dump_busy      (core_dump_busy[2]),
    .core_lane_idle      (core_lane_idle[2]),
    .core_lane_ready     (core_lane_ready[2]),
    .core_bist_busy      (core_bist_busy[2]),
    .core_bist_done      (core_bist_done[2]),
    .core_bist_fail      (core_bist_fail[2]),
    .win_start           (lane_win_start[2]),
    .win_slot            (lane_win_slot[2]),
    .win_symbols         (lane_win_symbols[2]),
    .cfg_window          (lane_cfg_window[2]),
    .cfg_threshold       (lane_cfg_threshold[2]),
    .cfg_kp_shift        (lane_cfg_kp_shift[2]),
    .cfg_ki_shift        (lane_cfg_ki_shift[2]),
    .rec_valid           (lane_rec_valid[2]),
    .rec_ack             (lane_rec_ack[2]),
    .rec_slot            (lane_rec_slot[2]),
    .rec_status          (lane_rec_status[2]),
    .rec_points          (lane_rec_points[2]),
    .rec_evm             (lane_rec_evm[2]),
    .rec_freq            (lane_rec_freq[2]),
    .rec_phase           (lane_rec_phase[2]),
    .dump_start          (lane_dump_start[2]),
    .dump_slot           (lane_dump_slot[2]),
    .dump_grant          (lane_dump_grant[2]),
    .dump_valid          (lane_dump_valid[2]),
    .dump_data           (lane_dump_data[2]),
    .dump_first_bin      (lane_dump_first_bin[2]),
    .dump_busy           (lane_dump_busy[2]),
    .lane_idle           (lane_idle[2]),
    .lane_ready          (lane_ready[2]),
    .bist_start          (lane_bist_start[2]),
    .bist_busy           (lane_bist_busy[2]),
    .bist_done           (lane_bist_done[2]),
    .bist_fail           (lane_bist_fail[2])
  );

  bdm_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (lane_scan_out[2]),
    .smp_valid      (smp_valid[2]),
    .smp_i          (smp_i[23:16]),
    .smp_q          (smp_q[23:16]),
    .win_start      (lane_win_start[2]),
    .win_slot       (lane_win_slot[2]),
    .win_symbols    (lane_win_symbols[2]),
    .cfg_window     (lane_cfg_window[2]),
    .cfg_threshold  (lane_cfg_threshold[2]),
    .cfg_kp_shift   (lane_cfg_kp_shift[2]),
    .cfg_ki_shift   (lane_cfg_ki_shift[2]),
    .rec_valid      (lane_rec_valid[2]),
    .rec_ack        (lane_rec_ack[2]),
    .rec_slot       (lane_rec_slot[2]),
    .rec_status     (lane_rec_status[2]),
    .rec_points     (lane_rec_points[2]),
    .rec_evm        (lane_rec_evm[2]),
    .rec_freq       (lane_rec_freq[2]),
    .rec_phase      (lane_rec_phase[2]),
    .dump_start     (lane_dump_start[2]),
    .dump_slot      (lane_dump_slot[2]),
    .dump_grant     (lane_dump_grant[2]),
    .dump_valid     (lane_dump_valid[2]),
    .dump_data      (lane_dump_data[2]),
    .dump_first_bin (lane_dump_first_bin[2]),
    .dump_busy      (lane_dump_busy[2]),
    .lane_idle      (lane_idle[2]),
    .lane_ready     (lane_ready[2]),
    .bist_start     (lane_bist_start[2]),
    .bist_busy      (lane_bist_busy[2]),
    .bist_done      (lane_bist_done[2]),
    .bist_fail      (lane_bist_fail[2])
  );

  // lane 3
  bdm_lane_port u_port3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_win_start      (sched_win_start[3]),
    .core_win_slot       (sched_win_slot),
    .core_win_symbols    (sched_win_symbols),
    .core_window         (cfg_window),
    .core_threshold      (cfg_threshold),
    .core_kp_shift       (cfg_kp_shift),
    .core_ki_shift       (cfg_ki_shift),
    .core_rec_ack        (core_rec_ack[3]),
    .core_dump_start     (core_dump_start[3]),
    .core_dump_slot      (core_dump_slot),
    .core_dump_grant     (core_dump_grant[3]),
    .core_bist_start     (core_bist_start),
    .core_rec_valid      (core_rec_valid[3]),
    .core_rec_slot       (core_rec_slot[3]),
    .core_rec_status     (core_rec_status[3]),
    .core_rec_points     (core_rec_points[3]),
    .core_rec_evm        (core_rec_evm[3]),
    .core_rec_freq       (core_rec_freq[3]),
    .core_rec_phase      (core_rec_phase[3]),
    .core_dump_valid     (core_dump_valid[3]),
    .core_dump_data      (core_dump_data[3]),
    .core_dump_first_bin (core_dump_first_bin[3]),
    .core_dump_busy      (core_dump_busy[3]),
    .core_lane_idle      (core_lane_idle[3]),
    .core_lane_ready     (core_lane_ready[3]),
    .core_bist_busy      (core_bist_busy[3]),
    .core_bist_done      (core_bist_done[3]),
    .core_bist_fail      (core_bist_fail[3]),
    .win_start           (lane_win_start[3]),
    .win_slot            (lane_win_slot[3]),
    .win_symbols         (lane_win_symbols[3]),
    .cfg_window          (lane_cfg_window[3]),
    .cfg_threshold       (lane_cfg_threshold[3]),
    .cfg_kp_shift        (lane_cfg_kp_shift[3]),
    .cfg_ki_shift        (lane_cfg_ki_shift[3]),
    .rec_valid           (lane_rec_valid[3]),
    .rec_ack             (lane_rec_ack[3]),
    .rec_slot            (lane_rec_slot[3]),
    .rec_status          (lane_rec_status[3]),
    .rec_points          (lane_rec_points[3]),
    .rec_evm             (lane_rec_evm[3]),
    .rec_freq            (lane_rec_freq[3]),
    .rec_phase           (lane_rec_phase[3]),
    .dump_start          (lane_dump_start[3]),
    .dump_slot           (lane_dump_slot[3]),
    .dump_grant          (lane_dump_grant[3]),
    .dump_valid          (lane_dump_valid[3]),
    .dump_data           (lane_dump_data[3]),
    .dump_first_bin      (lane_dump_first_bin[3]),
    .dump_busy           (lane_dump_busy[3]),
    .lane_idle           (lane_idle[3]),
    .lane_ready          (lane_ready[3]),
    .bist_start          (lane_bist_start[3]),
    .bist_busy           (lane_bist_busy[3]),
    .bist_done           (lane_bist_done[3]),
    .bist_fail           (lane_bist_fail[3])
  );

  bdm_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (lane_scan_out[3]),
    .smp_valid      (smp_valid[3]),
    .smp_i          (smp_i[31:24]),
    .smp_q          (smp_q[31:24]),
    .win_start      (lane_win_start[3]),
    .win_slot       (lane_win_slot[3]),
    .win_symbols    (lane_win_symbols[3]),
    .cfg_window     (lane_cfg_window[3]),
    .cfg_threshold  (lane_cfg_threshold[3]),
    .cfg_kp_shift   (lane_cfg_kp_shift[3]),
    .cfg_ki_shift   (lane_cfg_ki_shift[3]),
    .rec_valid      (lane_rec_valid[3]),
    .rec_ack        (lane_rec_ack[3]),
    .rec_slot       (lane_rec_slot[3]),
    .rec_status     (lane_rec_status[3]),
    .rec_points     (lane_rec_points[3]),
    .rec_evm        (lane_rec_evm[3]),
    .rec_freq       (lane_rec_freq[3]),
    .rec_phase      (lane_rec_phase[3]),
    .dump_start     (lane_dump_start[3]),
    .dump_slot      (lane_dump_slot[3]),
    .dump_grant     (lane_dump_grant[3]),
    .dump_valid     (lane_dump_valid[3]),
    .dump_data      (lane_dump_data[3]),
    .dump_first_bin (lane_dump_first_bin[3]),
    .dump_busy      (lane_dump_busy[3]),
    .lane_idle      (lane_idle[3]),
    .lane_ready     (lane_ready[3]),
    .bist_start     (lane_bist_start[3]),
    .bist_busy      (lane_bist_busy[3]),
    .bist_done      (lane_bist_done[3]),
    .bist_fail      (lane_bist_fail[3])
  );

  // statistics and stream
  bdm_statistics u_statistics (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear_start  (clear_start),
    .clearing     (stats_clearing),
    .locked       (sram_locked),
    .idle         (stats_idle),
    .frame_number (frame_number),
    .rec_valid    (core_rec_valid),
    .rec_slot     (core_rec_slot),
    .rec_status   (core_rec_status),
    .rec_points   (core_rec_points),
    .rec_evm      (core_rec_evm),
    .rec_freq     (core_rec_freq),
    .rec_phase    (core_rec_phase),
    .rec_ack      (core_rec_ack),
    .queue_valid  (queue_valid),
    .queue_record (queue_record),
    .queue_pop    (queue_pop),
    .lost_records (lost_records),
    .access_req   (stats_req),
    .access_write (stats_write),
    .access_addr  (stats_addr),
    .access_wdata (stats_wdata),
    .access_done  (stats_done),
    .access_rdata (stats_rdata),
    .bist_start   (top_bist_start),
    .bist_busy    (stats_bist_busy),
    .bist_done    (stats_bist_done),
    .bist_fail    (stats_bist_fail)
  );

  bdm_stream_out u_stream_out (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .queue_valid       (queue_valid),
    .queue_record      (queue_record),
    .queue_pop         (queue_pop),
    .dump_request      (dump_request),
    .dump_request_lane (dump_lane),
    .dump_request_slot (dump_slot),
    .dump_active       (dump_active),
    .dump_start        (core_dump_start),
    .dump_slot         (core_dump_slot),
    .dump_grant        (core_dump_grant),
    .dump_valid        (core_dump_valid),
    .dump_data         (core_dump_data),
    .dump_first_bin    (core_dump_first_bin),
    .dump_busy         (core_dump_busy),
    .feed_valid        (feed_valid),
    .feed_data         (feed_data),
    .feed_last         (feed_last),
    .feed_user         (feed_user),
    .feed_ready        (feed_ready)
  );

  bdm_stream_port u_stream_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .feed_valid    (feed_valid),
    .feed_data     (feed_data),
    .feed_last     (feed_last),
    .feed_user     (feed_user),
    .feed_ready    (feed_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // revision, set in metal
  bdm_revision u_revision (
    .revision (revision)
  );

  // register access
  bdm_apb_regs u_apb_regs (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .resp_rdata  (apb_resp_rdata),
    .resp_error  (apb_resp_error),
    .core_alive  (core_alive),
    .core_ready  (core_ready),
    .run         (run),
    .mbist_busy  (mbist_busy),
    .mbist_done  (mbist_done),
    .mbist_pass  (mbist_pass),
    .dump_busy   (dump_active),
    .sram_locked (sram_locked),
    .revision    (revision)
  );

  bdm_apb_bridge u_apb_bridge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req          (apb_req),
    .req_write    (apb_req_write),
    .req_addr     (apb_req_addr),
    .req_wdata    (apb_req_wdata),
    .ack          (apb_ack),
    .resp_rdata   (apb_resp_rdata),
    .resp_error   (apb_resp_error),
    .core_alive   (core_alive),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  bdm_core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .stats_clearing (stats_clearing),
    .lane_ready     (core_lane_ready),
    .lanes_idle     (&core_lane_idle),
    .core_ready     (core_ready),
    .sram_locked    (sram_locked),
    .dump_busy      (dump_active),
    .lost_records   (lost_records),
    .frame_number   (frame_number),
    .mbist_fail     (mbist_fail),
    .run            (run),
    .config_write   (config_write),
    .window         (cfg_window),
    .threshold      (cfg_threshold),
    .kp_shift       (cfg_kp_shift),
    .ki_shift       (cfg_ki_shift),
    .dump_request   (dump_request),
    .dump_lane      (dump_lane),
    .dump_slot      (dump_slot),
    .plan_req       (plan_req),
    .plan_write     (plan_write),
    .plan_addr      (plan_addr),
    .plan_wdata     (plan_wdata),
    .plan_done      (plan_done),
    .plan_rdata     (plan_rdata),
    .stats_req      (stats_req),
    .stats_write    (stats_write),
    .stats_addr     (stats_addr),
    .stats_wdata    (stats_wdata),
    .stats_done     (stats_done),
    .stats_rdata    (stats_rdata)
  );

  // memory test
  bdm_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start_req       (mbist_start_req),
    .start_ack       (mbist_start_ack),
    .start_refused   (mbist_start_refused),
    .run             (run),
    .window_start    (|sched_win_start),
    .dump_pending    (dump_request || dump_active),
    .lane_idle       (core_lane_idle),
    .apb_busy        (access_req),
    .core_ready      (core_ready),
    .stats_idle      (stats_idle),
    .locked          (sram_locked),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .pass            (mbist_pass),
    .fail_map        (mbist_fail),
    .lane_bist_start (core_bist_start),
    .lane_bist_busy  (core_bist_busy),
    .lane_bist_done  (core_bist_done),
    .lane_bist_fail  (core_bist_fail),
    .lane_ready      (core_lane_ready),
    .top_bist_start  (top_bist_start),
    .plan_bist_busy  (plan_bist_busy),
    .plan_bist_done  (plan_bist_done),
    .plan_bist_fail  (plan_bist_fail),
    .stats_bist_busy (stats_bist_busy),
    .stats_bist_done (stats_bist_done),
    .stats_bist_fail (stats_bist_fail),
    .clear_start     (clear_start),
    .stats_clearing  (stats_clearing)
  );

  bdm_tap u_tap (
    .tck           (tck),
    .rst_n         (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .start_req     (mbist_start_req),
    .start_ack     (mbist_start_ack),
    .start_refused (mbist_start_refused),
    .core_alive    (core_alive),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_fail    (mbist_fail),
    .revision      (revision[3:0])
  );

  // configuration interlock
  // No configuration input of a ready lane changes while its idle flag is low, at the edge after it or
  // the one that it falls on, and no configuration write is accepted within six cycles of a window start.
  // A lane that is not ready (clear sweep, MBIST) holds no window and ignores its configuration.
  for (genvar l = 0; l < 4; l++) begin : g_interlock_check
    lane_config_held: assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n) && ((lane_ready[l] && !lane_idle[l]) || ($past(lane_ready[l]) && !$past(lane_idle[l])))
        |-> $stable({lane_cfg_window[l], lane_cfg_threshold[l], lane_cfg_kp_shift[l], lane_cfg_ki_shift[l]}));
  end

  config_write_after_starts: assert property (@(posedge clk) disable iff (!core_rst_n)
    config_write |-> !(|sched_win_start) && !$past(|sched_win_start, 1) && !$past(|sched_win_start, 2)
      && !$past(|sched_win_start, 3) && !$past(|sched_win_start, 4) && !$past(|sched_win_start, 5)
      && !$past(|sched_win_start, 6));

  // an MBIST start is accepted on the edge that raises SRAM_LOCKED, and only if no window start was
  // issued in the cycle that decided it or the five before it and no dump was requested or running, so
  // no window or dump reaches a lane under test
  mbist_start_after_starts: assert property (@(posedge clk) disable iff (!core_rst_n)
    $rose(sram_locked) |-> !$past(|sched_win_start, 1) && !$past(|sched_win_start, 2) && !$past(|sched_win_start, 3)
      && !$past(|sched_win_start, 4) && !$past(|sched_win_start, 5) && !$past(|sched_win_start, 6)
      && !$past(dump_request || dump_active, 1));

endmodule
