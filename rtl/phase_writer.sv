// ============================================================================
// phase_writer.sv
// Two chip buffers gathering the eight phases of a chip
// ============================================================================

module phase_writer (
  input  logic             clk,
  input  logic             rst_n,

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
      tag_first <= '0;
      for (int stage = 0; stage < RESAMPLER_LATENCY; stage++) begin
        tag_index[stage] <= '0;
      end
    end else if (resampler_flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[RESAMPLER_LATENCY-2:0], emit_valid};
      if (emit_valid) begin
        tag_index[0] <= emit_index;
        tag_first[0] <= emit_first;
      end
      for (int stage = 1; stage < RESAMPLER_LATENCY; stage++) begin
        if (tag_valid[stage-1]) begin
          tag_index[stage] <= tag_index[stage-1];
          tag_first[stage] <= tag_first[stage-1];
        end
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_word[0] <= '0;
        buffer_word[1] <= '0;
      end else if (store && (arrive_phase == 3'(phase))) begin
        buffer_word[fill_buffer] <= arrive_word;
      end
    end

    assign chip_data[phase] = buffer_word[head_buffer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      head_buffer <= 1'b0;
      buffer_ready <= '0;
      buffer_address[0] <= '0;
      buffer_address[1] <= '0;
      buffer_first <= '0;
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
        buffer_address[fill_buffer] <= tag_index[RESAMPLER_LATENCY-1][11:3];
        buffer_first[fill_buffer] <= tag_first[RESAMPLER_LATENCY-1] || restart;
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

  assign chip_ready = buffer_ready[head_buffer];
  assign chip_address = buffer_address[head_buffer];
  assign chip_first = buffer_first[head_buffer];
  assign writer_busy = (|tag_valid) || (|buffer_ready);

endmodule
