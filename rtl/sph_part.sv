// =====================================================================
// sph_part.sv
// SPH partition: memories, sequencer and pair datapath
// =====================================================================

module sph_part (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [255:0] rec_data,
  input  logic [1:0]   rec_kind,
  input  logic         rec_last,
  input  logic         rec_valid,
  output logic         rec_ready,

  output logic [191:0] res_data,
  output logic         res_valid,
  output logic         res_req,
  input  logic         res_grant,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  import sph_pkg::*;

  logic clk;

  assign clk = core_clk;

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // =================================================================
  // Reset staging
  // =================================================================

  // rec_ready and res_req take reset from the first stage, one cycle ahead
  // of the logic behind them, so neither port accepts a transfer while that
  // logic is still in reset.
  logic rst_pin_n;
  logic rst_n;
  logic rst_early;
  logic rst;

  always_ff @(posedge clk) begin
    rst_pin_n <= core_rst_n;
    rst_n     <= rst_pin_n;
  end

  assign rst_early = !rst_pin_n;
  assign rst       = !rst_n;

  // =================================================================
  // Input port registers
  // =================================================================

  logic [255:0] rec_data_q;
  logic [1:0]   rec_kind_q;
  logic         rec_last_q;
  logic         rec_valid_q;
  logic         res_grant_q;

  always_ff @(posedge clk) begin
    rec_data_q  <= rec_data;
    rec_kind_q  <= rec_kind;
    rec_last_q  <= rec_last;
    rec_valid_q <= rec_valid;
    res_grant_q <= res_grant;
  end

  // =================================================================
  // Input buffer and fill
  // =================================================================

  logic         head_valid;
  logic [255:0] head_data;
  logic [1:0]   head_kind;
  logic         head_last;
  logic         head_pop;

  sph_in_buf u_in_buf (
    .clk        (clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .scan_en    (scan_en),
    .push       (rec_valid_q && !rst),
    .push_data  (rec_data_q),
    .push_kind  (rec_kind_q),
    .push_last  (rec_last_q),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_kind  (head_kind),
    .head_last  (head_last),
    .pop        (head_pop),
    .ready      (rec_ready)
  );

  logic         config_write;
  logic         bank_write;
  logic         bank_write_slot;
  logic [7:0]   bank_write_addr;
  logic         bank_write_done;
  logic         store_write;
  logic [5:0]   store_write_addr;
  logic         store_write_done;
  logic [255:0] fill_data;
  logic [1:0]   slot_free;
  logic [1:0]   slot_loaded;
  logic [1:0]   slot_pass;
  logic [5:0]   slot_icount [2];
  logic [8:0]   slot_jcount [2];

  sph_fill u_fill (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_kind        (head_kind),
    .head_last        (head_last),
    .pop              (head_pop),
    .config_write     (config_write),
    .bank_write       (bank_write),
    .bank_write_slot  (bank_write_slot),
    .bank_write_addr  (bank_write_addr),
    .bank_write_done  (bank_write_done),
    .store_write      (store_write),
    .store_write_addr (store_write_addr),
    .store_write_done (store_write_done),
    .write_data       (fill_data),
    .slot_free        (slot_free),
    .slot_loaded      (slot_loaded),
    .slot_pass        (slot_pass),
    .slot_icount      (slot_icount),
    .slot_jcount      (slot_jcount)
  );

  // =================================================================
  // Configuration
  // =================================================================

  logic [767:0] w_coef;
  logic [767:0] f_coef;
  logic [23:0]  gamma;
  logic [23:0]  alpha;
  logic [23:0]  beta;
  logic [23:0]  eta2;
  logic [23:0]  ntarget;
  logic [23:0]  ntol;
  logic [23:0]  nscale;

  sph_part_cfg u_cfg (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (config_write),
    .write_data (head_data),
    .w_coef     (w_coef),
    .f_coef     (f_coef),
    .gamma      (gamma),
    .alpha      (alpha),
    .beta       (beta),
    .eta2       (eta2),
    .ntarget    (ntarget),
    .ntol       (ntol),
    .nscale     (nscale)
  );

  // =================================================================
  // Memories
  // =================================================================

  logic         bank_read;
  logic         bank_read_slot;
  logic [7:0]   bank_read_addr;
  logic [255:0] bank_data;

  sph_jbank u_jbank (
    .clk        (clk),
    .rst        (rst),
    .read       (bank_read),
    .read_bank  (bank_read_slot),
    .read_addr  (bank_read_addr),
    .read_data  (bank_data),
    .write      (bank_write),
    .write_bank (bank_write_slot),
    .write_addr (bank_write_addr),
    .write_data (fill_data),
    .write_done (bank_write_done)
  );

  logic         load_read;
  logic [5:0]   load_addr;
  logic         update_read;
  logic         update_write;
  logic [5:0]   update_addr;
  logic [255:0] update_data;
  logic         update_done;
  logic [255:0] store_data;

  sph_istore u_istore (
    .clk          (clk),
    .rst          (rst),
    .load_read    (load_read),
    .load_addr    (load_addr),
    .update_read  (update_read),
    .update_write (update_write),
    .update_addr  (update_addr),
    .update_data  (update_data),
    .update_done  (update_done),
    .fill_write   (store_write),
    .fill_addr    (store_write_addr),
    .fill_data    (fill_data),
    .fill_done    (store_write_done),
    .read_data    (store_data)
  );

  // =================================================================
  // Sequencer and record preparation
  // =================================================================

  logic         queue_push;
  logic [4:0]   queue_index;
  logic [2:0]   queue_repeats;
  logic         entry_done;

  logic         prep_valid;
  logic [7:0]   prep_tag;
  logic [255:0] prep_record;
  logic         prep_out_valid;
  logic [7:0]   prep_out_tag;
  logic [255:0] prep_out_record;
  logic [23:0]  prep_out_ih;
  logic [23:0]  prep_out_ih2;
  logic [23:0]  prep_out_ih5;
  logic [23:0]  prep_out_c24;
  logic [23:0]  prep_out_irho;

  logic         pair_valid;
  logic         pair_pass;
  logic [2:0]   pair_ctx;
  logic         pair_first;
  logic         pair_last;
  logic [255:0] pair_i_record;
  logic [23:0]  pair_i_ih2;
  logic [23:0]  pair_i_ih5;
  logic [23:0]  pair_i_c24;
  logic [23:0]  pair_i_irho;
  logic [255:0] pair_j_record;
  logic [23:0]  pair_j_ih2;
  logic [23:0]  pair_j_ih5;
  logic [23:0]  pair_j_c24;
  logic [23:0]  pair_j_irho;

  logic         info_valid;
  logic         info_slot;
  logic         info_pass;
  logic [4:0]   info_index;
  logic [2:0]   info_repeats;
  logic [23:0]  info_h;
  logic [23:0]  info_ih;
  logic [23:0]  info_pt;

  sph_hseq u_hseq (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_loaded     (slot_loaded),
    .slot_pass       (slot_pass),
    .slot_icount     (slot_icount),
    .slot_jcount     (slot_jcount),
    .slot_free       (slot_free),
    .queue_push      (queue_push),
    .queue_index     (queue_index),
    .queue_repeats   (queue_repeats),
    .entry_done      (entry_done),
    .bank_read       (bank_read),
    .bank_read_slot  (bank_read_slot),
    .bank_read_addr  (bank_read_addr),
    .bank_data       (bank_data),
    .load_read       (load_read),
    .load_addr       (load_addr),
    .store_data      (store_data),
    .prep_valid      (prep_valid),
    .prep_tag        (prep_tag),
    .prep_record     (prep_record),
    .prep_out_valid  (prep_out_valid),
    .prep_out_tag    (prep_out_tag),
    .prep_out_record (prep_out_record),
    .prep_out_ih     (prep_out_ih),
    .prep_out_ih2    (prep_out_ih2),
    .prep_out_ih5    (prep_out_ih5),
    .prep_out_c24    (prep_out_c24),
    .prep_out_irho   (prep_out_irho),
    .pair_valid      (pair_valid),
    .pair_pass       (pair_pass),
    .pair_ctx        (pair_ctx),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_i_record   (pair_i_record),
    .pair_i_ih2      (pair_i_ih2),
    .pair_i_ih5      (pair_i_ih5),
    .pair_i_c24      (pair_i_c24),
    .pair_i_irho     (pair_i_irho),
    .pair_j_record   (pair_j_record),
    .pair_j_ih2      (pair_j_ih2),
    .pair_j_ih5      (pair_j_ih5),
    .pair_j_c24      (pair_j_c24),
    .pair_j_irho     (pair_j_irho),
    .info_valid      (info_valid),
    .info_slot       (info_slot),
    .info_pass       (info_pass),
    .info_index      (info_index),
    .info_repeats    (info_repeats),
    .info_h          (info_h),
    .info_ih         (info_ih),
    .info_pt         (info_pt)
  );

  sph_rec_prep u_rec_prep (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (prep_valid),
    .in_tag     (prep_tag),
    .in_record  (prep_record),
    .gamma      (gamma),
    .out_valid  (prep_out_valid),
    .out_tag    (prep_out_tag),
    .out_record (prep_out_record),
    .out_ih     (prep_out_ih),
    .out_ih2    (prep_out_ih2),
    .out_ih5    (prep_out_ih5),
    .out_c24    (prep_out_c24),
    .out_irho   (prep_out_irho)
  );

  // =================================================================
  // Pair datapath
  // =================================================================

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
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (pair_valid),
    .in_pass      (pair_pass),
    .in_ctx       (pair_ctx),
    .in_first     (pair_first),
    .in_last      (pair_last),
    .in_i_record  (pair_i_record),
    .in_i_ih2     (pair_i_ih2),
    .in_i_ih5     (pair_i_ih5),
    .in_i_c24     (pair_i_c24),
    .in_i_irho    (pair_i_irho),
    .in_j_record  (pair_j_record),
    .in_j_ih2     (pair_j_ih2),
    .in_j_ih5     (pair_j_ih5),
    .in_j_c24     (pair_j_c24),
    .in_j_irho    (pair_j_irho),
    .out_valid    (front_valid),
    .out_pass     (front_pass),
    .out_ctx      (front_ctx),
    .out_first    (front_first),
    .out_last     (front_last),
    .out_r2       (front_r2),
    .out_vdotr    (front_vdotr),
    .out_dx       (front_dx),
    .out_dy       (front_dy),
    .out_dz       (front_dz),
    .out_i_ih2    (front_i_ih2),
    .out_j_ih2    (front_j_ih2),
    .out_i_ih5    (front_i_ih5),
    .out_j_ih5    (front_j_ih5),
    .out_j_mass   (front_j_mass),
    .out_i_pt     (front_i_pt),
    .out_j_pt     (front_j_pt),
    .out_hij      (front_hij),
    .out_cij      (front_cij),
    .out_irhoij   (front_irhoij)
  );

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
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (front_valid),
    .in_pass       (front_pass),
    .in_ctx        (front_ctx),
    .in_first      (front_first),
    .in_last       (front_last),
    .in_r2         (front_r2),
    .in_vdotr      (front_vdotr),
    .in_dx         (front_dx),
    .in_dy         (front_dy),
    .in_dz         (front_dz),
    .in_i_ih2      (front_i_ih2),
    .in_j_ih2      (front_j_ih2),
    .in_i_ih5      (front_i_ih5),
    .in_j_ih5      (front_j_ih5),
    .in_j_mass     (front_j_mass),
    .in_i_pt       (front_i_pt),
    .in_j_pt       (front_j_pt),
    .in_hij        (front_hij),
    .in_cij        (front_cij),
    .in_irhoij     (front_irhoij),
    .w_coef        (w_coef),
    .f_coef        (f_coef),
    .out_valid     (kernel_valid),
    .out_pass      (kernel_pass),
    .out_ctx       (kernel_ctx),
    .out_first     (kernel_first),
    .out_last      (kernel_last),
    .out_value_a   (kernel_value_a),
    .out_value_b   (kernel_value_b),
    .out_q2i       (kernel_q2i),
    .out_r2        (kernel_r2),
    .out_vdotr     (kernel_vdotr),
    .out_dx        (kernel_dx),
    .out_dy        (kernel_dy),
    .out_dz        (kernel_dz),
    .out_i_ih5     (kernel_i_ih5),
    .out_j_ih5     (kernel_j_ih5),
    .out_j_mass    (kernel_j_mass),
    .out_i_pt      (kernel_i_pt),
    .out_j_pt      (kernel_j_pt),
    .out_hij       (kernel_hij),
    .out_cij       (kernel_cij),
    .out_irhoij    (kernel_irhoij)
  );

  logic         comb_valid;
  logic         comb_pass;
  logic [2:0]   comb_ctx;
  logic         comb_first;
  logic         comb_last;
  logic [127:0] comb_add;

  sph_combiner u_combiner (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (kernel_valid),
    .in_pass     (kernel_pass),
    .in_ctx      (kernel_ctx),
    .in_first    (kernel_first),
    .in_last     (kernel_last),
    .in_value_a  (kernel_value_a),
    .in_value_b  (kernel_value_b),
    .in_q2i      (kernel_q2i),
    .in_r2       (kernel_r2),
    .in_vdotr    (kernel_vdotr),
    .in_dx       (kernel_dx),
    .in_dy       (kernel_dy),
    .in_dz       (kernel_dz),
    .in_i_ih5    (kernel_i_ih5),
    .in_j_ih5    (kernel_j_ih5),
    .in_j_mass   (kernel_j_mass),
    .in_i_pt     (kernel_i_pt),
    .in_j_pt     (kernel_j_pt),
    .in_hij      (kernel_hij),
    .in_cij      (kernel_cij),
    .in_irhoij   (kernel_irhoij),
    .alpha       (alpha),
    .beta        (beta),
    .eta2        (eta2),
    .out_valid   (comb_valid),
    .out_pass    (comb_pass),
    .out_ctx     (comb_ctx),
    .out_first   (comb_first),
    .out_last    (comb_last),
    .out_add     (comb_add)
  );

  logic         sums_valid;
  logic         sums_pass;
  logic [2:0]   sums_ctx;
  logic [127:0] sums;

  sph_accum u_accum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (comb_valid),
    .in_pass   (comb_pass),
    .in_first  (comb_first),
    .in_last   (comb_last),
    .in_ctx    (comb_ctx),
    .in_add    (comb_add),
    .out_valid (sums_valid),
    .out_pass  (sums_pass),
    .out_ctx   (sums_ctx),
    .out_sums  (sums)
  );

  // =================================================================
  // Test unit and result buffer
  // =================================================================

  logic         result_write;
  logic [191:0] result_data;
  logic         result_room;

  sph_hseq_test u_test (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ntarget       (ntarget),
    .ntol          (ntol),
    .nscale        (nscale),
    .slot_icount   (slot_icount),
    .info_valid    (info_valid),
    .info_slot     (info_slot),
    .info_pass     (info_pass),
    .info_index    (info_index),
    .info_repeats  (info_repeats),
    .info_h        (info_h),
    .info_ih       (info_ih),
    .info_pt       (info_pt),
    .sums_valid    (sums_valid),
    .sums          (sums),
    .update_read   (update_read),
    .update_write  (update_write),
    .update_addr   (update_addr),
    .update_data   (update_data),
    .update_done   (update_done),
    .store_data    (store_data),
    .queue_push    (queue_push),
    .queue_index   (queue_index),
    .queue_repeats (queue_repeats),
    .entry_done    (entry_done),
    .slot_free     (slot_free),
    .result_write  (result_write),
    .result_data   (result_data),
    .result_room   (result_room)
  );

  sph_res_buf u_res_buf (
    .clk        (clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .scan_en    (scan_en),
    .write      (result_write),
    .write_data (result_data),
    .room       (result_room),
    .grant      (res_grant_q && !rst),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_req    (res_req)
  );

endmodule
