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

  // A variant holds egr_ready low for a while, which obstructs results.
  always @(posedge core_clk)
    egr_ready <= !(hold_len > 0 && cycle >= hold_at && cycle < hold_at + hold_len);

  // -------------------------------------------------------------------
  // Obstruction
  // -------------------------------------------------------------------

  // The bounds hold only for traffic that meets no backpressure. A beat is
  // obstructed when rec_ready of a destination is low during its flight or
  // within READY_LAG cycles before its acceptance (the spine's copy lags the
  // port), or when a configuration record waits behind an open batch. A beat
  // accepted while such a beat is still in flight is obstructed too. A result
  // is obstructed likewise by egr_ready low or by such a result ahead.
  localparam int READY_LAG = 4;

  logic [PARTS-1:0] rec_ready;
  int               outstanding [PARTS];
  longint           last_not_ready [PARTS] = '{default: -100};

  assign rec_ready[0] = dut.u_part_sw.rec_ready;
  assign rec_ready[1] = dut.u_part_nw.rec_ready;
  assign rec_ready[2] = dut.u_part_se.rec_ready;
  assign rec_ready[3] = dut.u_part_ne.rec_ready;

  // -------------------------------------------------------------------
  // Ingress latency
  // -------------------------------------------------------------------

  longint           beat_accepted [MAX_BEATS];
  longint           beat_delivered [MAX_BEATS][PARTS];
  logic [PARTS-1:0] beat_parts [MAX_BEATS];
  bit               beat_obstructed [MAX_BEATS];
  int               in_flight [PARTS][$];
  int               accepted = 0;
  int               errors = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        if (rec_ready[part] !== 1'b1) begin
          last_not_ready[part] = cycle;
          foreach (in_flight[part][position])
            beat_obstructed[in_flight[part][position]] = 1;
        end
        if (outstanding[part] != 0)
          for (int other = 0; other < PARTS; other++)
            foreach (in_flight[other][position])
              if (beats[in_flight[other][position]][257:256] == 2'd2)
                beat_obstructed[in_flight[other][position]] = 1;
      end
    end

    if (core_rst_n && ing_valid && ing_ready) begin
      int index;
      index = accepted;
      accepted++;
      beat_accepted[index] = cycle;
      for (int part = 0; part < PARTS; part++) begin
        beat_delivered[index][part] = -1;
        beat_parts[index][part] = ing_side[1:0] == 2'd2 || ing_side[3:2] == part[1:0];
        if (beat_parts[index][part]) begin
          in_flight[part].push_back(index);
          if (cycle - last_not_ready[part] <= READY_LAG)
            beat_obstructed[index] = 1;
          if (ing_side[1:0] == 2'd2 && outstanding[part] != 0)
            beat_obstructed[index] = 1;
        end
      end
      if (ing_side[1:0] == 2'd3)
        outstanding[ing_side[3:2]]++;
    end

    for (int part = 0; part < PARTS; part++) begin
      if (core_rst_n && rec_valid[part] === 1'b1) begin
        if (in_flight[part].size() == 0) begin
          $display("LATENCY ERROR cycle %0d: partition %0d received a beat that the ingress never took", cycle, part);
          errors++;
        end else begin
          // Records of an open batch may pass a configuration record that the
          // barrier holds, so only configuration beats are skipped in the match.
          int position;
          int index;
          position = 0;
          while (position < in_flight[part].size() - 1
                 && beats[in_flight[part][position]][257:256] == 2'd2
                 && (beats[in_flight[part][position]][257:256] !== rec_kind[part]
                     || beats[in_flight[part][position]][255:0] !== rec_data[part]))
            position++;
          index = in_flight[part][position];
          in_flight[part].delete(position);
          beat_delivered[index][part] = cycle;
          if (beats[index][257:256] !== rec_kind[part] || beats[index][255:0] !== rec_data[part]) begin
            $display("LATENCY ERROR cycle %0d: partition %0d received a beat out of order", cycle, part);
            errors++;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Egress latency
  // -------------------------------------------------------------------

  longint      result_released [MAX_RESULTS];
  longint      result_left [MAX_RESULTS];
  int          result_part [MAX_RESULTS];
  logic [15:0] result_header [MAX_RESULTS];
  bit          result_obstructed [MAX_RESULTS];
  int          returning [PARTS][$];
  int          released = 0;
  int          received = 0;
  int          stalled = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && !egr_ready) begin
      stalled++;
      for (int part = 0; part < PARTS; part++)
        foreach (returning[part][position])
          result_obstructed[returning[part][position]] = 1;
    end

    for (int part = 0; part < PARTS; part++) begin
      if (core_rst_n && res_valid[part] === 1'b1 && released < MAX_RESULTS) begin
        result_released[released] = cycle;
        result_left[released]     = -1;
        result_part[released]     = part;
        result_header[released]   = res_data[part][191:176];
        returning[part].push_back(released);
        released++;
      end
    end

    if (core_rst_n && egr_valid && egr_ready && egr_side[0]) begin
      int part;
      part = int'(egr_side[3:2]);
      // Header bit 190 (batch end) is bit 62 of the second beat.
      if (egr_data[62] && outstanding[part] > 0)
        outstanding[part]--;
      if (returning[part].size() == 0) begin
        $display("LATENCY ERROR cycle %0d: egress result of partition %0d that the partition never released", cycle, part);
        errors++;
      end else begin
        int index;
        index = returning[part].pop_front();
        result_left[index] = cycle;
        // Bit 180 is the spine's zero-density flag, set after release.
        if (egr_data[63:53] !== result_header[index][15:5]) begin
          $display("LATENCY ERROR cycle %0d: partition %0d result header %h at egress, %h at release",
                   cycle, part, egr_data[63:48], result_header[index]);
          errors++;
        end
        received++;
      end
    end
  end

  // -------------------------------------------------------------------
  // Summary
  // -------------------------------------------------------------------

  string names [PARTS] = '{"sw", "nw", "se", "ne"};

  task automatic summarize();
    longint horizon;
    int     seen [PARTS];
    int     blocked [PARTS];
    int     least [PARTS];
    int     most [PARTS];

    // Ingress, in acceptance order
    horizon = -1;
    for (int part = 0; part < PARTS; part++) begin
      seen[part] = 0;
      blocked[part] = 0;
      least[part] = 0;
      most[part] = 0;
    end
    for (int index = 0; index < accepted; index++) begin
      longint last;
      last = beat_accepted[index];
      for (int part = 0; part < PARTS; part++)
        if (beat_parts[index][part] && beat_delivered[index][part] > last)
          last = beat_delivered[index][part];
      if (beat_obstructed[index] && last > horizon)
        horizon = last;
      else if (beat_accepted[index] < horizon)
        beat_obstructed[index] = 1;
      for (int part = 0; part < PARTS; part++) begin
        if (!beat_parts[index][part] || beat_delivered[index][part] < 0)
          continue;
        if (beat_obstructed[index]) begin
          blocked[part]++;
        end else begin
          int latency;
          latency = int'(beat_delivered[index][part] - beat_accepted[index]);
          if (seen[part] == 0 || latency < least[part])
            least[part] = latency;
          if (latency > most[part])
            most[part] = latency;
          seen[part]++;
        end
      end
    end
    for (int part = 0; part < PARTS; part++)
      $display("LATENCY ingress part=%s beats=%0d min=%0d max=%0d obstructed=%0d",
               names[part], seen[part], least[part], most[part], blocked[part]);

    // Egress, in release order
    horizon = -1;
    for (int part = 0; part < PARTS; part++) begin
      seen[part] = 0;
      blocked[part] = 0;
      least[part] = 0;
      most[part] = 0;
    end
    for (int index = 0; index < released; index++) begin
      int part;
      part = result_part[index];
      if (result_left[index] < 0)
        continue;
      if (result_obstructed[index] && result_left[index] > horizon)
        horizon = result_left[index];
      else if (result_released[index] < horizon)
        result_obstructed[index] = 1;
      if (result_obstructed[index]) begin
        blocked[part]++;
      end else begin
        int latency;
        latency = int'(result_left[index] - result_released[index]);
        if (seen[part] == 0 || latency < least[part])
          least[part] = latency;
        if (latency > most[part])
          most[part] = latency;
        seen[part]++;
      end
    end
    for (int part = 0; part < PARTS; part++)
      $display("LATENCY egress part=%s results=%0d min=%0d max=%0d obstructed=%0d",
               names[part], seen[part], least[part], most[part], blocked[part]);

    for (int part = 0; part < PARTS; part++)
      if (in_flight[part].size() != 0) begin
        $display("LATENCY ERROR partition %0d never received %0d beats", part, in_flight[part].size());
        errors++;
      end
  endtask

  always @(posedge core_clk) begin
    if (received >= result_count || cycle >= max_cycles) begin
      summarize();
      $display("LATENCY end cycles=%0d sent=%0d of %0d results=%0d of %0d stalled=%0d errors=%0d",
               cycle, sent, beat_count, received, result_count, stalled, errors);
      $finish;
    end
  end

endmodule
