// =====================================================================
// sph_fill.sv
// Batch fill from the input buffer
// =====================================================================

module sph_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Input buffer head
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [1:0]   head_kind,
  input  logic         head_last,
  output logic         pop,

  // Configuration write
  output logic         config_write,

  // Memory writes
  output logic         bank_write,
  output logic         bank_write_slot,
  output logic [7:0]   bank_write_addr,
  input  logic         bank_write_done,
  output logic         store_write,
  output logic [5:0]   store_write_addr,
  input  logic         store_write_done,
  output logic [255:0] write_data,

  // Batch slots
  input  logic [1:0]   slot_free,
  output logic [1:0]   slot_loaded,
  output logic [1:0]   slot_pass,
  output logic [5:0]   slot_icount [2],
  output logic [8:0]   slot_jcount [2]
);

  import sph_pkg::*;

  logic [1:0] occupied;
  logic       fill_slot;
  logic       batch_open;
  logic [5:0] i_written;
  logic [8:0] j_written;

  // =================================================================
  // Write register
  // =================================================================

  logic       write_valid;
  logic       write_to_bank;
  logic       write_slot;
  logic [7:0] write_addr;
  logic       write_last;
  logic       write_done;
  logic       write_free;

  assign write_done = write_to_bank ? bank_write_done : store_write_done;
  assign write_free = !write_valid || write_done;

  // =================================================================
  // Head decode
  // =================================================================

  logic take_config;
  logic take_command;
  logic take_record;

  assign take_config  = head_valid && head_kind == KIND_CONFIG;
  assign take_command = head_valid && head_kind == KIND_CMD && !occupied[fill_slot];
  assign take_record  = head_valid && (head_kind == KIND_I || head_kind == KIND_J) && write_free;

  assign pop          = take_config || take_command || take_record;
  assign config_write = take_config;

  logic data_gclk;

  sph_clock_gate u_gate_write (
    .clk     (clk),
    .en      (take_record || rst),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    write_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (take_record) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_to_bank <= 1'b0;
      write_slot    <= 1'b0;
      write_addr    <= '0;
      write_last    <= 1'b0;
    end else if (take_record) begin
      write_to_bank <= (head_kind == KIND_J);
      write_slot    <= fill_slot;
      write_addr    <= (head_kind == KIND_J) ? j_written[7:0] : {3'b0, i_written[4:0]};
      write_last    <= (head_kind == KIND_J) && head_last;
    end
  end

  assign bank_write       = write_valid && write_to_bank;
  assign bank_write_slot  = write_slot;
  assign bank_write_addr  = write_addr;
  assign store_write      = write_valid && !write_to_bank;
  assign store_write_addr = {write_slot, write_addr[4:0]};

  // =================================================================
  // Batch slots
  // =================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied    <= 2'b00;
      slot_loaded <= 2'b00;
      fill_slot   <= 1'b0;
      batch_open  <= 1'b0;
      i_written   <= '0;
      j_written   <= '0;
    end else begin
      if (take_command) begin
        occupied[fill_slot] <= 1'b1;
        batch_open <= 1'b1;
        i_written  <= '0;
        j_written  <= '0;
      end

      if (take_record && head_kind == KIND_I)
        i_written <= i_written + 1'b1;

      if (take_record && head_kind == KIND_J) begin
        j_written <= j_written + 1'b1;
        if (head_last) begin
          batch_open <= 1'b0;
          fill_slot  <= !fill_slot;
        end
      end

      if (write_valid && write_done && write_last)
        slot_loaded[write_slot] <= 1'b1;

      for (int s = 0; s < 2; s++) begin
        if (slot_free[s]) begin
          occupied[s]    <= 1'b0;
          slot_loaded[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pass   <= 2'b00;
      slot_icount <= '{default: '0};
      slot_jcount <= '{default: '0};
    end else if (take_command) begin
      slot_pass[fill_slot]   <= head_data[0];
      slot_icount[fill_slot] <= head_data[13:8];
      slot_jcount[fill_slot] <= head_data[24:16];
    end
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
      assert (!(take_config && (occupied != 2'b00)))
        else $error("configuration record while a batch is held");
      assert (!(take_command && batch_open))
        else $error("command record inside an open batch");
      assert (!(take_command && (head_data[13:8] == '0 || head_data[13:8] > 6'd32 ||
                                 head_data[24:16] == '0 || head_data[24:16] > 9'd256)))
        else $error("command with an i count outside 1 to 32 or a j count outside 1 to 256");
      assert (!(take_record && !batch_open))
        else $error("particle record outside a batch");
      assert (!(take_record && head_kind == KIND_I &&
                i_written == slot_icount[fill_slot]))
        else $error("more i records than the command gives");
      assert (!(take_record && head_kind == KIND_J &&
                head_last != (j_written + 1'b1 == slot_jcount[fill_slot])))
        else $error("last mark does not match the j count");
    end
  end
`endif

endmodule
