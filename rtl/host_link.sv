// ============================================================================
// host_link.sv
// Request parser, registers, replies and reports
// ============================================================================

module host_link #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Host link
  input  logic [31:0]                  host_in_data,
  input  logic                         host_in_valid,
  output logic                         host_in_ready,
  output logic [31:0]                  host_out_data,
  output logic                         host_out_valid,
  input  logic                         host_out_ready,

  // Configuration
  output logic                         run,
  output logic                         track_enable,
  output logic                         step_enable,
  output logic                         ref_mode,
  output logic [27:0]                  nco_freq,
  output logic [3:0]                   sf_log2,
  output logic [2:0]                   window_k,
  output logic [2:0]                   threshold,
  output logic [1:0]                   filter_kf,
  output logic [3:0]                   weight_shift,

  // Assignment
  output logic [NUM_FINGERS-1:0]       assign_valid,
  output logic [NUM_FINGERS-1:0]       release_valid,
  output logic [NUM_FINGERS-1:0]       assign_wake,
  output logic [11:0]                  assign_pointer,
  output logic [17:0]                  assign_x_state,
  output logic [17:0]                  assign_y_state,
  output logic [17:0]                  assign_x_frame,
  output logic [15:0]                  assign_frame_chip,
  output logic [15:0]                  assign_symbol,
  output logic [8:0]                   assign_ovsf,

  // Status
  input  logic [8:0]                   write_chip,
  input  logic [9:0]                   fresh_count,
  input  logic [15:0]                  sample_drops,
  input  logic [NUM_FINGERS-1:0]       finger_assigned,
  input  logic [NUM_FINGERS-1:0]       finger_estimate_valid,
  input  logic [NUM_FINGERS-1:0]       finger_rebase_pending,
  input  logic [NUM_FINGERS-1:0]       finger_out_of_lock,
  input  logic [NUM_FINGERS-1:0][11:0] finger_pointer,
  input  logic [NUM_FINGERS-1:0][15:0] finger_chips,
  input  logic [NUM_FINGERS-1:0][15:0] finger_strength,
  input  logic [NUM_FINGERS-1:0][15:0] finger_symbol,
  input  logic [NUM_FINGERS-1:0][24:0] finger_progress,
  input  logic [4:0]                   reference_finger,
  input  logic                         reference_valid,
  input  logic [15:0]                  step_count,

  // Events
  input  logic                         timeline_break,
  input  logic                         range_report_valid,
  input  logic [4:0]                   range_report_finger,
  input  logic [11:0]                  range_report_pointer,
  input  logic                         drop_valid,
  input  logic [4:0]                   drop_finger,
  input  logic                         flush_valid,
  input  logic [15:0]                  flush_count,
  input  logic                         symbol_delivered
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int GROUPS = (NUM_FINGERS + 3) / 4;
  localparam int REGION = 512 / GROUPS;
  localparam logic [15:0] FINGER_LAST = 16'(32'h0100 + 4 * NUM_FINGERS - 1);
  localparam int REPLY_DEPTH = 4;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_PING = 4'd3;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] BAD_OPCODE = 8'd1;
  localparam logic [7:0] BAD_COUNT = 8'd2;
  localparam logic [7:0] BAD_ADDRESS = 8'd3;
  localparam logic [7:0] RANGE = 8'd4;
  localparam logic [7:0] BUSY = 8'd5;
  localparam logic [7:0] SPREAD = 8'd6;
  localparam logic [7:0] BAD_VALUE = 8'd7;

  // Register file indices
  localparam int REG_CTRL = 0;
  localparam int REG_NCO_FREQ = 1;
  localparam int REG_DPCH = 2;
  localparam int REG_TRACK_CFG = 3;
  localparam int REG_WEIGHT_CFG = 4;
  localparam int REG_REPORT_EN = 5;
  localparam int REG_PTR = 6;
  localparam int REG_X_STATE = 7;
  localparam int REG_Y_STATE = 8;
  localparam int REG_X_FRAME = 9;
  localparam int REG_FRAME_CHIP = 10;
  localparam int REG_SYMBOL = 11;
  localparam int REG_OVSF = 12;
  localparam int REG_COUNT = 13;

  localparam logic [31:0] ID_VALUE = 32'h4C520100 + 32'(NUM_FINGERS);

  // --------------------------------------------------------------------------
  // Request parser
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    HEADER,
    DECODE,
    DATA,
    CMD,
    REPLY,
    READ_CHECK,
    READ
  } phase_t;

  typedef enum logic [3:0] {
    CMD_DECODE,
    CMD_CHECK,
    CMD_RANGE,
    CMD_EVAL,
    CMD_SPREAD,
    CMD_DECIDE,
    CMD_TAIL,
    CMD_DONE
  } cmd_step_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        ready_q;
  logic        take;

  // Taken word
  logic        word_valid;
  logic        word_is_data;
  logic [31:0] word;
  logic [15:0] word_address;
  logic        word_discard;
  logic [8:0]  word_chip;

  // Request context
  logic [3:0]  request_tag;
  logic [7:0]  request_count;
  logic [15:0] request_address;
  logic [7:0]  words_left;
  logic [15:0] cursor;
  logic        discard;
  logic        next_is_cmd;
  logic        next_is_last;
  logic [7:0]  status;
  logic [7:0]  word_status;

  // Reply queue
  logic [REPLY_DEPTH-1:0][32:0] reply_entry;
  logic [1:0]  reply_read_pointer;
  logic [1:0]  reply_write_pointer;
  logic [2:0]  reply_count;
  logic        reply_push;
  logic [32:0] reply_push_word;
  logic        reply_pop;
  logic [2:0]  reply_count_next;

  // Command sequence
  cmd_step_t   cmd_step;
  logic        cmd_done;
  logic [7:0]  cmd_status;

  // Read pipeline
  logic        read_issue;
  logic [15:0] read_cursor;
  logic [7:0]  read_left;
  logic [1:0]  read_in_flight;
  logic        read_push;
  logic [31:0] read_push_word;
  logic        read_push_last;

  assign host_in_ready = ready_q;
  assign take = host_in_valid & ready_q;

  // Word register: no logic between the port and these flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= host_in_data;
    word_is_data <= phase == DATA;
    word_address <= cursor;
    word_discard <= discard;
    word_chip <= write_chip;
  end

  // Header fields
  logic [3:0]  header_opcode;
  logic [3:0]  header_tag;
  logic [7:0]  header_count;
  logic [15:0] header_address;
  logic        header_count_bad;

  assign header_opcode = word[31:28];
  assign header_tag = word[27:24];
  assign header_count = word[23:16];
  assign header_address = word[15:0];
  assign header_count_bad = (header_count == 8'd0) | (header_count > 8'd16);

  // Read range check: the range lies inside one mapped block
  logic [16:0] read_last;
  logic        read_mapped;

  assign read_last = {1'b0, request_address} + {9'd0, request_count} - 17'd1;

  always_comb begin
    read_mapped = 1'b0;
    if (read_last <= 17'h00006) begin
      read_mapped = 1'b1;
    end
    if (request_address >= 16'h0010 && read_last <= 17'h00017) begin
      read_mapped = 1'b1;
    end
    if (request_address >= 16'h0020 && read_last <= 17'h00029) begin
      read_mapped = 1'b1;
    end
    if (request_address >= 16'h0100 && read_last <= {1'b0, FINGER_LAST}) begin
      read_mapped = 1'b1;
    end
  end

  // Phase
  always_comb begin
    phase_next = phase;
    reply_push = 1'b0;
    reply_push_word = '0;
    case (phase)
      HEADER: begin
        if (take) begin
          phase_next = DECODE;
        end
      end
      DECODE: begin
        case (header_opcode)
          OP_WRITE: begin
            if (header_count == 8'd0) begin
              reply_push = 1'b1;
              reply_push_word = {1'b1, OP_WRITE + 4'd8, header_tag, BAD_COUNT, header_address};
              phase_next = HEADER;
            end else begin
              phase_next = DATA;
            end
          end
          OP_READ: begin
            if (header_count_bad) begin
              reply_push = 1'b1;
              reply_push_word = {1'b1, OP_READ + 4'd8, header_tag, BAD_COUNT, header_address};
              phase_next = HEADER;
            end else begin
              phase_next = READ_CHECK;
            end
          end
          OP_PING: begin
            reply_push = 1'b1;
            reply_push_word = {1'b1, OP_PING + 4'd8, header_tag, OK, ID_VALUE[31:16]};
            phase_next = HEADER;
          end
          default: begin
            reply_push = 1'b1;
            reply_push_word = {1'b1, 4'd15, header_tag, BAD_OPCODE, header_address};
            phase_next = HEADER;
          end
        endcase
      end
      DATA: begin
        if (take && next_is_cmd) begin
          phase_next = CMD;
        end else if (take && next_is_last) begin
          phase_next = REPLY;
        end
      end
      CMD: begin
        if (cmd_done) begin
          phase_next = (words_left == 8'd0) ? REPLY : DATA;
        end
      end
      REPLY: begin
        if (!word_valid && reply_count < 3'(REPLY_DEPTH)) begin
          reply_push = 1'b1;
          reply_push_word = {1'b1, OP_WRITE + 4'd8, request_tag, status, request_address};
          phase_next = HEADER;
        end
      end
      READ_CHECK: begin
        if (reply_count < 3'(REPLY_DEPTH)) begin
          reply_push = 1'b1;
          reply_push_word = {~read_mapped, OP_READ + 4'd8, request_tag, read_mapped ? OK : BAD_ADDRESS, request_address};
          phase_next = read_mapped ? READ : HEADER;
        end
      end
      READ: begin
        if (read_left == 8'd0 && read_in_flight == 2'd0 && !read_push) begin
          phase_next = HEADER;
        end
      end
      default: begin
        phase_next = HEADER;
      end
    endcase
    if (read_push) begin
      reply_push = 1'b1;
      reply_push_word = {read_push_last, read_push_word};
    end
  end

  assign reply_count_next = reply_count + 3'(reply_push) - 3'(reply_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= HEADER;
      ready_q <= 1'b0;
    end else begin
      phase <= phase_next;
      ready_q <= (phase_next == DATA) | ((phase_next == HEADER) & (reply_count_next < 3'(REPLY_DEPTH)));
    end
  end

  // Request context
  logic request_load;
  logic request_clock;
  logic cursor_load;
  logic cursor_clock;

  assign request_load = phase == DECODE;
  assign cursor_load = (phase == DECODE) | (take & (phase == DATA));

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  clock_gate u_cursor_gate (
    .clk         (clk),
    .enable      (cursor_load),
    .test_enable (scan_en),
    .gated_clk   (cursor_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_tag <= '0;
      request_count <= '0;
      request_address <= '0;
      discard <= 1'b0;
    end else begin
      request_tag <= header_tag;
      request_count <= header_count;
      request_address <= header_address;
      discard <= header_count > 8'd16;
    end
  end

  always_ff @(posedge cursor_clock or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      cursor <= '0;
      next_is_cmd <= 1'b0;
      next_is_last <= 1'b0;
    end else if (phase == DECODE) begin
      words_left <= header_count;
      cursor <= header_address;
      next_is_cmd <= (header_address == 16'h0010) & (header_count <= 8'd16);
      next_is_last <= header_count == 8'd1;
    end else begin
      words_left <= words_left - 8'd1;
      cursor <= cursor + 16'd1;
      next_is_cmd <= (cursor == 16'h000f) & ~discard;
      next_is_last <= words_left == 8'd2;
    end
  end

  // Status loads in most cycles and stays on the unit clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= OK;
    end else if (phase == DECODE) begin
      status <= (header_count > 8'd16) ? BAD_COUNT : OK;
    end else if (status == OK) begin
      status <= word_status;
    end
  end

  // --------------------------------------------------------------------------
  // Data words: checks and register writes
  // --------------------------------------------------------------------------

  logic [REG_COUNT-1:0]   write_select;
  logic [REG_COUNT-1:0]   write_select_q;
  logic [27:0]            write_value_q;
  logic                   any_assigned;

  assign any_assigned = |finger_assigned;

  always_comb begin
    word_status = OK;
    write_select = '0;
    if (word_valid && word_is_data && !word_discard) begin
      case (word_address)
        16'h0001: begin
          write_select[REG_CTRL] = 1'b1;
        end
        16'h0002: begin
          if (word[27:0] >= 28'h7800000 && word[27:0] <= 28'h87FFFFF) begin
            write_select[REG_NCO_FREQ] = 1'b1;
          end else begin
            word_status = BAD_VALUE;
          end
        end
        16'h0003: begin
          if (any_assigned) begin
            word_status = BUSY;
          end else if (word[3:0] >= 4'd2 && word[3:0] <= 4'd9) begin
            write_select[REG_DPCH] = 1'b1;
          end else begin
            word_status = BAD_VALUE;
          end
        end
        16'h0004: begin
          if (word[2:0] <= 3'd4) begin
            write_select[REG_TRACK_CFG] = 1'b1;
          end else begin
            word_status = BAD_VALUE;
          end
        end
        16'h0005: begin
          write_select[REG_WEIGHT_CFG] = 1'b1;
        end
        16'h0006: begin
          write_select[REG_REPORT_EN] = 1'b1;
        end
        16'h0010: begin
        end
        16'h0011: begin
          write_select[REG_PTR] = 1'b1;
        end
        16'h0012: begin
          write_select[REG_X_STATE] = 1'b1;
        end
        16'h0013: begin
          write_select[REG_Y_STATE] = 1'b1;
        end
        16'h0014: begin
          write_select[REG_X_FRAME] = 1'b1;
        end
        16'h0015: begin
          write_select[REG_FRAME_CHIP] = 1'b1;
        end
        16'h0016: begin
          write_select[REG_SYMBOL] = 1'b1;
        end
        16'h0017: begin
          write_select[REG_OVSF] = 1'b1;
        end
        default: begin
          word_status = BAD_ADDRESS;
        end
      endcase
    end
    // The command word's status is known only when its sequence ends
    if (phase == CMD) begin
      word_status = cmd_done ? cmd_status : OK;
    end
  end

  // Write strobes one cycle ahead of the gated clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= '0;
    end else begin
      write_select_q <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    if (write_select != '0) begin
      write_value_q <= word[27:0];
    end
  end

  // --------------------------------------------------------------------------
  // Register file on enable-gated clocks
  // --------------------------------------------------------------------------

  logic [REG_COUNT-1:0] register_clock;
  logic [REG_COUNT-1:0] register_enable;

  // A register loads only at its own write. Reset acts through the
  // registers' asynchronous clear and needs no clock edge, so the gates
  // carry no reset term.
  assign register_enable = write_select_q;

  for (genvar r = 0; r < REG_COUNT; r++) begin : g_register_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (register_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (register_clock[r])
    );
  end

  logic [3:0]  ctrl;
  logic [2:0]  track_window;
  logic [2:0]  track_threshold;
  logic [3:0]  report_enable;
  logic [11:0] staged_pointer;
  logic [17:0] staged_x_state;
  logic [17:0] staged_y_state;
  logic [17:0] staged_x_frame;
  logic [15:0] staged_frame_chip;
  logic [15:0] staged_symbol;
  logic [8:0]  staged_ovsf;

  always_ff @(posedge register_clock[REG_CTRL] or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 4'h0;
    end else begin
      ctrl <= write_value_q[3:0];
    end
  end

  always_ff @(posedge register_clock[REG_NCO_FREQ] or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= 28'h8000000;
    end else begin
      nco_freq <= write_value_q[27:0];
    end
  end

  always_ff @(posedge register_clock[REG_DPCH] or negedge rst_n) begin
    if (!rst_n) begin
      sf_log2 <= 4'd8;
    end else begin
      sf_log2 <= write_value_q[3:0];
    end
  end

  always_ff @(posedge register_clock[REG_TRACK_CFG] or negedge rst_n) begin
    if (!rst_n) begin
      track_window <= 3'd2;
      track_threshold <= 3'd3;
    end else begin
      track_window <= write_value_q[2:0];
      track_threshold <= write_value_q[6:4];
    end
  end

  always_ff @(posedge register_clock[REG_WEIGHT_CFG] or negedge rst_n) begin
    if (!rst_n) begin
      filter_kf <= 2'd1;
      weight_shift <= 4'd8;
    end else begin
      filter_kf <= write_value_q[1:0];
      weight_shift <= write_value_q[11:8];
    end
  end

  always_ff @(posedge register_clock[REG_REPORT_EN] or negedge rst_n) begin
    if (!rst_n) begin
      report_enable <= 4'hf;
    end else begin
      report_enable <= write_value_q[3:0];
    end
  end

  always_ff @(posedge register_clock[REG_PTR] or negedge rst_n) begin
    if (!rst_n) begin
      staged_pointer <= '0;
    end else begin
      staged_pointer <= write_value_q[11:0];
    end
  end

  always_ff @(posedge register_clock[REG_X_STATE] or negedge rst_n) begin
    if (!rst_n) begin
      staged_x_state <= '0;
    end else begin
      staged_x_state <= write_value_q[17:0];
    end
  end

  always_ff @(posedge register_clock[REG_Y_STATE] or negedge rst_n) begin
    if (!rst_n) begin
      staged_y_state <= '0;
    end else begin
      staged_y_state <= write_value_q[17:0];
    end
  end

  always_ff @(posedge register_clock[REG_X_FRAME] or negedge rst_n) begin
    if (!rst_n) begin
      staged_x_frame <= '0;
    end else begin
      staged_x_frame <= write_value_q[17:0];
    end
  end

  always_ff @(posedge register_clock[REG_FRAME_CHIP] or negedge rst_n) begin
    if (!rst_n) begin
      staged_frame_chip <= '0;
    end else begin
      staged_frame_chip <= write_value_q[15:0];
    end
  end

  always_ff @(posedge register_clock[REG_SYMBOL] or negedge rst_n) begin
    if (!rst_n) begin
      staged_symbol <= '0;
    end else begin
      staged_symbol <= write_value_q[15:0];
    end
  end

  always_ff @(posedge register_clock[REG_OVSF] or negedge rst_n) begin
    if (!rst_n) begin
      staged_ovsf <= '0;
    end else begin
      staged_ovsf <= write_value_q[8:0];
    end
  end

  assign run = ctrl[0];
  assign track_enable = ctrl[1];
  assign step_enable = ctrl[2];
  assign ref_mode = ctrl[3];
  assign window_k = track_window;
  assign threshold = track_threshold;
  assign assign_pointer = staged_pointer;
  assign assign_x_state = staged_x_state;
  assign assign_y_state = staged_y_state;
  assign assign_x_frame = staged_x_frame;
  assign assign_frame_chip = staged_frame_chip;
  assign assign_symbol = staged_symbol;
  assign assign_ovsf = staged_ovsf;

  // --------------------------------------------------------------------------
  // Command: assignment checks in order, then the strobe
  // --------------------------------------------------------------------------

  logic [4:0]  cmd_finger;
  logic [8:0]  cmd_chip;
  logic        check_busy;
  logic        check_range;
  logic [8:0]  check_delay;
  logic        check_value;
  logic [24:0] new_progress;
  logic [16:0] spread_limit;
  logic [4:0]  spread_index;
  logic        spread_select_valid;
  logic        spread_select_assigned;
  logic [24:0] spread_select_progress;
  logic        spread_difference_valid;
  logic        spread_difference_assigned;
  logic [24:0] spread_difference;
  logic [24:0] spread_wrapped;
  logic        spread_fail;

  // Progress wraps with the symbol index, at 2^16 * SF
  assign spread_wrapped = 25'($signed(spread_difference << (4'd9 - sf_log2)) >>> (4'd9 - sf_log2));
  logic [2:0]  tail_count;

  logic [8:0]  on_time_delay;
  logic        selected_assigned;
  logic [24:0] selected_progress;
  logic [8:0]  sf_mask;

  assign on_time_delay = cmd_chip - staged_pointer[11:3];
  assign sf_mask = 9'((10'd1 << sf_log2) - 10'd1);

  always_comb begin
    selected_assigned = 1'b0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (cmd_finger == 5'(f)) begin
        selected_assigned = finger_assigned[f];
      end
    end
  end

  always_comb begin
    selected_progress = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (spread_index == 5'(f)) begin
        selected_progress = finger_progress[f];
      end
    end
  end

  assign cmd_done = cmd_step == CMD_DONE;

  function automatic logic [NUM_FINGERS-1:0] finger_decode(input logic [4:0] finger);
    for (int f = 0; f < NUM_FINGERS; f++) begin
      finger_decode[f] = finger == 5'(f);
    end
  endfunction

  // Command group enables
  logic cmd_take;
  logic cmd_word_bad;
  logic command_load;
  logic command_clock;
  logic cmd_status_load;
  logic cmd_status_clock;
  logic wake_load;
  logic wake_clock;
  logic check_load;
  logic check_clock;
  logic spread_load;
  logic spread_clock;
  logic spread_select_load;
  logic spread_select_clock;

  assign cmd_take = (cmd_step == CMD_DECODE) && (phase == CMD) && word_valid;
  assign cmd_word_bad = word[1:0] == 2'd0 || word[1:0] == 2'd3 || word[12:8] >= 5'(NUM_FINGERS);
  assign command_load = cmd_take;
  assign cmd_status_load = cmd_take
                         || ((cmd_step == CMD_EVAL) && (check_busy || check_range || check_value))
                         || ((cmd_step == CMD_DECIDE) && spread_fail);
  assign wake_load = (cmd_take && !cmd_word_bad && word[1:0] != 2'd2) || (cmd_step >= CMD_DONE);
  assign check_load = cmd_step == CMD_CHECK;
  assign spread_load = cmd_step == CMD_SPREAD;
  assign spread_select_load = (cmd_step == CMD_SPREAD) && (spread_index < 5'(NUM_FINGERS));

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  clock_gate u_cmd_status_gate (
    .clk         (clk),
    .enable      (cmd_status_load),
    .test_enable (scan_en),
    .gated_clk   (cmd_status_clock)
  );

  clock_gate u_wake_gate (
    .clk         (clk),
    .enable      (wake_load),
    .test_enable (scan_en),
    .gated_clk   (wake_clock)
  );

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  clock_gate u_spread_gate (
    .clk         (clk),
    .enable      (spread_load),
    .test_enable (scan_en),
    .gated_clk   (spread_clock)
  );

  clock_gate u_spread_select_gate (
    .clk         (clk),
    .enable      (spread_select_load),
    .test_enable (scan_en),
    .gated_clk   (spread_select_clock)
  );

  // Sequence, strobes and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_step <= CMD_DECODE;
      assign_valid <= '0;
      release_valid <= '0;
      check_range <= 1'b0;
      spread_index <= '0;
      spread_fail <= 1'b0;
      tail_count <= '0;
    end else begin
      assign_valid <= '0;
      release_valid <= '0;
      case (cmd_step)
        CMD_DECODE: begin
          if (phase == CMD && word_valid) begin
            if (cmd_word_bad) begin
              cmd_step <= CMD_DONE;
            end else if (word[1:0] == 2'd2) begin
              release_valid <= finger_decode(word[12:8]);
              tail_count <= 3'd2;
              cmd_step <= CMD_TAIL;
            end else begin
              cmd_step <= CMD_CHECK;
            end
          end
        end
        CMD_CHECK: begin
          spread_index <= '0;
          spread_fail <= 1'b0;
          cmd_step <= CMD_RANGE;
        end
        CMD_RANGE: begin
          check_range <= check_delay < 9'd8 || check_delay > 9'd500;
          cmd_step <= CMD_EVAL;
        end
        CMD_EVAL: begin
          if (check_busy || check_range || check_value) begin
            cmd_step <= CMD_DONE;
          end else begin
            cmd_step <= CMD_SPREAD;
          end
        end
        CMD_SPREAD: begin
          if (spread_index < 5'(NUM_FINGERS)) begin
            spread_index <= spread_index + 5'd1;
          end
          if (spread_difference_valid && spread_difference_assigned) begin
            if ($signed(spread_wrapped) > $signed({8'd0, spread_limit}) || $signed(spread_wrapped) < -$signed({8'd0, spread_limit})) begin
              spread_fail <= 1'b1;
            end
          end
          if (spread_index == 5'(NUM_FINGERS) && !spread_select_valid && !spread_difference_valid) begin
            cmd_step <= CMD_DECIDE;
          end
        end
        CMD_DECIDE: begin
          if (spread_fail) begin
            cmd_step <= CMD_DONE;
          end else begin
            assign_valid <= finger_decode(cmd_finger);
            tail_count <= 3'd2;
            cmd_step <= CMD_TAIL;
          end
        end
        CMD_TAIL: begin
          // The finger's status outputs settle before the next word is taken
          if (tail_count == 3'd0) begin
            cmd_step <= CMD_DONE;
          end else begin
            tail_count <= tail_count - 3'd1;
          end
        end
        default: begin
          cmd_step <= CMD_DECODE;
        end
      endcase
    end
  end

  // Command word
  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      cmd_finger <= '0;
      cmd_chip <= '0;
    end else begin
      cmd_finger <= word[12:8];
      cmd_chip <= word_chip;
    end
  end

  // Command status
  always_ff @(posedge cmd_status_clock or negedge rst_n) begin
    if (!rst_n) begin
      cmd_status <= OK;
    end else if (cmd_step == CMD_DECODE) begin
      cmd_status <= cmd_word_bad ? BAD_VALUE : OK;
    end else if (cmd_step == CMD_EVAL) begin
      if (check_busy) begin
        cmd_status <= BUSY;
      end else if (check_range) begin
        cmd_status <= RANGE;
      end else begin
        cmd_status <= BAD_VALUE;
      end
    end else begin
      cmd_status <= SPREAD;
    end
  end

  // Wake strobes
  always_ff @(posedge wake_clock or negedge rst_n) begin
    if (!rst_n) begin
      assign_wake <= '0;
    end else if (cmd_step == CMD_DECODE) begin
      assign_wake <= finger_decode(word[12:8]);
    end else begin
      assign_wake <= '0;
    end
  end

  // Assignment checks
  always_ff @(posedge check_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_busy <= 1'b0;
      check_delay <= '0;
      check_value <= 1'b0;
      new_progress <= '0;
      spread_limit <= '0;
    end else begin
      check_busy <= selected_assigned;
      check_delay <= on_time_delay;
      check_value <= staged_frame_chip >= 16'd38400 || (staged_ovsf & ~sf_mask) != 9'd0;
      new_progress <= (25'(staged_symbol) << sf_log2) | 25'(staged_frame_chip[8:0] & sf_mask);
      spread_limit <= 17'(REGION - 6) << sf_log2;
    end
  end

  // One finger per cycle through select, subtract and compare
  always_ff @(posedge spread_clock or negedge rst_n) begin
    if (!rst_n) begin
      spread_select_valid <= 1'b0;
      spread_select_assigned <= 1'b0;
      spread_difference_valid <= 1'b0;
      spread_difference_assigned <= 1'b0;
      spread_difference <= '0;
    end else begin
      spread_select_valid <= spread_index < 5'(NUM_FINGERS);
      spread_select_assigned <= 1'b0;
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if (spread_index == 5'(f)) begin
          spread_select_assigned <= finger_assigned[f];
        end
      end
      spread_difference_valid <= spread_select_valid;
      spread_difference_assigned <= spread_select_assigned;
      spread_difference <= new_progress - spread_select_progress;
    end
  end

  always_ff @(posedge spread_select_clock or negedge rst_n) begin
    if (!rst_n) begin
      spread_select_progress <= '0;
    end else begin
      spread_select_progress <= selected_progress;
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic        stage1_valid;
  logic        stage1_last;
  logic        stage1_finger;
  logic [31:0] stage1_global;
  logic [31:0] stage1_field;
  logic        stage2_valid;
  logic        stage2_last;
  logic [31:0] stage2_word;

  // Counters
  logic [15:0] lost_count;
  logic [15:0] deskew_drops;
  logic [15:0] flushed;
  logic [15:0] symbols;
  logic [15:0] report_drops;

  assign read_issue = (phase == READ) && (read_left != 8'd0) && (reply_count + 3'(read_in_flight) < 3'(REPLY_DEPTH));

  logic read_load;
  logic read_clock;

  assign read_load = (phase == READ_CHECK) || read_issue;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_cursor <= '0;
      read_left <= '0;
    end else if (phase == READ_CHECK) begin
      read_cursor <= request_address;
      read_left <= read_mapped ? request_count : 8'd0;
    end else begin
      read_cursor <= read_cursor + 16'd1;
      read_left <= read_left - 8'd1;
    end
  end

  function automatic logic [31:0] global_word(input logic [15:0] address);
    case (address)
      16'h0000: global_word = ID_VALUE;
      16'h0001: global_word = {28'd0, ctrl};
      16'h0002: global_word = {4'd0, nco_freq};
      16'h0003: global_word = {28'd0, sf_log2};
      16'h0004: global_word = {25'd0, track_threshold, 1'b0, track_window};
      16'h0005: global_word = {20'd0, weight_shift, 6'd0, filter_kf};
      16'h0006: global_word = {28'd0, report_enable};
      16'h0011: global_word = {20'd0, staged_pointer};
      16'h0012: global_word = {14'd0, staged_x_state};
      16'h0013: global_word = {14'd0, staged_y_state};
      16'h0014: global_word = {14'd0, staged_x_frame};
      16'h0015: global_word = {16'd0, staged_frame_chip};
      16'h0016: global_word = {16'd0, staged_symbol};
      16'h0017: global_word = {23'd0, staged_ovsf};
      16'h0020: global_word = {6'd0, fresh_count, 7'd0, write_chip};
      16'h0021: global_word = 32'(finger_assigned);
      16'h0022: global_word = {16'd0, lost_count};
      16'h0023: global_word = {16'd0, sample_drops};
      16'h0024: global_word = {16'd0, deskew_drops};
      16'h0025: global_word = {16'd0, flushed};
      16'h0026: global_word = {16'd0, symbols};
      16'h0027: global_word = {16'd0, report_drops};
      16'h0028: global_word = {23'd0, reference_valid, 3'd0, reference_valid ? reference_finger : 5'd0};
      16'h0029: global_word = {16'd0, step_count};
      default: global_word = 32'd0;
    endcase
  endfunction

  logic [NUM_FINGERS-1:0][15:0] finger_field;
  logic [15:0]                  selected_field;

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      case (read_cursor[1:0])
        2'd0: finger_field[f] = {finger_out_of_lock[f], finger_rebase_pending[f], finger_estimate_valid[f], finger_assigned[f], finger_pointer[f]};
        2'd1: finger_field[f] = finger_chips[f];
        2'd2: finger_field[f] = finger_strength[f];
        default: finger_field[f] = finger_symbol[f];
      endcase
    end
    selected_field = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (read_cursor[6:2] == 5'(f)) begin
        selected_field = finger_field[f];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
    end
  end

  logic stage1_clock;
  logic stage2_clock;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_last <= read_left == 8'd1;
    stage1_finger <= read_cursor[8];
    stage1_global <= global_word(read_cursor);
    stage1_field <= {16'd0, selected_field};
  end

  always_ff @(posedge stage2_clock) begin
    stage2_last <= stage1_last;
    stage2_word <= stage1_finger ? stage1_field : stage1_global;
  end

  assign read_in_flight = 2'(stage1_valid) + 2'(stage2_valid);
  assign read_push = stage2_valid;
  assign read_push_word = stage2_word;
  assign read_push_last = stage2_last;

  // --------------------------------------------------------------------------
  // Reply queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_read_pointer <= '0;
      reply_write_pointer <= '0;
      reply_count <= '0;
    end else begin
      reply_count <= reply_count_next;
      if (reply_push) begin
        reply_write_pointer <= reply_write_pointer + 2'd1;
      end
      if (reply_pop) begin
        reply_read_pointer <= reply_read_pointer + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < REPLY_DEPTH; entry++) begin : g_reply_gate
    logic reply_load;
    logic reply_clock;

    assign reply_load = reply_push && (reply_write_pointer == 2'(entry));

    clock_gate u_reply_gate (
      .clk         (clk),
      .enable      (reply_load),
      .test_enable (scan_en),
      .gated_clk   (reply_clock)
    );

    always_ff @(posedge reply_clock) begin
      reply_entry[entry] <= reply_push_word;
    end
  end

  // --------------------------------------------------------------------------
  // Events, counters and the report queue
  // --------------------------------------------------------------------------

  logic        event_lost;
  logic        event_range;
  logic [4:0]  event_range_finger;
  logic [11:0] event_range_pointer;
  logic        event_drop;
  logic [4:0]  event_drop_finger;
  logic        event_flush;
  logic [15:0] event_flush_count;
  logic        event_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_lost <= 1'b0;
      event_range <= 1'b0;
      event_drop <= 1'b0;
      event_flush <= 1'b0;
      event_symbol <= 1'b0;
    end else begin
      event_lost <= timeline_break;
      event_range <= range_report_valid;
      event_drop <= drop_valid;
      event_flush <= flush_valid;
      event_symbol <= symbol_delivered;
    end
  end

  // Event fields
  logic range_clock;
  logic flush_clock;

  clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_report_valid),
    .test_enable (scan_en),
    .gated_clk   (range_clock)
  );

  clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_valid),
    .test_enable (scan_en),
    .gated_clk   (flush_clock)
  );

  always_ff @(posedge range_clock) begin
    event_range_finger <= range_report_finger;
    event_range_pointer <= range_report_pointer;
  end

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      event_drop_finger <= drop_finger;
    end
  end

  always_ff @(posedge flush_clock) begin
    event_flush_count <= flush_count;
  end

  logic [15:0] lost_count_next;
  logic [15:0] deskew_drops_next;

  assign lost_count_next = lost_count + 16'd1;
  assign deskew_drops_next = deskew_drops + 16'd1;

  // Report candidates in a fixed order: LOST, RANGE, DROP, FLUSH
  logic [3:0]       report_candidate;
  logic [3:0][27:0] report_candidate_entry;

  assign report_candidate[0] = event_lost & report_enable[0];
  assign report_candidate[1] = event_range & report_enable[1];
  assign report_candidate[2] = event_drop & report_enable[2];
  assign report_candidate[3] = event_flush & report_enable[3];
  assign report_candidate_entry[0] = {4'd1, 8'hff, lost_count_next};
  assign report_candidate_entry[1] = {4'd2, 3'd0, event_range_finger, 4'd0, event_range_pointer};
  assign report_candidate_entry[2] = {4'd3, 3'd0, event_drop_finger, deskew_drops_next};
  assign report_candidate_entry[3] = {4'd4, 8'hff, event_flush_count};

  logic [7:0][27:0] report_entry;
  logic [2:0]       report_read_pointer;
  logic [2:0]       report_write_pointer;
  logic [3:0]       report_count;
  logic             report_pop;
  logic [3:0]       report_free;
  logic [3:0][2:0]  report_rank;
  logic [3:0]       report_accept;
  logic [2:0]       report_accepted;
  logic [2:0]       report_rejected;
  logic             report_on_port;
  logic             in_reply;
  logic             load;

  // A report that finds the queue full is dropped and counted. A report
  // waiting on host_out still holds its place in the queue.
  assign report_free = 4'd8 - report_count - 4'(report_on_port);
  assign report_rank[0] = 3'd0;
  assign report_rank[1] = 3'(report_candidate[0]);
  assign report_rank[2] = 3'(report_candidate[0]) + 3'(report_candidate[1]);
  assign report_rank[3] = 3'(report_candidate[0]) + 3'(report_candidate[1]) + 3'(report_candidate[2]);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      report_accept[i] = report_candidate[i] && (4'(report_rank[i]) < report_free);
    end
    report_accepted = 3'(report_accept[0]) + 3'(report_accept[1]) + 3'(report_accept[2]) + 3'(report_accept[3]);
    report_rejected = 3'(report_candidate[0] && !report_accept[0]) + 3'(report_candidate[1] && !report_accept[1])
                    + 3'(report_candidate[2] && !report_accept[2]) + 3'(report_candidate[3] && !report_accept[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_read_pointer <= '0;
      report_write_pointer <= '0;
      report_count <= '0;
    end else begin
      report_write_pointer <= report_write_pointer + report_accepted;
      report_read_pointer <= report_read_pointer + 3'(report_pop);
      report_count <= report_count + 4'(report_accepted) - 4'(report_pop);
    end
  end

  // Report entry written by each slot
  logic [7:0][27:0] report_slot_entry;

  always_comb begin
    report_slot_entry = '0;
    for (int i = 0; i < 4; i++) begin
      if (report_accept[i]) begin
        report_slot_entry[report_write_pointer + report_rank[i]] = report_candidate_entry[i];
      end
    end
  end

  // Entry enables one cycle ahead
  function automatic logic [7:0] report_slots(
    input logic [3:0] candidate,
    input logic [3:0] count,
    input logic       on_port,
    input logic [2:0] write_pointer
  );
    logic [3:0] free;
    logic [2:0] rank;
    free = 4'd8 - count - 4'(on_port);
    rank = 3'd0;
    report_slots = '0;
    for (int i = 0; i < 4; i++) begin
      if (candidate[i] && (4'(rank) < free)) begin
        report_slots[write_pointer + rank] = 1'b1;
      end
      rank = rank + 3'(candidate[i]);
    end
  endfunction

  // The slot decode runs through the free count and the rank adders, too
  // late for a clock gate enable. It is computed from the next state of
  // every term and registered, so report_load equals the slots written in
  // the same cycle.
  logic [3:0] report_enable_next;
  logic [3:0] report_candidate_next;
  logic [3:0] report_count_next;
  logic       report_on_port_next;
  logic [2:0] report_write_pointer_next;
  logic [7:0] report_load;
  logic [7:0] report_clock;

  assign report_enable_next = write_select_q[REG_REPORT_EN] ? write_value_q[3:0] : report_enable;
  assign report_candidate_next = {flush_valid, drop_valid, range_report_valid, timeline_break} & report_enable_next;
  assign report_count_next = report_count + 4'(report_accepted) - 4'(report_pop);
  assign report_on_port_next = load ? report_pop : report_on_port;
  assign report_write_pointer_next = report_write_pointer + report_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_load <= '0;
    end else begin
      report_load <= report_slots(report_candidate_next, report_count_next, report_on_port_next, report_write_pointer_next);
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_report_gate
    clock_gate u_report_gate (
      .clk         (clk),
      .enable      (report_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (report_clock[entry])
    );

    always_ff @(posedge report_clock[entry]) begin
      report_entry[entry] <= report_slot_entry[entry];
    end
  end

  // Counters wrap at 2^16
  logic lost_clock;
  logic drop_clock;
  logic flushed_clock;
  logic symbol_clock;

  clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (event_lost),
    .test_enable (scan_en),
    .gated_clk   (lost_clock)
  );

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (event_drop),
    .test_enable (scan_en),
    .gated_clk   (drop_clock)
  );

  clock_gate u_flushed_gate (
    .clk         (clk),
    .enable      (event_flush),
    .test_enable (scan_en),
    .gated_clk   (flushed_clock)
  );

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (event_symbol),
    .test_enable (scan_en),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge lost_clock or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_count_next;
    end
  end

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      deskew_drops <= '0;
    end else begin
      deskew_drops <= deskew_drops_next;
    end
  end

  always_ff @(posedge flushed_clock or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= '0;
    end else begin
      flushed <= flushed + event_flush_count;
    end
  end

  always_ff @(posedge symbol_clock or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
    end else begin
      symbols <= symbols + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_drops <= '0;
    end else begin
      report_drops <= report_drops + 16'(report_rejected);
    end
  end

  // --------------------------------------------------------------------------
  // Output: a waiting reply goes before a waiting report
  // --------------------------------------------------------------------------

  assign load = ~host_out_valid | host_out_ready;
  assign reply_pop = load & (reply_count != 3'd0);
  assign report_pop = load & (reply_count == 3'd0) & ~in_reply & (report_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_out_valid <= 1'b0;
      in_reply <= 1'b0;
      report_on_port <= 1'b0;
    end else if (load) begin
      report_on_port <= report_pop;
      if (reply_pop) begin
        host_out_valid <= 1'b1;
        in_reply <= ~reply_entry[reply_read_pointer][32];
      end else if (report_pop) begin
        host_out_valid <= 1'b1;
      end else begin
        host_out_valid <= 1'b0;
      end
    end
  end

  // Output word
  logic output_load;
  logic output_clock;

  assign output_load = reply_pop | report_pop;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_out_data <= '0;
    end else if (reply_pop) begin
      host_out_data <= reply_entry[reply_read_pointer][31:0];
    end else begin
      host_out_data <= {4'd14, report_entry[report_read_pointer]};
    end
  end

endmodule
