module bdm_estimator #(
  parameter int CORR_SYMBOLS = 32,
  localparam int SECOND_SYMBOLS = CORR_SYMBOLS - CORR_SYMBOLS / 2,
  localparam int HALF_WIDTH = 8 + $clog2(SECOND_SYMBOLS),
  localparam int SUM_WIDTH = HALF_WIDTH + 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         start,
  input  logic signed [HALF_WIDTH-1:0] first_real,
  input  logic signed [HALF_WIDTH-1:0] first_imag,
  input  logic signed [HALF_WIDTH-1:0] second_real,
  input  logic signed [HALF_WIDTH-1:0] second_imag,
  input  logic [SUM_WIDTH-1:0]         metric_before,
  input  logic [SUM_WIDTH-1:0]         metric_peak,
  input  logic [SUM_WIDTH-1:0]         metric_after,
  input  logic [8:0]                   peak_count,
  output logic                         busy,
  output logic                         acq_valid,
  output logic [8:0]                   acq_sample,
  output logic [5:0]                   acq_mu,
  output logic [15:0]                  acq_freq,
  output logic [15:0]                  acq_phase,
  output logic [15:0]                  acq_metric
);

  localparam int CORDIC_WIDTH = SUM_WIDTH + 2;
  localparam int ANGLE_WIDTH = 18;
  localparam int SCALE_SHIFT = 18;
  localparam int SCALE_FACTOR = ((1 << SCALE_SHIFT) + CORR_SYMBOLS) / (2 * CORR_SYMBOLS);
  localparam int PRODUCT_WIDTH = 34;
  localparam int FINE_WIDTH = ANGLE_WIDTH + SCALE_SHIFT;
  localparam logic [4:0] LAST_STEP = 5'd13;
  localparam logic [4:0] SCALE_STEP = 5'd14;
  localparam logic [4:0] OUTPUT_STEP = 5'd15;

  // sequence
  logic [4:0] step;
  logic       iterate;
  logic       dividing;

  // all but acq_valid load only on start or while busy
  logic estimator_clock_en;
  logic estimator_clk;

  assign estimator_clock_en = start || busy || !rst_n;

  bdm_clock_gate u_estimator_gate (
    .clk     (clk),
    .enable  (estimator_clock_en),
    .scan_en (scan_en),
    .gclk    (estimator_clk)
  );

  assign iterate = busy && (step <= LAST_STEP);
  assign dividing = busy && (step >= 5'd1) && (step <= 5'd7);

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else begin
      step <= step + 5'd1;
      if (step == OUTPUT_STEP) begin
        busy <= 1'b0;
      end
    end
  end

  // three vectoring units: first half, second half, full sum
  logic signed [SUM_WIDTH-1:0] full_real;
  logic signed [SUM_WIDTH-1:0] full_imag;
  logic                        first_up;
  logic                        second_up;
  logic                        full_up;
  logic                        first_step;
  logic [3:0]                  shift;
  logic                        first_pending;

  assign full_real = SUM_WIDTH'(first_real) + SUM_WIDTH'(second_real);
  assign full_imag = SUM_WIDTH'(first_imag) + SUM_WIDTH'(second_imag);
  // shift amount kept in its own register, off the step decode
  assign first_step = first_pending;

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      shift <= '0;
    end else if (start) begin
      first_pending <= 1'b1;
      shift <= '0;
    end else if (iterate) begin
      first_pending <= 1'b0;
      if (!first_pending) begin
        shift <= shift + 4'd1;
      end
    end
  end

  bdm_cordic #(.INPUT_WIDTH(SUM_WIDTH), .WIDTH(CORDIC_WIDTH)) u_first (
    .clk   (estimator_clk),
    .rst_n (rst_n),
    .load  (start),
    .run   (iterate),
    .first (first_step),
    .shift (shift),
    .in_x  (SUM_WIDTH'(first_real)),
    .in_y  (SUM_WIDTH'(first_imag)),
    .up    (first_up)
  );

  bdm_cordic #(.INPUT_WIDTH(SUM_WIDTH), .WIDTH(CORDIC_WIDTH)) u_second (
    .clk   (estimator_clk),
    .rst_n (rst_n),
    .load  (start),
    .run   (iterate),
    .first (first_step),
    .shift (shift),
    .in_x  (SUM_WIDTH'(second_real)),
    .in_y  (SUM_WIDTH'(second_imag)),
    .up    (second_up)
  );

  bdm_cordic #(.INPUT_WIDTH(SUM_WIDTH), .WIDTH(CORDIC_WIDTH)) u_full (
    .clk   (estimator_clk),
    .rst_n (rst_n),
    .load  (start),
    .run   (iterate),
    .first (first_step),
    .shift (shift),
    .in_x  (full_real),
    .in_y  (full_imag),
    .up    (full_up)
  );

  // step angles, 2^18 to a turn, looked up one step ahead
  logic [4:0]             next_step;
  logic [ANGLE_WIDTH-1:0] next_angle;
  logic [ANGLE_WIDTH-1:0] step_angle;

  assign next_step = start ? 5'd0 : step + 5'd1;

  always_comb begin
    case (next_step)
      5'd0:    next_angle = 18'd65536;
      5'd1:    next_angle = 18'd32768;
      5'd2:    next_angle = 18'd19344;
      5'd3:    next_angle = 18'd10221;
      5'd4:    next_angle = 18'd5188;
      5'd5:    next_angle = 18'd2604;
      5'd6:    next_angle = 18'd1303;
      5'd7:    next_angle = 18'd652;
      5'd8:    next_angle = 18'd326;
      5'd9:    next_angle = 18'd163;
      5'd10:   next_angle = 18'd81;
      5'd11:   next_angle = 18'd41;
      5'd12:   next_angle = 18'd20;
      5'd13:   next_angle = 18'd10;
      default: next_angle = 18'd0;
    endcase
  end

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_angle <= '0;
    end else begin
      step_angle <= next_angle;
    end
  end

  // angle of the full sum, and second-half angle minus first-half angle
  logic [ANGLE_WIDTH-1:0] full_angle;
  logic [ANGLE_WIDTH-1:0] delta_angle;

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_angle <= '0;
      delta_angle <= '0;
    end else if (start) begin
      full_angle <= '0;
      delta_angle <= '0;
    end else if (iterate) begin
      full_angle <= full_up ? full_angle + step_angle : full_angle - step_angle;
      if (second_up != first_up) begin
        delta_angle <= second_up ? delta_angle + {step_angle[ANGLE_WIDTH-2:0], 1'b0} : delta_angle - {step_angle[ANGLE_WIDTH-2:0], 1'b0};
      end
    end
  end

  // timing: restoring division of the metric slope by the peak height
  logic [SUM_WIDTH:0] remainder;
  logic [SUM_WIDTH:0] denominator;
  logic [6:0]         quotient;
  logic               late;
  logic [SUM_WIDTH:0] remainder_less;

  assign remainder_less = remainder - denominator;

  // the first step after the load folds in the sign, using peak - after = (peak - before) - (after - before)
  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      denominator <= '0;
      quotient <= '0;
      late <= 1'b0;
    end else if (start) begin
      remainder <= {1'b0, metric_after} - {1'b0, metric_before};
      denominator <= {1'b0, metric_peak} - {1'b0, metric_before};
      quotient <= '0;
    end else if (busy && (step == 5'd0)) begin
      late <= !remainder[SUM_WIDTH];
      if (remainder[SUM_WIDTH]) begin
        remainder <= ~remainder;
        denominator <= denominator - remainder;
      end
    end else if (dividing) begin
      if (remainder >= denominator) begin
        quotient <= {quotient[5:0], 1'b1};
        remainder <= {remainder_less[SUM_WIDTH-1:0], 1'b0};
      end else begin
        quotient <= {quotient[5:0], 1'b0};
        remainder <= {remainder[SUM_WIDTH-1:0], 1'b0};
      end
    end
  end

  // scaling
  logic signed [PRODUCT_WIDTH-1:0] delta_product;
  logic [ANGLE_WIDTH-1:0]          angle_sum;

  assign angle_sum = full_angle + delta_angle;
  logic [FINE_WIDTH-1:0]           phase_fine;
  logic [PRODUCT_WIDTH-1:0]        freq_fine;
  logic [5:0]                      size;
  logic [6:0]                      quotient_rounded;

  // rounding and the eighth-turn offset of the rotated pattern in one constant
  assign phase_fine = {angle_sum, {SCALE_SHIFT{1'b0}}} + FINE_WIDTH'(delta_product <<< 1) + FINE_WIDTH'((1 << (SCALE_SHIFT + 1)) - (64'd8192 << (SCALE_SHIFT + 2)));
  assign freq_fine = delta_product + PRODUCT_WIDTH'(1 << (SCALE_SHIFT - 1));
  assign quotient_rounded = quotient + 7'd1;
  assign size = quotient_rounded[6:1];

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_product <= '0;
    end else if (busy && (step == SCALE_STEP)) begin
      delta_product <= PRODUCT_WIDTH'(signed'(delta_angle)) * PRODUCT_WIDTH'(SCALE_FACTOR);
    end
  end

  // results
  logic [8:0] start_count;

  // acq_valid falls in the cycle after busy, so it stays on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_valid <= 1'b0;
    end else begin
      acq_valid <= busy && (step == OUTPUT_STEP);
    end
  end

  always_ff @(posedge estimator_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      acq_sample <= '0;
      acq_mu <= '0;
      acq_freq <= '0;
      acq_phase <= '0;
      acq_metric <= '0;
    end else begin
      if (start) begin
        start_count <= peak_count;
        acq_metric <= 16'(metric_peak);
      end
      if (busy && (step == OUTPUT_STEP)) begin
        acq_freq <= freq_fine[SCALE_SHIFT+15:SCALE_SHIFT];
        acq_phase <= phase_fine[FINE_WIDTH-1:FINE_WIDTH-16];
        if (late || (size == 6'd0)) begin
          acq_sample <= start_count + 9'd2;
          acq_mu <= size;
        end else begin
          acq_sample <= start_count + 9'd1;
          acq_mu <= 6'(7'd64 - {1'b0, size});
        end
      end
    end
  end

  // a simulation may start from any state, so the gate checks begin once the reset has acted
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  estimator_enable_in_reset: assert property (@(posedge clk) disable iff (!checking)
    !rst_n |-> estimator_clock_en);

  // between estimates only acq_valid may move
  estimator_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) && !$past(start || busy) |->
      $stable({step, busy, first_pending, shift, step_angle, full_angle, delta_angle})
      && $stable({remainder, denominator, quotient, late, delta_product, start_count})
      && $stable({acq_sample, acq_mu, acq_freq, acq_phase, acq_metric})
      && $stable({u_first.x, u_first.y, u_second.x, u_second.y, u_full.x, u_full.y}));

endmodule
