Revision 3: configuration writes (WINDOW, THRESHOLD, LOOP) are refused while RUN is 1 or any lane's idle flag is low;
the revision constant is 3, and the testbench and the gate-level test expect ID 0x42444D03 and IDCODE 0x3BD01001.
The testbench copy adds the interlock's directed phases to its apb_map, collide, dump and mbist_apb runs.

diff -ru a/rtl/common/bdm_revision.sv b/rtl/common/bdm_revision.sv
--- a/rtl/common/bdm_revision.sv
+++ b/rtl/common/bdm_revision.sv
@@ -3,7 +3,7 @@
 );
 
   // each bit is one tie cell and one net, so that a later revision can be set in metal alone
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h03;
 
   for (genvar i = 0; i < 8; i++) begin : g_bit
     if (REVISION[i]) begin : g_one
diff -ru a/rtl/top/bdm_core_regs.sv b/rtl/top/bdm_core_regs.sv
--- a/rtl/top/bdm_core_regs.sv
+++ b/rtl/top/bdm_core_regs.sv
@@ -13,6 +13,7 @@
   output logic        access_error,
   input  logic        stats_clearing,
   input  logic [3:0]  lane_ready,
+  input  logic        lanes_idle,
   output logic        core_ready,
   input  logic        sram_locked,
   input  logic        dump_busy,
@@ -20,6 +21,7 @@
   input  logic [15:0] frame_number,
   input  logic [14:0] mbist_fail,
   output logic        run,
+  output logic        config_write,
   output logic [15:0] window,
   output logic [15:0] threshold,
   output logic [3:0]  kp_shift,
@@ -80,6 +82,9 @@
   assign stats_wdata = access_wdata;
 
   // register outcome before any side effect
+  // revision 3: a configuration write is also refused while any lane is busy (lanes_idle low), since
+  // clearing RUN does not end the windows and bursts in progress, and a lane takes its configuration
+  // through two registers with no hold of its own
   always_comb begin
     register_error = !core_ready;
     register_data = '0;
