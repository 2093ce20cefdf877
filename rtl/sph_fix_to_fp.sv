// =====================================================================
// sph_fix_to_fp.sv
// Q16.16 fixed point to FP24 conversion
// =====================================================================

module sph_fix_to_fp (
  input  logic [31:0] value,
  output logic [23:0] y
);

  // Magnitude, 2^31 stays exact for the most negative word
  logic        sign;
  logic [31:0] magnitude;

  assign sign      = value[31];
  assign magnitude = sign ? (~value + 32'd1) : value;

  // Leading one
  logic [4:0]  lead_zeros;

  always_comb begin
    lead_zeros = '0;
    for (int i = 0; i < 32; i++) begin
      if (magnitude[i]) begin
        lead_zeros = 5'(31 - i);
      end
    end
  end

  // Normalize and pack
  logic [31:0] shifted;
  logic [7:0]  exponent;

  assign shifted  = magnitude << lead_zeros;
  assign exponent = 8'd142 - {3'b000, lead_zeros};
  assign y        = (value == '0) ? '0 : {sign, exponent, shifted[30:16]};

endmodule
