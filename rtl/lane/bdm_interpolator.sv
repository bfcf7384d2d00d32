module bdm_interpolator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [5:0]        mu,
  input  logic              pair_valid,
  input  logic              pair_last,
  input  logic              pair_parity,
  input  logic [7:0]        early_i,
  input  logic [7:0]        early_q,
  input  logic [7:0]        late_i,
  input  logic [7:0]        late_q,
  output logic              point_valid,
  output logic              point_last,
  output logic              point_parity,
  output logic signed [9:0] point_i,
  output logic signed [9:0] point_q
);

  logic              step_valid;
  logic              step_last;
  logic              step_parity;
  logic signed [7:0] base_i;
  logic signed [7:0] base_q;
  logic signed [8:0] slope_i;
  logic signed [8:0] slope_q;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;

  // slope between the two samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_last <= 1'b0;
      step_parity <= 1'b0;
    end else begin
      step_valid <= pair_valid;
      step_last <= pair_last;
      step_parity <= pair_parity;
    end
  end

  always_ff @(posedge clk) begin
    base_i <= $signed(early_i);
    base_q <= $signed(early_q);
    slope_i <= $signed({late_i[7], late_i}) - $signed({early_i[7], early_i});
    slope_q <= $signed({late_q[7], late_q}) - $signed({early_q[7], early_q});
  end

  // early * 64 + slope * mu, kept to a quarter sample step
  assign product_i = slope_i * $signed({1'b0, mu});
  assign product_q = slope_q * $signed({1'b0, mu});
  assign mix_i = $signed({{2{base_i[7]}}, base_i, 6'b0}) + product_i;
  assign mix_q = $signed({{2{base_q[7]}}, base_q, 6'b0}) + product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_last <= 1'b0;
      point_parity <= 1'b0;
    end else begin
      point_valid <= step_valid;
      point_last <= step_last;
      point_parity <= step_parity;
    end
  end

  always_ff @(posedge clk) begin
    point_i <= mix_i[13:4];
    point_q <= mix_q[13:4];
  end

endmodule
