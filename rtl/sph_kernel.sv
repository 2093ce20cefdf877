// =====================================================================
// sph_kernel.sv
// Piecewise cubic kernel and gradient factor in q^2
// =====================================================================

module sph_kernel
  import sph_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [767:0] w_coef,
  input  logic [767:0] f_coef,
  input  logic         in_valid,
  input  logic         in_pass,
  input  logic [2:0]   in_ctx,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [23:0]  in_r2,
  input  logic [23:0]  in_vdotr,
  input  logic [23:0]  in_dx,
  input  logic [23:0]  in_dy,
  input  logic [23:0]  in_dz,
  input  logic [23:0]  in_i_ih2,
  input  logic [23:0]  in_j_ih2,
  input  logic [23:0]  in_i_ih5,
  input  logic [23:0]  in_j_ih5,
  input  logic [23:0]  in_j_mass,
  input  logic [23:0]  in_i_pt,
  input  logic [23:0]  in_j_pt,
  input  logic [23:0]  in_hij,
  input  logic [23:0]  in_cij,
  input  logic [23:0]  in_irhoij,
  output logic         out_valid,
  output logic         out_pass,
  output logic [2:0]   out_ctx,
  output logic         out_first,
  output logic         out_last,
  output logic [23:0]  out_value_a,
  output logic [23:0]  out_value_b,
  output logic [23:0]  out_q2i,
  output logic [23:0]  out_r2,
  output logic [23:0]  out_vdotr,
  output logic [23:0]  out_dx,
  output logic [23:0]  out_dy,
  output logic [23:0]  out_dz,
  output logic [23:0]  out_i_ih5,
  output logic [23:0]  out_j_ih5,
  output logic [23:0]  out_j_mass,
  output logic [23:0]  out_i_pt,
  output logic [23:0]  out_j_pt,
  output logic [23:0]  out_hij,
  output logic [23:0]  out_cij,
  output logic [23:0]  out_irhoij
);

  // Stages 0 to 8, outputs in stage 9 whatever the fold
  localparam int STAGES  = 9;
  localparam int LATENCY = STAGES;

  localparam logic [23:0] FOUR = 24'h408000;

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

  // Each shared operator serves FOLD neighbouring stages, which needs
  // pairs at least FOLD cycles apart.
  for (genvar gap = 1; gap < FOLD; gap++) begin : g_spacing
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) in_valid |-> !$past(in_valid, gap));
  end
