Set the revision to 2 in the RTL and in the ID and IDCODE values that the testbench and the gate-level test expect.

diff -ru a/rtl/common/bdm_revision.sv b/rtl/common/bdm_revision.sv
--- a/rtl/common/bdm_revision.sv
+++ b/rtl/common/bdm_revision.sv
@@ -3,7 +3,7 @@
 );
 
   // each bit is one tie cell and one net, so that a later revision can be set in metal alone
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   for (genvar i = 0; i < 8; i++) begin : g_bit
     if (REVISION[i]) begin : g_one
diff -ru a/tb/bdm_tb_pkg.sv b/tb/bdm_tb_pkg.sv
--- a/tb/bdm_tb_pkg.sv
+++ b/tb/bdm_tb_pkg.sv
@@ -17,8 +17,8 @@
   localparam logic [15:0] STATS0_BASE = 16'h1000;
   localparam logic [15:0] STATS1_BASE = 16'h1800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4244_4D01;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1BD0_1001;
+  localparam logic [31:0] ID_VALUE = 32'h4244_4D02;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2BD0_1001;
 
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
+  localparam logic [31:0] APB_ID = 32'h4244_4D02;
+  localparam logic [31:0] TAP_IDCODE = 32'h2BD0_1001;
   localparam logic [15:0] REG_ID = 16'h0000;
   localparam logic [15:0] REG_STATUS = 16'h0004;
   localparam logic [15:0] REG_MBIST_FAIL = 16'h0024;
