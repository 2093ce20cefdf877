// =====================================================================
// sph_fp_norm.sv
// Mantissa add and normalization of the adder
// =====================================================================

module sph_fp_norm #(
  parameter int E = 8,
  parameter int F = 15,
  parameter int G = 3
) (
  input  logic           bypass,
  input  logic [E+F:0]   bypass_value,
  input  logic           sign,
  input  logic           subtract,
  input  logic [E-1:0]   exp_big,
  input  logic [F+G:0]   mant_big,
  input  logic [F+G:0]   mant_small,
  output logic [E+F:0]   y
);

  function automatic int bits_for(input int value);
    int count;
    count = 1;
    while ((1 << count) <= value) begin
      count++;
    end
    return count;
  endfunction

  localparam int EMAX  = (1 << E) - 2;
  localparam int TOP   = F + G + 1;
  localparam int SHIFT = bits_for(TOP);

  // Mantissa sum, never negative
  logic [TOP:0]   sum;

  assign sum = subtract ? {1'b0, mant_big} - {1'b0, mant_small} : {1'b0, mant_big} + {1'b0, mant_small};

  // Leading one
  logic [SHIFT-1:0] lead_zeros;

  always_comb begin
    lead_zeros = '0;
    for (int i = 0; i <= TOP; i++) begin
      if (sum[i]) begin
        lead_zeros = SHIFT'(TOP - i);
      end
    end
  end

  // Normalize
  logic [TOP:0]   shifted;
  logic [E+1:0]   exp_result;

  assign shifted    = sum << lead_zeros;
  assign exp_result = {2'b00, exp_big} + (E+2)'(1) - (E+2)'(lead_zeros);

  // Pack, flush and saturate
  logic underflow;
  logic overflow;

  assign underflow = exp_result[E+1] || (exp_result == '0);
  assign overflow  = !exp_result[E+1] && (exp_result > (E+2)'(EMAX));

  always_comb begin
    if (bypass) begin
      y = bypass_value;
    end else if ((sum == '0) || underflow) begin
      y = '0;
    end else if (overflow) begin
      y = {sign, E'(EMAX), {F{1'b1}}};
    end else begin
      y = {sign, exp_result[E-1:0], shifted[TOP-1:G+1]};
    end
  end

endmodule