@@ -92,19 +97,19 @@
       end
       WINDOW: begin
         register_data = {16'd0, window};
-        if (access_write && run) begin
+        if (access_write && (run || !lanes_idle)) begin
           register_error = 1'b1;
         end
       end
       THRESHOLD: begin
         register_data = {16'd0, threshold};
-        if (access_write && run) begin
+        if (access_write && (run || !lanes_idle)) begin
           register_error = 1'b1;
         end
       end
       LOOP: begin
         register_data = {24'd0, ki_shift, kp_shift};
-        if (access_write && run) begin
+        if (access_write && (run || !lanes_idle)) begin
           register_error = 1'b1;
         end
       end
@@ -205,6 +210,9 @@
   assign threshold_clock_en = (register_write && (index == THRESHOLD)) || !rst_n;
   assign loop_clock_en = (register_write && (index == LOOP)) || !rst_n;
 
+  // an accepted configuration write, for the interlock's check in the top
+  assign config_write = register_write && ((index == WINDOW) || (index == THRESHOLD) || (index == LOOP));
+
   bdm_clock_gate u_window_gate (
     .clk     (clk),
     .enable  (window_clock_en),
diff -ru a/rtl/top/bdm_top.sv b/rtl/top/bdm_top.sv
--- a/rtl/top/bdm_top.sv
+++ b/rtl/top/bdm_top.sv
@@ -66,6 +66,7 @@
   logic [3:0][7:0]  core_dump_first_bin;
   logic [3:0]       core_dump_busy;
   logic [3:0]       core_lane_idle;
+  logic             config_write;
   logic [3:0]       core_lane_ready;
   logic             core_bist_start;
   logic [3:0]       core_bist_busy;
@@ -777,6 +778,7 @@
     .access_error   (access_error),
     .stats_clearing (stats_clearing),
     .lane_ready     (core_lane_ready),
+    .lanes_idle     (&core_lane_idle),
     .core_ready     (core_ready),
     .sram_locked    (sram_locked),
     .dump_busy      (dump_active),
@@ -784,6 +786,7 @@
     .frame_number   (frame_number),
     .mbist_fail     (mbist_fail),
     .run            (run),
+    .config_write   (config_write),
     .window         (cfg_window),
     .threshold      (cfg_threshold),
     .kp_shift       (cfg_kp_shift),
@@ -856,4 +859,19 @@
     .revision      (revision[3:0])
   );
 
+  // revision 3 interlock
+  // No configuration input of a ready lane changes while its idle flag is low, at the edge after it or
+  // the one that it falls on, and no configuration write is accepted within six cycles of a window start.
+  // A lane that is not ready (clear sweep, MBIST) holds no window and ignores its configuration.
+  for (genvar l = 0; l < 4; l++) begin : g_interlock_check
+    lane_config_held: assert property (@(posedge clk) disable iff (!core_rst_n)
+      $past(core_rst_n) && ((lane_ready[l] && !lane_idle[l]) || ($past(lane_ready[l]) && !$past(lane_idle[l])))
+        |-> $stable({lane_cfg_window[l], lane_cfg_threshold[l], lane_cfg_kp_shift[l], lane_cfg_ki_shift[l]}));
+  end
+
+  config_write_after_starts: assert property (@(posedge clk) disable iff (!core_rst_n)
+    config_write |-> !(|sched_win_start) && !$past(|sched_win_start, 1) && !$past(|sched_win_start, 2)
+      && !$past(|sched_win_start, 3) && !$past(|sched_win_start, 4) && !$past(|sched_win_start, 5)
+      && !$past(|sched_win_start, 6));
+
 endmodule
diff -ru a/tb/bdm_tb.sv b/tb/bdm_tb.sv
--- a/tb/bdm_tb.sv
+++ b/tb/bdm_tb.sv
@@ -474,7 +474,7 @@
     u_source.play();
     u_source.wait_done();
     clk_wait(300);
-    u_stream.force_stall = 1'b0;
+    stalled_config_writes();
     clk_wait(2000);
 
     // each lane keeps a prefix of its records, at least its share of the queue
@@ -559,6 +559,8 @@
     others = '0;
     others[4 * lane + slot] = 1'b1;
     check_histograms(others, others);
+
+    dump_config_writes(lane, slot);
   endtask
 
   // gaps in sample_valid inside bursts and at their ends
@@ -660,6 +662,8 @@
     end
     u_apb.expect_read(REG_WINDOW, 32'h0000_1234);
     u_apb.expect_read(PLAN_BASE, plan_pattern(0));
+
+    run_interlock_sweeps();
   endtask
 
   function automatic logic [31:0] plan_pattern(input int k);
@@ -1139,12 +1143,14 @@
     if (!error) fail("enable during MBIST had no pslverr");
     u_apb.write(REG_DUMP, 32'h0, error);
     if (!error) fail("dump during MBIST had no pslverr");
+    mbist_config_writes(1'b1);
     u_apb.expect_read(REG_STATUS, 32'h20, 32'h22);
     mbist_start();
     mbist_status(status);
     if (status[0] !== 1'b1 || status[3] !== 1'b1) fail($sformatf("second start during a run, status %h", status));
     check_mbist_result(1'b1);
     u_apb.write_ok(REG_CTRL, 32'h100);
+    mbist_config_writes(1'b0);
     u_apb.expect_read(REG_STATUS, 32'h0, 32'h20);
 
     // a start that meets plan writes: refused while a write is pending, else the writes fail
@@ -1232,6 +1238,274 @@
     if (u_tap.tdo_moves == 0) fail("tdo never moved");
   endtask
 
+  // configuration writes against busy lanes
+  // the bench cannot see the lanes' idle flags, so a write that ends well before the case's last record
+  // leaves the stream must be refused, and one that starts after that record must be accepted
+  localparam int SWEEP_SCENARIOS = 40;
+  localparam int SWEEP_OFFSETS = 256;
+  localparam int SWEEP_AFTER = 3;
+  localparam int SWEEP_BEYOND = 3;
+
+  // the last lane's idle flag rises 8 cycles before its record's last beat on a stream that never stalls
+  localparam int IDLE_TO_RECORD = 12;
+
+  // with the queue full and every lane holding a record, the last idle flag rises 19 cycles after
+  // m_axis_tready does
+  localparam int STALL_RELEASE = 20;
+
+  // RUN falls about 14 cycles after the CTRL write starts: from position 68 that is after the short
+  // case's last window start (73) and before its first preamble is found (138), and from 200 it is
+  // while all four bursts are tracked (138 to about 350)
+  localparam int SEARCH_POSITION = 68;
+  localparam int TRACK_POSITION = 200;
+
+  realtime record_time = 0.0;
+
+  always @(posedge clk) begin
+    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast && m_axis_tuser == 2'd0) begin
+      record_time = $realtime;
+    end
+  end
+
+  // values that differ from the cases' and from one another; a THRESHOLD of 0xFxFF finds no preamble
+  function automatic logic [31:0] sweep_value(input logic [15:0] address, input int k);
+    if (address == REG_WINDOW) return 32'h0000_0140 + 32'(k % 16);
+    if (address == REG_THRESHOLD) return 32'h0000_F0FF | 32'((k % 16) << 8);
+    return 32'h0000_00F0 | 32'(k % 16);
+  endfunction
+
+  function automatic string register_name(input logic [15:0] address);
+    case (address)
+      REG_WINDOW: return "WINDOW";
+      REG_THRESHOLD: return "THRESHOLD";
+      REG_LOOP: return "LOOP";
+      default: return "?";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] case_value(input logic [15:0] address);
+    case (address)
+      REG_WINDOW: return u_check.value(CFG_WINDOW);
+      REG_THRESHOLD: return u_check.value(CFG_THRESHOLD);
+      default: return u_check.value(CFG_LOOP);
+    endcase
+  endfunction
+
+  // one configuration write and its read-back
+  task automatic config_write(input logic [15:0] address, input logic [31:0] value, inout logic [31:0] held,
+                              output bit refused);
+    logic error;
+    logic [31:0] data;
+    u_apb.write(address, value, error);
+    refused = error;
+    if (!error) held = value;
+    u_apb.read_ok(address, data);
+    if (data !== held) begin
+      fail($sformatf("interlock %s reads %h after a write of %h that %s", register_name(address), data, value,
+                     error ? "was refused" : "was accepted"));
+    end
+  endtask
+
+  // records of a case that ran with RUN cleared, against the model
+  function automatic int compare_interlock_records(input string tag);
+    int wrong = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (u_stream.records[lane].size() != u_check.record_count(lane)) begin
+        fail($sformatf("interlock %s lane %0d sent %0d records, model gives %0d", tag, lane,
+                       u_stream.records[lane].size(), u_check.record_count(lane)));
+        wrong++;
+      end
+      for (int k = 0; k < u_stream.records[lane].size() && k < u_check.record_count(lane); k++) begin
+        logic [127:0] got = u_stream.records[lane][k];
+        logic [127:0] expected = u_check.record(lane, k);
+        logic [127:0] mask = ~(128'hFFFF << 96);
+        if ((got & mask) !== (expected & mask)) begin
+          fail($sformatf("interlock %s lane %0d record %0d is %h (status %0d), model gives %h (status %0d)", tag,
+                         lane, k, got, got[115:114], expected, expected[115:114]));
+          wrong++;
+        end
+      end
+    end
+    return wrong;
+  endfunction
+
+  // one scenario: RUN cleared at a source position, then writes from the given delay on
+  task automatic sweep_scenario(input string phase, input logic [15:0] address, input int position,
+                                input int delay, inout bit tried [SWEEP_OFFSETS], inout int writes,
+                                inout int refusals, inout int last_refused, inout int wrong_records);
+    logic [31:0] held;
+    realtime ctrl_end;
+    realtime starts [$];
+    realtime ends [$];
+    bit answers [$];
+    int accepted = 0;
+    bit refused;
+    u_stream.clear();
+    configure("short");
+    held = case_value(address);
+    u_source.play();
+    u_source.wait_position(position);
+    u_apb.write_ok(REG_CTRL, 32'h0);
+    ctrl_end = $realtime;
+
+    // the offset counts the idle pclk cycles between the CTRL write and the setup phase of a write
+    if (delay == 0) u_apb.start_now = 1'b1;
+    else repeat (delay - 1) @(posedge pclk);
+
+    for (int k = 0; accepted < SWEEP_AFTER && k < 64; k++) begin
+      int offset = int'(($realtime - ctrl_end) / pclk_period) + (u_apb.start_now ? 0 : 1);
+      starts.push_back($realtime);
+      config_write(address, sweep_value(address, k), held, refused);
+      ends.push_back($realtime);
+      answers.push_back(refused);
+      if (offset < SWEEP_OFFSETS) tried[offset] = 1'b1;
+      writes++;
+      if (refused) begin
+        refusals++;
+        if (accepted != 0) fail($sformatf("interlock %s write at offset %0d refused after an accepted one", phase, offset));
+        if (offset > last_refused) last_refused = offset;
+      end else begin
+        accepted++;
+      end
+    end
+    if (accepted < SWEEP_AFTER) fail($sformatf("interlock %s: lanes never became idle after RUN fell", phase));
+
+    u_source.wait_done();
+    wait_records(u_check.total_records());
+    clk_wait(20);
+    wrong_records += compare_interlock_records($sformatf("%s delay %0d", phase, delay));
+
+    // answers against the last record of the case
+    foreach (answers[k]) begin
+      if (answers[k] && starts[k] > record_time) begin
+        fail($sformatf("interlock %s write %0d refused after the last record", phase, k));
+      end
+      if (!answers[k] && ends[k] < record_time - IDLE_TO_RECORD * clk_period) begin
+        fail($sformatf("interlock %s write %0d accepted %0.1f ns before the last record", phase, k,
+                       record_time - ends[k]));
+      end
+    end
+  endtask
+
+  // writes at every pclk offset from the shortest one until the lanes are idle, over as many scenarios
+  // as one write and its read-back take pclk cycles
+  task automatic sweep_config_writes(input string phase, input logic [15:0] address, input int position);
+    bit tried [SWEEP_OFFSETS];
+    int writes = 0;
+    int refusals = 0;
+    int last_refused = -1;
+    int wrong_records = 0;
+    int scenarios = 0;
+    int last;
+    int offsets = 0;
+    bit complete = 1'b0;
+    foreach (tried[k]) tried[k] = 1'b0;
+    while (!complete && scenarios < SWEEP_SCENARIOS) begin
+      sweep_scenario(phase, address, position, scenarios, tried, writes, refusals, last_refused, wrong_records);
+      scenarios++;
+      last = last_refused + SWEEP_BEYOND;
+      complete = 1'b1;
+      for (int k = 0; k <= last && k < SWEEP_OFFSETS; k++) if (!tried[k]) complete = 1'b0;
+    end
+    if (!complete) fail($sformatf("interlock %s sweep left offsets untried up to %0d", phase, last));
+    foreach (tried[k]) if (tried[k]) offsets++;
+    $display("interlock %s: %s at every offset from 0 to %0d pclk (%0d offsets tried), %0d writes, %0d refused, %0d accepted, %0d scenarios, %0d records differ",
+             phase, register_name(address), last, offsets, writes, refusals, writes - refusals, scenarios, wrong_records);
+  endtask
+
+  // a stalled stream fills the queue and every lane holds a record, so writes wait for the drain
+  task automatic stalled_config_writes();
+    logic [31:0] held;
+    int writes = 0;
+    int refusals = 0;
+    int stall_percent = u_stream.stall_percent;
+    bit refused;
+    u_apb.write_ok(REG_CTRL, 32'h0);
+    u_apb.read_ok(REG_THRESHOLD, held);
+    for (int k = 0; k < 3; k++) begin
+      config_write(REG_THRESHOLD, sweep_value(REG_THRESHOLD, k), held, refused);
+      writes++;
+      if (refused) refusals++;
+      else fail("interlock stalled: THRESHOLD write accepted while m_axis_tready was low");
+    end
+
+    // plan writes keep the rule of RUN alone
+    u_apb.write_ok(PLAN_BASE, u_check.plan[0]);
+
+    // m_axis_tready rises at the next edge and stays high
+    @(negedge clk);
+    u_stream.stall_percent = 0;
+    u_stream.force_stall = 1'b0;
+    clk_wait(STALL_RELEASE + 1);
+    config_write(REG_THRESHOLD, sweep_value(REG_THRESHOLD, 3), held, refused);
+    writes++;
+    if (refused) begin
+      refusals++;
+      fail($sformatf("interlock stalled: THRESHOLD write refused %0d cycles after m_axis_tready rose", STALL_RELEASE));
+    end
+    u_stream.stall_percent = stall_percent;
+    $display("interlock stalled: THRESHOLD %0d writes, %0d refused, %0d accepted (3 while m_axis_tready was low, 1 from %0d cycles after it rose), a PLAN write accepted while it was low",
+             writes, refusals, writes - refusals, STALL_RELEASE);
+  endtask
+
+  // a dump keeps its lane busy until its last packet has left the lane
+  task automatic dump_config_writes(input int lane, input int slot);
+    logic [31:0] held;
+    int packets = u_stream.dump_packets[lane][slot] + 16;
+    int writes = 0;
+    int refusals = 0;
+    bit refused;
+    u_apb.write_ok(REG_CTRL, 32'h0);
+    u_apb.read_ok(REG_LOOP, held);
+    u_stream.force_stall = 1'b1;
+    start_dump(lane, slot);
+    for (int k = 0; k < 2; k++) begin
+      config_write(REG_LOOP, sweep_value(REG_LOOP, k), held, refused);
+      writes++;
+      if (refused) refusals++;
+      else fail("interlock dump: LOOP write accepted while a dump was running");
+    end
+    u_stream.force_stall = 1'b0;
+    wait_dump(lane, slot, packets);
+    config_write(REG_LOOP, sweep_value(REG_LOOP, 2), held, refused);
+    writes++;
+    if (refused) begin
+      refusals++;
+      fail("interlock dump: LOOP write refused after the dump had ended");
+    end
+    $display("interlock dump: LOOP %0d writes, %0d refused, %0d accepted", writes, refusals, writes - refusals);
+  endtask
+
+  // an MBIST run holds every lane not ready
+  int mbist_writes = 0;
+  int mbist_refusals = 0;
+
+  task automatic mbist_config_writes(input bit running);
+    logic [15:0] addresses [3] = '{REG_WINDOW, REG_THRESHOLD, REG_LOOP};
+    logic [31:0] held;
+    bit refused;
+    foreach (addresses[k]) begin
+      u_apb.read_ok(addresses[k], held);
+      config_write(addresses[k], sweep_value(addresses[k], int'(running)), held, refused);
+      mbist_writes++;
+      if (refused) mbist_refusals++;
+      if (refused != running) begin
+        fail($sformatf("interlock mbist: %s write %s %s an MBIST run", register_name(addresses[k]),
+                       refused ? "refused" : "accepted", running ? "during" : "after"));
+      end
+    end
+    if (!running) begin
+      $display("interlock mbist: WINDOW, THRESHOLD and LOOP %0d writes, %0d refused, %0d accepted", mbist_writes,
+               mbist_refusals, mbist_writes - mbist_refusals);
+    end
+  endtask
+
+  task automatic run_interlock_sweeps();
+    u_stream.stall_percent = 0;
+    sweep_config_writes("searching", REG_THRESHOLD, SEARCH_POSITION);
+    sweep_config_writes("tracking", REG_LOOP, TRACK_POSITION);
+  endtask
+
   initial begin
     #(WATCHDOG_NS);
     $display("ERROR watchdog expired in run %s", test);
diff -ru a/tb/bdm_tb_pkg.sv b/tb/bdm_tb_pkg.sv
--- a/tb/bdm_tb_pkg.sv
+++ b/tb/bdm_tb_pkg.sv
@@ -17,8 +17,8 @@
   localparam logic [15:0] STATS0_BASE = 16'h1000;
   localparam logic [15:0] STATS1_BASE = 16'h1800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4244_4D01;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1BD0_1001;
+  localparam logic [31:0] ID_VALUE = 32'h4244_4D03;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3BD0_1001;
 
   // status bits
   localparam int ST_CORE_READY = 0;
diff -ru a/tests/gate/bdm_gate_tb.sv b/tests/gate/bdm_gate_tb.sv
--- a/tests/gate/bdm_gate_tb.sv
+++ b/tests/gate/bdm_gate_tb.sv
@@ -10,8 +10,8 @@
   localparam realtime TAP_RESET = 100.0;
   localparam realtime WATCHDOG = 200_000.0;
 
-  localparam logic [31:0] APB_ID = 32'h4244_4D01;
-  localparam logic [31:0] TAP_IDCODE = 32'h1BD0_1001;
+  localparam logic [31:0] APB_ID = 32'h4244_4D03;
+  localparam logic [31:0] TAP_IDCODE = 32'h3BD0_1001;
   localparam logic [15:0] REG_ID = 16'h0000;
   localparam logic [15:0] REG_STATUS = 16'h0004;
   localparam logic [15:0] REG_MBIST_FAIL = 16'h0024;
