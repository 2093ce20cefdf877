// =====================================================================
// sph_fp_half.sv
// Multiply by one half, exponent only
// =====================================================================

module sph_fp_half #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic [E+F:0] a,
  output logic [E+F:0] y
);

  logic [E-1:0] exponent;

  assign exponent = a[E+F-1:F];

  // Matches mul(a, HALF): an exponent field of 1 flushes to +0
  assign y = (exponent <= E'(1)) ? '0 : {a[E+F], exponent - E'(1), a[F-1:0]};

endmodule
