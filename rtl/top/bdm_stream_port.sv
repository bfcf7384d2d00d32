module bdm_stream_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        feed_valid,
  input  logic [63:0] feed_data,
  input  logic        feed_last,
  input  logic [1:0]  feed_user,
  output logic        feed_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  input  logic        m_axis_tready
);

  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic [1:0]  held_user;
  logic        take;
  logic        accept;

  // ready toward the core comes from a register
  assign feed_ready = !held_valid;
  assign take = !m_axis_tvalid || m_axis_tready;
  assign accept = feed_valid && !held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      held_valid <= 1'b0;
    end else if (take) begin
      m_axis_tvalid <= held_valid || accept;
      held_valid <= 1'b0;
      if (held_valid) begin
        m_axis_tdata <= held_data;
        m_axis_tlast <= held_last;
        m_axis_tuser <= held_user;
      end else begin
        m_axis_tdata <= feed_data;
        m_axis_tlast <= feed_last;
        m_axis_tuser <= feed_user;
      end
    end else if (accept) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!take && accept) begin
      held_data <= feed_data;
      held_last <= feed_last;
      held_user <= feed_user;
    end
  end

endmodule
