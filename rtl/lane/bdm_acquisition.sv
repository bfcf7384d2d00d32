module bdm_acquisition #(
  parameter int CORR_SYMBOLS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [8:0]  sample_count,
  input  logic        search,
  input  logic        search_start,
  input  logic [15:0] cfg_threshold,
  output logic        acq_valid,
  output logic [8:0]  acq_sample,
  output logic [5:0]  acq_mu,
  output logic [15:0] acq_freq,
  output logic [15:0] acq_phase,
  output logic [15:0] acq_metric,
  output logic        acq_pending
);

  localparam int SECOND_SYMBOLS = CORR_SYMBOLS - CORR_SYMBOLS / 2;
  localparam int HALF_WIDTH = 8 + $clog2(SECOND_SYMBOLS);
  localparam int SUM_WIDTH = HALF_WIDTH + 1;
  localparam int ENERGY_WIDTH = 8 + $clog2(SECOND_SYMBOLS);
  localparam int PRODUCT_WIDTH = ENERGY_WIDTH + 5;
  localparam int STAGES = 5;
  localparam int LATENCY = 22;

  // correlator, three cycles
  logic signed [HALF_WIDTH-1:0] first_real;
  logic signed [HALF_WIDTH-1:0] first_imag;
  logic signed [HALF_WIDTH-1:0] second_real;
  logic signed [HALF_WIDTH-1:0] second_imag;
  logic signed [SUM_WIDTH-1:0]  sum_real;
  logic signed [SUM_WIDTH-1:0]  sum_imag;
  logic [ENERGY_WIDTH:0]        energy;
  logic                         balanced;

  bdm_correlator #(.CORR_SYMBOLS(CORR_SYMBOLS)) u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .first_real   (first_real),
    .first_imag   (first_imag),
    .second_real  (second_real),
    .second_imag  (second_imag),
    .sum_real     (sum_real),
    .sum_imag     (sum_imag),
    .energy       (energy),
    .balanced     (balanced)
  );

  // sample tags, carried alongside the correlator and threshold stages
  logic       stage_valid [1:STAGES];
  logic       stage_search [1:STAGES];
  logic       stage_start [1:STAGES];
  logic [8:0] stage_count [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_search[s] <= 1'b0;
        stage_start[s] <= 1'b0;
        stage_count[s] <= '0;
      end
    end else begin
      stage_valid[1] <= sample_valid;
      stage_search[1] <= search;
      stage_start[1] <= search_start;
      stage_count[1] <= sample_count;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_search[s] <= stage_search[s-1];
        stage_start[s] <= stage_start[s-1];
        stage_count[s] <= stage_count[s-1];
      end
    end
  end

  // threshold stage 1: component sizes and the scaled energy
  logic [3:0]                   level;
  logic [SUM_WIDTH-1:0]         floor_metric;
  logic [SUM_WIDTH-1:0]         real_size;
  logic [SUM_WIDTH-1:0]         imag_size;
  logic [SUM_WIDTH-1:0]         larger;
  logic [SUM_WIDTH-1:0]         smaller;
  logic [PRODUCT_WIDTH-1:0]     energy_scaled;
  logic                         balanced_held;
  logic signed [HALF_WIDTH-1:0] held_sums [2][4];

  assign level = cfg_threshold[15:12];
  assign floor_metric = SUM_WIDTH'({cfg_threshold[7:0], 4'b0000});
  assign real_size = sum_real[SUM_WIDTH-1] ? -sum_real : sum_real;
  assign imag_size = sum_imag[SUM_WIDTH-1] ? -sum_imag : sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger <= '0;
      smaller <= '0;
      energy_scaled <= '0;
      balanced_held <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 4; c++) begin
          held_sums[s][c] <= '0;
        end
      end
    end else begin
      larger <= (real_size >= imag_size) ? real_size : imag_size;
      smaller <= (real_size >= imag_size) ? imag_size : real_size;
      energy_scaled <= PRODUCT_WIDTH'(level) * PRODUCT_WIDTH'(energy);
      balanced_held <= balanced;
      held_sums[0][0] <= first_real;
      held_sums[0][1] <= first_imag;
      held_sums[0][2] <= second_real;
      held_sums[0][3] <= second_imag;
      held_sums[1] <= held_sums[0];
    end
  end

  // threshold stage 2: metric and detection rule
  logic [SUM_WIDTH-1:0] metric_next;
  logic [SUM_WIDTH-1:0] metric;
  logic                 above;

  assign metric_next = larger + (smaller >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
      above <= 1'b0;
    end else begin
      metric <= metric_next;
      above <= ({metric_next, 4'b0} >= energy_scaled) && (metric_next >= floor_metric) && balanced_held;
    end
  end

  // peak history, advanced by valid samples only
  logic [SUM_WIDTH-1:0]         peak_metric;
  logic [SUM_WIDTH-1:0]         before_metric;
  logic                         peak_above;
  logic                         peak_rising;
  logic                         peak_search;
  logic [8:0]                   peak_count;
  logic signed [HALF_WIDTH-1:0] peak_sums [4];
  logic                         armed;
  logic                         busy;
  logic                         confirm;

  // the peak is confirmed by the sample after it, which must not exceed it
  assign confirm = stage_valid[STAGES] && armed && !busy && peak_search && peak_above && (peak_metric > before_metric) && (peak_metric >= metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_metric <= '0;
      before_metric <= '0;
      peak_above <= 1'b0;
      peak_rising <= 1'b0;
      peak_search <= 1'b0;
      peak_count <= '0;
      for (int c = 0; c < 4; c++) begin
        peak_sums[c] <= '0;
      end
    end else if (stage_valid[STAGES]) begin
      peak_metric <= metric;
      before_metric <= peak_metric;
      peak_above <= above;
      peak_rising <= metric > peak_metric;
      peak_search <= stage_search[STAGES];
      peak_count <= stage_count[STAGES];
      peak_sums <= held_sums[1];
    end
  end

  // a window start reaches this stage together with the last sample before the window, so a
  // confirmation in the same cycle is made by that sample and leaves the new window armed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (stage_start[STAGES]) begin
      armed <= 1'b1;
    end else if (confirm) begin
      armed <= 1'b0;
    end
  end

  // frequency, phase and timing
  bdm_estimator #(.CORR_SYMBOLS(CORR_SYMBOLS)) u_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (confirm),
    .first_real    (peak_sums[0]),
    .first_imag    (peak_sums[1]),
    .second_real   (peak_sums[2]),
    .second_imag   (peak_sums[3]),
    .metric_before (before_metric),
    .metric_peak   (peak_metric),
    .metric_after  (metric),
    .peak_count    (peak_count),
    .busy          (busy),
    .acq_valid     (acq_valid),
    .acq_sample    (acq_sample),
    .acq_mu        (acq_mu),
    .acq_freq      (acq_freq),
    .acq_phase     (acq_phase),
    .acq_metric    (acq_metric)
  );

  // window-open samples still on their way to the peak test
  logic in_flight;

  always_comb begin
    in_flight = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      in_flight |= stage_valid[s] && stage_search[s];
    end
  end

  // a searched peak that only the next valid sample can still confirm or reject
  logic candidate;

  assign candidate = peak_search && peak_above && peak_rising && armed;
  assign acq_pending = busy || in_flight || candidate;

  // the estimate leaves a fixed number of cycles after the sample that confirmed the peak
  estimate_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    acq_valid == $past(confirm, LATENCY - STAGES)
  );

  // a closing window must not end in the cycle of a confirmation
  confirm_pending : assert property (
    @(posedge clk) disable iff (!rst_n)
    confirm |-> acq_pending
  );

  start_arms : assert property (
    @(posedge clk) disable iff (!rst_n)
    stage_start[STAGES] |=> armed
  );

endmodule
