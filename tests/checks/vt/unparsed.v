// =====================================================================
// unparsed.v
// Partition netlist with a statement the counter cannot read
// =====================================================================

module sph_part (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_L u_0 (.A(a), .Y(y));
  always @(a) y = a;
endmodule
