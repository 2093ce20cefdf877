// =====================================================================
// empty.v
// Partition netlist without a single cell
// =====================================================================

module sph_part (a, y);
  input a;
  output y;

  assign y = a;
endmodule
