// =====================================================================
// sph_fp_add.sv
// Floating-point add and subtract, truncating
// =====================================================================

module sph_fp_add #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic [E+F:0] a,
  input  logic [E+F:0] b,
  input  logic         sub,
  output logic [E+F:0] y
);

  localparam int G = 3;

  logic           bypass;
  logic [E+F:0]   bypass_value;
  logic           sign;
  logic           subtract;
  logic [E-1:0]   exp_big;
  logic [F+G:0]   mant_big;
  logic [F+G:0]   mant_small;

  sph_fp_align #(.E(E), .F(F), .G(G)) u_align (
    .a            (a),
    .b            (b),
    .sub          (sub),
    .bypass       (bypass),
    .bypass_value (bypass_value),
    .sign         (sign),
    .subtract     (subtract),
    .exp_big      (exp_big),
    .mant_big     (mant_big),
    .mant_small   (mant_small)
  );

  sph_fp_norm #(.E(E), .F(F), .G(G)) u_norm (
    .bypass       (bypass),
    .bypass_value (bypass_value),
    .sign         (sign),
    .subtract     (subtract),
    .exp_big      (exp_big),
    .mant_big     (mant_big),
    .mant_small   (mant_small),
    .y            (y)
  );

endmodule
