// =====================================================================
// sph_part.sv
// Behavioural partition stub for the spine testbench
// =====================================================================

module sph_part
  import spine_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] rec_data,
  input  logic [1:0]   rec_kind,
  input  logic         rec_last,
  input  logic         rec_valid,
  output logic         rec_ready,
  output logic [191:0] res_data,
  output logic         res_valid,
  output logic         res_req,
  input  logic         res_grant,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int INPUT_DEPTH  = 8;
  localparam int INPUT_ROOM   = 4;
  localparam int RESULT_DEPTH = 8;

  typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic [255:0] data;
  } record_t;

  typedef struct {
    longint       due;
    logic [191:0] data;
  } pending_t;

  int index;

  initial begin
    index = part_index($sformatf("%m"));
  end

  assign scan_out = 2'b00;

  // -------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------

  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic [1:0]   in_kind;
  logic         in_last;
  logic         grant;

  always_ff @(posedge core_clk) begin
    rst_n    <= core_rst_n;
    in_valid <= rec_valid & rst_n;
    in_data  <= rec_data;
    in_kind  <= rec_kind;
    in_last  <= rec_last;
    grant    <= res_grant & rst_n;
  end

  // -------------------------------------------------------------------
  // Behaviour
  // -------------------------------------------------------------------

  record_t        input_buffer [$];
  logic [191:0]   result_buffer [$];
  pending_t       pending [$];
  logic [255:0]   i_records [$];
  longint         now;
  bit             in_batch;
  bit             pass;
  int             i_count;
  int             j_count;
  int             j_seen;
  int             batch_number;
  bit             request_late;

  function automatic void fail(string message);
    $display("ERROR stub %0d cycle %0d: %s (in batch %0d, i %0d of %0d, j %0d of %0d)", index, now, message, in_batch, i_records.size(), i_count, j_seen, j_count);
    stub_errors++;
  endfunction

  task automatic finish_batch();
    int order [$];
    for (int k = 0; k < i_count; k++) begin
      order.push_back(k);
    end
    if (batch_number % 2 == 1) begin
      order.reverse();
    end
    for (int n = 0; n < i_count; n++) begin
      int            k;
      logic [191:0]  result;
      logic [255:0]  record;
      pending_t      entry;
      k      = order[n];
      record = i_records[k];
      result = '0;
      if (pass) begin
        result[127:0] = record[127:0];
      end else begin
        result[31:0]  = record[31:0];
        result[63:32] = record[63:32];
        result[87:64] = record[215:192];
        result[111:88] = record[239:216];
      end
      result[191]     = pass;
      result[190]     = n == i_count - 1;
      result[189:185] = 5'(k);
      result[183:181] = 3'(k % 5);
      entry.due  = now + longint'(result_delay[index]) + longint'(n);
      entry.data = result;
      pending.push_back(entry);
    end
    batch_number++;
    in_batch = 0;
  endtask

  task automatic take(record_t record);
    case (record.kind)
      2'd3: begin
        if (in_batch) begin
          fail("command inside an open batch");
        end
        in_batch = 1;
        pass     = record.data[0];
        i_count  = int'(record.data[13:8]);
        j_count  = int'(record.data[24:16]);
        j_seen   = 0;
        i_records.delete();
      end
      2'd1: begin
        if (!in_batch || j_seen != 0 || i_records.size() >= i_count) begin
          fail("unexpected i record");
        end
        i_records.push_back(record.data);
      end
      2'd0: begin
        if (!in_batch || i_records.size() != i_count) begin
          fail("unexpected j record");
        end
        j_seen++;
        if (record.last != (j_seen == j_count)) begin
          fail("last flag does not match the j count");
        end
        if (record.last) begin
          finish_batch();
        end
      end
      default: begin
      end
    endcase
  endtask

  // The draw has a block of its own, because the simulator may split a
  // block per variable and repeat a draw in each part.
  logic [31:0] drain_draw;

  always_ff @(posedge core_clk) begin
    drain_draw <= $urandom;
  end

  always_ff @(posedge core_clk) begin
    now = now + 1;
    if (!rst_n) begin
      input_buffer.delete();
      result_buffer.delete();
      pending.delete();
      i_records.delete();
      in_batch     = 0;
      batch_number = 0;
      res_valid    <= 1'b0;
      request_late = 0;
    end else begin
      // Input buffer
      if (in_valid) begin
        record_t record;
        record.kind = in_kind;
        record.last = in_last;
        record.data = in_data;
        input_buffer.push_back(record);
        if (input_buffer.size() > INPUT_DEPTH) begin
          fail("input buffer overflow");
        end
      end
      if (input_buffer.size() != 0 && !hold_drain[index]
          && (!random_drain[index] || drain_draw[1:0] == 2'd0)) begin
        record_t head;
        head = input_buffer.pop_front();
        take(head);
      end

      // Result release
      if (pending.size() != 0 && pending[0].due <= now && result_buffer.size() < RESULT_DEPTH) begin
        pending_t entry;
        entry = pending.pop_front();
        result_buffer.push_back(entry.data);
      end

      // Grant
      res_valid <= 1'b0;
      if (grant) begin
        if (result_buffer.size() != 0) begin
          res_valid <= 1'b1;
          res_data  <= result_buffer.pop_front();
          request_late = late_request[index];
        end else begin
          ignored_grants[index]++;
        end
      end
    end

    // Ready and request take reset from the port, one stage ahead of the rest
    if (!core_rst_n) begin
      rec_ready <= 1'b0;
      res_req   <= 1'b0;
    end else begin
      rec_ready <= !hold_ready[index] && input_buffer.size() <= INPUT_DEPTH - INPUT_ROOM;
      res_req   <= result_buffer.size() != 0 || request_late;
      request_late = 0;
    end
  end


endmodule
