// =====================================================================
// sph_top.sv
// SPH density and force subsystem, top level
// =====================================================================

module sph_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] ing_data,
  input  logic [4:0]   ing_side,
  input  logic         ing_valid,
  output logic         ing_ready,
  output logic [127:0] egr_data,
  output logic [3:0]   egr_side,
  output logic         egr_valid,
  input  logic         egr_ready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // -------------------------------------------------------------------
  // Spine
  // -------------------------------------------------------------------

  logic [3:0]            part_rst_n;
  logic [1:0][255:0]     pair_rec_data;
  logic [1:0][1:0]       pair_rec_kind;
  logic [1:0]            pair_rec_last;
  logic [3:0]            part_rec_valid;
  logic [3:0]            part_rec_ready;
  logic [3:0][191:0]     part_res_data;
  logic [3:0]            part_res_valid;
  logic [3:0]            part_res_req;
  logic [3:0]            part_res_grant;

  sph_spine u_spine (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ing_data       (ing_data),
    .ing_side       (ing_side),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .egr_data       (egr_data),
    .egr_side       (egr_side),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .part_rst_n     (part_rst_n),
    .pair_rec_data  (pair_rec_data),
    .pair_rec_kind  (pair_rec_kind),
    .pair_rec_last  (pair_rec_last),
    .part_rec_valid (part_rec_valid),
    .part_rec_ready (part_rec_ready),
    .part_res_data  (part_res_data),
    .part_res_valid (part_res_valid),
    .part_res_req   (part_res_req),
    .part_res_grant (part_res_grant)
  );

  // -------------------------------------------------------------------
  // Partitions
  // -------------------------------------------------------------------

  // Chains 2p and 2p+1 of the top end in partition p. The spine's own
  // flip-flops are stitched ahead of them in layout.

  sph_part u_part_sw (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[0]),
    .rec_data   (pair_rec_data[0]),
    .rec_kind   (pair_rec_kind[0]),
    .rec_last   (pair_rec_last[0]),
    .rec_valid  (part_rec_valid[0]),
    .rec_ready  (part_rec_ready[0]),
    .res_data   (part_res_data[0]),
    .res_valid  (part_res_valid[0]),
    .res_req    (part_res_req[0]),
    .res_grant  (part_res_grant[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  sph_part u_part_nw (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[1]),
    .rec_data   (pair_rec_data[1]),
    .rec_kind   (pair_rec_kind[1]),
    .rec_last   (pair_rec_last[1]),
    .rec_valid  (part_rec_valid[1]),
    .rec_ready  (part_rec_ready[1]),
    .res_data   (part_res_data[1]),
    .res_valid  (part_res_valid[1]),
    .res_req    (part_res_req[1]),
    .res_grant  (part_res_grant[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  sph_part u_part_se (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[2]),
    .rec_data   (pair_rec_data[0]),
    .rec_kind   (pair_rec_kind[0]),
    .rec_last   (pair_rec_last[0]),
    .rec_valid  (part_rec_valid[2]),
    .rec_ready  (part_rec_ready[2]),
    .res_data   (part_res_data[2]),
    .res_valid  (part_res_valid[2]),
    .res_req    (part_res_req[2]),
    .res_grant  (part_res_grant[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  sph_part u_part_ne (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[3]),
    .rec_data   (pair_rec_data[1]),
    .rec_kind   (pair_rec_kind[1]),
    .rec_last   (pair_rec_last[1]),
    .rec_valid  (part_rec_valid[3]),
    .rec_ready  (part_rec_ready[3]),
    .res_data   (part_res_data[3]),
    .res_valid  (part_res_valid[3]),
    .res_req    (part_res_req[3]),
    .res_grant  (part_res_grant[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

endmodule
