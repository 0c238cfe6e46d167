// ============================================================================
// clock_control.sv
// Clock-gate enables of the gated branches
// ============================================================================

module clock_control #(
  parameter int NUM_FINGERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Work in each branch
  input  logic [NUM_FINGERS-1:0] finger_assigned,
  input  logic [NUM_FINGERS-1:0] finger_wake,
  input  logic                   resampler_busy,
  input  logic                   tracker_busy,
  input  logic                   weighting_busy,
  input  logic                   deskew_busy,

  // Transfers between branches
  input  logic                   step_in_flight,
  input  logic                   timeline_break,
  input  logic                   flush_pending,

  // Enables
  output logic [NUM_FINGERS-1:0] finger_enable,
  output logic                   resampler_enable,
  output logic                   tracker_enable,
  output logic                   weighting_enable,
  output logic                   deskew_enable
);

  logic any_assigned;
  logic any_wake;

  assign any_assigned = |finger_assigned;
  assign any_wake = |finger_wake;

  // An enable takes effect two edges after the condition that sets it. A
  // receiving branch therefore stays open while its sender is busy, because
  // a stopped receiver can show ready and lose a transfer. A wake for an
  // assignment opens every branch that takes the assignment strobe.
  //
  // Every branch runs in reset, so that each register also sees clock edges
  // while its reset is asserted and leaves reset in its reset state whatever
  // the start state of a simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_enable <= '1;
      resampler_enable <= 1'b1;
      tracker_enable <= 1'b1;
      weighting_enable <= 1'b1;
      deskew_enable <= 1'b1;
    end else begin
      finger_enable <= finger_assigned | finger_wake;
      resampler_enable <= resampler_busy;
      tracker_enable <= tracker_busy | any_assigned | any_wake | step_in_flight;
      weighting_enable <= weighting_busy | tracker_busy | any_assigned | any_wake;
      deskew_enable <= deskew_busy | weighting_busy | any_assigned | any_wake | timeline_break | flush_pending;
    end
  end

endmodule
