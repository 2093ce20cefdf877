// =====================================================================
// sph_fp_recip_seed.sv
// Reciprocal seed table and special results
// =====================================================================

module sph_fp_recip_seed #(
  parameter int E = 8,
  parameter int F = 15
) (
  input  logic [E+F:0] x,
  output logic [E+F:0] seed,
  output logic         special,
  output logic [E+F:0] special_value
);

  localparam int BIAS = (1 << (E - 1)) - 1;
  localparam int EMAX = (1 << E) - 2;

  localparam logic [E+F:0] MAXF = {1'b0, E'(EMAX), {F{1'b1}}};

  function automatic int seed_of(input int index);
    return ((1 << 17) / (256 + 2 * index + 1)) - 256;
  endfunction

  // Table, index is the top seven fraction bits
  logic [7:0] seed_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_table[index] = 8'(seed_of(index));
  end

  // Seed exponent 2*BIAS - 1 - ex
  logic [E-1:0]   exp_x;
  logic [E+1:0]   exp_seed;

  assign exp_x    = x[E+F-1:F];
  assign exp_seed = (E+2)'(2 * BIAS - 1) - {2'b00, exp_x};
  assign seed     = {1'b0, exp_seed[E-1:0], seed_table[x[F-1:F-7]], {(F-8){1'b0}}};

  // Zero input saturates positive, a seed out of range decides the result
  always_comb begin
    if (exp_x == '0) begin
      special       = 1'b1;
      special_value = MAXF;
    end else if (exp_seed[E+1] || (exp_seed == '0)) begin
      special       = 1'b1;
      special_value = '0;
    end else if (exp_seed > (E+2)'(EMAX)) begin
      special       = 1'b1;
      special_value = {x[E+F], MAXF[E+F-1:0]};
    end else begin
      special       = 1'b0;
      special_value = '0;
    end
  end

endmodule
