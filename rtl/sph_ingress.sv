// =====================================================================
// sph_ingress.sv
// Ingress capture with a registered ready
// =====================================================================

module sph_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [255:0] ing_data,
  input  logic [4:0]   ing_side,
  input  logic         ing_valid,
  output logic         ing_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [4:0]   out_side,
  input  logic         out_take
);

  // -------------------------------------------------------------------
  // Main and skid registers
  // -------------------------------------------------------------------

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [4:0]   skid_side;
  logic         accept;
  logic         main_free;
  logic         skid_load;
  logic         skid_valid_next;

  assign accept    = ing_valid & ing_ready;
  assign main_free = ~out_valid | out_take;
  assign skid_load = accept & ~main_free;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (main_free) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_side <= skid_side;
      end else begin
        out_data <= ing_data;
        out_side <= ing_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= ing_data;
      skid_side <= ing_side;
    end
  end

  // -------------------------------------------------------------------
  // Registered ready
  // -------------------------------------------------------------------

  // The ready register takes its reset from the pin and from the D side of
  // the logic's reset, so it is low from the cycle after the pin falls until
  // the capture registers run again.
  always_ff @(posedge clk) begin
    ing_ready <= port_rst_n & (~rst_n | ~skid_valid_next);
  end

`ifndef SYNTHESIS
  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  // Checks start once a reset has been held for four cycles. The state
  // before it is arbitrary, and so are the reset pipeline's first cycles,
  // which can pass a shorter pulse.
  logic       reset_seen = 1'b0;
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_cycles <= '0;
    else if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4)
      reset_seen <= 1'b1;
  end

  skid_never_overwritten : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) skid_valid |-> !accept
  );
`endif

endmodule
