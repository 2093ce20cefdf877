// =====================================================================
// sph_combiner.sv
// Density and force addends of one pair
// =====================================================================

module sph_combiner
  import sph_pkg::*;
(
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

  // Stages 0 to 18, outputs in stage 19 whatever the fold
  localparam int STAGES  = 19;
  localparam int LATENCY = STAGES;

  localparam logic [23:0] ONE = 24'h3F8000;
  localparam logic [23:0] TWO = 24'h400000;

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

  function automatic logic [23:0] negate(input logic [23:0] value);
    return {~value[23], value[22:0]};
  endfunction

  function automatic logic [31:0] widen(input logic [23:0] value);
    return {value, 8'h00};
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

  // ------------------------------------------------------------------
  // Operator lanes
  // ------------------------------------------------------------------

  // Stage  multiplier 0        multiplier 1        adder 0     adder 1
  // 0      hij hij             Fi ih5_i / m_j W
  // 1      eta2 hij^2          Fj ih5_j / q2i F    pij
  // 2      hij vdotr                               den
  // 3      |den| y0                                gs
  // 4      alpha cij                               2 - a
  // 5      y0 b
  // 6      mu
  // 7      beta mu
  // 8      t2
  // 9      t1
  // 10                                                         t2 - t1
  // 11     visc
  // 12                                                         pt_i + visc/2
  // 13                         m_j (pt_i + visc/2)             pij + visc
  // 14     m_j (pij + visc)    * vdotr
  // 15     fs                  * gs = a3
  // 16     -fs dx / m_j W
  // 17     -fs dy / W
  // 18     -fs dz / q2i F
  //
  // In the density pass the last three steps multiply by one, which
  // returns every value the kernel and the first stages produce unchanged,
  // and a3 multiplies zero.
  logic [STAGES-1:0][23:0] mul_0_a;
  logic [STAGES-1:0][23:0] mul_0_b;
  logic [STAGES-1:0][23:0] mul_0_y;
  logic [STAGES-1:0][23:0] mul_1_a;
  logic [STAGES-1:0][23:0] mul_1_b;
  logic [STAGES-1:0][23:0] mul_1_y;
  logic [STAGES-1:0][23:0] add_0_a;
  logic [STAGES-1:0][23:0] add_0_b;
  logic [STAGES-1:0]       add_0_sub;
  logic [STAGES-1:0][23:0] add_0_y;
  logic [STAGES-1:0][23:0] add_1_a;
  logic [STAGES-1:0][23:0] add_1_b;
  logic [STAGES-1:0]       add_1_sub;
  logic [STAGES-1:0][23:0] add_1_y;

  logic [23:0] second_value_1;
  logic [23:0] second_operand_1;
  logic [23:0] pt_i_1;
  logic [23:0] pt_j_1;
  logic [23:0] r2_2;
  logic [23:0] hij_2;
  logic [23:0] vdotr_2;
  logic [23:0] cij_2;
  logic [23:0] cij_4;
  logic [23:0] seed_3;
  logic [23:0] gradient_i_3;
  logic [23:0] gradient_j_3;
  logic [23:0] seed_5;
  logic [23:0] reciprocal_6;
  logic [23:0] hv_6;
  logic [23:0] mu_8;
  logic [23:0] mu_9;
  logic [23:0] alpha_c_9;
  logic [23:0] t2_10;
  logic [23:0] irhoij_11;
  logic [23:0] viscosity_12;
  logic [23:0] pt_i_12;
  logic [23:0] half_viscosity_12;
  logic [23:0] viscosity_13;
  logic [23:0] pij_13;
  logic [23:0] mass_13;
  logic [23:0] mass_14;
  logic [23:0] vdotr_14;
  logic [23:0] gs_15;
  logic [23:0] dx_16;
  logic [23:0] dy_17;
  logic [23:0] dz_18;
  logic [23:0] gradient_i_16;
  logic [23:0] value_a_17;
  logic [23:0] gradient_j_18;
  logic [23:0] force_17;
  logic [23:0] force_18;

  always_comb begin
    mul_0_a   = '0;
    mul_0_b   = '0;
    mul_1_a   = '0;
    mul_1_b   = '0;
    add_0_a   = '0;
    add_0_b   = '0;
    add_0_sub = '0;
    add_1_a   = '0;
    add_1_b   = '0;
    add_1_sub = '0;

    mul_0_a[0]   = in_hij;
    mul_0_b[0]   = in_hij;
    mul_1_a[0]   = in_value_a;
    mul_1_b[0]   = in_pass ? in_i_ih5 : in_j_mass;

    mul_0_a[1]   = eta2;
    mul_0_b[1]   = mul_0_y[0];
    mul_1_a[1]   = second_value_1;
    mul_1_b[1]   = second_operand_1;
    add_0_a[1]   = pt_i_1;
    add_0_b[1]   = pt_j_1;

    mul_0_a[2]   = hij_2;
    mul_0_b[2]   = vdotr_2;
    add_0_a[2]   = r2_2;
    add_0_b[2]   = mul_0_y[1];

    mul_0_a[3]   = {1'b0, add_0_y[2][22:0]};
    mul_0_b[3]   = seed_3;
    add_0_a[3]   = gradient_i_3;
    add_0_b[3]   = gradient_j_3;

    mul_0_a[4]   = alpha;
    mul_0_b[4]   = cij_4;
    add_0_a[4]   = TWO;
    add_0_b[4]   = mul_0_y[3];
    add_0_sub[4] = 1'b1;

    mul_0_a[5]   = seed_5;
    mul_0_b[5]   = add_0_y[4];

    mul_0_a[6]   = hv_6;
    mul_0_b[6]   = reciprocal_6;

    mul_0_a[7]   = beta;
    mul_0_b[7]   = mul_0_y[6];

    mul_0_a[8]   = mul_0_y[7];
    mul_0_b[8]   = mu_8;

    mul_0_a[9]   = alpha_c_9;
    mul_0_b[9]   = mu_9;

    add_1_a[10]   = t2_10;
    add_1_b[10]   = mul_0_y[9];
    add_1_sub[10] = 1'b1;

    mul_0_a[11]  = add_1_y[10];
    mul_0_b[11]  = irhoij_11;

    add_1_a[12]  = pt_i_12;
    add_1_b[12]  = half_viscosity_12;

    mul_1_a[13]  = mass_13;
    mul_1_b[13]  = add_1_y[12];
    add_1_a[13]  = pij_13;
    add_1_b[13]  = viscosity_13;

    mul_0_a[14]  = mass_14;
    mul_0_b[14]  = add_1_y[13];
    mul_1_a[14]  = mul_1_y[13];
    mul_1_b[14]  = vdotr_14;

    mul_0_a[15]  = mul_0_y[14];
    mul_0_b[15]  = gs_15;
    mul_1_a[15]  = pass[15] ? mul_1_y[14] : '0;
    mul_1_b[15]  = gs_15;

    mul_0_a[16]  = pass[16] ? negate(mul_0_y[15]) : gradient_i_16;
    mul_0_b[16]  = pass[16] ? dx_16 : ONE;
    mul_0_a[17]  = pass[17] ? force_17 : value_a_17;
    mul_0_b[17]  = pass[17] ? dy_17 : ONE;
    mul_0_a[18]  = pass[18] ? force_18 : gradient_j_18;
    mul_0_b[18]  = pass[18] ? dz_18 : ONE;
  end

  sph_mul_lane #(.STAGES(STAGES), .USED(19'b111_1100_1011_1111_1111)) u_mul_0 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (mul_0_a),
    .b           (mul_0_b),
    .y           (mul_0_y)
  );

  sph_mul_lane #(.STAGES(STAGES), .USED(19'b000_1110_0000_0000_0011)) u_mul_1 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (mul_1_a),
    .b           (mul_1_b),
    .y           (mul_1_y)
  );

  sph_add_lane #(.STAGES(STAGES), .USED(19'b000_0000_0000_0001_1110)) u_add_0 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (add_0_a),
    .b           (add_0_b),
    .sub         (add_0_sub),
    .y           (add_0_y)
  );

  sph_add_lane #(.STAGES(STAGES), .USED(19'b000_0011_0100_0000_0000)) u_add_1 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (add_1_a),
    .b           (add_1_b),
    .sub         (add_1_sub),
    .y           (add_1_y)
  );

  // ------------------------------------------------------------------
  // Pair values from the inputs
  // ------------------------------------------------------------------

  sph_stage_hold #(.WIDTH(96), .STAGES(STAGES), .FROM(0), .TO(1)) u_first (
    .stage_clk (stage_clk),
    .d         ({in_value_b, in_pass ? in_j_ih5 : in_q2i, in_i_pt, in_j_pt}),
    .q         ({second_value_1, second_operand_1, pt_i_1, pt_j_1})
  );

  sph_stage_hold #(.WIDTH(96), .STAGES(STAGES), .FROM(0), .TO(2)) u_second (
    .stage_clk (stage_clk),
    .d         ({in_r2, in_hij, in_vdotr, in_cij}),
    .q         ({r2_2, hij_2, vdotr_2, cij_2})
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(reach(0, 2)), .TO(4)) u_cij_4 (
    .stage_clk (stage_clk),
    .d         (cij_2),
    .q         (cij_4)
  );

  localparam int VDOTR_12 = reach(0, 2);
  localparam int VDOTR_14 = reach(VDOTR_12, 12);

  logic [23:0] vdotr_12;

  sph_stage_hold #(.STAGES(STAGES), .FROM(VDOTR_12), .TO(12)) u_vdotr_12 (
    .stage_clk (stage_clk),
    .d         (vdotr_2),
    .q         (vdotr_12)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(VDOTR_14), .TO(14)) u_vdotr_14 (
    .stage_clk (stage_clk),
    .d         (vdotr_12),
    .q         (vdotr_14)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(0), .TO(11)) u_irhoij (
    .stage_clk (stage_clk),
    .d         (in_irhoij),
    .q         (irhoij_11)
  );

  localparam int PT_I_12 = reach(0, 1);

  sph_stage_hold #(.STAGES(STAGES), .FROM(PT_I_12), .TO(12)) u_pt_i (
    .stage_clk (stage_clk),
    .d         (pt_i_1),
    .q         (pt_i_12)
  );

  localparam int MASS_14 = reach(0, 13);

  sph_stage_hold #(.STAGES(STAGES), .FROM(0), .TO(13)) u_mass_13 (
    .stage_clk (stage_clk),
    .d         (in_j_mass),
    .q         (mass_13)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(MASS_14), .TO(14)) u_mass_14 (
    .stage_clk (stage_clk),
    .d         (mass_13),
    .q         (mass_14)
  );

  localparam int DISTANCE_17 = reach(0, 16);
  localparam int DISTANCE_18 = reach(DISTANCE_17, 17);

  logic [47:0] distance_17;
  logic [23:0] dz_17;

  sph_stage_hold #(.WIDTH(72), .STAGES(STAGES), .FROM(0), .TO(16)) u_distance_16 (
    .stage_clk (stage_clk),
    .d         ({in_dx, in_dy, in_dz}),
    .q         ({dx_16, distance_17})
  );

  sph_stage_hold #(.WIDTH(48), .STAGES(STAGES), .FROM(DISTANCE_17), .TO(17)) u_distance_17 (
    .stage_clk (stage_clk),
    .d         (distance_17),
    .q         ({dy_17, dz_17})
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(DISTANCE_18), .TO(18)) u_distance_18 (
    .stage_clk (stage_clk),
    .d         (dz_17),
    .q         (dz_18)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(0), .TO(17)) u_value_a (
    .stage_clk (stage_clk),
    .d         (in_value_a),
    .q         (value_a_17)
  );

  // ------------------------------------------------------------------
  // Gradient sum, and m_j W and q2i F in the density pass
  // ------------------------------------------------------------------

  localparam int GRADIENT_I_16 = reach(1, 3);
  localparam int GRADIENT_J_18 = reach(2, 3);

  sph_stage_hold #(.STAGES(STAGES), .FROM(1), .TO(3)) u_gradient_i_3 (
    .stage_clk (stage_clk),
    .d         (mul_1_y[0]),
    .q         (gradient_i_3)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(2), .TO(3)) u_gradient_j_3 (
    .stage_clk (stage_clk),
    .d         (mul_1_y[1]),
    .q         (gradient_j_3)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(GRADIENT_I_16), .TO(16)) u_gradient_i_16 (
    .stage_clk (stage_clk),
    .d         (gradient_i_3),
    .q         (gradient_i_16)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(GRADIENT_J_18), .TO(18)) u_gradient_j_18 (
    .stage_clk (stage_clk),
    .d         (gradient_j_3),
    .q         (gradient_j_18)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(4), .TO(15)) u_gs (
    .stage_clk (stage_clk),
    .d         (add_0_y[3]),
    .q         (gs_15)
  );

  // ------------------------------------------------------------------
  // Reciprocal of den, seed and first multiply in stage 3
  // ------------------------------------------------------------------

  logic        special_3;
  logic [23:0] special_value_3;
  logic        special_6;
  logic [23:0] special_value_6;
  logic        sign_6;

  sph_fp_recip_seed #(.E(8), .F(15)) u_seed (
    .x             (add_0_y[2]),
    .seed          (seed_3),
    .special       (special_3),
    .special_value (special_value_3)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(3), .TO(5)) u_seed_5 (
    .stage_clk (stage_clk),
    .d         (seed_3),
    .q         (seed_5)
  );

  sph_stage_hold #(.WIDTH(26), .STAGES(STAGES), .FROM(3), .TO(6)) u_special (
    .stage_clk (stage_clk),
    .d         ({special_3, special_value_3, add_0_y[2][23]}),
    .q         ({special_6, special_value_6, sign_6})
  );

  always_comb begin
    if (special_6) begin
      reciprocal_6 = special_value_6;
    end else if (mul_0_y[5] == '0) begin
      reciprocal_6 = '0;
    end else begin
      reciprocal_6 = {mul_0_y[5][23] | sign_6, mul_0_y[5][22:0]};
    end
  end

  // ------------------------------------------------------------------
  // Viscosity
  // ------------------------------------------------------------------

  sph_stage_hold #(.STAGES(STAGES), .FROM(3), .TO(6)) u_hv (
    .stage_clk (stage_clk),
    .d         (mul_0_y[2]),
    .q         (hv_6)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(5), .TO(9)) u_alpha_c (
    .stage_clk (stage_clk),
    .d         (mul_0_y[4]),
    .q         (alpha_c_9)
  );

  localparam int MU_9 = reach(7, 8);

  sph_stage_hold #(.STAGES(STAGES), .FROM(7), .TO(8)) u_mu_8 (
    .stage_clk (stage_clk),
    .d         (mul_0_y[6]),
    .q         (mu_8)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(MU_9), .TO(9)) u_mu_9 (
    .stage_clk (stage_clk),
    .d         (mu_8),
    .q         (mu_9)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(9), .TO(10)) u_t2 (
    .stage_clk (stage_clk),
    .d         (mul_0_y[8]),
    .q         (t2_10)
  );

  logic approaching;

  assign approaching  = vdotr_12[23] && (vdotr_12[22:15] != '0);
  assign viscosity_12 = approaching ? mul_0_y[11] : '0;

  sph_fp_half #(.E(8), .F(15)) u_half_viscosity (
    .a (viscosity_12),
    .y (half_viscosity_12)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(12), .TO(13)) u_viscosity (
    .stage_clk (stage_clk),
    .d         (viscosity_12),
    .q         (viscosity_13)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(2), .TO(13)) u_pij (
    .stage_clk (stage_clk),
    .d         (add_0_y[1]),
    .q         (pij_13)
  );

  // ------------------------------------------------------------------
  // Force products
  // ------------------------------------------------------------------

  localparam int FORCE_18 = reach(16, 17);

  sph_stage_hold #(.STAGES(STAGES), .FROM(16), .TO(17)) u_force_17 (
    .stage_clk (stage_clk),
    .d         (negate(mul_0_y[15])),
    .q         (force_17)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(FORCE_18), .TO(18)) u_force_18 (
    .stage_clk (stage_clk),
    .d         (force_17),
    .q         (force_18)
  );

  // ------------------------------------------------------------------
  // Outputs, FP24 widened to FP32
  // ------------------------------------------------------------------

  logic [23:0] add_0_out;
  logic [23:0] add_1_out;
  logic [23:0] add_3_out;

  sph_stage_hold #(.STAGES(STAGES), .FROM(17), .TO(LATENCY)) u_out_0 (
    .stage_clk (stage_clk),
    .d         (mul_0_y[16]),
    .q         (add_0_out)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(18), .TO(LATENCY)) u_out_1 (
    .stage_clk (stage_clk),
    .d         (mul_0_y[17]),
    .q         (add_1_out)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(16), .TO(LATENCY)) u_out_3 (
    .stage_clk (stage_clk),
    .d         (mul_1_y[15]),
    .q         (add_3_out)
  );

  assign out_add = {widen(add_3_out), widen(mul_0_y[18]), widen(add_1_out), widen(add_0_out)};

endmodule
