// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic        clk;
  logic        sample_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] host_out_data;
  logic [31:0] sym_data;
  logic        host_in_ready;
  logic        host_out_valid;
  logic        sym_valid;

  lugo_rake dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .sample_clk     (sample_clk),
    .sample_rst_n   (1'b1),
    .rx_data        (32'd0),
    .rx_valid       (1'b0),
    .host_in_data   (32'd0),
    .host_in_valid  (1'b0),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b0),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_ready      (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths and the state of every chain, position 0 nearest scan_in
  `include "scan_chains.svh"

  localparam int CYCLES = 2 * MAX_LENGTH + 1;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // sample_clk runs a quarter period behind clk, so that neither chain can
  // lean on the other's edges.
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) clk = ~clk;
  end

  initial begin
    sample_clk = 1'b0;
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) sample_clk = ~sample_clk;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each chain takes a random pattern through scan_in for CYCLES edges. Bit
  // c is applied before edge c, so before edge c a chain of length L shows
  // bit c - L at scan_out, and its position i holds bit c - 1 - i. Once every
  // position is loaded, the state of every flop is compared on each cycle, so
  // that a flop out of its place in the chain order shows within a few bits.
  bit pattern [CHAIN_COUNT][CYCLES];
  logic [MAX_LENGTH-1:0] expected_state [CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] length_mask [CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] wrong_positions [CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] difference;
  int unload_errors [CHAIN_COUNT];
  int unloaded [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom());
      end
      length_mask[chain] = '0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        length_mask[chain][position] = 1'b1;
      end
      expected_state[chain] = '0;
      wrong_positions[chain] = '0;
      unload_errors[chain] = 0;
      unloaded[chain] = 0;
      compared[chain] = 0;
    end
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          unloaded[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - CHAIN_LENGTH[chain]]) begin
            if (unload_errors[chain] < 4) begin
              $display("MISMATCH chain %0d cycle %0d scan_out %b expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - CHAIN_LENGTH[chain]]);
            end
            unload_errors[chain]++;
          end
        end

        if (cycle >= MAX_LENGTH) begin
          compared[chain]++;
          difference = (chain_state[chain] ^ expected_state[chain]) & length_mask[chain];
          if (difference != '0 && wrong_positions[chain] == '0) begin
            for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
              if (difference[position]) begin
                $display("MISMATCH chain %0d cycle %0d position %0d holds %b expected %b", chain, cycle,
                         position, chain_state[chain][position], expected_state[chain][position]);
                break;
              end
            end
          end
          wrong_positions[chain] |= difference;
        end

        scan_in[chain] = pattern[chain][cycle];
        expected_state[chain] = {expected_state[chain][MAX_LENGTH-2:0], pattern[chain][cycle]};
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("CHAIN %0d length %0d unloaded %0d unload_errors %0d compared %0d wrong_positions %0d",
               chain, CHAIN_LENGTH[chain], unloaded[chain], unload_errors[chain], compared[chain],
               $countones(wrong_positions[chain]));
    end
    $display("SHIFT DONE");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(SHIFT_PERIOD * (CYCLES + 10));
    $display("SHIFT TIMEOUT");
    $finish;
  end

endmodule
