// =====================================================================
// tb_part.sv
// Partition testbench against model results
// =====================================================================

module tb_part;

  import sph_pkg::*;

  localparam int MAX_RECORDS = 8192;
  localparam int MAX_RESULTS = 1024;
  localparam int MAX_BATCHES = 64;
  localparam int READY_DELAY = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] rec_data = '0;
  logic [1:0]   rec_kind = '0;
  logic         rec_last = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [191:0] res_data;
  logic         res_valid;
  logic         res_req;
  logic         res_grant = 1'b0;
  logic [1:0]   scan_out;

  always #1 clk = !clk;

  sph_part dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .rec_data   (rec_data),
    .rec_kind   (rec_kind),
    .rec_last   (rec_last),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_req    (res_req),
    .res_grant  (res_grant),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // =================================================================
  // Vectors
  // =================================================================

  logic [259:0] stimulus [MAX_RECORDS];
  logic [199:0] expected [MAX_RESULTS];
  int           record_count;
  int           result_count;
  int           batch_count;
  int           batch_size   [MAX_BATCHES];
  int           batch_first  [MAX_BATCHES];
  int           batch_jcount [MAX_BATCHES];
  string        directory;
  int           grant_percent;
  int           gap_percent;
  int           seed;
  int           reset_at;
  int           reset_length;

  task automatic load(input string prefix);
    $readmemh({directory, "/", prefix, "stimulus.hex"}, stimulus);
    $readmemh({directory, "/", prefix, "expected.hex"}, expected);
    record_count = 0;
    while (stimulus[record_count][259:256] != 4'hf)
      record_count++;
    result_count = 0;
    batch_count = 0;
    while (expected[result_count][199:192] != 8'hff) begin
      if (expected[result_count][199:192] >= batch_count) begin
        batch_first[expected[result_count][199:192]] = result_count;
        batch_count = expected[result_count][199:192] + 1;
      end
      result_count++;
    end
    for (int b = 0, r = 0; r < record_count; r++) begin
      if (stimulus[r][257:256] == KIND_CMD) begin
        batch_jcount[b] = stimulus[r][24:16];
        b++;
      end
    end
    for (int b = 0; b < batch_count; b++)
      batch_size[b] = 0;
    for (int r = 0; r < result_count; r++)
      batch_size[expected[r][199:192]]++;
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      directory = ".";
    if (!$value$plusargs("grant=%d", grant_percent))
      grant_percent = 30;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 10;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    if (!$value$plusargs("reset_length=%d", reset_length))
      reset_length = 1;
    void'($urandom(seed));
    load("");
  end

  // =================================================================
  // Record feed
  // =================================================================

  // The spine forwards a beat only while its delayed copy of rec_ready is
  // high, so up to READY_DELAY beats arrive after rec_ready falls.
  logic [READY_DELAY-2:0] ready_pipe = '0;
  int                     next_record = 0;
  int                     batches_sent = 0;
  int                     batches_done = 0;
  int                     cycle = 0;
  bit                     restart = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      ready_pipe <= '0;
    else
      ready_pipe <= {ready_pipe[READY_DELAY-3:0], rec_ready};
  end

  always @(posedge clk) begin
    logic [1:0] kind;
    logic       hold;
    rec_valid <= 1'b0;
    if (restart) begin
      next_record  <= 0;
      batches_sent <= 0;
    end else if (rst_n && next_record < record_count && ready_pipe[READY_DELAY-2] &&
                 ($urandom % 100) >= gap_percent) begin
      kind = stimulus[next_record][257:256];
      // Configuration waits until every batch sent has returned
      hold = (kind == KIND_CONFIG) && (batches_done != batches_sent);
      if (!hold) begin
        rec_valid <= 1'b1;
        rec_kind  <= kind;
        rec_last  <= stimulus[next_record][258];
        rec_data  <= stimulus[next_record][255:0];
        if (kind == KIND_CMD)
          batches_sent <= batches_sent + 1;
        next_record <= next_record + 1;
      end
    end
  end

  // =================================================================
  // Grants and results
  // =================================================================

  logic [1:0]           grant_pipe = '0;
  logic [1:0]           owed_pipe = '0;
  int                   received = 0;
  int                   batch_received = 0;
  int                   errors = 0;
  bit [MAX_RESULTS-1:0] seen = '0;
  int                   window_start = -1;
  int                   window_end = -1;
  longint               window_pairs = 0;
  longint               pairs_total = 0;
  longint               pairs_issued = 0;
  bit                   first_after_reset = 1'b0;

  // Grants at most every second cycle, some with nothing waiting
  always @(posedge clk) begin
    logic grant;
    grant = rst_n && !res_grant && (($urandom % 100) < grant_percent) &&
            (res_req || ($urandom % 8) == 0);
    if (first_after_reset)
      grant = 1'b1;
    res_grant  <= grant;
    grant_pipe <= {grant_pipe[0], res_grant && rst_n};
    owed_pipe  <= {owed_pipe[0], res_grant && res_req && rst_n};
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_valid && !grant_pipe[1]) begin
        $display("ERROR cycle %0d: result without a grant two cycles earlier", cycle);
        errors++;
      end
      if (!res_valid && owed_pipe[1]) begin
        $display("ERROR cycle %0d: grant with a waiting result gave no result", cycle);
        errors++;
      end
    end
  end

  // rec_ready must be low from the third edge that samples the reset
  int low_samples = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_samples >= 2 && rec_ready) begin
        $display("ERROR cycle %0d: rec_ready high during reset", cycle);
        errors++;
      end
      low_samples <= low_samples + 1;
    end else begin
      low_samples <= 0;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      batches_done   <= 0;
      batch_received = 0;
      received       = 0;
      seen           = '0;
    end else if (res_valid && rst_n) begin
      logic [15:0]  header;
      int           index;
      int           slot;
      logic [191:0] want;
      header = res_data[191:176];
      index  = header[13:9];
      slot   = batch_first[batches_done] + index;
      if (batches_done >= batch_count || index >= batch_size[batches_done]) begin
        $display("ERROR cycle %0d: result index %0d outside batch %0d", cycle, index, batches_done);
        errors++;
      end else begin
        want = expected[slot][191:0];
        want[190] = (batch_received + 1 == batch_size[batches_done]);
        if (seen[slot]) begin
          $display("ERROR cycle %0d: batch %0d index %0d returned twice", cycle, batches_done, index);
          errors++;
        end
        if (res_data !== want) begin
          $display("ERROR cycle %0d: batch %0d index %0d\n  got  %048x\n  want %048x",
                   cycle, batches_done, index, res_data, want);
          errors++;
        end
        seen[slot] = 1'b1;
      end
      if (batch_received == 0 && batches_done == 1)
        window_start = cycle;
      if (batch_received == 0 && batches_done == batch_count - 1 && batch_count >= 3)
        window_end = cycle;

      // Pairs done by this result: one sweep plus its repeats
      pairs_total += batch_jcount[batches_done] * (1 + res_data[183:181]);
      if (batches_done >= 1 && batches_done < batch_count - 1 && batch_count >= 3)
        window_pairs += batch_jcount[batches_done] * (1 + res_data[183:181]);
      received++;
      if (res_data[190]) begin
        batches_done   <= batches_done + 1;
        batch_received = 0;
      end else begin
        batch_received++;
      end
    end
  end

  // Pairs issued, cancelled sweeps included; a netlist has no such signal
  int first_pair = -1;
  int last_pair = -1;

