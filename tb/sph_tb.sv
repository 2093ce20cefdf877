// =====================================================================
// sph_tb.sv
// Self-checking top testbench of sph_top
// =====================================================================

module sph_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sph_pkg::*;

  // ===================================================================
  // Sizes and limits
  // ===================================================================

  localparam int MAX_BEATS      = 65536;
  localparam int MAX_RESULTS    = 16384;
  localparam int MAX_BATCHES    = 512;
  localparam int RESET_CYCLES   = 16;
  localparam int DRAIN_CYCLES   = 400;
  localparam int PROGRESS_LIMIT = 40000;
  localparam int MISSING_SHOWN  = 16;

  // After the egress block every partition holds a full result buffer of
  // eight behind the four results that wait in the egress, so results 5 to
  // 36 are granted while all four request.
  localparam int ROTATION_FIRST = 4;
  localparam int ROTATION_LAST  = 36;

  // Workload window and pairs of each partition in the specification's
  // throughput table, sw to ne
  localparam int WORKLOAD_WINDOW [4] = '{43936, 44504, 42070, 45488};
  localparam int WORKLOAD_PAIRS  [4] = '{10928, 11064, 10480, 11328};

  localparam logic [263:0] BEAT_END   = {264{1'b1}};
  localparam logic [199:0] RESULT_END = {200{1'b1}};

  // Run phases
  localparam int PHASE_RESET   = 0;
  localparam int PHASE_TRAFFIC = 1;
  localparam int PHASE_CUT     = 2;
  localparam int PHASE_AFTER   = 3;
  localparam int PHASE_DRAIN   = 4;

  // ===================================================================
  // Design under test
  // ===================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic [255:0] ing_data;
  logic [4:0]   ing_side;
  logic         ing_valid;
  logic         ing_ready;
  logic [127:0] egr_data;
  logic [3:0]   egr_side;
  logic         egr_valid;
  logic         egr_ready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===================================================================
  // Clock
  // ===================================================================

  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ===================================================================
  // Run options
  // ===================================================================

  string case_name;
  int    seed;
  int    ing_gap_pct;
  int    egr_stall_pct;
  int    egr_block_at;
  int    egr_block_len;
  int    reset_beat;
  int    reset_after;
  int    reset_len;
  int    reset_split;
  int    max_cycles;
  bit    reset_run;

  // ===================================================================
  // Case data
  // ===================================================================

  logic [263:0] beats [MAX_BEATS];
  logic [199:0] expected [MAX_RESULTS];
  int           beat_total;
  int           expected_total;

  // Batches of each partition, in command order
  int batch_total [4];
  int batch_icount [4][MAX_BATCHES];
  int batch_jcount [4][MAX_BATCHES];
  int batch_slot [4][MAX_BATCHES][BATCH_I_MAX];

  // ===================================================================
  // Run state
  // ===================================================================

  int  cycle;
  int  run_cycle;
  int  phase;
  int  low_edges;
  int  drain_edges;
  int  error_count;
  int  last_progress;
  int  finish_cycle;
  int  release_edges;

  // Ingress driver
  int  beat_index;
  int  ingress_waits;
  int  egress_waits;

  // Egress receiver
  logic         pending_valid;
  logic [3:0]   pending_side;
  logic [127:0] pending_data;
  logic         beat1_due;
  logic         stalled;
  logic [127:0] stalled_data;
  logic [3:0]   stalled_side;
  logic         reset_sampled_prev;
  int           discarded;
  int           results_received;
  int           results_checked;
  bit           received [MAX_RESULTS];
  int           current_batch [4];
  int           current_count [4];

  // Throughput
  int  batch_first_cycle [4][MAX_BATCHES];
  int  batch_weight [4][MAX_BATCHES];

  // Release after the egress block
  int         release_seen;
  bit         release_parts [4];
  logic [1:0] release_last;
  string      release_order;

  // Random draws for the next edge
  int           gap_draw;
  int           stall_draw;
  logic [255:0] idle_data;
  logic [4:0]   idle_side;

  // ===================================================================
  // Case loading
  // ===================================================================

  function automatic string part_name(int part);
    case (part)
      0:       return "sw";
      1:       return "nw";
      2:       return "se";
      default: return "ne";
    endcase
  endfunction

  task automatic fail(string message);
    error_count++;
    $error("cycle %0d: %s", run_cycle, message);
  endtask

  task automatic load_case(string ingress_file, string expected_file);
    int part;
    int batch;
    int index;
    int count [4];
    logic [255:0] data;
    logic [4:0]   side;

    for (int n = 0; n < MAX_BEATS; n++)
      beats[n] = '0;
    for (int n = 0; n < MAX_RESULTS; n++) begin
      expected[n] = '0;
      received[n] = 1'b0;
    end
    $readmemh(ingress_file, beats);
    $readmemh(expected_file, expected);

    // Ingress beats and the batch table
    for (int p = 0; p < 4; p++) begin
      batch_total[p] = 0;
      count[p] = 0;
      current_batch[p] = 0;
      current_count[p] = 0;
    end
    beat_total = -1;
    for (int n = 0; n < MAX_BEATS; n++) begin
      if (beats[n] == BEAT_END) begin
        beat_total = n;
        break;
      end
      if (beats[n][263:261] != 3'b0)
        fail($sformatf("%s line %0d: not a beat", ingress_file, n + 1));
      side = beats[n][260:256];
      data = beats[n][255:0];
      if (side[1:0] == KIND_CMD) begin
        part = side[3:2];
        batch = batch_total[part];
        if (batch == MAX_BATCHES) begin
          fail($sformatf("%s: more than %0d batches in one partition", ingress_file, MAX_BATCHES));
          break;
        end
        batch_icount[part][batch] = data[13:8];
        batch_jcount[part][batch] = data[24:16];
        if (data[13:8] < 1 || data[13:8] > BATCH_I_MAX || data[24:16] < 1 || data[24:16] > BATCH_J_MAX)
          fail($sformatf("%s line %0d: command out of range", ingress_file, n + 1));
        for (int k = 0; k < BATCH_I_MAX; k++)
          batch_slot[part][batch][k] = -1;
        batch_first_cycle[part][batch] = -1;
        batch_weight[part][batch] = 0;
        batch_total[part]++;
      end
    end
    if (beat_total < 0)
      fail($sformatf("%s: no end line", ingress_file));

    // Expected results, grouped by the i counts of each partition
    expected_total = -1;
    for (int n = 0; n < MAX_RESULTS; n++) begin
      if (expected[n] == RESULT_END) begin
        expected_total = n;
        break;
      end
      part = expected[n][193:192];
      index = expected[n][189:185];
      batch = current_batch[part];
      if (expected[n][199:194] != 6'b0 || expected[n][190]) begin
        fail($sformatf("%s line %0d: not a result", expected_file, n + 1));
        continue;
      end
      if (batch >= batch_total[part]) begin
        fail($sformatf("%s line %0d: partition %s has no batch for it", expected_file, n + 1, part_name(part)));
        continue;
      end
      if (index >= batch_icount[part][batch] || batch_slot[part][batch][index] >= 0) begin
        fail($sformatf("%s line %0d: index %0d repeated or out of range", expected_file, n + 1, index));
        continue;
      end
      batch_slot[part][batch][index] = n;
      count[part]++;
      if (count[part] == batch_icount[part][batch]) begin
        current_batch[part]++;
        count[part] = 0;
      end
    end
    if (expected_total < 0)
      fail($sformatf("%s: no end line", expected_file));
    for (int p = 0; p < 4; p++) begin
      if (current_batch[p] != batch_total[p] || count[p] != 0)
        fail($sformatf("%s: partition %s lists fewer results than its i counts", expected_file, part_name(p)));
      current_batch[p] = 0;
      current_count[p] = 0;
    end

    $display("case %s: %0d beats, %0d results, batches sw %0d nw %0d se %0d ne %0d",
             ingress_file, beat_total, expected_total,
             batch_total[0], batch_total[1], batch_total[2], batch_total[3]);
  endtask

  // Upper bound on the run length from the case: every pair swept five
  // times, one partition at a time
  function automatic int cycle_budget();
    longint budget;
    budget = 20000 + longint'(egr_block_len);
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < batch_total[p]; b++)
        budget += longint'(batch_icount[p][b]) * batch_jcount[p][b] * 5 * FOLD + 400;
    if (budget > 64'd2000000000)
      budget = 2000000000;
    return int'(budget);
  endfunction

  // ===================================================================
  // Start
  // ===================================================================

  initial begin
    case_name = "";
    seed = 1;
    ing_gap_pct = 0;
    egr_stall_pct = 0;
    egr_block_at = 0;
    egr_block_len = 0;
    reset_beat = 0;
    reset_after = 0;
    reset_len = 8;
    reset_split = 0;
    max_cycles = 0;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ing_gap_pct=%d", ing_gap_pct));
    void'($value$plusargs("egr_stall_pct=%d", egr_stall_pct));
    void'($value$plusargs("egr_block_at=%d", egr_block_at));
    void'($value$plusargs("egr_block_len=%d", egr_block_len));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_len=%d", reset_len));
    void'($value$plusargs("reset_split=%d", reset_split));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    reset_run = $value$plusargs("reset_beat=%d", reset_beat);
    void'($urandom(seed));

    cycle = 0;
    run_cycle = 0;
    phase = PHASE_RESET;
    low_edges = 0;
    drain_edges = 0;
    error_count = 0;
    last_progress = 0;
    finish_cycle = 0;
    release_edges = -1;
    beat_index = 0;
    ingress_waits = 0;
    egress_waits = 0;
    pending_valid = 1'b0;
    pending_side = '0;
    pending_data = '0;
    beat1_due = 1'b0;
    stalled = 1'b0;
    stalled_data = '0;
    stalled_side = '0;
    gap_draw = 99;
    stall_draw = 99;
    idle_data = '0;
    idle_side = '0;
    reset_sampled_prev = 1'b1;
    discarded = 0;
    results_received = 0;
    results_checked = 0;
    release_seen = 0;
    release_last = '0;
    release_order = "";
    for (int p = 0; p < 4; p++)
      release_parts[p] = 1'b0;

    core_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_side = '0;
    ing_data = '0;
    egr_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (case_name == "") begin
      fail("no +case=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    load_case({"tests/cases/", case_name, "/ingress.hex"}, {"tests/cases/", case_name, "/expected.hex"});
    if (max_cycles == 0)
      max_cycles = cycle_budget();
    $display("run: case %s seed %0d ingress gaps %0d%% egress stalls %0d%% block %0d+%0d reset %0d watchdog %0d cycles",
             case_name, seed, ing_gap_pct, egr_stall_pct, egr_block_at, egr_block_len, reset_run, max_cycles);
  end

  // ===================================================================
  // Ingress driver
  // ===================================================================

  // Presents the beat at beat_index, or idles for a random gap
  task automatic present_next_beat();
    if (beat_index < beat_total && gap_draw >= ing_gap_pct) begin
      ing_valid <= 1'b1;
      ing_side <= beats[beat_index][260:256];
      ing_data <= beats[beat_index][255:0];
    end else begin
      ing_valid <= 1'b0;
      ing_side <= idle_side;
      ing_data <= idle_data;
    end
  endtask

  // Noise offered while core_rst_n is low, which must never transfer
  task automatic present_noise();
    ing_valid <= 1'b1;
    ing_side <= idle_side;
    ing_data <= idle_data;
  endtask

  // First beat in the first cycle after reset ends, whatever the gap setting
  task automatic present_first_beat();
    beat_index = 0;
    ing_valid <= 1'b1;
    ing_side <= beats[0][260:256];
    ing_data <= beats[0][255:0];
  endtask

  task automatic drive_ingress();
    if (ing_valid && ing_ready) begin
      beat_index++;
      last_progress = run_cycle;
      present_next_beat();
    end else if (!ing_valid) begin
      present_next_beat();
    end
  endtask

  // ===================================================================
  // Egress receiver
  // ===================================================================

  task automatic check_result(logic [1:0] part, logic [191:0] result);
    int batch;
    int index;
    int line;
    logic         last;
    logic [191:0] want;

    results_received++;
    batch = current_batch[part];
    index = result[189:185];

    if (batch >= batch_total[part]) begin
      fail($sformatf("partition %s: result %h after its last batch", part_name(part), result));
      return;
    end
    if (index >= batch_icount[part][batch]) begin
      fail($sformatf("partition %s batch %0d: index %0d beyond the i count %0d",
                     part_name(part), batch, index, batch_icount[part][batch]));
      return;
    end
    line = batch_slot[part][batch][index];
    if (line < 0) begin
      fail($sformatf("partition %s batch %0d index %0d: no expected result", part_name(part), batch, index));
      return;
    end
    if (received[line]) begin
      fail($sformatf("partition %s batch %0d index %0d: result arrived twice (second %h)",
                     part_name(part), batch, index, result));
      return;
    end
    received[line] = 1'b1;
    results_checked++;

    // Contents, with the batch-end bit judged apart
    want = expected[line][191:0];
    if ({result[191], result[189:0]} != {want[191], want[189:0]})
      fail($sformatf("partition %s batch %0d index %0d: mismatch\n  expected %h\n  received %h\n  differing %h",
                     part_name(part), batch, index, want, result, (want ^ result) & ~(192'b1 << 190)));

    current_count[part]++;
    last = current_count[part] == batch_icount[part][batch];
    if (result[190] != last)
      fail($sformatf("partition %s batch %0d index %0d: batch end %0d on result %0d of %0d",
                     part_name(part), batch, index, result[190], current_count[part], batch_icount[part][batch]));

    if (batch_first_cycle[part][batch] < 0)
      batch_first_cycle[part][batch] = run_cycle;
    batch_weight[part][batch] += 1 + result[183:181];

    if (last) begin
      current_batch[part]++;
      current_count[part] = 0;
    end
  endtask

  task automatic receive_beat();
    logic [1:0] part;

    part = egr_side[3:2];
    last_progress = run_cycle;

    if (phase == PHASE_DRAIN) begin
      fail($sformatf("beat after every expected result: side %b data %h", egr_side, egr_data));
      return;
    end

    // Beat 0 opens a result
    if (!egr_side[0]) begin
      if (pending_valid)
        fail($sformatf("beat 0 of partition %s follows a beat 0 without its beat 1", part_name(part)));
      pending_valid = 1'b1;
      pending_side = egr_side;
      pending_data = egr_data;
      if (egr_block_len > 0 && run_cycle >= egr_block_at + egr_block_len) begin
        release_seen++;
        if (release_seen <= 16)
          release_parts[part] = 1'b1;
        if (release_seen > ROTATION_FIRST && release_seen <= ROTATION_LAST && part != release_last + 2'd1)
          fail($sformatf("result %0d after the egress block is from %s, after one from %s, out of round-robin order",
                         release_seen, part_name(part), part_name(release_last)));
        release_last = part;
        if (release_seen <= ROTATION_LAST)
          release_order = {release_order, part_name(part), release_seen < ROTATION_LAST ? " " : ""};
      end
      return;
    end

    // Beat 1 closes it
    if (!pending_valid) begin
      fail($sformatf("beat 1 of partition %s without a beat 0", part_name(part)));
      return;
    end
    pending_valid = 1'b0;
    if (pending_side[3:1] != egr_side[3:1])
      fail($sformatf("beat 1 side %b does not match beat 0 side %b", egr_side, pending_side));
    if (egr_data[127:64] != 64'b0)
      fail($sformatf("partition %s: beat 1 upper half not zero (%h)", part_name(part), egr_data[127:64]));
    if (egr_side[1] != egr_data[63])
      fail($sformatf("partition %s: side kind %0d, header kind %0d", part_name(part), egr_side[1], egr_data[63]));
    check_result(part, {egr_data[63:0], pending_data});
  endtask

  // ===================================================================
  // Egress ready
  // ===================================================================

  task automatic drive_egress_ready();
    logic ready;

    ready = 1'b1;
    if (stall_draw < egr_stall_pct)
      ready = 1'b0;
    if (egr_block_len > 0 && run_cycle + 1 >= egr_block_at && run_cycle + 1 < egr_block_at + egr_block_len)
      ready = 1'b0;
    if (phase == PHASE_CUT && reset_split != 0)
      ready = 1'b0;
    egr_ready <= ready;
  endtask

  // ===================================================================
  // End of run
  // ===================================================================

  task automatic report_missing();
    int shown;

    shown = 0;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < batch_total[p]; b++)
        for (int k = 0; k < batch_icount[p][b]; k++)
          if (!received[batch_slot[p][b][k]]) begin
            if (shown < MISSING_SHOWN)
              fail($sformatf("partition %s batch %0d index %0d: result never arrived", part_name(p), b, k));
            shown++;
          end
    if (shown > 0)
      $display("%0d expected results missing", shown);
  endtask

  // Pairs of a batch's first group, which are swept before its first result
  function automatic longint first_group_pairs(int part, int batch);
    int group;
    group = batch_icount[part][batch] < CONTEXTS ? batch_icount[part][batch] : CONTEXTS;
    return longint'(group) * batch_jcount[part][batch];
  endfunction

  task automatic report_pair_rate();
    real    rate;
    real    sum;
    longint pairs;
    int     last;
    int     window;

    sum = 0.0;
    for (int p = 0; p < 4; p++) begin
      last = batch_total[p] - 1;
      if (last < 2) begin
        fail($sformatf("pair rate: partition %s has %0d batches, at least 3 needed", part_name(p), batch_total[p]));
        return;
      end
      window = batch_first_cycle[p][last] - batch_first_cycle[p][1];
      if (window <= 0) begin
        fail($sformatf("pair rate: partition %s has an empty window", part_name(p)));
        return;
      end

      // Pairs inside the window
      pairs = 0;
      for (int b = 1; b < last; b++)
        pairs += longint'(batch_jcount[p][b]) * batch_weight[p][b];
      pairs += first_group_pairs(p, last) - first_group_pairs(p, 1);

      rate = 100.0 * real'(pairs) * FOLD / real'(window);
      sum += rate;
      $display("pair rate %s: %0d pairs in %0d cycles, %0.2f%%", part_name(p), pairs, window, rate);

      // The batch change sweeps ahead and costs no drain, so the window may
      // not grow beyond the specification's figure.
      if (pairs != WORKLOAD_PAIRS[p])
        fail($sformatf("pair rate: partition %s counts %0d pairs, the specification %0d",
                       part_name(p), pairs, WORKLOAD_PAIRS[p]));
      if (window > WORKLOAD_WINDOW[p])
        fail($sformatf("pair rate: partition %s window of %0d cycles exceeds the specification's %0d",
                       part_name(p), window, WORKLOAD_WINDOW[p]));
    end
    $display("FIGURE pair_rate_pct %0.2f", sum / 4.0);
  endtask

  task automatic finish_run();
    if (phase != PHASE_DRAIN)
      report_missing();
    if (beat_index != beat_total)
      fail($sformatf("ingress took %0d of %0d beats", beat_index, beat_total));
    if (egr_block_len > 0)
      for (int p = 0; p < 4; p++)
        if (!release_parts[p])
          fail($sformatf("partition %s sent nothing in the first results after the egress block", part_name(p)));
    if (egr_block_len > 0)
      $display("release order after the egress block: %s", release_order);
    if (egr_block_len > 0 && release_seen < ROTATION_LAST)
      fail($sformatf("only %0d results after the egress block, %0d needed for the round-robin check",
                     release_seen, ROTATION_LAST));
    if (reset_run && reset_split != 0 && discarded == 0)
      fail("the reset cut no result between its beats");
    if (case_name == "workload" && ing_gap_pct == 0 && egr_stall_pct == 0 && egr_block_len == 0 && error_count == 0)
      report_pair_rate();
    $display("results: %0d received, %0d checked, %0d beat 0 discarded at reset", results_received, results_checked, discarded);
    $display("waits: ingress %0d cycles, egress %0d cycles", ingress_waits, egress_waits);
    $display("FIGURE cycles %0d", finish_cycle > 0 ? finish_cycle : run_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit all_received();
    for (int p = 0; p < 4; p++)
      if (current_batch[p] != batch_total[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // ===================================================================
  // Cycle process
  // ===================================================================

  // Each draw is made on the falling edge in a process of its own, because
  // the simulator may split a process that assigns several variables and
  // then draw once for each of them.
  always @(negedge core_clk)
    gap_draw <= $urandom_range(99);

  always @(negedge core_clk)
    stall_draw <= $urandom_range(99);

  // Idle cycles carry noise, which the design must not take
  always @(negedge core_clk)
    idle_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

  always @(negedge core_clk)
    idle_side <= 5'($urandom);

  always @(posedge core_clk) begin
    cycle++;
    if (phase != PHASE_RESET)
      run_cycle++;

    // Protocol at the pins. These are plain checks rather than assertions,
    // so that a build with assertions off still makes them.
    if (!reset_sampled_prev) begin
      if (ing_ready)
        fail("ing_ready high in the cycle after core_rst_n was low");
      if (egr_valid)
        fail("egr_valid high in the cycle after core_rst_n was low");
    end
    if (phase != PHASE_RESET) begin
      if ($isunknown({ing_ready, egr_valid}))
        fail("unknown ing_ready or egr_valid");
      if (egr_valid && $isunknown({egr_side, egr_data}))
        fail("unknown egress beat");
      if (stalled && reset_sampled_prev && !(egr_valid && egr_data == stalled_data && egr_side == stalled_side))
        fail("egress beat changed while egr_ready was low");
      if (beat1_due && reset_sampled_prev && !(egr_valid && egr_side[0] && egr_side[3:1] == pending_side[3:1]))
        fail("beat 1 not presented in the cycle after its beat 0");
    end

    // ing_ready must rise by the eighth cycle after core_rst_n rises
    if (release_edges >= 0) begin
      release_edges++;
      if (ing_ready)
        release_edges = -1;
      else if (release_edges == 9) begin
        fail("ing_ready still low 8 cycles after core_rst_n rose");
        release_edges = -1;
      end
    end

    if (phase != PHASE_RESET && core_rst_n) begin
      if (ing_valid && !ing_ready)
        ingress_waits++;
      if (egr_valid && !egr_ready)
        egress_waits++;
    end

    stalled = egr_valid && !egr_ready;
    stalled_data = egr_data;
    stalled_side = egr_side;
    beat1_due = 1'b0;
    reset_sampled_prev = core_rst_n;

    // Egress transfers
    if (phase != PHASE_RESET && egr_valid && egr_ready) begin
      beat1_due = !egr_side[0] && core_rst_n;
      receive_beat();
    end

    case (phase)

      // Initial reset
      PHASE_RESET: begin
        low_edges++;
        present_noise();
        if (low_edges == RESET_CYCLES) begin
          core_rst_n <= 1'b1;
          release_edges = 0;
          phase = PHASE_TRAFFIC;
          last_progress = 0;
          present_first_beat();
        end
      end

      // Traffic, with an optional reset inside it
      PHASE_TRAFFIC: begin
        drive_ingress();
        if (reset_run && beat_index >= reset_beat && results_received >= reset_after &&
            (reset_split == 0 || (egr_valid && egr_ready && !egr_side[0]))) begin
          $display("cycle %0d: reset for %0d cycles after %0d results and %0d of %0d beats",
                   run_cycle, reset_len, results_received, beat_index, beat_total);
          if (beat_index >= beat_total)
            fail("the reset came after the last ingress beat, so it was not in mid-traffic");
          core_rst_n <= 1'b0;
          phase = PHASE_CUT;
          low_edges = 0;
        end else if (!reset_run && all_received()) begin
          finish_cycle = run_cycle;
          phase = PHASE_DRAIN;
        end
      end

      // Reset in mid-traffic
      PHASE_CUT: begin
        if (!core_rst_n) begin
          low_edges++;
          present_noise();
          if (pending_valid) begin
            $display("cycle %0d: beat 0 of partition %s discarded at reset", run_cycle, part_name(pending_side[3:2]));
            pending_valid = 1'b0;
            discarded++;
          end
          if (low_edges == reset_len) begin
            core_rst_n <= 1'b1;
            release_edges = 0;
            load_case({"tests/cases/", case_name, "/after.hex"}, {"tests/cases/", case_name, "/after_expected.hex"});
            phase = PHASE_AFTER;
            last_progress = run_cycle;
            present_first_beat();
          end
        end
      end

      // Traffic after the reset
      PHASE_AFTER: begin
        drive_ingress();
        if (all_received()) begin
          finish_cycle = run_cycle;
          phase = PHASE_DRAIN;
        end
      end

      // Nothing more may leave
      default: begin
        drive_ingress();
        drain_edges++;
        if (drain_edges == DRAIN_CYCLES)
          finish_run();
      end

    endcase

    if (phase != PHASE_RESET)
      drive_egress_ready();

    // Watchdog
    if (phase != PHASE_RESET && phase != PHASE_DRAIN) begin
      if (run_cycle >= max_cycles) begin
        fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
        finish_run();
      end
      if (run_cycle - last_progress > PROGRESS_LIMIT + egr_block_len) begin
        fail($sformatf("watchdog: no transfer at either port for %0d cycles", run_cycle - last_progress));
        finish_run();
      end
    end
  end

endmodule
