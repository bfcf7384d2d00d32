module bdm_sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  sample_valid,
  input  logic [31:0] sample_i,
  input  logic [31:0] sample_q,
  input  logic        frame_sync,
  output logic        frame_pulse,
  output logic [3:0]  lane_valid,
  output logic [31:0] lane_i,
  output logic [31:0] lane_q
);

  logic [3:0]  edge_valid;
  logic [31:0] edge_i;
  logic [31:0] edge_q;
  logic [3:0]  middle_valid;
  logic [31:0] middle_i;
  logic [31:0] middle_q;

  // west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= '0;
      frame_pulse <= 1'b0;
    end else begin
      edge_valid <= sample_valid;
      frame_pulse <= frame_sync;
    end
  end

  always_ff @(posedge clk) begin
    edge_i <= sample_i;
    edge_q <= sample_q;
  end

  // two stages along the lane row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= '0;
      lane_valid <= '0;
    end else begin
      middle_valid <= edge_valid;
      lane_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_i <= edge_i;
    middle_q <= edge_q;
    lane_i <= middle_i;
    lane_q <= middle_q;
  end

endmodule
