module bdm_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [5:0]        start_mu,
  input  logic [15:0]       start_freq,
  input  logic [15:0]       start_phase,
  input  logic [3:0]        kp_shift,
  input  logic [3:0]        ki_shift,
  input  logic              pair_valid,
  input  logic              pair_last,
  input  logic [7:0]        early_i,
  input  logic [7:0]        early_q,
  input  logic [7:0]        late_i,
  input  logic [7:0]        late_q,
  output logic              decided_valid,
  output logic              decided_last,
  output logic [7:0]        decided_bin,
  output logic signed [9:0] error_i,
  output logic signed [9:0] error_q,
  output logic [15:0]       loop_freq,
  output logic [15:0]       final_phase
);

  logic [5:0]        mu;
  logic              pair_parity;
  logic              point_valid;
  logic              point_last;
  logic              point_parity;
  logic signed [9:0] point_i;
  logic signed [9:0] point_q;
  logic [15:0]       theta;
  logic              turned_valid;
  logic              turned_last;
  logic              turned_parity;
  logic signed [9:0] turned_i;
  logic signed [9:0] turned_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
      pair_parity <= 1'b0;
      final_phase <= '0;
    end else begin
      if (start) begin
        mu <= start_mu;
        pair_parity <= 1'b0;
      end else if (pair_valid) begin
        pair_parity <= !pair_parity;
      end
      if (point_valid) begin
        final_phase <= theta;
      end
    end
  end

  bdm_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .mu           (mu),
    .pair_valid   (pair_valid),
    .pair_last    (pair_last),
    .pair_parity  (pair_parity),
    .early_i      (early_i),
    .early_q      (early_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .point_valid  (point_valid),
    .point_last   (point_last),
    .point_parity (point_parity),
    .point_i      (point_i),
    .point_q      (point_q)
  );

  bdm_derotator u_derotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .point_valid   (point_valid),
    .point_last    (point_last),
    .point_parity  (point_parity),
    .point_i       (point_i),
    .point_q       (point_q),
    .theta         (theta),
    .turned_valid  (turned_valid),
    .turned_last   (turned_last),
    .turned_parity (turned_parity),
    .turned_i      (turned_i),
    .turned_q      (turned_q)
  );

  bdm_phase_loop u_phase_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_phase    (start_phase),
    .start_freq     (start_freq),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .lookup_request (point_valid),
    .lookup_parity  (point_parity),
    .theta          (theta),
    .turned_valid   (turned_valid),
    .turned_last    (turned_last),
    .turned_parity  (turned_parity),
    .turned_i       (turned_i),
    .turned_q       (turned_q),
    .decided_valid  (decided_valid),
    .decided_last   (decided_last),
    .decided_bin    (decided_bin),
    .error_i        (error_i),
    .error_q        (error_q),
    .loop_freq      (loop_freq)
  );

endmodule
