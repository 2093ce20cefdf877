// =====================================================================
// sph_fp_rsqrt.sv
// Reciprocal square root, table seed and one Newton step
// =====================================================================

module sph_fp_rsqrt #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic         clk,
  input  logic [E+F:0] x,
  output logic [E+F:0] y
);

  localparam int BIAS = (1 << (E - 1)) - 1;
  localparam int EMAX = (1 << E) - 2;

  localparam logic [E+F:0] THREEHALF = {1'b0, E'(BIAS), 1'b1, {(F-1){1'b0}}};
  localparam logic [E+F:0] MAXF      = {1'b0, E'(EMAX), {F{1'b1}}};

  function automatic int seed_of(input int index);
    int odd;
    int fraction;
    int quotient;
    int root;
    odd      = index >> 6;
    fraction = index & 63;
    quotient = (1 << 25) / ((128 + 2 * fraction + 1) * (odd + 1));
    root     = 0;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      if ((root + (1 << bit_index)) * (root + (1 << bit_index)) <= quotient) begin
        root = root + (1 << bit_index);
      end
    end
    return root - 256;
  endfunction

  // ------------------------------------------------------------------
  // Seed table, index {exponent odd, top six fraction bits}
  // ------------------------------------------------------------------

  logic [7:0] seed_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_table[index] = 8'(seed_of(index));
  end

  // ------------------------------------------------------------------
  // Stage 1: seed, a = |x| * y0
  // ------------------------------------------------------------------

  logic [E-1:0]   exp_x;
  logic           odd;
  logic [E:0]     unbiased;
  logic [E:0]     exp_seed;
  logic [E+F:0]   seed;
  logic [E+F:0]   magnitude;
  logic [E+F:0]   product_1;

  assign exp_x     = x[E+F-1:F];
  assign odd       = exp_x[0] ^ BIAS[0];
  assign unbiased  = {1'b0, exp_x} - (E+1)'(BIAS);
  assign exp_seed  = (E+1)'(BIAS - 1) - {unbiased[E], unbiased[E:1]};
  assign seed      = {1'b0, exp_seed[E-1:0], seed_table[{odd, x[F-1:F-6]}], {(F-8){1'b0}}};
  assign magnitude = {1'b0, x[E+F-1:0]};

  sph_fp_mul #(.E(E), .F(F)) u_mul_first (
    .a (magnitude),
    .b (seed),
    .y (product_1)
  );

  logic [E+F:0]   seed_1;
  logic [E+F:0]   a_1;
  logic           zero_1;

  always_ff @(posedge clk) begin
    seed_1 <= seed;
    a_1    <= product_1;
    zero_1 <= (exp_x == '0);
  end

  // ------------------------------------------------------------------
  // Stage 2: b = a * y0
  // ------------------------------------------------------------------

  logic [E+F:0]   product_2;

  sph_fp_mul #(.E(E), .F(F)) u_mul_second (
    .a (a_1),
    .b (seed_1),
    .y (product_2)
  );

  logic [E+F:0]   seed_2;
  logic [E+F:0]   b_2;
  logic           zero_2;

  always_ff @(posedge clk) begin
    seed_2 <= seed_1;
    b_2    <= product_2;
    zero_2 <= zero_1;
  end

  // ------------------------------------------------------------------
  // Stage 3: d = 3/2 - b/2
  // ------------------------------------------------------------------

  logic [E+F:0]   half_3;
  logic [E+F:0]   difference_3;

  sph_fp_half #(.E(E), .F(F)) u_half (
    .a (b_2),
    .y (half_3)
  );

  sph_fp_add #(.E(E), .F(F)) u_sub (
    .a   (THREEHALF),
    .b   (half_3),
    .sub (1'b1),
    .y   (difference_3)
  );

  logic [E+F:0]   seed_3;
  logic [E+F:0]   d_3;
  logic           zero_3;

  always_ff @(posedge clk) begin
    seed_3 <= seed_2;
    d_3    <= difference_3;
    zero_3 <= zero_2;
  end

  // ------------------------------------------------------------------
  // Stage 4: y = y0 * d
  // ------------------------------------------------------------------

  logic [E+F:0]   product_4;

  sph_fp_mul #(.E(E), .F(F)) u_mul_third (
    .a (seed_3),
    .b (d_3),
    .y (product_4)
  );

  always_ff @(posedge clk) begin
    y <= zero_3 ? MAXF : product_4;
  end

endmodule
