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

  localparam logic [7:0] GAMMA_ADDR = 8'd8;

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

  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_load;
  logic         release_config;

  assign main_command = main_kind == KIND_CMD;

  // A command would open a new batch, so it waits behind a held configuration
  // record. Records of open batches still pass, to let those batches finish.
  assign main_send = main_valid
                   & ready_copy[main_part]
                   & ~release_config
                   & ~(hold_valid & main_command);

  assign main_free = ~main_valid | main_send;
  assign in_take   = in_valid & main_free & (~in_config | ~hold_valid);
  assign main_load = in_take & ~in_config;
  assign hold_load = in_take & in_config;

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
  // Held configuration record
  // -------------------------------------------------------------------

  logic hold_clk;

  assign release_config = hold_valid
                        & (open_count == '0)
                        & return_idle
                        & (&ready_copy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (release_config) begin
      hold_valid <= 1'b0;
    end
  end

  sph_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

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

  assign out_data   = release_config ? hold_data : main_data;
  assign out_kind   = release_config ? KIND_CONFIG : main_kind;
  assign out_last   = ~release_config & main_last;
  assign gamma_load = release_config & (hold_data[255:248] == GAMMA_ADDR);
  assign gamma      = hold_data[23:0];

`ifndef SYNTHESIS
  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  open_count_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) batch_start |-> open_count != 6'h3f
  );

  batch_end_was_opened : assert property (
    @(posedge clk) disable iff (!rst_n) batch_done & ~batch_start |-> open_count != '0
  );

  config_after_return_drained : assert property (
    @(posedge clk) disable iff (!rst_n) release_config |-> return_idle && open_count == '0
  );
`endif

endmodule
