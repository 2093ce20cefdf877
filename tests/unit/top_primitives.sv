// =====================================================================
// top_primitives.sv
// Unit wrapper holding every FP primitive
// =====================================================================

module unit_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2559:0] stimulus,
  output logic [511:0]  response
);

  // Operation select, stimulus[2559:2552]
  localparam logic [7:0] OP_MUL   = 8'd0;
  localparam logic [7:0] OP_ADD   = 8'd1;
  localparam logic [7:0] OP_CMP   = 8'd2;
  localparam logic [7:0] OP_RECIP = 8'd3;
  localparam logic [7:0] OP_RSQRT = 8'd4;
  localparam logic [7:0] OP_FIX   = 8'd5;

  logic [7:0]  op;
  logic        wide;
  logic [63:0] result_24;
  logic [63:0] result_32;

  assign op   = stimulus[2559:2552];
  assign wide = stimulus[2551];

  unit_format #(.E(8), .F(15)) u_fp24 (
    .clk      (clk),
    .op       (op),
    .stimulus (stimulus[255:0]),
    .result   (result_24)
  );

  unit_format #(.E(8), .F(23)) u_fp32 (
    .clk      (clk),
    .op       (op),
    .stimulus (stimulus[255:0]),
    .result   (result_32)
  );

  // Conversion
  logic [23:0] fix_result;

  sph_fix_to_fp u_fix (
    .value (stimulus[31:0]),
    .y     (fix_result)
  );

  always_comb begin
    if (op == OP_FIX) begin
      response = 512'(fix_result);
    end else if (wide) begin
      response = 512'(result_32);
    end else begin
      response = 512'(result_24);
    end
  end

endmodule
