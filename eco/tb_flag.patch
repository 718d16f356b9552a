# ---------------------------------------------------------------------------
# tb_flag.patch    Testbench changes for the flagged-stream status bits
# ---------------------------------------------------------------------------

--- a/tb/spol_tb.sv
+++ b/tb/spol_tb.sv
@@ -14,6 +14,8 @@
   localparam int FRAME         = 512;
   localparam int DRAIN_WORDS   = 512;
   localparam int MAX_DRAINS    = MAX_SEEN / DRAIN_WORDS;
+  localparam int MAX_FRAMES    = MAX_SAMPLES / FRAME;
+  localparam int FIRST_SPECTRUM = 3;
   localparam int RESET_CYCLES  = 8;
   localparam int AXI_TIMEOUT   = 400;
   localparam int MAX_FLUSH     = 3 * FRAME;
@@ -33,7 +35,7 @@
   localparam logic [13:0] RESERVED_BASE         = 14'h202C;
   localparam int          RESERVED_WORDS        = 5;
 
-  localparam logic [31:0] ID_VALUE            = 32'h53504C03;
+  localparam logic [31:0] ID_VALUE            = 32'h53504C04;
   localparam logic [31:0] SHIFT_RESET         = 32'h000001FF;
   localparam logic [31:0] LENGTH_RESET        = 32'h00000001;
   localparam logic [31:0] RFI_THRESHOLD_RESET = 32'h00000030;
@@ -51,7 +53,9 @@
   localparam logic [31:0] ACQUIRED    = 32'h04;
   localparam logic [31:0] SYNC_ERROR  = 32'h08;
   localparam logic [31:0] INTEGRATING = 32'h40;
-  localparam logic [31:0] FLAGS       = 32'h7F;
+  localparam logic [31:0] FLAGGED     = 32'hF00;
+  localparam logic [31:0] FLAGS       = 32'hFFFF;
+  localparam logic [31:0] STATUS_ZERO = 32'h8000F080;
 
   // -------------------------------------------------------------------------
   // Ports
@@ -393,6 +397,8 @@
     axi_read(STATUS_ADDRESS, status, response);
     if (response !== OKAY)
       error($sformatf("STATUS read answered %b", response));
