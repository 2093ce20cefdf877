// =====================================================================
// top_rec_prep.sv
// Unit wrapper for sph_rec_prep
// =====================================================================

module unit_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2559:0] stimulus,
  output logic [511:0]  response
);

  logic         out_valid;
  logic [7:0]   out_tag;
  logic [255:0] out_record;
  logic [23:0]  out_ih;
  logic [23:0]  out_ih2;
  logic [23:0]  out_ih5;
  logic [23:0]  out_c24;
  logic [23:0]  out_irho;

  sph_rec_prep u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (stimulus[0]),
    .in_tag     (stimulus[8:1]),
    .in_record  (stimulus[264:9]),
    .gamma      (stimulus[288:265]),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_record (out_record),
    .out_ih     (out_ih),
    .out_ih2    (out_ih2),
    .out_ih5    (out_ih5),
    .out_c24    (out_c24),
    .out_irho   (out_irho)
  );

  assign response = 512'({out_irho, out_c24, out_ih5, out_ih2, out_ih, out_record, out_tag, out_valid});

endmodule
