// ============================================================================
// deskew_buffer.sv
// Deskew regions, combining ranges and bank ports
// ============================================================================

module deskew_buffer #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Weighted symbols
  input  logic                         wsym_valid,
  input  logic [4:0]                   wsym_finger,
  input  logic [15:0]                  wsym_index,
  input  logic [31:0]                  wsym_data,
  output logic                         wsym_ready,

  // Finger events
  input  logic [NUM_FINGERS-1:0]       finger_assign,
  input  logic [NUM_FINGERS-1:0]       finger_release,
  input  logic                         flush,

  // Combiner
  input  logic [15:0]                  combine_index,
  input  logic                         combine_active,
  input  logic                         index_step,
  input  logic [NUM_FINGERS-1:0]       range_begun,
  input  logic [NUM_FINGERS-1:0]       read_pending,
  output logic [NUM_FINGERS-1:0]       read_grant,
  output logic                         open_guard,
  output logic                         activate,
  output logic [15:0]                  activate_index,
  output logic [NUM_FINGERS-1:0][1:0]  region_state,
  output logic [NUM_FINGERS-1:0][15:0] range_start,
  output logic [NUM_FINGERS-1:0]       region_nonempty,
  output logic [3:0]                   read_valid,
  output logic [3:0][31:0]             read_data,
  output logic                         reads_in_flight,
  output logic [11:0]                  stored_count,

  // Deskew banks
  output logic [3:0]                   bank_chip_select,
  output logic [3:0]                   bank_write_enable,
  output logic [3:0][8:0]              bank_address,
  output logic [3:0][31:0]             bank_write_data,
  input  logic [3:0][31:0]             bank_read_data,

  // Drops
  output logic                         drop_valid,
  output logic [4:0]                   drop_finger,

  output logic                         busy
);

  // --------------------------------------------------------------------------
  // Region geometry
  // --------------------------------------------------------------------------

  localparam int GROUPS = (NUM_FINGERS + 3) / 4;
  localparam int REGION = 512 / GROUPS;
  localparam int COUNT_WIDTH = $clog2(REGION + 1);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  function automatic logic [8:0] region_base(input int finger);
    region_base = 9'((finger / 4) * REGION);
  endfunction

  function automatic logic [8:0] region_next(input int finger, input logic [8:0] address);
    if (address == 9'((finger / 4) * REGION + REGION - 1)) begin
      region_next = region_base(finger);
    end else begin
      region_next = address + 9'd1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Per-finger state
  // --------------------------------------------------------------------------

  logic [NUM_FINGERS-1:0][1:0]             state;
  logic [NUM_FINGERS-1:0]                  live;
  logic [NUM_FINGERS-1:0][15:0]            start_index;
  logic [NUM_FINGERS-1:0][15:0]            expected_index;
  logic [NUM_FINGERS-1:0][COUNT_WIDTH-1:0] count;
  logic [NUM_FINGERS-1:0][8:0]             write_address;
  logic [NUM_FINGERS-1:0][8:0]             read_address;
  logic [NUM_FINGERS-1:0]                  full;

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      full[f] = count[f] == COUNT_WIDTH'(REGION);
      region_nonempty[f] = count[f] != '0;
    end
  end

  assign region_state = state;
  assign range_start = start_index;

  // --------------------------------------------------------------------------
  // Write path: input, lookup (A), decision (B), bank write (C)
  // --------------------------------------------------------------------------

  // One symbol at a time through A and B, so that each lookup sees the
  // previous decision. The combiner may step J between A and B, so A keeps
  // both comparisons and B picks one.

  logic        in_valid;
  logic [4:0]  in_finger;
  logic [15:0] in_index;
  logic [31:0] in_data;

  logic        b_valid;
  logic [4:0]  b_finger;
  logic [15:0] b_index;
  logic [31:0] b_data;
  logic        b_may_open;
  logic        b_in_sequence;
  logic        b_before_expected;
  logic        b_at_or_after;
  logic        b_after;
  logic        b_index_stepped;
  logic [8:0]  b_address;

  logic        c_valid;
  logic [1:0]  c_bank;
  logic [8:0]  c_address;
  logic [31:0] c_data;

  assign wsym_ready = ~in_valid;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wsym_valid & wsym_ready & ~flush;
    end
  end

  logic input_clock;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (wsym_valid & wsym_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    in_finger <= wsym_finger;
    in_index <= wsym_index;
    in_data <= wsym_data;
  end

  // Stage A lookup
  logic        a_known;
  logic [1:0]  a_state;
  logic        a_in_sequence;
  logic        a_before_expected;
  logic [15:0] a_expected_distance;
  logic [8:0]  a_address;
  logic [15:0] a_distance;

  always_comb begin
    a_known = 1'b0;
    a_state = IDLE;
    a_in_sequence = 1'b0;
    a_expected_distance = '0;
    a_address = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (in_finger == 5'(f)) begin
        a_known = 1'b1;
        a_state = state[f];
        a_in_sequence = in_index == expected_index[f];
        a_expected_distance = in_index - expected_index[f];
        a_address = write_address[f];
      end
    end
    a_distance = in_index - combine_index;
    a_before_expected = a_expected_distance[15];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_may_open <= 1'b0;
    end else begin
      b_valid <= in_valid & a_known & ~flush;
      b_may_open <= in_valid & a_known & (a_state == IDLE) & ~flush;
    end
  end

  logic decision_clock;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    b_finger <= in_finger;
    b_index <= in_index;
    b_data <= in_data;
    b_in_sequence <= a_in_sequence;
    b_before_expected <= a_before_expected;
    b_at_or_after <= ~a_distance[15];
    b_after <= ~a_distance[15] & (a_distance != 16'd0);
    b_index_stepped <= index_step;
    b_address <= a_address;
  end

  // Stage B decision
  logic [1:0] b_state;
  logic       b_live;
  logic       b_full;
  logic       b_not_late;
  logic       b_open;
  logic       b_store;
  logic       b_close;
  logic       b_drop;

  always_comb begin
    b_state = IDLE;
    b_live = 1'b0;
    b_full = 1'b0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (b_finger == 5'(f)) begin
        b_state = state[f];
        b_live = live[f];
        b_full = full[f];
      end
    end
    b_not_late = ~combine_active | (b_index_stepped ? b_after : b_at_or_after);
    b_open = 1'b0;
    b_store = 1'b0;
    b_close = 1'b0;
    b_drop = 1'b0;
    if (b_valid) begin
      case (b_state)
        IDLE: begin
          // A symbol before J opens the range at J with nothing stored, so
          // that a finger on a later path joins a running stream.
          b_open = b_may_open & b_live;
          b_store = b_open & b_not_late;
        end
        OPEN: begin
          // A symbol after the expected index ends the range, so the
          // combiner never waits for an index that this finger skipped.
          b_close = (b_in_sequence & b_full) | (~b_in_sequence & ~b_before_expected);
          b_drop = b_in_sequence & b_full;
          b_store = b_in_sequence & ~b_full;
        end
        default: begin
        end
      endcase
    end
  end

  assign open_guard = b_valid & b_may_open;
  assign activate = b_open & ~combine_active;
  assign activate_index = b_index;

  // Stage C bank write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_store & ~flush;
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (b_store),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    c_bank <= b_finger[1:0];
    c_address <= b_address;
    c_data <= b_data;
  end

  // Drop strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_finger <= '0;
    end else begin
      drop_valid <= b_drop & ~flush;
      if (b_drop) begin
        drop_finger <= b_finger;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports: a write goes first, a read waits
  // --------------------------------------------------------------------------

  logic [3:0]      port_write;
  logic [3:0]      port_read;
  logic [3:0][8:0] port_read_address;
  logic [3:0]      port_read_issued;
  logic [3:0]      access_read;

  // Each bank serves its lowest pending finger
  always_comb begin
    read_grant = '0;
    port_read = '0;
    port_read_address = '0;
    for (int b = 0; b < 4; b++) begin
      port_write[b] = c_valid & (c_bank == 2'(b));
      for (int f = b; f < NUM_FINGERS; f += 4) begin
        if (read_pending[f] && !port_read[b]) begin
          port_read[b] = 1'b1;
          port_read_address[b] = read_address[f];
          read_grant[f] = ~port_write[b];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_chip_select <= '0;
      bank_write_enable <= '0;
      port_read_issued <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_chip_select[b] <= port_write[b] | port_read[b];
        bank_write_enable[b] <= port_write[b];
        port_read_issued[b] <= ~port_write[b] & port_read[b] & ~flush;
      end
    end
  end

  // Bank address and write data
  logic [3:0] bank_address_clock;
  logic [3:0] bank_write_data_clock;

  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    clock_gate u_bank_address_gate (
      .clk         (clk),
      .enable      (port_write[b] | port_read[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_address_clock[b])
    );

    clock_gate u_bank_write_data_gate (
      .clk         (clk),
      .enable      (port_write[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_write_data_clock[b])
    );

    always_ff @(posedge bank_address_clock[b] or negedge rst_n) begin
      if (!rst_n) begin
        bank_address[b] <= '0;
      end else begin
        bank_address[b] <= port_write[b] ? c_address : port_read_address[b];
      end
    end

    always_ff @(posedge bank_write_data_clock[b]) begin
      bank_write_data[b] <= c_data;
    end
  end

  // Read capture, one edge after the access cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= '0;
      read_valid <= '0;
    end else begin
      access_read <= port_read_issued & ~{4{flush}};
      read_valid <= access_read & ~{4{flush}};
    end
  end

  logic [3:0] read_data_clock;

  for (genvar b = 0; b < 4; b++) begin : g_read_capture
    clock_gate u_read_data_gate (
      .clk         (clk),
      .enable      (access_read[b]),
      .test_enable (scan_en),
      .gated_clk   (read_data_clock[b])
    );

    always_ff @(posedge read_data_clock[b]) begin
      read_data[b] <= bank_read_data[b];
    end
  end

  assign reads_in_flight = |{port_read_issued, access_read, read_valid};

  // --------------------------------------------------------------------------
  // Region state update
  // --------------------------------------------------------------------------

  logic [NUM_FINGERS-1:0] hit;

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      hit[f] = b_finger == 5'(f);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        state[f] <= IDLE;
        live[f] <= 1'b0;
      end
    end else if (flush) begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        state[f] <= IDLE;
        live[f] <= 1'b0;
      end
    end else begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        // Range state
        case (state[f])
          IDLE: begin
            if (hit[f] && b_open) begin
              state[f] <= finger_release[f] ? CLOSED : OPEN;
            end
          end
          OPEN: begin
            if ((hit[f] && b_close) || finger_release[f]) begin
              state[f] <= CLOSED;
            end
          end
          default: begin
            // Empty, so combined to its end or never stored
            if (count[f] == '0) begin
              state[f] <= IDLE;
            end
          end
        endcase

        // Assignment
        if (finger_assign[f]) begin
          live[f] <= 1'b1;
        end else if (finger_release[f]) begin
          live[f] <= 1'b0;
        end
      end
    end
  end

  // Per-finger tables
  logic [NUM_FINGERS-1:0] write_address_clock;
  logic [NUM_FINGERS-1:0] read_address_clock;
  logic [NUM_FINGERS-1:0] count_clock;
  logic [NUM_FINGERS-1:0] start_index_clock;
  logic [NUM_FINGERS-1:0] expected_index_clock;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_region
    clock_gate u_write_address_gate (
      .clk         (clk),
      .enable      (flush | (hit[f] & b_store)),
      .test_enable (scan_en),
      .gated_clk   (write_address_clock[f])
    );

    clock_gate u_read_address_gate (
      .clk         (clk),
      .enable      (flush | read_grant[f]),
      .test_enable (scan_en),
      .gated_clk   (read_address_clock[f])
    );

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (flush | ((hit[f] & b_store) ^ read_grant[f])),
      .test_enable (scan_en),
      .gated_clk   (count_clock[f])
    );

    clock_gate u_start_index_gate (
      .clk         (clk),
      .enable      (hit[f] & b_open),
      .test_enable (scan_en),
      .gated_clk   (start_index_clock[f])
    );

    clock_gate u_expected_index_gate (
      .clk         (clk),
      .enable      (hit[f] & (b_store | b_open)),
      .test_enable (scan_en),
      .gated_clk   (expected_index_clock[f])
    );

    // Region pointers
    always_ff @(posedge write_address_clock[f] or negedge rst_n) begin
      if (!rst_n) begin
        write_address[f] <= region_base(f);
      end else if (flush) begin
        write_address[f] <= region_base(f);
      end else begin
        write_address[f] <= region_next(f, write_address[f]);
      end
    end

    always_ff @(posedge read_address_clock[f] or negedge rst_n) begin
      if (!rst_n) begin
        read_address[f] <= region_base(f);
      end else if (flush) begin
        read_address[f] <= region_base(f);
      end else begin
        read_address[f] <= region_next(f, read_address[f]);
      end
    end

    // Fill level
    always_ff @(posedge count_clock[f] or negedge rst_n) begin
      if (!rst_n) begin
        count[f] <= '0;
      end else if (flush) begin
        count[f] <= '0;
      end else begin
        count[f] <= (hit[f] && b_store) ? count[f] + 1'b1 : count[f] - 1'b1;
      end
    end

    // Range indices
    always_ff @(posedge start_index_clock[f]) begin
      start_index[f] <= b_store ? b_index : combine_index;
    end

    always_ff @(posedge expected_index_clock[f]) begin
      expected_index[f] <= b_store ? b_index + 16'd1 : combine_index;
    end
  end

  // Stored entries over all regions, at most one read per bank
  logic [3:0] bank_granted;
  logic [2:0] grant_count;

  assign bank_granted = port_read & ~port_write;
  assign grant_count = 3'(bank_granted[0]) + 3'(bank_granted[1]) + 3'(bank_granted[2]) + 3'(bank_granted[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else if (flush) begin
      stored_count <= '0;
    end else begin
      stored_count <= stored_count + 12'(b_store) - 12'(grant_count);
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  logic any_range;

  always_comb begin
    any_range = 1'b0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      any_range = any_range | (state[f] != IDLE);
    end
  end

  assign busy = any_range | in_valid | b_valid | c_valid | drop_valid | reads_in_flight | (stored_count != '0);

endmodule
