// =====================================================================
// tb_spine.sv
// Spine testbench with behavioural partitions
// =====================================================================

`timescale 1ns / 1ps

module tb_spine;

  import spine_tb_pkg::*;

  // -------------------------------------------------------------------
  // Clock, ports and design
  // -------------------------------------------------------------------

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

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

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

  // -------------------------------------------------------------------
  // Limits and expected figures
  // -------------------------------------------------------------------

  localparam int INGRESS_LATENCY     = 3;
  localparam int INGRESS_LIMIT       = 5;
  localparam int EGRESS_AIM          = 10;
  localparam int EGRESS_LIMIT        = 12;
  localparam int READY_AFTER_RELEASE = 4;
  localparam int PORTS_QUIET_AFTER   = 1;
  localparam int PHASE_TIMEOUT       = 20000;

  // -------------------------------------------------------------------
  // Book-keeping
  // -------------------------------------------------------------------

  typedef struct {
    logic [4:0]   side;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int           part;
    logic [1:0]   kind;
    logic         last;
    logic [255:0] data;
    longint       accepted;
    int           commands_before;
  } record_t;

  typedef struct {
    int           part;
    logic [191:0] data;
    longint       arrived;
  } result_t;

  longint       cycle;
  int           errors;
  beat_t        stream [$];
  // Arrays of queues are avoided because the simulator mishandles them.
  // Each queue below holds all four partitions and is searched by partition.
  record_t      expect_record [$];
  result_t      expect_result [$];
  int           commands_accepted;
  record_t      held_config [$];
  int           batch_ends_seen;
  bit           quiet;
  longint       reset_low_edge;
  longint       reset_high_edge;
  bit           have_first_beat;
  logic [127:0] first_beat;
  logic [3:0]   first_side;
  bit           egress_stalled;
  logic [127:0] stalled_data;
  logic [3:0]   stalled_side;
  int           egress_mode;
  bit           random_gaps;
  bit           hold_ingress;

  int           ingress_min [4];
  int           ingress_max [4];
  int           egress_min [4];
  int           egress_max [4];
  bit           measure_ingress;
  bit           measure_egress;
  int           grant_latency [4];
  longint       last_grant [4];
  int           results_checked;
  int           configs_checked;
  int           orphans_discarded;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // -------------------------------------------------------------------
  // Equation-of-state vectors
  // -------------------------------------------------------------------

  typedef struct {
    logic [31:0] rho;
    logic [31:0] u;
    logic [31:0] pressure;
    logic [31:0] sound;
    logic [31:0] ratio;
    logic        flag;
  } vector_t;

  vector_t                 vectors [$];
  int                      phase_start [3];
  int                      phase_rows [3];
  vector_t                 vector_of [logic [63:0]];
  int                      vector_next [3];
  int                      phase;
  int                      density_checked;

  task automatic load_vectors(string path);
    int      file;
    int      count;
    int      row_phase;
    vector_t row;
    for (int p = 0; p < 3; p++) begin
      phase_rows[p] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %h %h %h %h %h %d\n", row_phase, row.rho, row.u,
                      row.pressure, row.sound, row.ratio, row.flag);
      if (count == 7) begin
        if (row_phase < 0 || row_phase > 2 || (phase_rows[row_phase] != 0
            && phase_start[row_phase] + phase_rows[row_phase] != vectors.size())) begin
          fail($sformatf("vector rows out of phase order in %s", path));
        end else begin
          if (phase_rows[row_phase] == 0) begin
            phase_start[row_phase] = vectors.size();
          end
          phase_rows[row_phase]++;
        end
        vectors.push_back(row);
        vector_of[{row.u, row.rho}] = row;
      end else if (count > 0) begin
        fail($sformatf("unparsed vector line in %s", path));
      end
    end
    $fclose(file);
    for (int p = 0; p < 3; p++) begin
      if (phase_rows[p] == 0) begin
        fail($sformatf("no vectors for phase %0d", p));
      end
    end
  endtask

  function automatic logic [191:0] expected_egress(logic [191:0] result);
    logic [191:0] egress;
    vector_t      row;
    if (result[191]) begin
      return result;
    end
    if (!vector_of.exists(result[63:0])) begin
      fail($sformatf("density result with no vector: rho %h u %h", result[31:0], result[63:32]));
      return '0;
    end
    row = vector_of[result[63:0]];
    egress          = '0;
    egress[31:0]    = result[31:0];
    egress[63:32]   = row.pressure;
    egress[95:64]   = row.sound;
    egress[127:96]  = row.ratio;
    egress[151:128] = result[87:64];
    egress[175:152] = result[111:88];
    egress[191:176] = result[191:176];
    egress[180]     = row.flag;
    return egress;
  endfunction

  // -------------------------------------------------------------------
  // Stream generation
  // -------------------------------------------------------------------

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic beat_t command_beat(int part, bit pass, int i_count, int j_count);
    beat_t beat;
    beat.side          = {1'b0, 2'(part), 2'd3};
    beat.data          = '0;
    beat.data[0]       = pass;
    beat.data[13:8]    = 6'(i_count);
    beat.data[24:16]   = 9'(j_count);
    return beat;
  endfunction

  function automatic beat_t i_beat(int part, bit pass);
    beat_t   beat;
    vector_t row;
    beat.side = {1'b0, 2'(part), 2'd1};
    beat.data = random_word();
    if (!pass) begin
      row = vectors[phase_start[phase] + vector_next[phase] % phase_rows[phase]];
      vector_next[phase]++;
      beat.data[31:0]  = row.rho;
      beat.data[63:32] = row.u;
    end
    return beat;
  endfunction

  function automatic beat_t j_beat(int part, bit last);
    beat_t beat;
    beat.side = {last, 2'(part), 2'd0};
    beat.data = random_word();
    return beat;
  endfunction

  function automatic beat_t config_beat(logic [7:0] address, logic [23:0] gamma);
    beat_t beat;
    beat.side          = {1'b0, 2'($urandom % 4), 2'd2};
    beat.data          = random_word();
    beat.data[255:248] = address;
    beat.data[23:0]    = gamma;
    return beat;
  endfunction

  task automatic add_batch(int part, bit pass, int i_count, int j_count);
    stream.push_back(command_beat(part, pass, i_count, j_count));
    for (int k = 0; k < i_count; k++) begin
      stream.push_back(i_beat(part, pass));
    end
    for (int k = 0; k < j_count; k++) begin
      stream.push_back(j_beat(part, k == j_count - 1));
    end
  endtask

  // Interleaves batches of all four partitions. After a configuration
  // record the open batches are finished before any new command, because a
  // held configuration stops every command at the parse stage.
  task automatic add_mixed(int batches, int max_i, int max_j, int config_at, logic [23:0] gamma,
                           int config_phase);
    beat_t pending [$];
    int    pending_part [$];
    int    made [4];
    int    steps;
    bit    draining;
    steps    = 0;
    draining = 0;
    for (int p = 0; p < 4; p++) begin
      made[p] = 0;
    end
    forever begin
      int choices [$];
      int part;
      int position;
      for (int p = 0; p < 4; p++) begin
        bit open;
        open = 0;
        foreach (pending_part[k]) begin
          open = open || pending_part[k] == p;
        end
        if (open || (!draining && made[p] < batches)) begin
          choices.push_back(p);
        end
      end
      if (choices.size() == 0) begin
        if (draining) begin
          draining = 0;
          continue;
        end
        break;
      end
      if (steps == config_at) begin
        stream.push_back(config_beat(8'd8, gamma));
        phase    = config_phase;
        draining = 1;
        steps++;
        continue;
      end
      part     = choices[$urandom % choices.size()];
      position = -1;
      foreach (pending_part[k]) begin
        if (position < 0 && pending_part[k] == part) begin
          position = k;
        end
      end
      if (position < 0) begin
        bit pass;
        int i_count;
        int j_count;
        pass    = ($urandom % 3) == 0;
        i_count = 1 + ($urandom % max_i);
        j_count = 1 + ($urandom % max_j);
        pending.push_back(command_beat(part, pass, i_count, j_count));
        pending_part.push_back(part);
        for (int k = 0; k < i_count; k++) begin
          pending.push_back(i_beat(part, pass));
          pending_part.push_back(part);
        end
        for (int k = 0; k < j_count; k++) begin
          pending.push_back(j_beat(part, k == j_count - 1));
          pending_part.push_back(part);
        end
        made[part]++;
        position = pending.size() - 1 - i_count - j_count;
      end
      stream.push_back(pending[position]);
      pending.delete(position);
      pending_part.delete(position);
      steps++;
    end
  endtask

  // -------------------------------------------------------------------
  // Drivers
  // -------------------------------------------------------------------

  // Random draws are made in blocks of their own, because the simulator may
  // split a block per variable and repeat a draw in each part.
  logic [31:0] gap_draw;
  logic [31:0] ready_draw;

  always @(posedge core_clk) begin
    gap_draw <= $urandom;
  end

  always @(posedge core_clk) begin
    ready_draw <= $urandom;
  end

  always @(negedge core_clk) begin
    if (stream.size() != 0 && !hold_ingress && (!random_gaps || gap_draw[1:0] != 2'd0)) begin
      ing_valid <= 1'b1;
      ing_side  <= stream[0].side;
      ing_data  <= stream[0].data;
    end else begin
      ing_valid <= 1'b0;
      ing_side  <= '0;
      ing_data  <= '0;
    end
    case (egress_mode)
      0:       egr_ready <= 1'b1;
      1:       egr_ready <= ready_draw[0];
      2:       egr_ready <= ready_draw[2:0] == 3'd0;
      default: egr_ready <= 1'b0;
    endcase
  end

  // -------------------------------------------------------------------
  // Monitors
  // -------------------------------------------------------------------

  always @(posedge core_clk) begin
    // Ingress acceptance
    // A beat taken at the edge that samples the reset is dropped by it and
    // offered again.
    if (ing_valid && ing_ready && quiet) begin
      if (cycle >= reset_low_edge + PORTS_QUIET_AFTER) begin
        fail("ingress accepted a beat during reset");
      end
    end else if (ing_valid && ing_ready) begin
      record_t record;
      record.part            = int'(ing_side[3:2]);
      record.kind            = ing_side[1:0];
      record.last            = ing_side[4];
      record.data            = ing_data;
      record.accepted        = cycle;
      record.commands_before = commands_accepted;
      if (ing_side[1:0] == 2'd2) begin
        // Addresses above 8 are dropped by the spine
        if (ing_data[255:248] <= 8'd8) begin
          held_config.push_back(record);
        end
      end else begin
        expect_record.push_back(record);
      end
      if (ing_side[1:0] == 2'd3) begin
        commands_accepted++;
      end
      stream.delete(0);
    end

    // Partition inputs
    // Records of open batches may overtake a held configuration record, and
    // commands never do.
    if (!quiet && dut.part_rec_valid != 4'b0000 && dut.pair_rec_kind[0] == 2'd2
        && dut.part_rec_valid[0]) begin
      record_t    record;
      int         position;
      logic [7:0] address;
      if (dut.part_rec_valid != 4'b1111) begin
        fail("configuration record not broadcast in one cycle");
      end
      if (dut.pair_rec_data[0] != dut.pair_rec_data[1] || dut.pair_rec_kind[1] != 2'd2) begin
        fail("configuration record differs between the pairs");
      end
      if (dut.pair_rec_data[0][247:192] != '0) begin
        fail("configuration record carries bits above field 7");
      end

      // A pending record replaces an earlier one for the same address, so
      // the record that arrives also retires every earlier one it matches.
      address  = dut.pair_rec_data[0][255:248];
      position = -1;
      foreach (held_config[k]) begin
        if (held_config[k].data[255:248] == address
            && held_config[k].data[191:0] == dut.pair_rec_data[0][191:0]) begin
          position = k;
        end
      end
      if (position < 0) begin
        fail($sformatf("unexpected configuration record for address %0d", address));
      end else begin
        record = held_config[position];
        for (int k = position; k >= 0; k--) begin
          if (held_config[k].data[255:248] == address) begin
            held_config.delete(k);
          end
        end
        configs_checked++;
        if (expect_record.size() != 0 && expect_record[0].accepted < record.accepted) begin
          fail($sformatf("configuration overtook an earlier record of partition %0d", expect_record[0].part));
        end
        if (batch_ends_seen < record.commands_before) begin
          fail($sformatf("configuration passed the barrier with %0d of %0d batches returned",
                         batch_ends_seen, record.commands_before));
        end
        if (expect_result.size() != 0) begin
          fail("configuration passed the barrier with results in flight");
        end
      end
    end else if (!quiet) begin
      for (int p = 0; p < 4; p++) begin
        if (dut.part_rec_valid[p]) begin
          record_t record;
          int      latency;
          int      position;
          position = -1;
          for (int k = 0; k < expect_record.size(); k++) begin
            if (expect_record[k].part == p) begin
              position = k;
              break;
            end
          end
          if (position < 0) begin
            fail($sformatf("partition %0d received an unexpected record", p));
            continue;
          end
          record = expect_record[position];
          expect_record.delete(position);
          latency = int'(cycle - record.accepted);
          if (dut.pair_rec_kind[p % 2] != record.kind || dut.pair_rec_last[p % 2] != record.last
              || dut.pair_rec_data[p % 2] != record.data) begin
            fail($sformatf("partition %0d record out of order or corrupted", p));
          end
          if (record.kind == 2'd3 && held_config.size() != 0 && held_config[0].accepted < record.accepted) begin
            fail($sformatf("partition %0d command overtook a configuration record", p));
          end
          if (latency > INGRESS_LIMIT && measure_ingress) begin
            fail($sformatf("partition %0d ingress latency %0d", p, latency));
          end
          if (measure_ingress) begin
            ingress_min[p] = latency < ingress_min[p] ? latency : ingress_min[p];
            ingress_max[p] = latency > ingress_max[p] ? latency : ingress_max[p];
          end
        end
      end
    end

    // Partition results
    if (!quiet) begin
      for (int p = 0; p < 4; p++) begin
        if (dut.part_res_valid[p]) begin
          result_t result;
          result.part    = p;
          result.data    = dut.part_res_data[p];
          result.arrived = cycle;
          expect_result.push_back(result);
        end
        if (dut.u_spine.result_valid && dut.u_spine.result_part == 2'(p) && late_request == 4'b0000) begin
          int latency;
          latency = int'(cycle - last_grant[p]);
          if (grant_latency[p] == 0) begin
            grant_latency[p] = latency;
          end else if (grant_latency[p] != latency) begin
            fail($sformatf("partition %0d grant to arrival %0d, was %0d", p, latency, grant_latency[p]));
          end
        end
        if (dut.u_spine.grant[p]) begin
          last_grant[p] = cycle;
        end
      end
    end

    // Egress
    if (egress_stalled && !quiet && (!egr_valid || egr_data != stalled_data || egr_side != stalled_side)) begin
      fail("egress beat changed while stalled");
    end
    egress_stalled = egr_valid && !egr_ready;
    stalled_data   = egr_data;
    stalled_side   = egr_side;
    if (quiet && egr_valid && cycle >= reset_low_edge + PORTS_QUIET_AFTER) begin
      fail("egress valid during reset");
    end
    if (quiet && ing_ready && cycle >= reset_low_edge + PORTS_QUIET_AFTER) begin
      fail("ingress ready during reset");
    end
    if (egr_valid && egr_ready && !quiet) begin
      if (!egr_side[0]) begin
        if (have_first_beat) begin
          fail("first beat followed by another first beat");
        end
        have_first_beat = 1;
        first_beat      = egr_data;
        first_side      = egr_side;
      end else if (!have_first_beat) begin
        fail("last beat without a first beat");
      end else begin
        logic [191:0] result;
        result_t      expected;
        int           latency;
        have_first_beat = 0;
        result = {egr_data[63:0], first_beat};
        if (egr_data[127:64] != '0) begin
          fail("last beat upper half not zero");
        end
        if (first_side[3:1] != egr_side[3:1] || egr_side[1] != result[191]) begin
          fail("egress sideband mismatch");
        end
        if (expect_result.size() == 0) begin
          fail($sformatf("unexpected egress result %h", result));
        end else begin
          logic [191:0] wanted;
          expected = expect_result.pop_front();
          wanted   = expected_egress(expected.data);
          latency  = int'(cycle - expected.arrived);
          if (2'(expected.part) != egr_side[3:2]) begin
            fail($sformatf("egress result from partition %0d, expected %0d", egr_side[3:2], expected.part));
          end
          if (result != wanted) begin
            fail($sformatf("egress result %h, expected %h", result, wanted));
          end
          if (!result[191]) begin
            density_checked++;
          end
          results_checked++;
          if (measure_egress) begin
            egress_min[expected.part] = latency < egress_min[expected.part] ? latency : egress_min[expected.part];
            egress_max[expected.part] = latency > egress_max[expected.part] ? latency : egress_max[expected.part];
          end
        end
        if (result[190]) begin
          batch_ends_seen++;
        end
      end
    end

    // Stub checks
    if (stub_errors != 0) begin
      errors += stub_errors;
      stub_errors = 0;
    end

    cycle++;
  end

  // -------------------------------------------------------------------
  // Sequencing helpers
  // -------------------------------------------------------------------

  function automatic bit idle();
    bit empty;
    empty = stream.size() == 0 && expect_result.size() == 0 && !have_first_beat
            && held_config.size() == 0;
    empty = empty && expect_record.size() == 0;
    return empty;
  endfunction

  task automatic wait_idle(string name);
    longint start;
    start = cycle;
    while (!idle() || !dut.u_spine.return_idle) begin
      @(posedge core_clk);
      if (cycle - start > PHASE_TIMEOUT) begin
        fail($sformatf("%s did not finish within %0d cycles (hang)", name, PHASE_TIMEOUT));
        return;
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic apply_reset(int width, string name);
    longint ready_edge;
    longint start;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    reset_low_edge = cycle;
    quiet          = 1;
    #1;
    for (int k = 1; k < width; k++) begin
      @(posedge core_clk);
      #1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    stream.delete();
    expect_record.delete();
    expect_result.delete();
    held_config.delete();
    have_first_beat   = 0;
    commands_accepted = 0;
    batch_ends_seen   = 0;
    phase             = 0;
    @(posedge core_clk);
    reset_high_edge = cycle;
    start           = cycle;

    // The next stream is offered from the first cycle, so the first transfer
    // happens in the first cycle in which ing_ready is high.
    add_batch(0, 1'b0, 2, 3);
    ready_edge = -1;
    while (ready_edge < 0) begin
      @(posedge core_clk);
      #1;
      if (cycle - start > 100) begin
        fail($sformatf("%s: ing_ready never rose", name));
        break;
      end
      if (ing_ready) begin
        ready_edge = cycle;
      end
    end
    quiet = 0;
    if (ready_edge - reset_high_edge != READY_AFTER_RELEASE) begin
      fail($sformatf("%s: ing_ready sampled high %0d edges after release, expected %0d",
                     name, ready_edge - reset_high_edge, READY_AFTER_RELEASE));
    end
    $display("RESET %-14s width %0d  ready edges after release %0d", name, width, ready_edge - reset_high_edge);
  endtask

  // -------------------------------------------------------------------
  // Test sequence
  // -------------------------------------------------------------------

  initial begin
    string vector_path;
    errors            = 0;
    cycle             = 0;
    quiet             = 1;
    phase             = 0;
    core_rst_n        = 1'b0;
    ing_valid         = 1'b0;
    ing_data          = '0;
    ing_side          = '0;
    egr_ready         = 1'b1;
    scan_en           = 1'b0;
    scan_in           = '0;
    egress_mode       = 0;
    random_gaps       = 0;
    hold_ingress      = 0;
    hold_drain        = '0;
    hold_ready        = '0;
    random_drain      = '0;
    late_request      = '0;
    for (int p = 0; p < 4; p++) begin
      result_delay[p]  = 4;
      ingress_min[p]   = 1000;
      ingress_max[p]   = 0;
      egress_min[p]    = 1000;
      egress_max[p]    = 0;
      grant_latency[p] = 0;
      last_grant[p]    = 0;
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "eos_vectors.txt";
    end
    load_vectors(vector_path);
    reset_low_edge = 0;

    // Power-on reset
    repeat (3) @(posedge core_clk);
    apply_reset(8, "power-on");
    wait_idle("first batch");

    // Ingress latency, no backpressure
    measure_ingress = 1;
    for (int p = 0; p < 4; p++) begin
      add_batch(p, 1'b0, 3, 5);
    end
    add_mixed(3, 6, 12, -1, '0, 0);
    wait_idle("ingress latency");
    measure_ingress = 0;

    // Egress latency, one result at a time
    measure_egress = 1;
    for (int p = 0; p < 4; p++) begin
      add_batch(p, 1'b0, 1, 1);
      wait_idle("egress latency density");
      add_batch(p, 1'b1, 1, 2);
      wait_idle("egress latency force");
    end
    measure_egress = 0;

    // Configuration between batches: gamma 5/3
    add_mixed(2, 8, 8, 40, 24'h3fd555, 1);
    wait_idle("barrier between batches");

    // All four partitions release together under egress backpressure
    egress_mode = 1;
    for (int p = 0; p < 4; p++) begin
      add_batch(p, 1'b0, 8, 2);
      add_batch(p, 1'b1, 8, 2);
    end
    wait_idle("four partitions, backpressure");
    egress_mode  = 2;
    random_drain = 4'b1111;
    random_gaps  = 1;
    add_mixed(6, 32, 20, -1, '0, 0);
    wait_idle("heavy backpressure");
    egress_mode  = 0;
    random_drain = '0;
    random_gaps  = 0;

    // Configuration inside an open batch: gamma 1.4
    add_batch(1, 1'b0, 2, 1);
    stream.push_back(command_beat(0, 1'b0, 3, 4));
    for (int k = 0; k < 3; k++) begin
      stream.push_back(i_beat(0, 1'b0));
    end
    stream.push_back(j_beat(0, 1'b0));
    stream.push_back(j_beat(0, 1'b0));
    stream.push_back(config_beat(8'd8, 24'h3fb333));
    stream.push_back(j_beat(0, 1'b0));
    stream.push_back(j_beat(0, 1'b1));
    phase = 2;
    add_batch(2, 1'b0, 4, 2);
    add_batch(0, 1'b0, 2, 2);
    wait_idle("configuration inside an open batch");

    // A full configuration inside two open batches, gamma 2.0 and then 5/3
    // for the same address, and a record for an unused address. The open
    // density batch must finish under gamma 1.4, and 2.0 must never apply.
    add_batch(3, 1'b0, 2, 2);
    stream.push_back(command_beat(0, 1'b1, 2, 3));
    stream.push_back(command_beat(2, 1'b0, 3, 2));
    stream.push_back(i_beat(0, 1'b1));
    stream.push_back(i_beat(2, 1'b0));
    stream.push_back(config_beat(8'd8, 24'h400000));
    for (int address = 0; address < 8; address++) begin
      stream.push_back(config_beat(8'(address), 24'(address + 1)));
    end
    stream.push_back(config_beat(8'd12, 24'h3fb333));
    stream.push_back(config_beat(8'd8, 24'h3fd555));
    stream.push_back(i_beat(0, 1'b1));
    stream.push_back(i_beat(2, 1'b0));
    stream.push_back(i_beat(2, 1'b0));
    for (int k = 0; k < 3; k++) begin
      stream.push_back(j_beat(0, k == 2));
    end
    for (int k = 0; k < 2; k++) begin
      stream.push_back(j_beat(2, k == 1));
    end
    phase = 1;
    add_batch(1, 1'b0, 3, 2);
    add_batch(2, 1'b0, 3, 2);
    wait_idle("configuration burst inside open batches");

    // A configuration for another address leaves gamma alone
    stream.push_back(config_beat(8'd3, 24'h3fd555));
    add_mixed(2, 6, 6, -1, '0, 0);
    wait_idle("kernel configuration");

    // Head-of-line hold on one partition
    hold_ready = 4'b0100;
    add_mixed(2, 4, 6, -1, '0, 0);
    repeat (200) @(posedge core_clk);
    hold_ready = '0;
    wait_idle("head-of-line hold");

    // Late request copies give grants that no result follows
    late_request = 4'b1111;
    egress_mode  = 1;
    add_mixed(3, 10, 4, -1, '0, 0);
    wait_idle("ignored grants");
    stream.push_back(config_beat(8'd8, 24'h3fb333));
    phase = 2;
    wait_idle("barrier after ignored grants");
    late_request = '0;
    egress_mode  = 0;

    // Reset in mid-traffic
    add_mixed(6, 16, 16, -1, '0, 0);
    egress_mode = 1;
    repeat (300) @(posedge core_clk);
    apply_reset(5, "mid-traffic");
    add_mixed(2, 4, 4, -1, '0, 0);
    wait_idle("after mid-traffic reset");

    // One-cycle reset pulse in traffic
    add_mixed(6, 16, 16, -1, '0, 0);
    repeat (250) @(posedge core_clk);
    apply_reset(1, "one-cycle");
    add_mixed(2, 4, 4, -1, '0, 0);
    wait_idle("after one-cycle reset");

    // Reset between the two beats of a result
    egress_mode = 0;
    add_batch(3, 1'b0, 4, 1);
    while (!(egr_valid && egr_ready && !egr_side[0])) begin
      @(posedge core_clk);
    end
    egress_mode = 3;
    @(posedge core_clk);
    if (!egr_valid || !egr_side[0]) begin
      fail("no last beat waiting before the reset between beats");
    end
    if (have_first_beat) begin
      orphans_discarded++;
    end
    apply_reset(2, "between beats");
    egress_mode = 0;
    add_mixed(2, 4, 4, -1, '0, 0);
    wait_idle("after reset between beats");

    // Summary
    for (int p = 0; p < 4; p++) begin
      $display("FIGURE ingress_latency part %0d min %0d max %0d", p, ingress_min[p], ingress_max[p]);
      if (ingress_min[p] != INGRESS_LATENCY || ingress_max[p] != INGRESS_LATENCY) begin
        fail($sformatf("partition %0d ingress latency not %0d", p, INGRESS_LATENCY));
      end
    end
    for (int p = 0; p < 4; p++) begin
      $display("FIGURE egress_latency part %0d min %0d max %0d", p, egress_min[p], egress_max[p]);
      if (egress_max[p] > EGRESS_LIMIT || egress_max[p] == 0) begin
        fail($sformatf("partition %0d egress latency %0d", p, egress_max[p]));
      end
      if (egress_max[p] != EGRESS_AIM) begin
        $display("NOTE partition %0d egress latency %0d misses the aim of %0d", p, egress_max[p], EGRESS_AIM);
      end
    end
    for (int p = 0; p < 4; p++) begin
      $display("FIGURE grant_to_arrival part %0d %0d", p, grant_latency[p]);
      if (grant_latency[p] == 0 || grant_latency[p] != grant_latency[0]) begin
        fail("grant to arrival differs between partitions");
      end
    end
    $display("FIGURE ignored_grants %0d %0d %0d %0d", ignored_grants[0], ignored_grants[1],
             ignored_grants[2], ignored_grants[3]);
    if (ignored_grants[0] + ignored_grants[1] + ignored_grants[2] + ignored_grants[3] == 0) begin
      fail("the ignored-grant case was never reached");
    end
    if (orphans_discarded != 1) begin
      fail("the reset between beats left no orphan first beat");
    end
    $display("CHECKED results %0d (density %0d), configurations %0d", results_checked,
             density_checked, configs_checked);
    if (errors != 0) begin
      $display("SPINE TEST FAIL: %0d errors", errors);
      $fatal(1, "spine test failed");
    end
    $display("SPINE TEST PASS");
    $finish;
  end

  initial begin
    #50000000;
    $display("ERROR global time-out");
    $fatal(1, "spine test timed out");
  end

endmodule