+    if ((status & STATUS_ZERO) !== 32'h0)
+      error($sformatf("STATUS %08h sets bits that read 0", status));
   endtask
 
   task automatic control(input logic [31:0] command, input logic [1:0] expected_response, input string what);
@@ -471,12 +477,14 @@
   logic [33:0]  case_samples [0:MAX_SAMPLES-1];
   logic [137:0] case_results [0:MAX_RESULTS-1];
   logic [15:0]  case_accepted [0:MAX_DRAINS-1];
+  logic [4:0]   case_flagged [0:MAX_FRAMES];
   string        case_root        = "tests/cases";
   string        case_name        = "";
   int           case_sample_count = 0;
   int           case_result_count = 0;
   int           case_drains       = 0;
   int           case_first_sync   = 0;
+  int           case_frames       = 0;
   bit           case_sync_error   = 1'b0;
   bit           case_rfi          = 1'b0;
   bit           case_blanking     = 1'b0;
@@ -550,6 +558,11 @@
         fail($sformatf("case %s: results.hex is short", name));
     end
 
+    // STATUS[11:8] after each frame from acquisition, one line per frame
+    for (int f = 0; f <= MAX_FRAMES; f++)
+      case_flagged[f] = {1'b1, 4'h0};
+    $readmemh({folder, "flagged.hex"}, case_flagged);
+
     // Acquisition point and expected sync error
     acquired        = 1'b0;
     case_first_sync = -1;
@@ -567,6 +580,9 @@
       if (acquired)
         position = (position + 1) % FRAME;
     end
+    case_frames = case_first_sync < 0 ? 0 : (case_sample_count - case_first_sync) / FRAME;
+    if (case_frames == 0 || case_flagged[case_frames-1][4] || !case_flagged[case_frames][4])
+      fail($sformatf("case %s: flagged.hex does not hold one line for each of its %0d frames", name, case_frames));
     $display("case %s: SHIFT %03h LENGTH %0d, %0d samples (first sync at %0d), %0d integrations, overflow %b%s%s%s",
              name, case_config[0][8:0], case_config[1][31:0], case_sample_count, case_first_sync, case_drains,
              case_config[5][1:0], case_sync_error ? ", misplaced sync" : ", syncs in place",
@@ -847,7 +863,32 @@
   endtask
 
   function automatic logic [31:0] final_status();
-    return RUNNING | ACQUIRED | INTEGRATING | case_sticky();
+    return RUNNING | ACQUIRED | INTEGRATING | case_sticky() | case_flagged_status(case_frames - 1);
+  endfunction
+
+  // Flagged streams once frame f from acquisition is decided, in place in STATUS
+  function automatic logic [31:0] case_flagged_status(input int frame);
+    if (frame < 0)
+      return 32'h0;
+    return {20'h0, case_flagged[frame < case_frames ? frame : case_frames - 1][3:0], 8'h0};
+  endfunction
+
+  // A read placed only roughly in the frame sequence must show every bit set by first_frame and none set after
+  // last_frame
+  task automatic check_flagged(input logic [31:0] status, input int first_frame, input int last_frame,
+                               input string what);
+    logic [31:0] least;
+    logic [31:0] most;
+    least = case_flagged_status(first_frame);
+    most  = case_flagged_status(last_frame);
+    if ((status & least) !== least || (status & FLAGGED & ~most) !== 32'h0)
+      error($sformatf("%s: STATUS %08h, expected flagged bits %03h%s", what, status, least,
+                      least == most ? "" : $sformatf(" to %03h", most)));
+  endtask
+
+  // Drain spectrum of integration d
+  function automatic int drain_frame(input int d);
+    return FIRST_SPECTRUM + (d + 1) * int'(case_config[1][14:0]);
   endfunction
 
   task automatic start_block(input string what);
@@ -870,7 +911,7 @@
 
   task automatic abort_block(input string what);
     control(ABORT, OKAY, what);
-    expect_stopped(case_sticky(), {what, ": after ABORT"});
+    expect_stopped(case_sticky() | case_flagged_status(case_frames - 1), {what, ": after ABORT"});
   endtask
 
   // ACCEPTED is read in each drain, after the drain has loaded it and well before the next drain begins
@@ -888,6 +929,10 @@
       wait (words_seen > d * DRAIN_WORDS + ACCEPTED_READ_WORD || stream_done);
       if (words_seen <= d * DRAIN_WORDS + ACCEPTED_READ_WORD)
         break;
+
+      // The drain spectrum is decided before the drain begins, and the read ends inside the next frame
+      read_status(data);
+      check_flagged(data, drain_frame(d), drain_frame(d) + 1, $sformatf("%s: drain %0d", what, d));
       axi_read(ACCEPTED_ADDRESS, data, response);
       if (words_seen >= (d + 1) * DRAIN_WORDS - ACCEPTED_MARGIN)
         fail($sformatf("%s: the ACCEPTED read in drain %0d ended at word %0d, too close to the next drain", what,
@@ -936,7 +981,7 @@
     prepare_case(name, full_readback);
     run_loaded_case(prefix, 1'b0, -1);
     abort_block(name);
-    if (case_config[5][1:0] != 2'b00 || case_sync_error) begin
+    if (case_config[5][1:0] != 2'b00 || case_sync_error || case_flagged_status(case_frames - 1) != 32'h0) begin
       start_block({name, ": restart clears the sticky bits"});
       control(ABORT, OKAY, name);
       expect_stopped(32'h0, {name, ": after START and ABORT"});
@@ -1320,6 +1365,8 @@
     shift  = case_config[0][31:0] & 32'h1FF;
     if (case_drains < 2 || length < 2)
       fail($sformatf("case %s needs two integrations of two spectra or more for the control test", name));
+    if (case_flagged_status(case_frames - 1) != 32'h0)
+      fail($sformatf("case %s flags windows, and the control test expects no flagged stream", name));
     start_block("START");
     check_locked("while acquiring", 1'b0, length, shift);
     expect_status(RUNNING, "after locked accesses while acquiring");
@@ -1471,16 +1518,19 @@
     integrating_start = cycle;
     control(STOP, OKAY, "STOP at a rejected spectrum 3");
     read_status(status);
-    if (status[30:16] !== 15'd0 || (status & FLAGS) !== (RUNNING | ACQUIRED | INTEGRATING))
+    if (status[30:16] !== 15'd0 || (status & FLAGS & ~FLAGGED) !== (RUNNING | ACQUIRED | INTEGRATING))
       error($sformatf("STATUS %08h after a STOP in a rejected spectrum 3, expected count 0 and flags 45", status));
+    check_flagged(status, FIRST_SPECTRUM, FIRST_SPECTRUM + 1, "after a STOP in a rejected spectrum 3");
 
     // The spectra count goes on through rejected spectra, since the length counts spectrum times
     for (int spectrum = 1; spectrum < int'(case_config[1]); spectrum++) begin
       wait (cycle >= integrating_start + longint'(spectrum * FRAME + FRAME / 2));
       read_status(status);
-      if (status[30:16] !== 15'(spectrum) || (status & FLAGS) !== (RUNNING | ACQUIRED | INTEGRATING))
+      if (status[30:16] !== 15'(spectrum) || (status & FLAGS & ~FLAGGED) !== (RUNNING | ACQUIRED | INTEGRATING))
         error($sformatf("STATUS %08h in spectrum %0d after a rejected spectrum 3, expected count %0d and flags 45",
                         status, spectrum, spectrum));
+      check_flagged(status, FIRST_SPECTRUM + spectrum, FIRST_SPECTRUM + spectrum + 2,
+                    $sformatf("spectrum %0d after a rejected spectrum 3", spectrum));
     end
     deadline = cycle + longint'(FRAME) * (longint'(case_config[1]) + 4);
     do begin
@@ -1493,12 +1543,153 @@
     if (words_seen != DRAIN_WORDS)
       error($sformatf("a stop at a rejected spectrum 3 delivered %0d words, expected %0d", words_seen, DRAIN_WORDS));
     read_check(ACCEPTED_ADDRESS, {17'h0, case_accepted[0][14:0]}, OKAY, "ACCEPTED after the stop at spectrum 3");
-    expect_stopped(32'h0, "after the stop at a rejected spectrum 3");
+    read_status(status);
+    if ((status & FLAGS & ~FLAGGED) !== 32'h0)
+      error($sformatf("after the stop at a rejected spectrum 3: STATUS %08h, expected stopped", status));
+    check_flagged(status, drain_frame(0), drain_frame(0) + 2, "after the stop at a rejected spectrum 3");
     axi_random_ready = 1'b0;
+
+    test_flag_hold();
+    test_flag_abort();
     check_memories("after the control test");
   endtask
 
   // -------------------------------------------------------------------------
+  // Flagged streams
+  // -------------------------------------------------------------------------
+
+  localparam string FLAG_HOLD_CASE  = "flag_hold";
+  localparam int    FLAG_HOLD_DRAIN = 5;
+
+  // Flagged bits seen in a drain, kept through refused writes, set while draining, kept through the stop and an
+  // ABORT while stopped, and cleared by START. The case flags nothing for two frames before the stop's drain
+  // spectrum, then only in the last window of the frame after it, whose decision falls in DRAIN.
+  task automatic test_flag_hold();
+    logic [31:0]     status;
+    logic [31:0]     seen;
+    logic [31:0]     held;
+    longint unsigned deadline;
+    int              stop_frame;
+    bit              drained;
+
+    prepare_case(FLAG_HOLD_CASE, 1'b0);
+    stop_frame = drain_frame(FLAG_HOLD_DRAIN);
+    seen       = case_flagged_status(stop_frame);
+    held       = case_flagged_status(stop_frame + 1);
+    if (case_drains <= FLAG_HOLD_DRAIN || seen == 32'h0 || held == seen
+        || case_flagged_status(drain_frame(FLAG_HOLD_DRAIN - 1)) != seen
+        || case_flagged_status(stop_frame + 2) != held)
+      fail($sformatf("case %s has no flag in the drain of integration %0d alone", case_name, FLAG_HOLD_DRAIN));
+    expect_words((FLAG_HOLD_DRAIN + 1) * DRAIN_WORDS, 1'b0);
+    start_block("START for the flag hold");
+    start_stream(0, case_sample_count, 1'b0, 0);
+
+    // In the drain before the stopped integration
+    wait_words((FLAG_HOLD_DRAIN - 1) * DRAIN_WORDS + ACCEPTED_READ_WORD, 64 * FRAME * (int'(case_config[1]) + 4),
+               "drain before the stop");
+    read_status(status);
+    if ((status & FLAGS) !== (RUNNING | ACQUIRED | INTEGRATING | seen))
+      error($sformatf("flag hold, drain %0d: STATUS %08h, expected flags 45 and flagged bits %03h",
+                      FLAG_HOLD_DRAIN - 1, status, seen));
+
+    // Refused writes while running
+    write_check(STATUS_ADDRESS, ~status, 4'hF, SLVERR, "flag hold: STATUS write while running");
+    write_check(RFI_CONTROL_ADDRESS, ~case_rfi_control() & RFI_CONTROL_FIELDS, 4'hF, SLVERR,
+                "flag hold: RFI_CONTROL write while running");
+    control(START, SLVERR, "flag hold: START while running");
+    read_status(status);
+    if ((status & FLAGGED) !== seen)
+      error($sformatf("flag hold, after refused writes: STATUS %08h, expected flagged bits %03h", status, seen));
+
+    // STOP, drain and stop
+    control(STOP, OKAY, "flag hold: STOP");
+    drained  = 1'b0;
+    deadline = cycle + longint'(FRAME) * (longint'(case_config[1]) + 4);
+    do begin
+      read_status(status);
+      if (cycle > deadline)
+        fail($sformatf("flag hold: no stop after STOP (STATUS %08h)", status));
+      if (status[1:0] == 2'b10) begin
+        drained = 1'b1;
+        if ((status & FLAGS & ~FLAGGED) !== (DRAINING | ACQUIRED | INTEGRATING))
+          error($sformatf("flag hold, draining: STATUS %08h, expected flags 46", status));
+        check_flagged(status, stop_frame, stop_frame + 1, "flag hold, draining");
+      end
+    end while (status[1:0] != 2'b00);
+    if (!drained)
+      error("flag hold: stopped without a draining state");
+    expect_stopped(held, "flag hold: after the drain");
+
+    // The rest of the case, with a flag on another stream, reaches a stopped block
+    wait (stream_done);
+    wait_cycles(FRAME);
+    stop_stream();
+    if (words_seen != (FLAG_HOLD_DRAIN + 1) * DRAIN_WORDS)
+      error($sformatf("flag hold: %0d words, expected %0d", words_seen, (FLAG_HOLD_DRAIN + 1) * DRAIN_WORDS));
+    expect_stopped(held, "flag hold: after the last samples");
+    write_check(STATUS_ADDRESS, 32'hFFFFFFFF, 4'hF, SLVERR, "flag hold: STATUS write while stopped");
+    expect_stopped(held, "flag hold: after a STATUS write while stopped");
+    control(ABORT, OKAY, "flag hold: ABORT while stopped");
+    expect_stopped(held, "flag hold: after ABORT while stopped");
+    control(STOP, OKAY, "flag hold: STOP while stopped");
+    expect_stopped(held, "flag hold: after STOP while stopped");
+
+    // START clears them
+    start_block("flag hold: START clears the flagged bits");
+    control(ABORT, OKAY, "flag hold: ABORT after START");
+    expect_stopped(32'h0, "flag hold: ABORT after START");
+  endtask
+
+  localparam string FLAG_ABORT_CASE  = "flag_abort";
+  localparam int    FLAG_ABORT_LEADS = 12;
+
+  // The flagged window of stream 3 ends frame 1, and its decision comes last, several cycles after its last
+  // sample. ABORT lands around that sample and START follows at once, over every lead and both clk phases of
+  // the bus, so that some decision of the old run falls in ACQUIRE of the new one and must set nothing.
+  task automatic test_flag_abort();
+    int window_end;
+
+    prepare_case(FLAG_ABORT_CASE, 1'b0);
+    if (case_flagged_status(0) != 32'h0 || case_flagged_status(1) != 32'h800)
+      fail($sformatf("case %s does not flag stream 3 alone in frame 1", case_name));
+    window_end = case_first_sync + 2 * FRAME;
+    expect_words(0, 1'b0);
+    for (int phase = 0; phase < 2; phase++)
+      for (int lead = 0; lead < FLAG_ABORT_LEADS; lead++) begin
+        start_block($sformatf("flag abort: START, lead %0d phase %0d", lead, phase));
+        start_stream(phase, window_end, 1'b0, 0);
+        wait (stream_index >= phase + window_end - lead);
+        control(ABORT, OKAY, "flag abort: ABORT");
+        control(START, OKAY, "flag abort: START at once");
+        wait_cycles(16);
+        expect_status(RUNNING, $sformatf("flag abort: new run, lead %0d phase %0d", lead, phase));
+        control(ABORT, OKAY, "flag abort: ABORT of the new run");
+        expect_stopped(32'h0, "flag abort: ABORT of the new run");
+        wait (stream_done);
+        stop_stream();
+      end
+
+    // ABORT well after the decision keeps the bit
+    start_block("START for the flag abort");
+    start_stream(0, window_end, 1'b0, 0);
+    wait (stream_done);
+    wait_cycles(64);
+    control(ABORT, OKAY, "flag abort: ABORT after the decision");
+    expect_stopped(32'h800, "flag abort: ABORT after the decision");
+    stop_stream();
+
+    // The decision registers still hold that flag. Frame 0 of the next run flags nothing, and its first window
+    // only seeds the averages, so no bit may be set.
+    start_block("START after the flagged decision");
+    start_stream(0, case_first_sync + FRAME, 1'b0, 0);
+    wait (stream_done);
+    wait_cycles(64);
+    control(ABORT, OKAY, "flag abort: ABORT after frame 0");
+    expect_stopped(32'h0, "flag abort: ABORT after frame 0 of the next run");
+    stop_stream();
+  endtask
+
+  // -------------------------------------------------------------------------
   // Reset
   // -------------------------------------------------------------------------
 
@@ -1602,6 +1793,10 @@
     end
   endtask
 
+  // Case flagged before the drain that the mid-run reset follows
+  localparam string FLAG_RESET_CASE  = "flag_reset";
+  localparam int    FLAG_RESET_DRAIN = 2;
+
   task automatic test_reset(input string name);
     logic [31:0] data;
     logic [1:0]  response;
@@ -1663,12 +1858,55 @@
     configure_case();
     run_loaded_case(77, 1'b0, -1);
     abort_block("after the reset");
+
+    // Reset in mid-run with a stream flagged
+    prepare_case(FLAG_RESET_CASE, 1'b0);
+    if (case_flagged_status(drain_frame(FLAG_RESET_DRAIN)) == 32'h0)
+      fail($sformatf("case %s flags nothing before drain %0d", case_name, FLAG_RESET_DRAIN));
+    expect_words(case_result_count, 1'b1);
+    start_block("START before the reset with a flagged stream");
+    start_stream(3, case_sample_count, 1'b0, -1);
+    wait_words(FLAG_RESET_DRAIN * DRAIN_WORDS + ACCEPTED_READ_WORD, 64 * FRAME * (int'(case_config[1]) + 4),
+               "drain before the reset");
+    read_status(data);
+    check_flagged(data, drain_frame(FLAG_RESET_DRAIN), drain_frame(FLAG_RESET_DRAIN) + 1,
+                  "before the reset with a flagged stream");
+    early_point();
+    pulse_reset(RESET_CYCLES);
+    expect_words(0, 1'b0);
+    wait_cycles(2 * FRAME);
+    stop_stream();
+    check_reset_state("reset with a flagged stream");
   endtask
 
   // -------------------------------------------------------------------------
   // Test selection
   // -------------------------------------------------------------------------
 
+  // Review cases and the samples ahead of each one's first sync. One call site keeps the simulator's build of the
+  // main process small, since it expands each task call in place.
+  localparam int REVIEW_COUNT = 31;
+
+  localparam string REVIEW_CASES [REVIEW_COUNT] = '{
+    "r1_equal", "r1_yzero", "r7_circular", "rejection_g090", "rejection_g110",
+    "rfi_frame0", "rfi_frame1", "rfi_frame2", "rfi_frame3", "rfi_length4", "rfi_step", "rfi_detector",
+    "rfi_fullscale", "rfi_disabled",
+    "mask_stream0", "mask_stream1", "mask_stream2", "mask_stream3", "mask_pair", "mask_frame_end", "mask_all",
+    "mask_disabled",
+    "flag_stream0", "flag_stream1", "flag_stream2", "flag_stream3", "flag_masked", "flag_disabled", "flag_hold",
+    "flag_reset", "flag_abort"
+  };
+
+  localparam int REVIEW_PREFIXES [REVIEW_COUNT] = '{
+    3, 0, 1, 2, 5,
+    4, 6, 7, 8, 9, 10, 11,
+    13, 12,
+    14, 15, 16, 17, 18, 19, 20,
+    21,
+    22, 23, 24, 25, 26, 27, 28,
+    29, 30
+  };
+
   initial begin : main
     string name;
     int    seed;
@@ -1701,34 +1939,9 @@
         test_workload();
       "gaps":
         test_gaps(name == "" ? "workload" : name, seed);
-      "review": begin
-        run_case("r1_equal", 1'b1, 3);
-        run_case("r1_yzero", 1'b0, 0);
-        run_case("r7_circular", 1'b0, 1);
-        run_case("rejection_g090", 1'b0, 2);
-        run_case("rejection_g110", 1'b0, 5);
-
-        // RFI blanking
-        run_case("rfi_frame0", 1'b0, 4);
-        run_case("rfi_frame1", 1'b0, 6);
-        run_case("rfi_frame2", 1'b0, 7);
-        run_case("rfi_frame3", 1'b0, 8);
-        run_case("rfi_length4", 1'b0, 9);
-        run_case("rfi_step", 1'b0, 10);
-        run_case("rfi_detector", 1'b0, 11);
-        run_case("rfi_fullscale", 1'b0, 13);
-        run_case("rfi_disabled", 1'b0, 12);
-
-        // Stream mask
-        run_case("mask_stream0", 1'b0, 14);
-        run_case("mask_stream1", 1'b0, 15);
-        run_case("mask_stream2", 1'b0, 16);
-        run_case("mask_stream3", 1'b0, 17);
-        run_case("mask_pair", 1'b0, 18);
-        run_case("mask_frame_end", 1'b0, 19);
-        run_case("mask_all", 1'b0, 20);
-        run_case("mask_disabled", 1'b0, 21);
-      end
+      "review":
+        foreach (REVIEW_CASES[i])
+          run_case(REVIEW_CASES[i], i == 0, REVIEW_PREFIXES[i]);
       "control":
         test_control(name == "" ? "workload" : name);
       "overflow":
