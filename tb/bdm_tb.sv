`timescale 1ns/1ps

module bdm_tb;
  import bdm_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 3_000_000.0;
  localparam realtime CORE_RESET_NS = 300.0;
  localparam realtime APB_RESET_NS = 80.0;
  localparam realtime TAP_RESET_NS = 100.0;
  localparam int RECORD_TIMEOUT = 20000;

  real clk_period = 7.142;
  real pclk_period = 20.0;
  real tck_period = 40.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic [3:0] sample_valid;
  logic [31:0] sample_i;
  logic [31:0] sample_q;
  logic frame_sync;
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
  logic tms;
  logic tdi;
  logic tdo;
  logic [19:0] scan_out;

  string test = "";
  int seed = 1;
  int errors = 0;
  longint clk_cycles = 0;

  // clocks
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

  initial begin
    #9.7;
    forever #(tck_period / 2.0) tck = ~tck;
  end

  always @(posedge clk) clk_cycles++;

  // design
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

  // bench components
  bdm_tb_source u_source (
    .clk          (clk),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .frame_sync   (frame_sync)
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

  bdm_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  bdm_tb_checker u_check ();

  // scan_out is not checked: once the chains are inserted it shows the last flop of each chain,
  // whose value outside shift the interface leaves open

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // resets
  // the resets fall between pclk edges, so that the apb monitor never sees them race a transfer's last edge
  task automatic reset_all();
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    u_stream.clear();
    #(CORE_RESET_NS + 100.0);
    trst_n = 1'b1;
    #7.3;
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
  endtask

  // status and configuration
  task automatic read_status(output logic [31:0] status);
    u_apb.read_ok(REG_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int polls = 400);
    logic [31:0] status;
    for (int k = 0; k < polls; k++) begin
      read_status(status);
      if (status[bit_index] === level) return;
    end
    fail($sformatf("STATUS bit %0d did not become %0d (last %h)", bit_index, level, status));
  endtask

  task automatic write_plan();
    for (int k = 0; k < u_check.value(CFG_PLAN_WORDS); k++) begin
      u_apb.write_ok(PLAN_BASE + 16'(4 * k), u_check.plan[k]);
    end
  endtask

  task automatic configure(input string name);
    u_check.load(name);
    u_source.load(name, u_check.value(CFG_CYCLES));
    u_apb.write_ok(REG_CTRL, 32'h0);
    u_apb.write_ok(REG_WINDOW, u_check.value(CFG_WINDOW));
    u_apb.write_ok(REG_THRESHOLD, u_check.value(CFG_THRESHOLD));
    u_apb.write_ok(REG_LOOP, u_check.value(CFG_LOOP));
    write_plan();
    u_apb.write_ok(REG_CTRL, 32'h1);
    wait_status(ST_RUN, 1'b1);
  endtask

  task automatic start_up();
    reset_all();
    wait_status(ST_CORE_READY, 1'b1);
  endtask

  // traffic and record checks
  task automatic wait_records(input int count, input int timeout = RECORD_TIMEOUT);
    int waited = 0;
    while (u_stream.record_count() < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (u_stream.record_count() < count) begin
      fail($sformatf("%0d of %0d records arrived", u_stream.record_count(), count));
    end
  endtask

  task automatic play(input int stall_percent);
    u_stream.stall_percent = stall_percent;
    u_source.play();
    u_source.wait_done();
    wait_records(u_check.total_records());
    clk_wait(200);
  endtask

  function automatic void check_records();
    for (int lane = 0; lane < 4; lane++) begin
      if (u_stream.records[lane].size() != u_check.record_count(lane)) begin
        fail($sformatf("lane %0d sent %0d records, model gives %0d", lane,
                       u_stream.records[lane].size(), u_check.record_count(lane)));
      end
      for (int k = 0; k < u_stream.records[lane].size() && k < u_check.record_count(lane); k++) begin
        u_check.compare_record(lane, k, u_stream.records[lane][k]);
      end
    end
  endfunction

  // every case holds one frame, so each record carries the frame count that FRAME shows
  task automatic check_frame_numbers();
    logic [31:0] frame;
    u_apb.read_ok(REG_FRAME, frame);
    if (frame[15:0] != 16'd1) fail($sformatf("FRAME is %0d after one frame pulse", frame[15:0]));
    for (int lane = 0; lane < 4; lane++) begin
      foreach (u_stream.records[lane][k]) begin
        if (u_stream.records[lane][k][111:96] != frame[15:0]) begin
          fail($sformatf("lane %0d record %0d has frame %0d, FRAME is %0d", lane, k,
                         u_stream.records[lane][k][111:96], frame[15:0]));
        end
      end
    end
  endtask

  function automatic int received_points();
    int total = 0;
    for (int lane = 0; lane < 4; lane++)
      foreach (u_stream.records[lane][k]) total += int'(u_stream.records[lane][k][79:64]);
    return total;
  endfunction

  function automatic real throughput();
    int sent = u_check.sent_symbols();
    int lost = sent - received_points();
    if (lost < 0) lost = 0;
    return 4.0 * 0.5 * (1000.0 / clk_period) * (1.0 - real'(lost) / real'(sent));
  endfunction

  task automatic check_stats();
    logic [15:0] used = u_check.used_slots();
    logic [31:0] low;
    logic [31:0] high;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (!used[4 * lane + slot]) continue;
        for (int word = 0; word < 4; word++) begin
          int index = stats_index(lane, slot, word);
          u_apb.read_ok(stats_address(lane % 2, index, 1'b0), low);
          u_apb.read_ok(stats_address(lane % 2, index, 1'b1), high);
          u_check.compare_stats(lane % 2, index, {high, low});
        end
      end
    end
  endtask

  task automatic start_dump(input int lane, input int slot);
    u_apb.write_ok(REG_DUMP, 32'(slot << 4 | lane));
  endtask

  task automatic wait_dump(input int lane, input int slot, input int packets);
    int waited = 0;
    while (u_stream.dump_packets[lane][slot] < packets && waited < RECORD_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (u_stream.dump_packets[lane][slot] < packets) begin
      fail($sformatf("dump of lane %0d slot %0d sent %0d of %0d packets", lane, slot,
                     u_stream.dump_packets[lane][slot], packets));
    end
  endtask

  // dump each slot that the plan used and compare with the model
  task automatic check_histograms(input logic [15:0] slots, input logic [15:0] cleared = '0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        int packets;
        if (!slots[4 * lane + slot]) continue;
        packets = u_stream.dump_packets[lane][slot] + 16;
        start_dump(lane, slot);
        wait_dump(lane, slot, packets);
        void'(u_check.compare_bins(lane, slot, u_stream.counts[lane][slot], cleared[4 * lane + slot]));
        check_bin_total(lane, slot, cleared[4 * lane + slot]);
      end
    end
  endtask

  // the bins of a slot add up to the points of its records, whatever the model says
  function automatic void check_bin_total(input int lane, input int slot, input bit cleared);
    int counted = 0;
    int points = 0;
    for (int b = 0; b < 256; b++) counted += int'(u_stream.counts[lane][slot][b]);
    foreach (u_stream.records[lane][k]) begin
      if (u_stream.records[lane][k][117:116] == 2'(slot)) points += int'(u_stream.records[lane][k][79:64]);
    end
    if (cleared) points = 0;
    if (counted != points) fail($sformatf("lane %0d slot %0d dump holds %0d points, its records %0d", lane, slot, counted, points));
  endfunction

  task automatic check_lost(input int expected);
    logic [31:0] lost;
    u_apb.read_ok(REG_LOST_RECORDS, lost);
    if (lost[15:0] != 16'(expected)) fail($sformatf("LOST_RECORDS is %0d, expected %0d", lost[15:0], expected));
  endtask

  function automatic int status_two_records();
    int count = 0;
    for (int lane = 0; lane < 4; lane++)
      foreach (u_stream.records[lane][k]) if (u_stream.records[lane][k][115:114] == 2'd2) count++;
    return count;
  endfunction

  // tap helpers
  task automatic tap_reset();
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    logic [63:0] out;
    u_tap.shift_dr(32, 64'h0, out);
    idcode = out[31:0];
  endtask

  task automatic mbist_start();
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 64'h1, out);
  endtask

  task automatic mbist_status(output logic [19:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(20, 64'h0, out);
    status = out[19:0];
  endtask

  localparam logic [31:0] RW_PATTERNS [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
  localparam logic [3:0] BYPASS_CODES [5] = '{4'b1111, 4'b0000, 4'b0101, 4'b1010, 4'b0111};

  // workload: four lanes at full rate, back-to-back bursts
  task automatic run_workload();
    realtime window_start;
    realtime window_end;
    start_up();
    configure("workload");
    window_start = $realtime;
    u_stream.stall_percent = 10;
    u_source.play();
    u_source.wait_done();
    window_end = $realtime;
    wait_records(u_check.total_records());
    clk_wait(200);
    check_records();
    check_frame_numbers();
    $display("FIGURE msym_per_s %0.2f", throughput());
    $display("FIGURE workload_start_ns %0d", longint'(window_start));
    $display("FIGURE workload_end_ns %0d", longint'(window_end));
    if (u_check.expected_points() != u_check.sent_symbols()) begin
      fail($sformatf("model counts %0d of %0d points in the workload", u_check.expected_points(),
                     u_check.sent_symbols()));
    end
    check_lost(0);
    check_stats();
    check_histograms(u_check.used_slots());
  endtask

  // drop: one preamble is lost, so the figure must fall below the limit
  task automatic run_drop();
    real figure;
    start_up();
    configure("drop");
    play(0);
    check_records();
    check_frame_numbers();
    figure = throughput();
    $display("drop msym_per_s %0.2f", figure);
    if (figure >= 280.0) fail($sformatf("figure %0.2f with dropped samples is not below 280", figure));
    check_lost(0);
    check_stats();
    run_frames();
  endtask

  // two frames walk one plan, and each preamble ends just after its window opens
  task automatic run_frames();
    logic [31:0] frame;
    start_up();
    configure("frames");
    play(0);
    check_records();
    check_stats();
    u_apb.read_ok(REG_FRAME, frame);
    if (frame[15:0] != 16'(u_check.value(CFG_FRAMES))) fail($sformatf("FRAME is %0d after %0d frame pulses", frame[15:0], u_check.value(CFG_FRAMES)));

    // every lane posts one record in each frame, taken before the next pulse
    for (int lane = 0; lane < 4; lane++) begin
      foreach (u_stream.records[lane][k]) begin
        if (u_stream.records[lane][k][111:96] != 16'(k + 1)) begin
          fail($sformatf("lane %0d record %0d has frame %0d", lane, k, u_stream.records[lane][k][111:96]));
        end
      end
    end
  endtask

  // collide: four records in one cycle, twice, with the stream stalled
  task automatic run_collide();
    int second_end;
    start_up();
    configure("workload");
    second_end = u_check.value(CFG_EVENT_CYCLE);
    u_stream.force_stall = 1'b1;
    u_source.play();
    u_source.wait_position(second_end + 300);
    if (u_stream.record_count() != 0) fail("records passed a stalled stream");
    if (m_axis_tvalid !== 1'b1) fail("no record waiting on the stalled stream");
    u_stream.force_stall = 1'b0;
    u_stream.stall_percent = 30;
    u_source.wait_done();
    wait_records(u_check.total_records());
    clk_wait(200);
    check_records();
    check_frame_numbers();
    if (status_two_records() != 0) fail("record with status 2 after a collision");
    check_lost(0);
    check_stats();
    run_overflow();
  endtask

  // the stream stalls through a whole workload, so the queue fills and lanes drop records
  task automatic run_overflow();
    int kept [4];
    bit dropped [4];
    int lost_lanes = 0;
    int total = 0;
    u_stream.clear();
    configure("workload");
    u_stream.force_stall = 1'b1;
    u_source.play();
    u_source.wait_done();
    clk_wait(300);
    u_stream.force_stall = 1'b0;
    clk_wait(2000);

    // each lane keeps a prefix of its records, at least its share of the queue
    for (int lane = 0; lane < 4; lane++) begin
      kept[lane] = u_stream.records[lane].size();
      total += kept[lane];
      if (kept[lane] < 2 || kept[lane] > u_check.record_count(lane)) begin
        fail($sformatf("lane %0d kept %0d records through the stall", lane, kept[lane]));
      end
      dropped[lane] = kept[lane] < u_check.record_count(lane);
      if (dropped[lane]) lost_lanes++;
      for (int k = 0; k < kept[lane] && k < u_check.record_count(lane); k++) begin
        u_check.compare_record(lane, k, u_stream.records[lane][k]);
      end
    end
    $display("overflow: %0d of %0d records kept, %0d lanes dropped records", total,
             u_check.total_records(), lost_lanes);
    if (lost_lanes == 0) fail("a stall through the whole workload dropped no record");

    // the next record of a lane that dropped one carries status 2
    configure("short");
    u_source.play();
    u_source.wait_done();
    wait_records(total + 4);
    clk_wait(200);
    for (int lane = 0; lane < 4; lane++) begin
      logic [127:0] expected = u_check.record(lane, 0);
      if (dropped[lane]) expected[115:114] = 2'd2;
      if (u_stream.records[lane].size() != kept[lane] + 1) begin
        fail($sformatf("lane %0d sent %0d records after the stall", lane, u_stream.records[lane].size() - kept[lane]));
      end else if ((u_stream.records[lane][kept[lane]] & ~(128'hFFFF << 96)) !== (expected & ~(128'hFFFF << 96))) begin
        fail($sformatf("lane %0d record after the stall is %h, expected %h", lane,
                       u_stream.records[lane][kept[lane]], expected));
      end
    end
    check_lost(lost_lanes);
  endtask

  // dump during traffic, with a burst into the other slot of the same bank
  task automatic run_dump();
    int lane;
    int slot;
    logic error;
    logic [31:0] data;
    logic [15:0] others;
    start_up();
    configure("dump");
    lane = u_check.value(CFG_EVENT_LANE);
    slot = u_check.value(CFG_EVENT_SLOT);
    u_stream.stall_percent = 20;
    u_source.play();
    u_source.wait_position(u_check.value(CFG_EVENT_CYCLE));
    start_dump(lane, slot);

    // busy dump refuses a second one
    u_apb.read_ok(REG_DUMP, data);
    if (data[0] !== 1'b1) fail("DUMP does not read busy during a dump");
    wait_status(ST_DUMP_BUSY, 1'b1, 4);
    u_apb.write(REG_DUMP, 32'h0000_0003, error);
    if (!error) fail("DUMP write during a dump was accepted");

    u_stream.force_stall = 1'b1;
    clk_wait(150);
    u_stream.force_stall = 1'b0;
    u_source.wait_done();
    wait_records(u_check.total_records());
    wait_dump(lane, slot, 16);
    clk_wait(200);
    wait_status(ST_DUMP_BUSY, 1'b0, 4);
    check_records();
    check_frame_numbers();
    void'(u_check.compare_bins(lane, slot, u_stream.counts[lane][slot], 1'b0));
    check_bin_total(lane, slot, 1'b0);
    if (u_stream.records_inside_dump(lane, slot) == 0) fail("no record between the dump packets");
    if (u_stream.dump_packets[0][3] != 0) fail("the refused dump sent packets");
    check_stats();

    // the rest of the plan's slots, then the dumped slot again, now cleared
    others = u_check.used_slots();
    others[4 * lane + slot] = 1'b0;
    check_histograms(others);
    others = '0;
    others[4 * lane + slot] = 1'b1;
    check_histograms(others, others);
  endtask

  // gaps in sample_valid inside bursts and at their ends
  task automatic run_gaps();
    start_up();
    configure("gaps");
    play(20);
    check_records();
    check_frame_numbers();
    check_lost(0);
    check_stats();
    check_histograms(u_check.used_slots());
  endtask

  // every register, statistics word and plan word
  task automatic run_apb_map();
    logic [31:0] data;
    logic error;
    logic [15:0] unmapped [12];
    start_up();

    // reset values
    u_apb.expect_read(REG_ID, ID_VALUE);
    u_apb.expect_read(REG_STATUS, 32'h1);
    u_apb.expect_read(REG_CTRL, 32'h0);
    u_apb.expect_read(REG_WINDOW, 32'h100);
    u_check.load("short");
    u_apb.expect_read(REG_THRESHOLD, u_check.value(CFG_THRESHOLD_RESET));
    u_apb.expect_read(REG_LOOP, 32'h62);
    u_apb.expect_read(REG_DUMP, 32'h0);
    u_apb.expect_read(REG_LOST_RECORDS, 32'h0);
    u_apb.expect_read(REG_FRAME, 32'h0);
    u_apb.expect_read(REG_MBIST_FAIL, 32'h0);
    u_apb.expect_read(REG_ID | 16'h3, ID_VALUE);

    // read and write registers keep only their fields
    foreach (RW_PATTERNS[k]) begin
      u_apb.write_ok(REG_WINDOW, RW_PATTERNS[k]);
      u_apb.write_ok(REG_THRESHOLD, ~RW_PATTERNS[k]);
      u_apb.write_ok(REG_LOOP, RW_PATTERNS[k] >> 4);
      u_apb.expect_read(REG_WINDOW, {16'h0, RW_PATTERNS[k][15:0]});
      u_apb.expect_read(REG_THRESHOLD, {16'h0, ~RW_PATTERNS[k][15:0]});
      u_apb.expect_read(REG_LOOP, {24'h0, RW_PATTERNS[k][11:4]});
    end
    u_apb.write_ok(REG_WINDOW | 16'h2, 32'h0000_1234);
    u_apb.expect_read(REG_WINDOW, 32'h0000_1234);

    // read-only registers keep their value whatever the write returns
    u_apb.write(REG_ID, 32'h0, error);
    u_apb.write(REG_LOST_RECORDS, 32'hFFFF, error);
    u_apb.write(REG_FRAME, 32'hFFFF, error);
    u_apb.write(REG_MBIST_FAIL, 32'h7FFF, error);
    u_apb.expect_read(REG_ID, ID_VALUE);
    u_apb.expect_read(REG_LOST_RECORDS, 32'h0);
    u_apb.expect_read(REG_FRAME, 32'h0);
    u_apb.expect_read(REG_MBIST_FAIL, 32'h0);

    // plan words
    for (int k = 0; k < 256; k++) u_apb.write_ok(PLAN_BASE + 16'(4 * k), plan_pattern(k));
    for (int k = 0; k < 256; k++) u_apb.expect_read(PLAN_BASE + 16'(4 * k), plan_pattern(k));

    // statistics words are cleared by the sweep, then written and read back
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 256; k++) begin
        u_apb.expect_read(stats_address(bank, k, 1'b0), 32'h0);
        u_apb.expect_read(stats_address(bank, k, 1'b1), 32'h0);
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 256; k++) begin
        logic [63:0] word = stats_pattern(bank, k);
        u_apb.write_ok(stats_address(bank, k, 1'b0), word[31:0]);
        u_apb.write_ok(stats_address(bank, k, 1'b1), word[63:32]);
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 256; k++) begin
        logic [63:0] word = stats_pattern(bank, k);
        u_apb.expect_read(stats_address(bank, k, 1'b0), word[31:0]);
        u_apb.expect_read(stats_address(bank, k, 1'b1), word[63:32]);
      end
    end

    // a low half alone is held until its high half is written
    u_apb.write_ok(stats_address(1, 7, 1'b0), 32'hCAFE_0001);
    u_apb.expect_read(stats_address(1, 7, 1'b0), stats_pattern(1, 7) & 64'hFFFF_FFFF);
    u_apb.write_ok(stats_address(1, 9, 1'b1), 32'hCAFE_0002);
    u_apb.expect_read(stats_address(1, 9, 1'b0), 32'hCAFE_0001);
    u_apb.expect_read(stats_address(1, 9, 1'b1), 32'hCAFE_0002);

    // unmapped addresses
    unmapped = '{16'h0028, 16'h003C, 16'h0100, 16'h03FC, 16'h0800, 16'h0BFC, 16'h0FFC, 16'h2000,
                 16'h4000, 16'h8000, 16'hC404, 16'hFFFC};
    foreach (unmapped[k]) begin
      u_apb.read(unmapped[k], data, error);
      if (!error || data !== 32'h0) fail($sformatf("read of unmapped %h gave %h, pslverr %0d", unmapped[k], data, error));
      u_apb.write(unmapped[k], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write to unmapped %h had no pslverr", unmapped[k]));
    end
    u_apb.expect_read(REG_WINDOW, 32'h0000_1234);
    u_apb.expect_read(PLAN_BASE, plan_pattern(0));
  endtask

  function automatic logic [31:0] plan_pattern(input int k);
    return 32'(k) * 32'h9E37_79B9 ^ 32'hA5C3_0000;
  endfunction

  function automatic logic [63:0] stats_pattern(input int bank, input int k);
    return {32'(k) * 32'h0101_0107 ^ 32'(bank), ~(32'(k) * 32'h7F4A_7C15) ^ 32'(bank << 8)};
  endfunction

  // checks while the core is in reset or clearing
  task automatic check_core_reset_ports();
    logic [31:0] data;
    logic error;
    u_apb.read(REG_WINDOW, data, error);
    if (!error || data !== 32'h0) fail($sformatf("WINDOW read in core reset gave %h, pslverr %0d", data, error));
    u_apb.write(REG_CTRL, 32'h1, error);
    if (!error) fail("enable write in core reset had no pslverr");
    u_apb.read(PLAN_BASE, data, error);
    if (!error || data !== 32'h0) fail("plan read in core reset had no pslverr");
    u_apb.expect_read(REG_ID, ID_VALUE);
    wait_status(ST_CORE_READY, 1'b0, 8);
  endtask

  // core reset after a full replay of a case proves that no state survived
  task automatic replay_short();
    u_stream.clear();
    configure("short");
    play(0);
    check_records();
    check_stats();
  endtask

  task automatic run_reset_each();
    logic [31:0] data;
    logic [31:0] idcode;
    logic [3:0] captured;
    logic [63:0] out;
    logic error;
    int previous_count;
    start_up();

    // core reset alone, with the tap left in bypass and a written WINDOW to show what survives
    u_tap.idle(3);
    u_tap.shift_ir(IR_BYPASS, captured);
    configure("workload");
    u_source.play();
    u_source.wait_position(1500);
    #2.1;
    rst_n = 1'b0;
    check_core_reset_ports();
    u_tap.shift_dr(8, 64'hA5, out);
    if (out[7:0] !== 8'h4A) fail($sformatf("bypass after core reset shifted %h", out[7:0]));
    u_source.stop();
    @(negedge clk);
    rst_n = 1'b1;

    // first clk cycle after the reset: a frame pulse and samples inside the synchronizer delay
    u_source.pulse_now(1'b1, 4'hF);
    u_apb.read(stats_address(0, 3, 1'b0), data, error);
    if (error || data !== 32'h0) fail($sformatf("statistics read in the clear sweep gave %h, pslverr %0d", data, error));
    wait_status(ST_CORE_READY, 1'b1);
    u_apb.expect_read(REG_FRAME, 32'h0);
    u_apb.expect_read(REG_CTRL, 32'h0);
    u_apb.expect_read(REG_WINDOW, 32'h100);
    u_apb.expect_read(REG_LOST_RECORDS, 32'h0);
    previous_count = u_stream.record_count();
    clk_wait(400);
    if (u_stream.record_count() != previous_count) fail("records after core reset without a plan");

    // enable during the clear sweep after a core reset alone is refused, and a later one is taken
    @(negedge clk);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    clk_wait(60);
    u_apb.write(REG_CTRL, 32'h1, error);
    if (!error) fail("enable write in the clear sweep had no pslverr");
    read_status(data);
    if (data[ST_RUN] || !data[5]) fail($sformatf("enable in the clear sweep: STATUS %h", data));
    if (data[ST_CORE_READY]) fail("clear sweep ended before the enable write could meet it");
    wait_status(ST_CORE_READY, 1'b1);
    u_apb.write_ok(REG_CTRL, 32'h100);
    u_apb.write_ok(REG_CTRL, 32'h1);
    read_status(data);
    if (!data[ST_RUN] || data[5]) fail($sformatf("enable after the clear sweep: STATUS %h", data));
    u_apb.write_ok(REG_CTRL, 32'h0);
    replay_short();

    // apb reset alone during traffic, with a write to an unused statistics word cut off
    u_stream.clear();
    configure("short");
    u_source.play();
    u_source.wait_position(150);
    fork
      u_apb.write(stats_address(0, 100, 1'b1), 32'h0000_4321, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.3;
        presetn = 1'b0;
      end
    join
    u_apb.write(stats_address(0, 101, 1'b1), 32'h0000_1111, error);
    #(APB_RESET_NS);
    @(negedge pclk);
    presetn = 1'b1;

    // first pclk cycle after the reset: a clk-domain read
    u_apb.start_now = 1'b1;
    u_apb.expect_read(REG_WINDOW, u_check.value(CFG_WINDOW));
    u_apb.expect_read(REG_ID, ID_VALUE);
    u_apb.read_ok(stats_address(0, 100, 1'b1), data);
    if (data !== 32'h0000_4321 && data !== 32'h0) fail($sformatf("statistics word after an interrupted write is %h", data));
    u_apb.expect_read(stats_address(0, 101, 1'b1), 32'h0);
    u_source.wait_done();
    wait_records(u_check.total_records());
    check_records();

    // tap reset alone during traffic, in the middle of a shift
    u_stream.clear();
    configure("short");
    u_source.play();
    fork
      u_tap.shift_dr(32, 64'h0, out);
      begin
        repeat (12) @(posedge tck);
        #5.0;
        trst_n = 1'b0;
      end
    join
    #(TAP_RESET_NS);
    @(negedge tck);
    #3.0;
    trst_n = 1'b1;

    // the tap holds test-logic-reset for two edges, then reads IDCODE
    u_tap.idle(3);
    read_idcode(idcode);
    if (idcode !== IDCODE_VALUE) fail($sformatf("IDCODE after tap reset is %h", idcode));
    u_apb.expect_read(REG_STATUS, 32'h3, 32'h3);
    u_source.wait_done();
    wait_records(u_check.total_records());
    check_records();
  endtask

  // a random point of traffic and a random phase against every clock
  task automatic random_start(input int cycles);
    clk_wait($urandom_range(0, cycles));
    #($urandom_range(0, 19_999) / 1000.0);
  endtask

  task automatic apply_resets(input bit core, input bit apb, input bit tap);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    if (tap) trst_n = 1'b0;
    #(APB_RESET_NS);
    if (apb) presetn = 1'b1;
    #(TAP_RESET_NS - APB_RESET_NS);
    if (tap) trst_n = 1'b1;
    #(CORE_RESET_NS - TAP_RESET_NS);
    if (core) rst_n = 1'b1;
  endtask

  // each domain works again after its reset
  task automatic check_recovery(input bit core, input bit apb, input bit tap);
    logic [31:0] idcode;
    if (tap) begin
      u_tap.idle(3);
      read_idcode(idcode);
      if (idcode !== IDCODE_VALUE) fail($sformatf("IDCODE after tap reset is %h", idcode));
    end
    if (core) begin
      wait_status(ST_CORE_READY, 1'b1);
      u_apb.expect_read(REG_WINDOW, 32'h100);
      u_apb.expect_read(REG_CTRL, 32'h0);
    end
    if (apb) begin
      u_apb.expect_read(REG_ID, ID_VALUE);
      u_apb.expect_read(REG_STATUS, 32'h0, 32'h20);
    end
  endtask

  // reset at its minimum length in pclk cycle phase of a clk-domain write
  logic [31:0] window_value = 32'h100;

  task automatic reset_in_transfer(input int phase, input bit core, input bit apb);
    logic [31:0] unused;
    logic error;
    logic aborted;
    logic [31:0] data;
    logic [31:0] value;
    realtime reset_time;
    realtime end_time;
    bit done;
    bit applied;
    value = 32'h0000_0200 + 32'(phase);
    done = 1'b0;
    applied = 1'b0;
    fork
      begin
        u_apb.transfer(1'b1, REG_WINDOW, value, unused, error, aborted);
        end_time = $realtime;
        done = 1'b1;
      end
      begin
        while (u_apb.phase != phase && !done) @(posedge pclk);
        if (!done) begin
          #($urandom_range(500, 18_500) / 1000.0);
          reset_time = $realtime;
          applied = 1'b1;
          apply_resets(core, apb, 1'b0);
        end
      end
    join
    if (!applied) begin
      $display("phase %0d not reached, write took %0d cycles", phase, u_apb.last_cycles);
      return;
    end

    // a core reset well before the end of the access must end it with pslverr
    if (core && !apb && !aborted && !error && end_time - reset_time > 3.0 * pclk_period) begin
      fail($sformatf("write ended without pslverr %0.1f ns after a core reset", end_time - reset_time));
    end
    if (apb && !aborted) fail("write went on through an apb reset");

    if (core) begin
      wait_status(ST_CORE_READY, 1'b1);
      u_apb.expect_read(REG_WINDOW, 32'h100);
    end else begin
      u_apb.read_ok(REG_WINDOW, data);
      if (data !== value && data !== window_value) begin
        fail($sformatf("WINDOW after an apb reset in phase %0d is %h", phase, data));
      end
    end
    window_value = 32'h100 + 32'(phase + 1);
    u_apb.write_ok(REG_WINDOW, window_value);
    u_apb.expect_read(REG_WINDOW, window_value);
  endtask

  task automatic run_reset_min();
    int length;
    logic [3:0] captured;
    start_up();
    u_tap.idle(2);

    // each reset alone and all together at a random point of traffic
    for (int k = 0; k < 4; k++) begin
      bit core = (k == 0 || k == 3);
      bit apb = (k == 1 || k == 3);
      bit tap = (k == 2 || k == 3);
      u_stream.clear();
      configure("short");
      u_source.play();
      fork
        u_tap.shift_ir(IR_MBIST_STATUS, captured);
        begin
          random_start(300);
          apply_resets(core, apb, tap);
        end
      join
      if (core) u_source.stop();
      check_recovery(core, apb, tap);
      if (core) begin
        replay_short();
      end else begin
        u_source.wait_done();
        wait_records(u_check.total_records());
        check_records();
      end
    end

    // in each pclk cycle of a write that crosses to clk
    u_apb.write_ok(REG_CTRL, 32'h0);
    u_apb.write_ok(REG_WINDOW, window_value);
    length = u_apb.last_cycles;
    if (length < 3) fail($sformatf("a clk-domain write took only %0d pclk cycles", length));
    $display("resets in each of %0d pclk cycles of a clk-domain write", length);
    for (int phase = 0; phase < length; phase++) begin
      reset_in_transfer(phase, 1'b1, 1'b0);
      reset_in_transfer(phase, 1'b0, 1'b1);
      reset_in_transfer(phase, 1'b1, 1'b1);
    end
    replay_short();
  endtask

  task automatic wait_mbist_done(output logic [19:0] status);
    for (int k = 0; k < 200; k++) begin
      mbist_status(status);
      if (status[1]) return;
    end
    fail($sformatf("MBIST never finished, status %h", status));
  endtask

  task automatic expect_refused(input string when);
    logic [19:0] status;
    mbist_status(status);
    if (status[3] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("MBIST start %s not refused, status %h", when, status));
  endtask

  task automatic check_mbist_pass(input bit refused = 1'b0);
    logic [19:0] status;
    wait_mbist_done(status);
    if (status[0] || !status[2] || status[3] !== refused || status[4] || status[19:5] != 15'h0) begin
      fail($sformatf("MBIST status %h, expected a pass", status));
    end
    wait_status(ST_SRAM_LOCKED, 1'b0);
    u_apb.expect_read(REG_MBIST_FAIL, 32'h0);
    u_apb.expect_read(REG_STATUS, 32'h19, 32'hDF);
  endtask

  task automatic run_mbist();
    logic [31:0] data;
    logic [19:0] status;
    start_up();
    u_tap.idle(2);

    // idle: accepted, runs and passes
    u_apb.write_ok(stats_address(1, 40, 1'b0), 32'h1234_5678);
    u_apb.write_ok(stats_address(1, 40, 1'b1), 32'h9ABC_DEF0);
    mbist_start();
    mbist_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0) fail($sformatf("MBIST not busy after its start, status %h", status));
    check_mbist_pass();
    u_apb.expect_read(stats_address(1, 40, 1'b0), 32'h0);
    u_apb.expect_read(stats_address(1, 40, 1'b1), 32'h0);

    // traffic: refused, and the records still match
    u_stream.clear();
    configure("short");
    u_source.play();
    u_source.wait_position(200);
    mbist_start();
    expect_refused("during traffic");
    u_source.wait_done();
    wait_records(u_check.total_records());
    check_records();

    // core reset and its clear sweep: refused
    u_apb.write_ok(REG_CTRL, 32'h0);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    mbist_start();
    expect_refused("during core reset");
    rst_n = 1'b1;
    mbist_start();
    u_apb.read_ok(REG_STATUS, data);
    if (data[ST_CORE_READY]) fail("clear sweep ended before the MBIST start could meet it");
    expect_refused("during the clear sweep");
    wait_status(ST_CORE_READY, 1'b1);

    // the plan must be written again, then traffic works
    u_apb.write_ok(REG_CTRL, 32'h0);
    replay_short();

    // a dump held by a stalled stream keeps its lane busy
    u_apb.write_ok(REG_CTRL, 32'h0);
    u_stream.force_stall = 1'b1;
    start_dump(0, 0);
    mbist_start();
    expect_refused("during a dump");
    u_stream.force_stall = 1'b0;
    wait_dump(0, 0, 16);
    void'(u_check.compare_bins(0, 0, u_stream.counts[0][0], 1'b0));

    // a second run, over memories that hold counts in both histogram banks of every lane
    u_stream.clear();
    configure("gaps");
    play(0);
    check_records();
    u_apb.write_ok(REG_CTRL, 32'h0);
    mbist_start();
    check_mbist_restart();
    check_mbist_pass();
    check_stats_cleared(u_check.used_slots());
    check_histograms(u_check.used_slots(), u_check.used_slots());

    // a third run straight after a pass, with no core reset between
    mbist_start();
    check_mbist_restart();
    check_mbist_pass();
  endtask

  // an accepted start clears the result of the run before it
  task automatic check_mbist_restart();
    logic [31:0] data;
    logic [19:0] status;
    wait_status(ST_MBIST_BUSY, 1'b1, 20);
    u_apb.read_ok(REG_STATUS, data);
    if (data[ST_MBIST_DONE] || data[ST_MBIST_PASS]) fail($sformatf("STATUS %h in a new run keeps the last result", data));
    mbist_status(status);
    if (status[0] !== 1'b1 || status[1] || status[2]) fail($sformatf("MBIST status %h in a new run", status));
  endtask

  task automatic check_stats_cleared(input logic [15:0] slots);
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (!slots[4 * lane + slot]) continue;
        for (int word = 0; word < 4; word++) begin
          int index = stats_index(lane, slot, word);
          u_apb.expect_read(stats_address(lane % 2, index, 1'b0), 32'h0);
          u_apb.expect_read(stats_address(lane % 2, index, 1'b1), 32'h0);
        end
      end
    end
  endtask

  // apb plan, statistics, enable and dump accesses against an MBIST run
  task automatic run_mbist_apb();
    logic [31:0] data;
    logic [19:0] status;
    logic error;
    int plan_errors;
    bit refused;
    start_up();
    u_tap.idle(2);

    mbist_start();
    wait_status(ST_SRAM_LOCKED, 1'b1, 20);
    u_apb.expect_read(REG_STATUS, 32'h84, 32'h8C);
    u_apb.read(PLAN_BASE, data, error);
    if (!error || data !== 32'h0) fail("plan read during MBIST had no pslverr");
    u_apb.write(PLAN_BASE + 16'h10, 32'h1, error);
    if (!error) fail("plan write during MBIST had no pslverr");
    u_apb.read(stats_address(1, 3, 1'b1), data, error);
    if (!error || data !== 32'h0) fail("statistics read during MBIST had no pslverr");
    u_apb.write(stats_address(0, 0, 1'b1), 32'h1, error);
    if (!error) fail("statistics write during MBIST had no pslverr");
    u_apb.write(REG_CTRL, 32'h1, error);
    if (!error) fail("enable during MBIST had no pslverr");
    u_apb.write(REG_DUMP, 32'h0, error);
    if (!error) fail("dump during MBIST had no pslverr");
    u_apb.expect_read(REG_STATUS, 32'h20, 32'h22);
    mbist_start();
    mbist_status(status);
    if (status[0] !== 1'b1 || status[3] !== 1'b1) fail($sformatf("second start during a run, status %h", status));
    check_mbist_pass(1'b1);
    u_apb.write_ok(REG_CTRL, 32'h100);
    u_apb.expect_read(REG_STATUS, 32'h0, 32'h20);

    // a start that meets plan writes: refused while a write is pending, else the writes fail
    plan_errors = 0;
    fork
      begin
        for (int k = 0; k < 32; k++) begin
          u_apb.write(PLAN_BASE + 16'(4 * k), plan_pattern(k), error);
          if (error) plan_errors++;
        end
      end
      begin
        u_tap.idle(4);
        mbist_start();
      end
    join
    mbist_status(status);
    refused = status[3];
    $display("MBIST start during plan writes: %s, %0d plan writes refused",
             refused ? "refused" : "accepted", plan_errors);
    if (refused && plan_errors != 0) fail("plan writes failed although MBIST was refused");
    if (!refused && plan_errors == 0) fail("MBIST accepted but no plan write failed");
    if (!refused) check_mbist_pass();

    // the same against an enable write
    u_apb.write_ok(REG_CTRL, 32'h100);
    fork
      u_apb.write(REG_CTRL, 32'h1, error);
      mbist_start();
    join
    mbist_status(status);
    u_apb.read_ok(REG_STATUS, data);
    $display("MBIST start against an enable write: %s", status[3] ? "refused" : "accepted");
    if (status[3] === 1'b0 && !error) fail("MBIST accepted while the enable was also accepted");
    if (status[3] === 1'b0) check_mbist_pass();
    if (status[3] === 1'b1 && (error || !data[ST_RUN])) fail("enable refused although MBIST was refused");

    u_apb.write_ok(REG_CTRL, 32'h0);
    replay_short();
  endtask

  // tap: reset values, bypass and the tdo edge
  task automatic run_tap();
    logic [31:0] idcode;
    logic [3:0] captured;
    logic [63:0] out;
    logic [19:0] status;
    start_up();
    u_tap.idle(3);
    read_idcode(idcode);
    if (idcode !== IDCODE_VALUE) fail($sformatf("IDCODE after reset is %h", idcode));

    // bypass, explicit and for unused codes
    foreach (BYPASS_CODES[k]) begin
      u_tap.shift_ir(BYPASS_CODES[k], captured);
      if (captured !== 4'b0001) fail($sformatf("IR captured %b", captured));
      u_tap.shift_dr(24, 64'hC3_5A_96, out);
      if (out[23:0] !== 24'h86_B5_2C) fail($sformatf("IR %b shifted %h, expected bypass", BYPASS_CODES[k], out[23:0]));
    end

    // idcode by instruction, then by five tms ones
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_dr(40, 64'hA5, out);
    if (out[31:0] !== IDCODE_VALUE || out[39:32] !== 8'hA5) fail($sformatf("IDCODE scan gave %h", out[39:0]));
    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.reset_by_tms();
    read_idcode(idcode);
    if (idcode !== IDCODE_VALUE) fail($sformatf("IDCODE after tms reset is %h", idcode));

    // status before any run, and a start of 0 does nothing
    mbist_status(status);
    if (status !== 20'h0) fail($sformatf("MBIST status after reset is %h", status));
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 64'h0, out);
    mbist_status(status);
    if (status !== 20'h0) fail($sformatf("MBIST start of 0 changed the status to %h", status));
    u_apb.expect_read(REG_STATUS, 32'h1, 32'h9D);

    // trst_n holds test-logic-reset for two edges after it rises
    u_tap.shift_ir(IR_BYPASS, captured);
    tap_reset();
    u_tap.idle(3);
    read_idcode(idcode);
    if (idcode !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n is %h", idcode));
    if (u_tap.tdo_moves == 0) fail("tdo never moved");
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired in run %s", test);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int total;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s seed %0d clk %0.3f ns", test, seed, clk_period);

    case (test)
      "workload": run_workload();
      "drop": run_drop();
      "collide": run_collide();
      "dump": run_dump();
      "gaps": run_gaps();
      "apb_map": run_apb_map();
      "reset_each": run_reset_each();
      "reset_min": run_reset_min();
      "mbist": run_mbist();
      "mbist_apb": run_mbist_apb();
      "tap": run_tap();
      default: fail($sformatf("unknown run %s", test));
    endcase

    total = errors + u_apb.errors + u_tap.errors + u_stream.errors + u_check.errors;
    $display("run %s: %0d errors, %0d records, %0d dump packets, %0d clk cycles", test, total,
             u_stream.record_count(), u_stream.dump_count(), clk_cycles);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
