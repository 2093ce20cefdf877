// =====================================================================
// sph_rec_prep.sv
// Per-record reciprocals and sound-speed terms
// =====================================================================

module sph_rec_prep
  import sph_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [255:0] in_record,
  input  logic [23:0]  gamma,
  output logic         out_valid,
  output logic [7:0]   out_tag,
  output logic [255:0] out_record,
  output logic [23:0]  out_ih,
  output logic [23:0]  out_ih2,
  output logic [23:0]  out_ih5,
  output logic [23:0]  out_c24,
  output logic [23:0]  out_irho
);

  // Stages 0 to 5, outputs in stage 6 whatever the fold
  localparam int STAGES  = 6;
  localparam int LATENCY = STAGES;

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
  // records at least FOLD cycles apart.
  for (genvar gap = 1; gap < FOLD; gap++) begin : g_spacing
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) in_valid |-> !$past(in_valid, gap));
  end
`endif

  // Last stage a hold from FROM to TO can be read in
  function automatic int reach(input int from, input int to);
    return from + FOLD * ((to - from + FOLD - 1) / FOLD);
  endfunction

  // Newton result with the seed's special cases, as in sph_fp_recip
  function automatic logic [23:0] reciprocal(input logic [23:0] product, input logic special,
                                             input logic [23:0] special_value, input logic sign);
    if (special) begin
      return special_value;
    end else if (product == '0) begin
      return '0;
    end else begin
      return {product[23] | sign, product[22:0]};
    end
  endfunction

  // ------------------------------------------------------------------
  // Valid, stage clocks, tag and record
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

  sph_stage_hold #(.WIDTH(264), .STAGES(STAGES), .FROM(0), .TO(LATENCY)) u_record (
    .stage_clk (stage_clk),
    .d         ({in_tag, in_record}),
    .q         ({out_tag, out_record})
  );

  // ------------------------------------------------------------------
  // Stage 0: record fields, seed of 1/h
  // ------------------------------------------------------------------

  logic [23:0] smoothing;
  logic [15:0] sound_speed;
  logic [23:0] sound_speed_24;
  logic [23:0] seed_h_0;
  logic        special_h_0;
  logic [23:0] special_value_h_0;

  assign smoothing      = in_record[215:192];
  assign sound_speed    = in_record[255:240];
  assign sound_speed_24 = (sound_speed[14:10] == '0) ? '0 : {sound_speed[15], 8'(sound_speed[14:10]) + 8'd112, sound_speed[9:0], 5'b00000};

  sph_fp_recip_seed #(.E(8), .F(15)) u_seed_h (
    .x             (smoothing),
    .seed          (seed_h_0),
    .special       (special_h_0),
    .special_value (special_value_h_0)
  );

  // ------------------------------------------------------------------
  // Operator lanes
  // ------------------------------------------------------------------

  // Stage  multiplier 0     multiplier 1     adder
  // 0      |h| y0
  // 1      c24 c24                           2 - a (h)
  // 2      y0 b = ih        |c^2| y0
  // 3      ih ih            gamma pt         2 - a (c^2)
  // 4      ih2 ih2          y0 b = 1/c^2
  // 5      ih4 ih           gamma pt / c^2
  logic [STAGES-1:0][23:0] mul_0_a;
  logic [STAGES-1:0][23:0] mul_0_b;
  logic [STAGES-1:0][23:0] mul_0_y;
  logic [STAGES-1:0][23:0] mul_1_a;
  logic [STAGES-1:0][23:0] mul_1_b;
  logic [STAGES-1:0][23:0] mul_1_y;
  logic [STAGES-1:0][23:0] add_a;
  logic [STAGES-1:0][23:0] add_b;
  logic [STAGES-1:0][23:0] add_y;

  logic [23:0] c24_1;
  logic [23:0] seed_h_2;
  logic [23:0] seed_c_2;
  logic [23:0] ih_3;
  logic [23:0] pressure_term_3;
  logic [23:0] seed_c_4;
  logic [23:0] ih_5;
  logic [23:0] c24_5;
  logic [23:0] gamma_pt_5;
  logic [23:0] inverse_square_5;

  always_comb begin
    mul_0_a = '0;
    mul_0_b = '0;
    mul_1_a = '0;
    mul_1_b = '0;
    add_a   = '0;
    add_b   = '0;

    mul_0_a[0] = {1'b0, smoothing[22:0]};
    mul_0_b[0] = seed_h_0;

    mul_0_a[1] = c24_1;
    mul_0_b[1] = c24_1;
    add_a[1]   = TWO;
    add_b[1]   = mul_0_y[0];

    mul_0_a[2] = seed_h_2;
    mul_0_b[2] = add_y[1];
    mul_1_a[2] = {1'b0, mul_0_y[1][22:0]};
    mul_1_b[2] = seed_c_2;

    mul_0_a[3] = ih_3;
    mul_0_b[3] = ih_3;
    mul_1_a[3] = gamma;
    mul_1_b[3] = pressure_term_3;
    add_a[3]   = TWO;
    add_b[3]   = mul_1_y[2];

    mul_0_a[4] = mul_0_y[3];
    mul_0_b[4] = mul_0_y[3];
    mul_1_a[4] = seed_c_4;
    mul_1_b[4] = add_y[3];

    // A zero sound speed gives irho = 0 through a zero operand
    mul_0_a[5] = mul_0_y[4];
    mul_0_b[5] = ih_5;
    mul_1_a[5] = (c24_5[22:15] == '0) ? '0 : gamma_pt_5;
    mul_1_b[5] = inverse_square_5;
  end

  sph_mul_lane #(.STAGES(STAGES), .USED(6'b111111)) u_mul_0 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (mul_0_a),
    .b           (mul_0_b),
    .y           (mul_0_y)
  );

  sph_mul_lane #(.STAGES(STAGES), .USED(6'b111100)) u_mul_1 (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (mul_1_a),
    .b           (mul_1_b),
    .y           (mul_1_y)
  );

  sph_add_lane #(.STAGES(STAGES), .USED(6'b001010)) u_add (
    .clk         (clk),
    .stage_valid (stage_valid),
    .a           (add_a),
    .b           (add_b),
    .sub         (6'b001010),
    .y           (add_y)
  );

  // ------------------------------------------------------------------
  // 1/h and its powers
  // ------------------------------------------------------------------

  logic        special_h_3;
  logic [23:0] special_value_h_3;
  logic        sign_h_3;

  sph_stage_hold #(.STAGES(STAGES), .FROM(0), .TO(2)) u_seed_h_2 (
    .stage_clk (stage_clk),
    .d         (seed_h_0),
    .q         (seed_h_2)
  );

  sph_stage_hold #(.WIDTH(26), .STAGES(STAGES), .FROM(0), .TO(3)) u_special_h (
    .stage_clk (stage_clk),
    .d         ({special_h_0, special_value_h_0, smoothing[23]}),
    .q         ({special_h_3, special_value_h_3, sign_h_3})
  );

  assign ih_3 = reciprocal(mul_0_y[2], special_h_3, special_value_h_3, sign_h_3);

  localparam int IH_6 = reach(3, 5);

  sph_stage_hold #(.STAGES(STAGES), .FROM(3), .TO(5)) u_ih_5 (
    .stage_clk (stage_clk),
    .d         (ih_3),
    .q         (ih_5)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(IH_6), .TO(LATENCY)) u_ih_6 (
    .stage_clk (stage_clk),
    .d         (ih_5),
    .q         (out_ih)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(4), .TO(LATENCY)) u_ih2 (
    .stage_clk (stage_clk),
    .d         (mul_0_y[3]),
    .q         (out_ih2)
  );

  assign out_ih5 = mul_0_y[5];

  // ------------------------------------------------------------------
  // Sound speed terms
  // ------------------------------------------------------------------

  localparam int C24_5 = reach(0, 1);

  sph_stage_hold #(.STAGES(STAGES), .FROM(0), .TO(1)) u_c24_1 (
    .stage_clk (stage_clk),
    .d         (sound_speed_24),
    .q         (c24_1)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(C24_5), .TO(5)) u_c24_5 (
    .stage_clk (stage_clk),
    .d         (c24_1),
    .q         (c24_5)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(reach(C24_5, 5)), .TO(LATENCY)) u_c24_6 (
    .stage_clk (stage_clk),
    .d         (c24_5),
    .q         (out_c24)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(0), .TO(3)) u_pressure_term (
    .stage_clk (stage_clk),
    .d         (in_record[239:216]),
    .q         (pressure_term_3)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(4), .TO(5)) u_gamma_pt (
    .stage_clk (stage_clk),
    .d         (mul_1_y[3]),
    .q         (gamma_pt_5)
  );

  logic        special_c_2;
  logic [23:0] special_value_c_2;
  logic        special_c_5;
  logic [23:0] special_value_c_5;
  logic        sign_c_5;

  sph_fp_recip_seed #(.E(8), .F(15)) u_seed_c (
    .x             (mul_0_y[1]),
    .seed          (seed_c_2),
    .special       (special_c_2),
    .special_value (special_value_c_2)
  );

  sph_stage_hold #(.STAGES(STAGES), .FROM(2), .TO(4)) u_seed_c_4 (
    .stage_clk (stage_clk),
    .d         (seed_c_2),
    .q         (seed_c_4)
  );

  sph_stage_hold #(.WIDTH(26), .STAGES(STAGES), .FROM(2), .TO(5)) u_special_c (
    .stage_clk (stage_clk),
    .d         ({special_c_2, special_value_c_2, mul_0_y[1][23]}),
    .q         ({special_c_5, special_value_c_5, sign_c_5})
  );

  assign inverse_square_5 = reciprocal(mul_1_y[4], special_c_5, special_value_c_5, sign_c_5);
  assign out_irho         = mul_1_y[5];

endmodule
