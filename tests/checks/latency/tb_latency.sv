// =====================================================================
// tb_latency.sv
// Ingress and egress latency probe of sph_top
// =====================================================================

`timescale 1ns/1ps

module tb_latency;

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_RESULTS = 2048;
  localparam int PARTS       = 4;

  // -------------------------------------------------------------------
  // Clock, reset and pins
  // -------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [255:0] ing_data = '0;
  logic [4:0]   ing_side = '0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [127:0] egr_data;
  logic [3:0]   egr_side;
  logic         egr_valid;
  logic         egr_ready = 1'b1;
  logic [7:0]   scan_out;

  always #0.625 core_clk = ~core_clk;

  sph_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_data   (ing_data),
    .ing_side   (ing_side),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .egr_data   (egr_data),
    .egr_side   (egr_side),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------
  // Partition ports, probed in place
  // -------------------------------------------------------------------

  logic [PARTS-1:0]        rec_valid;
  logic [PARTS-1:0][1:0]   rec_kind;
  logic [PARTS-1:0][255:0] rec_data;
  logic [PARTS-1:0]        res_valid;
  logic [PARTS-1:0][191:0] res_data;

  assign rec_valid[0] = dut.u_part_sw.rec_valid;
  assign rec_valid[1] = dut.u_part_nw.rec_valid;
  assign rec_valid[2] = dut.u_part_se.rec_valid;
  assign rec_valid[3] = dut.u_part_ne.rec_valid;
  assign rec_kind[0]  = dut.u_part_sw.rec_kind;
  assign rec_kind[1]  = dut.u_part_nw.rec_kind;
  assign rec_kind[2]  = dut.u_part_se.rec_kind;
  assign rec_kind[3]  = dut.u_part_ne.rec_kind;
  assign rec_data[0]  = dut.u_part_sw.rec_data;
  assign rec_data[1]  = dut.u_part_nw.rec_data;
  assign rec_data[2]  = dut.u_part_se.rec_data;
  assign rec_data[3]  = dut.u_part_ne.rec_data;
  assign res_valid[0] = dut.u_part_sw.res_valid;
  assign res_valid[1] = dut.u_part_nw.res_valid;
  assign res_valid[2] = dut.u_part_se.res_valid;
  assign res_valid[3] = dut.u_part_ne.res_valid;
  assign res_data[0]  = dut.u_part_sw.res_data;
  assign res_data[1]  = dut.u_part_nw.res_data;
  assign res_data[2]  = dut.u_part_se.res_data;
  assign res_data[3]  = dut.u_part_ne.res_data;

  // -------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------

  logic [263:0] beats [MAX_BEATS];
  logic [199:0] expected [MAX_RESULTS];
  int           beat_count;
  int           result_count;
  string        case_folder;
  int           hold_at;
  int           hold_len;
  int           max_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("LATENCY ERROR no +case=FOLDER");
      $finish;
    end
    if (!$value$plusargs("egr_hold_at=%d", hold_at))
      hold_at = 0;
    if (!$value$plusargs("egr_hold_len=%d", hold_len))
      hold_len = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 200000;

    for (int index = 0; index < MAX_BEATS; index++)
      beats[index] = {264{1'b1}};
    for (int index = 0; index < MAX_RESULTS; index++)
      expected[index] = {200{1'b1}};
    $readmemh({case_folder, "/ingress.hex"}, beats);
    $readmemh({case_folder, "/expected.hex"}, expected);

    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count] !== {264{1'b1}})
      beat_count++;
    result_count = 0;
    while (result_count < MAX_RESULTS && expected[result_count] !== {200{1'b1}})
      result_count++;
    if (beat_count == 0 || result_count == 0) begin
      $display("LATENCY ERROR empty case %s (%0d beats, %0d results)", case_folder, beat_count, result_count);
      $finish;
    end
  end

  // -------------------------------------------------------------------
  // Cycle count and reset
  // -------------------------------------------------------------------

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == 16)
      core_rst_n <= 1'b1;
  end

  // -------------------------------------------------------------------
  // Ingress driver
  // -------------------------------------------------------------------

  int sent = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && ing_valid && ing_ready)
      sent = sent + 1;
    if (core_rst_n && sent < beat_count) begin
      ing_valid <= 1'b1;
      ing_side  <= beats[sent][260:256];
      ing_data  <= beats[sent][255:0];
    end else begin
      ing_valid <= 1'b0;
    end
  end

  // Hold egr_ready low only in the variant that must fail.
  always @(posedge core_clk)
    egr_ready <= !(hold_len > 0 && cycle >= hold_at && cycle < hold_at + hold_len);

  // -------------------------------------------------------------------
  // Ingress latency
  // -------------------------------------------------------------------

  typedef struct {
    longint       accepted;
    logic [1:0]   kind;
    logic [255:0] data;
  } beat_t;

  beat_t  in_flight [PARTS][$];
  int     ingress_min [PARTS] = '{default: 1 << 30};
  int     ingress_max [PARTS];
  int     ingress_seen [PARTS];
  int     errors = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && ing_valid && ing_ready) begin
      beat_t beat;
      beat.accepted = cycle;
      beat.kind     = ing_side[1:0];
      beat.data     = ing_data;
      for (int part = 0; part < PARTS; part++)
        if (ing_side[1:0] == 2'd2 || ing_side[3:2] == part[1:0])
          in_flight[part].push_back(beat);
    end

    for (int part = 0; part < PARTS; part++) begin
      if (core_rst_n && rec_valid[part] === 1'b1) begin
        if (in_flight[part].size() == 0) begin
          $display("LATENCY ERROR cycle %0d: partition %0d received a beat that the ingress never took", cycle, part);
          errors++;
        end else begin
          beat_t beat;
          int    latency;
          beat = in_flight[part].pop_front();
          latency = int'(cycle - beat.accepted);
          if (beat.kind !== rec_kind[part] || beat.data !== rec_data[part]) begin
            $display("LATENCY ERROR cycle %0d: partition %0d received a beat out of order", cycle, part);
            errors++;
          end
          if (latency < ingress_min[part])
            ingress_min[part] = latency;
          if (latency > ingress_max[part])
            ingress_max[part] = latency;
          ingress_seen[part]++;
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Egress latency
  // -------------------------------------------------------------------

  typedef struct {
    longint      released;
    logic [15:0] header;
  } result_t;

  result_t returning [PARTS][$];
  int      egress_min [PARTS] = '{default: 1 << 30};
  int      egress_max [PARTS];
  int      egress_seen [PARTS];
  int      received = 0;
  int      stalled = 0;

  always @(posedge core_clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (core_rst_n && res_valid[part] === 1'b1) begin
        result_t result;
        result.released = cycle;
        result.header   = res_data[part][191:176];
        returning[part].push_back(result);
      end
    end

    if (core_rst_n && !egr_ready)
      stalled++;

    if (core_rst_n && egr_valid && egr_ready && egr_side[0]) begin
      int part;
      part = int'(egr_side[3:2]);
      if (returning[part].size() == 0) begin
        $display("LATENCY ERROR cycle %0d: egress result of partition %0d that the partition never released", cycle, part);
        errors++;
      end else begin
        result_t result;
        int      latency;
        result = returning[part].pop_front();
        latency = int'(cycle - result.released);
        // Bit 180 is the spine's zero-density flag, set after release.
        if (egr_data[63:53] !== result.header[15:5]) begin
          $display("LATENCY ERROR cycle %0d: partition %0d result header %h at egress, %h at release", cycle, part, egr_data[63:48], result.header);
          errors++;
        end
        if (latency < egress_min[part])
          egress_min[part] = latency;
        if (latency > egress_max[part])
          egress_max[part] = latency;
        egress_seen[part]++;
        received++;
      end
    end
  end

  // -------------------------------------------------------------------
  // Summary
  // -------------------------------------------------------------------

  string names [PARTS] = '{"sw", "nw", "se", "ne"};

  always @(posedge core_clk) begin
    if (received >= result_count || cycle >= max_cycles) begin
      for (int part = 0; part < PARTS; part++)
        $display("LATENCY ingress part=%s beats=%0d min=%0d max=%0d", names[part], ingress_seen[part],
                 ingress_min[part], ingress_max[part]);
      for (int part = 0; part < PARTS; part++)
        $display("LATENCY egress part=%s results=%0d min=%0d max=%0d", names[part], egress_seen[part],
                 egress_min[part], egress_max[part]);
      for (int part = 0; part < PARTS; part++)
        if (in_flight[part].size() != 0) begin
          $display("LATENCY ERROR partition %0d never received %0d beats", part, in_flight[part].size());
          errors++;
        end
      $display("LATENCY end cycles=%0d sent=%0d of %0d results=%0d of %0d stalled=%0d errors=%0d",
               cycle, sent, beat_count, received, result_count, stalled, errors);
      $finish;
    end
  end

endmodule
