diff -ruN a/rtl/spol.sv b/rtl/spol.sv
--- a/rtl/spol.sv
+++ b/rtl/spol.sv
@@ -91,6 +91,8 @@
   logic [COUNT_BITS-1:0]   accepted_count;
   logic                    rfi_enable;
   logic [RFI_MASK_WIDTH-1:0] rfi_mask;
+  logic                    flag_valid;
+  logic [1:0]              flag_stream;
   logic [7:0]              rfi_threshold;
 
   logic                    config_mode;
@@ -172,6 +174,8 @@
     .accepted_count           (accepted_count),
     .rfi_enable               (rfi_enable),
     .rfi_mask                 (rfi_mask),
+    .flag_valid               (flag_valid),
+    .flag_stream              (flag_stream),
     .rfi_threshold            (rfi_threshold),
     .config_mode              (config_mode),
     .window_access_valid      (window_access_valid),
@@ -267,6 +271,8 @@
     .rfi_enable    (rfi_enable),
     .rfi_mask      (rfi_mask),
     .rfi_threshold (rfi_threshold),
+    .flag_valid    (flag_valid),
+    .flag_stream   (flag_stream),
     .accept        (accept)
   );
 
diff -ruN a/rtl/spol_ctrl.sv b/rtl/spol_ctrl.sv
--- a/rtl/spol_ctrl.sv
+++ b/rtl/spol_ctrl.sv
@@ -37,6 +37,8 @@
 
   output logic                    rfi_enable,
   output logic [RFI_MASK_WIDTH-1:0] rfi_mask,
+  input  logic                    flag_valid,
+  input  logic [1:0]              flag_stream,
   output logic [7:0]              rfi_threshold,
 
   output logic                    config_mode,
@@ -118,6 +120,7 @@
   logic                   halt_now;
   logic                   start_now;
   logic [31:0]            status_word;
+  logic [STREAMS-1:0]     stream_flagged;
   logic [31:0]            read_word;
   logic                   request_error;
   logic                   integration_end;
@@ -163,8 +166,8 @@
   assign acquired  = (state == RUN) | (state == DRAIN);
 
   // Outcome of the request
-  assign status_word = {1'b0, spectra_count, 9'h000, integrating, overflow_y_flag, overflow_x_flag,
-                        sync_error_flag, acquired, (state == DRAIN),
+  assign status_word = {1'b0, spectra_count, 4'h0, stream_flagged, 1'b0, integrating, overflow_y_flag,
+                        overflow_x_flag, sync_error_flag, acquired, (state == DRAIN),
                         (state == ACQUIRE) | (state == RUN)};
 
   always_comb begin
@@ -416,6 +419,19 @@
     end
   end
 
+  // Flagged streams. A window in flight at ABORT can deliver its decisions
+  // after an immediate START, in ACQUIRE, so a bit is set only once the
+  // run has acquired.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_flagged <= '0;
+    end else if (start_now) begin
+      stream_flagged <= '0;
+    end else if (acquired && flag_valid) begin
+      stream_flagged[flag_stream] <= 1'b1;
+    end
+  end
+
   assign capture     = ~stopped;
   assign config_mode = stopped;
 
diff -ruN a/rtl/spol_pkg.sv b/rtl/spol_pkg.sv
--- a/rtl/spol_pkg.sv
+++ b/rtl/spol_pkg.sv
@@ -30,7 +30,7 @@
   localparam logic [13:0] REG_RFI_CONTROL = 14'h2020;
   localparam logic [13:0] REG_RFI_THRESHOLD = 14'h2024;
   localparam logic [13:0] REG_ACCEPTED = 14'h2028;
-  localparam logic [31:0] ID_VALUE = 32'h5350_4C03;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4C04;
 
   // Integration length
   localparam int LENGTH_BITS = 15;
diff -ruN a/rtl/spol_rfi.sv b/rtl/spol_rfi.sv
--- a/rtl/spol_rfi.sv
+++ b/rtl/spol_rfi.sv
@@ -18,6 +18,8 @@
   input  logic [RFI_MASK_WIDTH-1:0] rfi_mask,
   input  logic [7:0]               rfi_threshold,
 
+  output logic                     flag_valid,
+  output logic [1:0]               flag_stream,
   output logic                     accept
 );
 
@@ -243,6 +245,10 @@
   // flag, the current rejection and the earlier-frame flags. The average
   // update keeps the unmasked flag of the limit stage.
   assign accept_flag    = decision_flag & ~rfi_mask[decision_stream];
+
+  // Raw flag for the status bits, whatever the enable and mask
+  assign flag_valid  = decision_valid & decision_flag;
+  assign flag_stream = decision_stream;
   assign frame_rejected = frame_flagged | accept_flag | (|earlier_flagged);
 
   always_ff @(posedge clk or negedge rst_n) begin
