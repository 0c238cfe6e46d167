// ============================================================================
// reset_four_state_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

module reset_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD    = 9.433;
  localparam real SAMPLE_PERIOD = 65.104;

  localparam logic [3:0]  OP_WRITE     = 4'd1;
  localparam logic [3:0]  OP_READ      = 4'd2;
  localparam logic [3:0]  OP_PING      = 4'd3;
  localparam logic [3:0]  OP_REPORT    = 4'd14;
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CTRL    = 16'h0001;
  localparam logic [15:0] ADDR_DPCH    = 16'h0003;
  localparam logic [15:0] ADDR_CMD     = 16'h0010;
  localparam logic [15:0] ADDR_PTR     = 16'h0011;
  localparam logic [15:0] ADDR_STATUS  = 16'h0020;
  localparam logic [15:0] ADDR_FINGERS = 16'h0100;

  // Bounds of the waits, in core cycles
  localparam int READY_LIMIT   = 64;
  localparam int REPLY_LIMIT   = 400;
  localparam int SYMBOL_LIMIT  = 12000;
  localparam int PRINT_LIMIT   = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        sample_clk = 1'b0;
  logic        sample_rst_n;
  logic [31:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [31:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready = 1'b1;
  logic [31:0] sym_data;
  logic        sym_valid;
  logic        sym_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lugo_rake dut (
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

  // ==========================================================================
  // Clocks and samples
  // ==========================================================================

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The sample clock starts a third of a core period late, so its edges never meet the core's.
  initial begin
    #(CLK_PERIOD / 3.0);
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  logic [31:0] sample_state = 32'h1234_5678;
  bit          samples_on = 1'b0;

  always @(posedge sample_clk) begin
    sample_state <= {sample_state[30:0], sample_state[31] ^ sample_state[21] ^ sample_state[1] ^ sample_state[0]};
    rx_valid <= #1 samples_on;
    rx_data <= #1 samples_on ? sample_state : 32'h0;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Checking starts once both resets have seen two edges of their clocks,
  // and never stops. Outputs are sampled at the falling edge of clk.
  bit  armed = 1'b0;
  bit  in_reset = 1'b0;
  int  checked_cycles = 0;
  int  unknown_cycles [string];
  int  reset_high_cycles = 0;
  int  out_words = 0;
  int  out_unknown_words = 0;
  int  sym_words = 0;
  int  sym_unknown_words = 0;
  int  printed = 0;

  function automatic void note_unknown(string name, string text);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
    end
    unknown_cycles[name]++;
    if (printed < PRINT_LIMIT) begin
      $display("unknown at %t: %s %s", $realtime, name, text);
      printed++;
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      checked_cycles++;
      if ($isunknown(host_in_ready)) begin
        note_unknown("host_in_ready", $sformatf("%b", host_in_ready));
      end
      if ($isunknown(host_out_valid)) begin
        note_unknown("host_out_valid", $sformatf("%b", host_out_valid));
      end
      if ($isunknown(sym_valid)) begin
        note_unknown("sym_valid", $sformatf("%b", sym_valid));
      end
      if ($isunknown(scan_out)) begin
        note_unknown("scan_out", $sformatf("%b", scan_out));
      end
      if (host_out_valid === 1'b1) begin
        out_words++;
        if ($isunknown(host_out_data)) begin
          out_unknown_words++;
          note_unknown("host_out_data", $sformatf("%h", host_out_data));
        end
      end
      if (sym_valid === 1'b1) begin
        sym_words++;
        if ($isunknown(sym_data)) begin
          sym_unknown_words++;
          note_unknown("sym_data", $sformatf("%h", sym_data));
        end
      end

      // The interface holds these low while the core reset is asserted.
      if (in_reset && (host_in_ready !== 1'b0 || host_out_valid !== 1'b0 || sym_valid !== 1'b0)) begin
        reset_high_cycles++;
        if (printed < PRINT_LIMIT) begin
          $display("not low in reset at %t: host_in_ready %b host_out_valid %b sym_valid %b",
                   $realtime, host_in_ready, host_out_valid, sym_valid);
          printed++;
        end
      end
    end
  end

  // ==========================================================================
  // Host link
  // ==========================================================================

  // Replies collected at the rising edge; reports (one word each) are left out.
  logic [31:0] reply_words [$];
  int          reply_left = 0;
  int          read_counts [$];

  always @(posedge clk) begin
    if (host_out_valid === 1'b1 && host_out_ready) begin
      if (reply_left > 0) begin
        reply_words.push_back(host_out_data);
        reply_left--;
      end else if (host_out_data[31:28] != OP_REPORT) begin
        reply_words.push_back(host_out_data);
        if (host_out_data[31:28] == OP_READ + 4'd8 && host_out_data[23:16] == 8'd0) begin
          reply_left = read_counts.size() > 0 ? read_counts.pop_front() : 0;
        end else if (host_out_data[31:28] == OP_READ + 4'd8 && read_counts.size() > 0) begin
          void'(read_counts.pop_front());
        end
      end
    end
  end

  bit stalled = 1'b0;
  string stall_reason = "";

  function automatic void stall(string reason);
    if (!stalled) begin
      stalled = 1'b1;
      stall_reason = reason;
    end
  endfunction

  task automatic send_word(logic [31:0] word);
    int waited;
    @(negedge clk);
    host_in_data = word;
    host_in_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (host_in_ready !== 1'b1 && waited < REPLY_LIMIT);
    if (host_in_ready !== 1'b1) begin
      stall($sformatf("host_in_ready stayed low for %0d cycles at %t", REPLY_LIMIT, $realtime));
    end
    @(negedge clk);
    host_in_valid = 1'b0;
    host_in_data = '0;
  endtask

  task automatic take_reply(output logic [31:0] word);
    int waited = 0;
    while (reply_words.size() == 0 && waited < REPLY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (reply_words.size() == 0) begin
      stall($sformatf("no reply within %0d cycles at %t", REPLY_LIMIT, $realtime));
      word = 'x;
    end else begin
      word = reply_words.pop_front();
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] header;
    send_word({OP_WRITE, 4'd1, 8'd1, address});
    send_word(value);
    take_reply(header);
  endtask

  task automatic read_registers(logic [15:0] address, int count, output logic [31:0] words [$]);
    logic [31:0] header;
    logic [31:0] word;
    words.delete();
    read_counts.push_back(count);
    send_word({OP_READ, 4'd2, 8'(count), address});
    take_reply(header);
    if (header[23:16] == 8'd0) begin
      repeat (count) begin
        take_reply(word);
        words.push_back(word);
      end
    end
  endtask

  int fingers = 0;

  // Every readable register once, so that each reply word is checked
  task automatic read_all();
    logic [31:0] words [$];
    read_registers(ADDR_ID, 7, words);
    if (words.size() == 7) begin
      fingers = int'(words[0][7:0]);
    end
    read_registers(ADDR_STATUS, 10, words);
    for (int first = 0; first < 4 * fingers; first += 16) begin
      read_registers(ADDR_FINGERS + 16'(first), (4 * fingers - first) > 16 ? 16 : 4 * fingers - first, words);
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (host_in_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (host_in_ready !== 1'b1) begin
      stall($sformatf("host_in_ready not high %0d cycles after reset at %t", READY_LIMIT, $realtime));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int symbols_before_reset = 0;

  initial begin
    logic [31:0] words [$];
    logic [31:0] header;
    int          write_chip;

    $timeformat(-9, 1, " ns", 0);

    // Both resets from power-up, with the clocks running
    rst_n = 1'b0;
    sample_rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (2) @(posedge sample_clk);
    armed = 1'b1;
    repeat (4) @(posedge sample_clk);
    #(CLK_PERIOD / 4.0);
    in_reset = 1'b0;
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    samples_on = 1'b1;
    $display("phase both resets released at %t", $realtime);

    // Registers, resampler and one finger
    wait_ready();
    send_word({OP_PING, 4'd1, 8'd0, 16'h0000});
    take_reply(header);
    read_all();
    write_register(ADDR_DPCH, 32'd2);
    write_register(ADDR_CTRL, 32'h1);
    repeat (1500) @(posedge clk);
    read_registers(ADDR_STATUS, 1, words);
    write_chip = words.size() == 1 ? int'(words[0][8:0]) : 0;
    write_register(ADDR_PTR, 32'(((write_chip - 20) & 511) << 3));
    write_register(ADDR_CMD, 32'h0000_0001);
    $display("phase traffic: %0d fingers, finger 0 assigned at chip %0d, %t", fingers, write_chip, $realtime);
    begin
      automatic int waited = 0;
      while (sym_words == 0 && waited < SYMBOL_LIMIT && !stalled) begin
        @(posedge clk);
        waited++;
      end
    end
    repeat (200) @(posedge clk);
    read_all();
    symbols_before_reset = sym_words;

    // Sample reset alone, in traffic
    @(posedge sample_clk);
    #(SAMPLE_PERIOD / 3.0);
    sample_rst_n = 1'b0;
    repeat (4) @(posedge sample_clk);
    #(SAMPLE_PERIOD / 3.0);
    sample_rst_n = 1'b1;
    $display("phase sample reset released at %t", $realtime);
    repeat (400) @(posedge clk);
    read_all();

    // Core reset alone, in traffic
    write_register(ADDR_CTRL, 32'h1);
    repeat (300) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    in_reset = 1'b0;
    rst_n = 1'b1;
    reply_words.delete();
    read_counts.delete();
    reply_left = 0;
    $display("phase core reset released at %t", $realtime);
    wait_ready();
    read_all();
    repeat (400) @(posedge clk);

    report();
    $finish;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic int unknowns(string name);
    return unknown_cycles.exists(name) ? unknown_cycles[name] : 0;
  endfunction

  function automatic void item(string name, bit passed, string text);
    $display("ITEM %s %s %s", name, passed ? "PASS" : "FAIL", text);
  endfunction

  task automatic report();
    string names [4] = '{"host_in_ready", "host_out_valid", "sym_valid", "scan_out"};
    foreach (names[index]) begin
      item(names[index], unknowns(names[index]) == 0,
           $sformatf("%0d of %0d cycles unknown", unknowns(names[index]), checked_cycles));
    end
    item("host_out_data", out_words > 0 && out_unknown_words == 0,
         $sformatf("%0d of %0d valid words unknown", out_unknown_words, out_words));
    item("sym_data", sym_words > 0 && sym_unknown_words == 0,
         $sformatf("%0d of %0d valid cycles unknown", sym_unknown_words, sym_words));
    item("low_in_reset", reset_high_cycles == 0,
         $sformatf("%0d cycles with a control output not low in reset", reset_high_cycles));
    item("sequence", !stalled && fingers > 0, stalled ? stall_reason : $sformatf("%0d fingers read", fingers));
    $display("BENCH DONE %0d cycles checked", checked_cycles);
  endtask

endmodule
