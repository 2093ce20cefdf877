// =====================================================================
// sph_fp_mul.sv
// Floating-point multiply, truncating
// =====================================================================

module sph_fp_mul #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic [E+F:0] a,
  input  logic [E+F:0] b,
  output logic [E+F:0] y
);

  localparam int BIAS = (1 << (E - 1)) - 1;
  localparam int EMAX = (1 << E) - 2;

  // Fields
  logic           sign;
  logic [E-1:0]   exp_a;
  logic [E-1:0]   exp_b;
  logic [F:0]     mant_a;
  logic [F:0]     mant_b;

  assign sign   = a[E+F] ^ b[E+F];
  assign exp_a  = a[E+F-1:F];
  assign exp_b  = b[E+F-1:F];
  assign mant_a = {1'b1, a[F-1:0]};
  assign mant_b = {1'b1, b[F-1:0]};

  // Product and exponent
  logic [2*F+1:0] product;
  logic [E+1:0]   exp_sum;
  logic [E+1:0]   exp_result;
  logic [F-1:0]   frac;

  assign product    = mant_a * mant_b;
  assign exp_sum    = {2'b00, exp_a} + {2'b00, exp_b} - (E+2)'(BIAS);
  assign exp_result = product[2*F+1] ? exp_sum + (E+2)'(1) : exp_sum;
  assign frac       = product[2*F+1] ? product[2*F:F+1] : product[2*F-1:F];

  // Pack, flush and saturate
  logic zero_in;
  logic underflow;
  logic overflow;

  assign zero_in   = (exp_a == '0) || (exp_b == '0);
  assign underflow = exp_result[E+1] || (exp_result == '0);
  assign overflow  = !exp_result[E+1] && (exp_result > (E+2)'(EMAX));

  always_comb begin
    if (zero_in || underflow) begin
      y = '0;
    end else if (overflow) begin
      y = {sign, E'(EMAX), {F{1'b1}}};
    end else begin
      y = {sign, exp_result[E-1:0], frac};
    end
  end

endmodule
