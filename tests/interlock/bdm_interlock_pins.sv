`timescale 1ns/1ps

module bdm_interlock_pins (
  input logic clk,
  input logic rst_n
);

  localparam int REPORT_LIMIT = 10;

  wire [3:0] idle = {bdm_tb.dut.u_lane3.lane_idle, bdm_tb.dut.u_lane2.lane_idle, bdm_tb.dut.u_lane1.lane_idle,
                     bdm_tb.dut.u_lane0.lane_idle};
  wire [3:0] ready = {bdm_tb.dut.u_lane3.lane_ready, bdm_tb.dut.u_lane2.lane_ready, bdm_tb.dut.u_lane1.lane_ready,
                      bdm_tb.dut.u_lane0.lane_ready};
  wire [39:0] pins [4] = '{
    {bdm_tb.dut.u_lane0.cfg_window, bdm_tb.dut.u_lane0.cfg_threshold, bdm_tb.dut.u_lane0.cfg_kp_shift, bdm_tb.dut.u_lane0.cfg_ki_shift},
    {bdm_tb.dut.u_lane1.cfg_window, bdm_tb.dut.u_lane1.cfg_threshold, bdm_tb.dut.u_lane1.cfg_kp_shift, bdm_tb.dut.u_lane1.cfg_ki_shift},
    {bdm_tb.dut.u_lane2.cfg_window, bdm_tb.dut.u_lane2.cfg_threshold, bdm_tb.dut.u_lane2.cfg_kp_shift, bdm_tb.dut.u_lane2.cfg_ki_shift},
    {bdm_tb.dut.u_lane3.cfg_window, bdm_tb.dut.u_lane3.cfg_threshold, bdm_tb.dut.u_lane3.cfg_kp_shift, bdm_tb.dut.u_lane3.cfg_ki_shift}};

  function automatic string fields(input logic [39:0] value);
    return $sformatf("window %h threshold %h kp %h ki %h", value[39:24], value[23:8], value[7:4], value[3:0]);
  endfunction

  logic [39:0] pins_before [4];
  logic [3:0] idle_before = '0;
  logic [3:0] ready_before = '0;
  int settled = 0;
  int changes = 0;
  int held_changes = 0;

  // the pins follow the top's registers one edge later and are not reset, so the watch starts a few
  // edges after the core reset has ended; values are taken between edges, after the cell models act
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      settled = 0;
    end else if (settled < 4) begin
      settled++;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pins[lane] !== pins_before[lane]) begin
          changes++;
          // a lane that is not ready (clear sweep, MBIST) holds no window and ignores its configuration
          if ((idle[lane] !== 1'b1 && ready[lane] === 1'b1) || (idle_before[lane] !== 1'b1 && ready_before[lane] === 1'b1)) begin
            held_changes++;
            if (held_changes <= REPORT_LIMIT) begin
              $display("ERROR interlock pins: lane %0d %s -> %s while ready and its idle flag is %b (before %b) at %0.1f ns",
                       lane, fields(pins_before[lane]), fields(pins[lane]), idle[lane], idle_before[lane], $realtime);
            end
          end
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) pins_before[lane] = pins[lane];
    idle_before = idle;
    ready_before = ready;
  end

  final begin
    $display("interlock pins: %0d changes of lane configuration pins, %0d while the lane was busy", changes,
             held_changes);
  end

endmodule

bind bdm_tb bdm_interlock_pins u_interlock_pins (.clk(clk), .rst_n(rst_n));
