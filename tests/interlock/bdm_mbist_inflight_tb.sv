`timescale 1ns/1ps

module bdm_mbist_inflight_tb;
  import bdm_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 20_000_000.0;
  localparam int RECORD_WAIT = 6000;

  real clk_period = 7.142;
  real pclk_period = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic [3:0] sample_valid;
  logic [31:0] sample_i;
  logic [31:0] sample_q;
  logic frame_sync;
  logic case_frame_sync;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic m_axis_tready;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [19:0] scan_out;

  int errors = 0;
  longint cycle = 0;

  // clocks; tck is driven edge by edge so that the start request can be raised at a chosen time
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    #1.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle++;

  // the frame pulse is placed against the CTRL write, not taken from the case
  initial frame_sync = 1'b0;

  bdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .frame_sync    (frame_sync),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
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
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  bdm_tb_source u_source (
    .clk          (clk),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .frame_sync   (case_frame_sync)
  );

  bdm_tb_stream u_stream (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser),
    .tready (m_axis_tready)
  );

  bdm_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  bdm_tb_checker u_check ();

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  // events inside the design, in clk cycles, sampled between edges
  longint run_fall;
  longint window_issue;
  longint answer;
  bit refused;
  longint launch;
  bit launch_open;
  longint detect;
  longint post;
  logic [1:0] post_status;
  longint unlocked;
  longint record_out;
  logic run_before = 1'b0;
  logic ack_before = 1'b0;
  logic locked_before = 1'b0;

  always @(negedge clk) begin
    if (run_before === 1'b1 && dut.run === 1'b0) run_fall = cycle;
    run_before = dut.run;
    if (dut.sched_win_start[0]) window_issue = cycle;
    if (dut.u_mbist_ctrl.start_ack && !ack_before) begin
      answer = cycle;
      refused = dut.u_mbist_ctrl.start_refused;
    end
    ack_before = dut.u_mbist_ctrl.start_ack;
    if (dut.u_lane0.memory_test_start) begin
      launch = cycle;
      launch_open = dut.u_lane0.window_open || dut.u_lane0.window_closing;
    end
    if (dut.u_lane0.accept) detect = cycle;
    if (dut.u_lane0.rec_valid === 1'b1 && post < 0) begin
      post = cycle;
      post_status = dut.u_lane0.rec_status;
    end
    if (locked_before && !dut.u_mbist_ctrl.locked) unlocked = cycle;
    locked_before = dut.u_mbist_ctrl.locked;
    if (u_stream.records[0].size() != 0 && record_out < 0) record_out = cycle;
  end

  // tap
  task automatic tck_step(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #20.0 tck = 1'b1;
    #20.0 tck = 1'b0;
  endtask

  // MBIST_START with 1 shifted in, left in update-dr with tck stopped; the next rising edge of tck
  // leaves update-dr and raises the start request
  task automatic tap_arm();
    // instruction
    tck_step(1'b1, 1'b0);
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
    tck_step(1'b0, 1'b0);
    for (int k = 0; k < 4; k++) tck_step(k == 3, IR_MBIST_START[k]);
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);

    // data register, stopped in update-dr
    tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
    tck_step(1'b0, 1'b0);
    tck_step(1'b1, 1'b1);
    tck_step(1'b1, 1'b0);
    tms = 1'b0;
  endtask

  // the request edge, then a free-running tck for the answer to return
  task automatic tap_fire();
    tck = 1'b1;
    #20.0 tck = 1'b0;
    repeat (60) tck_step(1'b0, 1'b0);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #400.0;
    trst_n = 1'b1;
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    repeat (4) tck_step(1'b1, 1'b0);
    tck_step(1'b0, 1'b0);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int k = 0; k < 1000; k++) begin
      u_apb.read_ok(REG_STATUS, status);
      if (status[ST_CORE_READY] && !status[ST_SRAM_LOCKED] && !status[ST_MBIST_BUSY]) return;
    end
    fail($sformatf("core not ready, STATUS %h", status));
  endtask

  // the short case's samples and lane 0's entry alone, due two cycles after the frame pulse
  localparam int CALL_POSITION = 40;
  localparam logic [31:0] PLAN_ENTRY = 32'h0064_0002;

  task automatic configure();
    u_check.load("short");
    u_source.load("short", u_check.value(CFG_CYCLES));
    u_apb.write_ok(REG_CTRL, 32'h0);
    u_apb.write_ok(REG_WINDOW, u_check.value(CFG_WINDOW));
    u_apb.write_ok(REG_THRESHOLD, u_check.value(CFG_THRESHOLD));
    u_apb.write_ok(REG_LOOP, u_check.value(CFG_LOOP));
    u_apb.write_ok(PLAN_BASE, PLAN_ENTRY);
    u_apb.write_ok(PLAN_BASE + 16'h4, 32'h0);
  endtask

  // one trial: the CTRL write that clears RUN raises its request three pclk edges after its setup
  // phase begins, and RUN falls at the fourth clk edge after that request. The frame pulse is taken
  // lead edges before the last clk edge ahead of the request (later for a negative lead), which sets
  // where lane 0's window start falls against RUN's last cycle. The MBIST start request is raised just
  // after the fire-th clk edge after the request (fire > 0), after the CTRL write has ended (fire < 0),
  // or never (fire = 0).
  longint ctrl_end;

  task automatic trial(input int lead, input int fire);
    realtime request;
    int edges;
    u_stream.clear();
    run_fall = -1;
    window_issue = -1;
    answer = -1;
    launch = -1;
    detect = -1;
    post = -1;
    unlocked = -1;
    record_out = -1;
    configure();
    if (fire != 0) tap_arm();
    u_apb.write_ok(REG_CTRL, 32'h1);
    u_source.play();
    u_source.wait_position(CALL_POSITION);
    fork
      begin
        u_apb.write_ok(REG_CTRL, 32'h0);
        ctrl_end = cycle;
      end
      begin
        @(posedge apb_psel);
        request = $realtime + 3.0 * pclk_period;
        forever begin
          @(posedge clk);
          if ($realtime + real'(lead + 1) * clk_period < request && $realtime + real'(lead + 2) * clk_period >= request) break;
        end
        #0.5 frame_sync = 1'b1;
        @(posedge clk);
        #0.5 frame_sync = 1'b0;
        if (fire > 0) begin
          while ($realtime < request) @(posedge clk);
          edges = 1;
          while (edges < fire) begin
            @(posedge clk);
            edges++;
          end
          #1.0;
          tap_fire();
        end
      end
    join
    if (fire < 0) tap_fire();
    u_source.wait_done();
    for (int k = 0; k < RECORD_WAIT && u_stream.records[0].size() == 0; k++) @(posedge clk);
    wait_ready();
    repeat (100) @(posedge clk);
  endtask

  // outcome of an accepted start whose launch met lane 0's open window
  int hazards = 0;
  bit hazard_seen [10];

  task automatic check_hazard(input int gap);
    logic [127:0] got;
    logic [127:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    int counted = 0;
    int packets;
    bit fields_differ;
    expected = u_check.record(0, 0);
    if (dut.u_mbist_ctrl.pass !== 1'b1 || dut.u_mbist_ctrl.fail_map !== '0) begin
      fail($sformatf("MBIST into an open window: pass %b, fail map %h", dut.u_mbist_ctrl.pass, dut.u_mbist_ctrl.fail_map));
    end
    if (detect < launch) fail("MBIST into an open window: no preamble found after the launch");
    if (post < 0 || post_status !== 2'd0) fail($sformatf("MBIST into an open window: lane 0 posted no tracked record (status %0d)", post_status));
    if (u_stream.records[0].size() != 1) begin
      fail($sformatf("MBIST into an open window: %0d records of lane 0 on the stream", u_stream.records[0].size()));
      return;
    end
    got = u_stream.records[0][0];
    if (record_out < unlocked) fail("MBIST into an open window: the record left before the SRAMs were released");
    if (got[115:114] !== 2'd0 || got[79:64] !== expected[79:64]) begin
      fail($sformatf("MBIST into an open window: record %h, model %h", got, expected));
    end
    fields_differ = got[63:0] !== expected[63:0];
    if (!fields_differ) fail("MBIST into an open window: the record's error sum, frequency and phase match the model");

    // the statistics hold the record, the histogram lost its points to the clear after the run
    u_apb.read_ok(stats_address(0, stats_index(0, 0, 0), 1'b0), low);
    u_apb.read_ok(stats_address(0, stats_index(0, 0, 0), 1'b1), high);
    packets = u_stream.dump_packets[0][0] + 16;
    u_apb.write_ok(REG_DUMP, 32'h0);
    for (int k = 0; k < RECORD_WAIT && u_stream.dump_packets[0][0] < packets; k++) @(posedge clk);
    for (int b = 0; b < 256; b++) counted += int'(u_stream.counts[0][0][b]);
    if (high != 32'd1 || low != 32'(expected[79:64]) || counted != 0) begin
      fail($sformatf("MBIST into an open window: statistics %0d bursts %0d points, histogram %0d points", high, low, counted));
    end

    hazards++;
    if (gap < 10) hazard_seen[gap] = 1'b1;
    $display("inflight hazard, start decided %0d cycles after RUN's fall: window start issued %0d cycles before the fall, lane 0 launched %0d cycles after the start with its window open, preamble found %0d cycles after the launch, record status %0d posted %0d cycles after the launch, held in the lane and sent %0d cycles after the SRAMs were released: %h against the model's %h; MBIST pass %0d fail map %h; statistics %0d burst %0d points, histogram %0d points",
             gap, run_fall - window_issue, launch - answer, detect - launch, post_status, post - launch,
             record_out - unlocked, got, expected, dut.u_mbist_ctrl.pass, dut.u_mbist_ctrl.fail_map, high, low,
             counted);
  endtask

  // a trial without MBIST, or a refused one, gives the model's record
  task automatic check_normal(input string what);
    logic [127:0] expected = u_check.record(0, 0);
    logic [127:0] mask = ~(128'hFFFF << 96);
    if (u_stream.records[0].size() != 1 || (u_stream.records[0][0] & mask) !== (expected & mask)) begin
      fail($sformatf("%s: lane 0 sent %0d records, first %h, model %h", what, u_stream.records[0].size(),
                     u_stream.records[0].size() ? u_stream.records[0][0] : 128'h0, expected));
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired");
    $display("MBIST INFLIGHT FAIL");
    $finish;
  end

  initial begin
    int rule_trials = 0;
    int trials = 0;
    int gap;
    int aligned;
    reset_all();
    wait_ready();

    // a whole burst first, so that the burst buffer holds data and not the unknown start state; it also
    // gives the frame pulse's place that issues the window start in RUN's last cycle
    trial(0, 0);
    check_normal("burst before any trial");
    aligned = -int'(run_fall - window_issue);
    trial(aligned, 0);
    check_normal("burst with the window start in RUN's last cycle");
    if (window_issue < 0 || run_fall != window_issue) begin
      fail($sformatf("RUN fell %0d cycles after lane 0's window start, not in its cycle", run_fall - window_issue));
    end

    // starts decided from RUN's fall to well after it, with the window start in RUN's last cycle
    for (int fire = 1; fire <= 12; fire++) begin
      trial(aligned, fire);
      trials++;
      gap = int'(answer - run_fall) - 1;
      if (answer < 0 || run_fall != window_issue) begin
        fail($sformatf("start fired at edge %0d: no answer, or RUN fell %0d cycles after the window start", fire,
                       run_fall - window_issue));
      end else if (!refused && launch >= 0 && launch_open) begin
        if (gap < 1 || gap > 5) fail($sformatf("start decided %0d cycles after RUN's fall accepted", gap));
        check_hazard(gap);
      end else if (!refused) begin
        fail($sformatf("start decided %0d cycles after RUN's fall accepted, lane 0 window closed at the launch", gap));
      end else begin
        if (gap >= 1 && gap <= 5) fail($sformatf("start decided %0d cycles after RUN's fall refused", gap));
        check_normal("refused start");
        $display("inflight: start decided %0d cycles after RUN's fall refused", gap);
      end
    end

    // the rule: the start request raised only after the CTRL write that clears RUN has ended, with the
    // window start in RUN's last cycle or up to three cycles before it
    for (int lead = 0; lead <= 3; lead++) begin
      trial(aligned + lead, -1);
      rule_trials++;
      if (answer < 0) fail("start after the CTRL write got no answer");
      else if (!refused) fail($sformatf("start after the CTRL write accepted with lane 0's window start %0d cycles before RUN fell", lead));
      else check_normal("start after the CTRL write");
      $display("inflight rule: window start %0d cycles before RUN's fall, CTRL write ended %0d cycles after it, start decided %0d cycles after it, %s",
               run_fall - window_issue, ctrl_end - run_fall, answer - run_fall - 1, refused ? "refused" : "accepted");
    end

    for (int k = 1; k <= 5; k++) if (!hazard_seen[k]) fail($sformatf("no accepted start decided %0d cycles after RUN's fall", k));
    $display("inflight: %0d trials, %0d accepted starts into an open window, %0d rule trials, clk %0.3f ns", trials, hazards,
             rule_trials, clk_period);
    if (errors == 0) $display("MBIST INFLIGHT PASS");
    else $display("MBIST INFLIGHT FAIL");
    $finish;
  end

endmodule
