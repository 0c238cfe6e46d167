// ============================================================================
// combiner.sv
// Symbol index, sum over fingers, output queue
// ============================================================================

module combiner #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,

  // Regions
  input  logic [NUM_FINGERS-1:0][1:0]  region_state,
  input  logic [NUM_FINGERS-1:0][15:0] range_start,
  input  logic [NUM_FINGERS-1:0]       region_nonempty,
  input  logic                         open_guard,
  input  logic                         activate,
  input  logic [15:0]                  activate_index,
  input  logic [11:0]                  stored_count,
  output logic [15:0]                  combine_index,
  output logic                         combine_active,
  output logic                         index_step,
  output logic [NUM_FINGERS-1:0]       range_begun,

  // Reads
  output logic [NUM_FINGERS-1:0]       read_pending,
  input  logic [NUM_FINGERS-1:0]       read_grant,
  input  logic [3:0]                   read_valid,
  input  logic [3:0][31:0]             read_data,
  input  logic                         reads_in_flight,

  // Symbol stream
  output logic [31:0]                  sym_data,
  output logic                         sym_valid,
  input  logic                         sym_ready,

  // Flush report
  output logic                         flush_valid,
  output logic [15:0]                  flush_count,

  output logic                         busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CLOSED = 2'd2;

  // --------------------------------------------------------------------------
  // Participant snapshot
  // --------------------------------------------------------------------------

  // The snapshot lags the regions by one cycle. The index advances only from
  // EVAL, and EVAL is entered one cycle after the last change that it must
  // see, so a stale snapshot can only delay a decision.

  logic [NUM_FINGERS-1:0] in_use;
  logic [NUM_FINGERS-1:0] at_start;
  logic [NUM_FINGERS-1:0] member;
  logic [NUM_FINGERS-1:0] snap_participant;
  logic [NUM_FINGERS-1:0] snap_waiting;
  logic [NUM_FINGERS-1:0] snap_future;
  logic [NUM_FINGERS-1:0] snap_range;

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      in_use[f] = region_state[f] != IDLE;
      at_start[f] = range_start[f] == combine_index;
      member[f] = in_use[f] & (range_begun[f] | at_start[f]);
      // A closed range that is empty has ended
      if (region_state[f] == CLOSED && !region_nonempty[f]) begin
        member[f] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_participant <= '0;
      snap_waiting <= '0;
      snap_future <= '0;
      snap_range <= '0;
    end else begin
      snap_participant <= member;
      snap_waiting <= member & ~region_nonempty;
      snap_future <= in_use & ~range_begun & ~at_start;
      snap_range <= in_use;
    end
  end

  logic any_participant;
  logic all_stored;
  logic any_future;
  logic any_range;

  assign any_participant = |snap_participant;
  assign all_stored = ~|snap_waiting;
  assign any_future = |snap_future;
  assign any_range = |snap_range;

  // --------------------------------------------------------------------------
  // Index control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    INACTIVE,
    EVAL,
    READ,
    SETTLE
  } control_t;

  typedef enum logic [1:0] {
    NONE,
    READING,
    SUM_PAIRS,
    SUM_TOTAL
  } flight_t;

  control_t control;
  flight_t  flight;
  logic     guard_delayed;
  logic     room;
  logic     guard_clear;
  logic     commit;
  logic     commit_zero;
  logic     deactivate;
  logic [2:0] queued;
  logic       combine_index_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_delayed <= 1'b0;
    end else begin
      guard_delayed <= open_guard;
    end
  end

  assign room = (flight == NONE) & (queued < 3'd4);
  assign guard_clear = ~open_guard & ~guard_delayed & ~flush;

  always_comb begin
    commit = 1'b0;
    commit_zero = 1'b0;
    deactivate = 1'b0;
    if (control == EVAL && guard_clear) begin
      if (any_participant) begin
        commit = all_stored & room;
      end else if (any_future) begin
        commit_zero = room;
      end else begin
        deactivate = ~any_range;
      end
    end
  end

  assign index_step = commit | commit_zero;
  assign combine_active = control != INACTIVE;

  clock_gate u_combine_index_gate (
    .clk         (clk),
    .enable      (!flush && ((control == INACTIVE && activate) || index_step)),
    .test_enable (scan_en),
    .gated_clk   (combine_index_clock)
  );

  // Activation and step never meet, because a step is taken only from EVAL.
  always_ff @(posedge combine_index_clock or negedge rst_n) begin
    if (!rst_n) begin
      combine_index <= '0;
    end else begin
      combine_index <= index_step ? combine_index + 16'd1 : activate_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= INACTIVE;
      range_begun <= '0;
      read_pending <= '0;
    end else if (flush) begin
      control <= INACTIVE;
      range_begun <= '0;
      read_pending <= '0;
    end else begin
      case (control)
        INACTIVE: begin
          if (activate) begin
            control <= EVAL;
          end
        end
        EVAL: begin
          if (commit) begin
            control <= READ;
          end else if (commit_zero) begin
            control <= SETTLE;
          end else if (deactivate) begin
            control <= INACTIVE;
          end
        end
        READ: begin
          if (read_pending == '0) begin
            control <= EVAL;
          end
        end
        default: begin
          control <= EVAL;
        end
      endcase

      for (int f = 0; f < NUM_FINGERS; f++) begin
        range_begun[f] <= (region_state[f] != IDLE) & (range_begun[f] | (commit & snap_participant[f]));
      end

      if (commit) begin
        read_pending <= snap_participant;
      end else begin
        read_pending <= read_pending & ~read_grant;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum of the participants' entries
  // --------------------------------------------------------------------------

  logic [3:0][20:0] sum_i;
  logic [3:0][20:0] sum_q;
  logic [20:0]      pair_i_low;
  logic [20:0]      pair_i_high;
  logic [20:0]      pair_q_low;
  logic [20:0]      pair_q_high;
  logic [20:0]      total_i;
  logic [20:0]      total_q;
  logic             reads_done;
  logic [3:0]       sum_clock;
  logic             pair_clock;
  logic             total_clock;

  assign reads_done = (flight == READING) & (read_pending == '0) & ~reads_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= NONE;
    end else if (flush) begin
      flight <= NONE;
    end else begin
      case (flight)
        NONE: begin
          if (commit) begin
            flight <= READING;
          end
        end
        READING: begin
          if (reads_done) begin
            flight <= SUM_PAIRS;
          end
        end
        SUM_PAIRS: begin
          flight <= SUM_TOTAL;
        end
        default: begin
          flight <= NONE;
        end
      endcase
    end
  end

  // Per-bank sums
  for (genvar b = 0; b < 4; b++) begin : g_sum
    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (commit || read_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (sum_clock[b])
    );

    always_ff @(posedge sum_clock[b]) begin
      if (commit) begin
        sum_i[b] <= '0;
        sum_q[b] <= '0;
      end else begin
        sum_i[b] <= sum_i[b] + 21'(signed'(read_data[b][15:0]));
        sum_q[b] <= sum_q[b] + 21'(signed'(read_data[b][31:16]));
      end
    end
  end

  // Pairs, then total
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (reads_done),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_i_low <= sum_i[0] + sum_i[1];
    pair_i_high <= sum_i[2] + sum_i[3];
    pair_q_low <= sum_q[0] + sum_q[1];
    pair_q_high <= sum_q[2] + sum_q[3];
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (flight == SUM_PAIRS),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total_i <= pair_i_low + pair_i_high;
    total_q <= pair_q_low + pair_q_high;
  end

  function automatic logic [15:0] saturate16(input logic [20:0] value);
    if (!value[20] && value[19:15] != 5'b00000) begin
      saturate16 = 16'h7fff;
    end else if (value[20] && value[19:15] != 5'b11111) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output queue: the offered symbol and three behind it
  // --------------------------------------------------------------------------

  logic        push;
  logic [31:0] push_data;
  logic        pop;
  logic [1:0]  waiting;
  logic [2:0][31:0] behind;
  logic        refill;
  logic        shift;
  logic        push_write;
  logic [1:0]  push_slot;
  logic [2:0]  behind_write;
  logic [2:0]  behind_enable;
  logic [2:0]  behind_clock;
  logic        sym_data_clock;

  assign push = ((flight == SUM_TOTAL) & ~flush) | commit_zero;
  assign push_data = (flight == SUM_TOTAL) ? {saturate16(total_q), saturate16(total_i)} : 32'd0;
  assign pop = sym_valid & sym_ready;
  assign refill = ~sym_valid | pop;
  assign queued = 3'(sym_valid) + 3'(waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      waiting <= '0;
    end else begin
      if (refill) begin
        sym_valid <= (waiting != '0 && !flush) | push;
      end
      if (flush) begin
        waiting <= '0;
      end else if (refill && waiting != '0) begin
        waiting <= waiting - 2'd1 + 2'(push);
      end else if (push && !(refill && waiting == '0)) begin
        waiting <= waiting + 2'd1;
      end
    end
  end

  // Offered symbol
  clock_gate u_sym_data_gate (
    .clk         (clk),
    .enable      (refill && ((waiting != '0 && !flush) || push)),
    .test_enable (scan_en),
    .gated_clk   (sym_data_clock)
  );

  always_ff @(posedge sym_data_clock) begin
    sym_data <= (waiting != '0 && !flush) ? behind[0] : push_data;
  end

  // A push while the queue moves up lands one entry lower. A push into a
  // full queue would take entry 3, which does not exist, and writes nothing.
  assign shift = refill && waiting != '0;
  assign push_write = push && (!refill || waiting != '0);
  assign push_slot = shift ? waiting - 2'd1 : waiting;
  assign behind_write = push_write ? 3'(3'b001 << push_slot) : 3'b000;
  assign behind_enable = behind_write | {1'b0, shift, shift};

  for (genvar k = 0; k < 3; k++) begin : g_behind
    clock_gate u_behind_gate (
      .clk         (clk),
      .enable      (behind_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (behind_clock[k])
    );
  end

  always_ff @(posedge behind_clock[0]) begin
    behind[0] <= behind_write[0] ? push_data : behind[1];
  end

  always_ff @(posedge behind_clock[1]) begin
    behind[1] <= behind_write[1] ? push_data : behind[2];
  end

  always_ff @(posedge behind_clock[2]) begin
    behind[2] <= push_data;
  end

  // --------------------------------------------------------------------------
  // Flush report
  // --------------------------------------------------------------------------

  logic flush_count_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= flush;
    end
  end

  // Removed are the region entries, the symbols queued behind the offered
  // one and a symbol still being summed.
  clock_gate u_flush_count_gate (
    .clk         (clk),
    .enable      (flush),
    .test_enable (scan_en),
    .gated_clk   (flush_count_clock)
  );

  always_ff @(posedge flush_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else begin
      flush_count <= 16'(stored_count) + 16'(waiting) + 16'(flight != NONE);
    end
  end

  assign busy = combine_active | (flight != NONE) | sym_valid | (waiting != '0) | flush_valid;

endmodule
