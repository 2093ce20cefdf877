// =====================================================================
// sph_fp_align.sv
// Operand swap and alignment of the adder
// =====================================================================

module sph_fp_align #(
  parameter int E = 8,
  parameter int F = 15,
  parameter int G = 3
) (
  input  logic [E+F:0]   a,
  input  logic [E+F:0]   b,
  input  logic           sub,
  output logic           bypass,
  output logic [E+F:0]   bypass_value,
  output logic           sign,
  output logic           subtract,
  output logic [E-1:0]   exp_big,
  output logic [F+G:0]   mant_big,
  output logic [F+G:0]   mant_small
);

  // Operand fields
  logic [E-1:0]   exp_a;
  logic [E-1:0]   exp_b;
  logic           sign_b;

  assign exp_a  = a[E+F-1:F];
  assign exp_b  = b[E+F-1:F];
  assign sign_b = b[E+F] ^ (sub && (exp_b != '0));

  // Zero operands pass the other through unchanged
  always_comb begin
    if (exp_b == '0) begin
      bypass       = 1'b1;
      bypass_value = (exp_a == '0) ? '0 : a;
    end else if (exp_a == '0) begin
      bypass       = 1'b1;
      bypass_value = {sign_b, b[E+F-1:0]};
    end else begin
      bypass       = 1'b0;
      bypass_value = '0;
    end
  end

  // Larger magnitude first, a wins a tie
  logic           swap;
  logic [E-1:0]   exp_small;
  logic [F-1:0]   frac_big;
  logic [F-1:0]   frac_small;

  assign swap       = b[E+F-1:0] > a[E+F-1:0];
  assign sign       = swap ? sign_b : a[E+F];
  assign subtract   = a[E+F] ^ sign_b;
  assign exp_big    = swap ? exp_b : exp_a;
  assign exp_small  = swap ? exp_a : exp_b;
  assign frac_big   = swap ? b[F-1:0] : a[F-1:0];
  assign frac_small = swap ? a[F-1:0] : b[F-1:0];

  // Alignment shift
  logic [E-1:0]   distance;

  assign distance = exp_big - exp_small;
  assign mant_big = {1'b1, frac_big, {G{1'b0}}};

  always_comb begin
    if (distance > E'(F + G)) begin
      mant_small = '0;
    end else begin
      mant_small = {1'b1, frac_small, {G{1'b0}}} >> distance;
    end
  end

endmodule
