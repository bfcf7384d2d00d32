Revision 3: configuration writes (WINDOW, THRESHOLD, LOOP) are refused while RUN is 1 or any lane's idle flag is low;
the revision constant is 3, and the testbench and the gate-level test expect ID 0x42444D03 and IDCODE 0x3BD01001.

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
+  // No configuration input of a lane changes while that lane's idle flag is low, at the edge after it
+  // or the one that it falls on; and no configuration write is accepted within six cycles of a window
+  // start, since the idle flags show a start only six cycles after the scheduler issues it.
+  for (genvar l = 0; l < 4; l++) begin : g_interlock_check
+    lane_config_held: assert property (@(posedge clk) disable iff (!core_rst_n)
+      $past(core_rst_n) && (!lane_idle[l] || !$past(lane_idle[l]))
+        |-> $stable({lane_cfg_window[l], lane_cfg_threshold[l], lane_cfg_kp_shift[l], lane_cfg_ki_shift[l]}));
+  end
+
+  config_write_after_starts: assert property (@(posedge clk) disable iff (!core_rst_n)
+    config_write |-> !(|sched_win_start) && !$past(|sched_win_start, 1) && !$past(|sched_win_start, 2)
+      && !$past(|sched_win_start, 3) && !$past(|sched_win_start, 4) && !$past(|sched_win_start, 5)
+      && !$past(|sched_win_start, 6));
+
 endmodule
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
