// ============================================================================
// channel_weighting.sv
// Channel estimates and weighting of data symbols
// ============================================================================

module channel_weighting #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Configuration
  input  logic [1:0]                   filter_kf,
  input  logic [3:0]                   weight_shift,
  input  logic [NUM_FINGERS-1:0]       finger_assigned,

  // On-time pilot sums from the tracker
  input  logic                         ontime_valid,
  input  logic [4:0]                   ontime_finger,
  input  logic                         ontime_antenna,
  input  logic                         ontime_first,
  input  logic [33:0]                  ontime_sum,

  // Data symbols from the fingers
  input  logic [NUM_FINGERS-1:0]       finger_data_valid,
  output logic [NUM_FINGERS-1:0]       finger_data_ready,
  input  logic [NUM_FINGERS-1:0][71:0] finger_data_sum,
  input  logic [NUM_FINGERS-1:0][15:0] finger_symbol_index,
  input  logic [NUM_FINGERS-1:0]       finger_pilot_valid,

  output logic [NUM_FINGERS-1:0]       estimate_valid,

  // Weighted symbols to deskew_buffer
  output logic                         wsym_valid,
  output logic [4:0]                   wsym_finger,
  output logic [15:0]                  wsym_index,
  output logic [31:0]                  wsym_data,
  input  logic                         wsym_ready,
  output logic                         busy
);

  localparam int                    INDEX_BITS = $clog2(NUM_FINGERS);
  localparam logic [INDEX_BITS-1:0] QUEUE_LAST = INDEX_BITS'(NUM_FINGERS - 1);

  // --------------------------------------------------------------------------
  // Channel estimates
  // --------------------------------------------------------------------------

  // The rotated on-time sum a + jb gives r = O * (1 - j) = 2b - 2aj, so the
  // estimate stays within 18 bits.
  logic [NUM_FINGERS-1:0][1:0][17:0] estimate_real;
  logic [NUM_FINGERS-1:0][1:0][17:0] estimate_imag;
  logic                   estimate_clock [NUM_FINGERS][2];
  logic [NUM_FINGERS-1:0] estimate_set;
  logic [INDEX_BITS-1:0]  ontime_index;

  logic                  update_valid;
  logic [INDEX_BITS-1:0] update_finger;
  logic                  update_antenna;
  logic                  update_first;
  logic [16:0]           update_a;
  logic [16:0]           update_b;
  logic [17:0]           update_old_real;
  logic [17:0]           update_old_imag;
  logic [18:0]           target_real;
  logic [18:0]           target_imag;
  logic [18:0]           change_real;
  logic [18:0]           change_imag;
  logic [1:0]            filter_shift;
  logic [17:0]           new_real;
  logic [17:0]           new_imag;
  logic                  update_clock;

  assign ontime_index = ontime_finger[INDEX_BITS-1:0];

  // Stage 1: the pilot sum and the old estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= ontime_valid;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (ontime_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_finger <= ontime_index;
    update_antenna <= ontime_antenna;
    update_first <= ontime_first;
    update_a <= ontime_sum[16:0];
    update_b <= ontime_sum[33:17];
    update_old_real <= estimate_real[ontime_index][ontime_antenna];
    update_old_imag <= estimate_imag[ontime_index][ontime_antenna];
  end

  // Stage 2: h + ((r - h) >>> kf), or r for the first pilot symbol
  assign target_real = {update_b[16], update_b, 1'b0};
  assign target_imag = -{update_a[16], update_a, 1'b0};
  assign change_real = target_real - {update_old_real[17], update_old_real};
  assign change_imag = target_imag - {update_old_imag[17], update_old_imag};
  assign filter_shift = update_first ? 2'd0 : filter_kf;
  // The first pilot symbol takes r itself, so that an estimate never
  // written before does not reach the new one.
  assign new_real = update_first ? target_real[17:0] : update_old_real + 18'($signed(change_real) >>> filter_shift);
  assign new_imag = update_first ? target_imag[17:0] : update_old_imag + 18'($signed(change_imag) >>> filter_shift);

  // One gate for each finger and antenna
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_estimate
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (update_valid && (update_finger == INDEX_BITS'(f)) && (update_antenna == 1'(a))),
        .test_enable (scan_en),
        .gated_clk   (estimate_clock[f][a])
      );

      always_ff @(posedge estimate_clock[f][a]) begin
        estimate_real[f][a] <= new_real;
        estimate_imag[f][a] <= new_imag;
      end
    end
  end

  // A released finger's flag is kept busy until it has been cleared, so that
  // a gated clock never leaves a stale estimate for the next assignment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_set <= '0;
    end else begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        estimate_set[f] <= (estimate_set[f] || (update_valid && update_first && (update_finger == INDEX_BITS'(f)))) && finger_assigned[f];
      end
    end
  end

  assign estimate_valid = estimate_set & finger_assigned;

  // --------------------------------------------------------------------------
  // Data queue
  // --------------------------------------------------------------------------

  // Data symbols end at most one per cycle, in the order of the read slots,
  // so a queue of finger indices gives the order in which fingers finish.
  logic [NUM_FINGERS-1:0] queued;
  logic [NUM_FINGERS-1:0] arrival;
  logic [INDEX_BITS-1:0]  arrival_finger;
  logic [INDEX_BITS-1:0]  queue_entry [NUM_FINGERS];
  logic [INDEX_BITS-1:0]  queue_read;
  logic [INDEX_BITS-1:0]  queue_write;
  logic [INDEX_BITS:0]    queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic [INDEX_BITS-1:0]  head_finger;
  logic                   head_valid;

  assign arrival = finger_data_valid & ~queued;
  assign queue_push = |arrival;
  assign head_valid = queue_count != '0;
  assign head_finger = queue_entry[queue_read];

  always_comb begin
    arrival_finger = '0;
    for (int f = NUM_FINGERS - 1; f >= 0; f--) begin
      if (arrival[f]) begin
        arrival_finger = INDEX_BITS'(f);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if (queue_push && arrival_finger == INDEX_BITS'(f)) begin
          queued[f] <= 1'b1;
        end else if (queue_pop && head_finger == INDEX_BITS'(f)) begin
          queued[f] <= 1'b0;
        end
      end
      if (queue_push) begin
        queue_write <= (queue_write == QUEUE_LAST) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_LAST) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (INDEX_BITS + 1)'(queue_push) - (INDEX_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= arrival_finger;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // A data symbol waits while its finger's pilot symbol of the same chip is
  // still on its way into the estimate, so it is weighted with that estimate.
  logic        advance;
  logic        head_data;
  logic        head_blocked;
  logic        issue_second;
  logic        issue_first;
  logic        issue_last;
  logic        discard;
  logic        skip;
  logic [71:0] head_symbol;
  logic [35:0] head_sum;
  logic [8:0]  weight_real;
  logic [8:0]  weight_imag;

  assign advance = !wsym_valid || wsym_ready;
  assign head_data = finger_data_valid[head_finger];
  assign head_blocked = finger_pilot_valid[head_finger]
                     || (ontime_valid && (ontime_finger == 5'(head_finger)))
                     || (update_valid && (update_finger == head_finger));

  assign issue_first = head_valid && head_data && !head_blocked && estimate_valid[head_finger] && !issue_second && advance;
  assign issue_last = issue_second && advance;
  assign discard = head_valid && head_data && !head_blocked && !estimate_valid[head_finger] && !issue_second;
  assign skip = head_valid && !head_data && !issue_second;
  assign queue_pop = issue_last || discard || skip;

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      finger_data_ready[f] = (issue_last || discard) && (head_finger == INDEX_BITS'(f));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_second <= 1'b0;
    end else if (issue_first) begin
      issue_second <= 1'b1;
    end else if (issue_last) begin
      issue_second <= 1'b0;
    end
  end

  // g = h >>> 9, and g * (1 + j) against the rotated data sum a + jb
  assign head_symbol = finger_data_sum[head_finger];
  assign head_sum = issue_second ? head_symbol[71:36] : head_symbol[35:0];
  assign weight_real = estimate_real[head_finger][issue_second][17:9];
  assign weight_imag = estimate_imag[head_finger][issue_second][17:9];

  logic                  operand_valid;
  logic                  operand_last;
  logic [INDEX_BITS-1:0] operand_finger;
  logic [15:0]           operand_index;
  logic [17:0]           operand_a;
  logic [17:0]           operand_b;
  logic [9:0]            operand_weight_real;
  logic [9:0]            operand_weight_imag;
  logic                  operand_clock;
  logic                  operand_tag_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
    end else if (advance) begin
      operand_valid <= issue_first || issue_last;
      operand_last <= issue_last;
    end
  end

  // Antenna operands
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_first || issue_last),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= head_sum[17:0];
    operand_b <= head_sum[35:18];
    operand_weight_real <= {weight_real[8], weight_real} - {weight_imag[8], weight_imag};
    operand_weight_imag <= {weight_real[8], weight_real} + {weight_imag[8], weight_imag};
  end

  // Finger and symbol index
  clock_gate u_operand_tag_gate (
    .clk         (clk),
    .enable      (issue_last),
    .test_enable (scan_en),
    .gated_clk   (operand_tag_clock)
  );

  always_ff @(posedge operand_tag_clock) begin
    operand_finger <= head_finger;
    operand_index <= finger_symbol_index[head_finger] - 16'd1;
  end

  // --------------------------------------------------------------------------
  // Weighting
  // --------------------------------------------------------------------------

  // Multiply: y = conj(g') * (a + jb), g' = g * (1 + j)
  logic                  product_valid;
  logic                  product_last;
  logic [INDEX_BITS-1:0] product_finger;
  logic [15:0]           product_index;
  logic [26:0]           product_real_a;
  logic [26:0]           product_imag_b;
  logic [26:0]           product_real_b;
  logic [26:0]           product_imag_a;
  logic                  product_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else if (advance) begin
      product_valid <= operand_valid;
      product_last <= operand_valid && operand_last;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance && operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_real_a <= 27'($signed(operand_weight_real) * $signed(operand_a));
    product_imag_b <= 27'($signed(operand_weight_imag) * $signed(operand_b));
    product_real_b <= 27'($signed(operand_weight_real) * $signed(operand_b));
    product_imag_a <= 27'($signed(operand_weight_imag) * $signed(operand_a));
    product_finger <= operand_finger;
    product_index <= operand_index;
  end

  // Sum over the two antennas
  logic                  total_done;
  logic [INDEX_BITS-1:0] total_finger;
  logic [15:0]           total_index;
  logic [27:0]           total_real;
  logic [27:0]           total_imag;
  logic [27:0]           y_real;
  logic [27:0]           y_imag;
  logic                  total_clock;

  assign y_real = {product_real_a[26], product_real_a} + {product_imag_b[26], product_imag_b};
  assign y_imag = {product_real_b[26], product_real_b} - {product_imag_a[26], product_imag_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_done <= 1'b0;
    end else if (advance) begin
      total_done <= product_valid && product_last;
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (advance && product_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total_real <= (product_last ? total_real : 28'd0) + y_real;
    total_imag <= (product_last ? total_imag : 28'd0) + y_imag;
    total_finger <= product_finger;
    total_index <= product_index;
  end

  // Shift and saturate
  function automatic logic [15:0] saturate(input logic [27:0] value, input logic [3:0] shift);
    logic [27:0] shifted;
    shifted = 28'($signed(value) >>> shift);
    if ($signed(shifted) > 28'sd32767) begin
      return 16'h7FFF;
    end else if ($signed(shifted) < -28'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wsym_valid <= 1'b0;
    end else if (advance) begin
      wsym_valid <= total_done;
    end
  end

  logic wsym_clock;

  clock_gate u_wsym_gate (
    .clk         (clk),
    .enable      (advance && total_done),
    .test_enable (scan_en),
    .gated_clk   (wsym_clock)
  );

  always_ff @(posedge wsym_clock) begin
    wsym_finger <= 5'(total_finger);
    wsym_index <= total_index;
    wsym_data <= {saturate(total_imag, weight_shift), saturate(total_real, weight_shift)};
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign busy = (|finger_assigned)
             || (|(estimate_set & ~finger_assigned))
             || head_valid
             || issue_second
             || operand_valid
             || product_valid
             || total_done
             || wsym_valid
             || update_valid
             || ontime_valid;

endmodule
