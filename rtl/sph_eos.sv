// =====================================================================
// sph_eos.sv
// Ideal-gas equation of state on density results
// =====================================================================

module sph_eos (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gamma_load,
  input  logic [23:0]  gamma,
  input  logic         in_valid,
  input  logic [1:0]   in_part,
  input  logic [143:0] in_data,
  output logic         out_valid,
  output logic [1:0]   out_part,
  output logic [191:0] out_data
);

  localparam int STAGES = 6;

  localparam logic [31:0] ONE       = 32'h3f80_0000;
  localparam logic [31:0] MINUS_ONE = 32'hbf80_0000;

  // -------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------

  logic        derive_first;
  logic        derive_second;
  logic [23:0] gamma_value;
  logic [31:0] gamma_wide;
  logic [31:0] gm1;
  logic [31:0] ggm1;
  logic [31:0] gm1_next;
  logic [31:0] ggm1_next;
  logic        gamma_clk;
  logic        gm1_clk;
  logic        ggm1_clk;

  // gm1 and ggm1 follow gamma over the next two cycles. The return path is
  // empty whenever gamma is loaded, so no result sees a partial update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_first  <= 1'b0;
      derive_second <= 1'b0;
    end else begin
      derive_first  <= gamma_load;
      derive_second <= derive_first;
    end
  end

  assign gamma_wide = {gamma_value, 8'd0};

  sph_fp_add #(.E(8), .F(23)) u_gm1 (
    .a   (gamma_wide),
    .b   (ONE),
    .sub (1'b1),
    .y   (gm1_next)
  );

  sph_fp_mul #(.E(8), .F(23)) u_ggm1 (
    .a (gamma_wide),
    .b (gm1),
    .y (ggm1_next)
  );

  sph_clock_gate u_gamma_gate (
    .clk     (clk),
    .en      (gamma_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (gamma_clk)
  );

  sph_clock_gate u_gm1_gate (
    .clk     (clk),
    .en      (derive_first | ~rst_n),
    .test_en (scan_en),
    .gclk    (gm1_clk)
  );

  sph_clock_gate u_ggm1_gate (
    .clk     (clk),
    .en      (derive_second | ~rst_n),
    .test_en (scan_en),
    .gclk    (ggm1_clk)
  );

  always_ff @(posedge gamma_clk) begin
    if (!rst_n) begin
      gamma_value <= '0;
    end else begin
      gamma_value <= gamma;
    end
  end

  // gm1 resets to the value derived from gamma = 0, so results ahead of the
  // first configuration follow the same formulas.
  always_ff @(posedge gm1_clk) begin
    if (!rst_n) begin
      gm1 <= MINUS_ONE;
    end else begin
      gm1 <= gm1_next;
    end
  end

  always_ff @(posedge ggm1_clk) begin
    if (!rst_n) begin
      ggm1 <= '0;
    end else begin
      ggm1 <= ggm1_next;
    end
  end

  // -------------------------------------------------------------------
  // Valid, partition and payload delay line
  // -------------------------------------------------------------------

  logic [STAGES-1:0]          valid;
  logic [STAGES-1:0][1:0]     part;
  logic [STAGES-1:0][143:0]   payload;

  assign valid[0]   = in_valid;
  assign part[0]    = in_part;
  assign payload[0] = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[STAGES-1:1] <= '0;
    end else begin
      valid[STAGES-1:1] <= valid[STAGES-2:0];
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_delay
    logic         stage_clk;
    logic [1:0]   stage_part;
    logic [143:0] stage_payload;

    sph_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (valid[stage-1]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_part    <= part[stage-1];
      stage_payload <= payload[stage-1];
    end

    assign part[stage]    = stage_part;
    assign payload[stage] = stage_payload;
  end

  // -------------------------------------------------------------------
  // Stage 1: gm1 * rho, gm1 * u, ggm1 * u
  // -------------------------------------------------------------------

  logic [31:0] gm1_rho;
  logic [31:0] gm1_u;
  logic [31:0] sound_square;
  logic [31:0] gm1_rho_1;
  logic [31:0] gm1_u_1;
  logic [31:0] sound_square_1;

  sph_fp_mul #(.E(8), .F(23)) u_gm1_rho (
    .a (gm1),
    .b (in_data[31:0]),
    .y (gm1_rho)
  );

  sph_fp_mul #(.E(8), .F(23)) u_gm1_u (
    .a (gm1),
    .b (in_data[63:32]),
    .y (gm1_u)
  );

  sph_fp_mul #(.E(8), .F(23)) u_sound_square (
    .a (ggm1),
    .b (in_data[63:32]),
    .y (sound_square)
  );

  always_ff @(posedge clk) begin
    gm1_rho_1      <= gm1_rho;
    gm1_u_1        <= gm1_u;
    sound_square_1 <= sound_square;
  end

  // -------------------------------------------------------------------
  // Reciprocal of rho, stages 1 to 3
  // -------------------------------------------------------------------

  logic [31:0] rho_recip_3;

  sph_fp_recip #(.E(8), .F(23)) u_rho_recip (
    .clk (clk),
    .x   (in_data[31:0]),
    .y   (rho_recip_3)
  );

  // -------------------------------------------------------------------
  // Reciprocal square root of x, stages 2 to 5
  // -------------------------------------------------------------------

  logic [31:0] sound_rsqrt_5;

  sph_fp_rsqrt #(.E(8), .F(23)) u_sound_rsqrt (
    .clk (clk),
    .x   (sound_square_1),
    .y   (sound_rsqrt_5)
  );

  // -------------------------------------------------------------------
  // Stage 2: pressure
  // -------------------------------------------------------------------

  logic [31:0] pressure;
  logic [31:0] pressure_2;
  logic [31:0] gm1_u_2;
  logic [31:0] gm1_u_3;

  sph_fp_mul #(.E(8), .F(23)) u_pressure (
    .a (gm1_rho_1),
    .b (payload[1][63:32]),
    .y (pressure)
  );

  always_ff @(posedge clk) begin
    pressure_2 <= pressure;
    gm1_u_2    <= gm1_u_1;
    gm1_u_3    <= gm1_u_2;
  end

  // -------------------------------------------------------------------
  // Stage 4: P / rho^2
  // -------------------------------------------------------------------

  logic [31:0] ratio;
  logic [31:0] ratio_4;
  logic [31:0] ratio_5;

  sph_fp_mul #(.E(8), .F(23)) u_ratio (
    .a (gm1_u_3),
    .b (rho_recip_3),
    .y (ratio)
  );

  always_ff @(posedge clk) begin
    ratio_4 <= ratio;
    ratio_5 <= ratio_4;
  end

  // -------------------------------------------------------------------
  // Stages 3 to 5: carry pressure and x
  // -------------------------------------------------------------------

  logic [31:0] pressure_3;
  logic [31:0] pressure_4;
  logic [31:0] pressure_5;
  logic [31:0] sound_square_2;
  logic [31:0] sound_square_3;
  logic [31:0] sound_square_4;
  logic [31:0] sound_square_5;

  always_ff @(posedge clk) begin
    pressure_3     <= pressure_2;
    pressure_4     <= pressure_3;
    pressure_5     <= pressure_4;
    sound_square_2 <= sound_square_1;
    sound_square_3 <= sound_square_2;
    sound_square_4 <= sound_square_3;
    sound_square_5 <= sound_square_4;
  end

  // -------------------------------------------------------------------
  // Stage 6: sound speed and result assembly
  // -------------------------------------------------------------------

  logic [31:0]  sound;
  logic [143:0] last_payload;
  logic         density;
  logic         rho_zero;
  logic [191:0] result;

  // A zero x needs no test here, because mul(0, rsqrt(0)) is already +0.
  sph_fp_mul #(.E(8), .F(23)) u_sound (
    .a (sound_square_5),
    .b (sound_rsqrt_5),
    .y (sound)
  );

  assign last_payload = payload[STAGES-1];
  assign density      = ~last_payload[143];
  assign rho_zero     = last_payload[30:23] == 8'd0;

  always_comb begin
    result          = '0;
    result[191:176] = last_payload[143:128];
    result[127:0]   = last_payload[127:0];
    if (density) begin
      result[180]     = rho_zero;
      result[175:152] = last_payload[111:88];
      result[151:128] = last_payload[87:64];
      // A zero u needs no test, because every product that holds u is then +0.
      if (rho_zero) begin
        result[127:32] = '0;
      end else begin
        result[63:32]  = pressure_5;
        result[95:64]  = sound;
        result[127:96] = ratio_5;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[STAGES-1]) begin
      out_part <= part[STAGES-1];
      out_data <= result;
    end
  end

`ifndef SYNTHESIS
  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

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

  no_result_during_gamma_update : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (gamma_load | derive_first | derive_second) |-> !(|valid)
  );
`endif

endmodule
