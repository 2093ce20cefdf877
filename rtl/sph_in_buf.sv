// =====================================================================
// sph_in_buf.sv
// Input record buffer with registered room
// =====================================================================

module sph_in_buf #(
  parameter int DEPTH     = 8,
  parameter int IN_FLIGHT = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [1:0]   push_kind,
  input  logic         push_last,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [1:0]   head_kind,
  output logic         head_last,
  input  logic         pop,

  output logic         ready
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [258:0]        entry_array [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   count_next;

  // Storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         gclk;
    logic [258:0] entry;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      ((push && write_ptr == e) || rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= {push_last, push_kind, push_data};
    end

    assign entry_array[e] = entry;
  end

  // Pointers
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count_next;
    end
  end

  assign head_valid = (count != '0);
  assign {head_last, head_kind, head_data} = entry_array[read_ptr];

  // Room for every beat that can still arrive
  always_ff @(posedge clk) begin
    if (rst_early)
      ready <= 1'b0;
    else
      ready <= (count_next + IN_FLIGHT <= DEPTH);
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
    if (!rst && reset_seen) begin
      assert (!(push && count == DEPTH && !pop))
        else $error("input buffer overflow");
      assert (!(pop && count == '0))
        else $error("input buffer underflow");
    end
  end
`endif

endmodule
