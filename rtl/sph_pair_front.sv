// =====================================================================
// sph_pair_front.sv
// Pair separation, r^2 and relative-velocity dot product
// =====================================================================

module sph_pair_front
  import sph_pkg::*;
(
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

  // Stages 0 to 5, outputs in stage 6 whatever the fold
  localparam int STAGES  = 6;
  localparam int LATENCY = STAGES;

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

  // ------------------------------------------------------------------
  // Valid, stage clocks and token
  // ------------------------------------------------------------------

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign stage_valid = {valid[STAGES-2:0], in_valid};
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

  sph_stage_hold #(.WIDTH(168), .STAGES(STAGES), .FROM(0), .TO(LATENCY)) u_record (
    .stage_clk (stage_clk),
    .d         ({in_i_ih2, in_j_ih2, in_i_ih5, in_j_ih5, in_j_record[191:168], in_i_record[239:216], in_j_record[239:216]}),
    .q         ({out_i_ih2, out_j_ih2, out_i_ih5, out_j_ih5, out_j_mass, out_i_pt, out_j_pt})
  );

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
  // Carried operands
  // ------------------------------------------------------------------

  localparam int DISTANCE_2 = reach(0, 1);
  localparam int DISTANCE_3 = reach(DISTANCE_2, 3);
  localparam int SUMS_2     = reach(0, 1);

  logic [71:0]  distance_1;
  logic [71:0]  distance_3;
  logic [191:0] sums_1;
  logic [47:0]  sums_3;

  sph_stage_hold #(.WIDTH(72), .STAGES(STAGES), .FROM(0), .TO(1)) u_distance_1 (
    .stage_clk (stage_clk),
    .d         ({dx, dy, dz}),
    .q         (distance_1)
  );

  sph_stage_hold #(.WIDTH(72), .STAGES(STAGES), .FROM(DISTANCE_2), .TO(3)) u_distance_3 (
    .stage_clk (stage_clk),
    .d         (distance_1),
    .q         (distance_3)
  );

  sph_stage_hold #(.WIDTH(72), .STAGES(STAGES), .FROM(DISTANCE_3), .TO(LATENCY)) u_distance_out (
    .stage_clk (stage_clk),
    .d         (distance_3),
    .q         ({out_dx, out_dy, out_dz})
  );

  sph_stage_hold #(.WIDTH(192), .STAGES(STAGES), .FROM(0), .TO(1)) u_sums_1 (
    .stage_clk (stage_clk),
    .d         ({in_i_record[215:192], in_j_record[215:192], in_i_record[167:144], in_j_record[167:144],
                 in_i_c24, in_j_c24, in_i_irho, in_j_irho}),
    .q         (sums_1)
  );

  sph_stage_hold #(.WIDTH(48), .STAGES(STAGES), .FROM(SUMS_2), .TO(3)) u_sums_3 (
    .stage_clk (stage_clk),
    .d         (sums_1[47:0]),
    .q         (sums_3)
  );

  // ------------------------------------------------------------------
  // Operator lanes
  // ------------------------------------------------------------------

  // Stage  adder 0        adder 1        multiplier 0   multiplier 1
  // 0      vx_i - vx_j    vy_i - vy_j
  // 1      vz_i - vz_j    h_i + h_j      dx dx          dy dy
  // 2      c_i + c_j      xx + yy        dz dz          dvx dx
  // 3      irho sum       + zz           dvy dy         dvz dz
  // 4      vxdx + vydy
  // 5      + vzdz
  logic [STAGES-1:0][23:0] add_0_a;
  logic [STAGES-1:0][23:0] add_0_b;
  logic [STAGES-1:0]       add_0_sub;
  logic [STAGES-1:0][23:0] add_0_y;
  logic [STAGES-1:0][23:0] add_1_a;
  logic [STAGES-1:0][23:0] add_1_b;
  logic [STAGES-1:0]       add_1_sub;
  logic [STAGES-1:0][23:0] add_1_y;
  logic [STAGES-1:0][23:0] mul_0_a;
  logic [STAGES-1:0][23:0] mul_0_b;
  logic [STAGES-1:0][23:0] mul_0_y;
  logic [STAGES-1:0][23:0] mul_1_a;
  logic [STAGES-1:0][23:0] mul_1_b;
  logic [STAGES-1:0][23:0] mul_1_y;

  logic [23:0] dvx_2;
  logic [23:0] dvy_3;
  logic [23:0] dvz_3;
  logic [23:0] vxdx_4;
  logic [23:0] vzdz_5;

  always_comb begin
    add_0_a   = '0;
    add_0_b   = '0;
    add_0_sub = '0;
    add_1_a   = '0;
    add_1_b   = '0;
    add_1_sub = '0;
    mul_0_a   = '0;
    mul_0_b   = '0;
    mul_1_a   = '0;
    mul_1_b   = '0;

    add_0_a[0]   = in_i_record[119:96];
    add_0_b[0]   = in_j_record[119:96];
    add_0_sub[0] = 1'b1;
    add_1_a[0]   = in_i_record[143:120];
    add_1_b[0]   = in_j_record[143:120];
    add_1_sub[0] = 1'b1;

    add_0_a[1]   = sums_1[143:120];
    add_0_b[1]   = sums_1[119:96];
    add_0_sub[1] = 1'b1;
    add_1_a[1]   = sums_1[191:168];
    add_1_b[1]   = sums_1[167:144];
    mul_0_a[1]   = distance_1[71:48];
    mul_0_b[1]   = distance_1[71:48];
    mul_1_a[1]   = distance_1[47:24];
    mul_1_b[1]   = distance_1[47:24];

    add_0_a[2]   = sums_1[95:72];
    add_0_b[2]   = sums_1[71:48];
    add_1_a[2]   = mul_0_y[1];
    add_1_b[2]   = mul_1_y[1];
    mul_0_a[2]   = distance_1[23:0];
    mul_0_b[2]   = distance_1[23:0];
    mul_1_a[2]   = dvx_2;
    mul_1_b[2]   = distance_1[71:48];

    add_0_a[3]   = sums_3[47:24];
    add_0_b[3]   = sums_3[23:0];
    add_1_a[3]   = add_1_y[2];
    add_1_b[3]   = mul_0_y[2];
    mul_0_a[3]   = dvy_3;
    mul_0_b[3]   = distance_3[47:24];
    mul_1_a[3]   = dvz_3;
    mul_1_b[3]   = distance_3[23:0];

    add_0_a[4]   = vxdx_4;
    add_0_b[4]   = mul_0_y[3];

    add_0_a[5]   = add_0_y[4];
    add_0_b[5]   = vzdz_5;
  end

  sph_add_lane #(.STAGES(STAGES), .USED(6'b111111)) u_add_0 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (add_0_a),
    .b           (add_0_b),
    .sub         (add_0_sub),
    .y           (add_0_y)
  );

  sph_add_lane #(.STAGES(STAGES), .USED(6'b001111)) u_add_1 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (add_1_a),
    .b           (add_1_b),
    .sub         (add_1_sub),
    .y           (add_1_y)
  );

  sph_mul_lane #(.STAGES(STAGES), .USED(6'b001110)) u_mul_0 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (mul_0_a),
    .b           (mul_0_b),
    .y           (mul_0_y)
  );

  sph_mul_lane #(.STAGES(STAGES), .USED(6'b001110)) u_mul_1 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (mul_1_a),
    .b           (mul_1_b),
    .y           (mul_1_y)
  );

  // ------------------------------------------------------------------
  // Intermediate results
  // ------------------------------------------------------------------

  sph_stage_hold #(.STAGES(STAGES), .FROM(1), .TO(2)) u_dvx (
    .stage_clk (stage_clk),
    .d         (add_0_y[0]),
    .q         (dvx_2)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(1), .TO(3)) u_dvy (
    .stage_clk (stage_clk),
    .d         (add_1_y[0]),
    .q         (dvy_3)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(2), .TO(3)) u_dvz (
    .stage_clk (stage_clk),
    .d         (add_0_y[1]),
    .q         (dvz_3)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(3), .TO(4)) u_vxdx (
    .stage_clk (stage_clk),
    .d         (mul_1_y[2]),
    .q         (vxdx_4)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(4), .TO(5)) u_vzdz (
    .stage_clk (stage_clk),
    .d         (mul_1_y[3]),
    .q         (vzdz_5)
  );

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  logic [23:0] hij;
  logic [23:0] cij;
  logic [23:0] irhoij;

  sph_fp_half #(.E(8), .F(15)) u_half_h (
    .a (add_1_y[1]),
    .y (hij)
  );

  sph_fp_half #(.E(8), .F(15)) u_half_c (
    .a (add_0_y[2]),
    .y (cij)
  );

  sph_fp_half #(.E(8), .F(15)) u_half_irho (
    .a (add_0_y[3]),
    .y (irhoij)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(2), .TO(LATENCY)) u_hij (
    .stage_clk (stage_clk),
    .d         (hij),
    .q         (out_hij)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(3), .TO(LATENCY)) u_cij (
    .stage_clk (stage_clk),
    .d         (cij),
    .q         (out_cij)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(4), .TO(LATENCY)) u_irhoij (
    .stage_clk (stage_clk),
    .d         (irhoij),
    .q         (out_irhoij)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(4), .TO(LATENCY)) u_r2 (
    .stage_clk (stage_clk),
    .d         (add_1_y[3]),
    .q         (out_r2)
  );

  assign out_vdotr = add_0_y[5];

endmodule
