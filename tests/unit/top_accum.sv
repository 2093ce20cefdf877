// =====================================================================
// top_accum.sv
// Unit wrapper for sph_accum
// =====================================================================

module unit_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2559:0] stimulus,
  output logic [511:0]  response
);

  logic         out_valid;
  logic         out_pass;
  logic [2:0]   out_ctx;
  logic [127:0] out_sums;

  sph_accum u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (stimulus[0]),
    .in_pass   (stimulus[1]),
    .in_ctx    (stimulus[4:2]),
    .in_first  (stimulus[5]),
    .in_last   (stimulus[6]),
    .in_add    (stimulus[135:8]),
    .out_valid (out_valid),
    .out_pass  (out_pass),
    .out_ctx   (out_ctx),
    .out_sums  (out_sums)
  );

  assign response = 512'({out_sums, out_ctx, out_pass, out_valid});

endmodule
