// =====================================================================
// unit_format.sv
// Every FP primitive of one format
// =====================================================================

module unit_format #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic         clk,
  input  logic [7:0]   op,
  input  logic [255:0] stimulus,
  output logic [63:0]  result
);

  localparam int W = 1 + E + F;

  logic [W-1:0] a;
  logic [W-1:0] b;
  logic         sub;

  assign a   = stimulus[W-1:0];
  assign b   = stimulus[2*W-1:W];
  assign sub = stimulus[2*W];

  logic [W-1:0] product;
  logic [W-1:0] total;
  logic [W-1:0] half;
  logic         lt;
  logic         eq;
  logic [W-1:0] recip;
  logic [W-1:0] rsqrt;

  sph_fp_mul #(.E(E), .F(F)) u_mul (
    .a (a),
    .b (b),
    .y (product)
  );

  sph_fp_add #(.E(E), .F(F)) u_add (
    .a   (a),
    .b   (b),
    .sub (sub),
    .y   (total)
  );

  sph_fp_cmp #(.E(E), .F(F)) u_cmp (
    .a  (a),
    .b  (b),
    .lt (lt),
    .eq (eq)
  );

  sph_fp_half #(.E(E), .F(F)) u_half (
    .a (a),
    .y (half)
  );

  sph_fp_recip #(.E(E), .F(F)) u_recip (
    .clk (clk),
    .x   (a),
    .y   (recip)
  );

  sph_fp_rsqrt #(.E(E), .F(F)) u_rsqrt (
    .clk (clk),
    .x   (a),
    .y   (rsqrt)
  );

  always_comb begin
    case (op)
      8'd0:    result = 64'(product);
      8'd1:    result = 64'(total);
      8'd2:    result = 64'({half, eq, lt});
      8'd3:    result = 64'(recip);
      8'd4:    result = 64'(rsqrt);
      default: result = '0;
    endcase
  end

endmodule
