// =====================================================================
// ports.sv
// Port list of a small stand-in partition
// =====================================================================

module sph_part (
  input  logic       core_clk,
  input  logic [1:0] rec_kind,
  output logic [3:0] res_data,
  output logic       res_valid,
  input  logic       scan_en
);
endmodule
