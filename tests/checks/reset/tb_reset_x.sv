// =====================================================================
// tb_reset_x.sv
// Known control outputs after reset from an unknown start
// =====================================================================

`timescale 1ns/1ps

module tb_reset_x;

  // -------------------------------------------------------------------
  // Clock, reset and idle pins
  // -------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ing_ready;
  logic [127:0] egr_data;
  logic [3:0]   egr_side;
  logic         egr_valid;
  logic [7:0]   scan_out;

  always #0.625 core_clk = ~core_clk;

  sph_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_data   (256'd0),
    .ing_side   (5'd0),
    .ing_valid  (1'b0),
    .ing_ready  (ing_ready),
    .egr_data   (egr_data),
    .egr_side   (egr_side),
    .egr_valid  (egr_valid),
    .egr_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------

  localparam int SIGNALS = 31;

  logic [SIGNALS-1:0] control;
  string              names [SIGNALS] = '{
    "ing_ready", "egr_valid", "egr_side[0]", "egr_side[1]", "egr_side[2]", "egr_side[3]",
    "u_part_sw.rec_ready", "u_part_sw.res_req", "u_part_sw.res_valid",
    "u_part_nw.rec_ready", "u_part_nw.res_req", "u_part_nw.res_valid",
    "u_part_se.rec_ready", "u_part_se.res_req", "u_part_se.res_valid",
    "u_part_ne.rec_ready", "u_part_ne.res_req", "u_part_ne.res_valid",
    "u_part_sw.rec_valid", "u_part_sw.res_grant", "u_part_sw.core_rst_n",
    "u_part_nw.rec_valid", "u_part_nw.res_grant", "u_part_nw.core_rst_n",
    "u_part_se.rec_valid", "u_part_se.res_grant", "u_part_se.core_rst_n",
    "u_part_ne.rec_valid", "u_part_ne.res_grant", "u_part_ne.core_rst_n",
    "scan_out (any bit)"};

  // Partition outputs first, then the spine's controls into each partition
  assign control = {
    |scan_out,
    dut.u_part_ne.core_rst_n, dut.u_part_ne.res_grant, dut.u_part_ne.rec_valid,
    dut.u_part_se.core_rst_n, dut.u_part_se.res_grant, dut.u_part_se.rec_valid,
    dut.u_part_nw.core_rst_n, dut.u_part_nw.res_grant, dut.u_part_nw.rec_valid,
    dut.u_part_sw.core_rst_n, dut.u_part_sw.res_grant, dut.u_part_sw.rec_valid,
    dut.u_part_ne.res_valid, dut.u_part_ne.res_req, dut.u_part_ne.rec_ready,
    dut.u_part_se.res_valid, dut.u_part_se.res_req, dut.u_part_se.rec_ready,
    dut.u_part_nw.res_valid, dut.u_part_nw.res_req, dut.u_part_nw.rec_ready,
    dut.u_part_sw.res_valid, dut.u_part_sw.res_req, dut.u_part_sw.rec_ready,
    egr_side[3], egr_side[2], egr_side[1], egr_side[0], egr_valid, ing_ready};

  // -------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------

  int     reset_cycles;
  int     check_cycles;
  int     checked = 0;
  int     unknown = 0;
  int     first_unknown [SIGNALS];
  longint cycle = 0;
  bit     released = 0;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 200;
    for (int index = 0; index < SIGNALS; index++)
      first_unknown[index] = -1;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == reset_cycles - 1) begin
      core_rst_n <= 1'b1;
      released   <= 1'b1;
    end
  end

  // An all-X start is shown by the controls before the first edge, since
  // a two-state run would pass this bench without proving anything.
  int start_unknown = 0;

  initial begin
    #0.1;
    for (int index = 0; index < SIGNALS; index++)
      if (control[index] !== 1'b0 && control[index] !== 1'b1)
        start_unknown++;
    $display("RESET_X start unknown=%0d of %0d", start_unknown, SIGNALS);
  end

  // Every cycle after the release is judged, from the first edge that
  // samples core_rst_n high.
  always @(posedge core_clk) begin
    if (released) begin
      checked++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ((control[index] !== 1'b0 && control[index] !== 1'b1) && first_unknown[index] < 0) begin
          first_unknown[index] = checked;
          unknown++;
          $display("RESET_X unknown %s = %b in cycle %0d after the release", names[index], control[index], checked);
        end
      end
      if (checked >= check_cycles) begin
        $display("RESET_X end reset_cycles=%0d checked=%0d signals=%0d unknown=%0d",
                 reset_cycles, checked, SIGNALS, unknown);
        $finish;
      end
    end
  end

endmodule
