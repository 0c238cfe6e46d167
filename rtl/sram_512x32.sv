// ============================================================================
// sram_512x32.sv
// Port-0 wrapper of the 512x32 SRAM macro
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        chip_select,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic port0_select_n;
  logic port0_write_n;

  // Test mode holds the macro deselected, so scan shifting never reads or writes it.
  assign port0_select_n = ~(chip_select & ~test_mode);
  assign port0_write_n = ~write_enable;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
