diff -ruN a/rtl/spol.sv b/rtl/spol.sv
--- a/rtl/spol.sv
+++ b/rtl/spol.sv
@@ -87,6 +87,10 @@
   logic                    plane_first;
   logic                    plane_drain;
   logic                    plane_integrate;
+  logic                    count_clear;
+  logic [COUNT_BITS-1:0]   accepted_count;
+  logic                    rfi_enable;
+  logic [7:0]              rfi_threshold;
 
   logic                    config_mode;
   logic                    window_access_valid;
@@ -163,6 +167,10 @@
     .plane_first              (plane_first),
     .plane_drain              (plane_drain),
     .plane_integrate          (plane_integrate),
+    .count_clear              (count_clear),
+    .accepted_count           (accepted_count),
+    .rfi_enable               (rfi_enable),
+    .rfi_threshold            (rfi_threshold),
     .config_mode              (config_mode),
     .window_access_valid      (window_access_valid),
     .calibration_access_valid (calibration_access_valid),
@@ -241,6 +249,25 @@
   end
 
   // ---------------------------------------------------------------------------
+  // RFI detectors
+  // ---------------------------------------------------------------------------
+
+  logic                     accept;
+
+  spol_rfi u_rfi (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
+    .restart       (restart),
+    .item_valid    (item_valid),
+    .item_position (item_position),
+    .item_data     (item_data),
+    .rfi_enable    (rfi_enable),
+    .rfi_threshold (rfi_threshold),
+    .accept        (accept)
+  );
+
+  // ---------------------------------------------------------------------------
   // Transforms
   // ---------------------------------------------------------------------------
 
@@ -336,9 +363,7 @@
   logic                     drain_sideband;
   logic [BIN_BITS-1:0]      drain_bin;
   logic [4*PLANE_WIDTH-1:0] drain_data;
-  logic [COUNT_BITS-1:0]    accepted_count;
 
