`timescale 1ns/1ps

module bdm_gate_tb;

  realtime clk_period = 7.142;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam realtime CORE_RESET = 300.0;
  localparam realtime APB_RESET = 80.0;
  localparam realtime TAP_RESET = 100.0;
  localparam realtime WATCHDOG = 200_000.0;

  localparam logic [31:0] APB_ID = 32'h4244_4D04;
  localparam logic [31:0] TAP_IDCODE = 32'h4BD0_1001;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_MBIST_FAIL = 16'h0024;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // stuck cell of the faulty macro
  localparam int FAULT_ADDRESS = 77;
  localparam int FAULT_BIT = 5;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic [19:0] scan_out;

  int errors = 0;

  bdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (4'b0),
    .sample_i      (32'b0),
    .sample_q      (32'b0),
    .frame_sync    (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out)
  );

  // clocks, offset so that no two domains share an edge
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("clk period %.3f ns", clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #2.9;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  initial begin
    #(WATCHDOG);
    $display("GATE MBIST FAIL: watchdog at %0t", $realtime);
    $fatal(1);
  end

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  // apb, one transfer at a time
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int cycles;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 1000);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb read of %h got no pready", address));
      error = 1'b1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0 || (data & mask) !== expected) begin
      fail($sformatf("%s read %h (error %b), expected %h under mask %h", name, data, error, expected, mask));
    end
  endtask

  // tap, driven from one falling edge of tck to the next
  // tdo holds the bit shifted out at a rising edge until the next one, so it is read at the falling edge between
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    @(negedge tck);
    tdo_value = tdo;
  endtask

  // from run-test/idle through capture, shift and update back to run-test/idle
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], data_out[k]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic mbist_status(output logic [19:0] status);
    logic [63:0] out;
    tap_scan(1'b0, 20, 64'h0, out);
    status = out[19:0];
  endtask

  // stuck-at-0 cell in the macro of one fail map bit
  task automatic inject_fault(input int bit_index);
    case (bit_index)
      0:  force dut.u_lane0.\u_burst_buffer.u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      1:  force dut.u_lane0.\u_histogram.g_bank[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      2:  force dut.u_lane0.\u_histogram.g_bank[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      3:  force dut.u_lane1.\u_burst_buffer.u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      4:  force dut.u_lane1.\u_histogram.g_bank[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      5:  force dut.u_lane1.\u_histogram.g_bank[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      6:  force dut.u_lane2.\u_burst_buffer.u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      7:  force dut.u_lane2.\u_histogram.g_bank[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      8:  force dut.u_lane2.\u_histogram.g_bank[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      9:  force dut.u_lane3.\u_burst_buffer.u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      10: force dut.u_lane3.\u_histogram.g_bank[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      11: force dut.u_lane3.\u_histogram.g_bank[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      12: force dut.\u_scheduler.u_plan.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      13: force dut.\u_statistics.u_bank0.u_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      14: force dut.\u_statistics.u_bank1.u_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      default: $fatal(1, "no macro for fail map bit %0d", bit_index);
    endcase
  endtask

  initial begin
    int fault;
    logic [14:0] expected_map;
    logic [63:0] out;
    logic [63:0] pattern;
    logic [19:0] status;
    logic [31:0] ready;
    logic ready_error;
    int polls;

    fault = -1;
    void'($value$plusargs("fault=%d", fault));
    expected_map = fault >= 0 ? 15'(1 << fault) : '0;
    if ($value$plusargs("expect_map=%h", expected_map)) begin
      $display("expected fail map set to %h", expected_map);
    end
    if (fault >= 0) begin
      inject_fault(fault);
      $display("stuck-at-0 at address %0d bit %0d of the macro of fail map bit %0d", FAULT_ADDRESS, FAULT_BIT, fault);
    end

    // resets from a random state, each held for its minimum length
    #50.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    fork
      #(APB_RESET) presetn = 1'b1;
      #(TAP_RESET) trst_n = 1'b1;
      #(CORE_RESET) rst_n = 1'b1;
    join

    apb_expect(REG_ID, 32'hFFFF_FFFF, APB_ID, "ID");

    polls = 0;
    do begin
      apb_read(REG_STATUS, ready, ready_error);
      polls++;
    end while (ready[0] !== 1'b1 && polls < 200);
    if (ready[0] !== 1'b1) fail($sformatf("STATUS.CORE_READY not set after %0d reads (%h)", polls, ready));
    $display("core ready at %0t after %0d status reads", $realtime, polls);

    // test-logic-reset, then run-test/idle with IDCODE selected
    @(negedge tck);
    for (int k = 0; k < 5; k++) tap_step(1'b1, 1'b0, out[0]);
    tap_step(1'b0, 1'b0, out[0]);

    tap_scan(1'b0, 32, 64'h0, out);
    if (out[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE read %h, expected %h", out[31:0], TAP_IDCODE));
    $display("IDCODE %h", out[31:0]);

    // bypass delays the pattern by one bit behind the captured 0
    tap_instruction(IR_BYPASS);
    pattern = 64'hC3A5_0F96_1E2D_B478;
    tap_scan(1'b0, 40, pattern, out);
    if (out[39:0] !== {pattern[38:0], 1'b0}) begin
      fail($sformatf("BYPASS shifted out %h for %h", out[39:0], pattern[39:0]));
    end
    $display("BYPASS %h out for %h in", out[39:0], pattern[39:0]);

    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[3:0] !== 4'b0000) fail($sformatf("MBIST_STATUS %h before the start", status));

    tap_instruction(IR_MBIST_START);
    tap_scan(1'b0, 1, 64'h1, out);
    $display("MBIST start at %0t", $realtime);

    // poll until done, with busy low
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
    end while ((status[1] !== 1'b1 || status[0] !== 1'b0) && status[3] !== 1'b1 && polls < 100);
    $display("MBIST_STATUS %h at %0t after %0d polls: busy %b done %b pass %b refused %b fail map %h",
             status, $realtime, polls, status[0], status[1], status[2], status[3], status[19:5]);

    if (status[3] !== 1'b0) fail("MBIST start refused");
    if (status[1] !== 1'b1 || status[0] !== 1'b0) fail("MBIST not done");
    if (status[19:5] !== expected_map) fail($sformatf("fail map %h, expected %h", status[19:5], expected_map));
    if (status[2] !== (expected_map == '0)) fail($sformatf("pass %b with expected fail map %h", status[2], expected_map));

    // the same result over apb
    apb_expect(REG_STATUS, 32'h0000_009D, {27'b0, expected_map == '0, 1'b1, 1'b0, 1'b0, 1'b1}, "STATUS");
    apb_expect(REG_MBIST_FAIL, 32'hFFFF_FFFF, {17'b0, expected_map}, "MBIST_FAIL");

    if (errors != 0) begin
      $display("GATE MBIST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("GATE MBIST PASS: fail map %h", status[19:5]);
    $finish;
  end

endmodule
