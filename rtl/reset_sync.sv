// ============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // Assertion passes at once through the chain's asynchronous clear; release waits two clock edges.
  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_chain (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan tests drive the reset from its port, so the chain is bypassed in test mode.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
