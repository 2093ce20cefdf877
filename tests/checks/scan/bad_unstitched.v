// =====================================================================
// bad_unstitched.v
// Stitched netlist with one scan cell left off
// =====================================================================

module sph_part (core_clk, core_rst_n, rec_valid, res_valid, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input rec_valid;
  output res_valid;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, q3, q4, q5, n0, n1, n2, n3, n4, gclk, bclk, enable;

  // Chain 0: buffer, two cells, inverter, two cells
  BUFx2_ASAP7_75t_L u_in0 (.A(scan_in[0]), .Y(n0));
  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(rec_valid), .SE(scan_en), .SI(n0), .QN(q0));
  SDFHx1_ASAP7_75t_SL f1 (.CLK(bclk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R u_mid (.A(q1), .Y(n1));
  SDFHx2_ASAP7_75t_R f2 (.CLK(core_clk), .D(n1), .SE(scan_en), .SI(n1), .QN(q2));
  SDFHx1_ASAP7_75t_L f6 (.CLK(core_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(n4));
  BUFx2_ASAP7_75t_L u_out0 (.A(n4), .Y(scan_out[0]));

  // Chain 1: a gated group between two plain cells
  SDFHx1_ASAP7_75t_L f3 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  AND2x2_ASAP7_75t_L u_enable (.A(q3), .B(core_rst_n), .Y(enable));
  ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L f4 (.CLK(gclk), .D(q2), .SE(scan_en), .SI(q3), .QN(q4));
  SDFHx1_ASAP7_75t_L f5 (.CLK(core_clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_L u_out1 (.A(q5), .Y(scan_out[1]));

  // Clock buffer and functional output
  SDFHx1_ASAP7_75t_L f7 (.CLK(core_clk), .D(q5), .SE(scan_en), .SI(q5), .QN(n3));
  BUFx4_ASAP7_75t_L u_clock (.A(core_clk), .Y(bclk));
  NAND2xp5_ASAP7_75t_L u_result (.A(q5), .B(q1), .Y(n2));
  INVx1_ASAP7_75t_L u_result_inv (.A(n2), .Y(res_valid));
endmodule
