// =====================================================================
// sph_arbiter.sv
// Result grant arbiter with egress reservation
// =====================================================================

module sph_arbiter #(
  parameter int ROOM = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   req,
  output logic [3:0]   grant,
  input  logic         south_valid,
  input  logic         south_east,
  input  logic [143:0] south_data,
  input  logic         north_valid,
  input  logic         north_east,
  input  logic [143:0] north_data,
  output logic         result_valid,
  output logic [1:0]   result_part,
  output logic [143:0] result_data,
  input  logic         egress_pop,
  output logic         return_idle
);

  // Grant to arrival at the return stations: grant register, return station,
  // partition grant input, partition result output, return station.
  localparam int ARRIVAL = 5;

  localparam int COUNT_BITS = $clog2(ROOM + 1);

  // -------------------------------------------------------------------
  // Grants in flight
  // -------------------------------------------------------------------

  logic [ARRIVAL-1:0]       expect_valid;
  logic [ARRIVAL-1:0][1:0]  expect_part;
  logic [3:0]               in_flight;
  logic                     grant_issue;
  logic [1:0]               grant_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= '0;
    end else begin
      expect_valid <= {expect_valid[ARRIVAL-2:0], grant_issue};
    end
  end

  always_ff @(posedge clk) begin
    expect_part <= {expect_part[ARRIVAL-2:0], grant_part};
  end

  // A partition's request copy is stale until its last grant has passed the
  // partition, so the partition is skipped while that grant is in flight.
  always_comb begin
    in_flight = 4'b0000;
    for (int stage = 0; stage < ARRIVAL - 1; stage++) begin
      if (expect_valid[stage]) begin
        in_flight[expect_part[stage]] = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------
  // Egress reservation
  // -------------------------------------------------------------------

  logic [COUNT_BITS-1:0] reserved;
  logic                  arrival_valid;
  logic [1:0]            arrival_part;
  logic                  arrival_missed;

  assign arrival_valid  = south_valid | north_valid;
  assign arrival_part   = north_valid ? {north_east, 1'b1} : {south_east, 1'b0};
  assign arrival_missed = expect_valid[ARRIVAL-1] & ~arrival_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved
                + COUNT_BITS'(grant_issue)
                - COUNT_BITS'(egress_pop)
                - COUNT_BITS'(arrival_missed);
    end
  end

  assign return_idle = reserved == '0;

  // -------------------------------------------------------------------
  // Round-robin choice
  // -------------------------------------------------------------------

  logic [1:0] last_part;
  logic [3:0] eligible;
  logic       grant_open;
  logic [1:0] candidate;

  assign eligible   = req & ~in_flight;
  assign grant_open = ~expect_valid[0] & (reserved < COUNT_BITS'(ROOM));

  always_comb begin
    grant_issue = 1'b0;
    grant_part  = last_part;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last_part + 2'(offset);
      if (grant_open & eligible[candidate]) begin
        grant_issue = 1'b1;
        grant_part  = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_part <= 2'd3;
    end else if (grant_issue) begin
      last_part <= grant_part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 4'b0000;
    end else begin
      grant <= grant_issue ? 4'b0001 << grant_part : 4'b0000;
    end
  end

  // -------------------------------------------------------------------
  // Result register
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      result_part <= arrival_part;
      result_data <= north_valid ? north_data : south_data;
    end
  end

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

  one_arrival_per_cycle : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(south_valid && north_valid)
  );

  arrival_when_expected : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      arrival_valid |-> expect_valid[ARRIVAL-1] && arrival_part == expect_part[ARRIVAL-1]
  );

  grants_two_cycles_apart : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) grant_issue |-> !expect_valid[0]
  );

  reservation_in_range : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) reserved <= COUNT_BITS'(ROOM)
  );

  pop_was_reserved : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) egress_pop |-> reserved != '0
  );
`endif

endmodule
