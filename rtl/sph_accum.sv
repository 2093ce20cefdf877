// =====================================================================
// sph_accum.sv
// Eight contexts of four FP32 pair sums
// =====================================================================

module sph_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_pass,
  input  logic [2:0]   in_ctx,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_add,
  output logic         out_valid,
  output logic         out_pass,
  output logic [2:0]   out_ctx,
  output logic [127:0] out_sums
);

  localparam int CONTEXTS = sph_pkg::CONTEXTS;
  localparam int G        = 3;

  // ------------------------------------------------------------------
  // Sum registers, one clock gate per context
  // ------------------------------------------------------------------

  logic [127:0] sums [CONTEXTS];
  logic [127:0] result;
  logic         write;
  logic [2:0]   write_ctx;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    logic         enable;
    logic         gated_clk;
    logic [127:0] value;

    // Reset opens the gate so that the sums clear
    assign enable = !rst_n || (write && (write_ctx == 3'(context_index)));

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= rst_n ? result : '0;
    end

    assign sums[context_index] = value;
  end

  // ------------------------------------------------------------------
  // Stage 1: read the context's sum, swap and align
  // ------------------------------------------------------------------

  logic [127:0] current;

  assign current = in_first ? '0 : sums[in_ctx];

  logic        bypass        [4];
  logic [31:0] bypass_value  [4];
  logic        sign          [4];
  logic        subtract      [4];
  logic [7:0]  exp_big       [4];
  logic [26:0] mant_big      [4];
  logic [26:0] mant_small    [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_align
    sph_fp_align #(.E(8), .F(23), .G(G)) u_align (
      .a            (current[32*lane +: 32]),
      .b            (in_add[32*lane +: 32]),
      .sub          (1'b0),
      .bypass       (bypass[lane]),
      .bypass_value (bypass_value[lane]),
      .sign         (sign[lane]),
      .subtract     (subtract[lane]),
      .exp_big      (exp_big[lane]),
      .mant_big     (mant_big[lane]),
      .mant_small   (mant_small[lane])
    );
  end

  logic        stage_valid;
  logic        stage_pass;
  logic        stage_last;
  logic [2:0]  stage_ctx;
  logic        stage_bypass       [4];
  logic [31:0] stage_bypass_value [4];
  logic        stage_sign         [4];
  logic        stage_subtract     [4];
  logic [7:0]  stage_exp_big      [4];
  logic [26:0] stage_mant_big     [4];
  logic [26:0] stage_mant_small   [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_pass <= in_pass;
    stage_last <= in_last;
    stage_ctx  <= in_ctx;
    for (int lane = 0; lane < 4; lane++) begin
      stage_bypass[lane]       <= bypass[lane];
      stage_bypass_value[lane] <= bypass_value[lane];
      stage_sign[lane]         <= sign[lane];
      stage_subtract[lane]     <= subtract[lane];
      stage_exp_big[lane]      <= exp_big[lane];
      stage_mant_big[lane]     <= mant_big[lane];
      stage_mant_small[lane]   <= mant_small[lane];
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been held for four cycles. The state
  // before it is arbitrary, and so are the reset pipeline's first cycles,
  // which can pass a shorter pulse.
  logic       reset_seen = 1'b0;
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_cycles <= '0;
    else if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4)
      reset_seen <= 1'b1;
  end

  // The sum written at the end of stage 2 is read again two cycles after
  // it was read, so one context takes at most one addend every 2 cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) stage_valid |-> !(in_valid && (in_ctx == stage_ctx)));
`endif

  // ------------------------------------------------------------------
  // Stage 2: add, normalize, write back
  // ------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_norm
    sph_fp_norm #(.E(8), .F(23), .G(G)) u_norm (
      .bypass       (stage_bypass[lane]),
      .bypass_value (stage_bypass_value[lane]),
      .sign         (stage_sign[lane]),
      .subtract     (stage_subtract[lane]),
      .exp_big      (stage_exp_big[lane]),
      .mant_big     (stage_mant_big[lane]),
      .mant_small   (stage_mant_small[lane]),
      .y            (result[32*lane +: 32])
    );
  end

  assign write     = stage_valid;
  assign write_ctx = stage_ctx;

  // ------------------------------------------------------------------
  // Sums of a finished context, for one cycle
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    out_pass <= stage_pass;
    out_ctx  <= stage_ctx;
  end

  assign out_sums = sums[out_ctx];

endmodule
