`timescale 1ns/1ps

module bdm_gate_random_monitor (
  input logic        clk,
  input logic        pclk,
  input logic        m_axis_tvalid,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [15:0] apb_paddr,
  input logic [31:0] apb_pwdata
);

  localparam logic [15:2] CTRL = 14'h0002;
  localparam logic [15:2] DUMP = 14'h0006;
  localparam int REPORT_LIMIT = 5;

  bit released = 1'b0;
  int early_beats = 0;

  // the stream may carry a beat once an enable or dump write is in its access phase
  // APB is sampled between edges, since the bench's master can see pready and drop psel at one edge
  always @(negedge pclk) begin
    if (apb_psel && apb_penable && apb_pwrite) begin
      if ((apb_paddr[15:2] == CTRL && apb_pwdata[0]) || apb_paddr[15:2] == DUMP) begin
        released = 1'b1;
      end
    end
  end

  // sampled after each edge, because the cell models act on a reset that is low from time 0 only at the
  // first rising edge of clk, so the outputs keep their random start until then
  always @(negedge clk) begin
    if (!released && m_axis_tvalid !== 1'b0) begin
      early_beats++;
      if (early_beats <= REPORT_LIMIT) begin
        $display("ERROR m_axis_tvalid %b before any enable or dump request at %0t", m_axis_tvalid, $realtime);
      end
    end
  end

  final begin
    $display("GATE RANDOM stream beats before enable: %0d", early_beats);
  end

endmodule

bind bdm_tb bdm_gate_random_monitor u_gate_random_monitor (.*);
