// ---------------------------------------------------------------------------
// spol_ctrl.sv    Integration control, status and register file
// ---------------------------------------------------------------------------

module spol_ctrl
  import spol_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    request_toggle,
  input  logic                    request_write,
  input  logic [ADDRESS_BITS-1:2] request_address,
  input  logic [31:0]             request_wdata,
  input  logic [3:0]              request_strobe,
  output logic                    response_toggle,
  output logic                    response_error,
  output logic [31:0]             response_rdata,

  input  logic                    acquisition,
  input  logic                    sync_error,
  input  logic                    overflow_x,
  input  logic                    overflow_y,
  input  logic                    spectrum_start,
  input  logic                    spectrum_end,
  input  logic                    drain_done,

  output logic                    capture,
  output logic                    flush,
  output logic [8:0]              shift,
  output logic                    plane_touch,
  output logic                    plane_first,
  output logic                    plane_drain,
  output logic                    plane_integrate,

  output logic                    config_mode,
  output logic                    window_access_valid,
  output logic                    calibration_access_valid,
  output logic                    access_write,
  output logic [8:0]              access_word,
  output logic                    access_high,
  output logic [31:0]             access_wdata,
  output logic [3:0]              access_strobe,
  input  logic [31:0]             window_rdata,
  input  logic [31:0]             calibration_rdata
);

  localparam int WORD_BITS = ADDRESS_BITS - 2;
  localparam logic [WORD_BITS-1:0] CONTROL_WORD   = REG_CONTROL[ADDRESS_BITS-1:2];
  localparam logic [WORD_BITS-1:0] STATUS_WORD    = REG_STATUS[ADDRESS_BITS-1:2];
  localparam logic [WORD_BITS-1:0] LENGTH_WORD    = REG_LENGTH[ADDRESS_BITS-1:2];
  localparam logic [WORD_BITS-1:0] SHIFT_WORD     = REG_SHIFT[ADDRESS_BITS-1:2];
  localparam logic [WORD_BITS-1:0] ID_WORD        = REG_ID[ADDRESS_BITS-1:2];
  localparam logic [LENGTH_BITS-1:0] LENGTH_LIMIT = LENGTH_BITS'(LENGTH_MAX);

  typedef enum logic [1:0] {
    STOPPED,
    ACQUIRE,
    RUN,
    DRAIN
  } run_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ACCESS,
    ENGINE_READ_WAIT,
    ENGINE_READ_DONE
  } engine_state_t;

  run_state_t             state;
  engine_state_t          engine;
  logic                   request_seen;
  logic                   pending;

  logic [LENGTH_BITS-1:0] length;
  logic                   integrating;
  logic                   stop_pending;
  logic [1:0]             prefix_count;
  logic [COUNT_BITS-1:0]  spectra_count;
  logic                   sync_error_flag;
  logic                   overflow_x_flag;
  logic                   overflow_y_flag;
  logic                   access_window;

  // Request decode
  logic                   select_memory;
  logic                   select_window;
  logic                   select_control;
  logic                   select_status;
  logic                   select_length;
  logic                   select_shift;
  logic                   select_id;
  logic                   stopped;
  logic [LENGTH_BITS-1:0] merged_length;
  logic [8:0]             merged_shift;
  logic                   length_in_range;
  logic                   command;
  logic                   command_abort;
  logic                   command_stop;
  logic                   command_start;
  logic                   stop_now;
  logic                   halt_now;
  logic                   start_now;
  logic [31:0]            status_word;
  logic [31:0]            read_word;
  logic                   request_error;
  logic                   integration_end;
  logic                   acquired;
  logic                   memory_load;

  assign pending = (engine == ENGINE_IDLE) & (request_toggle != request_seen);
  assign stopped = (state == STOPPED);

  assign select_window  = (request_address[ADDRESS_BITS-1:12] == WINDOW_BASE[ADDRESS_BITS-1:12]);
  assign select_memory  = select_window | (request_address[ADDRESS_BITS-1:12] == CALIBRATION_BASE[ADDRESS_BITS-1:12]);
  assign select_control = (request_address == CONTROL_WORD);
  assign select_status  = (request_address == STATUS_WORD);
  assign select_length  = (request_address == LENGTH_WORD);
  assign select_shift   = (request_address == SHIFT_WORD);
  assign select_id      = (request_address == ID_WORD);

  // Byte lanes with strobe 0 keep the register value
  assign merged_length[7:0]  = request_strobe[0] ? request_wdata[7:0] : length[7:0];
  assign merged_length[14:8] = request_strobe[1] ? request_wdata[14:8] : length[14:8];
  assign merged_shift[7:0]   = request_strobe[0] ? request_wdata[7:0] : shift[7:0];
  assign merged_shift[8]     = request_strobe[1] ? request_wdata[8] : shift[8];
  assign length_in_range     = (merged_length != '0) & (merged_length <= LENGTH_LIMIT);

  // Commands: abort over stop over start
  assign command       = pending & request_write & select_control & request_strobe[0];
  assign command_abort = command & request_wdata[2];
  assign command_stop  = command & ~request_wdata[2] & request_wdata[1];
  assign command_start = command & ~request_wdata[2] & ~request_wdata[1] & request_wdata[0];

  assign stop_now  = command_stop & ((state == ACQUIRE) | ((state == RUN) & ~integrating));
  assign halt_now  = (command_abort & ~stopped) | stop_now;
  assign start_now = command_start & stopped;
  assign acquired  = (state == RUN) | (state == DRAIN);

  // Outcome of the request
  assign status_word = {1'b0, spectra_count, 9'h000, integrating, overflow_y_flag, overflow_x_flag,
                        sync_error_flag, acquired, (state == DRAIN),
                        (state == ACQUIRE) | (state == RUN)};

  always_comb begin
    read_word     = '0;
    request_error = 1'b0;
    if (select_memory) begin
      request_error = ~stopped;
    end else if (select_control) begin
      request_error = command_start & ~stopped;
    end else if (select_status) begin
      read_word     = status_word;
      request_error = request_write;
    end else if (select_length) begin
      read_word     = 32'(length);
      request_error = request_write & (~stopped | ~length_in_range);
    end else if (select_shift) begin
      read_word     = 32'(shift);
      request_error = request_write & ~stopped;
    end else if (select_id) begin
      read_word     = ID_VALUE;
      request_error = request_write;
    end else begin
      request_error = 1'b1;
    end
  end

  // Request engine and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine                   <= ENGINE_IDLE;
      request_seen             <= 1'b0;
      response_toggle          <= 1'b0;
      response_error           <= 1'b0;
      response_rdata           <= '0;
      window_access_valid      <= 1'b0;
      calibration_access_valid <= 1'b0;
      access_window            <= 1'b0;
      access_write             <= 1'b0;
    end else begin
      window_access_valid      <= 1'b0;
      calibration_access_valid <= 1'b0;
      case (engine)
        ENGINE_IDLE: begin
          if (pending) begin
            request_seen <= request_toggle;
            if (select_memory && stopped) begin
              window_access_valid      <= select_window;
              calibration_access_valid <= ~select_window;
              access_window            <= select_window;
              access_write             <= request_write;
              engine                   <= ENGINE_ACCESS;
            end else begin
              response_error  <= request_error;
              response_rdata  <= request_write ? 32'h0 : read_word;
              response_toggle <= ~response_toggle;
            end
          end
        end

        ENGINE_ACCESS: begin
          if (access_write) begin
            response_error  <= 1'b0;
            response_rdata  <= '0;
            response_toggle <= ~response_toggle;
            engine          <= ENGINE_IDLE;
          end else begin
            engine <= ENGINE_READ_WAIT;
          end
        end

        ENGINE_READ_WAIT: begin
          engine <= ENGINE_READ_DONE;
        end

        ENGINE_READ_DONE: begin
          response_error  <= 1'b0;
          response_rdata  <= access_window ? window_rdata : calibration_rdata;
          response_toggle <= ~response_toggle;
          engine          <= ENGINE_IDLE;
        end

        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Memory address, data and mask. A reset that cleared them while a write
  // is at the macro pins could write another word, so they have no reset and
  // a reset drops only the access valids and the write enable.
  assign memory_load = pending & select_memory & stopped;

  always_ff @(posedge clk) begin
    if (memory_load) begin
      access_word   <= request_address[11:3];
      access_high   <= request_address[2];
      access_wdata  <= request_wdata;
      access_strobe <= request_strobe;
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= LENGTH_BITS'(1);
      shift  <= SHIFT_RESET;
    end else if (pending && request_write && stopped) begin
      if (select_length && length_in_range) begin
        length <= merged_length;
      end
      if (select_shift) begin
        shift <= merged_shift;
      end
    end
  end

  // Run state and spectrum plan for the planes
  assign integration_end = spectrum_end & plane_integrate & (spectra_count + 1'b1 == length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STOPPED;
      flush           <= 1'b0;
      integrating     <= 1'b0;
      stop_pending    <= 1'b0;
      prefix_count    <= 2'd0;
      spectra_count   <= '0;
      plane_touch     <= 1'b0;
      plane_first     <= 1'b0;
      plane_drain     <= 1'b0;
      plane_integrate <= 1'b0;
    end else begin
      flush <= halt_now;
      if (halt_now) begin
        state           <= STOPPED;
        integrating     <= 1'b0;
        stop_pending    <= 1'b0;
        plane_touch     <= 1'b0;
        plane_first     <= 1'b0;
        plane_drain     <= 1'b0;
        plane_integrate <= 1'b0;
      end else if (start_now) begin
        state         <= ACQUIRE;
        prefix_count  <= 2'd0;
        spectra_count <= '0;
      end else begin
        if (command_stop && state == RUN) begin
          stop_pending <= 1'b1;
        end

        if (acquisition && state == ACQUIRE) begin
          state <= RUN;
        end

        if (spectrum_start && plane_touch) begin
          integrating <= 1'b1;
        end

        if (spectrum_end && (state == RUN || state == DRAIN)) begin
          if (!plane_touch) begin
            if (state == RUN) begin
              prefix_count <= prefix_count + 1'b1;
              if (prefix_count == 2'd2) begin
                plane_touch     <= 1'b1;
                plane_first     <= 1'b1;
                plane_drain     <= 1'b0;
                plane_integrate <= 1'b1;
              end
            end
          end else if (plane_integrate) begin
            if (integration_end) begin
              spectra_count <= '0;
              plane_first   <= 1'b1;
              plane_drain   <= 1'b1;
              if (stop_pending || command_stop) begin
                state           <= DRAIN;
                plane_first     <= 1'b0;
                plane_integrate <= 1'b0;
              end
            end else begin
              spectra_count <= spectra_count + 1'b1;
              plane_first   <= 1'b0;
              plane_drain   <= 1'b0;
            end
          end else begin
            plane_touch <= 1'b0;
            plane_drain <= 1'b0;
          end
        end

        if (drain_done && state == DRAIN) begin
          state        <= STOPPED;
          integrating  <= 1'b0;
          stop_pending <= 1'b0;
        end
      end
    end
  end

  // Sticky status bits. An item in the FFT at ABORT can carry a saturation
  // report out after an immediate START, in ACQUIRE, so the overflow bits
  // are set only once the run has acquired.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_error_flag <= 1'b0;
      overflow_x_flag <= 1'b0;
      overflow_y_flag <= 1'b0;
    end else if (start_now) begin
      sync_error_flag <= 1'b0;
      overflow_x_flag <= 1'b0;
      overflow_y_flag <= 1'b0;
    end else begin
      if (!stopped) begin
        sync_error_flag <= sync_error_flag | sync_error;
      end
      if (acquired) begin
        overflow_x_flag <= overflow_x_flag | overflow_x;
        overflow_y_flag <= overflow_y_flag | overflow_y;
      end
    end
  end

  assign capture     = ~stopped;
  assign config_mode = stopped;

endmodule
