// =====================================================================
// sph_pair_front.sv
// Pair separation, r^2 and relative-velocity dot product
// =====================================================================

module sph_pair_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_pass,
  input  logic [2:0]   in_ctx,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_i_record,
  input  logic [23:0]  in_i_ih2,
  input  logic [23:0]  in_i_ih5,
  input  logic [23:0]  in_i_c24,
  input  logic [23:0]  in_i_irho,
  input  logic [255:0] in_j_record,
  input  logic [23:0]  in_j_ih2,
  input  logic [23:0]  in_j_ih5,
  input  logic [23:0]  in_j_c24,
  input  logic [23:0]  in_j_irho,
  output logic         out_valid,
  output logic         out_pass,
  output logic [2:0]   out_ctx,
  output logic         out_first,
  output logic         out_last,
  output logic [23:0]  out_r2,
  output logic [23:0]  out_vdotr,
  output logic [23:0]  out_dx,
  output logic [23:0]  out_dy,
  output logic [23:0]  out_dz,
  output logic [23:0]  out_i_ih2,
  output logic [23:0]  out_j_ih2,
  output logic [23:0]  out_i_ih5,
  output logic [23:0]  out_j_ih5,
  output logic [23:0]  out_j_mass,
  output logic [23:0]  out_i_pt,
  output logic [23:0]  out_j_pt,
  output logic [23:0]  out_hij,
  output logic [23:0]  out_cij,
  output logic [23:0]  out_irhoij
);

  localparam int DEPTH = 5;

  // Pairs arrive at least two cycles apart, so each shared unit serves
  // one operation in each of two neighbouring stages.
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |=> !in_valid);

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
  // Stage 0: position differences
  // ------------------------------------------------------------------

  logic [23:0] dx;
  logic [23:0] dy;
  logic [23:0] dz;

  sph_fix_to_fp u_fix_x (
    .value (in_i_record[31:0] - in_j_record[31:0]),
    .y     (dx)
  );

  sph_fix_to_fp u_fix_y (
    .value (in_i_record[63:32] - in_j_record[63:32]),
    .y     (dy)
  );

  sph_fix_to_fp u_fix_z (
    .value (in_i_record[95:64] - in_j_record[95:64]),
    .y     (dz)
  );

  // ------------------------------------------------------------------
  // Carried values
  // ------------------------------------------------------------------

  // Tokens are at least two cycles apart, so a register loaded as a token
  // leaves stage 2k keeps its value until that token leaves stage 2k+2.
  logic [167:0] record_hold   [3];
  logic [71:0]  distance_hold [3];
  logic         hop_clk       [3];

  for (genvar hop = 0; hop < 3; hop++) begin : g_hold
    logic         gated_clk;
    logic [167:0] record_value;
    logic [71:0]  distance_value;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[2*hop] || !rst_n),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    if (hop == 0) begin : g_first
      always_ff @(posedge gated_clk) begin
        record_value   <= {in_i_ih2, in_j_ih2, in_i_ih5, in_j_ih5, in_j_record[191:168], in_i_record[239:216], in_j_record[239:216]};
        distance_value <= {dx, dy, dz};
      end
    end else begin : g_next
      always_ff @(posedge gated_clk) begin
        record_value   <= record_hold[hop-1];
        distance_value <= distance_hold[hop-1];
      end
    end

    assign record_hold[hop]   = record_value;
    assign distance_hold[hop] = distance_value;
    assign hop_clk[hop]       = gated_clk;
  end

  assign {out_i_ih2, out_j_ih2, out_i_ih5, out_j_ih5, out_j_mass, out_i_pt, out_j_pt} = record_hold[2];
  assign {out_dx, out_dy, out_dz} = distance_hold[2];

  // Pair sum operands for stage 1
  logic [143:0] sum_hold;

  always_ff @(posedge hop_clk[0]) begin
    sum_hold <= {in_i_record[215:192], in_j_record[215:192], in_i_c24, in_j_c24, in_i_irho, in_j_irho};
  end

  logic [23:0] h_i_1;
  logic [23:0] h_j_1;
  logic [23:0] c24_i_1;
  logic [23:0] c24_j_1;
  logic [23:0] irho_i_1;
  logic [23:0] irho_j_1;

  assign {h_i_1, h_j_1, c24_i_1, c24_j_1, irho_i_1, irho_j_1} = sum_hold;

  logic [23:0] dx_q [1:2];
  logic [23:0] dy_q [1:2];
  logic [23:0] dz_q [1:2];

  assign {dx_q[1], dy_q[1], dz_q[1]} = distance_hold[0];
  assign {dx_q[2], dy_q[2], dz_q[2]} = distance_hold[0];

  // ------------------------------------------------------------------
  // Adders shared by stage 0 (dv) and stage 1 (pair sums)
  // ------------------------------------------------------------------

  // The operand select is the registered stage-1 valid, not in_valid, so
  // the incoming valid does not fan out into the adder paths.

  logic [23:0] velocity_i [3];
  logic [23:0] velocity_j [3];
  logic [23:0] sum_i      [3];
  logic [23:0] sum_j      [3];
  logic [23:0] front_sum  [3];
  logic [23:0] front_q    [3];

  assign velocity_i[0] = in_i_record[119:96];
  assign velocity_i[1] = in_i_record[143:120];
  assign velocity_i[2] = in_i_record[167:144];
  assign velocity_j[0] = in_j_record[119:96];
  assign velocity_j[1] = in_j_record[143:120];
  assign velocity_j[2] = in_j_record[167:144];
  assign sum_i[0]      = h_i_1;
  assign sum_i[1]      = c24_i_1;
  assign sum_i[2]      = irho_i_1;
  assign sum_j[0]      = h_j_1;
  assign sum_j[1]      = c24_j_1;
  assign sum_j[2]      = irho_j_1;

  for (genvar axis = 0; axis < 3; axis++) begin : g_front_add
    sph_fp_add #(.E(8), .F(15)) u_add (
      .a   (valid[0] ? sum_i[axis] : velocity_i[axis]),
      .b   (valid[0] ? sum_j[axis] : velocity_j[axis]),
      .sub (!valid[0]),
      .y   (front_sum[axis])
    );
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      front_q[axis] <= front_sum[axis];
    end
  end

  // Velocity differences wait one stage for the second multiply
  logic [23:0] dv_2 [3];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      dv_2[axis] <= front_q[axis];
    end
  end

  // Pair means, halved on the way out of stage 2
  logic [23:0] hij;
  logic [23:0] cij;
  logic [23:0] irhoij;

  sph_fp_half #(.E(8), .F(15)) u_half_h (
    .a (front_q[0]),
    .y (hij)
  );

  sph_fp_half #(.E(8), .F(15)) u_half_c (
    .a (front_q[1]),
    .y (cij)
  );

  sph_fp_half #(.E(8), .F(15)) u_half_irho (
    .a (front_q[2]),
    .y (irhoij)
  );

  // Pair means join at hop 1
  logic [71:0] pair_hold_1;
  logic [71:0] pair_hold_2;

  always_ff @(posedge hop_clk[1]) begin
    pair_hold_1 <= {hij, cij, irhoij};
  end

  always_ff @(posedge hop_clk[2]) begin
    pair_hold_2 <= pair_hold_1;
  end

  assign {out_hij, out_cij, out_irhoij} = pair_hold_2;

  // ------------------------------------------------------------------
  // Multipliers shared by stage 1 (squares) and stage 2 (dv products)
  // ------------------------------------------------------------------

  logic [23:0] distance_1 [3];
  logic [23:0] distance_2 [3];
  logic [23:0] product    [3];
  logic [23:0] product_q  [3];

  assign distance_1[0] = dx_q[1];
  assign distance_1[1] = dy_q[1];
  assign distance_1[2] = dz_q[1];
  assign distance_2[0] = dx_q[2];
  assign distance_2[1] = dy_q[2];
  assign distance_2[2] = dz_q[2];

  for (genvar axis = 0; axis < 3; axis++) begin : g_front_mul
    sph_fp_mul #(.E(8), .F(15)) u_mul (
      .a (valid[0] ? distance_1[axis] : dv_2[axis]),
      .b (valid[0] ? distance_1[axis] : distance_2[axis]),
      .y (product[axis])
    );
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      product_q[axis] <= product[axis];
    end
  end

  // z products wait a cycle for the second add of each sum: zz in stage 3,
  // vzdz in stage 4
  logic [23:0] z_product;

  always_ff @(posedge clk) begin
    z_product <= product_q[2];
  end

  // ------------------------------------------------------------------
  // r^2: adder shared by stage 2 (xx + yy) and stage 3 (+ zz)
  // ------------------------------------------------------------------

  logic [23:0] r2_sum;
  logic [23:0] r2_q;

  sph_fp_add #(.E(8), .F(15)) u_add_r2 (
    .a   (valid[1] ? product_q[0] : r2_q),
    .b   (valid[1] ? product_q[1] : z_product),
    .sub (1'b0),
    .y   (r2_sum)
  );

  always_ff @(posedge clk) begin
    r2_q <= r2_sum;
  end

  // ------------------------------------------------------------------
  // v.r: adder shared by stage 3 (vxdx + vydy) and stage 4 (+ vzdz)
  // ------------------------------------------------------------------

  logic [23:0] dot_sum;
  logic [23:0] dot_q;

  sph_fp_add #(.E(8), .F(15)) u_add_dot (
    .a   (valid[2] ? product_q[0] : dot_q),
    .b   (valid[2] ? product_q[1] : z_product),
    .sub (1'b0),
    .y   (dot_sum)
  );

  always_ff @(posedge clk) begin
    dot_q <= dot_sum;
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_r2    <= r2_q;
    out_vdotr <= dot_sum;
  end

endmodule
