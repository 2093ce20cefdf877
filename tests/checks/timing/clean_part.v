// =====================================================================
// clean_part.v
// Partition netlist that meets timing flat
// =====================================================================

module sph_part (core_clk, core_rst_n, rec_valid, res_valid, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input rec_valid;
  output res_valid;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, q3, n0, n1;

  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(rec_valid), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  NAND2xp5_ASAP7_75t_L u_and (.A(q1), .B(q2), .Y(n0));
  SDFHx1_ASAP7_75t_L f3 (.CLK(core_clk), .D(n0), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L u_out0 (.A(q1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L u_out1 (.A(q3), .Y(scan_out[1]));
  INVx1_ASAP7_75t_L u_result (.A(q3), .Y(n1));
  BUFx2_ASAP7_75t_L u_result_out (.A(n1), .Y(res_valid));
endmodule
