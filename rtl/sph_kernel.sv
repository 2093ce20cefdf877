// =====================================================================
// sph_kernel.sv
// Piecewise cubic kernel and gradient factor in q^2
// =====================================================================

module sph_kernel (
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

  localparam int DEPTH = 8;

  localparam logic [23:0] FOUR = 24'h408000;

  // Pairs arrive at least two cycles apart, so each shared unit serves
  // one operation in each of two neighbouring stages.
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |=> !in_valid);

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

  function automatic logic [23:0] coefficient(input logic use_f, input logic [2:0] segment, input int index);
    if (use_f) begin
      return f_coef[(4 * segment + index) * 24 +: 24];
    end else begin
      return w_coef[(4 * segment + index) * 24 +: 24];
    end
  endfunction

  // ------------------------------------------------------------------
  // Valid and token
  // ------------------------------------------------------------------

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] stage_valid;
  logic [5:0]       token [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  assign stage_valid = {valid[DEPTH-2:0], in_valid};

  always_ff @(posedge clk) begin
    token[0] <= {in_pass, in_ctx, in_first, in_last};
    for (int stage = 1; stage < DEPTH; stage++) begin
      token[stage] <= token[stage-1];
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign {out_pass, out_ctx, out_first, out_last} = token[DEPTH-1];

  // ------------------------------------------------------------------
  // Carried pair values
  // ------------------------------------------------------------------

  // Tokens are at least two cycles apart, so a register loaded as a token
  // leaves stage 2k keeps its value until that token leaves stage 2k+2.
  // Each carry register is therefore clocked every second stage only.
  logic [311:0] carry [DEPTH/2];

  for (genvar hop = 0; hop < DEPTH / 2; hop++) begin : g_carry
    logic         gated_clk;
    logic [311:0] value;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[2*hop] || !rst_n),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    if (hop == 0) begin : g_first
      always_ff @(posedge gated_clk) begin
        value <= {in_r2, in_vdotr, in_dx, in_dy, in_dz, in_i_ih5, in_j_ih5, in_j_mass, in_i_pt, in_j_pt, in_hij, in_cij, in_irhoij};
      end
    end else begin : g_next
      always_ff @(posedge gated_clk) begin
        value <= carry[hop-1];
      end
    end

    assign carry[hop] = value;
  end

  assign {out_r2, out_vdotr, out_dx, out_dy, out_dz, out_i_ih5, out_j_ih5, out_j_mass, out_i_pt, out_j_pt, out_hij, out_cij, out_irhoij} = carry[DEPTH/2-1];

  // Pass of the token in each stage
  logic pass [DEPTH];

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_pass
    assign pass[stage] = token[stage][5];
  end

  // ------------------------------------------------------------------
  // q^2 multiplier: q2i in stage 0, q2j in stage 1
  // ------------------------------------------------------------------

  // Selected by the stage-1 valid, which is local, rather than in_valid

  logic [23:0] r2_1;
  logic [23:0] ih2_j_1;
  logic [23:0] q2;
  logic [23:0] q2_q;

  assign r2_1 = carry[0][311:288];

  always_ff @(posedge clk) begin
    ih2_j_1 <= in_j_ih2;
  end

  sph_fp_mul #(.E(8), .F(15)) u_mul_q2 (
    .a (valid[0] ? r2_1 : in_r2),
    .b (valid[0] ? ih2_j_1 : in_i_ih2),
    .y (q2)
  );

  always_ff @(posedge clk) begin
    q2_q <= q2;
  end

  // Support test on each product as it leaves the multiplier
  logic in_support;
  logic equal_unused;

  sph_fp_cmp #(.E(8), .F(15)) u_cmp_support (
    .a  (q2_q),
    .b  (FOUR),
    .lt (in_support),
    .eq (equal_unused)
  );

  // ------------------------------------------------------------------
  // Evaluation A: q2i, W (density) or F (force), one stage ahead of B
  // Evaluation B: F at q2i (density) or at q2j (force)
  // ------------------------------------------------------------------

  logic [23:0] x_a       [2:7];
  logic [2:0]  segment_a [2:7];
  logic        support_a [2:7];
  logic [23:0] x_b       [3:7];
  logic [2:0]  segment_b [3:7];
  logic        support_b [3:7];

  logic [23:0] x_b_2;
  logic [2:0]  segment_b_2;
  logic        support_b_2;

  assign x_b_2       = pass[1] ? q2_q : x_a[2];
  assign segment_b_2 = pass[1] ? segment_of(q2_q) : segment_a[2];
  assign support_b_2 = pass[1] ? in_support : support_a[2];

  // A is loaded as its token leaves stages 1, 3, 5 and B as it leaves
  // stages 2, 4, 6; each register serves two stages.
  logic [27:0] hold_a [3];
  logic [27:0] hold_b [3];

  for (genvar hop = 0; hop < 3; hop++) begin : g_hold
    logic        gated_clk_a;
    logic        gated_clk_b;
    logic [27:0] value_a;
    logic [27:0] value_b;

    sph_clock_gate u_gate_a (
      .clk     (clk),
      .en      (stage_valid[2*hop+1] || !rst_n),
      .test_en (scan_en),
      .gclk    (gated_clk_a)
    );

    sph_clock_gate u_gate_b (
      .clk     (clk),
      .en      (stage_valid[2*hop+2] || !rst_n),
      .test_en (scan_en),
      .gclk    (gated_clk_b)
    );

    if (hop == 0) begin : g_first
      always_ff @(posedge gated_clk_a) begin
        value_a <= {q2_q, segment_of(q2_q), in_support};
      end

      always_ff @(posedge gated_clk_b) begin
        value_b <= {x_b_2, segment_b_2, support_b_2};
      end
    end else begin : g_next
      always_ff @(posedge gated_clk_a) begin
        value_a <= hold_a[hop-1];
      end

      always_ff @(posedge gated_clk_b) begin
        value_b <= hold_b[hop-1];
      end
    end

    assign hold_a[hop] = value_a;
    assign hold_b[hop] = value_b;
  end

  for (genvar stage = 2; stage <= 7; stage++) begin : g_stage_a
    assign {x_a[stage], segment_a[stage], support_a[stage]} = hold_a[(stage-2)/2];
  end

  for (genvar stage = 3; stage <= 7; stage++) begin : g_stage_b
    assign {x_b[stage], segment_b[stage], support_b[stage]} = hold_b[(stage-3)/2];
  end

  // ------------------------------------------------------------------
  // Horner steps, each unit shared by A in stage k and B in stage k+1
  // ------------------------------------------------------------------

  // Each adder's coefficient is looked up a cycle ahead, so the table
  // select stays out of the adder stages.
  logic [23:0] coef_2_q;
  logic [23:0] coef_1_q;
  logic [23:0] coef_0_q;

  always_ff @(posedge clk) begin
    coef_2_q <= coefficient(stage_valid[1] ? pass[0] : 1'b1, stage_valid[1] ? segment_of(q2_q) : segment_b_2, 2);
    coef_1_q <= coefficient(stage_valid[3] ? pass[2] : 1'b1, stage_valid[3] ? segment_a[3] : segment_b[4], 1);
    coef_0_q <= coefficient(stage_valid[5] ? pass[4] : 1'b1, stage_valid[5] ? segment_a[5] : segment_b[6], 0);
  end

  // c3 * x: A in stage 1, B in stage 2
  logic [23:0] step_1;
  logic [23:0] step_1_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_c3 (
    .a (coefficient(valid[0] ? pass[0] : 1'b1, valid[0] ? segment_of(q2_q) : segment_b_2, 3)),
    .b (valid[0] ? q2_q : x_b_2),
    .y (step_1)
  );

  always_ff @(posedge clk) begin
    step_1_q <= step_1;
  end

  // + c2: A in stage 2, B in stage 3
  logic [23:0] step_2;
  logic [23:0] step_2_q;

  sph_fp_add #(.E(8), .F(15)) u_add_c2 (
    .a   (step_1_q),
    .b   (coef_2_q),
    .sub (1'b0),
    .y   (step_2)
  );

  always_ff @(posedge clk) begin
    step_2_q <= step_2;
  end

  // * x: A in stage 3, B in stage 4
  logic [23:0] step_3;
  logic [23:0] step_3_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_x1 (
    .a (step_2_q),
    .b (valid[2] ? x_a[3] : x_b[4]),
    .y (step_3)
  );

  always_ff @(posedge clk) begin
    step_3_q <= step_3;
  end

  // + c1: A in stage 4, B in stage 5
  logic [23:0] step_4;
  logic [23:0] step_4_q;

  sph_fp_add #(.E(8), .F(15)) u_add_c1 (
    .a   (step_3_q),
    .b   (coef_1_q),
    .sub (1'b0),
    .y   (step_4)
  );

  always_ff @(posedge clk) begin
    step_4_q <= step_4;
  end

  // * x: A in stage 5, B in stage 6
  logic [23:0] step_5;
  logic [23:0] step_5_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_x2 (
    .a (step_4_q),
    .b (valid[4] ? x_a[5] : x_b[6]),
    .y (step_5)
  );

  always_ff @(posedge clk) begin
    step_5_q <= step_5;
  end

  // + c0: A in stage 6, B in stage 7
  logic [23:0] step_6;
  logic [23:0] step_6_q;

  sph_fp_add #(.E(8), .F(15)) u_add_c0 (
    .a   (step_5_q),
    .b   (coef_0_q),
    .sub (1'b0),
    .y   (step_6)
  );

  always_ff @(posedge clk) begin
    step_6_q <= step_6;
  end

  // ------------------------------------------------------------------
  // Outputs, masked to exactly zero outside the support
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_value_a <= support_a[7] ? step_6_q : '0;
    out_value_b <= support_b[7] ? step_6 : '0;
    out_q2i     <= x_a[7];
  end

endmodule