`ifndef NETLIST
  always @(posedge clk) begin
    if (dut.u_hseq.pair_valid) begin
      pairs_issued++;
      if (first_pair < 0)
        first_pair = cycle;
      last_pair = cycle;
    end
  end
`endif

  // =================================================================
  // Run
  // =================================================================

  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit))
      limit = 400000;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;

    // Reset in mid-traffic, then the traffic that follows it
    if (reset_at > 0) begin
      while (cycle < reset_at)
        @(posedge clk);
      rst_n <= 1'b0;
      repeat (reset_length) @(posedge clk);
      $display("reset at cycle %0d for %0d cycles, %0d results before it", reset_at,
               reset_length, received);
      load("after_");
      restart <= 1'b1;
      @(posedge clk);
      restart <= 1'b0;
      rst_n <= 1'b1;
      first_after_reset <= 1'b1;
      @(posedge clk);
      first_after_reset <= 1'b0;
    end

    while (received < result_count && cycle < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (received != result_count) begin
      $display("ERROR: %0d of %0d results after %0d cycles", received, result_count, cycle);
      errors++;
    end
    if (res_req || res_valid) begin
      $display("ERROR: result port still busy at the end");
      errors++;
    end
    $display("results %0d, batches %0d, pairs %0d (issued %0d), cycles %0d", received,
             batch_count, pairs_total, pairs_issued, cycle);
    if (window_end > window_start && window_start >= 0)
      $display("pair rate %0.2f %% of 1/FOLD in the result window, cycles %0d to %0d",
               100.0 * FOLD * window_pairs / (window_end - window_start),
               window_start, window_end);
    if (last_pair > first_pair && first_pair >= 0 && reset_at < 0)
      $display("issue rate %0.2f %% of 1/FOLD from the first to the last pair, cycles %0d to %0d",
               100.0 * FOLD * pairs_total / (last_pair - first_pair + FOLD),
               first_pair, last_pair);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
