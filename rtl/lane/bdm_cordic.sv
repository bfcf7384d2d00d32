module bdm_cordic #(
  parameter int INPUT_WIDTH = 14,
  parameter int WIDTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         load,
  input  logic                         run,
  input  logic                         first,
  input  logic [3:0]                   shift,
  input  logic signed [INPUT_WIDTH-1:0] in_x,
  input  logic signed [INPUT_WIDTH-1:0] in_y,
  output logic                         up
);

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] x_self;
  logic signed [WIDTH-1:0] y_self;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;

  // the first step drops the own term, which turns it into an exact quarter-turn rotation
  assign up = !y[WIDTH-1];
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;
  assign x_self = first ? '0 : x;
  assign y_self = first ? '0 : y;
  assign x_next = up ? x_self + y_shifted : x_self - y_shifted;
  assign y_next = up ? y_self - x_shifted : y_self + x_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
    end else if (load) begin
      x <= WIDTH'(in_x);
      y <= WIDTH'(in_y);
    end else if (run) begin
      x <= x_next;
      y <= y_next;
    end
  end

endmodule
