// =====================================================================
// sph_spine.sv
// Spine: record routing, result return, egress
// =====================================================================

module sph_spine (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [255:0]          ing_data,
  input  logic [4:0]            ing_side,
  input  logic                  ing_valid,
  output logic                  ing_ready,
  output logic [127:0]          egr_data,
  output logic [3:0]            egr_side,
  output logic                  egr_valid,
  input  logic                  egr_ready,
  output logic [3:0]            part_rst_n,
  output logic [1:0][255:0]     pair_rec_data,
  output logic [1:0][1:0]       pair_rec_kind,
  output logic [1:0]            pair_rec_last,
  output logic [3:0]            part_rec_valid,
  input  logic [3:0]            part_rec_ready,
  input  logic [3:0][191:0]     part_res_data,
  input  logic [3:0]            part_res_valid,
  input  logic [3:0]            part_res_req,
  output logic [3:0]            part_res_grant
);

  // Partition p sits in pair p[0] (0 south, 1 north) on side p[1] (0 west,
  // 1 east): sw 0, nw 1, se 2, ne 3.

  localparam int EGRESS_DEPTH = 4;

  // -------------------------------------------------------------------
  // Reset pipeline
  // -------------------------------------------------------------------

  logic rst_pin_n;
  logic part_rst_seen_n;
  logic rst_next_n;
  logic rst_n;
  logic port_rst_n;

  always_ff @(posedge core_clk) begin
    rst_pin_n <= core_rst_n;
  end

  // Mirrors the partitions' own reset register, one stage behind the
  // station copies.
  always_ff @(posedge core_clk) begin
    part_rst_seen_n <= &part_rst_n;
  end

  // The spine's reset covers every cycle in which a partition is entering or
  // leaving reset, whatever the width of the pulse at the pin.
  assign rst_next_n = rst_pin_n & (&part_rst_n) & part_rst_seen_n;

  always_ff @(posedge core_clk) begin
    rst_n <= rst_next_n;
  end

  // ing_ready and egr_valid fall in the cycle after the pin does, ahead of
  // the logic behind them, and rise with that logic.
  assign port_rst_n = core_rst_n & rst_next_n;

  // -------------------------------------------------------------------
  // Ingress capture
  // -------------------------------------------------------------------

  logic         capture_valid;
  logic [255:0] capture_data;
  logic [4:0]   capture_side;
  logic         capture_take;

  sph_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .ing_data   (ing_data),
    .ing_side   (ing_side),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .out_valid  (capture_valid),
    .out_data   (capture_data),
    .out_side   (capture_side),
    .out_take   (capture_take)
  );

  // -------------------------------------------------------------------
  // Parse and barrier
  // -------------------------------------------------------------------

  logic [3:0]   ready_copy;
  logic         return_idle;
  logic         arbiter_idle;
  logic         batch_done;
  logic [3:0]   send_valid;
  logic [255:0] send_data;
  logic [1:0]   send_kind;
  logic         send_last;
  logic         gamma_load;
  logic [23:0]  gamma;

  assign return_idle = arbiter_idle & ~egr_valid;

  sph_parse u_parse (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (capture_valid),
    .in_data     (capture_data),
    .in_side     (capture_side),
    .in_take     (capture_take),
    .ready_copy  (ready_copy),
    .return_idle (return_idle),
    .batch_done  (batch_done),
    .out_valid   (send_valid),
    .out_data    (send_data),
    .out_kind    (send_kind),
    .out_last    (send_last),
    .gamma_load  (gamma_load),
    .gamma       (gamma)
  );

  // -------------------------------------------------------------------
  // Record stations
  // -------------------------------------------------------------------

  for (genvar pair = 0; pair < 2; pair++) begin : g_station
    logic [1:0] station_ready_copy;
    logic [1:0] station_rst_n;
    logic [1:0] station_rec_valid;

    sph_station u_station (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .rst_pin_n  (rst_pin_n),
      .in_valid   ({send_valid[pair+2], send_valid[pair]}),
      .in_data    (send_data),
      .in_kind    (send_kind),
      .in_last    (send_last),
      .ready_copy (station_ready_copy),
      .part_rst_n (station_rst_n),
      .rec_data   (pair_rec_data[pair]),
      .rec_kind   (pair_rec_kind[pair]),
      .rec_last   (pair_rec_last[pair]),
      .rec_valid  (station_rec_valid),
      .rec_ready  ({part_rec_ready[pair+2], part_rec_ready[pair]})
    );

    assign ready_copy[pair]       = station_ready_copy[0];
    assign ready_copy[pair+2]     = station_ready_copy[1];
    assign part_rst_n[pair]       = station_rst_n[0];
    assign part_rst_n[pair+2]     = station_rst_n[1];
    assign part_rec_valid[pair]   = station_rec_valid[0];
    assign part_rec_valid[pair+2] = station_rec_valid[1];
  end

  // -------------------------------------------------------------------
  // Return stations
  // -------------------------------------------------------------------

  logic [3:0]         grant;
  logic [3:0]         req_copy;
  logic [1:0]         arrival_valid;
  logic [1:0]         arrival_east;
  logic [1:0][143:0]  arrival_data;

  // The south pair's station sits beside the arbiter and matches the north
  // pair's trunk station, so both pairs see the same grant-to-result latency.
  for (genvar pair = 0; pair < 2; pair++) begin : g_return
    logic [1:0] station_req_copy;
    logic [1:0] station_grant;

    sph_return u_return (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .grant_in      ({grant[pair+2], grant[pair]}),
      .req_copy      (station_req_copy),
      .result_valid  (arrival_valid[pair]),
      .result_east   (arrival_east[pair]),
      .result_data   (arrival_data[pair]),
      .res_grant     (station_grant),
      .res_req       ({part_res_req[pair+2], part_res_req[pair]}),
      .res_valid     ({part_res_valid[pair+2], part_res_valid[pair]}),
      .res_data_west (part_res_data[pair]),
      .res_data_east (part_res_data[pair+2])
    );

    assign req_copy[pair]         = station_req_copy[0];
    assign req_copy[pair+2]       = station_req_copy[1];
    assign part_res_grant[pair]   = station_grant[0];
    assign part_res_grant[pair+2] = station_grant[1];
  end

  // -------------------------------------------------------------------
  // Arbiter
  // -------------------------------------------------------------------

  logic         result_valid;
  logic [1:0]   result_part;
  logic [143:0] result_data;
  logic         egress_pop;

  sph_arbiter #(.ROOM(EGRESS_DEPTH)) u_arbiter (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .req          (req_copy),
    .grant        (grant),
    .south_valid  (arrival_valid[0]),
    .south_east   (arrival_east[0]),
    .south_data   (arrival_data[0]),
    .north_valid  (arrival_valid[1]),
    .north_east   (arrival_east[1]),
    .north_data   (arrival_data[1]),
    .result_valid (result_valid),
    .result_part  (result_part),
    .result_data  (result_data),
    .egress_pop   (egress_pop),
    .return_idle  (arbiter_idle)
  );

  // -------------------------------------------------------------------
  // Equation of state
  // -------------------------------------------------------------------

  logic         state_valid;
  logic [1:0]   state_part;
  logic [191:0] state_data;

  sph_eos u_eos (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .gamma_load (gamma_load),
    .gamma      (gamma),
    .in_valid   (result_valid),
    .in_part    (result_part),
    .in_data    (result_data),
    .out_valid  (state_valid),
    .out_part   (state_part),
    .out_data   (state_data)
  );

  // -------------------------------------------------------------------
  // Egress
  // -------------------------------------------------------------------

  sph_egress #(.DEPTH(EGRESS_DEPTH)) u_egress (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (state_valid),
    .in_part    (state_part),
    .in_data    (state_data),
    .egr_data   (egr_data),
    .egr_side   (egr_side),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .pop        (egress_pop),
    .batch_done (batch_done)
  );

endmodule
