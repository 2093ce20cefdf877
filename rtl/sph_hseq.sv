// =====================================================================
// sph_hseq.sv
// Smoothing-length sequencer and pair issue
// =====================================================================

module sph_hseq (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Batches held in the memories
  input  logic [1:0]   slot_loaded,
  input  logic [1:0]   slot_pass,
  input  logic [5:0]   slot_icount [2],
  input  logic [8:0]   slot_jcount [2],
  input  logic [1:0]   slot_free,

  // Repeat queue and test progress
  input  logic         queue_push,
  input  logic [4:0]   queue_index,
  input  logic [2:0]   queue_repeats,
  input  logic         entry_done,

  // Bank read
  output logic         bank_read,
  output logic         bank_read_slot,
  output logic [7:0]   bank_read_addr,
  input  logic [255:0] bank_data,

  // i-store read
  output logic         load_read,
  output logic [5:0]   load_addr,
  input  logic [255:0] store_data,

  // Record preparation
  output logic         prep_valid,
  output logic [7:0]   prep_tag,
  output logic [255:0] prep_record,
  input  logic         prep_out_valid,
  input  logic [7:0]   prep_out_tag,
  input  logic [255:0] prep_out_record,
  input  logic [23:0]  prep_out_ih,
  input  logic [23:0]  prep_out_ih2,
  input  logic [23:0]  prep_out_ih5,
  input  logic [23:0]  prep_out_c24,
  input  logic [23:0]  prep_out_irho,

  // Pair token and operands
  output logic         pair_valid,
  output logic         pair_pass,
  output logic [2:0]   pair_ctx,
  output logic         pair_first,
  output logic         pair_last,
  output logic [255:0] pair_i_record,
  output logic [23:0]  pair_i_ih2,
  output logic [23:0]  pair_i_ih5,
  output logic [23:0]  pair_i_c24,
  output logic [23:0]  pair_i_irho,
  output logic [255:0] pair_j_record,
  output logic [23:0]  pair_j_ih2,
  output logic [23:0]  pair_j_ih5,
  output logic [23:0]  pair_j_c24,
  output logic [23:0]  pair_j_irho,

  // Context information for the test unit
  output logic         info_valid,
  output logic         info_slot,
  output logic         info_pass,
  output logic [4:0]   info_index,
  output logic [2:0]   info_repeats,
  output logic [23:0]  info_h,
  output logic [23:0]  info_ih,
  output logic [23:0]  info_pt
);

  import sph_pkg::*;

  localparam int PREP_LATENCY = 6;
  localparam int TOKEN_STAGES = PREP_LATENCY + 2;
  localparam int SUMS_SLOTS   = 8;

  // =================================================================
  // Batch issue
  // =================================================================

  logic       issue_active;
  logic       issue_slot;
  logic       issue_pass;
  logic [5:0] issue_icount;
  logic [8:0] issue_jcount;
  logic [5:0] next_first;
  logic [1:0] started;
  logic       batch_start;
  logic       batch_finish;

  assign batch_start = !issue_active && slot_loaded[issue_slot] && !started[issue_slot];

  // =================================================================
  // Repeat queue
  // =================================================================

  logic [7:0] queue_array [BATCH_I_MAX];
  logic [4:0] queue_write_ptr;
  logic [4:0] queue_read_ptr;
  logic [5:0] queue_count;
  logic       queue_pop;
  logic [4:0] queue_head_index;
  logic [2:0] queue_head_repeats;

  for (genvar e = 0; e < BATCH_I_MAX; e++) begin : g_queue
    logic       gclk;
    logic [7:0] entry;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      ((queue_push && queue_write_ptr == e) || rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= {queue_repeats, queue_index};
    end

    assign queue_array[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (queue_push)
        queue_write_ptr <= queue_write_ptr + 1'b1;
      if (queue_pop)
        queue_read_ptr <= queue_read_ptr + 1'b1;
      queue_count <= queue_count + queue_push - queue_pop;
    end
  end

  assign {queue_head_repeats, queue_head_index} = queue_array[queue_read_ptr];

  // =================================================================
  // Group formation
  // =================================================================

  logic       next_valid;
  logic       next_slot;
  logic       next_pass;
  logic       next_spec;
  logic [8:0] next_jcount;
  logic [3:0] next_k;
  logic [2:0] next_base;

  logic       load_active;
  logic       load_slot;
  logic       load_pass;
  logic       load_spec;
  logic       load_from_queue;
  logic [3:0] load_k;
  logic [3:0] load_m;
  logic [2:0] load_base;
  logic [4:0] load_index;

  logic [2:0] form_base;
  logic [5:0] first_left;
  logic       form;
  logic       form_first;
  logic       form_ready;
  logic [3:0] form_k;
  logic       form_slot;
  logic       form_pass;
  logic [8:0] form_jcount;

  // While a density batch waits for its last tests, the first group of the
  // next batch is swept ahead. Its last j record is held back until the batch
  // before it has released every result, and a repeat that turns up first
  // cancels the group, so sweeps and results keep batch order.
  logic       spec_active;
  logic [2:0] spec_base;
  logic [3:0] spec_k;
  logic       form_spec;
  logic       abort;
  logic       other_slot;
  logic [5:0] other_icount;

  assign other_slot   = !issue_slot;
  assign other_icount = slot_icount[other_slot];
  assign first_left   = issue_icount - next_first;
  assign form_first   = (first_left != '0);
  assign form_ready   = issue_active && !next_valid && !load_active;

  assign form = form_ready &&
                (form_first || (issue_pass == PASS_DENSITY && queue_count != '0));

  assign form_spec = form_ready && !form_first && issue_pass == PASS_DENSITY &&
                     queue_count == '0 && !queue_push && !spec_active &&
                     !slot_free[issue_slot] &&
                     slot_loaded[other_slot] && !started[other_slot];

  assign abort = spec_active && queue_push;

  always_comb begin
    form_slot   = issue_slot;
    form_pass   = issue_pass;
    form_jcount = issue_jcount;
    if (form_spec) begin
      form_slot   = other_slot;
      form_pass   = slot_pass[other_slot];
      form_jcount = slot_jcount[other_slot];
      form_k      = (other_icount >= 6'd8) ? 4'd8 : other_icount[3:0];
    end else if (form_first) begin
      form_k = (first_left >= 6'd8) ? 4'd8 : first_left[3:0];
    end else begin
      form_k = (queue_count >= 6'd8) ? 4'd8 : queue_count[3:0];
    end
  end

  assign batch_finish = issue_active &&
                        ((issue_pass == PASS_FORCE) ? (!form_first && !load_active)
                                                    : slot_free[issue_slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_slot   <= 1'b0;
      started      <= 2'b00;
      next_first   <= '0;
      form_base    <= '0;
      spec_active  <= 1'b0;
      spec_base    <= '0;
      spec_k       <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_free[s])
          started[s] <= 1'b0;
      end

      if (batch_start) begin
        issue_active <= 1'b1;
        started[issue_slot] <= 1'b1;
        next_first   <= '0;
      end else if (batch_finish && spec_active) begin
        issue_slot  <= other_slot;
        started[other_slot] <= 1'b1;
        next_first  <= {2'b0, spec_k};
        spec_active <= 1'b0;
      end else if (batch_finish) begin
        issue_active <= 1'b0;
        issue_slot   <= other_slot;
      end

      if (form || form_spec)
        form_base <= form_base + form_k[2:0];
      if (form && form_first)
        next_first <= next_first + form_k;

      if (form_spec) begin
        spec_active <= 1'b1;
        spec_base   <= form_base;
        spec_k      <= form_k;
      end
      // A cancelled group hands its contexts back in ring order
      if (abort) begin
        spec_active <= 1'b0;
        form_base   <= spec_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pass   <= 1'b0;
      issue_icount <= '0;
      issue_jcount <= '0;
    end else if (batch_start) begin
      issue_pass   <= slot_pass[issue_slot];
      issue_icount <= slot_icount[issue_slot];
      issue_jcount <= slot_jcount[issue_slot];
    end else if (batch_finish && spec_active) begin
      issue_pass   <= slot_pass[other_slot];
      issue_icount <= slot_icount[other_slot];
      issue_jcount <= slot_jcount[other_slot];
    end
  end

  // =================================================================
  // Context loads
  // =================================================================

  logic [7:0] busy;
  logic [7:0] loaded;
  logic [2:0] load_ctx;
  logic [4:0] member_index;
  logic [2:0] member_repeats;
  logic       load_go;
  logic       load_ready;
  logic       load_urgent;
  logic       load_in_next;
  logic       fetch_go;
  logic [1:0] prep_gap;
  logic       load_read_q;
  logic [2:0] load_ctx_q;

  logic [4:0] ctx_index   [CONTEXTS];
  logic [2:0] ctx_repeats [CONTEXTS];
  logic       ctx_slot    [CONTEXTS];
  logic       ctx_pass    [CONTEXTS];

  assign load_ctx       = load_base + load_m[2:0];
  assign member_index   = load_from_queue ? queue_head_index : load_index;
  assign member_repeats = load_from_queue ? queue_head_repeats : 3'd0;

  // The record preparation takes one record every FOLD cycles. While the group
  // being loaded waits behind the running one, its loads take the slots that
  // j fetches leave free. Once it runs, its loads go first, so no pair reads a
  // context before the context is loaded.
  assign load_ready     = load_active && !busy[load_ctx] && prep_gap == '0;
  assign load_urgent    = load_active && !load_in_next;
  assign load_go        = load_ready && (load_urgent || !fetch_go);
  assign queue_pop      = load_go && load_from_queue;

  assign load_read = load_go;
  assign load_addr = {load_slot, member_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_spec   <= 1'b0;
    end else begin
      if (form || form_spec) begin
        load_active <= 1'b1;
        load_spec   <= form_spec;
      end else if (load_go && load_m + 1'b1 == load_k) begin
        load_active <= 1'b0;
      end
      if (abort && load_spec)
        load_active <= 1'b0;
      if (batch_finish && spec_active)
        load_spec <= 1'b0;
    end
  end

  // The group being loaded still waits in the next-group registers
  always_ff @(posedge clk) begin
    if (rst)
      load_in_next <= 1'b0;
    else if (form || form_spec)
      load_in_next <= 1'b1;
    else if ((fetch_go && last_fetch) || !cur_valid)
      load_in_next <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      prep_gap <= '0;
    else if (fetch_go || load_go)
      prep_gap <= 2'(FOLD - 1);
    else if (prep_gap != '0)
      prep_gap <= prep_gap - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_slot       <= 1'b0;
      load_pass       <= 1'b0;
      load_from_queue <= 1'b0;
      load_k          <= '0;
      load_m          <= '0;
      load_base       <= '0;
      load_index      <= '0;
    end else if (form || form_spec) begin
      load_slot       <= form_slot;
      load_pass       <= form_pass;
      load_from_queue <= !form_first && !form_spec;
      load_k          <= form_k;
      load_m          <= '0;
      load_base       <= form_base;
      load_index      <= form_spec ? 5'd0 : next_first[4:0];
    end else if (load_go) begin
      load_m     <= load_m + 1'b1;
      load_index <= load_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      ctx_index[load_ctx]   <= member_index;
      ctx_repeats[load_ctx] <= member_repeats;
      ctx_slot[load_ctx]    <= load_slot;
      ctx_pass[load_ctx]    <= load_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_read_q <= 1'b0;
      load_ctx_q  <= '0;
    end else begin
      load_read_q <= load_go;
      load_ctx_q  <= load_ctx;
    end
  end

  // =================================================================
  // j fetch
  // =================================================================

  logic       cur_valid;
  logic       cur_spec;
  logic       cur_slot;
  logic       cur_pass;
  logic [8:0] cur_jcount;
  logic [3:0] cur_k;
  logic [2:0] cur_base;
  logic [7:0] cur_n;
  logic [4:0] fetch_wait;
  logic [3:0] reserved;
  logic       last_fetch;
  logic       j_read_q;

  assign last_fetch = ({1'b0, cur_n} == cur_jcount - 1'b1);

  // The last j record of a group reserves room for its sums, so no
  // pair is issued without a place for its result.
  assign fetch_go = cur_valid && fetch_wait == '0 && prep_gap == '0 &&
                    !(load_ready && load_urgent) &&
                    (!last_fetch || ({1'b0, reserved} + cur_k <= SUMS_SLOTS && !cur_spec));

  assign bank_read      = fetch_go;
  assign bank_read_slot = cur_slot;
  assign bank_read_addr = cur_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid  <= 1'b0;
      cur_spec   <= 1'b0;
      next_valid <= 1'b0;
      next_spec  <= 1'b0;
      fetch_wait <= '0;
      reserved   <= '0;
      j_read_q   <= 1'b0;
    end else begin
      j_read_q <= fetch_go;

      if (fetch_go)
        fetch_wait <= 5'(FOLD * cur_k - 1);
      else if (fetch_wait != '0)
        fetch_wait <= fetch_wait - 1'b1;

      reserved <= reserved + ((fetch_go && last_fetch) ? cur_k : 4'd0) - entry_done;

      if (form || form_spec)
        next_valid <= 1'b1;
      else if ((fetch_go && last_fetch) || !cur_valid)
        next_valid <= 1'b0;

      if (fetch_go && last_fetch)
        cur_valid <= next_valid;
      else if (!cur_valid)
        cur_valid <= next_valid;

      if (form || form_spec)
        next_spec <= form_spec;
      if ((fetch_go && last_fetch) || !cur_valid)
        cur_spec <= next_spec;

      if (abort) begin
        if (next_spec)
          next_valid <= 1'b0;
        if (cur_spec)
          cur_valid <= 1'b0;
        if (next_spec && ((fetch_go && last_fetch) || !cur_valid))
          cur_valid <= 1'b0;
      end

      if (batch_finish && spec_active) begin
        next_spec <= 1'b0;
        cur_spec  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot   <= 1'b0;
      next_pass   <= 1'b0;
      next_jcount <= '0;
      next_k      <= '0;
      next_base   <= '0;
    end else if (form || form_spec) begin
      next_slot   <= form_slot;
      next_pass   <= form_pass;
      next_jcount <= form_jcount;
      next_k      <= form_k;
      next_base   <= form_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_slot   <= 1'b0;
      cur_pass   <= 1'b0;
      cur_jcount <= '0;
      cur_k      <= '0;
      cur_base   <= '0;
      cur_n      <= '0;
    end else if ((fetch_go && last_fetch) || !cur_valid) begin
      cur_slot   <= next_slot;
      cur_pass   <= next_pass;
      cur_jcount <= next_jcount;
      cur_k      <= next_k;
      cur_base   <= next_base;
      cur_n      <= '0;
    end else if (fetch_go) begin
      cur_n <= cur_n + 1'b1;
    end
  end

  // Fetch token, aligned with the preparation output
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       pass;
    logic       spec;
    logic       dead;
    logic [3:0] k;
    logic [2:0] base;
  } token_t;

  token_t token_pipe [TOKEN_STAGES];

  always_ff @(posedge clk) begin
    token_pipe[0].valid <= fetch_go;
    token_pipe[0].first <= (cur_n == '0);
    token_pipe[0].last  <= last_fetch;
    token_pipe[0].pass  <= cur_pass;
    token_pipe[0].spec  <= cur_spec;
    token_pipe[0].dead  <= abort && cur_spec;
    token_pipe[0].k     <= cur_k;
    token_pipe[0].base  <= cur_base;
    for (int i = 1; i < TOKEN_STAGES; i++) begin
      token_pipe[i]      <= token_pipe[i-1];
      token_pipe[i].dead <= token_pipe[i-1].dead || (abort && token_pipe[i-1].spec);
    end
    if (rst) begin
      for (int i = 0; i < TOKEN_STAGES; i++)
        token_pipe[i] <= '0;
    end
  end

  // =================================================================
  // Preparation input
  // =================================================================

  logic prep_gclk;

  sph_clock_gate u_gate_prep (
    .clk     (clk),
    .en      (j_read_q || load_read_q || rst),
    .test_en (scan_en),
    .gclk    (prep_gclk)
  );

  always_ff @(posedge prep_gclk) begin
    prep_record <= j_read_q ? bank_data : store_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      prep_tag   <= '0;
    end else begin
      prep_valid <= j_read_q || load_read_q;
      prep_tag   <= j_read_q ? 8'h00 : {1'b1, 4'b0, load_ctx_q};
    end
  end

  // =================================================================
  // Context registers
  // =================================================================

  logic prep_is_i;
  logic prep_is_j;

  assign prep_is_i = prep_out_valid && prep_out_tag[7];
  assign prep_is_j = prep_out_valid && !prep_out_tag[7];

  logic [215:0] ctx_record [CONTEXTS];
  logic [23:0]  ctx_ih     [CONTEXTS];
  logic [23:0]  ctx_ih2    [CONTEXTS];
  logic [23:0]  ctx_ih5    [CONTEXTS];
  logic [23:0]  ctx_c24    [CONTEXTS];
  logic [23:0]  ctx_irho   [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic gclk;

    sph_clock_gate u_gate (
      .clk     (clk),
      .en      ((prep_is_i && prep_out_tag[2:0] == c) || rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [215:0] record_q;
    logic [23:0]  ih_q;
    logic [23:0]  ih2_q;
    logic [23:0]  ih5_q;
    logic [23:0]  c24_q;
    logic [23:0]  irho_q;

    // Position, velocity, h and pt; mass and sound speed are not paired
    always_ff @(posedge gclk) begin
      record_q <= {prep_out_record[239:192], prep_out_record[167:0]};
      ih_q     <= prep_out_ih;
      ih2_q    <= prep_out_ih2;
      ih5_q    <= prep_out_ih5;
      c24_q    <= prep_out_c24;
      irho_q   <= prep_out_irho;
    end

    assign ctx_record[c] = record_q;
    assign ctx_ih[c]     = ih_q;
    assign ctx_ih2[c]    = ih2_q;
    assign ctx_ih5[c]    = ih5_q;
    assign ctx_c24[c]    = c24_q;
    assign ctx_irho[c]   = irho_q;
  end

  // =================================================================
  // j record hold
  // =================================================================

  logic   hold_gclk;
  token_t hold_token;

  sph_clock_gate u_gate_hold (
    .clk     (clk),
    .en      (prep_is_j || rst),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    pair_j_record <= prep_out_record;
    pair_j_ih2    <= prep_out_ih2;
    pair_j_ih5    <= prep_out_ih5;
    pair_j_c24    <= prep_out_c24;
    pair_j_irho   <= prep_out_irho;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_token <= '0;
    end else if (prep_is_j) begin
      hold_token      <= token_pipe[TOKEN_STAGES-1];
      hold_token.dead <= token_pipe[TOKEN_STAGES-1].dead ||
                         (abort && token_pipe[TOKEN_STAGES-1].spec);
    end else if (abort && hold_token.spec) begin
      hold_token.dead <= 1'b1;
    end
  end

  // =================================================================
  // Pair issue
  // =================================================================

  logic       issuing;
  logic [2:0] pair_m;
  logic [1:0] pair_wait;
  logic       pair_go;
  logic       pair_issue;
  logic       killed;
  logic [2:0] issue_ctx;

  // Pairs of a cancelled group keep their slots but are not issued
  assign killed     = hold_token.dead;
  assign issue_ctx  = hold_token.base + pair_m;
  assign pair_go    = issuing && pair_wait == '0;
  assign pair_issue = pair_go && !killed;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing   <= 1'b0;
      pair_m    <= '0;
      pair_wait <= '0;
    end else if (prep_is_j) begin
      issuing   <= 1'b1;
      pair_m    <= '0;
      pair_wait <= '0;
    end else if (pair_go) begin
      pair_m    <= pair_m + 1'b1;
      pair_wait <= 2'(FOLD - 1);
      if ({1'b0, pair_m} + 1'b1 == hold_token.k)
        issuing <= 1'b0;
    end else if (pair_wait != '0) begin
      pair_wait <= pair_wait - 1'b1;
    end
  end

  // Contexts that a cancelled group has taken so far
  logic [7:0] spec_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_mask <= '0;
    end else if (abort || (batch_finish && spec_active)) begin
      spec_mask <= '0;
    end else if (load_go && load_spec) begin
      spec_mask[load_ctx] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= '0;
      loaded <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (load_go && load_ctx == c)
          busy[c] <= 1'b1;
        else if (pair_issue && hold_token.last && issue_ctx == c)
          busy[c] <= 1'b0;
        if (prep_is_i && prep_out_tag[2:0] == c)
          loaded[c] <= 1'b1;
        else if (pair_issue && hold_token.last && issue_ctx == c)
          loaded[c] <= 1'b0;
        if (abort && (spec_mask[c] || (load_go && load_spec && load_ctx == c))) begin
          busy[c]   <= 1'b0;
          loaded[c] <= 1'b0;
        end
      end
    end
  end

  // Token and operand registers of the pair front end
  logic pair_gclk;

  sph_clock_gate u_gate_pair (
    .clk     (clk),
    .en      (pair_issue || rst),
    .test_en (scan_en),
    .gclk    (pair_gclk)
  );

  always_ff @(posedge pair_gclk) begin
    pair_i_record <= {16'b0, ctx_record[issue_ctx][215:168], 24'b0,
                      ctx_record[issue_ctx][167:0]};
    pair_i_ih2    <= ctx_ih2[issue_ctx];
    pair_i_ih5    <= ctx_ih5[issue_ctx];
    pair_i_c24    <= ctx_c24[issue_ctx];
    pair_i_irho   <= ctx_irho[issue_ctx];
    info_slot     <= ctx_slot[issue_ctx];
    info_pass     <= ctx_pass[issue_ctx];
    info_index    <= ctx_index[issue_ctx];
    info_repeats  <= ctx_repeats[issue_ctx];
    info_h        <= ctx_record[issue_ctx][191:168];
    info_ih       <= ctx_ih[issue_ctx];
    info_pt       <= ctx_record[issue_ctx][215:192];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      info_valid <= 1'b0;
    end else begin
      pair_valid <= pair_issue;
      info_valid <= pair_issue && hold_token.last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_pass  <= 1'b0;
      pair_ctx   <= '0;
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
    end else if (pair_issue) begin
      pair_pass  <= hold_token.pass;
      pair_ctx   <= issue_ctx;
      pair_first <= hold_token.first;
      pair_last  <= hold_token.last;
    end
  end

  // =================================================================
  // Checks
  // =================================================================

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
      assert (!(pair_issue && !loaded[issue_ctx]))
        else $error("pair issued from a context that is not loaded");
      assert (!(prep_is_j && issuing))
        else $error("j record arrived while pairs of the previous one wait");
      assert (prep_is_j == (prep_out_valid && token_pipe[TOKEN_STAGES-1].valid))
        else $error("fetch token out of step with record preparation");
      assert (!(queue_push && queue_count == BATCH_I_MAX))
        else $error("repeat queue overflow");
      assert (!(load_go && queue_pop && queue_count == '0))
        else $error("repeat queue underflow");
      assert (!(entry_done && reserved == '0))
        else $error("sums reservation underflow");
    end
  end
`endif

endmodule
