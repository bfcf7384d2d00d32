module bdm_derotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              point_valid,
  input  logic              point_last,
  input  logic              point_parity,
  input  logic signed [9:0] point_i,
  input  logic signed [9:0] point_q,
  input  logic [15:0]       theta,
  output logic              turned_valid,
  output logic              turned_last,
  output logic              turned_parity,
  output logic signed [9:0] turned_i,
  output logic signed [9:0] turned_q
);

  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic               held_valid;
  logic               held_last;
  logic               held_parity;
  logic signed [9:0]  held_i;
  logic signed [9:0]  held_q;
  logic signed [9:0]  held_cosine;
  logic signed [9:0]  held_sine;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  // stage 1: table lookup
  bdm_sincos u_sincos (
    .angle  (theta[15:7]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
      held_parity <= 1'b0;
    end else begin
      held_valid <= point_valid;
      held_last <= point_last;
      held_parity <= point_parity;
    end
  end

  always_ff @(posedge clk) begin
    held_i <= point_i;
    held_q <= point_q;
    held_cosine <= cosine;
    held_sine <= sine;
  end

  // stage 2: multiply by exp(-j theta)
  assign sum_i = held_i * held_cosine + held_q * held_sine;
  assign sum_q = held_q * held_cosine - held_i * held_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turned_valid <= 1'b0;
      turned_last <= 1'b0;
      turned_parity <= 1'b0;
    end else begin
      turned_valid <= held_valid;
      turned_last <= held_last;
      turned_parity <= held_parity;
    end
  end

  always_ff @(posedge clk) begin
    turned_i <= sum_i[19:10];
    turned_q <= sum_q[19:10];
  end

endmodule
