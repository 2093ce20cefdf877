// =====================================================================
// top_pair_chain.sv
// Record preparation, pair datapath and accumulator in a row
// =====================================================================

module unit_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2559:0] stimulus,
  output logic [511:0]  response
);

  // Stimulus fields
  logic         pair_valid;
  logic [7:0]   pair_tag;
  logic [255:0] i_record;
  logic [255:0] j_record;
  logic [23:0]  gamma;
  logic [23:0]  alpha;
  logic [23:0]  beta;
  logic [23:0]  eta2;
  logic [767:0] w_coef;
  logic [767:0] f_coef;

  assign pair_valid = stimulus[0];
  // Tag {last, first, ctx, pass} travels beside the records
  assign pair_tag   = {2'b00, stimulus[6:1]};
  assign i_record   = stimulus[263:8];
  assign j_record   = stimulus[519:264];
  assign gamma      = stimulus[543:520];
  assign alpha      = stimulus[567:544];
  assign beta       = stimulus[591:568];
  assign eta2       = stimulus[615:592];
  assign w_coef     = stimulus[1383:616];
  assign f_coef     = stimulus[2151:1384];

  // Reset in mid-traffic, on top of the testbench's own
  logic unit_rst_n;

  assign unit_rst_n = rst_n && !stimulus[2200];

  // ------------------------------------------------------------------
  // Record preparation, i and j side by side
  // ------------------------------------------------------------------

  logic         prep_valid;
  logic [7:0]   prep_tag;
  logic [255:0] prep_i_record;
  logic [23:0]  prep_i_ih;
  logic [23:0]  prep_i_ih2;
  logic [23:0]  prep_i_ih5;
  logic [23:0]  prep_i_c24;
  logic [23:0]  prep_i_irho;
  logic         prep_j_valid;
  logic [7:0]   prep_j_tag;
  logic [255:0] prep_j_record;
  logic [23:0]  prep_j_ih;
  logic [23:0]  prep_j_ih2;
  logic [23:0]  prep_j_ih5;
  logic [23:0]  prep_j_c24;
  logic [23:0]  prep_j_irho;

  sph_rec_prep u_prep_i (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .scan_en    (1'b0),
    .in_valid   (pair_valid),
    .in_tag     (pair_tag),
    .in_record  (i_record),
    .gamma      (gamma),
    .out_valid  (prep_valid),
    .out_tag    (prep_tag),
    .out_record (prep_i_record),
    .out_ih     (prep_i_ih),
    .out_ih2    (prep_i_ih2),
    .out_ih5    (prep_i_ih5),
    .out_c24    (prep_i_c24),
    .out_irho   (prep_i_irho)
  );

  sph_rec_prep u_prep_j (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .scan_en    (1'b0),
    .in_valid   (pair_valid),
    .in_tag     (pair_tag),
    .in_record  (j_record),
    .gamma      (gamma),
    .out_valid  (prep_j_valid),
    .out_tag    (prep_j_tag),
    .out_record (prep_j_record),
    .out_ih     (prep_j_ih),
    .out_ih2    (prep_j_ih2),
    .out_ih5    (prep_j_ih5),
    .out_c24    (prep_j_c24),
    .out_irho   (prep_j_irho)
  );

  // ------------------------------------------------------------------
  // Pair front
  // ------------------------------------------------------------------

  logic        front_valid;
  logic        front_pass;
  logic [2:0]  front_ctx;
  logic        front_first;
  logic        front_last;
  logic [23:0] front_r2;
  logic [23:0] front_vdotr;
  logic [23:0] front_dx;
  logic [23:0] front_dy;
  logic [23:0] front_dz;
  logic [23:0] front_i_ih2;
  logic [23:0] front_j_ih2;
  logic [23:0] front_i_ih5;
  logic [23:0] front_j_ih5;
  logic [23:0] front_j_mass;
  logic [23:0] front_i_pt;
  logic [23:0] front_j_pt;
  logic [23:0] front_hij;
  logic [23:0] front_cij;
  logic [23:0] front_irhoij;

  sph_pair_front u_pair_front (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (1'b0),
    .in_valid    (prep_valid),
    .in_pass     (prep_tag[0]),
    .in_ctx      (prep_tag[3:1]),
    .in_first    (prep_tag[4]),
    .in_last     (prep_tag[5]),
    .in_i_record (prep_i_record),
    .in_i_ih2    (prep_i_ih2),
    .in_i_ih5    (prep_i_ih5),
    .in_i_c24    (prep_i_c24),
    .in_i_irho   (prep_i_irho),
    .in_j_record (prep_j_record),
    .in_j_ih2    (prep_j_ih2),
    .in_j_ih5    (prep_j_ih5),
    .in_j_c24    (prep_j_c24),
    .in_j_irho   (prep_j_irho),
    .out_valid   (front_valid),
    .out_pass    (front_pass),
    .out_ctx     (front_ctx),
    .out_first   (front_first),
    .out_last    (front_last),
    .out_r2      (front_r2),
    .out_vdotr   (front_vdotr),
    .out_dx      (front_dx),
    .out_dy      (front_dy),
    .out_dz      (front_dz),
    .out_i_ih2   (front_i_ih2),
    .out_j_ih2   (front_j_ih2),
    .out_i_ih5   (front_i_ih5),
    .out_j_ih5   (front_j_ih5),
    .out_j_mass  (front_j_mass),
    .out_i_pt    (front_i_pt),
    .out_j_pt    (front_j_pt),
    .out_hij     (front_hij),
    .out_cij     (front_cij),
    .out_irhoij  (front_irhoij)
  );

  // ------------------------------------------------------------------
  // Kernel
  // ------------------------------------------------------------------

  logic        kernel_valid;
  logic        kernel_pass;
  logic [2:0]  kernel_ctx;
  logic        kernel_first;
  logic        kernel_last;
  logic [23:0] kernel_value_a;
  logic [23:0] kernel_value_b;
  logic [23:0] kernel_q2i;
  logic [23:0] kernel_r2;
  logic [23:0] kernel_vdotr;
  logic [23:0] kernel_dx;
  logic [23:0] kernel_dy;
  logic [23:0] kernel_dz;
  logic [23:0] kernel_i_ih5;
  logic [23:0] kernel_j_ih5;
  logic [23:0] kernel_j_mass;
  logic [23:0] kernel_i_pt;
  logic [23:0] kernel_j_pt;
  logic [23:0] kernel_hij;
  logic [23:0] kernel_cij;
  logic [23:0] kernel_irhoij;

  sph_kernel u_kernel (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (1'b0),
    .w_coef      (w_coef),
    .f_coef      (f_coef),
    .in_valid    (front_valid),
    .in_pass     (front_pass),
    .in_ctx      (front_ctx),
    .in_first    (front_first),
    .in_last     (front_last),
    .in_r2       (front_r2),
    .in_vdotr    (front_vdotr),
    .in_dx       (front_dx),
    .in_dy       (front_dy),
    .in_dz       (front_dz),
    .in_i_ih2    (front_i_ih2),
    .in_j_ih2    (front_j_ih2),
    .in_i_ih5    (front_i_ih5),
    .in_j_ih5    (front_j_ih5),
    .in_j_mass   (front_j_mass),
    .in_i_pt     (front_i_pt),
    .in_j_pt     (front_j_pt),
    .in_hij      (front_hij),
    .in_cij      (front_cij),
    .in_irhoij   (front_irhoij),
    .out_valid   (kernel_valid),
    .out_pass    (kernel_pass),
    .out_ctx     (kernel_ctx),
    .out_first   (kernel_first),
    .out_last    (kernel_last),
    .out_value_a (kernel_value_a),
    .out_value_b (kernel_value_b),
    .out_q2i     (kernel_q2i),
    .out_r2      (kernel_r2),
    .out_vdotr   (kernel_vdotr),
    .out_dx      (kernel_dx),
    .out_dy      (kernel_dy),
    .out_dz      (kernel_dz),
    .out_i_ih5   (kernel_i_ih5),
    .out_j_ih5   (kernel_j_ih5),
    .out_j_mass  (kernel_j_mass),
    .out_i_pt    (kernel_i_pt),
    .out_j_pt    (kernel_j_pt),
    .out_hij     (kernel_hij),
    .out_cij     (kernel_cij),
    .out_irhoij  (kernel_irhoij)
  );

  // ------------------------------------------------------------------
  // Combiner and accumulator
  // ------------------------------------------------------------------

  logic         add_valid;
  logic         add_pass;
  logic [2:0]   add_ctx;
  logic         add_first;
  logic         add_last;
  logic [127:0] add_value;

  sph_combiner u_combiner (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .scan_en    (1'b0),
    .alpha      (alpha),
    .beta       (beta),
    .eta2       (eta2),
    .in_valid   (kernel_valid),
    .in_pass    (kernel_pass),
    .in_ctx     (kernel_ctx),
    .in_first   (kernel_first),
    .in_last    (kernel_last),
    .in_value_a (kernel_value_a),
    .in_value_b (kernel_value_b),
    .in_q2i     (kernel_q2i),
    .in_r2      (kernel_r2),
    .in_vdotr   (kernel_vdotr),
    .in_dx      (kernel_dx),
    .in_dy      (kernel_dy),
    .in_dz      (kernel_dz),
    .in_i_ih5   (kernel_i_ih5),
    .in_j_ih5   (kernel_j_ih5),
    .in_j_mass  (kernel_j_mass),
    .in_i_pt    (kernel_i_pt),
    .in_j_pt    (kernel_j_pt),
    .in_hij     (kernel_hij),
    .in_cij     (kernel_cij),
    .in_irhoij  (kernel_irhoij),
    .out_valid  (add_valid),
    .out_pass   (add_pass),
    .out_ctx    (add_ctx),
    .out_first  (add_first),
    .out_last   (add_last),
    .out_add    (add_value)
  );

  logic         sums_valid;
  logic         sums_pass;
  logic [2:0]   sums_ctx;
  logic [127:0] sums;

  sph_accum u_accum (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (1'b0),
    .in_valid  (add_valid),
    .in_pass   (add_pass),
    .in_ctx    (add_ctx),
    .in_first  (add_first),
    .in_last   (add_last),
    .in_add    (add_value),
    .out_valid (sums_valid),
    .out_pass  (sums_pass),
    .out_ctx   (sums_ctx),
    .out_sums  (sums)
  );

  assign response = 512'({sums, sums_ctx, sums_pass, sums_valid, add_last, add_first, add_ctx, add_pass, add_valid, add_value});

endmodule
