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
  localparam int EMAX = (1 << E) - 2;

  localparam logic [E+F:0] TWO  = {1'b0, E'(BIAS + 1), {F{1'b0}}};
  localparam logic [E+F:0] MAXF = {1'b0, E'(EMAX), {F{1'b1}}};

  // Result kinds
  localparam logic [1:0] KIND_NEWTON   = 2'd0;
  localparam logic [1:0] KIND_ZERO     = 2'd1;
  localparam logic [1:0] KIND_MAX      = 2'd2;
  localparam logic [1:0] KIND_MAX_SIGN = 2'd3;

  function automatic int seed_of(input int index);
    return ((1 << 17) / (256 + 2 * index + 1)) - 256;
  endfunction

  // ------------------------------------------------------------------
  // Seed table
  // ------------------------------------------------------------------

  logic [7:0] seed_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_table[index] = 8'(seed_of(index));
  end

  // ------------------------------------------------------------------
  // Stage 1: seed, a = |x| * y0
  // ------------------------------------------------------------------

  logic [E-1:0]   exp_x;
  logic [E+1:0]   exp_seed;
  logic [E+F:0]   seed;
  logic [E+F:0]   magnitude;
  logic [E+F:0]   product_1;
  logic [1:0]     kind_0;

  assign exp_x     = x[E+F-1:F];
  assign exp_seed  = (E+2)'(2 * BIAS - 1) - {2'b00, exp_x};
  assign seed      = {1'b0, exp_seed[E-1:0], seed_table[x[F-1:F-7]], {(F-8){1'b0}}};
  assign magnitude = {1'b0, x[E+F-1:0]};

  always_comb begin
    if (exp_x == '0) begin
      kind_0 = KIND_MAX;
    end else if (exp_seed[E+1] || (exp_seed == '0)) begin
      kind_0 = KIND_ZERO;
    end else if (exp_seed > (E+2)'(EMAX)) begin
      kind_0 = KIND_MAX_SIGN;
    end else begin
      kind_0 = KIND_NEWTON;
    end
  end

  sph_fp_mul #(.E(E), .F(F)) u_mul_first (
    .a (magnitude),
    .b (seed),
    .y (product_1)
  );

  logic [E+F:0]   seed_1;
  logic [E+F:0]   a_1;
  logic           sign_1;
  logic [1:0]     kind_1;

  always_ff @(posedge clk) begin
    seed_1 <= seed;
    a_1    <= product_1;
    sign_1 <= x[E+F];
    kind_1 <= kind_0;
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
  logic [1:0]     kind_2;

  always_ff @(posedge clk) begin
    seed_2 <= seed_1;
    b_2    <= difference_2;
    sign_2 <= sign_1;
    kind_2 <= kind_1;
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
    case (kind_2)
      KIND_ZERO:     result_3 = '0;
      KIND_MAX:      result_3 = MAXF;
      KIND_MAX_SIGN: result_3 = {sign_2, MAXF[E+F-1:0]};
      default:       result_3 = (product_3 == '0) ? '0 : {product_3[E+F] | sign_2, product_3[E+F-1:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    y <= result_3;
  end

endmodule
