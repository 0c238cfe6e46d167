// ============================================================================
// farrow_resampler.sv
// Cubic Lagrange Farrow filter for one antenna
// ============================================================================

module farrow_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic [9:0]  mu,
  output logic [15:0] result
);

  // Fraction for each Horner step
  logic [9:0] mu_stage1;
  logic [9:0] mu_stage2;
  logic [9:0] mu_stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_stage1 <= '0;
      mu_stage2 <= '0;
      mu_stage3 <= '0;
    end else begin
      mu_stage1 <= mu;
      mu_stage2 <= mu_stage1;
      mu_stage3 <= mu_stage2;
    end
  end

  // Channel 0 is I, channel 1 is Q.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic signed [7:0] xm1;
    logic signed [7:0] x0;
    logic signed [7:0] x1;
    logic signed [7:0] x2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xm1 <= '0;
        x0 <= '0;
        x1 <= '0;
        x2 <= '0;
      end else if (sample_valid) begin
        xm1 <= x0;
        x0 <= x1;
        x1 <= x2;
        x2 <= sample[8*channel +: 8];
      end
    end

    // ------------------------------------------------------------------------
    // Stage 1: coefficients times six
    // ------------------------------------------------------------------------

    // Each sum is formed at the width of its result. A term may wrap, but the
    // result always fits, so two's complement keeps it exact.
    logic signed [10:0] c3_next;
    logic signed [11:0] c2_next;
    logic signed [11:0] c1_next;
    logic signed [10:0] c0_next;
    logic signed [11:0] c2_half;
    logic signed [10:0] c3;
    logic signed [11:0] c2;
    logic signed [11:0] c1;
    logic signed [10:0] c0;

    assign c3_next = (11'(x2) - 11'(xm1)) + ((11'(x0) - 11'(x1)) <<< 1) + (11'(x0) - 11'(x1));
    assign c2_half = 12'(xm1) + 12'(x1) - (12'(x0) <<< 1);
    assign c2_next = (c2_half <<< 1) + c2_half;
    assign c1_next = ((12'(x1) <<< 2) + (12'(x1) <<< 1)) - ((12'(x0) <<< 1) + 12'(x0)) - (12'(xm1) <<< 1) - 12'(x2);
    assign c0_next = (11'(x0) <<< 2) + (11'(x0) <<< 1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        c3 <= '0;
        c2 <= '0;
        c1 <= '0;
        c0 <= '0;
      end else begin
        c3 <= c3_next;
        c2 <= c2_next;
        c1 <= c1_next;
        c0 <= c0_next;
      end
    end

    // ------------------------------------------------------------------------
    // Stages 2 to 4: Horner steps, v = c + ((v' * mu) >>> 10)
    // ------------------------------------------------------------------------

    // Each step adds c at weight 2^10 before the shift, which gives the same
    // floor as adding it after, in a single multiply-add.
    logic signed [24:0] v2_sum;
    logic signed [24:0] v1_sum;
    logic signed [24:0] v0_sum;
    logic signed [12:0] v2;
    logic signed [12:0] v1;
    logic signed [13:0] v0;
    logic signed [11:0] c1_stage2;
    logic signed [10:0] c0_stage2;
    logic signed [10:0] c0_stage3;

    assign v2_sum = 25'(c3) * 25'($signed({1'b0, mu_stage1})) + (25'(c2) <<< 10);
    assign v1_sum = 25'(v2) * 25'($signed({1'b0, mu_stage2})) + (25'(c1_stage2) <<< 10);
    assign v0_sum = 25'(v1) * 25'($signed({1'b0, mu_stage3})) + (25'(c0_stage3) <<< 10);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v2 <= '0;
        c1_stage2 <= '0;
        c0_stage2 <= '0;
        v1 <= '0;
        c0_stage3 <= '0;
        v0 <= '0;
      end else begin
        v2 <= 13'(v2_sum >>> 10);
        c1_stage2 <= c1;
        c0_stage2 <= c0;
        v1 <= 13'(v1_sum >>> 10);
        c0_stage3 <= c0_stage2;
        v0 <= 14'(v0_sum >>> 10);
      end
    end

    // ------------------------------------------------------------------------
    // Stage 5: divide by six, round and saturate
    // ------------------------------------------------------------------------

    // 171 / 1024 stands for 1 / 6.
    logic signed [21:0] scaled;
    logic signed [11:0] rounded;
    logic [7:0]         saturated;
    logic [7:0]         y;

    assign scaled = 22'(v0) * 22'sd171 + 22'sd512;
    assign rounded = 12'(scaled >>> 10);

    always_comb begin
      if (rounded > 12'sd127) begin
        saturated = 8'h7F;
      end else if (rounded < -12'sd128) begin
        saturated = 8'h80;
      end else begin
        saturated = rounded[7:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y <= '0;
      end else begin
        y <= saturated;
      end
    end

    assign result[8*channel +: 8] = y;
  end

endmodule
