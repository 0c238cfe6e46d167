// ============================================================================
// tracker.sv
// Shared early-late tracker, reference path and common steps
// ============================================================================

module tracker #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Configuration
  input  logic                         track_enable,
  input  logic                         step_enable,
  input  logic                         ref_mode,
  input  logic [2:0]                   window_k,
  input  logic [2:0]                   threshold,
  input  logic [8:0]                   round_chip,

  // Pilot symbols and pointers from the fingers
  input  logic [NUM_FINGERS-1:0]       finger_pilot_valid,
  output logic [NUM_FINGERS-1:0]       finger_pilot_ready,
  input  logic [NUM_FINGERS-1:0]       finger_pilot_first,
  input  logic [NUM_FINGERS-1:0][67:0] finger_pilot_early,
  input  logic [NUM_FINGERS-1:0][67:0] finger_pilot_ontime,
  input  logic [NUM_FINGERS-1:0][67:0] finger_pilot_late,
  input  logic [NUM_FINGERS-1:0][11:0] finger_pointer,
  input  logic [NUM_FINGERS-1:0][8:0]  finger_pointer_frame_chip,
  input  logic [NUM_FINGERS-1:0]       finger_assigned,
  input  logic [NUM_FINGERS-1:0]       finger_rebase_pending,
  input  logic [NUM_FINGERS-1:0]       estimate_valid,

  // Moves and common steps
  output logic [NUM_FINGERS-1:0]       move_valid,
  output logic                         move_dir,
  output logic                         step_valid,
  output logic                         step_dir,

  // On-time pilot sums to channel_weighting
  output logic                         ontime_valid,
  output logic [4:0]                   ontime_finger,
  output logic                         ontime_antenna,
  output logic                         ontime_first,
  output logic [33:0]                  ontime_sum,

  // Reports and status
  output logic                         range_report_valid,
  output logic [4:0]                   range_report_finger,
  output logic [11:0]                  range_report_pointer,
  output logic [NUM_FINGERS-1:0][15:0] strength,
  output logic [4:0]                   reference_finger,
  output logic                         reference_valid,
  output logic [15:0]                  step_count,
  output logic                         busy
);

  localparam int                    INDEX_BITS = $clog2(NUM_FINGERS);
  localparam logic [INDEX_BITS-1:0] QUEUE_LAST = INDEX_BITS'(NUM_FINGERS - 1);

  // --------------------------------------------------------------------------
  // Pilot queue
  // --------------------------------------------------------------------------

  // Pilot symbols end at most one per cycle, in the order of the read slots,
  // so a queue of finger indices keeps the order in which fingers finish.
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
  logic                   head_pilot_valid;
  logic                   capture;

  assign arrival = finger_pilot_valid & ~queued;
  assign queue_push = |arrival;
  assign head_valid = queue_count != '0;
  assign head_finger = queue_entry[queue_read];
  assign head_pilot_valid = finger_pilot_valid[head_finger];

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
  // Intake
  // --------------------------------------------------------------------------

  // The whole symbol is taken in one cycle and worked on one antenna per
  // cycle, so the finger is free within the round even when every finger
  // ends a pilot symbol in the same round.
  logic                  intake_valid;
  logic                  intake_antenna;
  logic [INDEX_BITS-1:0] intake_finger;
  logic                  intake_first;
  logic [67:0]           intake_early;
  logic [67:0]           intake_ontime;
  logic [67:0]           intake_late;
  logic [33:0]           antenna_early;
  logic [33:0]           antenna_ontime;
  logic [33:0]           antenna_late;
  logic                  intake_clock;

  assign capture = head_valid && head_pilot_valid && (!intake_valid || intake_antenna);
  assign queue_pop = capture || (head_valid && !head_pilot_valid);

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      finger_pilot_ready[f] = capture && (head_finger == INDEX_BITS'(f));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_antenna <= 1'b0;
      intake_finger <= '0;
      intake_first <= 1'b0;
    end else if (capture) begin
      intake_valid <= 1'b1;
      intake_antenna <= 1'b0;
      intake_finger <= head_finger;
      intake_first <= finger_pilot_first[head_finger];
    end else if (intake_valid && !intake_antenna) begin
      intake_antenna <= 1'b1;
    end else begin
      intake_valid <= 1'b0;
    end
  end

  // Symbol capture
  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake_early <= finger_pilot_early[head_finger];
    intake_ontime <= finger_pilot_ontime[head_finger];
    intake_late <= finger_pilot_late[head_finger];
  end

  assign antenna_early = intake_antenna ? intake_early[67:34] : intake_early[33:0];
  assign antenna_ontime = intake_antenna ? intake_ontime[67:34] : intake_ontime[33:0];
  assign antenna_late = intake_antenna ? intake_late[67:34] : intake_late[33:0];

  assign ontime_valid = intake_valid;
  assign ontime_finger = 5'(intake_finger);
  assign ontime_antenna = intake_antenna;
  assign ontime_first = intake_first;
  assign ontime_sum = antenna_ontime;

  // --------------------------------------------------------------------------
  // Energies
  // --------------------------------------------------------------------------

  // A despread sum T = (1 - j) * (a + jb) has TI = a + b and TQ = b - a.
  function automatic logic [11:0] scaled_real(input logic [33:0] rotated);
    return 12'(({rotated[16], rotated[16:0]} + {rotated[33], rotated[33:17]}) >> 6);
  endfunction

  function automatic logic [11:0] scaled_imag(input logic [33:0] rotated);
    return 12'(({rotated[33], rotated[33:17]} - {rotated[16], rotated[16:0]}) >> 6);
  endfunction

  // The square of T >>> 6 is taken from its magnitude, at most 1024.
  function automatic logic [10:0] magnitude(input logic [11:0] value);
    return value[11] ? 11'(-value) : value[10:0];
  endfunction

  // |T >>> 6| for one antenna
  logic                  scaled_valid;
  logic                  scaled_clock;
  logic                  scaled_antenna;
  logic [INDEX_BITS-1:0] scaled_finger;
  logic                  scaled_first;
  logic [10:0]           scaled_early_i;
  logic [10:0]           scaled_early_q;
  logic [10:0]           scaled_ontime_i;
  logic [10:0]           scaled_ontime_q;
  logic [10:0]           scaled_late_i;
  logic [10:0]           scaled_late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= intake_valid;
    end
  end

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (intake_valid),
    .test_enable (scan_en),
    .gated_clk   (scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled_antenna <= intake_antenna;
    scaled_finger <= intake_finger;
    scaled_first <= intake_first;
    scaled_early_i <= magnitude(scaled_real(antenna_early));
    scaled_early_q <= magnitude(scaled_imag(antenna_early));
    scaled_ontime_i <= magnitude(scaled_real(antenna_ontime));
    scaled_ontime_q <= magnitude(scaled_imag(antenna_ontime));
    scaled_late_i <= magnitude(scaled_real(antenna_late));
    scaled_late_q <= magnitude(scaled_imag(antenna_late));
  end

  // Squares
  logic                  square_valid;
  logic                  square_clock;
  logic                  square_antenna;
  logic [INDEX_BITS-1:0] square_finger;
  logic                  square_first;
  logic [20:0]           square_early_i;
  logic [20:0]           square_early_q;
  logic [20:0]           square_ontime_i;
  logic [20:0]           square_ontime_q;
  logic [20:0]           square_late_i;
  logic [20:0]           square_late_q;

  // A magnitude with bit 10 set is exactly 1024, so a 10-bit square will do.
  function automatic logic [20:0] square(input logic [10:0] value);
    return value[10] ? 21'h100000 : 21'(value[9:0] * value[9:0]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= scaled_valid;
    end
  end

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (scaled_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    square_antenna <= scaled_antenna;
    square_finger <= scaled_finger;
    square_first <= scaled_first;
    square_early_i <= square(scaled_early_i);
    square_early_q <= square(scaled_early_q);
    square_ontime_i <= square(scaled_ontime_i);
    square_ontime_q <= square(scaled_ontime_q);
    square_late_i <= square(scaled_late_i);
    square_late_q <= square(scaled_late_q);
  end

  // Early minus late, and on-time, for one antenna
  logic                  energy_valid;
  logic                  energy_clock;
  logic                  energy_antenna;
  logic [INDEX_BITS-1:0] energy_finger;
  logic                  energy_first;
  logic [22:0]           energy_difference;
  logic [21:0]           energy_ontime;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= square_valid;
    end
  end

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clock)
  );

  always_ff @(posedge energy_clock) begin
    energy_antenna <= square_antenna;
    energy_finger <= square_finger;
    energy_first <= square_first;
    energy_difference <= {2'b00, square_early_i} + {2'b00, square_early_q} - {2'b00, square_late_i} - {2'b00, square_late_q};
    energy_ontime <= {1'b0, square_ontime_i} + {1'b0, square_ontime_q};
  end

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  logic [NUM_FINGERS-1:0][27:0] window_difference;
  logic [NUM_FINGERS-1:0][26:0] window_ontime;
  logic [NUM_FINGERS-1:0][3:0]  window_count;
  logic        window_restart;

  // Both antennas are added into one work register. It is free again in
  // the cycle the decision reads it, because fingers come at most every
  // second cycle.
  logic                  work_done;
  logic [INDEX_BITS-1:0] work_finger;
  logic [3:0]            work_count;
  logic [27:0]           work_difference;
  logic [26:0]           work_ontime;
  logic                  work_skip;
  logic [NUM_FINGERS-1:0] settle;
  logic                  work_start_clock;
  logic                  work_sum_clock;

  assign window_restart = energy_first || (window_count[energy_finger] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_done <= 1'b0;
    end else begin
      work_done <= energy_valid && energy_antenna;
    end
  end

  // Window state of the finger, with antenna 0
  clock_gate u_work_start_gate (
    .clk         (clk),
    .enable      (energy_valid && !energy_antenna),
    .test_enable (scan_en),
    .gated_clk   (work_start_clock)
  );

  always_ff @(posedge work_start_clock) begin
    work_finger <= energy_finger;
    work_skip <= settle[energy_finger] && !energy_first;
    work_count <= energy_first ? 4'd0 : window_count[energy_finger];
  end

  // Sums of both antennas
  clock_gate u_work_sum_gate (
    .clk         (clk),
    .enable      (energy_valid),
    .test_enable (scan_en),
    .gated_clk   (work_sum_clock)
  );

  always_ff @(posedge work_sum_clock) begin
    if (!energy_antenna) begin
      work_difference <= (window_restart ? 28'd0 : window_difference[energy_finger]) + {{5{energy_difference[22]}}, energy_difference};
      work_ontime <= (window_restart ? 27'd0 : window_ontime[energy_finger]) + {5'd0, energy_ontime};
    end else begin
      work_difference <= work_difference + {{5{energy_difference[22]}}, energy_difference};
      work_ontime <= work_ontime + {5'd0, energy_ontime};
    end
  end

  // Pointer of the finger's next chip and its W, read with antenna 0.
  // round_chip is delayed two cycles to line up with the fingers' pointer
  // update in the second cycle of a round.
  logic [8:0]  write_chip_early;
  logic [8:0]  write_chip_aligned;
  logic [11:0] side_pointer;
  logic [8:0]  side_pointer_chip;
  logic [8:0]  side_write_chip;
  logic [8:0]  side_delay;
  logic [8:0]  delay_later;
  logic [8:0]  delay_earlier;
  logic        legal_later;
  logic        legal_earlier;
  logic [11:0] finger_offset;
  logic        side_clock;
  logic        legal_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_chip_early <= '0;
      write_chip_aligned <= '0;
    end else begin
      write_chip_early <= round_chip;
      write_chip_aligned <= write_chip_early;
    end
  end

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (energy_valid && !energy_antenna),
    .test_enable (scan_en),
    .gated_clk   (side_clock)
  );

  always_ff @(posedge side_clock) begin
    side_pointer <= finger_pointer[energy_finger];
    side_pointer_chip <= finger_pointer_frame_chip[energy_finger];
    side_write_chip <= write_chip_aligned;
  end

  // A move by one position changes the chip only at a phase wrap.
  assign side_delay = side_write_chip + 9'd1 - side_pointer[11:3];
  assign delay_later = side_delay - 9'(side_pointer[2:0] == 3'd7);
  assign delay_earlier = side_delay + 9'(side_pointer[2:0] == 3'd0);

  clock_gate u_legal_gate (
    .clk         (clk),
    .enable      (energy_valid && energy_antenna),
    .test_enable (scan_en),
    .gated_clk   (legal_clock)
  );

  always_ff @(posedge legal_clock) begin
    legal_later <= (delay_later >= 9'd8) && (delay_later <= 9'd500);
    legal_earlier <= (delay_earlier >= 9'd8) && (delay_earlier <= 9'd500);
    finger_offset <= {side_pointer[11:3] - side_pointer_chip, side_pointer[2:0]};
  end

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------

  logic [3:0]  window_limit;
  logic        window_end;
  logic [26:0] ontime_scaled;
  logic [28:0] difference_wide;
  logic [28:0] ontime_wide;
  logic        want_earlier;
  logic        want_later;
  logic        work_assigned;
  logic        want_move;
  logic        legal;
  logic        make_move;
  logic [15:0] new_strength;

  assign window_limit = (window_k > 3'd4) ? 4'd15 : 4'((5'd1 << window_k) - 5'd1);
  assign window_end = work_done && !work_skip && (work_count >= window_limit);

  assign ontime_scaled = work_ontime >> threshold;
  assign difference_wide = {work_difference[27], work_difference};
  assign ontime_wide = {2'b00, ontime_scaled};
  assign want_earlier = $signed(difference_wide) > $signed(ontime_wide);
  assign want_later = $signed(difference_wide + ontime_wide) < 0;

  assign work_assigned = finger_assigned[work_finger];
  assign want_move = window_end && work_assigned && (want_earlier || want_later);
  assign legal = want_later ? legal_later : legal_earlier;
  assign make_move = want_move && track_enable && legal;
  assign new_strength = {1'b0, work_ontime[26:12]};

  // Window store, one gate per finger
  logic [NUM_FINGERS-1:0] window_clock;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_window
    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (work_done && (work_finger == INDEX_BITS'(f))),
      .test_enable (scan_en),
      .gated_clk   (window_clock[f])
    );

    always_ff @(posedge window_clock[f]) begin
      window_difference[f] <= work_difference;
      window_ontime[f] <= work_ontime;
      window_count[f] <= (window_end || work_skip) ? 4'd0 : work_count + 4'd1;
    end
  end

  // The pilot symbol after a move was despread at the old position, so it
  // is left out and the next window starts after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if (make_move && (work_finger == INDEX_BITS'(f))) begin
          settle[f] <= 1'b1;
        end else if (energy_valid && !energy_antenna && energy_first && (energy_finger == INDEX_BITS'(f))) begin
          settle[f] <= 1'b0;
        end else if (work_done && work_skip && (work_finger == INDEX_BITS'(f))) begin
          settle[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_valid <= '0;
      move_dir <= 1'b0;
    end else begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        move_valid[f] <= make_move && (work_finger == INDEX_BITS'(f));
      end
      if (make_move) begin
        move_dir <= want_later;
      end
    end
  end

  // Strength report, one gate per finger
  logic [NUM_FINGERS-1:0] strength_clock;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_strength
    clock_gate u_strength_gate (
      .clk         (clk),
      .enable      (window_end && (work_finger == INDEX_BITS'(f))),
      .test_enable (scan_en),
      .gated_clk   (strength_clock[f])
    );

    always_ff @(posedge strength_clock[f] or negedge rst_n) begin
      if (!rst_n) begin
        strength[f] <= '0;
      end else begin
        strength[f] <= new_strength;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference path and common steps
  // --------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] reference_q;
  logic                  reference_set;
  logic [26:0]           reference_strength;
  logic [11:0]           reference_pointer;
  logic [8:0]            reference_pointer_chip;
  logic [11:0]           reference_offset;
  logic [11:0]           offset_difference;
  logic                  stronger;
  logic                  earlier_path;
  logic                  decision_valid;
  logic                  decision_report;
  logic                  decision_later;
  logic [11:0]           decision_pointer;
  logic [INDEX_BITS-1:0] decision_finger;
  logic                  decision_eligible;
  logic                  decision_better;
  logic                  decision_move;
  logic [2:0]            moved_phase;
  logic [26:0]           decision_strength;
  logic [11:0]           decision_offset;
  logic                  become_reference;
  logic                  any_pending;
  logic [2:0]            step_hold;
  logic                  make_step;
  logic                  decision_clock;
  logic                  reference_clock;
  logic                  range_report_clock;
  logic                  step_count_clock;

  assign reference_valid = reference_set && finger_assigned[reference_q] && estimate_valid[reference_q];
  assign reference_finger = 5'(reference_q);
  assign reference_pointer = finger_pointer[reference_q];
  assign reference_pointer_chip = finger_pointer_frame_chip[reference_q];

  // Decision stage: compare with the reference. Decisions come at most every
  // second cycle, so the reference revised by the previous one is in place.
  assign offset_difference = finger_offset - reference_offset;
  // A margin of one eighth keeps two paths of equal strength from taking turns
  assign stronger = {1'b0, work_ontime} > ({1'b0, reference_strength} + {4'd0, reference_strength[26:3]});
  assign earlier_path = offset_difference[11] || ((offset_difference == 12'd0) && (work_finger < reference_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_report <= 1'b0;
    end else begin
      decision_valid <= window_end;
      decision_report <= want_move && track_enable && !legal;
    end
  end

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (window_end),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_later <= want_later;
    decision_pointer <= side_pointer;
    decision_finger <= work_finger;
    decision_eligible <= work_assigned && estimate_valid[work_finger];
    decision_better <= ref_mode ? earlier_path : stronger;
    decision_move <= make_move;
    decision_strength <= work_ontime;
    decision_offset <= finger_offset;
  end

  // Revision stage, with the on-time phase after the finger's own move
  assign moved_phase = decision_pointer[2:0] + (decision_move ? {{2{!decision_later}}, 1'b1} : 3'd0);
  assign become_reference = decision_valid && decision_eligible
                         && (!reference_valid || (decision_finger == reference_q) || decision_better);
  assign any_pending = |(finger_assigned & finger_rebase_pending);
  assign make_step = become_reference && step_enable && !any_pending && (step_hold == 3'd0) && (moved_phase != 3'd0);

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (become_reference),
    .test_enable (scan_en),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge reference_clock or negedge rst_n) begin
    if (!rst_n) begin
      reference_q <= '0;
      reference_strength <= '0;
    end else begin
      reference_q <= decision_finger;
      reference_strength <= decision_strength;
    end
  end

  // The reference ends when its finger stops being assigned (a release or a
  // timeline break), so the finger's next assignment becomes the reference
  // again only at one of its decisions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_set <= 1'b0;
    end else if (become_reference) begin
      reference_set <= 1'b1;
    end else if (!finger_assigned[reference_q]) begin
      reference_set <= 1'b0;
    end
  end

  // The path offset of a new reference comes from its decision, and is then
  // refreshed from the finger every cycle.
  always_ff @(posedge clk) begin
    if (become_reference) begin
      reference_offset <= decision_offset;
    end else begin
      reference_offset <= {reference_pointer[11:3] - reference_pointer_chip, reference_pointer[2:0]};
    end
  end

  // RANGE report of a move that would leave the legal range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_report_valid <= 1'b0;
    end else begin
      range_report_valid <= decision_report;
    end
  end

  clock_gate u_range_report_gate (
    .clk         (clk),
    .enable      (decision_report),
    .test_enable (scan_en),
    .gated_clk   (range_report_clock)
  );

  always_ff @(posedge range_report_clock or negedge rst_n) begin
    if (!rst_n) begin
      range_report_finger <= '0;
      range_report_pointer <= '0;
    end else begin
      range_report_finger <= 5'(decision_finger);
      range_report_pointer <= decision_later ? decision_pointer + 12'd1 : decision_pointer - 12'd1;
    end
  end

  // Further steps wait seven cycles after step_valid, until the step tree has
  // brought the re-base to the fingers and their pending flags show it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_dir <= 1'b0;
      step_hold <= '0;
    end else begin
      step_valid <= make_step;
      if (make_step) begin
        step_dir <= moved_phase[2];
        step_hold <= 3'd7;
      end else if (step_hold != 3'd0) begin
        step_hold <= step_hold - 3'd1;
      end
    end
  end

  // Step counter
  clock_gate u_step_count_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (step_count_clock)
  );

  always_ff @(posedge step_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign busy = (|finger_assigned)
             || head_valid
             || intake_valid
             || scaled_valid
             || square_valid
             || energy_valid
             || work_done
             || decision_valid
             || decision_report
             || (step_hold != 3'd0)
             || step_valid
             || range_report_valid
             || (|move_valid);

endmodule
