// =====================================================================
// sph_fp_recip.sv
// Reciprocal, table seed and one Newton step
// =====================================================================

module sph_fp_recip #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic         clk,
  input  logic [E+F:0] x,
  output logic [E+F:0] y
);

  localparam int BIAS = (1 << (E - 1)) - 1;

  localparam logic [E+F:0] TWO = {1'b0, E'(BIAS + 1), {F{1'b0}}};

  // ------------------------------------------------------------------
  // Stage 1: seed, a = |x| * y0
  // ------------------------------------------------------------------

  logic [E+F:0]   seed;
  logic           special_0;
  logic [E+F:0]   special_value_0;
  logic [E+F:0]   magnitude;
  logic [E+F:0]   product_1;

  sph_fp_recip_seed #(.E(E), .F(F)) u_seed (
    .x             (x),
    .seed          (seed),
    .special       (special_0),
    .special_value (special_value_0)
  );

  assign magnitude = {1'b0, x[E+F-1:0]};

  sph_fp_mul #(.E(E), .F(F)) u_mul_first (
    .a (magnitude),
    .b (seed),
    .y (product_1)
  );

  logic [E+F:0]   seed_1;
  logic [E+F:0]   a_1;
  logic           sign_1;
  logic           special_1;
  logic [E+F:0]   special_value_1;

  always_ff @(posedge clk) begin
    seed_1          <= seed;
    a_1             <= product_1;
    sign_1          <= x[E+F];
    special_1       <= special_0;
    special_value_1 <= special_value_0;
  end

  // ------------------------------------------------------------------
  // Stage 2: b = 2 - a
  // ------------------------------------------------------------------

  logic [E+F:0]   difference_2;

  sph_fp_add #(.E(E), .F(F)) u_sub (
    .a   (TWO),
    .b   (a_1),
    .sub (1'b1),
    .y   (difference_2)
  );

  logic [E+F:0]   seed_2;
  logic [E+F:0]   b_2;
  logic           sign_2;
  logic           special_2;
  logic [E+F:0]   special_value_2;

  always_ff @(posedge clk) begin
    seed_2          <= seed_1;
    b_2             <= difference_2;
    sign_2          <= sign_1;
    special_2       <= special_1;
    special_value_2 <= special_value_1;
  end

  // ------------------------------------------------------------------
  // Stage 3: y = y0 * b, sign and special results
  // ------------------------------------------------------------------

  logic [E+F:0]   product_3;
  logic [E+F:0]   result_3;

  sph_fp_mul #(.E(E), .F(F)) u_mul_second (
    .a (seed_2),
    .b (b_2),
    .y (product_3)
  );

  always_comb begin
    if (special_2) begin
      result_3 = special_value_2;
    end else if (product_3 == '0) begin
      result_3 = '0;
    end else begin
      result_3 = {product_3[E+F] | sign_2, product_3[E+F-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result_3;
  end

endmodule
