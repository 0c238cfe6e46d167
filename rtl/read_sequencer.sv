// ============================================================================
// read_sequencer.sv
// Sample bank rounds and broadcast of finger samples
// ============================================================================

module read_sequencer #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         resampler_run,
  input  logic                         resampler_flush,
  output logic                         resampler_active,

  input  logic                         chip_ready,
  input  logic [8:0]                   chip_address,
  input  logic                         chip_first,
  input  logic [7:0][31:0]             chip_data,
  input  logic                         writer_busy,
  output logic                         chip_taken,

  output logic [7:0]                   bank_chip_select,
  output logic [7:0]                   bank_write_enable,
  output logic [7:0][8:0]              bank_address,
  output logic [7:0][31:0]             bank_write_data,
  input  logic [7:0][31:0]             bank_read_data,

  output logic                         round_start,
  output logic [8:0]                   round_chip,
  output logic [9:0]                   fresh_chips,

  input  logic [NUM_FINGERS-1:0]       finger_active,
  input  logic [NUM_FINGERS-1:0][11:0] finger_early_pos,
  input  logic [NUM_FINGERS-1:0][11:0] finger_ontime_pos,
  input  logic [NUM_FINGERS-1:0][11:0] finger_late_pos,

  output logic                         bcast_valid,
  output logic [4:0]                   bcast_finger,
  output logic [31:0]                  bcast_early,
  output logic [31:0]                  bcast_ontime,
  output logic [31:0]                  bcast_late,

  output logic [8:0]                   write_chip,
  output logic [9:0]                   fresh_count
);

  localparam int         INDEX_BITS  = $clog2(NUM_FINGERS);
  localparam logic [4:0] LAST_SLOT   = 5'(NUM_FINGERS);
  localparam logic [4:0] LAST_FINGER = 5'(NUM_FINGERS - 1);

  // round_start reaches the fingers in slot 1. Finger 0 is sampled two
  // cycles later, and the write of the round is loaded in the same slot.
  localparam logic [4:0] SAMPLE_SLOT = 5'd3;

  // --------------------------------------------------------------------------
  // Round schedule
  // --------------------------------------------------------------------------

  logic       round_running;
  logic [4:0] round_slot;
  logic       round_free;
  logic       round_go;
  logic       write_pending;
  logic       write_load;
  logic       pipeline_busy;
  logic       fresh_clear;
  logic [8:0] round_write_chip;
  logic [9:0] fresh;
  logic       announce;

  assign round_free = !round_running || (round_slot == LAST_SLOT);
  assign round_go = chip_ready && round_free && !resampler_flush;
  assign write_load = write_pending && (round_slot == SAMPLE_SLOT) && !resampler_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_running <= 1'b0;
      round_slot <= '0;
    end else if (round_go) begin
      round_running <= 1'b1;
      round_slot <= '0;
    end else if (round_running) begin
      round_running <= (round_slot != LAST_SLOT);
      round_slot <= round_slot + 5'd1;
    end
  end

  // A break empties the chip buffers, so it also cancels a write not yet loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (round_go) begin
      write_pending <= 1'b1;
    end else if (write_load || resampler_flush) begin
      write_pending <= 1'b0;
    end
  end

  // Chip and fresh count
  assign fresh_clear = !resampler_run && !writer_busy && !pipeline_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_write_chip <= '0;
    end else if (round_go) begin
      round_write_chip <= chip_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else if (resampler_flush || fresh_clear) begin
      fresh <= '0;
    end else if (round_go) begin
      if (chip_first) begin
        fresh <= 10'd1;
      end else if (!fresh[9]) begin
        fresh <= fresh + 10'd1;
      end
    end
  end

  // Announcement to the fingers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce <= 1'b0;
      round_start <= 1'b0;
      round_chip <= '0;
      fresh_chips <= '0;
    end else begin
      announce <= round_go;
      round_start <= announce;
      if (announce) begin
        round_chip <= round_write_chip;
      end
      if (resampler_flush || fresh_clear) begin
        fresh_chips <= '0;
      end else if (announce) begin
        fresh_chips <= fresh;
      end
    end
  end

  assign write_chip = round_chip;
  assign fresh_count = fresh_chips;

  // --------------------------------------------------------------------------
  // Position sampling
  // --------------------------------------------------------------------------

  logic                  sample_on;
  logic [4:0]            sample_finger;
  logic [INDEX_BITS-1:0] sample_index;
  logic                  position_valid;
  logic [4:0]            position_finger;
  logic [11:0]           position_early;
  logic [11:0]           position_ontime;
  logic [11:0]           position_late;

  assign sample_index = sample_finger[INDEX_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_on <= 1'b0;
      sample_finger <= '0;
    end else if (round_running && (round_slot == SAMPLE_SLOT - 5'd1)) begin
      sample_on <= 1'b1;
      sample_finger <= '0;
    end else if (sample_on) begin
      sample_on <= (sample_finger != LAST_FINGER);
      sample_finger <= sample_finger + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_finger <= '0;
      position_early <= '0;
      position_ontime <= '0;
      position_late <= '0;
    end else begin
      position_valid <= sample_on && finger_active[sample_index];
      if (sample_on && finger_active[sample_index]) begin
        position_finger <= sample_finger;
        position_early <= finger_early_pos[sample_index];
        position_ontime <= finger_ontime_pos[sample_index];
        position_late <= finger_late_pos[sample_index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports and capture
  // --------------------------------------------------------------------------

  // Each bank keeps its port registers and its capture register in one
  // generate block, so that the layout can place them beside the bank.
  logic [7:0][31:0] captured_word;
  logic [7:0]       read_issued;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        hit_early;
    logic        hit_ontime;
    logic        hit_late;
    logic        hit;
    logic [8:0]  read_address;
    logic        select;
    logic        write;
    logic [8:0]  address;
    logic        issued;
    logic [31:0] capture_word;

    assign hit_early = (position_early[2:0] == 3'(bank));
    assign hit_ontime = (position_ontime[2:0] == 3'(bank));
    assign hit_late = (position_late[2:0] == 3'(bank));
    assign hit = position_valid && (hit_early || hit_ontime || hit_late);

    always_comb begin
      if (hit_early) begin
        read_address = position_early[11:3];
      end else if (hit_ontime) begin
        read_address = position_ontime[11:3];
      end else begin
        read_address = position_late[11:3];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 1'b0;
        write <= 1'b0;
        address <= '0;
      end else if (write_load) begin
        select <= 1'b1;
        write <= 1'b1;
        address <= round_write_chip;
      end else begin
        select <= hit;
        write <= 1'b0;
        if (hit) begin
          address <= read_address;
        end
      end
    end

    // Read data follows the falling edge of the access cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued <= 1'b0;
      end else begin
        issued <= select && !write;
      end
    end

    logic capture_clock;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (issued),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        capture_word <= '0;
      end else begin
        capture_word <= bank_read_data[bank];
      end
    end

    assign bank_chip_select[bank] = select;
    assign bank_write_enable[bank] = write;
    assign bank_address[bank] = address;
    assign captured_word[bank] = capture_word;
    assign read_issued[bank] = issued;
  end

  assign bank_write_data = chip_data;

  // Every bank writes in the same slot, so bank 0 marks it.
  assign chip_taken = bank_write_enable[0];

  // --------------------------------------------------------------------------
  // Tags through bank access and capture
  // --------------------------------------------------------------------------

  logic       bank_tag_valid;
  logic [4:0] bank_tag_finger;
  logic [2:0] bank_tag_early;
  logic [2:0] bank_tag_ontime;
  logic [2:0] bank_tag_late;
  logic       access_tag_valid;
  logic [4:0] access_tag_finger;
  logic [2:0] access_tag_early;
  logic [2:0] access_tag_ontime;
  logic [2:0] access_tag_late;
  logic       capture_tag_valid;
  logic [4:0] capture_tag_finger;
  logic [2:0] capture_tag_early;
  logic [2:0] capture_tag_ontime;
  logic [2:0] capture_tag_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_tag_valid <= 1'b0;
      bank_tag_finger <= '0;
      bank_tag_early <= '0;
      bank_tag_ontime <= '0;
      bank_tag_late <= '0;
      access_tag_valid <= 1'b0;
      access_tag_finger <= '0;
      access_tag_early <= '0;
      access_tag_ontime <= '0;
      access_tag_late <= '0;
      capture_tag_valid <= 1'b0;
      capture_tag_finger <= '0;
      capture_tag_early <= '0;
      capture_tag_ontime <= '0;
      capture_tag_late <= '0;
    end else begin
      bank_tag_valid <= position_valid;
      if (position_valid) begin
        bank_tag_finger <= position_finger;
        bank_tag_early <= position_early[2:0];
        bank_tag_ontime <= position_ontime[2:0];
        bank_tag_late <= position_late[2:0];
      end
      access_tag_valid <= bank_tag_valid;
      if (bank_tag_valid) begin
        access_tag_finger <= bank_tag_finger;
        access_tag_early <= bank_tag_early;
        access_tag_ontime <= bank_tag_ontime;
        access_tag_late <= bank_tag_late;
      end
      capture_tag_valid <= access_tag_valid;
      if (access_tag_valid) begin
        capture_tag_finger <= access_tag_finger;
        capture_tag_early <= access_tag_early;
        capture_tag_ontime <= access_tag_ontime;
        capture_tag_late <= access_tag_late;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selection and broadcast
  // --------------------------------------------------------------------------

  logic        select_valid;
  logic [4:0]  select_finger;
  logic [31:0] select_early;
  logic [31:0] select_ontime;
  logic [31:0] select_late;

  logic select_clock;
  logic bcast_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (capture_tag_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (bcast_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      select_valid <= capture_tag_valid;
      bcast_valid <= select_valid;
    end
  end

  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      select_finger <= '0;
      select_early <= '0;
      select_ontime <= '0;
      select_late <= '0;
    end else begin
      select_finger <= capture_tag_finger;
      select_early <= captured_word[capture_tag_early];
      select_ontime <= captured_word[capture_tag_ontime];
      select_late <= captured_word[capture_tag_late];
    end
  end

  always_ff @(posedge bcast_clock or negedge rst_n) begin
    if (!rst_n) begin
      bcast_finger <= '0;
      bcast_early <= '0;
      bcast_ontime <= '0;
      bcast_late <= '0;
    end else begin
      bcast_finger <= select_finger;
      bcast_early <= select_early;
      bcast_ontime <= select_ontime;
      bcast_late <= select_late;
    end
  end

  // --------------------------------------------------------------------------
  // Branch activity
  // --------------------------------------------------------------------------

  // The run level passes three branch registers before it counts as an
  // acknowledgement, so a lone edge of a closing clock gate cannot start
  // the resampler.
  logic [2:0] run_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_acknowledge <= '0;
    end else begin
      run_acknowledge <= {run_acknowledge[1:0], resampler_run};
    end
  end

  assign pipeline_busy = round_running
                      || announce
                      || round_start
                      || sample_on
                      || position_valid
                      || (|bank_chip_select)
                      || (|read_issued)
                      || capture_tag_valid
                      || select_valid
                      || bcast_valid;

  assign resampler_active = run_acknowledge[2] || writer_busy || pipeline_busy || (fresh != 10'd0);

endmodule
