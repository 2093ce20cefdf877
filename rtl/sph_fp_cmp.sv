// =====================================================================
// sph_fp_cmp.sv
// Signed-magnitude compare of two floats
// =====================================================================

module sph_fp_cmp #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic [E+F:0] a,
  input  logic [E+F:0] b,
  output logic         lt,
  output logic         eq
);

  // Zero of either sign reads as one value
  logic zero_a;
  logic zero_b;
  logic negative_a;
  logic negative_b;

  assign zero_a     = (a[E+F-1:F] == '0);
  assign zero_b     = (b[E+F-1:F] == '0);
  assign negative_a = a[E+F] && !zero_a;
  assign negative_b = b[E+F] && !zero_b;

  // Magnitude order
  logic [E+F-1:0] magnitude_a;
  logic [E+F-1:0] magnitude_b;
  logic           smaller;
  logic           same;

  assign magnitude_a = zero_a ? '0 : a[E+F-1:0];
  assign magnitude_b = zero_b ? '0 : b[E+F-1:0];
  assign smaller     = magnitude_a < magnitude_b;
  assign same        = magnitude_a == magnitude_b;

  assign eq = same && (negative_a == negative_b);

  always_comb begin
    if (negative_a != negative_b) begin
      lt = negative_a;
    end else if (negative_a) begin
      lt = !smaller && !same;
    end else begin
      lt = smaller;
    end
  end

endmodule
