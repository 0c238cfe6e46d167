// ============================================================================
// timing_nco.sv
// Output timing of the resamplers and common steps
// ============================================================================

module timing_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] nco_freq,
  input  logic        run,
  input  logic        timeline_break,

  output logic        pop,
  input  logic        available,
  input  logic [31:0] head_data,

  input  logic        step_valid,
  input  logic        step_dir,
  output logic        rebase_valid,
  output logic [11:0] rebase_position,

  output logic        resampler_busy,
  output logic        resampler_run,
  output logic        resampler_flush,
  input  logic        resampler_active,
  output logic        sample_valid,
  output logic [31:0] sample,
  output logic        emit_valid,
  output logic [9:0]  emit_mu,
  output logic [11:0] emit_index,
  output logic        emit_first
);

  typedef enum logic [1:0] {
    RESAMPLER_STOPPED  = 2'd0,
    RESAMPLER_STARTING = 2'd1,
    RESAMPLER_RUNNING  = 2'd2
  } resampler_state_t;

  logic [28:0]      phi;
  logic [27:0]      interval_freq;
  logic [11:0]      index;
  logic             interval_active;
  logic [2:0]       received;
  logic [2:0]       started_samples;
  resampler_state_t resampler_state;
  resampler_state_t resampler_state_next;
  logic             chip_write;
  logic             chip_first;
  logic             first_pending;
  logic [11:0]      position_held;

  // --------------------------------------------------------------------------
  // Phase adder
  // --------------------------------------------------------------------------

  // The phase update closes in one cycle, so the 28-bit sum uses a
  // Kogge-Stone carry network rather than a ripple chain.
  logic [27:0] half_sum;
  logic [27:0] carry_generate;
  logic [27:0] carry_propagate;
  logic [28:0] phi_sum;

  always_comb begin
    half_sum = phi[27:0] ^ interval_freq;
    carry_generate = phi[27:0] & interval_freq;
    carry_propagate = half_sum;
    for (int level = 0; level < 5; level++) begin
      for (int bit_index = 27; bit_index >= (1 << level); bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - (1 << level)]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - (1 << level)];
      end
    end
    phi_sum = {carry_generate[27], half_sum ^ {carry_generate[26:0], 1'b0}};
  end

  // --------------------------------------------------------------------------
  // Output loop
  // --------------------------------------------------------------------------

  logic        emit_now;
  logic        skip_now;
  logic        reopen;
  logic        interval_done;
  logic        first_phase;
  logic        write_start;
  logic        emit_write;
  logic        chip_open;
  logic        counting;
  logic [2:0]  received_after;
  logic [11:0] index_after;
  logic [2:0]  top_full;
  logic [2:0]  top_stepped;
  logic [26:0] phi_low;
  logic [28:0] phi_stepped;

  assign emit_now = interval_active && !phi[28];
  assign skip_now = interval_active && phi[28];

  // An advancing step while waiting for the next sample can place the next
  // output back in the interval just processed, whose window the resamplers
  // still hold. That interval is then opened again, and the sample waits.
  assign reopen = step_valid && step_dir && !interval_active && received[2] && (phi[28:27] == 2'd0) && !timeline_break;
  assign first_phase = (index[2:0] == 3'd0);
  assign write_start = run && (resampler_state == RESAMPLER_RUNNING) && started_samples[2];
  assign emit_write = first_phase ? write_start : chip_write;
  assign chip_open = chip_write && !first_phase;
  assign counting = (resampler_state == RESAMPLER_RUNNING) || ((resampler_state == RESAMPLER_STARTING) && resampler_active);

  // The next sample is read only between intervals.
  assign pop = !interval_active && available && !reopen;
  assign received_after = received[2] ? received : received + 3'd1;
  assign index_after = emit_now ? index + 12'd1 : index;

  // Phase in units of 2^27 above bit 27, counted from the start of the
  // interval whose window the resamplers hold (waiting adds one sample).
  always_comb begin
    if (emit_now) begin
      top_full = {1'b0, phi_sum[28:27]};
      phi_low = phi_sum[26:0];
    end else if (skip_now) begin
      top_full = {1'b0, phi[28:27]};
      phi_low = phi[26:0];
    end else begin
      top_full = {1'b0, phi[28:27]} + 3'd2;
      phi_low = phi[26:0];
    end
  end

  // Common step of half a sample. A position before the start of the held
  // interval is limited to that start.
  always_comb begin
    top_stepped = top_full;
    if (step_valid && step_dir) begin
      if (top_full != 3'd0) begin
        top_stepped = top_full - 3'd1;
      end
    end else if (step_valid) begin
      top_stepped = top_full + 3'd1;
    end
    if (!interval_active && !received[2] && top_stepped < 3'd2) begin
      top_stepped = 3'd2;
    end
    interval_done = (emit_now || skip_now || reopen) ? (top_stepped >= 3'd2) : 1'b0;
    if (top_stepped >= 3'd2) begin
      phi_stepped = {2'(top_stepped - 3'd2), phi_low};
    end else begin
      phi_stepped = {top_stepped[1:0], phi_low};
    end
    if (step_valid && step_dir && top_full == 3'd0) begin
      phi_stepped[26:0] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
      index <= '0;
      interval_active <= 1'b0;
      interval_freq <= '0;
      received <= '0;
      started_samples <= '0;
      chip_write <= 1'b0;
      chip_first <= 1'b0;
      first_pending <= 1'b1;
    end else if (timeline_break) begin
      phi <= '0;
      index <= '0;
      interval_active <= 1'b0;
      received <= '0;
      started_samples <= '0;
      chip_write <= 1'b0;
      chip_first <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      phi <= phi_stepped;
      index <= index_after;

      if (pop) begin
        interval_active <= received_after[2];
        interval_freq <= nco_freq;
        received <= received_after;
      end else if (reopen) begin
        interval_active <= 1'b1;
      end else if (interval_done) begin
        interval_active <= 1'b0;
      end

      if (!counting) begin
        started_samples <= '0;
      end else if (pop && !started_samples[2]) begin
        started_samples <= started_samples + 3'd1;
      end

      if (emit_now && first_phase) begin
        chip_write <= write_start;
        chip_first <= first_pending;
      end

      if (resampler_state != RESAMPLER_RUNNING) begin
        first_pending <= 1'b1;
      end else if (emit_now && first_phase && write_start) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Outputs to be written, towards the resamplers and chip buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_mu <= '0;
      emit_index <= '0;
      emit_first <= 1'b0;
    end else begin
      emit_valid <= emit_now && emit_write && !timeline_break;
      if (emit_now && emit_write) begin
        emit_mu <= phi[27:18];
        emit_index <= index;
        emit_first <= first_phase ? first_pending : chip_first;
      end
    end
  end

  assign sample_valid = pop;
  assign sample = head_data;

  // --------------------------------------------------------------------------
  // Re-base position
  // --------------------------------------------------------------------------

  // P is the index of the first output whose phase holds the step.
  assign rebase_valid = step_valid && !timeline_break;
  assign rebase_position = rebase_valid ? index_after : position_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_held <= '0;
    end else if (rebase_valid) begin
      position_held <= index_after;
    end
  end

  // --------------------------------------------------------------------------
  // Resampler run control
  // --------------------------------------------------------------------------

  // A stop waits for the end of the chip being written.
  always_comb begin
    resampler_state_next = resampler_state;
    case (resampler_state)
      RESAMPLER_STOPPED: begin
        if (run) begin
          resampler_state_next = RESAMPLER_STARTING;
        end
      end
      RESAMPLER_STARTING: begin
        if (!run) begin
          resampler_state_next = RESAMPLER_STOPPED;
        end else if (resampler_active) begin
          resampler_state_next = RESAMPLER_RUNNING;
        end
      end
      default: begin
        if (!run && !chip_open) begin
          resampler_state_next = RESAMPLER_STOPPED;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resampler_state <= RESAMPLER_STOPPED;
      resampler_busy <= 1'b0;
      resampler_flush <= 1'b0;
    end else begin
      resampler_state <= resampler_state_next;
      resampler_busy <= (resampler_state_next != RESAMPLER_STOPPED) || resampler_active;
      resampler_flush <= timeline_break;
    end
  end

  assign resampler_run = (resampler_state != RESAMPLER_STOPPED);

endmodule
