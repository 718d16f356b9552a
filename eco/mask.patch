diff -ruN a/rtl/spol.sv b/rtl/spol.sv
--- a/rtl/spol.sv
+++ b/rtl/spol.sv
@@ -90,6 +90,7 @@
   logic                    count_clear;
   logic [COUNT_BITS-1:0]   accepted_count;
   logic                    rfi_enable;
+  logic [RFI_MASK_WIDTH-1:0] rfi_mask;
   logic [7:0]              rfi_threshold;
 
   logic                    config_mode;
@@ -170,6 +171,7 @@
     .count_clear              (count_clear),
     .accepted_count           (accepted_count),
     .rfi_enable               (rfi_enable),
+    .rfi_mask                 (rfi_mask),
     .rfi_threshold            (rfi_threshold),
     .config_mode              (config_mode),
     .window_access_valid      (window_access_valid),
@@ -263,6 +265,7 @@
     .item_position (item_position),
     .item_data     (item_data),
     .rfi_enable    (rfi_enable),
+    .rfi_mask      (rfi_mask),
     .rfi_threshold (rfi_threshold),
     .accept        (accept)
   );
diff -ruN a/rtl/spol_ctrl.sv b/rtl/spol_ctrl.sv
--- a/rtl/spol_ctrl.sv
+++ b/rtl/spol_ctrl.sv
@@ -36,6 +36,7 @@
   input  logic [COUNT_BITS-1:0]   accepted_count,
 
   output logic                    rfi_enable,
+  output logic [RFI_MASK_WIDTH-1:0] rfi_mask,
   output logic [7:0]              rfi_threshold,
 
   output logic                    config_mode,
@@ -106,6 +107,7 @@
   logic [8:0]             merged_shift;
   logic                   length_in_range;
   logic                   merged_rfi_enable;
+  logic [RFI_MASK_WIDTH-1:0] merged_rfi_mask;
   logic [7:0]             merged_rfi_threshold;
   logic                   threshold_in_range;
   logic                   command;
@@ -145,6 +147,7 @@
   assign length_in_range     = (merged_length != '0) & (merged_length <= LENGTH_LIMIT);
 
   assign merged_rfi_enable    = request_strobe[0] ? request_wdata[0] : rfi_enable;
+  assign merged_rfi_mask      = request_strobe[0] ? request_wdata[RFI_MASK_WIDTH:1] : rfi_mask;
   assign merged_rfi_threshold = request_strobe[0] ? request_wdata[7:0] : rfi_threshold;
   assign threshold_in_range   = (merged_rfi_threshold >= RFI_THRESHOLD_MIN);
 
@@ -184,7 +187,7 @@
       read_word     = ID_VALUE;
       request_error = request_write;
     end else if (select_rfi_control) begin
-      read_word     = 32'(rfi_enable);
+      read_word     = 32'({rfi_mask, rfi_enable});
       request_error = request_write & ~stopped;
     end else if (select_rfi_threshold) begin
       read_word     = 32'(rfi_threshold);
@@ -279,6 +282,7 @@
       length        <= LENGTH_BITS'(1);
       shift         <= SHIFT_RESET;
       rfi_enable    <= 1'b0;
+      rfi_mask      <= '0;
       rfi_threshold <= RFI_THRESHOLD_RESET;
     end else if (pending && request_write && stopped) begin
       if (select_length && length_in_range) begin
@@ -289,6 +293,7 @@
       end
       if (select_rfi_control) begin
         rfi_enable <= merged_rfi_enable;
+        rfi_mask   <= merged_rfi_mask;
       end
       if (select_rfi_threshold && threshold_in_range) begin
         rfi_threshold <= merged_rfi_threshold;
diff -ruN a/rtl/spol_pkg.sv b/rtl/spol_pkg.sv
--- a/rtl/spol_pkg.sv
+++ b/rtl/spol_pkg.sv
@@ -30,7 +30,7 @@
   localparam logic [13:0] REG_RFI_CONTROL = 14'h2020;
   localparam logic [13:0] REG_RFI_THRESHOLD = 14'h2024;
   localparam logic [13:0] REG_ACCEPTED = 14'h2028;
-  localparam logic [31:0] ID_VALUE = 32'h5350_4C02;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4C03;
 
   // Integration length
   localparam int LENGTH_BITS = 15;
@@ -55,5 +55,6 @@
   localparam int RFI_AVERAGE_FLOOR = 1024;
   localparam logic [7:0] RFI_THRESHOLD_RESET = 8'h30;
   localparam logic [7:0] RFI_THRESHOLD_MIN = 8'd24;
+  localparam int RFI_MASK_WIDTH = 4;
 
 endpackage
diff -ruN a/rtl/spol_rfi.sv b/rtl/spol_rfi.sv
--- a/rtl/spol_rfi.sv
+++ b/rtl/spol_rfi.sv
@@ -15,6 +15,7 @@
   input  logic [31:0]              item_data,
 
   input  logic                     rfi_enable,
+  input  logic [RFI_MASK_WIDTH-1:0] rfi_mask,
   input  logic [7:0]               rfi_threshold,
 
   output logic                     accept
@@ -60,6 +61,7 @@
   logic                          decision_initial;
   logic                          decision_frame_end;
   logic                          decision_flag;
+  logic                          accept_flag;
   logic [RFI_AVERAGE_WIDTH-1:0]  decision_contribution;
 
   // Averages and frame flags
@@ -237,7 +239,11 @@
   // frame f is decided. The planes take it with the first bin of spectrum f,
   // which arrives about 290 items later and about 220 items before frame f+1
   // is decided.
-  assign frame_rejected = frame_flagged | decision_flag | (|earlier_flagged);
+  // A masked stream's flag reaches none of the acceptance uses: the frame
+  // flag, the current rejection and the earlier-frame flags. The average
+  // update keeps the unmasked flag of the limit stage.
+  assign accept_flag    = decision_flag & ~rfi_mask[decision_stream];
+  assign frame_rejected = frame_flagged | accept_flag | (|earlier_flagged);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -251,10 +257,10 @@
     end else if (decision_valid) begin
       if (decision_frame_end) begin
         frame_flagged   <= 1'b0;
-        earlier_flagged <= {earlier_flagged[1:0], frame_flagged | decision_flag};
+        earlier_flagged <= {earlier_flagged[1:0], frame_flagged | accept_flag};
         accept          <= ~(rfi_enable & frame_rejected);
       end else begin
-        frame_flagged   <= frame_flagged | decision_flag;
+        frame_flagged   <= frame_flagged | accept_flag;
       end
     end
   end
