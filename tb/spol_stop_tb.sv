// ---------------------------------------------------------------------------
// spol_stop_tb.sv    Status after ABORT and an immediate restart
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module spol_stop_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam int FRAME        = 512;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_TIMEOUT  = 200;
  localparam int MAX_ERRORS   = 100;
  localparam int OFFSETS      = 11;
  localparam int DELAYS       = 7;
  localparam int SWEEP_PARTS  = 3;

  localparam logic [13:0] WINDOW_BASE         = 14'h0000;
  localparam logic [13:0] CALIBRATION_BASE    = 14'h1000;
  localparam logic [13:0] CONTROL_ADDRESS     = 14'h2000;
  localparam logic [13:0] STATUS_ADDRESS      = 14'h2004;
  localparam logic [13:0] LENGTH_ADDRESS      = 14'h2008;
  localparam logic [13:0] SHIFT_ADDRESS       = 14'h200C;
  localparam logic [13:0] ID_ADDRESS          = 14'h2010;
  localparam logic [13:0] RFI_CONTROL_ADDRESS = 14'h2020;

  localparam logic [31:0] ID_BASE    = 32'h53504C01;
  localparam logic [31:0] ID_FLAGGED = 32'h53504C04;
  localparam logic [1:0]  OKAY       = 2'b00;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP  = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;

  localparam logic [31:0] RUNNING     = 32'h01;
  localparam logic [31:0] ACQUIRED    = 32'h04;
  localparam logic [31:0] OVERFLOWS   = 32'h30;
  localparam logic [31:0] INTEGRATING = 32'h40;
  localparam logic [31:0] FLAGGED     = 32'hF00;

  // Taps 1 and 2 carry the centre of the window and taps 0 and 3 its skirts.
  // C1 and C2 are both j.
  localparam logic [15:0] CENTRE_TAP       = 16'h7D00;
  localparam logic [15:0] SKIRT_TAP        = 16'h4000;
  localparam logic [63:0] WINDOW_WORD      = {SKIRT_TAP, CENTRE_TAP, CENTRE_TAP, SKIRT_TAP};
  localparam logic [63:0] CALIBRATION_WORD = {16'h4000, 16'h0000, 16'h4000, 16'h0000};

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         s_axi_aclk    = 1'b0;
  logic         rst_n         = 1'b1;
  logic [31:0]  sample_data   = '0;
  logic         sample_valid  = 1'b0;
  logic         sample_sync   = 1'b0;
  logic [127:0] result_data;
  logic         result_valid;
  logic [8:0]   result_tag;
  logic [13:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [13:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  spol dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_sync   (sample_sync),
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------

  longint unsigned cycle       = 0;
  int              errors      = 0;
  bit              finished    = 1'b0;
  string           test        = "count";
  string           first_error = "";

  function automatic void report_failure(input string text);
    if (!finished)
      $display("BENCH FAIL test=%s: %s (cycle %0d)", test, text, cycle);
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (errors > 0)
      report_failure($sformatf("%s, after %0d errors, the first: %s", text, errors, first_error));
    else
      report_failure(text);
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS)
      report_failure($sformatf("%0d errors, the first: %s", errors, first_error));
  endfunction

  // -------------------------------------------------------------------------
  // Clocks and watchdog
  // -------------------------------------------------------------------------

  // Both clocks change in one step of one process, so that aclk rises on
  // every other clk edge and neither domain sees the other's update early.
  realtime period_ns  = 7.692;
  bit      period_set = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.692;
    period_set = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk        = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk        = 1'b0;
    end
  end

  longint unsigned watchdog_cycles = 600_000;

  initial
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 600_000;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
  end

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  // Inputs change at the clk falling edge after an aclk rising edge, and
  // outputs are sampled at the clk falling edge before the next one.
  task automatic early_point();
    do @(negedge clk); while (s_axi_aclk !== 1'b1);
  endtask

  task automatic late_point();
    do @(negedge clk); while (s_axi_aclk !== 1'b0);
  endtask

  task automatic bus_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_araddr  = '0;
  endtask

  // Returns at the early point after the edge that takes the response, so a
  // following access can present its request in the next aclk cycle.
  task automatic bus_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    bit accepted;
    bit answered;
    int waited;
    accepted = 1'b0;
    answered = 1'b0;
    waited   = 0;
    response = 2'b11;
    if (s_axi_aclk !== 1'b1 || clk !== 1'b0)
      early_point();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!answered) begin
      late_point();
      if (s_axi_awvalid && s_axi_awready && s_axi_wready)
        accepted = 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("write of %08h to %04h: no response after %0d aclk cycles", data, address, AXI_TIMEOUT));
      early_point();
      if (accepted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
    end
    bus_idle();
  endtask

  task automatic bus_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted;
    bit answered;
    int waited;
    accepted = 1'b0;
    answered = 1'b0;
    waited   = 0;
    response = 2'b11;
    data     = 32'hDEADBEEF;
    if (s_axi_aclk !== 1'b1 || clk !== 1'b0)
      early_point();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!answered) begin
      late_point();
      if (s_axi_arvalid && s_axi_arready)
        accepted = 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_rresp;
        data     = s_axi_rdata;
      end
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("read of %04h: no response after %0d aclk cycles", address, AXI_TIMEOUT));
      early_point();
      if (accepted)
        s_axi_arvalid = 1'b0;
    end
    bus_idle();
  endtask

  task automatic write_okay(input logic [13:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    bus_write(address, data, response);
    if (response !== OKAY)
      error($sformatf("%s: write of %08h to %04h answered %b, expected OKAY", what, data, address, response));
  endtask

  task automatic read_okay(input logic [13:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    bus_read(address, data, response);
    if (response !== OKAY)
      error($sformatf("%s: read of %04h answered %b, expected OKAY", what, address, response));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_okay(address, data, what);
    if (data !== expected)
      error($sformatf("%s: read of %04h gave %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic control(input logic [31:0] command, input string what);
    write_okay(CONTROL_ADDRESS, command, what);
  endtask

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  // The flagged bits of release 1.5 are set by the detector whether or not
  // blanking is enabled, so they are masked off before every comparison.
  logic [31:0] ignored_bits = '0;

  task automatic read_status(output logic [31:0] status, input string what);
    logic [31:0] data;
    read_okay(STATUS_ADDRESS, data, what);
    status = data & ~ignored_bits;
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status, what);
    if (status !== expected)
      error($sformatf("%s: STATUS %08h, expected %08h", what, status, expected));
  endtask

  // -------------------------------------------------------------------------
  // Sample stream
  // -------------------------------------------------------------------------

  // Items carry full-scale random samples, or zeros once stream_zero is set.
  // Settings change at clk rising edges, away from the driver.
  bit stream_on   = 1'b0;
  bit stream_hold = 1'b0;
  bit stream_zero = 1'b0;
  int position    = 0;
  int items       = 0;

  always @(negedge clk) begin
    if (stream_on && !stream_hold) begin
      sample_valid = 1'b1;
      sample_sync  = (position == 0);
      sample_data  = stream_zero ? '0 : 32'($urandom);
      position     = (position + 1) % FRAME;
      items        = items + 1;
    end else begin
      sample_valid = 1'b0;
      sample_sync  = 1'b0;
      sample_data  = '0;
    end
  end

  task automatic start_stream();
    @(posedge clk);
    position    = 0;
    items       = 0;
    stream_zero = 1'b0;
    stream_hold = 1'b0;
    stream_on   = 1'b1;
  endtask

  task automatic stop_stream();
    @(posedge clk);
    stream_on = 1'b0;
  endtask

  task automatic wait_items(input int count);
    while (items < count)
      @(posedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Setup
  // -------------------------------------------------------------------------

  task automatic check_id();
    logic [31:0] id;
    read_okay(ID_ADDRESS, id, "ID");
    if (id < ID_BASE || id > ID_FLAGGED)
      fail($sformatf("ID %08h is not a revision of this block", id));
    if (id == ID_FLAGGED)
      ignored_bits = FLAGGED;
    if (id != ID_BASE)
      read_expect(RFI_CONTROL_ADDRESS, 32'h0, "blanking disabled after reset");
    $display("ID %08h, STATUS compared under mask %08h", id, ~ignored_bits);
  endtask

  task automatic load_memories();
    for (int word = 0; word < 512; word++) begin
      write_okay(WINDOW_BASE + 14'(8 * word), WINDOW_WORD[31:0], "window");
      write_okay(WINDOW_BASE + 14'(8 * word + 4), WINDOW_WORD[63:32], "window");
      write_okay(CALIBRATION_BASE + 14'(8 * word), CALIBRATION_WORD[31:0], "calibration");
      write_okay(CALIBRATION_BASE + 14'(8 * word + 4), CALIBRATION_WORD[63:32], "calibration");
    end
    for (int word = 0; word < 512; word += 37) begin
      read_expect(WINDOW_BASE + 14'(8 * word), WINDOW_WORD[31:0], "window readback");
      read_expect(WINDOW_BASE + 14'(8 * word + 4), WINDOW_WORD[63:32], "window readback");
      read_expect(CALIBRATION_BASE + 14'(8 * word), CALIBRATION_WORD[31:0], "calibration readback");
      read_expect(CALIBRATION_BASE + 14'(8 * word + 4), CALIBRATION_WORD[63:32], "calibration readback");
    end
  endtask

  task automatic configure(input logic [31:0] length, input logic [31:0] shift);
    write_okay(LENGTH_ADDRESS, length, "LENGTH");
    write_okay(SHIFT_ADDRESS, shift, "SHIFT");
    read_expect(LENGTH_ADDRESS, length, "LENGTH");
    read_expect(SHIFT_ADDRESS, shift, "SHIFT");
  endtask

  // -------------------------------------------------------------------------
  // Spectra count across ABORT
  // -------------------------------------------------------------------------

  task automatic test_count();
    logic [31:0]     status;
    logic [31:0]     running_five;
    logic [31:0]     stopped_five;
    longint unsigned deadline;

    running_five = {1'b0, 15'd5, 16'h0} | RUNNING | ACQUIRED | INTEGRATING;
    stopped_five = {1'b0, 15'd5, 16'h0};
    configure(32'd6, 32'h1FF);

    control(START, "START");
    expect_status(RUNNING, "after START");
    start_stream();

    // Count 5 is reached in the last spectrum of integration 0
    deadline = cycle + 16 * FRAME;
    do begin
      read_status(status, "waiting for count 5");
      if (cycle > deadline)
        fail($sformatf("STATUS never read %08h (last %08h)", running_five, status));
    end while (status !== running_five);
    $display("count: STATUS %08h at item %0d", status, items);

    // Samples halted, then ABORT
    @(posedge clk);
    stream_hold = 1'b1;
    expect_status(running_five, "samples halted at count 5");
    control(ABORT, "ABORT at count 5");
    expect_status(stopped_five, "after ABORT at count 5");
    repeat (FRAME) @(posedge clk);
    expect_status(stopped_five, "stopped for a frame after ABORT");

    // Nothing but START clears the count
    @(posedge clk);
    stream_hold = 1'b0;
    repeat (2 * FRAME) @(posedge clk);
    expect_status(stopped_five, "samples while stopped");
    control(STOP, "STOP while stopped");
    control(ABORT, "ABORT while stopped");
    expect_status(stopped_five, "STOP and ABORT while stopped");
    @(posedge clk);
    stream_hold = 1'b1;
    control(START, "second START");
    expect_status(RUNNING, "second START clears the count");
    control(ABORT, "ABORT while acquiring");
    expect_status(32'h0, "ABORT while acquiring");
    stop_stream();
  endtask

  // -------------------------------------------------------------------------
  // Overflow bits across ABORT and an immediate START
  // -------------------------------------------------------------------------

  int overflow_runs = 0;
  int clean_runs    = 0;

  // A saturating run is aborted offset items into frame 3, and START follows
  // delay aclk cycles after the ABORT's response. Only zeros enter from the
  // ABORT onwards, so the new run has nothing that can saturate.
  task automatic overflow_run(input int offset, input int delay);
    logic [31:0] status;
    logic [1:0]  response;
    string       what;
    what = $sformatf("offset %0d delay %0d", offset, delay);

    control(START, {what, ": first START"});
    expect_status(RUNNING, {what, ": first START"});
    start_stream();

    // Saturation is reported within a frame and a few items
    wait_items(3 * FRAME - 64);
    read_status(status, {what, ": saturating run"});
    if ((status & ~OVERFLOWS) !== (RUNNING | ACQUIRED) || (status & OVERFLOWS) == 0)
      error($sformatf("%s: STATUS %08h late in frame 2, expected 05 with an overflow bit", what, status));

    wait_items(3 * FRAME + offset);
    stream_zero = 1'b1;
    control(ABORT, {what, ": ABORT"});
    repeat (delay) early_point();
    bus_write(CONTROL_ADDRESS, START, response);
    if (response !== OKAY)
      error($sformatf("%s: START after ABORT answered %b, expected OKAY", what, response));

    // Acquisition at the sync that opens frame 4 of the stream
    wait_items(8 * FRAME);
    read_status(status, {what, ": zero run"});
    overflow_runs++;
    if (status === (RUNNING | ACQUIRED))
      clean_runs++;
    else
      error($sformatf("%s: STATUS %08h after four zero frames, expected %08h", what, status, RUNNING | ACQUIRED));

    // Sticky bits stay as they were once the block stops
    control(ABORT, {what, ": closing ABORT"});
    stop_stream();
    expect_status(status & OVERFLOWS, {what, ": stopped"});
  endtask

  // Seeds 1 to 3 each take every third pair of offset and delay
  task automatic test_overflow(input int seed);
    configure(32'd1, 32'h0);
    for (int pair = (seed - 1) % SWEEP_PARTS; pair < OFFSETS * DELAYS; pair += SWEEP_PARTS)
      overflow_run(pair / DELAYS, pair % DELAYS);
    $display("overflow: %0d of %0d restarted runs clear", clean_runs, overflow_runs);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "count";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (seed < 1)
      fail($sformatf("seed %0d, expected 1 or more", seed));
    void'($urandom(seed));
    bus_idle();

    wait (period_set);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    check_id();
    expect_status(32'h0, "after reset");
    load_memories();

    case (test)
      "count":
        test_count();
      "overflow":
        test_overflow(seed);
      default:
        fail($sformatf("no test named %s", test));
    endcase

    repeat (16) @(posedge clk);
    if (errors > 0)
      report_failure($sformatf("%0d errors, the first: %s", errors, first_error));
    else if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
