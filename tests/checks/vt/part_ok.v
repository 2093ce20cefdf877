// =====================================================================
// part_ok.v
// Partition netlist at 30 % SLVT
// =====================================================================

module sph_part (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire [9:0] n;

  TAPCELL_ASAP7_75t_L tap_0 ();
  fakeram_256x128 u_macro (.clk(core_clk));
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L u_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L u_5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u_6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u_7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_R u_8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_R \q$reg (.CLK(core_clk), .D(n[8]), .QN(y));
endmodule
