# ---------------------------------------------------------------------------
# tb_mask.patch    Testbench changes for the stream mask
# ---------------------------------------------------------------------------

--- a/tb/spol_tb.sv
+++ b/tb/spol_tb.sv
@@ -33,11 +33,12 @@
   localparam logic [13:0] RESERVED_BASE         = 14'h202C;
   localparam int          RESERVED_WORDS        = 5;
 
-  localparam logic [31:0] ID_VALUE            = 32'h53504C02;
+  localparam logic [31:0] ID_VALUE            = 32'h53504C03;
   localparam logic [31:0] SHIFT_RESET         = 32'h000001FF;
   localparam logic [31:0] LENGTH_RESET        = 32'h00000001;
   localparam logic [31:0] RFI_THRESHOLD_RESET = 32'h00000030;
   localparam logic [31:0] RFI_THRESHOLD_MIN   = 32'd24;
+  localparam logic [31:0] RFI_CONTROL_FIELDS  = 32'h0000001F;
   localparam logic [1:0]  OKAY                = 2'b00;
   localparam logic [1:0]  SLVERR              = 2'b10;
 
@@ -479,6 +480,7 @@
   bit           case_sync_error   = 1'b0;
   bit           case_rfi          = 1'b0;
   bit           case_blanking     = 1'b0;
+  logic [3:0]   case_mask         = 4'h0;
   logic [7:0]   case_threshold    = RFI_THRESHOLD_RESET[7:0];
 
   logic [63:0]  window_shadow [0:511];
@@ -518,6 +520,9 @@
       fail($sformatf("case %s: config.hex has RFI_CONTROL without RFI_THRESHOLD", name));
     case_rfi       = !case_config[7][32];
     case_blanking  = case_rfi && case_config[6][0];
