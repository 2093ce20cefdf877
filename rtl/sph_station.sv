// =====================================================================
// sph_station.sv
// Record station for one partition pair
// =====================================================================

module sph_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic [1:0]   in_valid,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_kind,
  input  logic         in_last,
  output logic [1:0]   ready_copy,
  output logic [1:0]   part_rst_n,
  output logic [255:0] rec_data,
  output logic [1:0]   rec_kind,
  output logic         rec_last,
  output logic [1:0]   rec_valid,
  input  logic [1:0]   rec_ready
);

  // -------------------------------------------------------------------
  // Partition reset copies
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    part_rst_n <= {2{rst_pin_n}};
  end

  // -------------------------------------------------------------------
  // Ready copies
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 2'b00;
    end else begin
      ready_copy <= rec_ready;
    end
  end

  // -------------------------------------------------------------------
  // Record push
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 2'b00;
    end else begin
      rec_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|in_valid) begin
      rec_data <= in_data;
      rec_kind <= in_kind;
      rec_last <= in_last;
    end
  end

endmodule
