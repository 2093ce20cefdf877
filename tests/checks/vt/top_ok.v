// =====================================================================
// top_ok.v
// Top netlist with four partitions and 20 % SLVT of its own
// =====================================================================

module sph_top (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire [13:0] n;

  sph_part u_part_sw (.core_clk(core_clk), .a(a), .y(n[0]));
  sph_part u_part_nw (.core_clk(core_clk), .a(n[0]), .y(n[1]));
  sph_part u_part_se (.core_clk(core_clk), .a(n[1]), .y(n[2]));
  sph_part u_part_ne (.core_clk(core_clk), .a(n[2]), .y(n[3]));
  spine u_spine (.core_clk(core_clk), .a(n[3]), .y(y));
endmodule

module spine (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire [9:0] n;

  BUFx2_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_L u_2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_4 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_R u_7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_R u_8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_R u_9 (.CLK(core_clk), .D(n[8]), .QN(y));
endmodule
