// ============================================================================
// clock_gate_cells.v
// Two-state models of the kit's clock gates, for Verilator
// ============================================================================

// Cell models built from the Liberty carry no clock gate, and the kit's own
// models use a latch primitive. The enable is latched while CLK is low.

module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);
  reg enable;
  always @(CLK or GATE) begin
    if (!CLK) begin
      enable = GATE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);
  reg enable;
  always @(CLK or GATE) begin
    if (!CLK) begin
      enable = GATE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);
  reg enable;
  always @(CLK or GATE) begin
    if (!CLK) begin
      enable = GATE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
