// =====================================================================
// sph_istore.sv
// i-record store and its access arbiter
// =====================================================================

module sph_istore (
  input  logic         clk,
  input  logic         rst,

  input  logic         load_read,
  input  logic [5:0]   load_addr,

  input  logic         update_read,
  input  logic         update_write,
  input  logic [5:0]   update_addr,
  input  logic [255:0] update_data,
  output logic         update_done,

  input  logic         fill_write,
  input  logic [5:0]   fill_addr,
  input  logic [255:0] fill_data,
  output logic         fill_done,

  output logic [255:0] read_data
);

  logic         update_access;
  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [255:0] wdata;

  // Priority: context load, then h update, then fill
  assign update_access = (update_read || update_write) && !load_read;
  assign update_done   = update_access;
  assign fill_done     = fill_write && !load_read && !(update_read || update_write);

  assign ce = load_read || update_access || fill_done;
  assign we = load_read ? 1'b0 : update_access ? update_write : 1'b1;

  always_comb begin
    if (load_read)
      addr = load_addr;
    else if (update_access)
      addr = update_addr;
    else
      addr = fill_addr;
  end

  assign wdata = update_access ? update_data : fill_data;

  sph_sram_64x256 u_store (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (read_data)
  );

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
    if (!rst && reset_seen) begin
      assert (!(update_read && update_write))
        else $error("update read and write in one cycle");
      assert (!(load_read && (update_access || fill_done)) && !(update_access && fill_done))
        else $error("two i-store accesses in one cycle");
    end
  end
`endif

endmodule
