// ============================================================================
// phase_writer.sv
// Two chip buffers gathering the eight phases of a chip
// ============================================================================

module phase_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             resampler_flush,
  input  logic             emit_valid,
  input  logic [11:0]      emit_index,
  input  logic             emit_first,
  input  logic [15:0]      antenna0_result,
  input  logic [15:0]      antenna1_result,

  input  logic             chip_taken,
  output logic             chip_ready,
  output logic [8:0]       chip_address,
  output logic             chip_first,
  output logic [7:0][31:0] chip_data,
  output logic             writer_busy
);

  // Matches the pipeline depth of farrow_resampler.
  localparam int RESAMPLER_LATENCY = 5;

  // --------------------------------------------------------------------------
  // Output tags alongside the resamplers
  // --------------------------------------------------------------------------

  logic [RESAMPLER_LATENCY-1:0] tag_valid;
  logic [11:0]                  tag_index [RESAMPLER_LATENCY];
  logic [RESAMPLER_LATENCY-1:0] tag_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (resampler_flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[RESAMPLER_LATENCY-2:0], emit_valid};
    end
  end

  // Tag stages
  for (genvar stage = 0; stage < RESAMPLER_LATENCY; stage++) begin : g_tag
    logic        tag_load;
    logic        tag_clock;
    logic [11:0] index_in;
    logic        first_in;

    if (stage == 0) begin : g_first
      assign tag_load = !resampler_flush && emit_valid;
      assign index_in = emit_index;
      assign first_in = emit_first;
    end else begin : g_next
      assign tag_load = !resampler_flush && tag_valid[stage-1];
      assign index_in = tag_index[stage-1];
      assign first_in = tag_first[stage-1];
    end

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
      if (!rst_n) begin
        tag_index[stage] <= '0;
        tag_first[stage] <= 1'b0;
      end else begin
        tag_index[stage] <= index_in;
        tag_first[stage] <= first_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chip buffers
  // --------------------------------------------------------------------------

  logic        arrive;
  logic [2:0]  arrive_phase;
  logic [31:0] arrive_word;
  logic        fill_free;
  logic        dropping;
  logic        drop_arrival;
  logic        store;
  logic        complete;
  logic        restart;
  logic        fill_buffer;
  logic        head_buffer;
  logic [1:0]  buffer_ready;
  logic [8:0]  buffer_address [2];
  logic [1:0]  buffer_first;
  logic        release_head;

  assign arrive = tag_valid[RESAMPLER_LATENCY-1];
  assign arrive_phase = tag_index[RESAMPLER_LATENCY-1][2:0];
  assign arrive_word = {antenna1_result, antenna0_result};
  assign release_head = chip_taken && buffer_ready[head_buffer];
  assign fill_free = !buffer_ready[fill_buffer] || (release_head && (head_buffer == fill_buffer));

  // Chips that arrive faster than rounds can take them (an output interval
  // far below half a sample) find both buffers full. Such a chip is dropped
  // whole, and the next stored chip counts as the first, so that the fresh
  // count restarts across the gap in the banks.
  assign drop_arrival = arrive && ((arrive_phase == 3'd0) ? !fill_free : dropping);
  assign store = arrive && !drop_arrival;
  assign complete = store && (arrive_phase == 3'd7);

  // Phase words sit beside the bank that they are written to.
  for (genvar phase = 0; phase < 8; phase++) begin : g_phase
    logic [31:0] buffer_word [2];
    logic [1:0]  word_load;
    logic [1:0]  word_clock;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_word
      assign word_load[buffer] = store && (arrive_phase == 3'(phase)) && (fill_buffer == 1'(buffer));

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load[buffer]),
        .test_enable (scan_en),
        .gated_clk   (word_clock[buffer])
      );

      always_ff @(posedge word_clock[buffer] or negedge rst_n) begin
        if (!rst_n) begin
          buffer_word[buffer] <= '0;
        end else begin
          buffer_word[buffer] <= arrive_word;
        end
      end
    end

    assign chip_data[phase] = buffer_word[head_buffer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      head_buffer <= 1'b0;
      buffer_ready <= '0;
      dropping <= 1'b0;
      restart <= 1'b0;
    end else if (resampler_flush) begin
      fill_buffer <= 1'b0;
      head_buffer <= 1'b0;
      buffer_ready <= '0;
      dropping <= 1'b0;
      restart <= 1'b0;
    end else begin
      if (arrive && (arrive_phase == 3'd0)) begin
        dropping <= !fill_free;
      end
      if (drop_arrival) begin
        restart <= 1'b1;
      end else if (complete) begin
        restart <= 1'b0;
      end
      if (complete) begin
        fill_buffer <= !fill_buffer;
      end
      if (release_head) begin
        head_buffer <= !head_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (complete && (fill_buffer == 1'(buffer))) begin
          buffer_ready[buffer] <= 1'b1;
        end else if (release_head && (head_buffer == 1'(buffer))) begin
          buffer_ready[buffer] <= 1'b0;
        end
      end
    end
  end

  // Chip tags per buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic address_load;
    logic address_clock;

    assign address_load = !resampler_flush && complete && (fill_buffer == 1'(buffer));

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
      if (!rst_n) begin
        buffer_address[buffer] <= '0;
        buffer_first[buffer] <= 1'b0;
      end else begin
        buffer_address[buffer] <= tag_index[RESAMPLER_LATENCY-1][11:3];
        buffer_first[buffer] <= tag_first[RESAMPLER_LATENCY-1] || restart;
      end
    end
  end

  assign chip_ready = buffer_ready[head_buffer];
  assign chip_address = buffer_address[head_buffer];
  assign chip_first = buffer_first[head_buffer];
  assign writer_busy = (|tag_valid) || (|buffer_ready);

endmodule
