// =====================================================================
// sph_parse.sv
// Record decode and configuration barrier
// =====================================================================

module sph_parse
  import sph_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_side,
  output logic         in_take,
  input  logic [3:0]   ready_copy,
  input  logic         return_idle,
  input  logic         batch_done,
  output logic [3:0]   out_valid,
  output logic [255:0] out_data,
  output logic [1:0]   out_kind,
  output logic         out_last,
  output logic         gamma_load,
  output logic [23:0]  gamma
);

  // Configuration addresses 0 to 8
  localparam int ADDRESSES = 9;

  // -------------------------------------------------------------------
  // Input decode
  // -------------------------------------------------------------------

  logic       in_last;
  logic [1:0] in_part;
  logic [1:0] in_kind;
  logic       in_config;

  assign in_last   = in_side[4];
  assign in_part   = in_side[3:2];
  assign in_kind   = in_side[1:0];
  assign in_config = in_kind == KIND_CONFIG;

  // -------------------------------------------------------------------
  // Main register
  // -------------------------------------------------------------------

  logic         main_valid;
  logic [255:0] main_data;
  logic [1:0]   main_kind;
  logic [1:0]   main_part;
  logic         main_last;
  logic         main_command;
  logic         main_send;
  logic         main_free;
  logic         main_load;
  logic         config_pending;
  logic         release_config;

  assign main_command = main_kind == KIND_CMD;

  // A command would open a new batch, so it waits while a configuration
  // record is pending. Records of open batches still pass, to let those
  // batches finish.
  assign main_send = main_valid
                   & ready_copy[main_part]
                   & ~release_config
                   & ~(config_pending & main_command);

  assign main_free = ~main_valid | main_send;
  assign in_take   = in_valid & main_free;
  assign main_load = in_take & ~in_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= main_load;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= in_data;
      main_kind <= in_kind;
      main_part <= in_part;
      main_last <= in_last;
    end
  end

  // -------------------------------------------------------------------
  // Open batches
  // -------------------------------------------------------------------

  logic [5:0] open_count;
  logic       batch_start;

  assign batch_start = main_send & main_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (batch_start & ~batch_done) begin
      open_count <= open_count + 6'd1;
    end else if (batch_done & ~batch_start & (open_count != '0)) begin
      open_count <= open_count - 6'd1;
    end
  end

  // -------------------------------------------------------------------
  // Pending configuration, one entry per address
  // -------------------------------------------------------------------

  // Records wait here until the barrier opens, so any number of them can
  // stand inside an open batch without blocking its remaining records. A
  // later record for the same address replaces an earlier one, which gives
  // the same registers because no batch runs between them. Records for
  // addresses above 8 are dropped, since every unit ignores them.
  logic [ADDRESSES-1:0]        pending_valid;
  logic [ADDRESSES-1:0][191:0] pending_data;
  logic [ADDRESSES-1:0]        config_write;
  logic [ADDRESSES-1:0]        config_sent;
  logic [3:0]                  send_address;

  for (genvar address = 0; address < ADDRESSES; address++) begin : g_pending
    logic         entry_clk;
    logic [191:0] entry_data;

    assign config_write[address] = in_take & in_config & (in_data[255:248] == 8'(address));

    sph_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (config_write[address]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data[191:0];
    end

    assign pending_data[address] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= (pending_valid & ~config_sent) | config_write;
    end
  end

  assign config_pending = |pending_valid;

  // Lowest pending address first
  always_comb begin
    send_address = 4'd0;
    for (int address = ADDRESSES - 1; address >= 0; address--) begin
      if (pending_valid[address]) begin
        send_address = 4'(address);
      end
    end
  end

  assign release_config = config_pending
                        & (open_count == '0)
                        & return_idle
                        & (&ready_copy);

  assign config_sent = release_config ? ADDRESSES'(1) << send_address : '0;

  // -------------------------------------------------------------------
  // Station request
  // -------------------------------------------------------------------

  always_comb begin
    out_valid = 4'b0000;
    if (release_config) begin
      out_valid = 4'b1111;
    end else if (main_send) begin
      out_valid[main_part] = 1'b1;
    end
  end

  always_comb begin
    out_data = main_data;
    if (release_config) begin
      out_data          = '0;
      out_data[255:248] = 8'(send_address);
      out_data[191:0]   = pending_data[send_address];
    end
  end

  assign out_kind   = release_config ? KIND_CONFIG : main_kind;
  assign out_last   = ~release_config & main_last;
  assign gamma_load = release_config & (send_address == 4'd8);
  assign gamma      = pending_data[8][23:0];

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

  open_count_no_overflow : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) batch_start |-> open_count != 6'h3f
  );

  batch_end_was_opened : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) batch_done & ~batch_start |-> open_count != '0
  );

  config_after_return_drained : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) release_config |-> return_idle && open_count == '0
  );
`endif

endmodule
