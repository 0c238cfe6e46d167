// ============================================================================
// rx_fifo.sv
// Sample FIFO into the core clock, with restart handshake
// ============================================================================

module rx_fifo (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  output logic        available,
  output logic [31:0] head_data,
  output logic        timeline_break,
  output logic [15:0] sample_drops
);

  // The sample side leaves OFFER for IDLE when the core does not answer
  // within this many sample cycles. That only happens when the core side was
  // reset during OFFER and waits for write_run at 0.
  localparam logic [3:0] OFFER_CYCLES = 4'd15;

  function automatic logic [4:0] pointer_gray(input logic [4:0] binary);
    pointer_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] count_gray(input logic [15:0] binary);
    count_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] count_binary(input logic [15:0] gray);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      count_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  logic [31:0] storage [16];
  logic [4:0]  write_gray;
  logic        write_run;
  logic [15:0] drop_gray;
  logic [4:0]  read_gray;
  logic        read_run;

  // ==========================================================================
  // Sample side
  // ==========================================================================

  // The run flags are registers of their own, because they cross clocks.
  // IDLE has write_run at 0, OFFER has write_run alone, RUN has both flags.
  logic         write_active;
  logic [3:0]   write_cycles;
  logic [4:0]   write_pointer;
  logic [4:0]   read_gray_synced;
  logic         read_run_synced;
  logic         full;
  logic         write_now;
  logic         overflow;

  sync_cell #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_read_gray_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_run_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (read_run),
    .q     (read_run_synced)
  );

  assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign write_now = write_active && read_run_synced && rx_valid && !full;
  assign overflow = write_active && read_run_synced && rx_valid && full;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_run <= 1'b0;
      write_active <= 1'b0;
      write_cycles <= '0;
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!write_run) begin
      if ((write_cycles != 4'd0) && !read_run_synced) begin
        write_run <= 1'b1;
        write_cycles <= '0;
      end else begin
        write_cycles <= 4'd1;
      end
    end else if (!write_active) begin
      if (read_run_synced) begin
        write_active <= 1'b1;
      end else if (write_cycles == OFFER_CYCLES) begin
        write_run <= 1'b0;
        write_cycles <= '0;
      end else begin
        write_cycles <= write_cycles + 4'd1;
      end
    end else if (!read_run_synced || overflow) begin
      write_run <= 1'b0;
      write_active <= 1'b0;
      write_cycles <= '0;
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_now) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= pointer_gray(write_pointer + 5'd1);
    end
  end

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        storage[entry] <= '0;
      end
    end else if (write_now) begin
      storage[write_pointer[3:0]] <= rx_data;
    end
  end

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      drop_gray <= '0;
    end else if (overflow) begin
      drop_gray <= count_gray(count_binary(drop_gray) + 16'd1);
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // read_armed is set once the sample side was seen stopped, and read_run
  // follows when it offers again.
  logic        read_armed;
  logic [4:0]  read_pointer;
  logic [4:0]  write_gray_synced;
  logic        write_run_synced;
  logic [15:0] drop_gray_synced;
  logic [1:0]  synced_ready;
  logic        take;

  sync_cell #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_run),
    .q     (write_run_synced)
  );

  sync_cell #(
    .WIDTH  (16),
    .STAGES (2)
  ) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_gray_synced)
  );

  // The synchronizers show their reset value until two edges after a core
  // reset. That 0 must not pass for a stopped sample side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_ready <= '0;
    end else begin
      synced_ready <= {synced_ready[0], 1'b1};
    end
  end

  assign available = read_run && (read_gray != write_gray_synced);
  assign take = pop && available;
  assign head_data = storage[read_pointer[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run <= 1'b0;
      read_armed <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      timeline_break <= 1'b0;
    end else begin
      timeline_break <= 1'b0;
      if (!read_run) begin
        if (!read_armed) begin
          read_armed <= synced_ready[1] && !write_run_synced;
        end else if (write_run_synced) begin
          read_run <= 1'b1;
          read_armed <= 1'b0;
        end
      end else if (!write_run_synced) begin
        read_run <= 1'b0;
        read_armed <= 1'b1;
        read_pointer <= '0;
        read_gray <= '0;
        timeline_break <= 1'b1;
      end else if (take) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray <= pointer_gray(read_pointer + 5'd1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop count
  // --------------------------------------------------------------------------

  // SAMPLE_DROPS is kept on the core side, so that a core reset clears it and
  // a sample reset does not. A step of the synchronized Gray count counts
  // once it has held for two cycles; any other change, such as the count
  // clearing in a sample reset, only moves the reference.
  logic [15:0] drop_observed;
  logic [15:0] drop_reference;
  logic        drop_based;
  logic        drop_is_same;
  logic        drop_is_step;
  logic        step_seen;
  logic        jump_seen;

  assign drop_observed = count_binary(drop_gray_synced);
  assign drop_is_same = (drop_observed == drop_reference);
  assign drop_is_step = (drop_observed == drop_reference + 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_reference <= '0;
      drop_based <= 1'b0;
      step_seen <= 1'b0;
      jump_seen <= 1'b0;
      sample_drops <= '0;
    end else if (!drop_based) begin
      if (synced_ready[1]) begin
        drop_reference <= drop_observed;
        drop_based <= 1'b1;
      end
    end else begin
      step_seen <= drop_is_step;
      jump_seen <= !drop_is_same && !drop_is_step;
      if (drop_is_step && step_seen) begin
        drop_reference <= drop_observed;
        sample_drops <= sample_drops + 16'd1;
      end else if (!drop_is_same && !drop_is_step && jump_seen) begin
        drop_reference <= drop_observed;
      end
    end
  end

endmodule
