// =====================================================================
// sph_egress.sv
// Result buffer and two-beat egress port
// =====================================================================

module sph_egress #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_part,
  input  logic [191:0] in_data,
  output logic [127:0] egr_data,
  output logic [3:0]   egr_side,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         pop,
  output logic         batch_done
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // -------------------------------------------------------------------
  // Result buffer
  // -------------------------------------------------------------------

  logic [DEPTH-1:0][191:0]  entry_data;
  logic [DEPTH-1:0][1:0]    entry_part;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [191:0] data;
    logic [1:0]   part;

    assign entry_write = in_valid & (write_pointer == POINTER_BITS'(index));

    sph_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      part <= in_part;
    end

    assign entry_data[index] = data;
    assign entry_part[index] = part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
    end
  end

  // -------------------------------------------------------------------
  // Beat select
  // -------------------------------------------------------------------

  logic         head_sent;
  logic         out_free;
  logic         buffer_empty;
  logic [191:0] head_data;
  logic [1:0]   head_part;
  logic         load;
  logic         load_second;
  logic [191:0] source_data;
  logic [1:0]   source_part;

  assign buffer_empty = count == '0;
  assign head_data    = entry_data[read_pointer];
  assign head_part    = entry_part[read_pointer];
  assign out_free     = ~egr_valid | egr_ready;

  // An empty buffer passes the incoming result straight to the output
  // register as its first beat. The result is written to the buffer as
  // well, where its second beat waits.
  assign source_data = buffer_empty ? in_data : head_data;
  assign source_part = buffer_empty ? in_part : head_part;
  assign load        = out_free & (~buffer_empty | in_valid);
  assign load_second = ~buffer_empty & head_sent;
  assign pop         = out_free & load_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sent <= 1'b0;
    end else if (load) begin
      head_sent <= ~load_second;
    end
  end

  // -------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------

  // The valid register takes its reset from the pin and from the D side of
  // the logic's reset, so no beat is offered from the cycle after the pin
  // falls.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      egr_valid <= 1'b0;
    end else if (!rst_n) begin
      egr_valid <= 1'b0;
    end else if (out_free) begin
      egr_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_side <= '0;
    end else if (load) begin
      egr_side <= {source_part, source_data[191], load_second};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (load_second) begin
        egr_data <= {64'd0, source_data[191:128]};
      end else begin
        egr_data <= source_data[127:0];
      end
    end
  end

  // Header bit 190 (batch end) sits at bit 62 of the second beat.
  assign batch_done = egr_valid & egr_ready & egr_side[0] & egr_data[62];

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

  buffer_never_overflows : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) in_valid |-> count < COUNT_BITS'(DEPTH) || pop
  );
`endif

endmodule
