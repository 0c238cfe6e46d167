// ============================================================================
// lugo_rake.sv
// Resampling finger tracker, top level
// ============================================================================

module lugo_rake #(
  parameter int NUM_FINGERS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,
  output logic [31:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int N = NUM_FINGERS;
  localparam int GROUPS = (N + 3) / 4;
  localparam int HALVES = (GROUPS + 1) / 2;

  // Chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic sample_reset_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_reset_n)
  );

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // Input FIFO and NCO
  logic        fifo_pop;
  logic        fifo_available;
  logic [31:0] fifo_head;
  logic        timeline_break;
  logic [15:0] sample_drops;
  logic        nco_rebase_valid;
  logic [11:0] nco_rebase_position;
  logic        resampler_busy;
  logic        resampler_run;
  logic        resampler_flush;
  logic        resampler_active;
  logic        sample_valid;
  logic [31:0] sample;
  logic        emit_valid;
  logic [9:0]  emit_mu;
  logic [11:0] emit_index;
  logic        emit_first;

  // Resamplers and chip buffers
  logic [15:0]      antenna0_result;
  logic [15:0]      antenna1_result;
  logic             chip_taken;
  logic             chip_ready;
  logic [8:0]       chip_address;
  logic             chip_first;
  logic [7:0][31:0] chip_data;
  logic             writer_busy;

  // Sample banks
  logic [7:0]       sample_chip_select;
  logic [7:0]       sample_write_enable;
  logic [7:0][8:0]  sample_address;
  logic [7:0][31:0] sample_write_data;
  logic [7:0][31:0] sample_read_data;

  // Rounds and broadcast
  logic        round_start;
  logic [8:0]  round_chip;
  logic [9:0]  fresh_chips;
  logic        bcast_valid;
  logic [4:0]  bcast_finger;
  logic [31:0] bcast_early;
  logic [31:0] bcast_ontime;
  logic [31:0] bcast_late;
  logic [8:0]  write_chip;
  logic [9:0]  fresh_count;

  // Fingers
  logic [N-1:0]       finger_active;
  logic [N-1:0][11:0] finger_early_pos;
  logic [N-1:0][11:0] finger_ontime_pos;
  logic [N-1:0][11:0] finger_late_pos;
  logic [N-1:0]       finger_pilot_valid;
  logic [N-1:0]       finger_pilot_ready;
  logic [N-1:0]       finger_pilot_first;
  logic [N-1:0][67:0] finger_pilot_early;
  logic [N-1:0][67:0] finger_pilot_ontime;
  logic [N-1:0][67:0] finger_pilot_late;
  logic [N-1:0][11:0] finger_pointer;
  logic [N-1:0][8:0]  finger_pointer_frame_chip;
  logic [N-1:0]       finger_data_valid;
  logic [N-1:0]       finger_data_ready;
  logic [N-1:0][71:0] finger_data_sum;
  logic [N-1:0]       finger_assigned;
  logic [N-1:0]       finger_rebase_pending;
  logic [N-1:0]       finger_out_of_lock;
  logic [N-1:0][15:0] finger_chips;
  logic [N-1:0][15:0] finger_symbol;
  logic [N-1:0][24:0] finger_progress;

  // Tracker
  logic [N-1:0]       move_valid;
  logic               move_dir;
  logic               step_valid;
  logic               step_dir;
  logic               ontime_valid;
  logic [4:0]         ontime_finger;
  logic               ontime_antenna;
  logic               ontime_first;
  logic [33:0]        ontime_sum;
  logic               range_report_valid;
  logic [4:0]         range_report_finger;
  logic [11:0]        range_report_pointer;
  logic [N-1:0][15:0] strength;
  logic [4:0]         reference_finger;
  logic               reference_valid;
  logic [15:0]        step_count;
  logic               tracker_busy;

  // Weighting
  logic [N-1:0] estimate_valid;
  logic         wsym_valid;
  logic [4:0]   wsym_finger;
  logic [15:0]  wsym_index;
  logic [31:0]  wsym_data;
  logic         wsym_ready;
  logic         weighting_busy;

  // Deskew and combiner
  logic [15:0]       combine_index;
  logic              combine_active;
  logic              index_step;
  logic [N-1:0]      range_begun;
  logic [N-1:0]      read_pending;
  logic [N-1:0]      read_grant;
  logic              open_guard;
  logic              activate;
  logic [15:0]       activate_index;
  logic [N-1:0][1:0] region_state;
  logic [N-1:0][15:0] range_start;
  logic [N-1:0]      region_nonempty;
  logic [3:0]        deskew_read_valid;
  logic [3:0][31:0]  deskew_read_word;
  logic              reads_in_flight;
  logic [11:0]       stored_count;
  logic [3:0]        deskew_chip_select;
  logic [3:0]        deskew_write_enable;
  logic [3:0][8:0]   deskew_address;
  logic [3:0][31:0]  deskew_write_data;
  logic [3:0][31:0]  deskew_read_data;
  logic              drop_valid;
  logic [4:0]        drop_finger;
  logic              flush_valid;
  logic [15:0]       flush_count;
  logic              deskew_busy;
  logic              combiner_busy;
  logic              flush_pending;

  // Host configuration and assignment
  logic         run;
  logic         track_enable;
  logic         step_enable;
  logic         ref_mode;
  logic [27:0]  nco_freq;
  logic [3:0]   sf_log2;
  logic [2:0]   window_k;
  logic [2:0]   threshold;
  logic [1:0]   filter_kf;
  logic [3:0]   weight_shift;
  logic [N-1:0] assign_valid;
  logic [N-1:0] release_valid;
  logic [N-1:0] assign_wake;
  logic [11:0]  assign_pointer;
  logic [17:0]  assign_x_state;
  logic [17:0]  assign_y_state;
  logic [17:0]  assign_x_frame;
  logic [15:0]  assign_frame_chip;
  logic [15:0]  assign_symbol;
  logic [8:0]   assign_ovsf;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic [N-1:0] finger_enable;
  logic         resampler_enable;
  logic         tracker_enable;
  logic         weighting_enable;
  logic         deskew_enable;
  logic [N-1:0] finger_clock;
  logic         resampler_clock;
  logic         tracker_clock;
  logic         weighting_clock;
  logic         deskew_clock;
  logic         step_in_flight;

  for (genvar f = 0; f < N; f++) begin : g_finger_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (finger_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (finger_clock[f])
    );
  end

  clock_gate u_resampler_gate (
    .clk         (clk),
    .enable      (resampler_enable),
    .test_enable (scan_en),
    .gated_clk   (resampler_clock)
  );

  clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (tracker_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clock)
  );

  clock_gate u_weighting_gate (
    .clk         (clk),
    .enable      (weighting_enable),
    .test_enable (scan_en),
    .gated_clk   (weighting_clock)
  );

  clock_gate u_deskew_gate (
    .clk         (clk),
    .enable      (deskew_enable),
    .test_enable (scan_en),
    .gated_clk   (deskew_clock)
  );

  clock_control #(
    .NUM_FINGERS (N)
  ) u_clock_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .finger_assigned  (finger_assigned),
    .finger_wake      (assign_wake),
    .resampler_busy   (resampler_busy),
    .tracker_busy     (tracker_busy),
    .weighting_busy   (weighting_busy),
    .deskew_busy      (deskew_busy | combiner_busy),
    .step_in_flight   (step_in_flight),
    .timeline_break   (timeline_break),
    .flush_pending    (flush_pending),
    .finger_enable    (finger_enable),
    .resampler_enable (resampler_enable),
    .tracker_enable   (tracker_enable),
    .weighting_enable (weighting_enable),
    .deskew_enable    (deskew_enable)
  );

  // ==========================================================================
  // Input FIFO and timing NCO (always on)
  // ==========================================================================

  rx_fifo u_rx_fifo (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_reset_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pop            (fifo_pop),
    .available      (fifo_available),
    .head_data      (fifo_head),
    .timeline_break (timeline_break),
    .sample_drops   (sample_drops)
  );

  logic step_nco_valid;
  logic step_nco_dir;

  timing_nco u_timing_nco (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .nco_freq         (nco_freq),
    .run              (run),
    .timeline_break   (timeline_break),
    .pop              (fifo_pop),
    .available        (fifo_available),
    .head_data        (fifo_head),
    .step_valid       (step_nco_valid),
    .step_dir         (step_nco_dir),
    .rebase_valid     (nco_rebase_valid),
    .rebase_position  (nco_rebase_position),
    .resampler_busy   (resampler_busy),
    .resampler_run    (resampler_run),
    .resampler_flush  (resampler_flush),
    .resampler_active (resampler_active),
    .sample_valid     (sample_valid),
    .sample           (sample),
    .emit_valid       (emit_valid),
    .emit_mu          (emit_mu),
    .emit_index       (emit_index),
    .emit_first       (emit_first)
  );

  // ==========================================================================
  // Resampler branch: resamplers, chip buffers, read rounds, sample banks
  // ==========================================================================

  farrow_resampler u_resampler0 (
    .clk          (resampler_clock),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample       (sample[15:0]),
    .mu           (emit_mu),
    .result       (antenna0_result)
  );

  farrow_resampler u_resampler1 (
    .clk          (resampler_clock),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample       (sample[31:16]),
    .mu           (emit_mu),
    .result       (antenna1_result)
  );

  phase_writer u_phase_writer (
    .clk             (resampler_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .resampler_flush (resampler_flush),
    .emit_valid      (emit_valid),
    .emit_index      (emit_index),
    .emit_first      (emit_first),
    .antenna0_result (antenna0_result),
    .antenna1_result (antenna1_result),
    .chip_taken      (chip_taken),
    .chip_ready      (chip_ready),
    .chip_address    (chip_address),
    .chip_first      (chip_first),
    .chip_data       (chip_data),
    .writer_busy     (writer_busy)
  );

  read_sequencer #(
    .NUM_FINGERS (N)
  ) u_read_sequencer (
    .clk               (resampler_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .resampler_run     (resampler_run),
    .resampler_flush   (resampler_flush),
    .resampler_active  (resampler_active),
    .chip_ready        (chip_ready),
    .chip_address      (chip_address),
    .chip_first        (chip_first),
    .chip_data         (chip_data),
    .writer_busy       (writer_busy),
    .chip_taken        (chip_taken),
    .bank_chip_select  (sample_chip_select),
    .bank_write_enable (sample_write_enable),
    .bank_address      (sample_address),
    .bank_write_data   (sample_write_data),
    .bank_read_data    (sample_read_data),
    .round_start       (round_start),
    .round_chip        (round_chip),
    .fresh_chips       (fresh_chips),
    .finger_active     (finger_active),
    .finger_early_pos  (finger_early_pos),
    .finger_ontime_pos (finger_ontime_pos),
    .finger_late_pos   (finger_late_pos),
    .bcast_valid       (bcast_valid),
    .bcast_finger      (bcast_finger),
    .bcast_early       (bcast_early),
    .bcast_ontime      (bcast_ontime),
    .bcast_late        (bcast_late),
    .write_chip        (write_chip),
    .fresh_count       (fresh_count)
  );

  for (genvar k = 0; k < 8; k++) begin : g_sample_bank
    sram_512x32 u_bank (
      .clk          (resampler_clock),
      .test_mode    (test_mode),
      .chip_select  (sample_chip_select[k]),
      .write_enable (sample_write_enable[k]),
      .write_mask   (4'hf),
      .address      (sample_address[k]),
      .write_data   (sample_write_data[k]),
      .read_data    (sample_read_data[k])
    );
  end

  // ==========================================================================
  // Common step and re-base position trees (always on)
  // ==========================================================================

  // Three register stages each way, one register per group of four fingers
  // in the last stage. The NCO has its own copy in stages 2 and 3, so the
  // step reaches the NCO and every finger in the same cycle.

  logic               step_stage1_valid;
  logic               step_stage1_dir;
  logic [HALVES:0]    step_stage2_valid;
  logic [HALVES:0]    step_stage2_dir;
  logic [GROUPS-1:0]  step_stage3_valid;
  logic [GROUPS-1:0]  step_stage3_dir;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_stage1_valid <= 1'b0;
      step_stage1_dir <= 1'b0;
      step_stage2_valid <= '0;
      step_stage2_dir <= '0;
      step_stage3_valid <= '0;
      step_stage3_dir <= '0;
      step_nco_valid <= 1'b0;
      step_nco_dir <= 1'b0;
    end else begin
      step_stage1_valid <= step_valid;
      step_stage1_dir <= step_dir;
      step_stage2_valid <= {(HALVES + 1){step_stage1_valid}};
      step_stage2_dir <= {(HALVES + 1){step_stage1_dir}};
      for (int g = 0; g < GROUPS; g++) begin
        step_stage3_valid[g] <= step_stage2_valid[g / 2];
        step_stage3_dir[g] <= step_stage2_dir[g / 2];
      end
      step_nco_valid <= step_stage2_valid[HALVES];
      step_nco_dir <= step_stage2_dir[HALVES];
    end
  end

  logic               position_stage1_valid;
  logic [11:0]        position_stage1;
  logic [HALVES-1:0]  position_stage2_valid;
  logic [HALVES-1:0][11:0] position_stage2;
  logic [GROUPS-1:0]  position_stage3_valid;
  logic [GROUPS-1:0][11:0] position_stage3;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      position_stage1_valid <= 1'b0;
      position_stage1 <= '0;
      position_stage2_valid <= '0;
      position_stage2 <= '0;
      position_stage3_valid <= '0;
      position_stage3 <= '0;
    end else begin
      position_stage1_valid <= nco_rebase_valid;
      if (nco_rebase_valid) begin
        position_stage1 <= nco_rebase_position;
      end
      for (int h = 0; h < HALVES; h++) begin
        position_stage2_valid[h] <= position_stage1_valid;
        if (position_stage1_valid) begin
          position_stage2[h] <= position_stage1;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        position_stage3_valid[g] <= position_stage2_valid[g / 2];
        if (position_stage2_valid[g / 2]) begin
          position_stage3[g] <= position_stage2[g / 2];
        end
      end
    end
  end

  assign step_in_flight = step_stage1_valid | (|step_stage2_valid) | (|step_stage3_valid) | step_nco_valid
                        | position_stage1_valid | (|position_stage2_valid) | (|position_stage3_valid);

  // ==========================================================================
  // Fingers
  // ==========================================================================

  for (genvar f = 0; f < N; f++) begin : g_finger
    finger #(
      .INDEX (f)
    ) u_finger (
      .clk                   (finger_clock[f]),
      .rst_n                 (core_rst_n),
      .scan_en               (scan_en),
      .round_start           (round_start),
      .round_chip            (round_chip),
      .fresh_chips           (fresh_chips),
      .active                (finger_active[f]),
      .early_pos             (finger_early_pos[f]),
      .ontime_pos            (finger_ontime_pos[f]),
      .late_pos              (finger_late_pos[f]),
      .bcast_valid           (bcast_valid),
      .bcast_finger          (bcast_finger),
      .bcast_early           (bcast_early),
      .bcast_ontime          (bcast_ontime),
      .bcast_late            (bcast_late),
      .assign_valid          (assign_valid[f]),
      .assign_pointer        (assign_pointer),
      .assign_x_state        (assign_x_state),
      .assign_y_state        (assign_y_state),
      .assign_x_frame        (assign_x_frame),
      .assign_frame_chip     (assign_frame_chip),
      .assign_symbol         (assign_symbol),
      .assign_ovsf           (assign_ovsf),
      .release_valid         (release_valid[f]),
      .timeline_break        (timeline_break),
      .sf_log2               (sf_log2),
      .rebase_valid          (step_stage3_valid[f / 4]),
      .rebase_dir            (step_stage3_dir[f / 4]),
      .rebase_position_valid (position_stage3_valid[f / 4]),
      .rebase_position       (position_stage3[f / 4]),
      .move_valid            (move_valid[f]),
      .move_dir              (move_dir),
      .pilot_valid           (finger_pilot_valid[f]),
      .pilot_ready           (finger_pilot_ready[f]),
      .pilot_first           (finger_pilot_first[f]),
      .pilot_early           (finger_pilot_early[f]),
      .pilot_ontime          (finger_pilot_ontime[f]),
      .pilot_late            (finger_pilot_late[f]),
      .pointer               (finger_pointer[f]),
      .pointer_frame_chip    (finger_pointer_frame_chip[f]),
      .data_valid            (finger_data_valid[f]),
      .data_ready            (finger_data_ready[f]),
      .data_sum              (finger_data_sum[f]),
      .assigned              (finger_assigned[f]),
      .rebase_pending        (finger_rebase_pending[f]),
      .out_of_lock           (finger_out_of_lock[f]),
      .chips_despread        (finger_chips[f]),
      .symbol_index          (finger_symbol[f]),
      .progress              (finger_progress[f])
    );
  end

  // ==========================================================================
  // Tracker and weighting
  // ==========================================================================

  tracker #(
    .NUM_FINGERS (N)
  ) u_tracker (
    .clk                       (tracker_clock),
    .rst_n                     (core_rst_n),
    .scan_en                   (scan_en),
    .track_enable              (track_enable),
    .step_enable               (step_enable),
    .ref_mode                  (ref_mode),
    .window_k                  (window_k),
    .threshold                 (threshold),
    .round_chip                (round_chip),
    .finger_pilot_valid        (finger_pilot_valid),
    .finger_pilot_ready        (finger_pilot_ready),
    .finger_pilot_first        (finger_pilot_first),
    .finger_pilot_early        (finger_pilot_early),
    .finger_pilot_ontime       (finger_pilot_ontime),
    .finger_pilot_late         (finger_pilot_late),
    .finger_pointer            (finger_pointer),
    .finger_pointer_frame_chip (finger_pointer_frame_chip),
    .finger_assigned           (finger_assigned),
    .finger_rebase_pending     (finger_rebase_pending),
    .estimate_valid            (estimate_valid),
    .move_valid                (move_valid),
    .move_dir                  (move_dir),
    .step_valid                (step_valid),
    .step_dir                  (step_dir),
    .ontime_valid              (ontime_valid),
    .ontime_finger             (ontime_finger),
    .ontime_antenna            (ontime_antenna),
    .ontime_first              (ontime_first),
    .ontime_sum                (ontime_sum),
    .range_report_valid        (range_report_valid),
    .range_report_finger       (range_report_finger),
    .range_report_pointer      (range_report_pointer),
    .strength                  (strength),
    .reference_finger          (reference_finger),
    .reference_valid           (reference_valid),
    .step_count                (step_count),
    .busy                      (tracker_busy)
  );

  channel_weighting #(
    .NUM_FINGERS (N)
  ) u_channel_weighting (
    .clk                 (weighting_clock),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .filter_kf           (filter_kf),
    .weight_shift        (weight_shift),
    .finger_assigned     (finger_assigned),
    .ontime_valid        (ontime_valid),
    .ontime_finger       (ontime_finger),
    .ontime_antenna      (ontime_antenna),
    .ontime_first        (ontime_first),
    .ontime_sum          (ontime_sum),
    .finger_data_valid   (finger_data_valid),
    .finger_data_ready   (finger_data_ready),
    .finger_data_sum     (finger_data_sum),
    .finger_symbol_index (finger_symbol),
    .finger_pilot_valid  (finger_pilot_valid),
    .estimate_valid      (estimate_valid),
    .wsym_valid          (wsym_valid),
    .wsym_finger         (wsym_finger),
    .wsym_index          (wsym_index),
    .wsym_data           (wsym_data),
    .wsym_ready          (wsym_ready),
    .busy                (weighting_busy)
  );

  // ==========================================================================
  // Deskew buffer, combiner and deskew banks
  // ==========================================================================

  // The flush follows the break by one cycle, so that the deskew branch has
  // been opened by the break itself.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= timeline_break;
    end
  end

  deskew_buffer #(
    .NUM_FINGERS (N)
  ) u_deskew_buffer (
    .clk               (deskew_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .wsym_valid        (wsym_valid),
    .wsym_finger       (wsym_finger),
    .wsym_index        (wsym_index),
    .wsym_data         (wsym_data),
    .wsym_ready        (wsym_ready),
    .finger_assign     (assign_valid),
    .finger_release    (release_valid),
    .flush             (flush_pending),
    .combine_index     (combine_index),
    .combine_active    (combine_active),
    .index_step        (index_step),
    .range_begun       (range_begun),
    .read_pending      (read_pending),
    .read_grant        (read_grant),
    .open_guard        (open_guard),
    .activate          (activate),
    .activate_index    (activate_index),
    .region_state      (region_state),
    .range_start       (range_start),
    .region_nonempty   (region_nonempty),
    .read_valid        (deskew_read_valid),
    .read_data         (deskew_read_word),
    .reads_in_flight   (reads_in_flight),
    .stored_count      (stored_count),
    .bank_chip_select  (deskew_chip_select),
    .bank_write_enable (deskew_write_enable),
    .bank_address      (deskew_address),
    .bank_write_data   (deskew_write_data),
    .bank_read_data    (deskew_read_data),
    .drop_valid        (drop_valid),
    .drop_finger       (drop_finger),
    .busy              (deskew_busy)
  );

  combiner #(
    .NUM_FINGERS (N)
  ) u_combiner (
    .clk             (deskew_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (flush_pending),
    .region_state    (region_state),
    .range_start     (range_start),
    .region_nonempty (region_nonempty),
    .open_guard      (open_guard),
    .activate        (activate),
    .activate_index  (activate_index),
    .stored_count    (stored_count),
    .combine_index   (combine_index),
    .combine_active  (combine_active),
    .index_step      (index_step),
    .range_begun     (range_begun),
    .read_pending    (read_pending),
    .read_grant      (read_grant),
    .read_valid      (deskew_read_valid),
    .read_data       (deskew_read_word),
    .reads_in_flight (reads_in_flight),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .flush_valid     (flush_valid),
    .flush_count     (flush_count),
    .busy            (combiner_busy)
  );

  for (genvar k = 0; k < 4; k++) begin : g_deskew_bank
    sram_512x32 u_bank (
      .clk          (deskew_clock),
      .test_mode    (test_mode),
      .chip_select  (deskew_chip_select[k]),
      .write_enable (deskew_write_enable[k]),
      .write_mask   (4'hf),
      .address      (deskew_address[k]),
      .write_data   (deskew_write_data[k]),
      .read_data    (deskew_read_data[k])
    );
  end

  // ==========================================================================
  // Host link (always on)
  // ==========================================================================

  host_link #(
    .NUM_FINGERS (N)
  ) u_host_link (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .host_in_data          (host_in_data),
    .host_in_valid         (host_in_valid),
    .host_in_ready         (host_in_ready),
    .host_out_data         (host_out_data),
    .host_out_valid        (host_out_valid),
    .host_out_ready        (host_out_ready),
    .run                   (run),
    .track_enable          (track_enable),
    .step_enable           (step_enable),
    .ref_mode              (ref_mode),
    .nco_freq              (nco_freq),
    .sf_log2               (sf_log2),
    .window_k              (window_k),
    .threshold             (threshold),
    .filter_kf             (filter_kf),
    .weight_shift          (weight_shift),
    .assign_valid          (assign_valid),
    .release_valid         (release_valid),
    .assign_wake           (assign_wake),
    .assign_pointer        (assign_pointer),
    .assign_x_state        (assign_x_state),
    .assign_y_state        (assign_y_state),
    .assign_x_frame        (assign_x_frame),
    .assign_frame_chip     (assign_frame_chip),
    .assign_symbol         (assign_symbol),
    .assign_ovsf           (assign_ovsf),
    .write_chip            (write_chip),
    .fresh_count           (fresh_count),
    .sample_drops          (sample_drops),
    .finger_assigned       (finger_assigned),
    .finger_estimate_valid (estimate_valid),
    .finger_rebase_pending (finger_rebase_pending),
    .finger_out_of_lock    (finger_out_of_lock),
    .finger_pointer        (finger_pointer),
    .finger_chips          (finger_chips),
    .finger_strength       (strength),
    .finger_symbol         (finger_symbol),
    .finger_progress       (finger_progress),
    .reference_finger      (reference_finger),
    .reference_valid       (reference_valid),
    .step_count            (step_count),
    .timeline_break        (timeline_break),
    .range_report_valid    (range_report_valid),
    .range_report_finger   (range_report_finger),
    .range_report_pointer  (range_report_pointer),
    .drop_valid            (drop_valid),
    .drop_finger           (drop_finger),
    .flush_valid           (flush_valid),
    .flush_count           (flush_count),
    .symbol_delivered      (sym_valid & sym_ready)
  );

endmodule
