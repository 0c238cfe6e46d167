// ============================================================================
// port_trace.sv
// Port values of lugo_rake at every clock edge
// ============================================================================

// Every line holds the values from just before the rising edge. The blocks
// run in the edge's active region, where no register of the design has
// taken its new value yet (gated clocks included, since they rise after clk),
// and the testbench moves every input a quarter period after its edge.

module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_clk,
  input logic        sample_rst_n,
  input logic [31:0] rx_data,
  input logic        rx_valid,
  input logic [31:0] host_in_data,
  input logic        host_in_valid,
  input logic        host_in_ready,
  input logic [31:0] host_out_data,
  input logic        host_out_valid,
  input logic        host_out_ready,
  input logic [31:0] sym_data,
  input logic        sym_valid,
  input logic        sym_ready,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  string path;
  int    trace = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", path)) begin
      $fatal(1, "PORT TRACE ERROR no +port_trace=PATH given");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "PORT TRACE ERROR cannot write %s", path);
    end

    // Column names, outputs first
    $fwrite(trace, "ports clk host_in_ready host_out_data host_out_valid sym_data sym_valid scan_out");
    $fwrite(trace, " rst_n host_in_data host_in_valid host_out_ready sym_ready test_mode scan_en scan_in\n");
    $fwrite(trace, "ports sample_clk sample_rst_n rx_data rx_valid\n");
  end

  // Core clock: every output, then the core side's inputs
  always @(posedge clk) begin
    if (trace != 0) begin
      $fwrite(trace, "clk %0d %h %h %h %h %h %h", $time, host_in_ready, host_out_data, host_out_valid,
              sym_data, sym_valid, scan_out);
      $fwrite(trace, " %h %h %h %h %h %h %h %h\n", rst_n, host_in_data, host_in_valid, host_out_ready,
              sym_ready, test_mode, scan_en, scan_in);
    end
  end

  // Sample clock: no output belongs to it, so only its inputs
  always @(posedge sample_clk) begin
    if (trace != 0) begin
      $fwrite(trace, "sample_clk %0d %h %h %h\n", $time, sample_rst_n, rx_data, rx_valid);
    end
  end

  final begin
    if (trace != 0) begin
      $fclose(trace);
    end
  end

endmodule

bind lugo_rake port_trace u_port_trace (
  .clk            (clk),
  .rst_n          (rst_n),
  .sample_clk     (sample_clk),
  .sample_rst_n   (sample_rst_n),
  .rx_data        (rx_data),
  .rx_valid       (rx_valid),
  .host_in_data   (host_in_data),
  .host_in_valid  (host_in_valid),
  .host_in_ready  (host_in_ready),
  .host_out_data  (host_out_data),
  .host_out_valid (host_out_valid),
  .host_out_ready (host_out_ready),
  .sym_data       (sym_data),
  .sym_valid      (sym_valid),
  .sym_ready      (sym_ready),
  .test_mode      (test_mode),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);
