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

    // every lane posts the same number of records in each frame, taken before the next pulse
    for (int lane = 0; lane < 4; lane++) begin
      int per_frame = u_check.record_count(lane) / u_check.value(CFG_FRAMES);
      foreach (u_stream.records[lane][k]) begin
        if (per_frame == 0 || u_stream.records[lane][k][111:96] != 16'(k / per_frame + 1)) begin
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
    stalled_config_writes();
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

    dump_config_writes(lane, slot);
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

    run_interlock_sweeps();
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

  // macros with a stuck cell, from +stuck=PATH,ADDRESS,BIT,VALUE[,...] as the memory models read it
  logic [14:0] stuck_map = '0;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++) begin
      if (text.substr(k, k + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int fail_bit(input string path);
    for (int lane = 0; lane < 4; lane++) begin
      if (!contains(path, $sformatf("u_lane%0d.", lane))) continue;
      if (contains(path, "burst_buffer")) return 3 * lane;
      if (contains(path, "g_bank[0]")) return 3 * lane + 1;
      if (contains(path, "g_bank[1]")) return 3 * lane + 2;
    end
    if (contains(path, "u_plan")) return 12;
    if (contains(path, "u_bank0")) return 13;
    if (contains(path, "u_bank1")) return 14;
    return -1;
  endfunction

  function automatic void read_stuck_cells();
    string text;
    int first = 0;
    int field = 0;
    if (!$value$plusargs("stuck=%s", text)) return;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text.getc(k) == ",") begin
        if (field % 4 == 0) begin
          int index = fail_bit(text.substr(first, k - 1));
          if (index < 0) fail($sformatf("+stuck names no single macro in %s", text.substr(first, k - 1)));
          else stuck_map[index] = 1'b1;
        end
        field++;
        first = k + 1;
      end
    end
    if (field % 4 != 0) fail($sformatf("+stuck=%s is not in groups of four", text));
    $display("stuck cells give fail map %h", stuck_map);
  endfunction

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

  // the result must show exactly the macros that +stuck names, at the tap and over apb
  task automatic check_mbist_result(input bit refused = 1'b0);
    logic [19:0] status;
    logic passed;
    passed = (stuck_map == 15'h0);
    wait_mbist_done(status);
    if (status[0] || status[2] !== passed || status[3] !== refused || status[4] || status[19:5] !== stuck_map) begin
      fail($sformatf("MBIST status %h, expected pass %0d and fail map %h", status, passed, stuck_map));
    end
    wait_status(ST_SRAM_LOCKED, 1'b0);
    u_apb.expect_read(REG_MBIST_FAIL, {17'h0, stuck_map});
    u_apb.expect_read(REG_STATUS, passed ? 32'h19 : 32'h09, 32'hDF);
  endtask

  task automatic run_mbist();
    logic [31:0] data;
    logic [19:0] status;
    start_up();
    u_tap.idle(2);

    // idle: accepted, runs and reports the stuck cells
    u_apb.write_ok(stats_address(1, 40, 1'b0), 32'h1234_5678);
    u_apb.write_ok(stats_address(1, 40, 1'b1), 32'h9ABC_DEF0);
    mbist_start();
    mbist_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0) fail($sformatf("MBIST not busy after its start, status %h", status));
    check_mbist_result();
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
    check_mbist_result();
    check_stats_cleared(u_check.used_slots());
    check_histograms(u_check.used_slots(), u_check.used_slots());

    // a third run straight after a pass, with no core reset between
    mbist_start();
    check_mbist_restart();
    check_mbist_result();
  endtask

  // an accepted start clears the result of the run before it
  task automatic check_mbist_restart();
    logic [31:0] data;
    logic [19:0] status;
    wait_status(ST_MBIST_BUSY, 1'b1, 20);
    u_apb.read_ok(REG_STATUS, data);
    if (data[ST_MBIST_DONE] || data[ST_MBIST_PASS]) fail($sformatf("STATUS %h in a new run keeps the last result", data));
    mbist_status(status);
    if (status[0] !== 1'b1 || status[1] || status[2] || status[19:5] != 15'h0) fail($sformatf("MBIST status %h in a new run", status));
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
    mbist_config_writes(1'b1);
    u_apb.expect_read(REG_STATUS, 32'h20, 32'h22);
    mbist_start();
    mbist_status(status);
    if (status[0] !== 1'b1 || status[3] !== 1'b1) fail($sformatf("second start during a run, status %h", status));
    check_mbist_result(1'b1);
    u_apb.write_ok(REG_CTRL, 32'h100);
    mbist_config_writes(1'b0);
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
    if (!refused) check_mbist_result();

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
    if (status[3] === 1'b0) check_mbist_result();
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

  // configuration writes against busy lanes
  // the bench cannot see the lanes' idle flags, so a write that ends well before the case's last record
  // leaves the stream must be refused, and one that starts after that record must be accepted
  localparam int SWEEP_SCENARIOS = 40;
  localparam int SWEEP_OFFSETS = 256;
  localparam int SWEEP_AFTER = 3;
  localparam int SWEEP_BEYOND = 3;

  // the last lane's idle flag rises 8 cycles before its record's last beat on a stream that never stalls
  localparam int IDLE_TO_RECORD = 12;

  // with the queue full and every lane holding a record, the last idle flag rises 19 cycles after
  // m_axis_tready does
  localparam int STALL_RELEASE = 20;

  // RUN falls about 14 cycles after the CTRL write starts: from position 68 that is after the short
  // case's last window start (73) and before its first preamble is found (138), and from 200 it is
  // while all four bursts are tracked (138 to about 350)
  localparam int SEARCH_POSITION = 68;
  localparam int TRACK_POSITION = 200;

  realtime record_time = 0.0;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast && m_axis_tuser == 2'd0) begin
      record_time = $realtime;
    end
  end

  // values that differ from the cases' and from one another; a THRESHOLD of 0xFxFF finds no preamble
  function automatic logic [31:0] sweep_value(input logic [15:0] address, input int k);
    if (address == REG_WINDOW) return 32'h0000_0140 + 32'(k % 16);
    if (address == REG_THRESHOLD) return 32'h0000_F0FF | 32'((k % 16) << 8);
    return 32'h0000_00F0 | 32'(k % 16);
  endfunction

  function automatic string register_name(input logic [15:0] address);
    case (address)
      REG_WINDOW: return "WINDOW";
      REG_THRESHOLD: return "THRESHOLD";
      REG_LOOP: return "LOOP";
      default: return "?";
    endcase
  endfunction

  function automatic logic [31:0] case_value(input logic [15:0] address);
    case (address)
      REG_WINDOW: return u_check.value(CFG_WINDOW);
      REG_THRESHOLD: return u_check.value(CFG_THRESHOLD);
      default: return u_check.value(CFG_LOOP);
    endcase
  endfunction

  // one configuration write and its read-back
  task automatic config_write(input logic [15:0] address, input logic [31:0] value, inout logic [31:0] held,
                              output bit refused);
    logic error;
    logic [31:0] data;
    u_apb.write(address, value, error);
    refused = error;
    if (!error) held = value;
    u_apb.read_ok(address, data);
    if (data !== held) begin
      fail($sformatf("interlock %s reads %h after a write of %h that %s", register_name(address), data, value,
                     error ? "was refused" : "was accepted"));
    end
  endtask

  // records of a case that ran with RUN cleared, against the model
  function automatic int compare_interlock_records(input string tag);
    int wrong = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (u_stream.records[lane].size() != u_check.record_count(lane)) begin
        fail($sformatf("interlock %s lane %0d sent %0d records, model gives %0d", tag, lane,
                       u_stream.records[lane].size(), u_check.record_count(lane)));
        wrong++;
      end
      for (int k = 0; k < u_stream.records[lane].size() && k < u_check.record_count(lane); k++) begin
        logic [127:0] got = u_stream.records[lane][k];
        logic [127:0] expected = u_check.record(lane, k);
        logic [127:0] mask = ~(128'hFFFF << 96);
        if ((got & mask) !== (expected & mask)) begin
          fail($sformatf("interlock %s lane %0d record %0d is %h (status %0d), model gives %h (status %0d)", tag,
                         lane, k, got, got[115:114], expected, expected[115:114]));
          wrong++;
        end
      end
    end
    return wrong;
  endfunction

  // one scenario: RUN cleared at a source position, then writes from the given delay on
  task automatic sweep_scenario(input string phase, input logic [15:0] address, input int position,
                                input int delay, inout bit tried [SWEEP_OFFSETS], inout int writes,
                                inout int refusals, inout int last_refused, inout int wrong_records);
    logic [31:0] held;
    realtime ctrl_end;
    realtime starts [$];
    realtime ends [$];
    bit answers [$];
    int accepted = 0;
    bit refused;
    u_stream.clear();
    configure("short");
    held = case_value(address);
    u_source.play();
    u_source.wait_position(position);
    u_apb.write_ok(REG_CTRL, 32'h0);
    ctrl_end = $realtime;

    // the offset counts the idle pclk cycles between the CTRL write and the setup phase of a write
    if (delay == 0) u_apb.start_now = 1'b1;
    else repeat (delay - 1) @(posedge pclk);

    for (int k = 0; accepted < SWEEP_AFTER && k < 64; k++) begin
      int offset = int'(($realtime - ctrl_end) / pclk_period) + (u_apb.start_now ? 0 : 1);
      starts.push_back($realtime);
      config_write(address, sweep_value(address, k), held, refused);
      ends.push_back($realtime);
      answers.push_back(refused);
      if (offset < SWEEP_OFFSETS) tried[offset] = 1'b1;
      writes++;
      if (refused) begin
        refusals++;
        if (accepted != 0) fail($sformatf("interlock %s write at offset %0d refused after an accepted one", phase, offset));
        if (offset > last_refused) last_refused = offset;
      end else begin
        accepted++;
      end
    end
    if (accepted < SWEEP_AFTER) fail($sformatf("interlock %s: lanes never became idle after RUN fell", phase));

    u_source.wait_done();
    wait_records(u_check.total_records());
    clk_wait(20);
    wrong_records += compare_interlock_records($sformatf("%s delay %0d", phase, delay));

    // answers against the last record of the case
    foreach (answers[k]) begin
      if (answers[k] && starts[k] > record_time) begin
        fail($sformatf("interlock %s write %0d refused after the last record", phase, k));
      end
      if (!answers[k] && ends[k] < record_time - IDLE_TO_RECORD * clk_period) begin
        fail($sformatf("interlock %s write %0d accepted %0.1f ns before the last record", phase, k,
                       record_time - ends[k]));
      end
    end
  endtask

  // writes at every pclk offset from the shortest one until the lanes are idle, over as many scenarios
  // as one write and its read-back take pclk cycles
  task automatic sweep_config_writes(input string phase, input logic [15:0] address, input int position);
    bit tried [SWEEP_OFFSETS];
    int writes = 0;
    int refusals = 0;
    int last_refused = -1;
    int wrong_records = 0;
    int scenarios = 0;
    int last;
    int offsets = 0;
    bit complete = 1'b0;
    foreach (tried[k]) tried[k] = 1'b0;
    while (!complete && scenarios < SWEEP_SCENARIOS) begin
      sweep_scenario(phase, address, position, scenarios, tried, writes, refusals, last_refused, wrong_records);
      scenarios++;
      last = last_refused + SWEEP_BEYOND;
      complete = 1'b1;
      for (int k = 0; k <= last && k < SWEEP_OFFSETS; k++) if (!tried[k]) complete = 1'b0;
    end
    if (!complete) fail($sformatf("interlock %s sweep left offsets untried up to %0d", phase, last));
    foreach (tried[k]) if (tried[k]) offsets++;
    $display("interlock %s: %s at every offset from 0 to %0d pclk (%0d offsets tried), %0d writes, %0d refused, %0d accepted, %0d scenarios, %0d records differ",
             phase, register_name(address), last, offsets, writes, refusals, writes - refusals, scenarios, wrong_records);
  endtask

  // a stalled stream fills the queue and every lane holds a record, so writes wait for the drain
  task automatic stalled_config_writes();
    logic [31:0] held;
    int writes = 0;
    int refusals = 0;
    int stall_percent = u_stream.stall_percent;
    bit refused;
    u_apb.write_ok(REG_CTRL, 32'h0);
    u_apb.read_ok(REG_THRESHOLD, held);
    for (int k = 0; k < 3; k++) begin
      config_write(REG_THRESHOLD, sweep_value(REG_THRESHOLD, k), held, refused);
      writes++;
      if (refused) refusals++;
      else fail("interlock stalled: THRESHOLD write accepted while m_axis_tready was low");
    end

    // plan writes keep the rule of RUN alone
    u_apb.write_ok(PLAN_BASE, u_check.plan[0]);

    // m_axis_tready rises at the next edge and stays high
    @(negedge clk);
    u_stream.stall_percent = 0;
    u_stream.force_stall = 1'b0;
    clk_wait(STALL_RELEASE + 1);
    config_write(REG_THRESHOLD, sweep_value(REG_THRESHOLD, 3), held, refused);
    writes++;
    if (refused) begin
      refusals++;
      fail($sformatf("interlock stalled: THRESHOLD write refused %0d cycles after m_axis_tready rose", STALL_RELEASE));
    end
    u_stream.stall_percent = stall_percent;
    $display("interlock stalled: THRESHOLD %0d writes, %0d refused, %0d accepted (3 while m_axis_tready was low, 1 from %0d cycles after it rose), a PLAN write accepted while it was low",
             writes, refusals, writes - refusals, STALL_RELEASE);
  endtask

  // a dump keeps its lane busy until its last packet has left the lane
  task automatic dump_config_writes(input int lane, input int slot);
    logic [31:0] held;
    int packets = u_stream.dump_packets[lane][slot] + 16;
    int writes = 0;
    int refusals = 0;
    bit refused;
    u_apb.write_ok(REG_CTRL, 32'h0);
    u_apb.read_ok(REG_LOOP, held);
    u_stream.force_stall = 1'b1;
    start_dump(lane, slot);
    for (int k = 0; k < 2; k++) begin
      config_write(REG_LOOP, sweep_value(REG_LOOP, k), held, refused);
      writes++;
      if (refused) refusals++;
      else fail("interlock dump: LOOP write accepted while a dump was running");
    end
    u_stream.force_stall = 1'b0;
    wait_dump(lane, slot, packets);
    config_write(REG_LOOP, sweep_value(REG_LOOP, 2), held, refused);
    writes++;
    if (refused) begin
      refusals++;
      fail("interlock dump: LOOP write refused after the dump had ended");
    end
    $display("interlock dump: LOOP %0d writes, %0d refused, %0d accepted", writes, refusals, writes - refusals);
  endtask

  // an MBIST run holds every lane not ready
  int mbist_writes = 0;
  int mbist_refusals = 0;

  task automatic mbist_config_writes(input bit running);
    logic [15:0] addresses [3] = '{REG_WINDOW, REG_THRESHOLD, REG_LOOP};
    logic [31:0] held;
    bit refused;
    foreach (addresses[k]) begin
      u_apb.read_ok(addresses[k], held);
      config_write(addresses[k], sweep_value(addresses[k], int'(running)), held, refused);
      mbist_writes++;
      if (refused) mbist_refusals++;
      if (refused != running) begin
        fail($sformatf("interlock mbist: %s write %s %s an MBIST run", register_name(addresses[k]),
                       refused ? "refused" : "accepted", running ? "during" : "after"));
      end
    end
    if (!running) begin
      $display("interlock mbist: WINDOW, THRESHOLD and LOOP %0d writes, %0d refused, %0d accepted", mbist_writes,
               mbist_refusals, mbist_writes - mbist_refusals);
    end
  endtask

  task automatic run_interlock_sweeps();
    u_stream.stall_percent = 0;
    sweep_config_writes("searching", REG_THRESHOLD, SEARCH_POSITION);
    sweep_config_writes("tracking", REG_LOOP, TRACK_POSITION);
  endtask

  // one record of a lane against its expected status and point count
  function automatic void check_outcome(input string what, input int lane, input int index, input int status,
                                        input int points);
    logic [127:0] got;
    if (index >= u_stream.records[lane].size()) begin
      fail($sformatf("%s: lane %0d sent no record %0d, expected status %0d with %0d points", what, lane, index,
                     status, points));
      return;
    end
    got = u_stream.records[lane][index];
    if (got[115:114] != 2'(status) || got[79:64] != 16'(points)) begin
      fail($sformatf("%s: lane %0d record %0d has status %0d with %0d points, expected status %0d with %0d points",
                     what, lane, index, got[115:114], got[79:64], status, points));
    end
  endfunction

  // a dump of one slot with every count in bin 0
  function automatic void check_bin0(input string what, input int lane, input int slot, input int count);
    int wrong = 0;
    if (u_stream.counts[lane][slot][0] != 16'(count)) begin
      fail($sformatf("%s: lane %0d slot %0d bin 0 is %0d, expected %0d", what, lane, slot,
                     u_stream.counts[lane][slot][0], count));
    end
    for (int b = 1; b < 256; b++) begin
      if (u_stream.counts[lane][slot][b] == 16'd0) continue;
      wrong++;
      if (wrong <= 4) begin
        fail($sformatf("%s: lane %0d slot %0d bin %0d is %0d, expected 0", what, lane, slot, b,
                       u_stream.counts[lane][slot][b]));
      end else begin
        errors++;
      end
    end
  endfunction

  // a burst whose peak is the window's last searched sample
  task automatic run_edge_peak();
    start_up();
    configure("edge_peak");
    play(0);
    for (int lane = 0; lane < 4; lane++) begin
      check_outcome("peak on the last searched sample, first payload sample after it", lane, 0, 0, 8);
      check_outcome("peak on the last searched sample, last preamble sample after it", lane, 1, 0, 8);
      check_outcome("peak one sample after the last searched sample", lane, 2, 1, 0);
    end
    check_records();
    check_frame_numbers();
    check_lost(0);
    check_stats();
  endtask

  // a window after a burst whose samples stopped before its estimate
  task automatic run_rearm();
    start_up();
    configure("rearm");
    play(0);
    for (int lane = 0; lane < 4; lane++) begin
      check_outcome("burst A, then no samples", lane, 0, 0, 4);
      check_outcome("burst B, in a window that opened without samples", lane, 1, 0, 16);
      check_outcome("burst C, whose estimate meets the next window start", lane, 2, 0, 8);
      check_outcome("burst D, in the window that opened on C's estimate", lane, 3, 0, 16);
    end
    check_records();
    check_frame_numbers();
    check_lost(0);
    check_stats();
  endtask

  // the stall outlasts the burst that the stalled dump meets, which ends about 220 cycles after the event
  localparam int BIN0_STALL = 400;

  // bin 0 counts that arrive while a dump of their slot runs
  task automatic run_dump_bin0();
    int events [2];
    int lanes [2];
    int slots [2];
    int first_points [2];
    int later_points [2];
    int other_points [2];
    logic [127:0] record;
    start_up();
    configure("dump_bin0");

    // the second dump, the stalled one, stands in the upper fields of the event words
    for (int k = 0; k < 2; k++) begin
      events[k] = (u_check.value(CFG_EVENT_CYCLE) >> (16 * k)) & 16'hFFFF;
      lanes[k] = (u_check.value(CFG_EVENT_LANE) >> (2 * k)) & 3;
      slots[k] = (u_check.value(CFG_EVENT_SLOT) >> (2 * k)) & 3;

      // records 0 and 2 of the lane fill the dumped slot and record 1 the other slot of its bank
      record = u_check.record(lanes[k], 0);
      first_points[k] = int'(record[79:64]);
      record = u_check.record(lanes[k], 1);
      other_points[k] = int'(record[79:64]);
      record = u_check.record(lanes[k], 2);
      later_points[k] = int'(record[79:64]);
      if (u_check.histogram[256 * (4 * lanes[k] + slots[k])] != 16'(first_points[k] + later_points[k])
          || u_check.histogram[256 * (4 * lanes[k] + (slots[k] ^ 1))] != 16'(other_points[k])) begin
        fail($sformatf("case dump_bin0: model bin 0 of lane %0d holds %0d in slot %0d and %0d in slot %0d, expected %0d and %0d",
                       lanes[k], u_check.histogram[256 * (4 * lanes[k] + slots[k])], slots[k],
                       u_check.histogram[256 * (4 * lanes[k] + (slots[k] ^ 1))], slots[k] ^ 1,
                       first_points[k] + later_points[k], other_points[k]));
      end
    end

    u_stream.stall_percent = 0;
    u_source.play();

    // the burst into bin 0 is counted after the dump has read bin 0
    u_source.wait_position(events[0]);
    start_dump(lanes[0], slots[0]);
    wait_dump(lanes[0], slots[0], 16);
    check_bin0("dump before the burst", lanes[0], slots[0], first_points[0]);
    if (u_stream.records_inside_dump(lanes[0], slots[0]) == 0) fail("no record between the packets of the first dump");

    // the same with the stream stalled from the first packet on
    u_source.wait_position(events[1]);
    start_dump(lanes[1], slots[1]);
    wait_dump(lanes[1], slots[1], 1);
    u_stream.force_stall = 1'b1;
    u_source.wait_position(events[1] + BIN0_STALL);
    if (u_stream.dump_packets[lanes[1]][slots[1]] >= 16) fail("the stalled dump ended during the stall");
    u_stream.force_stall = 1'b0;
    wait_dump(lanes[1], slots[1], 16);
    check_bin0("stalled dump before the burst", lanes[1], slots[1], first_points[1]);
    if (u_stream.records_inside_dump(lanes[1], slots[1]) == 0) fail("no record between the packets of the stalled dump");

    u_source.wait_done();
    wait_records(u_check.total_records());
    clk_wait(200);
    check_records();
    check_frame_numbers();
    check_lost(0);
    check_stats();

    // the burst's points are kept for the next dump, and the other slot of the bank keeps its own
    for (int k = 0; k < 2; k++) begin
      start_dump(lanes[k], slots[k]);
      wait_dump(lanes[k], slots[k], 32);
      check_bin0(k == 0 ? "dump after the burst" : "dump after the stalled dump", lanes[k], slots[k],
                 later_points[k]);
      start_dump(lanes[k], slots[k] ^ 1);
      wait_dump(lanes[k], slots[k] ^ 1, 16);
      check_bin0("other slot of the bank", lanes[k], slots[k] ^ 1, other_points[k]);
    end
  endtask

  // odd-aligned bursts whose input pauses before the last payload sample, so that the buffer's
  // reader waits at the open word when that sample arrives
  task automatic run_last_pause();
    start_up();
    configure("last_pause");
    play(20);
    check_records();
    check_frame_numbers();
    check_lost(0);
    check_stats();
    check_histograms(u_check.used_slots());
  endtask

  // bursts near the input's full scale, whose preamble sums need every bit of their width
  task automatic run_full_scale();
    start_up();
    configure("full_scale");
    play(0);
    check_records();
    check_frame_numbers();
    check_lost(0);
    check_stats();
    check_histograms(u_check.used_slots());
  endtask

  // core and apb resets against the answers of the clk-domain handshakes
  localparam realtime COARSE_STEP_NS = 3.0;
  localparam realtime FINE_STEP_NS = 1.5;
  localparam logic [31:0] ANSWER_WINDOW = 32'h0000_1234;
  localparam logic [31:0] PLAN_FIRST = 32'h1234_5678;
  localparam logic [31:0] PLAN_OLD = 32'h5A5A_5A5A;
  localparam logic [31:0] PLAN_NEW = 32'hA5A5_A5A5;

  // fine steps around the window in which the answer crosses, coarse ones elsewhere
  function automatic realtime next_delay(input realtime delay, input realtime fine_from, input realtime fine_to);
    if (delay + COARSE_STEP_NS > fine_from && delay < fine_to) return delay + FINE_STEP_NS;
    return delay + COARSE_STEP_NS;
  endfunction

  task automatic core_reset_after(input realtime delay);
    #(delay);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  // the core is back with its reset values, then WINDOW is set again, and RUN if asked
  task automatic core_recover(input bit enable);
    wait_status(ST_CORE_READY, 1'b1);
    u_apb.expect_read(REG_ID, ID_VALUE);
    u_apb.expect_read(REG_WINDOW, 32'h100);
    u_apb.expect_read(REG_CTRL, 32'h0);
    u_apb.write_ok(REG_WINDOW, ANSWER_WINDOW);
    if (enable) begin
      u_apb.write_ok(REG_CTRL, 32'h1);
      wait_status(ST_RUN, 1'b1);
    end
  endtask

  // a WINDOW access with rst_n asserted a delay after its setup edge
  task automatic reset_in_access(input logic write, input realtime delay, output logic [31:0] data,
                                 output logic error);
    logic aborted;
    fork
      u_apb.transfer(write, REG_WINDOW, 32'h0000_0BAD, data, error, aborted);
      begin
        @(posedge apb_psel);
        core_reset_after(delay);
      end
    join
  endtask

  // a read must end with pslverr and data 0, or with the value that the clk side gave before the reset;
  // a write that RUN refuses must end with pslverr
  task automatic sweep_access(input logic write);
    logic [31:0] data;
    logic error;
    realtime length;
    int points = 0;
    int answered = 0;
    string kind;
    u_apb.read_ok(REG_WINDOW, data);
    length = (u_apb.last_cycles + 1) * pclk_period;
    for (realtime delay = 0.37; delay < length; delay = next_delay(delay, 95.0, 145.0)) begin
      reset_in_access(write, delay, data, error);
      points++;
      if (!error) answered++;
      if (write && !error) begin
        fail($sformatf("refused WINDOW write with rst_n %0.2f ns after its setup edge ended with pslverr 0, expected 1", delay));
      end
      if (!write && (error ? data !== 32'h0 : data !== ANSWER_WINDOW)) begin
        fail($sformatf("WINDOW read with rst_n %0.2f ns after its setup edge gave %h with pslverr %0d, expected 0 with pslverr 1 or %h with pslverr 0",
                       delay, data, error, ANSWER_WINDOW));
      end
      core_recover(write);
    end
    kind = write ? "write with RUN set" : "read";
    $display("reset_answer: WINDOW %s, rst_n at %0d points from 0 to %0.0f ns after the setup edge, %0d ended with pslverr 0",
             kind, points, length, answered);
  endtask

  // MBIST_START with 1 and RUN set; rst_n a delay after the rising edge that enters update-dr
  task automatic reset_in_start(input realtime delay, output logic [19:0] status);
    logic [3:0] captured;
    tap_reset();
    u_tap.idle(3);
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.step(1'b1, 1'b0);
    u_tap.step(1'b0, 1'b0);
    u_tap.step(1'b0, 1'b0);
    u_tap.step(1'b1, 1'b1);
    fork
      begin
        u_tap.step(1'b1, 1'b0);
        u_tap.step(1'b0, 1'b0);
        u_tap.idle(4);
      end
      core_reset_after(tck_period + delay);
    join
    wait_status(ST_CORE_READY, 1'b1);
    mbist_status(status);
  endtask

  task automatic sweep_start();
    logic [19:0] status;
    int points = 0;
    for (realtime delay = -37.63; delay < 200.0; delay = next_delay(delay, 75.0, 160.0)) begin
      reset_in_start(delay, status);
      points++;
      if (status !== 20'h00008) begin
        fail($sformatf("MBIST_STATUS %h after a start with RUN set and rst_n %0.2f ns after update-dr, expected 00008 (refused)",
                       status, delay));
      end
      u_apb.expect_read(REG_STATUS, 32'h0, 32'h8C);
      core_recover(1'b1);
    end
    $display("reset_answer: MBIST start with RUN set, rst_n at %0d points from -38 to 200 ns after update-dr", points);
  endtask

  // STATUS is polled back to back through a passing run's result and a core reset
  task automatic reset_after_pass(input realtime delay, inout int polls);
    logic [31:0] data;
    bit released = 1'b0;
    bit ready = 1'b0;
    mbist_start();
    check_mbist_result();
    fork
      begin
        while (!ready) begin
          u_apb.start_now = 1'b1;
          read_status(data);
          polls++;
          if (data[ST_MBIST_DONE] && !data[ST_MBIST_PASS]) begin
            fail($sformatf("STATUS %h shows MBIST_DONE without MBIST_PASS, rst_n %0.2f ns into the polls", data,
                           200.0 + delay));
          end
          if (released && data[ST_CORE_READY]) ready = 1'b1;
        end
      end
      begin
        core_reset_after(200.0 + delay);
        released = 1'b1;
      end
    join
    u_apb.expect_read(REG_STATUS, 32'h1, 32'h1D);
  endtask

  // presetn during a plan write whose address and data differ from CTRL's in many bits
  task automatic apb_reset_in_write(input realtime delay, output logic [31:0] word, output logic aborted);
    logic [31:0] unused;
    logic error;
    u_apb.write_ok(PLAN_BASE + 16'h8, PLAN_OLD);
    fork
      u_apb.transfer(1'b1, PLAN_BASE + 16'h8, PLAN_NEW, unused, error, aborted);
      begin
        @(posedge apb_psel);
        #(delay);
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
    join
    u_apb.read_ok(PLAN_BASE + 16'h8, word);
    u_apb.expect_read(REG_CTRL, 32'h0);
    u_apb.expect_read(PLAN_BASE, PLAN_FIRST);
    u_apb.expect_read(REG_WINDOW, 32'h100);
    u_apb.expect_read(REG_ID, ID_VALUE);
  endtask

  // core reset during the answer of an APB or TAP handshake
  task automatic run_reset_answer();
    logic [31:0] word;
    logic aborted;
    int points = 0;
    int written = 0;
    int polls = 0;
    start_up();
    u_tap.idle(2);
    u_apb.write_ok(REG_WINDOW, ANSWER_WINDOW);
    sweep_access(1'b0);
    u_apb.write_ok(REG_CTRL, 32'h1);
    wait_status(ST_RUN, 1'b1);
    sweep_access(1'b1);
    sweep_start();

    // a passing run, then rst_n in each part of the STATUS poll
    u_apb.write_ok(REG_CTRL, 32'h0);
    for (int k = 0; k < 6; k++) reset_after_pass(0.37 + 10.0 * k, polls);
    $display("reset_answer: rst_n after 6 passing MBIST runs, %0d STATUS polls", polls);

    // apb reset alone in each part of a plan write
    u_apb.write_ok(PLAN_BASE, PLAN_FIRST);
    for (realtime delay = 0.37; delay < 220.0; delay += 2.0) begin
      apb_reset_in_write(delay, word, aborted);
      points++;
      if (word === PLAN_NEW) written++;
      if (!aborted && word !== PLAN_NEW) begin
        fail($sformatf("plan word 2 is %h after a write of %h that presetn %0.2f ns after its setup edge did not cut off",
                       word, PLAN_NEW, delay));
      end else if (word !== PLAN_NEW && word !== PLAN_OLD) begin
        fail($sformatf("plan word 2 is %h after presetn %0.2f ns into a write of %h over %h", word, delay, PLAN_NEW,
                       PLAN_OLD));
      end
    end
    $display("reset_answer: presetn at %0d points of a plan write, %0d carried out in full, none in part", points,
             written);
  endtask

  // clean bursts against MBIST starts around RUN's fall
  localparam int PREAMBLE_SYMBOLS = 24;
  localparam int INFLIGHT_SYMBOLS = 16;
  localparam int INFLIGHT_START = 8;
  localparam int INFLIGHT_LEAD = 8;
  localparam real INFLIGHT_AMPLITUDE = 60.0;
  // error sum, frequency and phase that the reference model gives for the burst
  localparam logic [63:0] INFLIGHT_WORD = 64'h0000_B539_0003_0015;
  localparam real PI = 3.141592653589793;

  realtime clk_rise = 0.0;
  realtime pclk_rise = 0.0;
  real clk_step = 7.142;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge pclk) pclk_rise = $realtime;

  // raised cosine of roll-off 0.5, as the cases' bursts are shaped
  function automatic real raised_cosine(input real t);
    real x = t < 0.0 ? -t : t;
    real nearest = $floor(x + 0.5);
    if (x - nearest < 1.0e-9 && nearest - x < 1.0e-9) return nearest == 0.0 ? 1.0 : 0.0;
    return $sin(PI * x) / (PI * x) * $cos(PI * 0.5 * x) / (1.0 - x * x);
  endfunction

  function automatic logic [7:0] to_sample(input real value);
    int rounded = value < 0.0 ? -$rtoi(0.5 - value) : $rtoi(value + 0.5);
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  // frame pulse in cycle 0, then one lane's preamble and 16 payload symbols from the start cycle plus
  // the lead, without noise, frequency or timing offset; the payload continues the PRBS9 sequence
  task automatic load_inflight_burst(input int lane);
    logic [1:0] symbols [PREAMBLE_SYMBOLS + INFLIGHT_SYMBOLS];
    logic [8:0] state = 9'h064;
    logic [71:0] word;
    int first = INFLIGHT_START + INFLIGHT_LEAD;
    int count = 2 * (PREAMBLE_SYMBOLS + INFLIGHT_SYMBOLS);
    foreach (symbols[n]) begin
      for (int b = 0; b < 2; b++) begin
        symbols[n][b] = state[8] ^ state[4];
        state = {state[7:0], symbols[n][b]};
      end
    end
    for (int k = 0; k < first + count + 24; k++) begin
      word = '0;
      if (k == 0) word[68] = 1'b1;
      if (k >= first && k < first + count) begin
        real i = 0.0;
        real q = 0.0;
        real time_value = real'(k - first) / 2.0;
        foreach (symbols[n]) begin
          real offset = time_value - real'(n);
          if (offset >= -4.0 && offset <= 4.0) begin
            i += (symbols[n][0] ? -1.0 : 1.0) * raised_cosine(offset);
            q += (symbols[n][1] ? -1.0 : 1.0) * raised_cosine(offset);
          end
        end
        word[64 + lane] = 1'b1;
        word[32 + 8 * lane +: 8] = to_sample(INFLIGHT_AMPLITUDE * i);
        word[8 * lane +: 8] = to_sample(INFLIGHT_AMPLITUDE * q);
      end
      u_source.samples[k] = word;
    end
    u_source.length = first + count + 24;
  endtask

  // the TAP passes MBIST_START with 1 into update-dr, and the tck low phase there is stretched so that
  // the rising edge that raises the request comes at the given time
  task automatic inflight_request(input realtime request);
    realtime update;
    real period = tck_period;
    logic [3:0] captured;
    update = u_tap.last_rise + period * $floor((request - period - u_tap.last_rise) / period);
    if (update - 15.0 * period < $realtime) begin
      fail($sformatf("no time to shift MBIST_START before %0.3f ns", request));
      return;
    end
    #(update - 15.0 * period - $realtime + 1.0);
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.step(1'b1, 1'b0);
    u_tap.step(1'b0, 1'b0);
    u_tap.step(1'b0, 1'b0);
    u_tap.step(1'b1, 1'b1);
    u_tap.step(1'b1, 1'b0);
    tck_period = 2.0 * (request - $realtime - period / 2.0);
    fork
      begin
        @(negedge tck);
        #1.0;
        tck_period = period;
      end
      u_tap.step(1'b0, 1'b0);
    join
    u_tap.idle(4);
  endtask

  // One trial with a plan entry on the lane. The CTRL write that clears RUN is placed so that its request
  // edge, three pclk edges after the setup edge, lies at least 0.7 ns from a clk edge. The clk edge that
  // samples the request (the reference) then stands in the same place against RUN's fall in every trial,
  // and the frame pulse and the start request are placed in clk periods from it.
  task automatic inflight_trial(input int lane, input bit frame, input int frame_edge, input bit start,
                                input int start_edge, input bit dump, output bit refused, output int records,
                                output logic [127:0] record);
    realtime ctrl_edge;
    realtime reference;
    realtime phase;
    logic [19:0] status;
    logic error;
    refused = 1'b0;
    record = '0;
    u_stream.clear();
    load_inflight_burst(lane);
    u_apb.write_ok(PLAN_BASE, {2'(lane), 2'(lane), 12'(INFLIGHT_SYMBOLS), 16'(INFLIGHT_START)});
    u_apb.write_ok(PLAN_BASE + 16'h4, 32'h0);
    u_apb.write_ok(REG_CTRL, 32'h1);
    wait_status(ST_RUN, 1'b1);
    if (start) begin
      tap_reset();
      u_tap.idle(3);
    end

    ctrl_edge = pclk_rise + pclk_period;
    while (ctrl_edge < $realtime + 1000.0) ctrl_edge += pclk_period;
    forever begin
      phase = ctrl_edge + 3.0 * pclk_period - clk_rise;
      phase -= clk_step * $floor(phase / clk_step);
      if (phase >= 0.7 && phase <= clk_step - 0.7) break;
      ctrl_edge += pclk_period;
    end
    reference = ctrl_edge + 3.0 * pclk_period - phase + clk_step;

    fork
      begin
        #(ctrl_edge - pclk_period / 2.0 - $realtime);
        u_apb.write(REG_CTRL, 32'h0, error);
        if (error) fail("CTRL write of 0 ended with pslverr");
      end
      if (frame) begin
        #(reference + real'(frame_edge) * clk_step - clk_step / 2.0 - $realtime);
        u_source.play();
      end
      if (start) inflight_request(reference + (real'(start_edge) + 0.5) * clk_step);
    join

    if (start) begin
      mbist_status(status);
      refused = status[3];
      if (!refused) begin
        wait_mbist_done(status);
        if (status !== 20'h00006) fail($sformatf("MBIST status %h after an accepted start, expected 00006", status));
        wait_status(ST_SRAM_LOCKED, 1'b0);
      end
    end
    if (frame) begin
      u_source.wait_done();
      for (int k = 0; k < 1000 && u_stream.records[lane].size() == 0; k++) @(posedge clk);
      clk_wait(50);
    end
    records = u_stream.records[lane].size();
    if (records != 0) record = u_stream.records[lane][0];
    for (int other = 0; other < 4; other++) begin
      if (other != lane && u_stream.records[other].size() != 0) fail($sformatf("idle lane %0d sent a record", other));
    end
    if (dump) begin
      start_dump(lane, lane);
      wait_dump(lane, lane, 16);
    end
  endtask

  // One trial with the scheduler stopped: a DUMP write of the lane's slot 1, placed as the CTRL write of
  // inflight_trial, and a start request the given clk periods from the clk edge that samples its request.
  task automatic dump_trial(input int lane, input int start_edge, output bit refused, output int packets);
    realtime ctrl_edge;
    realtime reference;
    realtime phase;
    logic [19:0] status;
    logic error;
    u_stream.clear();
    tap_reset();
    u_tap.idle(3);

    ctrl_edge = pclk_rise + pclk_period;
    while (ctrl_edge < $realtime + 1000.0) ctrl_edge += pclk_period;
    forever begin
      phase = ctrl_edge + 3.0 * pclk_period - clk_rise;
      phase -= clk_step * $floor(phase / clk_step);
      if (phase >= 0.7 && phase <= clk_step - 0.7) break;
      ctrl_edge += pclk_period;
    end
    reference = ctrl_edge + 3.0 * pclk_period - phase + clk_step;

    fork
      begin
        #(ctrl_edge - pclk_period / 2.0 - $realtime);
        u_apb.write(REG_DUMP, 32'(1 << 4 | lane), error);
        if (error) fail("DUMP write ended with pslverr");
      end
      inflight_request(reference + (real'(start_edge) + 0.5) * clk_step);
    join

    mbist_status(status);
    refused = status[3];
    if (!refused) begin
      wait_mbist_done(status);
      wait_status(ST_SRAM_LOCKED, 1'b0);
    end
    wait_dump(lane, 1, 16);
    wait_status(ST_DUMP_BUSY, 1'b0);
    packets = u_stream.dump_packets[lane][1];
  endtask

  // record fields that every lane must give for the burst: status, points, error sum, frequency, phase
  function automatic logic [127:0] record_fields(input logic [127:0] record);
    return record & {8'h0, 4'h0, 2'b11, 34'h0, 16'hFFFF, 64'hFFFF_FFFF_FFFF_FFFF};
  endfunction

  // MBIST start against a window start in flight
  task automatic run_mbist_window();
    logic [127:0] record;
    logic [127:0] reference;
    logic [15:0] burst_bins [256];
    bit refused;
    int records;
    int accepted_edge = -7;
    int last_frame = 0;
    string answer;
    int found = 0;
    int burst_points = 0;
    int trials = 0;
    int refusals = 0;
    int wrong = 0;
    start_up();
    u_tap.idle(2);
    clk_step = 2.0 * real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;

    // with no window, the first start edge that is accepted is answered in the cycle after RUN's fall
    for (int position = -6; position < 24 && accepted_edge < -6; position++) begin
      inflight_trial(0, 1'b0, 0, 1'b1, position, 1'b0, refused, records, record);
      if (!refused) accepted_edge = position;
    end
    if (accepted_edge < -6) fail("no start edge from -6 to 23 was accepted after RUN's fall");
    if (accepted_edge == -6) fail("a start answered before RUN's fall was accepted");

    // the last frame edge whose window start the scheduler still loads, on the edge on which RUN falls
    for (int position = -24; position < 8; position++) begin
      inflight_trial(0, 1'b1, position, 1'b0, 0, 1'b0, refused, records, record);
      if (records == 0) break;
      last_frame = position;
      found++;
    end
    if (found == 0 || found == 32) fail($sformatf("no frame edge from -24 to 7 found RUN's last window start (%0d windows)", found));

    // the calibration left counts in lane 0's slot 0
    start_dump(0, 0);
    wait_dump(0, 0, 16);
    inflight_trial(0, 1'b1, last_frame, 1'b0, 0, 1'b1, refused, records, reference);
    burst_bins = u_stream.counts[0][0];
    foreach (burst_bins[b]) burst_points += int'(burst_bins[b]);
    if (records != 1 || reference[115:114] != 2'd0 || reference[79:64] != 16'(INFLIGHT_SYMBOLS)
        || reference[63:0] !== INFLIGHT_WORD || burst_points != INFLIGHT_SYMBOLS) begin
      fail($sformatf("burst without MBIST gave %0d records, first %h, and %0d points in the dump, expected status 0, %0d points and word 1 %h",
                     records, reference, burst_points, INFLIGHT_SYMBOLS, INFLIGHT_WORD));
    end
    $display("mbist_window: start edge %0d answered one cycle after RUN's fall, frame edge %0d loads the last window start, burst record %h",
             accepted_edge, last_frame, reference);

    // window start loaded on RUN's last edge or up to two before it, start answered from one cycle before
    // RUN's fall to nine after it
    for (int early = 0; early < 3; early++) begin
      for (int position = accepted_edge - 2; position <= accepted_edge + 8; position++) begin
        int lane = trials % 4;
        int counted = 0;
        int moved = 0;
        int errors_before = errors;
        int gap = position - accepted_edge + 1;
        inflight_trial(lane, 1'b1, last_frame - early, 1'b1, position, 1'b1, refused, records, record);
        trials++;
        if (refused) refusals++;
        foreach (burst_bins[b]) counted += int'(u_stream.counts[lane][lane][b]);
        if (!refused && records != 0) begin
          fail($sformatf("MBIST start answered %0d cycles after RUN's fall accepted with lane %0d's window start loaded %0d cycles before the fall, record %h",
                         gap, lane, early, record));
        end
        if (refused && (records != 1 || record_fields(record) !== record_fields(reference)
                        || record[119:116] !== 4'(lane << 2 | lane))) begin
          fail($sformatf("lane %0d sent %0d records, first %h, expected %h in its own lane and slot (start %0d cycles after RUN's fall, window %0d before)",
                         lane, records, record, reference, gap, early));
        end
        foreach (burst_bins[b]) if (u_stream.counts[lane][lane][b] !== burst_bins[b]) moved++;
        if (records == 1 && moved != 0) begin
          fail($sformatf("lane %0d dump holds %0d points, expected the burst's %0d in the bins that it gives without MBIST (start %0d cycles after RUN's fall, window %0d before)",
                         lane, counted, INFLIGHT_SYMBOLS, gap, early));
        end
        if (records == 0 && counted != 0) fail($sformatf("lane %0d dump holds %0d points without a record", lane, counted));
        if (errors != errors_before) wrong++;
        answer = refused ? "refused" : "accepted";
        $display("mbist_window: window start %0d cycles before RUN's fall, start answered %0d cycles after it: %s, %0d records, %0d points counted",
                 early, gap, answer, records, counted);
      end
    end
    $display("mbist_window: %0d starts, %0d refused, %0d accepted, %0d with a wrong outcome", trials, refusals,
             trials - refusals, wrong);

    // a DUMP write lowers the lane's idle flag a few cycles after it is carried out, so starts answered in
    // those cycles must be refused as well, and the dump must send all its packets
    for (int position = accepted_edge; position <= accepted_edge + 8; position++) begin
      int lane = position % 4;
      int packets;
      int gap = position - accepted_edge + 1;
      dump_trial(lane, position, refused, packets);
      if (!refused) fail($sformatf("MBIST start answered %0d cycles after a DUMP write of lane %0d accepted", gap, lane));
      if (packets != 16) fail($sformatf("dump of lane %0d sent %0d packets beside a start %0d cycles after it", lane, packets, gap));
      answer = refused ? "refused" : "accepted";
      $display("mbist_window: start answered %0d cycles after a DUMP write of lane %0d: %s, %0d packets", gap, lane,
               answer, packets);
    end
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
    read_stuck_cells();

    case (test)
      "workload": run_workload();
      "drop": begin
        run_drop();
        run_edge_peak();
        run_full_scale();
      end
      "collide": run_collide();
      "dump": begin
        run_dump();
        run_dump_bin0();
      end
      "gaps": begin
        run_gaps();
        run_rearm();
        run_last_pause();
      end
      "apb_map": run_apb_map();
      "reset_each": begin
        run_reset_each();
        run_reset_answer();
      end
      "reset_min": run_reset_min();
      "mbist": run_mbist();
      "mbist_apb": begin
        run_mbist_apb();
        run_mbist_window();
      end
      "tap": run_tap();
      "edge_peak": run_edge_peak();
      "rearm": run_rearm();
      "dump_bin0": run_dump_bin0();
      "last_pause": run_last_pause();
      "full_scale": run_full_scale();
      "reset_answer": run_reset_answer();
      "mbist_window": run_mbist_window();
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
