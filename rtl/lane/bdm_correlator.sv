module bdm_correlator #(
  parameter int CORR_SYMBOLS = 32,
  localparam int FIRST_SYMBOLS = CORR_SYMBOLS / 2,
  localparam int SECOND_SYMBOLS = CORR_SYMBOLS - FIRST_SYMBOLS,
  localparam int HALF_WIDTH = 8 + $clog2(SECOND_SYMBOLS),
  localparam int SUM_WIDTH = HALF_WIDTH + 1,
  localparam int ENERGY_WIDTH = 8 + $clog2(SECOND_SYMBOLS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sample_valid,
  input  logic [7:0]                  sample_i,
  input  logic [7:0]                  sample_q,
  output logic signed [HALF_WIDTH-1:0] first_real,
  output logic signed [HALF_WIDTH-1:0] first_imag,
  output logic signed [HALF_WIDTH-1:0] second_real,
  output logic signed [HALF_WIDTH-1:0] second_imag,
  output logic signed [SUM_WIDTH-1:0]  sum_real,
  output logic signed [SUM_WIDTH-1:0]  sum_imag,
  output logic [ENERGY_WIDTH:0]        energy,
  output logic                        balanced
);

  // symbol k in bits 2k+1:2k, in-phase sign bit in 2k (PRBS9, x^9 + x^5 + 1, seed 0x064)
  localparam logic [95:0] PATTERN = 96'h011191d5b1c4a8d9f3c5b948;

  localparam int LINE_LENGTH = 2 * CORR_SYMBOLS;
  localparam int GROUPS = (SECOND_SYMBOLS + 7) / 8;

  function automatic int half_first(input int half);
    return (half == 0) ? 0 : FIRST_SYMBOLS;
  endfunction

  function automatic int half_size(input int half);
    return (half == 0) ? FIRST_SYMBOLS : SECOND_SYMBOLS;
  endfunction

  // a negated term enters as its one's complement, so each one adds back here
  function automatic int negated_terms(input int half, input int sign_bit);
    int count;
    count = 0;
    for (int k = half_first(half); k < half_first(half) + half_size(half); k++) begin
      count += int'(PATTERN[2*k+sign_bit]);
    end
    return count;
  endfunction

  localparam int FIRST_REAL_ONES = negated_terms(0, 1);
  localparam int FIRST_IMAG_ONES = negated_terms(0, 0);
  localparam int SECOND_REAL_ONES = negated_terms(1, 1);
  localparam int SECOND_IMAG_ONES = negated_terms(1, 0);

  // delay line
  logic              line_clk;
  logic [15:0]       line [LINE_LENGTH];

  // the line also runs in reset so that its flops see a clock edge while the reset is low;
  // a simulator that starts them at random only clears them on an edge
  bdm_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (sample_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < LINE_LENGTH; p++) begin
        line[p] <= '0;
      end
    end else begin
      line[0] <= {sample_i, sample_q};
      for (int p = 1; p < LINE_LENGTH; p++) begin
        line[p] <= line[p-1];
      end
    end
  end

  // tap terms, x times the conjugate rotation of the pattern symbol
  logic signed [7:0] term_real [2][SECOND_SYMBOLS];
  logic signed [7:0] term_imag [2][SECOND_SYMBOLS];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int t = 0; t < SECOND_SYMBOLS; t++) begin
        term_real[h][t] = '0;
        term_imag[h][t] = '0;
        if (t < half_size(h)) begin
          int k;
          logic [7:0] tap_i;
          logic [7:0] tap_q;
          logic swap;
          k = half_first(h) + t;
          tap_i = line[2*(CORR_SYMBOLS-1-k)][15:8];
          tap_q = line[2*(CORR_SYMBOLS-1-k)][7:0];
          swap = PATTERN[2*k] ^ PATTERN[2*k+1];
          term_real[h][t] = (swap ? tap_q : tap_i) ^ {8{PATTERN[2*k+1]}};
          term_imag[h][t] = (swap ? tap_i : tap_q) ^ {8{PATTERN[2*k]}};
        end
      end
    end
  end

  // tree stage 1, sums of eight taps
  logic signed [10:0] group_real [2][GROUPS];
  logic signed [10:0] group_imag [2][GROUPS];
  logic signed [10:0] group_real_next [2][GROUPS];
  logic signed [10:0] group_imag_next [2][GROUPS];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_real_next[h][g] = '0;
        group_imag_next[h][g] = '0;
        for (int t = 8 * g; t < 8 * g + 8; t++) begin
          if (t < SECOND_SYMBOLS) begin
            group_real_next[h][g] += 11'(term_real[h][t]);
            group_imag_next[h][g] += 11'(term_imag[h][t]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_real[h][g] <= '0;
          group_imag[h][g] <= '0;
        end
      end
    end else begin
      group_real <= group_real_next;
      group_imag <= group_imag_next;
    end
  end

  // tree stage 2, half sums and full sum
  logic signed [HALF_WIDTH-1:0] half_real [2];
  logic signed [HALF_WIDTH-1:0] half_imag [2];
  logic signed [SUM_WIDTH-1:0]  full_real;
  logic signed [SUM_WIDTH-1:0]  full_imag;

  always_comb begin
    half_real[0] = HALF_WIDTH'(FIRST_REAL_ONES);
    half_imag[0] = HALF_WIDTH'(FIRST_IMAG_ONES);
    half_real[1] = HALF_WIDTH'(SECOND_REAL_ONES);
    half_imag[1] = HALF_WIDTH'(SECOND_IMAG_ONES);
    full_real = SUM_WIDTH'(FIRST_REAL_ONES + SECOND_REAL_ONES);
    full_imag = SUM_WIDTH'(FIRST_IMAG_ONES + SECOND_IMAG_ONES);
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < GROUPS; g++) begin
        half_real[h] += HALF_WIDTH'(group_real[h][g]);
        half_imag[h] += HALF_WIDTH'(group_imag[h][g]);
        full_real += SUM_WIDTH'(group_real[h][g]);
        full_imag += SUM_WIDTH'(group_imag[h][g]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_real <= '0;
      first_imag <= '0;
      second_real <= '0;
      second_imag <= '0;
      sum_real <= '0;
      sum_imag <= '0;
    end else begin
      first_real <= half_real[0];
      first_imag <= half_imag[0];
      second_real <= half_real[1];
      second_imag <= half_imag[1];
      sum_real <= full_real;
      sum_imag <= full_imag;
    end
  end

  // tap magnitudes entering and leaving each half
  localparam int MIDDLE = 2 * SECOND_SYMBOLS - 1;

  logic [7:0] entering_magnitude;
  logic [7:0] middle_magnitude;
  logic [7:0] leaving_magnitude;
  logic [7:0] entering_magnitude_next;
  logic [7:0] middle_magnitude_next;
  logic [7:0] leaving_magnitude_next;

  bdm_magnitude #(.WIDTH(8)) u_entering (
    .real_part (sample_i),
    .imag_part (sample_q),
    .magnitude (entering_magnitude_next)
  );

  bdm_magnitude #(.WIDTH(8)) u_middle (
    .real_part (line[MIDDLE][15:8]),
    .imag_part (line[MIDDLE][7:0]),
    .magnitude (middle_magnitude_next)
  );

  bdm_magnitude #(.WIDTH(8)) u_leaving (
    .real_part (line[LINE_LENGTH-1][15:8]),
    .imag_part (line[LINE_LENGTH-1][7:0]),
    .magnitude (leaving_magnitude_next)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      entering_magnitude <= '0;
      middle_magnitude <= '0;
      leaving_magnitude <= '0;
    end else begin
      entering_magnitude <= entering_magnitude_next;
      middle_magnitude <= middle_magnitude_next;
      leaving_magnitude <= leaving_magnitude_next;
    end
  end

  // sliding energy of each half, one accumulator per sample phase
  logic                    update;
  logic [ENERGY_WIDTH-1:0] first_energy;
  logic [ENERGY_WIDTH-1:0] first_energy_other;
  logic [ENERGY_WIDTH-1:0] second_energy;
  logic [ENERGY_WIDTH-1:0] second_energy_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      first_energy <= '0;
      first_energy_other <= '0;
      second_energy <= '0;
      second_energy_other <= '0;
    end else begin
      update <= sample_valid;
      if (update) begin
        second_energy <= second_energy_other + ENERGY_WIDTH'(entering_magnitude) - ENERGY_WIDTH'(middle_magnitude);
        second_energy_other <= second_energy;
        first_energy <= first_energy_other + ENERGY_WIDTH'(middle_magnitude) - ENERGY_WIDTH'(leaving_magnitude);
        first_energy_other <= first_energy;
      end
    end
  end

  // total and balance, in step with the sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      balanced <= 1'b0;
    end else begin
      energy <= (ENERGY_WIDTH+1)'(first_energy) + (ENERGY_WIDTH+1)'(second_energy);
      balanced <= ({first_energy, 1'b0} >= (ENERGY_WIDTH+1)'(second_energy)) && ({second_energy, 1'b0} >= (ENERGY_WIDTH+1)'(first_energy));
    end
  end

endmodule
