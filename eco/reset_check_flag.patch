# ---------------------------------------------------------------------------
# reset_check_flag.patch    Reset check reads the ID of release 1.5
# ---------------------------------------------------------------------------

--- a/tb/spol_reset_check_tb.sv
+++ b/tb/spol_reset_check_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [13:0] ID_ADDRESS          = 14'h2010;
   localparam logic [13:0] RFI_CONTROL_ADDRESS = 14'h2020;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5350_4C03;
+  localparam logic [31:0] ID_VALUE    = 32'h5350_4C04;
   localparam logic [31:0] SHIFT_RESET = 32'h0000_01FF;
   localparam logic [31:0] START       = 32'h1;
   localparam logic [31:0] ABORT       = 32'h4;