+    case_mask      = case_rfi ? case_config[6][4:1] : 4'h0;
+    if (case_rfi && (case_config[6][31:0] & ~RFI_CONTROL_FIELDS) != 32'h0)
+      fail($sformatf("case %s: RFI_CONTROL %08h sets bits above the mask", name, case_config[6][31:0]));
     case_threshold = case_rfi ? case_config[7][7:0] : RFI_THRESHOLD_RESET[7:0];
     for (int d = 0; d < MAX_DRAINS; d++)
       case_accepted[d] = case_rfi ? {1'b1, 15'h0} : {1'b0, case_config[1][14:0]};
@@ -562,10 +567,11 @@
       if (acquired)
         position = (position + 1) % FRAME;
     end
-    $display("case %s: SHIFT %03h LENGTH %0d, %0d samples (first sync at %0d), %0d integrations, overflow %b%s%s",
+    $display("case %s: SHIFT %03h LENGTH %0d, %0d samples (first sync at %0d), %0d integrations, overflow %b%s%s%s",
              name, case_config[0][8:0], case_config[1][31:0], case_sample_count, case_first_sync, case_drains,
              case_config[5][1:0], case_sync_error ? ", misplaced sync" : ", syncs in place",
-             case_blanking ? $sformatf(", blanking at m %0d", case_threshold) : ", no blanking");
+             case_blanking ? $sformatf(", blanking at m %0d", case_threshold) : ", no blanking",
+             case_mask != 4'h0 ? $sformatf(", streams masked %b", case_mask) : "");
   endtask
 
   // -------------------------------------------------------------------------
@@ -618,13 +624,17 @@
     end
   endtask
 
+  function automatic logic [31:0] case_rfi_control();
+    return {27'h0, case_mask, case_blanking};
+  endfunction
+
   task automatic configure_case();
     write_check(SHIFT_ADDRESS, case_config[0][31:0], 4'hF, OKAY, "SHIFT");
     read_check(SHIFT_ADDRESS, case_config[0][31:0] & 32'h1FF, OKAY, "SHIFT");
     write_check(LENGTH_ADDRESS, case_config[1][31:0], 4'hF, OKAY, "LENGTH");
     read_check(LENGTH_ADDRESS, case_config[1][31:0], OKAY, "LENGTH");
-    write_check(RFI_CONTROL_ADDRESS, {31'h0, case_blanking}, 4'hF, OKAY, "RFI_CONTROL");
-    read_check(RFI_CONTROL_ADDRESS, {31'h0, case_blanking}, OKAY, "RFI_CONTROL");
+    write_check(RFI_CONTROL_ADDRESS, case_rfi_control(), 4'hF, OKAY, "RFI_CONTROL");
+    read_check(RFI_CONTROL_ADDRESS, case_rfi_control(), OKAY, "RFI_CONTROL");
     write_check(RFI_THRESHOLD_ADDRESS, {24'h0, case_threshold}, 4'hF, OKAY, "RFI_THRESHOLD");
     read_check(RFI_THRESHOLD_ADDRESS, {24'h0, case_threshold}, OKAY, "RFI_THRESHOLD");
   endtask
@@ -900,6 +910,13 @@
     expect_words(case_result_count, 1'b1);
     start_block(what);
     start_stream(prefix, case_sample_count, gaps, flush);
+
+    // A mask case tries to invert RFI_CONTROL in its first frame, and its results show that nothing changed
+    if (case_mask != 4'h0) begin
+      wait (stream_index >= prefix + case_first_sync + FRAME / 2);
+      write_check(RFI_CONTROL_ADDRESS, ~case_rfi_control() & RFI_CONTROL_FIELDS, 4'hF, SLVERR,
+                  {what, ": RFI_CONTROL write while running"});
+    end
     check_accepted(what);
     wait_stream_done();
     if (words_seen < case_result_count)
@@ -911,6 +928,8 @@
     read_status(status);
     if ((status & FLAGS) !== final_status())
       error($sformatf("%s: STATUS %08h at the end, expected flags %02h", what, status, final_status()));
+    if (case_mask != 4'h0)
+      read_check(RFI_CONTROL_ADDRESS, case_rfi_control(), OKAY, {what, ": RFI_CONTROL at the end"});
   endtask
 
   task automatic run_case(input string name, input bit full_readback, input int prefix);
@@ -1098,11 +1117,20 @@
 
     // RFI_CONTROL field and strobes
     write_check(RFI_CONTROL_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY, "RFI_CONTROL all ones");
-    read_check(RFI_CONTROL_ADDRESS, 32'h1, OKAY, "RFI_CONTROL all ones");
+    read_check(RFI_CONTROL_ADDRESS, RFI_CONTROL_FIELDS, OKAY, "RFI_CONTROL all ones");
     write_check(RFI_CONTROL_ADDRESS, 32'h0, 4'b1110, OKAY, "RFI_CONTROL without strobe 0");
-    read_check(RFI_CONTROL_ADDRESS, 32'h1, OKAY, "RFI_CONTROL without strobe 0");
+    read_check(RFI_CONTROL_ADDRESS, RFI_CONTROL_FIELDS, OKAY, "RFI_CONTROL without strobe 0");
     write_check(RFI_CONTROL_ADDRESS | 14'h3, 32'hFFFFFFFE, 4'b0001, OKAY, "RFI_CONTROL with address bits 1:0 set");
-    read_check(RFI_CONTROL_ADDRESS | 14'h2, 32'h0, OKAY, "RFI_CONTROL with address bits 1:0 set");
+    read_check(RFI_CONTROL_ADDRESS | 14'h2, 32'h1E, OKAY, "RFI_CONTROL with address bits 1:0 set");
+
+    // Each mask bit alone, with the enable and bits 31:5 set around it
+    for (int s = 0; s < 4; s++) begin
+      write_check(RFI_CONTROL_ADDRESS, 32'hFFFFFFE1 | (32'h2 << s), 4'b0001, OKAY,
+                  $sformatf("RFI_CONTROL mask bit %0d", s + 1));
+      read_check(RFI_CONTROL_ADDRESS, 32'h1 | (32'h2 << s), OKAY, $sformatf("RFI_CONTROL mask bit %0d", s + 1));
+    end
+    write_check(RFI_CONTROL_ADDRESS, 32'h0, 4'b0001, OKAY, "RFI_CONTROL cleared");
+    read_check(RFI_CONTROL_ADDRESS, 32'h0, OKAY, "RFI_CONTROL cleared");
 
     // RFI_THRESHOLD range and strobes. The range applies to the value after the strobes.
     write_check(RFI_THRESHOLD_ADDRESS, RFI_THRESHOLD_MIN, 4'hF, OKAY, "RFI_THRESHOLD 24");
@@ -1232,10 +1260,11 @@
     read_check(CALIBRATION_BASE + 14'(8 * word), 32'h0, SLVERR, {"calibration read ", state});
     write_check(RFI_THRESHOLD_ADDRESS, case_threshold == 8'hFF ? RFI_THRESHOLD_MIN : 32'hFF, 4'hF, SLVERR,
                 {"RFI_THRESHOLD write ", state});
+    write_check(RFI_CONTROL_ADDRESS, ~case_rfi_control() & RFI_CONTROL_FIELDS, 4'hF, SLVERR,
+                {"RFI_CONTROL write ", state});
     if (!short) begin
-      write_check(RFI_CONTROL_ADDRESS, {31'h0, !case_blanking}, 4'hF, SLVERR, {"RFI_CONTROL write ", state});
       write_check(ACCEPTED_ADDRESS, 32'h1, 4'hF, SLVERR, {"ACCEPTED write ", state});
-      read_check(RFI_CONTROL_ADDRESS, {31'h0, case_blanking}, OKAY, {"RFI_CONTROL read ", state});
+      read_check(RFI_CONTROL_ADDRESS, case_rfi_control(), OKAY, {"RFI_CONTROL read ", state});
       read_check(RFI_THRESHOLD_ADDRESS, {24'h0, case_threshold}, OKAY, {"RFI_THRESHOLD read ", state});
       write_check(CALIBRATION_BASE + 14'(8 * word + 4), ~calibration_shadow[word][63:32], 4'hF, SLVERR,
                   {"calibration write ", state});
@@ -1360,7 +1389,7 @@
     expect_stopped(32'h0, "after the drain");
     read_check(LENGTH_ADDRESS, length, OKAY, "LENGTH after running");
     read_check(SHIFT_ADDRESS, shift, OKAY, "SHIFT after running");
-    read_check(RFI_CONTROL_ADDRESS, {31'h0, case_blanking}, OKAY, "RFI_CONTROL after running");
+    read_check(RFI_CONTROL_ADDRESS, case_rfi_control(), OKAY, "RFI_CONTROL after running");
     read_check(RFI_THRESHOLD_ADDRESS, {24'h0, case_threshold}, OKAY, "RFI_THRESHOLD after running");
     read_check(ACCEPTED_ADDRESS, {17'h0, case_accepted[1][14:0]}, OKAY, "ACCEPTED after the drain of a stop");
     check_locked_words("after accesses while running and draining");
@@ -1580,6 +1609,10 @@
 
     check_reset_state("first reset");
 
+    // Mask bits set ahead of the resets below, each of which must clear them
+    write_check(RFI_CONTROL_ADDRESS, 32'h1E, 4'hF, OKAY, "RFI_CONTROL mask before the resets");
+    read_check(RFI_CONTROL_ADDRESS, 32'h1E, OKAY, "RFI_CONTROL mask before the resets");
+
     // Access in the first cycle after reset, both aclk phases. test_mode bypasses the two stages of each
     // synchronizer, so the same access is taken two aclk edges sooner than in func mode.
     for (int late = 0; late < 2; late++) begin
@@ -1685,6 +1718,16 @@
         run_case("rfi_detector", 1'b0, 11);
         run_case("rfi_fullscale", 1'b0, 13);
         run_case("rfi_disabled", 1'b0, 12);
+
+        // Stream mask
+        run_case("mask_stream0", 1'b0, 14);
+        run_case("mask_stream1", 1'b0, 15);
+        run_case("mask_stream2", 1'b0, 16);
+        run_case("mask_stream3", 1'b0, 17);
+        run_case("mask_pair", 1'b0, 18);
+        run_case("mask_frame_end", 1'b0, 19);
+        run_case("mask_all", 1'b0, 20);
+        run_case("mask_disabled", 1'b0, 21);
       end
       "control":
         test_control(name == "" ? "workload" : name);
