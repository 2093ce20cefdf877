// =====================================================================
// sph_part_cfg.sv
// Partition configuration registers
// =====================================================================

module sph_part_cfg (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write,
  input  logic [255:0] write_data,

  output logic [767:0] w_coef,
  output logic [767:0] f_coef,
  output logic [23:0]  gamma,
  output logic [23:0]  alpha,
  output logic [23:0]  beta,
  output logic [23:0]  eta2,
  output logic [23:0]  ntarget,
  output logic [23:0]  ntol,
  output logic [23:0]  nscale
);

  localparam int SEGMENTS = 8;

  logic [7:0]  address;
  logic [23:0] field [9];

  assign address = write_data[255:248];

  always_comb begin
    for (int k = 0; k < 9; k++)
      field[k] = write_data[24*k +: 24];
  end

  // Kernel segments
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic gclk;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      ((write && address == s) || rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [95:0] w_segment;
    logic [95:0] f_segment;

    always_ff @(posedge gclk) begin
      if (rst) begin
        w_segment <= '0;
        f_segment <= '0;
      end else begin
        w_segment <= {field[3], field[2], field[1], field[0]};
        f_segment <= {field[7], field[6], field[5], field[4]};
      end
    end

    assign w_coef[96*s +: 96] = w_segment;
    assign f_coef[96*s +: 96] = f_segment;
  end

  // Physical constants
  logic constants_gclk;

  sph_clock_gate u_gate_constants (
    .clk     (clk),
    .en      ((write && address == 8'd8) || rst),
    .test_en (scan_en),
    .gclk    (constants_gclk)
  );

  always_ff @(posedge constants_gclk) begin
    if (rst) begin
      gamma   <= '0;
      alpha   <= '0;
      beta    <= '0;
      eta2    <= '0;
      ntarget <= '0;
      ntol    <= '0;
      nscale  <= '0;
    end else begin
      gamma   <= field[0];
      alpha   <= field[1];
      beta    <= field[2];
      eta2    <= field[3];
      ntarget <= field[4];
      ntol    <= field[5];
      nscale  <= field[6];
    end
  end

endmodule
