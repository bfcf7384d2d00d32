`timescale 1ns/1ps

module bdm_four_state_zero_tb;

  localparam realtime CLK_HALF = 3.571;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime TCK_HALF = 20.0;

  // minimum reset lengths of the specification, in ns
  localparam realtime CORE_RESET = 300.0;
  localparam realtime APB_RESET = 80.0;
  localparam realtime TAP_RESET = 100.0;

  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 4000;
  localparam int FRAME_CYCLES = 700;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;

  logic [3:0]  sample_valid = '0;
  logic [31:0] sample_i = '0;
  logic [31:0] sample_q = '0;
  logic        frame_sync = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  always #CLK_HALF clk = !clk;
  always #PCLK_HALF pclk = !pclk;
  always #TCK_HALF tck = !tck;

  bdm_top dut (.*);

  // watched signals
  logic [3:0] lane_rec_valid;
  logic [3:0] lane_dump_valid;
  logic [3:0] lane_idle;
  logic [3:0] lane_ready;
  logic [3:0] lane_bist_busy;

  assign lane_rec_valid = {dut.u_lane3.rec_valid, dut.u_lane2.rec_valid, dut.u_lane1.rec_valid, dut.u_lane0.rec_valid};
  assign lane_dump_valid = {dut.u_lane3.dump_valid, dut.u_lane2.dump_valid, dut.u_lane1.dump_valid, dut.u_lane0.dump_valid};
  assign lane_idle = {dut.u_lane3.lane_idle, dut.u_lane2.lane_idle, dut.u_lane1.lane_idle, dut.u_lane0.lane_idle};
  assign lane_ready = {dut.u_lane3.lane_ready, dut.u_lane2.lane_ready, dut.u_lane1.lane_ready, dut.u_lane0.lane_ready};
  assign lane_bist_busy = {dut.u_lane3.bist_busy, dut.u_lane2.bist_busy, dut.u_lane1.bist_busy, dut.u_lane0.bist_busy};

  logic [63:0] scheduler_state;
  logic [8:0]  mbist_state;

  assign scheduler_state = {dut.u_scheduler.in_frame, dut.u_scheduler.frame_cycle, dut.u_scheduler.fetch_addr,
                            dut.u_scheduler.fetch_pins, dut.u_scheduler.fetch_out, dut.u_scheduler.fetch_ready,
                            dut.u_scheduler.fifo_write, dut.u_scheduler.fifo_read, dut.u_scheduler.fifo_count,
                            dut.u_scheduler.access_busy, dut.u_scheduler.plan_done, dut.u_scheduler.win_start,
                            dut.u_scheduler.frame_number, 7'd0};
  assign mbist_state = {dut.u_mbist_ctrl.state, dut.u_mbist_ctrl.start_ack, dut.u_mbist_ctrl.start_refused,
                        dut.u_mbist_ctrl.locked, dut.u_mbist_ctrl.busy, dut.u_mbist_ctrl.done,
                        dut.u_mbist_ctrl.lane_bist_start, dut.u_mbist_ctrl.clear_start};

  // check windows, opened a few cycles after each reset is released
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  bit tap_checked = 1'b0;
  int unknowns = 0;
  int core_samples = 0;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("%s has unknown bits (%h) at %t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("m_axis_tuser", m_axis_tuser);
      expect_known("scan_out", scan_out);
      expect_known("lane rec_valid", lane_rec_valid);
      expect_known("lane dump_valid", lane_dump_valid);
      expect_known("lane_idle", lane_idle);
      expect_known("lane_ready", lane_ready);
      expect_known("lane bist_busy", lane_bist_busy);
      expect_known("scheduler state", scheduler_state);
      expect_known("mbist state", mbist_state);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end

  always @(negedge tck) begin
    if (tap_checked) begin
      expect_known("tdo", tdo);
    end
  end

  // resets low from time 0, with no falling edge at the pins
  // the design's assertions stay off until the first clk edge has made the synchronized resets known
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff;
    @(posedge clk);
    @(posedge pclk);
    @(posedge tck);
    $asserton;
  end

  initial begin
    fork
      begin
        #CORE_RESET rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        #APB_RESET presetn = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge pclk);
        apb_checked = 1'b1;
      end
      begin
        #TAP_RESET trst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge tck);
        tap_checked = 1'b1;
      end
    join
  end

  // gated register groups with a reset value, once after the core reset
  initial begin
    wait (core_checked);
    expect_known("core_regs window", dut.u_core_regs.window);
    expect_known("core_regs threshold", dut.u_core_regs.threshold);
    expect_known("core_regs loop", {dut.u_core_regs.ki_shift, dut.u_core_regs.kp_shift});
    expect_known("core_regs access_rdata", dut.u_core_regs.access_rdata);
    expect_known("mbist_ctrl result", {dut.u_mbist_ctrl.pass, dut.u_mbist_ctrl.fail_map});
    expect_known("mbist_ctrl sequence", {dut.u_mbist_ctrl.state, dut.u_mbist_ctrl.settle, dut.u_mbist_ctrl.locked,
                                         dut.u_mbist_ctrl.busy, dut.u_mbist_ctrl.done});
  end

  // idle frames
  initial begin
    wait (core_checked);
    forever begin
      repeat (FRAME_CYCLES - 1) @(posedge clk);
      frame_sync <= 1'b1;
      @(posedge clk);
      frame_sync <= 1'b0;
    end
  end

  // apb access
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int cycles = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 1000);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      $error("apb read of %h got no pready", address);
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output logic error);
    int cycles = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 1000);
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    if (apb_pready !== 1'b1) begin
      $error("apb write of %h got no pready", address);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        error;

    wait (core_checked && apb_checked && tap_checked);
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    // core ready after the clear sweep
    apb_read(16'h0000, data, error);
    if (data !== 32'h4244_4D04 || error !== 1'b0) begin
      $error("ID read %h, pslverr %b", data, error);
    end
    apb_read(16'h0004, data, error);
    if (data[0] !== 1'b1 || error !== 1'b0) begin
      $error("STATUS read %h, pslverr %b", data, error);
    end
    apb_write(16'h0014, 32'h0000_0053, error);
    if (error !== 1'b0) begin
      $error("LOOP write ended with pslverr");
    end
    apb_read(16'h0014, data, error);
    if (data !== 32'h0000_0053 || error !== 1'b0) begin
      $error("LOOP read %h, pslverr %b", data, error);
    end
    apb_read(16'h000C, data, error);
    if (data !== 32'h0000_0100 || error !== 1'b0) begin
      $error("WINDOW read %h, pslverr %b", data, error);
    end

    repeat (IDLE_CYCLES / 2) @(posedge clk);
    if (unknowns != 0 || core_samples < IDLE_CYCLES) begin
      $error("FOUR STATE ZERO FAIL: %0d unknown samples in %0d cycles", unknowns, core_samples);
    end else begin
      $display("FOUR STATE ZERO PASS: %0d cycles after reset", core_samples);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("FOUR STATE ZERO FAIL: watchdog");
    $finish;
  end

endmodule
