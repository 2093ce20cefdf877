// =====================================================================
// sph_combiner.sv
// Density and force addends of one pair
// =====================================================================

module sph_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  alpha,
  input  logic [23:0]  beta,
  input  logic [23:0]  eta2,
  input  logic         in_valid,
  input  logic         in_pass,
  input  logic [2:0]   in_ctx,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [23:0]  in_value_a,
  input  logic [23:0]  in_value_b,
  input  logic [23:0]  in_q2i,
  input  logic [23:0]  in_r2,
  input  logic [23:0]  in_vdotr,
  input  logic [23:0]  in_dx,
  input  logic [23:0]  in_dy,
  input  logic [23:0]  in_dz,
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
  output logic [127:0] out_add
);

  localparam int DEPTH = 16;

  localparam logic [23:0] TWO = 24'h400000;

  // Pairs arrive at least two cycles apart, so each shared unit serves
  // one operation in each of two neighbouring stages.
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |=> !in_valid);

  // ------------------------------------------------------------------
  // Valid and token
  // ------------------------------------------------------------------

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] stage_valid;
  logic [5:0]       token [DEPTH];
  logic             pass  [DEPTH];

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

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_pass
    assign pass[stage] = token[stage][5];
  end

  assign out_valid = valid[DEPTH-1];
  assign {out_pass, out_ctx, out_first, out_last} = token[DEPTH-1];

  // ------------------------------------------------------------------
  // Carried pair values, index = stage that reads them
  // ------------------------------------------------------------------

  // Tokens are at least two cycles apart, so a register loaded as a token
  // leaves stage 2k keeps its value until that token leaves stage 2k+2.
  // Hop m serves stages 2m+1 and 2m+2.
  localparam int HOPS = 8;

  logic [263:0] pair_hold [HOPS];
  logic         hop_clk   [HOPS];

  logic [23:0] r2_q     [1:16];
  logic [23:0] hij_q    [1:16];
  logic [23:0] cij_q    [1:16];
  logic [23:0] pt_j_q   [1:16];
  logic [23:0] irhoij_q [1:16];
  logic [23:0] pt_i_q   [1:16];
  logic [23:0] mass_q   [1:16];
  logic [23:0] vdotr_q  [1:16];
  logic [23:0] slot_0   [1:16];
  logic [23:0] slot_1   [1:16];
  logic [23:0] slot_2   [1:16];

  for (genvar stage = 1; stage <= 16; stage++) begin : g_stage
    assign {r2_q[stage], hij_q[stage], cij_q[stage], pt_j_q[stage], irhoij_q[stage], pt_i_q[stage], mass_q[stage], vdotr_q[stage], slot_0[stage], slot_1[stage], slot_2[stage]} = pair_hold[(stage-1)/2];
  end

  // ------------------------------------------------------------------
  // Gradient products: Fi ih5_i in stage 0, Fj ih5_j in stage 1.
  // The density pass uses the same multiplier for m_j W and q2i F.
  // ------------------------------------------------------------------

  logic [23:0] second_value_1;
  logic [23:0] second_operand_1;
  logic [23:0] gradient;
  logic [23:0] gradient_q;

  always_ff @(posedge clk) begin
    second_value_1   <= in_value_b;
    second_operand_1 <= in_pass ? in_j_ih5 : in_q2i;
  end

  sph_fp_mul #(.E(8), .F(15)) u_mul_gradient (
    .a (valid[0] ? second_value_1 : in_value_a),
    .b (valid[0] ? second_operand_1 : (in_pass ? in_i_ih5 : in_j_mass)),
    .y (gradient)
  );

  always_ff @(posedge clk) begin
    gradient_q <= gradient;
  end

  // One register gives gi in stage 2 and gj in stage 3
  logic [23:0] gradient_hold;
  logic [23:0] gradient_i_2;
  logic [23:0] gradient_i_3;
  logic [23:0] gradient_j_3;

  always_ff @(posedge clk) begin
    gradient_hold <= gradient_q;
    gradient_i_3  <= gradient_hold;
  end

  assign gradient_i_2 = gradient_hold;
  assign gradient_j_3 = gradient_hold;

  // ------------------------------------------------------------------
  // Hold chain. The output slots carry dx, dy, dz in the force pass and
  // m_j W, W, q2i F in the density pass.
  // ------------------------------------------------------------------

  for (genvar hop = 0; hop < HOPS; hop++) begin : g_hold
    logic         gated_clk;
    logic [263:0] value;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[2*hop] || !rst_n),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    if (hop == 0) begin : g_first
      always_ff @(posedge gated_clk) begin
        value <= {in_r2, in_hij, in_cij, in_j_pt, in_irhoij, in_i_pt, in_j_mass, in_vdotr, in_dx, in_pass ? in_dy : in_value_a, in_dz};
      end
    end else if (hop == 1) begin : g_second
      always_ff @(posedge gated_clk) begin
        value[263:72] <= pair_hold[hop-1][263:72];
        value[71:48]  <= pass[1] ? slot_0[2] : gradient_i_2;
        value[47:24]  <= slot_1[2];
        value[23:0]   <= pass[1] ? slot_2[2] : gradient_q;
      end
    end else begin : g_next
      always_ff @(posedge gated_clk) begin
        value <= pair_hold[hop-1];
      end
    end

    assign pair_hold[hop] = value;
    assign hop_clk[hop]   = gated_clk;
  end

  // ------------------------------------------------------------------
  // hij^2 in stage 0, eta2 hij^2 in stage 1
  // ------------------------------------------------------------------

  logic [23:0] smoothing;
  logic [23:0] smoothing_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_smoothing (
    .a (valid[0] ? eta2 : in_hij),
    .b (valid[0] ? smoothing_q : in_hij),
    .y (smoothing)
  );

  always_ff @(posedge clk) begin
    smoothing_q <= smoothing;
  end

  // ------------------------------------------------------------------
  // Adder A: den = r2 + eta2 hij^2 in stage 2, gs in stage 3
  // ------------------------------------------------------------------

  logic [23:0] sum_a;
  logic [23:0] sum_a_q;

  sph_fp_add #(.E(8), .F(15)) u_add_a (
    .a   (valid[1] ? r2_q[2] : gradient_i_3),
    .b   (valid[1] ? smoothing_q : gradient_j_3),
    .sub (1'b0),
    .y   (sum_a)
  );

  always_ff @(posedge clk) begin
    sum_a_q <= sum_a;
  end

  // gs joins as its token leaves stage 4 and then rides every second hop
  logic [23:0] gs_hold [6];
  logic [23:0] gs_q    [5:16];

  for (genvar hop = 0; hop < 6; hop++) begin : g_gs
    logic [23:0] value;

    if (hop == 0) begin : g_first
      always_ff @(posedge hop_clk[hop+2]) begin
        value <= sum_a_q;
      end
    end else begin : g_next
      always_ff @(posedge hop_clk[hop+2]) begin
        value <= gs_hold[hop-1];
      end
    end

    assign gs_hold[hop] = value;
  end

  for (genvar stage = 5; stage <= 16; stage++) begin : g_gs_stage
    assign gs_q[stage] = gs_hold[(stage-5)/2];
  end

  // ------------------------------------------------------------------
  // Multiplier C: hij vdotr in stage 2, |den| y0 in stage 3
  // ------------------------------------------------------------------

  logic [23:0] seed;
  logic        special;
  logic [23:0] special_value;

  sph_fp_recip_seed #(.E(8), .F(15)) u_seed (
    .x             (sum_a_q),
    .seed          (seed),
    .special       (special),
    .special_value (special_value)
  );

  logic [23:0] product_c;
  logic [23:0] product_c_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_c (
    .a (valid[1] ? hij_q[2] : {1'b0, sum_a_q[22:0]}),
    .b (valid[1] ? vdotr_q[2] : seed),
    .y (product_c)
  );

  always_ff @(posedge clk) begin
    product_c_q <= product_c;
  end

  logic [23:0] seed_q          [4:5];
  logic        sign_q          [4:5];
  logic        special_q       [4:5];
  logic [23:0] special_value_q [4:5];
  logic [23:0] hv_q            [4:6];

  always_ff @(posedge clk) begin
    seed_q[4]          <= seed;
    sign_q[4]          <= sum_a_q[23];
    special_q[4]       <= special;
    special_value_q[4] <= special_value;
    seed_q[5]          <= seed_q[4];
    sign_q[5]          <= sign_q[4];
    special_q[5]       <= special_q[4];
    special_value_q[5] <= special_value_q[4];
    hv_q[4]            <= product_c_q;
    hv_q[5]            <= hv_q[4];
    hv_q[6]            <= hv_q[5];
  end

  // ------------------------------------------------------------------
  // Adder B: 2 - a in stage 4, pij in stage 5
  // ------------------------------------------------------------------

  logic [23:0] sum_b;
  logic [23:0] sum_b_q;

  sph_fp_add #(.E(8), .F(15)) u_add_b (
    .a   (valid[3] ? TWO : pt_i_q[5]),
    .b   (valid[3] ? product_c_q : pt_j_q[5]),
    .sub (valid[3]),
    .y   (sum_b)
  );

  always_ff @(posedge clk) begin
    sum_b_q <= sum_b;
  end

  // pij joins as its token leaves stage 6
  logic [23:0] pij_hold_0;
  logic [23:0] pij_hold_1;
  logic [23:0] pij_hold_2;

  always_ff @(posedge hop_clk[3]) begin
    pij_hold_0 <= sum_b_q;
  end

  always_ff @(posedge hop_clk[4]) begin
    pij_hold_1 <= pij_hold_0;
  end

  always_ff @(posedge hop_clk[5]) begin
    pij_hold_2 <= pij_hold_1;
  end

  // ------------------------------------------------------------------
  // Multiplier D: alpha cij in stage 4, 1/den in stage 5
  // ------------------------------------------------------------------

  logic [23:0] product_d;
  logic [23:0] reciprocal;
  logic [23:0] product_d_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_d (
    .a (valid[3] ? alpha : seed_q[5]),
    .b (valid[3] ? cij_q[4] : sum_b_q),
    .y (product_d)
  );

  always_comb begin
    if (special_q[5]) begin
      reciprocal = special_value_q[5];
    end else if (product_d == '0) begin
      reciprocal = '0;
    end else begin
      reciprocal = {product_d[23] | sign_q[5], product_d[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    product_d_q <= valid[3] ? product_d : reciprocal;
  end

  logic [23:0] alpha_c_q [6:7];

  always_ff @(posedge clk) begin
    alpha_c_q[6] <= product_d_q;
    alpha_c_q[7] <= alpha_c_q[6];
  end

  // ------------------------------------------------------------------
  // Multiplier E: mu in stage 6, t1 in stage 7
  // ------------------------------------------------------------------

  logic [23:0] product_e;
  logic [23:0] product_e_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_e (
    .a (valid[5] ? hv_q[6] : alpha_c_q[7]),
    .b (valid[5] ? product_d_q : product_e_q),
    .y (product_e)
  );

  always_ff @(posedge clk) begin
    product_e_q <= product_e;
  end

  // One register gives mu in stage 8 and t1 in stage 9
  logic [23:0] product_e_hold;
  logic [23:0] mu_8;
  logic [23:0] t1_9;

  always_ff @(posedge clk) begin
    product_e_hold <= product_e_q;
  end

  assign mu_8 = product_e_hold;
  assign t1_9 = product_e_hold;

  // ------------------------------------------------------------------
  // Multiplier F: beta mu in stage 7, t2 in stage 8
  // ------------------------------------------------------------------

  logic [23:0] product_f;
  logic [23:0] product_f_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_f (
    .a (valid[6] ? beta : product_f_q),
    .b (valid[6] ? product_e_q : mu_8),
    .y (product_f)
  );

  always_ff @(posedge clk) begin
    product_f_q <= product_f;
  end

  // ------------------------------------------------------------------
  // Stage 9: t2 - t1; stage 10: viscosity, zero unless approaching
  // ------------------------------------------------------------------

  logic [23:0] difference;
  logic [23:0] difference_q;

  sph_fp_add #(.E(8), .F(15)) u_sub_t (
    .a   (product_f_q),
    .b   (t1_9),
    .sub (1'b1),
    .y   (difference)
  );

  always_ff @(posedge clk) begin
    difference_q <= difference;
  end

  logic [23:0] viscosity;
  logic        approaching;
  logic [23:0] viscosity_q;
  logic [23:0] viscosity_12;

  sph_fp_mul #(.E(8), .F(15)) u_mul_viscosity (
    .a (difference_q),
    .b (irhoij_q[10]),
    .y (viscosity)
  );

  assign approaching = vdotr_q[10][23] && (vdotr_q[10][22:15] != '0);

  always_ff @(posedge clk) begin
    viscosity_q  <= approaching ? viscosity : '0;
    viscosity_12 <= viscosity_q;
  end

  // ------------------------------------------------------------------
  // Adder D: pij + visc in stage 11, pt_i + visc/2 in stage 12
  // ------------------------------------------------------------------

  logic [23:0] half_viscosity;
  logic [23:0] sum_d;
  logic [23:0] sum_d_q;

  sph_fp_half #(.E(8), .F(15)) u_half_viscosity (
    .a (viscosity_12),
    .y (half_viscosity)
  );

  sph_fp_add #(.E(8), .F(15)) u_add_d (
    .a   (valid[10] ? pij_hold_2 : pt_i_q[12]),
    .b   (valid[10] ? viscosity_q : half_viscosity),
    .sub (1'b0),
    .y   (sum_d)
  );

  always_ff @(posedge clk) begin
    sum_d_q <= sum_d;
  end

  // ------------------------------------------------------------------
  // Multiplier H: m_j (pij + visc) in stage 12, fs in stage 13
  // Multiplier I: m_j (pt_i + visc/2) in stage 13, its vdotr product in 14
  // ------------------------------------------------------------------

  logic [23:0] product_h;
  logic [23:0] product_h_q;
  logic [23:0] product_i;
  logic [23:0] product_i_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_h (
    .a (valid[11] ? mass_q[12] : product_h_q),
    .b (valid[11] ? sum_d_q : gs_q[13]),
    .y (product_h)
  );

  sph_fp_mul #(.E(8), .F(15)) u_mul_i (
    .a (valid[12] ? mass_q[13] : product_i_q),
    .b (valid[12] ? sum_d_q : vdotr_q[14]),
    .y (product_i)
  );

  always_ff @(posedge clk) begin
    product_h_q <= product_h;
    product_i_q <= product_i;
  end

  logic [23:0] fs_15;

  always_ff @(posedge clk) begin
    fs_15 <= product_h_q;
  end

  // ------------------------------------------------------------------
  // Multipliers J and K: fs dx, fs dy in stage 14; fs dz, a3 in stage 15
  // ------------------------------------------------------------------

  logic [23:0] product_j;
  logic [23:0] product_j_q;
  logic [23:0] product_k;
  logic [23:0] product_k_q;

  sph_fp_mul #(.E(8), .F(15)) u_mul_j (
    .a (valid[13] ? product_h_q : fs_15),
    .b (valid[13] ? slot_0[14] : slot_2[15]),
    .y (product_j)
  );

  sph_fp_mul #(.E(8), .F(15)) u_mul_k (
    .a (valid[13] ? product_h_q : product_i_q),
    .b (valid[13] ? slot_1[14] : gs_q[15]),
    .y (product_k)
  );

  always_ff @(posedge clk) begin
    product_j_q <= product_j;
    product_k_q <= product_k;
  end

  // ------------------------------------------------------------------
  // Outputs, FP24 widened to FP32
  // ------------------------------------------------------------------

  function automatic logic [31:0] widen(input logic [23:0] value);
    return {value, 8'h00};
  endfunction

  function automatic logic [23:0] negate(input logic [23:0] value);
    return (value[22:15] == '0) ? value : {~value[23], value[22:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (pass[14]) begin
      out_add <= {widen(product_k), widen(negate(product_j)), widen(negate(product_k_q)), widen(negate(product_j_q))};
    end else begin
      out_add <= {32'h0, widen(slot_2[15]), widen(slot_1[15]), widen(slot_0[15])};
    end
  end

endmodule
