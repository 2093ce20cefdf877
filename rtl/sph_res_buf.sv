// =====================================================================
// sph_res_buf.sv
// Result buffer with request and grant
// =====================================================================

module sph_res_buf #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         write,
  input  logic [191:0] write_data,
  output logic         room,

  input  logic         grant,
  output logic         res_valid,
  output logic [191:0] res_data,
  output logic         res_req
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [191:0]        data_array [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   count_next;
  logic                take;

  // A grant with nothing waiting is dropped
  assign take = grant && (count != '0);
  assign room = (count != DEPTH);

  // Storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         gclk;
    logic [191:0] entry;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      ((write && write_ptr == e) || rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= write_data;
    end

    assign data_array[e] = entry;
  end

  always_comb begin
    count_next = count;
    if (write && !take)
      count_next = count + 1'b1;
    else if (take && !write)
      count_next = count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (write)
        write_ptr <= write_ptr + 1'b1;
      if (take)
        read_ptr <= read_ptr + 1'b1;
      count <= count_next;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      res_valid <= 1'b0;
      res_req   <= 1'b0;
    end else begin
      res_valid <= take;
      res_req   <= (count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      res_data <= data_array[read_ptr];
  end

  // Protocol checks
`ifndef SYNTHESIS
  // Checks start once a reset has been held for four cycles. The state
  // before it is arbitrary, and so are the reset pipeline's first cycles,
  // which can pass a shorter pulse.
  logic       reset_seen = 1'b0;
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst !== 1'b1)
      reset_cycles <= '0;
    else if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen)
      assert (!(write && count == DEPTH))
        else $error("result buffer overflow");
  end
`endif

endmodule