-  // The base revision accepts every complete spectrum
   spol_accum u_accum (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -356,7 +381,8 @@
     .plane_first     (plane_first),
     .plane_drain     (plane_drain),
     .plane_integrate (plane_integrate),
-    .accept          (1'b1),
+    .accept          (accept),
+    .count_clear     (count_clear),
     .spectrum_start  (spectrum_start),
     .spectrum_end    (spectrum_end),
     .accepted_count  (accepted_count),
diff -ruN a/rtl/spol_accum.sv b/rtl/spol_accum.sv
--- a/rtl/spol_accum.sv
+++ b/rtl/spol_accum.sv
@@ -24,6 +24,7 @@
   input  logic                           plane_drain,
   input  logic                           plane_integrate,
   input  logic                           accept,
+  input  logic                           count_clear,
 
   output logic                           spectrum_start,
   output logic                           spectrum_end,
@@ -116,6 +117,9 @@
     if (!rst_n) begin
       accepted_running <= '0;
       accepted_count   <= '0;
+    end else if (count_clear) begin
+      accepted_running <= '0;
+      accepted_count   <= '0;
     end else if (spectrum_start & plane_touch) begin
       if (plane_drain) begin
         accepted_count <= accepted_running;
diff -ruN a/rtl/spol_ctrl.sv b/rtl/spol_ctrl.sv
--- a/rtl/spol_ctrl.sv
+++ b/rtl/spol_ctrl.sv
@@ -32,6 +32,11 @@
   output logic                    plane_first,
   output logic                    plane_drain,
   output logic                    plane_integrate,
+  output logic                    count_clear,
+  input  logic [COUNT_BITS-1:0]   accepted_count,
+
+  output logic                    rfi_enable,
+  output logic [7:0]              rfi_threshold,
 
   output logic                    config_mode,
   output logic                    window_access_valid,
@@ -51,6 +56,9 @@
   localparam logic [WORD_BITS-1:0] LENGTH_WORD    = REG_LENGTH[ADDRESS_BITS-1:2];
   localparam logic [WORD_BITS-1:0] SHIFT_WORD     = REG_SHIFT[ADDRESS_BITS-1:2];
   localparam logic [WORD_BITS-1:0] ID_WORD        = REG_ID[ADDRESS_BITS-1:2];
+  localparam logic [WORD_BITS-1:0] RFI_CONTROL_WORD   = REG_RFI_CONTROL[ADDRESS_BITS-1:2];
+  localparam logic [WORD_BITS-1:0] RFI_THRESHOLD_WORD = REG_RFI_THRESHOLD[ADDRESS_BITS-1:2];
+  localparam logic [WORD_BITS-1:0] ACCEPTED_WORD      = REG_ACCEPTED[ADDRESS_BITS-1:2];
   localparam logic [LENGTH_BITS-1:0] LENGTH_LIMIT = LENGTH_BITS'(LENGTH_MAX);
 
   typedef enum logic [1:0] {
@@ -90,10 +98,16 @@
   logic                   select_length;
   logic                   select_shift;
   logic                   select_id;
+  logic                   select_rfi_control;
+  logic                   select_rfi_threshold;
+  logic                   select_accepted;
   logic                   stopped;
   logic [LENGTH_BITS-1:0] merged_length;
   logic [8:0]             merged_shift;
   logic                   length_in_range;
+  logic                   merged_rfi_enable;
+  logic [7:0]             merged_rfi_threshold;
+  logic                   threshold_in_range;
   logic                   command;
   logic                   command_abort;
   logic                   command_stop;
@@ -119,6 +133,10 @@
   assign select_shift   = (request_address == SHIFT_WORD);
   assign select_id      = (request_address == ID_WORD);
 
+  assign select_rfi_control   = (request_address == RFI_CONTROL_WORD);
+  assign select_rfi_threshold = (request_address == RFI_THRESHOLD_WORD);
+  assign select_accepted      = (request_address == ACCEPTED_WORD);
+
   // Byte lanes with strobe 0 keep the register value
   assign merged_length[7:0]  = request_strobe[0] ? request_wdata[7:0] : length[7:0];
   assign merged_length[14:8] = request_strobe[1] ? request_wdata[14:8] : length[14:8];
@@ -126,6 +144,10 @@
   assign merged_shift[8]     = request_strobe[1] ? request_wdata[8] : shift[8];
   assign length_in_range     = (merged_length != '0) & (merged_length <= LENGTH_LIMIT);
 
+  assign merged_rfi_enable    = request_strobe[0] ? request_wdata[0] : rfi_enable;
+  assign merged_rfi_threshold = request_strobe[0] ? request_wdata[7:0] : rfi_threshold;
+  assign threshold_in_range   = (merged_rfi_threshold >= RFI_THRESHOLD_MIN);
+
   // Commands: abort over stop over start
   assign command       = pending & request_write & select_control & request_strobe[0];
   assign command_abort = command & request_wdata[2];
@@ -161,6 +183,15 @@
     end else if (select_id) begin
       read_word     = ID_VALUE;
       request_error = request_write;
+    end else if (select_rfi_control) begin
+      read_word     = 32'(rfi_enable);
+      request_error = request_write & ~stopped;
+    end else if (select_rfi_threshold) begin
+      read_word     = 32'(rfi_threshold);
+      request_error = request_write & (~stopped | ~threshold_in_range);
+    end else if (select_accepted) begin
+      read_word     = 32'(accepted_count);
+      request_error = request_write;
     end else begin
       request_error = 1'b1;
     end
@@ -245,8 +276,10 @@
   // Configuration registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      length <= LENGTH_BITS'(1);
-      shift  <= SHIFT_RESET;
+      length        <= LENGTH_BITS'(1);
+      shift         <= SHIFT_RESET;
+      rfi_enable    <= 1'b0;
+      rfi_threshold <= RFI_THRESHOLD_RESET;
     end else if (pending && request_write && stopped) begin
       if (select_length && length_in_range) begin
         length <= merged_length;
@@ -254,6 +287,21 @@
       if (select_shift) begin
         shift <= merged_shift;
       end
+      if (select_rfi_control) begin
+        rfi_enable <= merged_rfi_enable;
+      end
+      if (select_rfi_threshold && threshold_in_range) begin
+        rfi_threshold <= merged_rfi_threshold;
+      end
+    end
+  end
+
+  // The accepted count of the last drain is cleared by START
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_clear <= 1'b0;
+    end else begin
+      count_clear <= start_now;
     end
   end
 
diff -ruN a/rtl/spol_pkg.sv b/rtl/spol_pkg.sv
--- a/rtl/spol_pkg.sv
+++ b/rtl/spol_pkg.sv
@@ -27,7 +27,10 @@
   localparam logic [13:0] REG_LENGTH = 14'h2008;
   localparam logic [13:0] REG_SHIFT = 14'h200C;
   localparam logic [13:0] REG_ID = 14'h2010;
-  localparam logic [31:0] ID_VALUE = 32'h5350_4C01;
+  localparam logic [13:0] REG_RFI_CONTROL = 14'h2020;
+  localparam logic [13:0] REG_RFI_THRESHOLD = 14'h2024;
+  localparam logic [13:0] REG_ACCEPTED = 14'h2028;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4C02;
 
   // Integration length
   localparam int LENGTH_BITS = 15;
@@ -44,4 +47,13 @@
   localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + TAP_WIDTH;
   localparam int FILTER_SUM_WIDTH = PRODUCT_WIDTH + 2;
 
+  // RFI detectors. A window power reaches 64 * 128^2 = 2^20.
+  localparam int RFI_WINDOW_BITS = 6;
+  localparam int RFI_POWER_WIDTH = 21;
+  localparam int RFI_AVERAGE_WIDTH = RFI_POWER_WIDTH + 4;
+  localparam int RFI_AVERAGE_SHIFT = 6;
+  localparam int RFI_AVERAGE_FLOOR = 1024;
+  localparam logic [7:0] RFI_THRESHOLD_RESET = 8'h30;
+  localparam logic [7:0] RFI_THRESHOLD_MIN = 8'd24;
+
 endpackage
