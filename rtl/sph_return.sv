// =====================================================================
// sph_return.sv
// Grant and result station for one pair
// =====================================================================

module sph_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   grant_in,
  output logic [1:0]   req_copy,
  output logic         result_valid,
  output logic         result_east,
  output logic [143:0] result_data,
  output logic [1:0]   res_grant,
  input  logic [1:0]   res_req,
  input  logic [1:0]   res_valid,
  input  logic [191:0] res_data_west,
  input  logic [191:0] res_data_east
);

  // -------------------------------------------------------------------
  // Grant out, request in
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_grant <= 2'b00;
      req_copy  <= 2'b00;
    end else begin
      res_grant <= grant_in;
      req_copy  <= res_req;
    end
  end

  // -------------------------------------------------------------------
  // Result in
  // -------------------------------------------------------------------

  // Bits [175:128] of a partition result are zero in both passes, so the
  // return path carries only the header and bits [127:0].

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|res_valid) begin
      result_east <= res_valid[1];
      result_data <= res_valid[1] ? {res_data_east[191:176], res_data_east[127:0]}
                                  : {res_data_west[191:176], res_data_west[127:0]};
    end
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

  one_result_per_pair : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(&res_valid)
  );
`endif

endmodule