`endif

  // Last stage a hold from FROM to TO can be read in
  function automatic int reach(input int from, input int to);
    return from + FOLD * ((to - from + FOLD - 1) / FOLD);
  endfunction

  function automatic logic [2:0] segment_of(input logic [23:0] q2);
    logic [7:0] exponent;
    exponent = q2[22:15];
    if (exponent <= 8'd125) begin
      return 3'd0;
    end else if (exponent == 8'd126) begin
      return 3'd1;
    end else if (exponent == 8'd127) begin
      return {2'b01, q2[14]};
    end else begin
      return {1'b1, q2[14:13]};
    end
  endfunction

  // ------------------------------------------------------------------
  // Valid, pass, stage clocks and token
  // ------------------------------------------------------------------

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:0] pass_q;
  logic [STAGES-1:0] pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    pass_q <= {pass_q[STAGES-2:0], in_pass};
  end

  assign stage_valid = {valid[STAGES-2:0], in_valid};
  assign pass        = {pass_q[STAGES-2:0], in_pass};
  assign out_valid   = valid[STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sph_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[stage] || !rst_n),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  sph_stage_hold #(.WIDTH(6), .STAGES(STAGES), .FROM(0), .TO(LATENCY)) u_token (
    .stage_clk (stage_clk),
    .d         ({in_pass, in_ctx, in_first, in_last}),
    .q         ({out_pass, out_ctx, out_first, out_last})
  );

  sph_stage_hold #(.WIDTH(312), .STAGES(STAGES), .FROM(0), .TO(LATENCY)) u_carry (
    .stage_clk (stage_clk),
    .d         ({in_r2, in_vdotr, in_dx, in_dy, in_dz, in_i_ih5, in_j_ih5, in_j_mass, in_i_pt, in_j_pt, in_hij, in_cij, in_irhoij}),
    .q         ({out_r2, out_vdotr, out_dx, out_dy, out_dz, out_i_ih5, out_j_ih5, out_j_mass, out_i_pt, out_j_pt, out_hij, out_cij, out_irhoij})
  );

  logic [23:0] r2_1;
  logic [23:0] ih2_j_1;

  sph_stage_hold #(.WIDTH(48), .STAGES(STAGES), .FROM(0), .TO(1)) u_q2j_operands (
    .stage_clk (stage_clk),
    .d         ({in_r2, in_j_ih2}),
    .q         ({r2_1, ih2_j_1})
  );

  // ------------------------------------------------------------------
  // Operator lanes
  // ------------------------------------------------------------------

  // Evaluation A is W (density) or F (force) at q2i, and evaluation B is
  // F at q2i (density) or at q2j (force). B runs one stage behind A.
  //
  // Stage  multiplier   adder
  // 0      r2 ih2_i
  // 1      r2 ih2_j
  // 2      A c3 x
  // 3      B c3 x       A + c2
  // 4      A * x        B + c2
  // 5      B * x        A + c1
  // 6      A * x        B + c1
  // 7      B * x        A + c0
  // 8                   B + c0
  logic [STAGES-1:0][23:0] mul_a;
  logic [STAGES-1:0][23:0] mul_b;
  logic [STAGES-1:0][23:0] mul_y;
  logic [STAGES-1:0][23:0] add_a;
  logic [STAGES-1:0][23:0] add_b;
  logic [STAGES-1:0][23:0] add_y;

  // Argument, segment, pass and support of each evaluation, by stage
  logic [23:0] x_a       [1:9];
  logic [2:0]  segment_a [1:9];
  logic        use_f_a   [1:9];
  logic        support_a [1:9];
  logic [23:0] x_b       [2:8];
  logic [2:0]  segment_b [2:8];
  logic        support_b [2:8];

  // Coefficient k of each evaluation, looked up a stage ahead
  logic [23:0] coef [4];

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    add_a = '0;
    add_b = '0;

    mul_a[0] = in_r2;
    mul_b[0] = in_i_ih2;
    mul_a[1] = r2_1;
    mul_b[1] = ih2_j_1;
    mul_a[2] = coef[3];
    mul_b[2] = x_a[2];
    mul_a[3] = coef[3];
    mul_b[3] = x_b[3];
    mul_a[4] = add_y[3];
    mul_b[4] = x_a[4];
    mul_a[5] = add_y[4];
    mul_b[5] = x_b[5];
    mul_a[6] = add_y[5];
    mul_b[6] = x_a[6];
    mul_a[7] = add_y[6];
    mul_b[7] = x_b[7];

    add_a[3] = mul_y[2];
    add_b[3] = coef[2];
    add_a[4] = mul_y[3];
    add_b[4] = coef[2];
    add_a[5] = mul_y[4];
    add_b[5] = coef[1];
    add_a[6] = mul_y[5];
    add_b[6] = coef[1];

    // Outside the support the last step adds zero to zero, which gives
    // exactly +0 as the masking rule requires.
    add_a[7] = support_a[7] ? mul_y[6] : '0;
    add_b[7] = support_a[7] ? coef[0] : '0;
    add_a[8] = support_b[8] ? mul_y[7] : '0;
    add_b[8] = support_b[8] ? coef[0] : '0;
  end

  sph_mul_lane #(.STAGES(STAGES), .USED(9'b011111111)) u_mul (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (mul_a),
    .b           (mul_b),
    .y           (mul_y)
  );

  sph_add_lane #(.STAGES(STAGES), .USED(9'b111111000)) u_add (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (add_a),
    .b           (add_b),
    .sub         ('0),
    .y           (add_y)
  );

  // ------------------------------------------------------------------
  // Evaluation arguments
  // ------------------------------------------------------------------

  logic equal_a_unused;
  logic equal_b_unused;

  assign x_a[1]       = mul_y[0];
  assign segment_a[1] = segment_of(mul_y[0]);
  assign use_f_a[1]   = pass[1];

  sph_fp_cmp #(.E(8), .F(15)) u_cmp_a (
    .a  (mul_y[0]),
    .b  (FOUR),
    .lt (support_a[1]),
    .eq (equal_a_unused)
  );

  assign x_b[2]       = pass[2] ? mul_y[1] : x_a[2];
  assign segment_b[2] = pass[2] ? segment_of(mul_y[1]) : segment_a[2];

  sph_fp_cmp #(.E(8), .F(15)) u_cmp_b (
    .a  (x_b[2]),
    .b  (FOUR),
    .lt (support_b[2]),
    .eq (equal_b_unused)
  );

  // Taps of A in stages 2, 4, 6, 7 and 9, of B in stages 3, 5, 7 and 8
  localparam int A_TAPS = 5;
  localparam int B_TAPS = 4;

  localparam int A_TAP [A_TAPS] = '{2, 4, 6, 7, 9};
  localparam int B_TAP [B_TAPS] = '{3, 5, 7, 8};

  function automatic int a_from(input int index);
    int from;
    from = 1;
    for (int tap = 0; tap < index; tap++) begin
      from = reach(from, A_TAP[tap]);
    end
    return from;
  endfunction

  function automatic int b_from(input int index);
    int from;
    from = 2;
    for (int tap = 0; tap < index; tap++) begin
      from = reach(from, B_TAP[tap]);
    end
    return from;
  endfunction

  logic [28:0] a_value [A_TAPS+1];
  logic [27:0] b_value [B_TAPS+1];

  assign a_value[0] = {x_a[1], segment_a[1], use_f_a[1], support_a[1]};
  assign b_value[0] = {x_b[2], segment_b[2], support_b[2]};

  for (genvar tap = 0; tap < A_TAPS; tap++) begin : g_a_tap
    sph_stage_hold #(.WIDTH(29), .STAGES(STAGES), .FROM(a_from(tap)), .TO(A_TAP[tap])) u_hold (
      .stage_clk (stage_clk),
      .d         (a_value[tap]),
      .q         (a_value[tap+1])
    );

    assign {x_a[A_TAP[tap]], segment_a[A_TAP[tap]], use_f_a[A_TAP[tap]], support_a[A_TAP[tap]]} = a_value[tap+1];
  end

  for (genvar tap = 0; tap < B_TAPS; tap++) begin : g_b_tap
    sph_stage_hold #(.WIDTH(28), .STAGES(STAGES), .FROM(b_from(tap)), .TO(B_TAP[tap])) u_hold (
      .stage_clk (stage_clk),
      .d         (b_value[tap]),
      .q         (b_value[tap+1])
    );

    assign {x_b[B_TAP[tap]], segment_b[B_TAP[tap]], support_b[B_TAP[tap]]} = b_value[tap+1];
  end

  // ------------------------------------------------------------------
  // Coefficient lookups, A in one stage and B in the next
  // ------------------------------------------------------------------

  localparam int LOOKUP_A [4] = '{6, 4, 2, 1};

  for (genvar index = 0; index < 4; index++) begin : g_lookup
    localparam int STAGE_A = LOOKUP_A[index];

    logic         use_f;
    logic [2:0]   segment;
    logic [767:0] table_value;

    // B's registered stage valid selects, as in the shared lanes
    assign use_f       = stage_valid[STAGE_A+1] ? 1'b1 : use_f_a[STAGE_A];
    assign segment     = stage_valid[STAGE_A+1] ? segment_b[STAGE_A+1] : segment_a[STAGE_A];
    assign table_value = use_f ? f_coef : w_coef;

    always_ff @(posedge clk) begin
      coef[index] <= table_value[(4 * segment + index) * 24 +: 24];
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  sph_stage_hold #(.STAGES(STAGES), .FROM(8), .TO(LATENCY)) u_value_a (
    .stage_clk (stage_clk),
    .d         (add_y[7]),
    .q         (out_value_a)
  );

  assign out_value_b = add_y[8];
  assign out_q2i     = x_a[9];

endmodule
