// =====================================================================
// tiny_top.v
// Stitched top netlist with eight chains through four partitions
// =====================================================================

module sph_top (core_clk, core_rst_n, ing_valid, egr_valid, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ing_valid;
  output egr_valid;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [7:0] spine_q;
  wire [7:0] part_out;
  wire [3:0] part_valid;
  wire lockup;

  // Spine cells ahead of each partition chain
  SDFHx1_ASAP7_75t_L s0 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[0]), .QN(spine_q[0]));
  SDFHx1_ASAP7_75t_L s1 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[1]), .QN(spine_q[1]));
  SDFHx1_ASAP7_75t_L s2 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[2]), .QN(spine_q[2]));
  SDFHx1_ASAP7_75t_L s3 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[3]), .QN(spine_q[3]));
  SDFHx1_ASAP7_75t_L s4 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[4]), .QN(spine_q[4]));
  SDFHx1_ASAP7_75t_L s5 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[5]), .QN(spine_q[5]));
  SDFHx1_ASAP7_75t_L s6 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[6]), .QN(spine_q[6]));
  SDFHx1_ASAP7_75t_L s7 (.CLK(core_clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[7]), .QN(spine_q[7]));

  // Lockup latch ahead of one partition chain
  DLLx1_ASAP7_75t_L u_lockup (.CLK(core_clk), .D(spine_q[0]), .Q(lockup));

  // Partitions
  sph_part u_part_sw (.core_clk(core_clk), .core_rst_n(core_rst_n), .rec_valid(ing_valid), .res_valid(part_valid[0]), .scan_en(scan_en), .scan_in({spine_q[1], lockup}), .scan_out({part_out[1], part_out[0]}));
  sph_part u_part_nw (.core_clk(core_clk), .core_rst_n(core_rst_n), .rec_valid(ing_valid), .res_valid(part_valid[1]), .scan_en(scan_en), .scan_in({spine_q[3], spine_q[2]}), .scan_out({part_out[3], part_out[2]}));
  sph_part u_part_se (.core_clk(core_clk), .core_rst_n(core_rst_n), .rec_valid(ing_valid), .res_valid(part_valid[2]), .scan_en(scan_en), .scan_in({spine_q[5], spine_q[4]}), .scan_out({part_out[5], part_out[4]}));
  sph_part u_part_ne (.core_clk(core_clk), .core_rst_n(core_rst_n), .rec_valid(ing_valid), .res_valid(part_valid[3]), .scan_en(scan_en), .scan_in({spine_q[7], spine_q[6]}), .scan_out({part_out[7], part_out[6]}));

  // Port buffers
  BUFx2_ASAP7_75t_L u_out0 (.A(part_out[0]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L u_out1 (.A(part_out[1]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L u_out2 (.A(part_out[2]), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_L u_out3 (.A(part_out[3]), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_L u_out4 (.A(part_out[4]), .Y(scan_out[4]));
  BUFx2_ASAP7_75t_L u_out5 (.A(part_out[5]), .Y(scan_out[5]));
  BUFx2_ASAP7_75t_L u_out6 (.A(part_out[6]), .Y(scan_out[6]));
  BUFx2_ASAP7_75t_L u_out7 (.A(part_out[7]), .Y(scan_out[7]));
  AND4x1_ASAP7_75t_L u_valid (.A(part_valid[0]), .B(part_valid[1]), .C(part_valid[2]), .D(part_valid[3]), .Y(egr_valid));
endmodule
