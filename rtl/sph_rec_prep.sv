// =====================================================================
// sph_rec_prep.sv
// Per-record reciprocals and sound-speed terms
// =====================================================================

module sph_rec_prep (
  input  logic         clk,
  input  logic         rst_n,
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

  localparam int DEPTH = 6;

  // ------------------------------------------------------------------
  // Valid, tag and record delay
  // ------------------------------------------------------------------

  logic [DEPTH-1:0] valid;
  logic [7:0]       tag    [DEPTH];
  logic [255:0]     record [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0]    <= in_tag;
    record[0] <= in_record;
    for (int stage = 1; stage < DEPTH; stage++) begin
      tag[stage]    <= tag[stage-1];
      record[stage] <= record[stage-1];
    end
  end

  assign out_valid  = valid[DEPTH-1];
  assign out_tag    = tag[DEPTH-1];
  assign out_record = record[DEPTH-1];

  // ------------------------------------------------------------------
  // Stage 0: 1/h starts, c24, c24^2, gamma * pt
  // ------------------------------------------------------------------

  logic [23:0] smoothing;
  logic [23:0] pressure_term;
  logic [15:0] sound_speed;
  logic [23:0] sound_speed_24;
  logic [23:0] sound_square;
  logic [23:0] gamma_pt;
  logic [23:0] inverse_h;

  assign smoothing      = in_record[215:192];
  assign pressure_term  = in_record[239:216];
  assign sound_speed    = in_record[255:240];
  assign sound_speed_24 = (sound_speed[14:10] == '0) ? '0 : {sound_speed[15], 8'(sound_speed[14:10]) + 8'd112, sound_speed[9:0], 5'b00000};

  sph_fp_recip #(.E(8), .F(15)) u_recip_h (
    .clk (clk),
    .x   (smoothing),
    .y   (inverse_h)
  );

  sph_fp_mul #(.E(8), .F(15)) u_mul_sound (
    .a (sound_speed_24),
    .b (sound_speed_24),
    .y (sound_square)
  );

  sph_fp_mul #(.E(8), .F(15)) u_mul_gamma (
    .a (gamma),
    .b (pressure_term),
    .y (gamma_pt)
  );

  logic [23:0] c24_1;
  logic [23:0] sound_square_1;
  logic [23:0] gamma_pt_1;

  always_ff @(posedge clk) begin
    c24_1          <= sound_speed_24;
    sound_square_1 <= sound_square;
    gamma_pt_1     <= gamma_pt;
  end

  // ------------------------------------------------------------------
  // Stages 1 to 3: 1/c24^2
  // ------------------------------------------------------------------

  logic [23:0] inverse_square;

  sph_fp_recip #(.E(8), .F(15)) u_recip_sound (
    .clk (clk),
    .x   (sound_square_1),
    .y   (inverse_square)
  );

  logic [23:0] c24_2;
  logic [23:0] c24_3;
  logic [23:0] c24_4;
  logic [23:0] c24_5;
  logic [23:0] gamma_pt_2;
  logic [23:0] gamma_pt_3;
  logic [23:0] gamma_pt_4;

  always_ff @(posedge clk) begin
    c24_2      <= c24_1;
    c24_3      <= c24_2;
    c24_4      <= c24_3;
    c24_5      <= c24_4;
    gamma_pt_2 <= gamma_pt_1;
    gamma_pt_3 <= gamma_pt_2;
    gamma_pt_4 <= gamma_pt_3;
  end

  // ------------------------------------------------------------------
  // Stage 3: ih^2
  // ------------------------------------------------------------------

  logic [23:0] ih_square;

  sph_fp_mul #(.E(8), .F(15)) u_mul_ih2 (
    .a (inverse_h),
    .b (inverse_h),
    .y (ih_square)
  );

  logic [23:0] ih_4;
  logic [23:0] ih2_4;

  always_ff @(posedge clk) begin
    ih_4  <= inverse_h;
    ih2_4 <= ih_square;
  end

  // ------------------------------------------------------------------
  // Stage 4: ih^4, irho
  // ------------------------------------------------------------------

  logic [23:0] ih_fourth;
  logic [23:0] irho;

  sph_fp_mul #(.E(8), .F(15)) u_mul_ih4 (
    .a (ih2_4),
    .b (ih2_4),
    .y (ih_fourth)
  );

  sph_fp_mul #(.E(8), .F(15)) u_mul_irho (
    .a (gamma_pt_4),
    .b (inverse_square),
    .y (irho)
  );

  logic [23:0] ih_5;
  logic [23:0] ih2_5;
  logic [23:0] ih4_5;
  logic [23:0] irho_5;

  always_ff @(posedge clk) begin
    ih_5   <= ih_4;
    ih2_5  <= ih2_4;
    ih4_5  <= ih_fourth;
    irho_5 <= (c24_4[22:15] == '0) ? '0 : irho;
  end

  // ------------------------------------------------------------------
  // Stage 5: ih^5
  // ------------------------------------------------------------------

  logic [23:0] ih_fifth;

  sph_fp_mul #(.E(8), .F(15)) u_mul_ih5 (
    .a (ih4_5),
    .b (ih_5),
    .y (ih_fifth)
  );

  always_ff @(posedge clk) begin
    out_ih   <= ih_5;
    out_ih2  <= ih2_5;
    out_ih5  <= ih_fifth;
    out_c24  <= c24_5;
    out_irho <= irho_5;
  end

endmodule
