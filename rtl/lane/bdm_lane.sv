module bdm_lane #(
  parameter int CORR_SYMBOLS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        win_start,
  input  logic [1:0]  win_slot,
  input  logic [11:0] win_symbols,
  input  logic [15:0] cfg_window,
  input  logic [15:0] cfg_threshold,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  output logic        rec_valid,
  input  logic        rec_ack,
  output logic [1:0]  rec_slot,
  output logic [1:0]  rec_status,
  output logic [15:0] rec_points,
  output logic [31:0] rec_evm,
  output logic [15:0] rec_freq,
  output logic [15:0] rec_phase,
  input  logic        dump_start,
  input  logic [1:0]  dump_slot,
  input  logic        dump_grant,
  output logic        dump_valid,
  output logic [63:0] dump_data,
  output logic [7:0]  dump_first_bin,
  output logic        dump_busy,
  output logic        lane_idle,
  output logic        lane_ready,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [2:0]  bist_fail
);

  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [8:0]  sample_count;
  logic        window_start;
  logic [1:0]  window_start_slot;
  logic [11:0] window_start_symbols;
  logic [15:0] window_cycles;
  logic [15:0] threshold;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic        record_ack;
  logic        dump_request;
  logic [1:0]  dump_request_slot;
  logic        dump_credit;
  logic        memory_test_start;

  logic        window_open;
  logic        window_closing;
  logic [15:0] window_left;
  logic [1:0]  window_slot;
  logic [11:0] window_symbols;
  logic        restart;
  logic        expire;
  logic        accept;
  logic        miss;

  logic        acq_valid;
  logic [8:0]  acq_sample;
  logic [5:0]  acq_mu;
  logic [15:0] acq_freq;
  logic [15:0] acq_phase;
  logic [15:0] acq_metric;
  logic        acq_pending;

  logic        burst_active;
  logic [1:0]  burst_slot;
  logic [1:0]  bank_busy;
  logic        memory_test;
  logic        ready;
  logic        clearing;
  logic        memory_test_end;

  logic        pair_valid;
  logic        pair_last;
  logic [7:0]  early_i;
  logic [7:0]  early_q;
  logic [7:0]  late_i;
  logic [7:0]  late_q;
  logic        decided_valid;
  logic        decided_last;
  logic [7:0]  decided_bin;
  logic [9:0]  error_i;
  logic [9:0]  error_q;
  logic [15:0] loop_freq;
  logic [15:0] final_phase;
  logic        burst_done;
  logic        record_holding;

  logic        mbist_busy;
  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic        buffer_bist_en;
  logic        buffer_a_men;
  logic        buffer_a_wen;
  logic        buffer_a_ren;
  logic [7:0]  buffer_a_addr;
  logic [31:0] buffer_a_din;
  logic [31:0] buffer_a_bm;
  logic        buffer_b_men;
  logic        buffer_b_wen;
  logic        buffer_b_ren;
  logic [7:0]  buffer_b_addr;
  logic [31:0] buffer_b_din;
  logic [31:0] buffer_b_bm;
  logic [31:0] buffer_dout;
  logic [1:0]        bank_bist_en;
  logic [1:0]        bank_men;
  logic [1:0]        bank_wen;
  logic [1:0]        bank_ren;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][31:0]  bank_din;
  logic [1:0][31:0]  bank_bm;
  logic [1:0][31:0]  bank_dout;

  assign scan_out = '0;

  // port input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      window_start <= 1'b0;
      window_start_slot <= '0;
      window_start_symbols <= '0;
      window_cycles <= '0;
      threshold <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
      record_ack <= 1'b0;
      dump_request <= 1'b0;
      dump_request_slot <= '0;
      dump_credit <= 1'b0;
      memory_test_start <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_i <= smp_i;
      sample_q <= smp_q;
      window_start <= win_start;
      window_start_slot <= win_slot;
      window_start_symbols <= win_symbols;
      window_cycles <= cfg_window;
      threshold <= cfg_threshold;
      kp_shift <= cfg_kp_shift;
      ki_shift <= cfg_ki_shift;
      record_ack <= rec_ack;
      dump_request <= dump_start;
      dump_request_slot <= dump_slot;
      dump_credit <= dump_grant;
      memory_test_start <= bist_start;
    end
  end

  // sample count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 9'd1;
    end
  end

  // acquisition window
  assign restart = window_start && ready;
  assign accept = acq_valid && (window_open || window_closing) && !burst_active;
  assign expire = window_closing && !acq_pending && !acq_valid;
  assign miss = (restart && (window_open || window_closing) && !accept) || (!restart && expire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_closing <= 1'b0;
      window_left <= '0;
      window_slot <= '0;
      window_symbols <= '0;
    end else if (restart) begin
      window_open <= window_cycles != 16'd0;
      window_closing <= window_cycles == 16'd0;
      window_left <= window_cycles;
      window_slot <= window_start_slot;
      window_symbols <= window_start_symbols;
    end else if (accept) begin
      window_open <= 1'b0;
      window_closing <= 1'b0;
    end else if (window_open) begin
      window_left <= window_left - 16'd1;
      if (window_left == 16'd1) begin
        window_open <= 1'b0;
        window_closing <= 1'b1;
      end
    end else if (expire) begin
      window_closing <= 1'b0;
    end
  end

  bdm_acquisition #(
    .CORR_SYMBOLS (CORR_SYMBOLS)
  ) u_acquisition (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .search_start  (restart),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_count  (sample_count),
    .search        (window_open),
    .cfg_threshold (threshold),
    .acq_valid     (acq_valid),
    .acq_sample    (acq_sample),
    .acq_mu        (acq_mu),
    .acq_freq      (acq_freq),
    .acq_phase     (acq_phase),
    .acq_metric    (acq_metric),
    .acq_pending   (acq_pending)
  );

  // tracked burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_slot <= '0;
    end else if (accept) begin
      burst_active <= 1'b1;
      burst_slot <= window_slot;
    end else if (burst_done) begin
      burst_active <= 1'b0;
    end
  end

  assign bank_busy[0] = burst_active && !burst_slot[1];
  assign bank_busy[1] = burst_active && burst_slot[1];

  bdm_burst_buffer u_burst_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (!memory_test && !memory_test_start),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_count (sample_count),
    .start        (accept),
    .start_sample (acq_sample),
    .symbols      (window_symbols),
    .pair_valid   (pair_valid),
    .pair_last    (pair_last),
    .early_i      (early_i),
    .early_q      (early_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .bist_en      (buffer_bist_en),
    .a_bist_men   (buffer_a_men),
    .a_bist_wen   (buffer_a_wen),
    .a_bist_ren   (buffer_a_ren),
    .a_bist_addr  (buffer_a_addr),
    .a_bist_din   (buffer_a_din),
    .a_bist_bm    (buffer_a_bm),
    .b_bist_men   (buffer_b_men),
    .b_bist_wen   (buffer_b_wen),
    .b_bist_ren   (buffer_b_ren),
    .b_bist_addr  (buffer_b_addr),
    .b_bist_din   (buffer_b_din),
    .b_bist_bm    (buffer_b_bm),
    .bist_dout    (buffer_dout)
  );

  bdm_tracker u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (accept),
    .start_mu      (acq_mu),
    .start_freq    (acq_freq),
    .start_phase   (acq_phase),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .pair_valid    (pair_valid),
    .pair_last     (pair_last),
    .early_i       (early_i),
    .early_q       (early_q),
    .late_i        (late_i),
    .late_q        (late_q),
    .decided_valid (decided_valid),
    .decided_last  (decided_last),
    .decided_bin   (decided_bin),
    .error_i       (error_i),
    .error_q       (error_q),
    .loop_freq     (loop_freq),
    .final_phase   (final_phase)
  );

  bdm_histogram u_histogram (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear_start    (memory_test_end),
    .clearing       (clearing),
    .point_valid    (decided_valid),
    .point_slot     (burst_slot),
    .point_bin      (decided_bin),
    .bank_busy      (bank_busy),
    .dump_start     (dump_request),
    .dump_slot      (dump_request_slot),
    .dump_grant     (dump_credit),
    .dump_busy      (dump_busy),
    .dump_valid     (dump_valid),
    .dump_data      (dump_data),
    .dump_first_bin (dump_first_bin),
    .bist_en        (bank_bist_en),
    .bist_men       (bank_men),
    .bist_wen       (bank_wen),
    .bist_ren       (bank_ren),
    .bist_addr      (bank_addr),
    .bist_din       (bank_din),
    .bist_bm        (bank_bm),
    .bist_dout      (bank_dout)
  );

  bdm_burst_record u_burst_record (
    .clk           (clk),
    .rst_n         (rst_n),
    .burst_start   (accept),
    .burst_slot    (window_slot),
    .decided_valid (decided_valid),
    .decided_last  (decided_last),
    .error_i       (error_i),
    .error_q       (error_q),
    .loop_freq     (loop_freq),
    .final_phase   (final_phase),
    .miss          (miss),
    .miss_slot     (window_slot),
    .rec_ack       (record_ack),
    .burst_done    (burst_done),
    .holding       (record_holding),
    .rec_valid     (rec_valid),
    .rec_slot      (rec_slot),
    .rec_status    (rec_status),
    .rec_points    (rec_points),
    .rec_evm       (rec_evm),
    .rec_freq      (rec_freq),
    .rec_phase     (rec_phase)
  );

  // memory test
  bdm_lane_mbist u_lane_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (memory_test_start),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .buffer_bist_en (buffer_bist_en),
    .buffer_a_men   (buffer_a_men),
    .buffer_a_wen   (buffer_a_wen),
    .buffer_a_ren   (buffer_a_ren),
    .buffer_a_addr  (buffer_a_addr),
    .buffer_a_din   (buffer_a_din),
    .buffer_a_bm    (buffer_a_bm),
    .buffer_b_men   (buffer_b_men),
    .buffer_b_wen   (buffer_b_wen),
    .buffer_b_ren   (buffer_b_ren),
    .buffer_b_addr  (buffer_b_addr),
    .buffer_b_din   (buffer_b_din),
    .buffer_b_bm    (buffer_b_bm),
    .buffer_dout    (buffer_dout),
    .bank_bist_en   (bank_bist_en),
    .bank_men       (bank_men),
    .bank_wen       (bank_wen),
    .bank_ren       (bank_ren),
    .bank_addr      (bank_addr),
    .bank_din       (bank_din),
    .bank_bm        (bank_bm),
    .bank_dout      (bank_dout)
  );

  // functional memory access stops from the start pulse until the engines finish
  assign memory_test_end = memory_test && mbist_done && !mbist_busy;
  assign ready = !clearing && !memory_test && !memory_test_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_test <= 1'b0;
    end else if (memory_test_start) begin
      memory_test <= 1'b1;
    end else if (memory_test_end) begin
      memory_test <= 1'b0;
    end
  end

  // port output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_idle <= 1'b0;
      lane_ready <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      lane_idle <= ready && !window_open && !window_closing && !acq_pending && !burst_active
                   && !record_holding && !dump_busy && !dump_request;
      lane_ready <= ready;
      bist_busy <= mbist_busy;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  // acquisition latency check: acq_valid within 40 cycles of the last preamble sample, not counting
  // the cycles without a sample that follow it. That sample is acq_sample - 2 or acq_sample - 1,
  // by the fractional timing, so the check takes either, and the sample after it within 39 cycles.
  logic [40:1] recent_valid;
  logic [8:0]  recent_count [1:40];
  logic        recent_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[39:1], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    recent_count[1] <= sample_count;
    for (int d = 2; d <= 40; d++) begin
      recent_count[d] <= recent_count[d-1];
    end
  end

  always_comb begin
    recent_hit = sample_valid && (sample_count == acq_sample - 9'd2 || sample_count == acq_sample - 9'd1
                                  || sample_count == acq_sample);
    for (int d = 1; d <= 40; d++) begin
      if (recent_valid[d] && (recent_count[d] == acq_sample - 9'd2 || recent_count[d] == acq_sample - 9'd1)) begin
        recent_hit = 1'b1;
      end
      if (d <= 39 && recent_valid[d] && recent_count[d] == acq_sample) begin
        recent_hit = 1'b1;
      end
    end
  end

  acquisition_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !acq_valid || recent_hit);

endmodule
