# ---------------------------------------------------------------------------
# reset_check_mask.patch    Reset check reads the new ID and mask
# ---------------------------------------------------------------------------

--- a/tb/spol_reset_check_tb.sv
+++ b/tb/spol_reset_check_tb.sv
@@ -17,13 +17,14 @@
   localparam int      FRAME         = 512;
   localparam int      REPORT_LIMIT  = 10;
 
-  localparam logic [13:0] CONTROL_ADDRESS = 14'h2000;
-  localparam logic [13:0] STATUS_ADDRESS  = 14'h2004;
-  localparam logic [13:0] LENGTH_ADDRESS  = 14'h2008;
-  localparam logic [13:0] SHIFT_ADDRESS   = 14'h200C;
-  localparam logic [13:0] ID_ADDRESS      = 14'h2010;
+  localparam logic [13:0] CONTROL_ADDRESS     = 14'h2000;
+  localparam logic [13:0] STATUS_ADDRESS      = 14'h2004;
+  localparam logic [13:0] LENGTH_ADDRESS      = 14'h2008;
+  localparam logic [13:0] SHIFT_ADDRESS       = 14'h200C;
+  localparam logic [13:0] ID_ADDRESS          = 14'h2010;
+  localparam logic [13:0] RFI_CONTROL_ADDRESS = 14'h2020;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5350_4C02;
+  localparam logic [31:0] ID_VALUE    = 32'h5350_4C03;
   localparam logic [31:0] SHIFT_RESET = 32'h0000_01FF;
   localparam logic [31:0] START       = 32'h1;
   localparam logic [31:0] ABORT       = 32'h4;
@@ -284,6 +285,7 @@
     expect_read(STATUS_ADDRESS, 32'h0);
     expect_read(LENGTH_ADDRESS, 32'h1);
     expect_read(SHIFT_ADDRESS, SHIFT_RESET);
+    expect_read(RFI_CONTROL_ADDRESS, 32'h0);
 
     phase = "idle";
     repeat (IDLE_CYCLES) @(negedge clk);
