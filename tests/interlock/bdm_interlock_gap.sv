`timescale 1ns/1ps

module bdm_interlock_gap (
  input logic clk,
  input logic rst_n
);

  // the run flag, the answer pulse and the held access of the clk side; a netlist keeps their
  // register names as escaped identifiers
`ifdef BDM_NETLIST
  wire run = bdm_tb.dut.\u_core_regs.run ;
  wire done = bdm_tb.dut.\u_core_regs.access_done ;
  wire write = bdm_tb.dut.\u_apb_bridge.access_write ;
  wire [5:2] index = {bdm_tb.dut.\u_apb_bridge.access_addr[5] , bdm_tb.dut.\u_apb_bridge.access_addr[4] ,
                      bdm_tb.dut.\u_apb_bridge.access_addr[3] , bdm_tb.dut.\u_apb_bridge.access_addr[2] };
  wire [15:6] upper = {bdm_tb.dut.\u_apb_bridge.access_addr[15] , bdm_tb.dut.\u_apb_bridge.access_addr[14] ,
                       bdm_tb.dut.\u_apb_bridge.access_addr[13] , bdm_tb.dut.\u_apb_bridge.access_addr[12] ,
                       bdm_tb.dut.\u_apb_bridge.access_addr[11] , bdm_tb.dut.\u_apb_bridge.access_addr[10] ,
                       bdm_tb.dut.\u_apb_bridge.access_addr[9] , bdm_tb.dut.\u_apb_bridge.access_addr[8] ,
                       bdm_tb.dut.\u_apb_bridge.access_addr[7] , bdm_tb.dut.\u_apb_bridge.access_addr[6] };
`else
  wire run = bdm_tb.dut.u_core_regs.run;
  wire done = bdm_tb.dut.u_core_regs.access_done;
  wire write = bdm_tb.dut.u_apb_bridge.access_write;
  wire [5:2] index = bdm_tb.dut.u_apb_bridge.access_addr[5:2];
  wire [15:6] upper = bdm_tb.dut.u_apb_bridge.access_addr[15:6];
`endif

  longint cycle = 0;
  longint fall = -1;
  logic run_before = 1'b0;
  logic done_before = 1'b0;
  int falls = 0;
  int shortest = -1;
  int longest = -1;
  int gap;

  // both are registers, so the gap counts the edges between the two decisions
  always @(negedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      fall = -1;
    end else begin
      if (run_before === 1'b1 && run === 1'b0) fall = cycle;
      if (fall >= 0 && done === 1'b1 && done_before !== 1'b1 && write === 1'b1 && upper == 10'd0 && index >= 4'd3 && index <= 4'd5) begin
        gap = int'(cycle - fall);
        falls++;
        if (shortest < 0 || gap < shortest) shortest = gap;
        if (gap > longest) longest = gap;
        fall = -1;
      end
    end
    run_before = run;
    done_before = done;
  end

  final begin
    if (falls == 0) begin
      $display("interlock gap: no configuration write after a fall of RUN");
    end else begin
      $display("interlock gap: RUN's fall to the first configuration write decision %0d to %0d clk cycles over %0d falls, clk %0.3f ns",
               shortest, longest, falls, bdm_tb.clk_period);
    end
  end

endmodule

bind bdm_tb bdm_interlock_gap u_interlock_gap (.clk(clk), .rst_n(rst_n));
