// =====================================================================
// sph_jbank.sv
// Two ping-pong j-record banks
// =====================================================================

module sph_jbank (
  input  logic         clk,
  input  logic         rst,

  input  logic         read,
  input  logic         read_bank,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data,

  input  logic         write,
  input  logic         write_bank,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  output logic         write_done
);

  logic [255:0] bank_data [2];
  logic         read_bank_q;

  // A batch is swept only from a bank that has finished filling, so a fill
  // write and a sweep read never meet on one bank and the write never waits.
  assign write_done = write;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign ce   = (read && read_bank == b) || (write_done && write_bank == b);
    assign we   = !(read && read_bank == b);
    assign addr = (read && read_bank == b) ? read_addr : write_addr;

    sph_sram_256x128 u_low (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data[127:0]),
      .rdata (bank_data[b][127:0])
    );

    sph_sram_256x128 u_high (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data[255:128]),
      .rdata (bank_data[b][255:128])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_bank_q <= 1'b0;
    else if (read)
      read_bank_q <= read_bank;
  end

  assign read_data = bank_data[read_bank_q];

  // One access per macro per cycle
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
      assert (!(write && read && read_bank == write_bank))
        else $error("bank read and write in one cycle");
  end
`endif

endmodule
