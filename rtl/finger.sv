// ============================================================================
// finger.sv
// Finger engine: pointer, code generators and despreading
// ============================================================================

module finger #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read rounds
  input  logic        round_start,
  input  logic [8:0]  round_chip,
  input  logic [9:0]  fresh_chips,
  output logic        active,
  output logic [11:0] early_pos,
  output logic [11:0] ontime_pos,
  output logic [11:0] late_pos,

  // Sample broadcast
  input  logic        bcast_valid,
  input  logic [4:0]  bcast_finger,
  input  logic [31:0] bcast_early,
  input  logic [31:0] bcast_ontime,
  input  logic [31:0] bcast_late,

  // Assignment and release
  input  logic        assign_valid,
  input  logic [11:0] assign_pointer,
  input  logic [17:0] assign_x_state,
  input  logic [17:0] assign_y_state,
  input  logic [17:0] assign_x_frame,
  input  logic [15:0] assign_frame_chip,
  input  logic [15:0] assign_symbol,
  input  logic [8:0]  assign_ovsf,
  input  logic        release_valid,
  input  logic        timeline_break,
  input  logic [3:0]  sf_log2,

  // Common steps and tracker moves
  input  logic        rebase_valid,
  input  logic        rebase_dir,
  input  logic        rebase_position_valid,
  input  logic [11:0] rebase_position,
  input  logic        move_valid,
  input  logic        move_dir,

  // Pilot symbols to the tracker
  output logic        pilot_valid,
  input  logic        pilot_ready,
  output logic        pilot_first,
  output logic [67:0] pilot_early,
  output logic [67:0] pilot_ontime,
  output logic [67:0] pilot_late,
  output logic [11:0] pointer,
  output logic [8:0]  pointer_frame_chip,

  // Data symbols to channel_weighting
  output logic        data_valid,
  input  logic        data_ready,
  output logic [71:0] data_sum,

  // Status
  output logic        assigned,
  output logic        rebase_pending,
  output logic        out_of_lock,
  output logic [15:0] chips_despread,
  output logic [15:0] symbol_index,
  output logic [24:0] progress
);

  localparam logic [4:0]  SLOT            = 5'(INDEX);
  localparam logic [15:0] LAST_FRAME_CHIP = 16'd38399;

  logic drop;
  logic take;
  logic round_positioning;
  logic assign_load;

  // A timeline break releases the finger like a host release.
  assign drop = release_valid || timeline_break;

  // The staging values are loaded in the cycle after the strobe, from a local
  // register that drives the wide load enable. host_link holds them meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_load <= 1'b0;
    end else begin
      assign_load <= assign_valid && !drop;
    end
  end

  // --------------------------------------------------------------------------
  // Assignment state
  // --------------------------------------------------------------------------

  logic [8:0] reversed_code;
  logic [8:0] ovsf_mask;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_reverse
    assign reversed_code[bit_index] = assign_ovsf[8 - bit_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assigned <= 1'b0;
      out_of_lock <= 1'b0;
    end else if (drop) begin
      assigned <= 1'b0;
      if (timeline_break && assigned) begin
        out_of_lock <= 1'b1;
      end
    end else if (assign_load) begin
      assigned <= 1'b1;
      out_of_lock <= 1'b0;
    end
  end

  // Assignment registers
  logic assign_clock;

  clock_gate u_assign_gate (
    .clk         (clk),
    .enable      (assign_load),
    .test_enable (scan_en),
    .gated_clk   (assign_clock)
  );

  // The OVSF code is kept bit-reversed over SF_LOG2 bits, as the chip index meets it.
  always_ff @(posedge assign_clock) begin
    ovsf_mask <= reversed_code >> (4'd9 - sf_log2);
  end

  // --------------------------------------------------------------------------
  // Pending re-base and move
  // --------------------------------------------------------------------------

  logic        rebase_register;
  logic        rebase_pending_q;
  logic        rebase_dir_q;
  logic        rebase_known;
  logic [11:0] rebase_position_q;
  logic [8:0]  rebase_rounds;
  logic        rebase_commit;
  logic        move_held;
  logic        move_dir_q;
  logic        move_apply;
  logic        move_boundary;

  assign rebase_register = rebase_valid && assigned;
  assign rebase_pending = rebase_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_pending_q <= 1'b0;
      rebase_dir_q <= 1'b0;
      rebase_known <= 1'b0;
      rebase_rounds <= '0;
    end else if (drop) begin
      rebase_pending_q <= 1'b0;
      rebase_known <= 1'b0;
    end else if (rebase_register) begin
      rebase_pending_q <= 1'b1;
      rebase_dir_q <= rebase_dir;
      rebase_known <= rebase_position_valid;
      rebase_rounds <= '0;
    end else begin
      if (rebase_pending_q && rebase_position_valid) begin
        rebase_known <= 1'b1;
      end
      if (round_positioning && assigned && rebase_pending_q) begin
        if (rebase_commit) begin
          rebase_pending_q <= 1'b0;
          rebase_known <= 1'b0;
        end
        rebase_rounds <= rebase_rounds + 9'd1;
      end
    end
  end

  // P is taken once per step, so a late copy of an older P is never used.
  logic rebase_position_load;
  logic rebase_position_clock;

  assign rebase_position_load = rebase_position_valid && (rebase_register || (rebase_pending_q && !rebase_known));

  clock_gate u_rebase_position_gate (
    .clk         (clk),
    .enable      (rebase_position_load),
    .test_enable (scan_en),
    .gated_clk   (rebase_position_clock)
  );

  always_ff @(posedge rebase_position_clock) begin
    rebase_position_q <= rebase_position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_held <= 1'b0;
      move_dir_q <= 1'b0;
    end else if (drop || assign_load) begin
      move_held <= 1'b0;
    end else if (move_valid && assigned) begin
      move_held <= 1'b1;
      move_dir_q <= move_dir;
    end else if (round_positioning && move_apply) begin
      move_held <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read positions
  // --------------------------------------------------------------------------

  logic [11:0] pointer_q;
  logic [8:0]  pointer_chip;
  logic [11:0] rebase_offset;
  logic        rebase_live;
  logic [11:0] ontime_q;
  logic [2:0]  early_offset;
  logic [2:0]  late_offset;
  logic        hit_early;
  logic        hit_ontime;
  logic        hit_late;
  logic [1:0]  step_early;
  logic [1:0]  step_ontime;
  logic [1:0]  step_late;
  logic [1:0]  rebase_step;
  logic [1:0]  move_step;
  logic [8:0]  chip_delay;
  logic        chip_fresh;

  // Stage 1, in the round_start cycle: freshness of the chip, and which
  // samples move by d because their moved position lies in [P, P + 64)
  assign rebase_offset = pointer_q - rebase_position_q + {{11{!rebase_dir_q}}, 1'b1};
  assign rebase_live = rebase_pending_q && rebase_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_positioning <= 1'b0;
      chip_fresh <= 1'b0;
      hit_early <= 1'b0;
      hit_ontime <= 1'b0;
      hit_late <= 1'b0;
    end else begin
      round_positioning <= round_start && assigned && !drop;
      if (round_start) begin
        chip_fresh <= ({1'b0, chip_delay} + 10'd1) < fresh_chips;
        hit_early <= rebase_live && (rebase_offset >= 12'd3) && (rebase_offset < 12'd67);
        hit_ontime <= rebase_live && (rebase_offset < 12'd64);
        hit_late <= rebase_live && ((rebase_offset >= 12'd4093) || (rebase_offset < 12'd61));
      end
    end
  end

  // Stage 2: positions, and the pointer of the next chip
  assign rebase_commit = hit_early || (rebase_rounds == 9'd511);
  assign move_apply = move_held && move_boundary;

  // Steps of -1, 0 or +1 as two's complement pairs
  assign step_ontime = hit_ontime ? {!rebase_dir_q, 1'b1} : 2'b00;
  assign step_early = hit_early ? {!rebase_dir_q, 1'b1} : 2'b00;
  assign step_late = hit_late ? {!rebase_dir_q, 1'b1} : 2'b00;
  assign rebase_step = (rebase_pending_q && rebase_commit) ? {!rebase_dir_q, 1'b1} : 2'b00;
  assign move_step = move_apply ? {!move_dir_q, 1'b1} : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (drop) begin
      active <= 1'b0;
    end else if (!assign_load && round_positioning && assigned) begin
      active <= 1'b1;
    end
  end

  // Pointer
  logic pointer_load;
  logic pointer_clock;

  assign pointer_load = !drop && (assign_load || (round_positioning && assigned));

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
      pointer_chip <= '0;
    end else if (assign_load) begin
      pointer_q <= assign_pointer;
      pointer_chip <= assign_frame_chip[8:0];
    end else begin
      pointer_q <= pointer_q + 12'd8 + {{10{rebase_step[1]}}, rebase_step} + {{10{move_step[1]}}, move_step};
      pointer_chip <= pointer_chip + 9'd1;
    end
  end

  // A move is due when the chip to position ends a pilot symbol.
  always_ff @(posedge clk) begin
    move_boundary <= pointer_chip[7:0] == 8'hFF;
  end

  // The positions stay stable until the next round's stage 2.
  logic position_clock;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (round_positioning),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    ontime_q <= pointer_q + {{10{step_ontime[1]}}, step_ontime};
    early_offset <= 3'b101 + {step_early[1], step_early} - {step_ontime[1], step_ontime};
    late_offset <= 3'b011 + {step_late[1], step_late} - {step_ontime[1], step_ontime};
  end

  assign ontime_pos = ontime_q;
  assign early_pos = ontime_q + {{9{early_offset[2]}}, early_offset};
  assign late_pos = ontime_q + {9'd0, late_offset};
  assign pointer = pointer_q;
  assign pointer_frame_chip = pointer_chip;

  // A chip is fresh when D + 1 < fresh, with D = (W - c) mod 512.
  assign chip_delay = round_chip - pointer_q[11:3];

  // --------------------------------------------------------------------------
  // Chips in flight
  // --------------------------------------------------------------------------

  // The last fingers' broadcast comes after the next round's stage 2, so up to
  // two positioned chips wait for their samples, each with its freshness.
  logic head_valid;
  logic head_fresh;
  logic tail_valid;
  logic tail_fresh;
  logic push;

  assign push = round_positioning && assigned && !drop;
  assign take = bcast_valid && (bcast_finger == SLOT) && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      tail_valid <= 1'b0;
      tail_fresh <= 1'b0;
    end else if (drop) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (take) begin
      head_valid <= tail_valid || push;
      head_fresh <= tail_valid ? tail_fresh : chip_fresh;
      tail_valid <= tail_valid && push;
      tail_fresh <= chip_fresh;
    end else if (push) begin
      if (head_valid) begin
        tail_valid <= 1'b1;
        tail_fresh <= chip_fresh;
      end else begin
        head_valid <= 1'b1;
        head_fresh <= chip_fresh;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Code generators
  // --------------------------------------------------------------------------

  logic [17:0] x_state;
  logic [17:0] y_state;
  logic [17:0] x_frame;
  logic [15:0] frame_chip;
  logic        chip_done;
  logic        frame_end;
  logic [8:0]  sf_mask;
  logic [8:0]  sf_phase;
  logic        next_code_i;
  logic        next_code_q;
  logic        code_i;
  logic        code_q;
  logic        code_swap;
  logic        ovsf_negative;
  logic        pilot_start;
  logic        pilot_end;
  logic        data_start;
  logic        data_end;

  assign frame_end = frame_chip == LAST_FRAME_CHIP;
  assign sf_mask = ~(9'h1FF << sf_log2);
  assign sf_phase = frame_chip[8:0] & sf_mask;

  // The code generators and counters step in the cycle after a chip's
  // broadcast, since the finger's next broadcast is at least a round away.
  logic chip_load;
  logic code_clock;
  logic chip_clock;

  assign chip_load = assign_load || chip_done;

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (chip_load),
    .test_enable (scan_en),
    .gated_clk   (code_clock)
  );

  clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_load),
    .test_enable (scan_en),
    .gated_clk   (chip_clock)
  );

  always_ff @(posedge assign_clock) begin
    x_frame <= assign_x_frame;
  end

  always_ff @(posedge code_clock) begin
    if (assign_load) begin
      x_state <= assign_x_state;
      y_state <= assign_y_state;
    end else if (frame_end) begin
      x_state <= x_frame;
      y_state <= '1;
    end else begin
      x_state <= {x_state[7] ^ x_state[0], x_state[17:1]};
      y_state <= {y_state[10] ^ y_state[7] ^ y_state[5] ^ y_state[0], y_state[17:1]};
    end
  end

  // zi and zq of the next chip
  assign next_code_i = x_state[0] ^ y_state[0];
  assign next_code_q = x_state[4] ^ x_state[6] ^ x_state[15]
                     ^ y_state[5] ^ y_state[6] ^ y_state[8] ^ y_state[9] ^ y_state[10]
                     ^ y_state[11] ^ y_state[12] ^ y_state[13] ^ y_state[14] ^ y_state[15];

  // The code and symbol flags of the next chip are registered from the
  // generators, so the broadcast cycle holds only the accumulation.
  always_ff @(posedge clk) begin
    code_i <= next_code_i;
    code_q <= next_code_q;
    code_swap <= next_code_i ^ next_code_q;
    ovsf_negative <= ^(frame_chip[8:0] & ovsf_mask);
    pilot_start <= frame_chip[7:0] == 8'h00;
    pilot_end <= frame_chip[7:0] == 8'hFF;
    data_start <= sf_phase == 9'd0;
    data_end <= sf_phase == sf_mask;
  end

  // --------------------------------------------------------------------------
  // Despreading
  // --------------------------------------------------------------------------

  // The sums hold the samples rotated by the code, s * (1 + j) * conj(c) / 2,
  // which needs one addend per sum. The descrambled sum is (1 - j) times it,
  // and the tracker and channel_weighting form that once per symbol.
  logic             despread;
  logic             pilot_complete;
  logic             data_complete;
  logic             pilot_ok;
  logic             data_ok;
  logic             pilot_seen;
  logic [31:0]      tap_word [3];
  logic [2:0][67:0] pilot_packed;
  logic [71:0]      data_packed;
  logic [71:0]      data_next;

  assign despread = take && assigned;
  assign pilot_complete = (pilot_start || pilot_ok) && head_fresh;
  assign data_complete = (data_start || data_ok) && head_fresh;

  assign tap_word[0] = bcast_early;
  assign tap_word[1] = bcast_ontime;
  assign tap_word[2] = bcast_late;

  // Accumulator clocks
  logic despread_clock;
  logic carry_clock;

  clock_gate u_despread_gate (
    .clk         (clk),
    .enable      (despread),
    .test_enable (scan_en),
    .gated_clk   (despread_clock)
  );

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (chip_done),
    .test_enable (scan_en),
    .gated_clk   (carry_clock)
  );

  // Each sum adds its low nine bits in the broadcast cycle and carries +1 or
  // -1 into its high bits in the next, which keeps the broadcast path short.
  // The tracker and channel_weighting read a sum two cycles after its last
  // broadcast at the earliest, when both halves are settled.
  for (genvar tap = 0; tap < 3; tap++) begin : g_tap
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic [7:0] sample_i;
      logic [7:0] sample_q;
      logic [7:0] addend_real;
      logic [7:0] addend_imag;
      logic [8:0] term_real;
      logic [8:0] term_imag;
      logic [9:0] low_sum_real;
      logic [9:0] low_sum_imag;
      logic [8:0] low_real;
      logic [8:0] low_imag;
      logic [7:0] high_real;
      logic [7:0] high_imag;
      logic [1:0] carry_real;
      logic [1:0] carry_imag;

      assign sample_i = tap_word[tap][16 * antenna +: 8];
      assign sample_q = tap_word[tap][16 * antenna + 8 +: 8];
      assign addend_real = code_swap ? sample_q : sample_i;
      assign addend_imag = code_swap ? sample_i : sample_q;
      assign term_real = {addend_real[7], addend_real} ^ {9{code_q}};
      assign term_imag = {addend_imag[7], addend_imag} ^ {9{code_i}};
      assign low_sum_real = {1'b0, pilot_start ? 9'd0 : low_real} + {1'b0, term_real} + {9'd0, code_q};
      assign low_sum_imag = {1'b0, pilot_start ? 9'd0 : low_imag} + {1'b0, term_imag} + {9'd0, code_i};

      // Carry into the high bits as a two's complement pair: +1, 0 or -1
      always_ff @(posedge despread_clock) begin
        low_real <= low_sum_real[8:0];
        low_imag <= low_sum_imag[8:0];
        carry_real <= {term_real[8] && !low_sum_real[9], term_real[8] ^ low_sum_real[9]};
        carry_imag <= {term_imag[8] && !low_sum_imag[9], term_imag[8] ^ low_sum_imag[9]};
      end

      always_ff @(posedge carry_clock) begin
        high_real <= (pilot_start ? 8'd0 : high_real) + {{6{carry_real[1]}}, carry_real};
        high_imag <= (pilot_start ? 8'd0 : high_imag) + {{6{carry_imag[1]}}, carry_imag};
      end

      assign pilot_packed[tap][34 * antenna +: 17] = {high_real, low_real};
      assign pilot_packed[tap][34 * antenna + 17 +: 17] = {high_imag, low_imag};

      // The on-time tap also feeds the DPCH sums, with the OVSF sign.
      if (tap == 1) begin : g_data
        logic       negate_real;
        logic       negate_imag;
        logic [8:0] data_term_real;
        logic [8:0] data_term_imag;
        logic [9:0] data_low_sum_real;
        logic [9:0] data_low_sum_imag;
        logic [8:0] data_low_real;
        logic [8:0] data_low_imag;
        logic [8:0] data_high_real;
        logic [8:0] data_high_imag;
        logic [8:0] data_high_real_next;
        logic [8:0] data_high_imag_next;
        logic [1:0] data_carry_real;
        logic [1:0] data_carry_imag;

        assign negate_real = code_q ^ ovsf_negative;
        assign negate_imag = code_i ^ ovsf_negative;
        assign data_term_real = {addend_real[7], addend_real} ^ {9{negate_real}};
        assign data_term_imag = {addend_imag[7], addend_imag} ^ {9{negate_imag}};
        assign data_low_sum_real = {1'b0, data_start ? 9'd0 : data_low_real} + {1'b0, data_term_real} + {9'd0, negate_real};
        assign data_low_sum_imag = {1'b0, data_start ? 9'd0 : data_low_imag} + {1'b0, data_term_imag} + {9'd0, negate_imag};
        assign data_high_real_next = (data_start ? 9'd0 : data_high_real) + {{7{data_carry_real[1]}}, data_carry_real};
        assign data_high_imag_next = (data_start ? 9'd0 : data_high_imag) + {{7{data_carry_imag[1]}}, data_carry_imag};

        always_ff @(posedge despread_clock) begin
          data_low_real <= data_low_sum_real[8:0];
          data_low_imag <= data_low_sum_imag[8:0];
          data_carry_real <= {data_term_real[8] && !data_low_sum_real[9], data_term_real[8] ^ data_low_sum_real[9]};
          data_carry_imag <= {data_term_imag[8] && !data_low_sum_imag[9], data_term_imag[8] ^ data_low_sum_imag[9]};
        end

        always_ff @(posedge carry_clock) begin
          data_high_real <= data_high_real_next;
          data_high_imag <= data_high_imag_next;
        end

        assign data_next[36 * antenna +: 18] = {data_high_real_next, data_low_real};
        assign data_next[36 * antenna + 18 +: 18] = {data_high_imag_next, data_low_imag};
      end
    end
  end

  assign pilot_early = pilot_packed[0];
  assign pilot_ontime = pilot_packed[1];
  assign pilot_late = pilot_packed[2];

  // Completed DPCH symbol, held until channel_weighting takes it
  logic symbol_load;
  logic symbol_clock;

  assign symbol_load = chip_done && data_end && data_valid;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_load),
    .test_enable (scan_en),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    data_packed <= data_next;
  end

  assign data_sum = data_packed;

  // --------------------------------------------------------------------------
  // Symbol bookkeeping
  // --------------------------------------------------------------------------

  // A pilot sum lives in the accumulators until the finger's next chip, one
  // round later, so the tracker must take it within the round. A held data
  // symbol that is still waiting when the next one ends is replaced, so the
  // held symbol is always the one before symbol_index. A ready in the cycle
  // after the replacement belongs to the old symbol and leaves the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_ok <= 1'b0;
      data_ok <= 1'b0;
      pilot_seen <= 1'b0;
      pilot_valid <= 1'b0;
      pilot_first <= 1'b0;
      data_valid <= 1'b0;
    end else if (drop) begin
      pilot_seen <= 1'b0;
      pilot_valid <= 1'b0;
      data_valid <= 1'b0;
    end else if (assign_load) begin
      pilot_ok <= 1'b0;
      data_ok <= 1'b0;
      pilot_seen <= 1'b0;
    end else if (despread) begin
      pilot_ok <= pilot_complete;
      data_ok <= data_complete;
      pilot_valid <= pilot_end && pilot_complete;
      if (pilot_end && pilot_complete) begin
        pilot_first <= !pilot_seen;
        pilot_seen <= 1'b1;
      end
      if (data_end) begin
        data_valid <= data_complete;
      end else if (data_ready) begin
        data_valid <= 1'b0;
      end
    end else begin
      if (pilot_ready) begin
        pilot_valid <= 1'b0;
      end
      if (data_ready && !(chip_done && data_end)) begin
        data_valid <= 1'b0;
      end
    end
  end

  // Counters, one cycle after the chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_done <= 1'b0;
    end else begin
      chip_done <= despread && !assign_load;
    end
  end

  always_ff @(posedge chip_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_chip <= '0;
      chips_despread <= '0;
    end else if (assign_load) begin
      frame_chip <= assign_frame_chip;
      chips_despread <= '0;
    end else begin
      frame_chip <= frame_end ? 16'd0 : frame_chip + 16'd1;
      chips_despread <= chips_despread + 16'd1;
    end
  end

  // Symbol count
  logic count_load;
  logic count_clock;

  assign count_load = assign_load || (chip_done && data_end);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index <= '0;
    end else if (assign_load) begin
      symbol_index <= assign_symbol;
    end else begin
      symbol_index <= symbol_index + 16'd1;
    end
  end

  assign progress = (25'(symbol_index) << sf_log2) | 25'(sf_phase);

endmodule
