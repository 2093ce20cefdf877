// =====================================================================
// sph_hseq_test.sv
// Density test, h update and result release
// =====================================================================

module sph_hseq_test (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Configuration
  input  logic [23:0]  ntarget,
  input  logic [23:0]  ntol,
  input  logic [23:0]  nscale,
  input  logic [5:0]   slot_icount [2],

  // Context information, one entry per last pair
  input  logic         info_valid,
  input  logic         info_slot,
  input  logic         info_pass,
  input  logic [4:0]   info_index,
  input  logic [2:0]   info_repeats,
  input  logic [23:0]  info_h,
  input  logic [23:0]  info_ih,
  input  logic [23:0]  info_pt,

  // Sums from the accumulator
  input  logic         sums_valid,
  input  logic [127:0] sums,

  // i-store update port
  output logic         update_read,
  output logic         update_write,
  output logic [5:0]   update_addr,
  output logic [255:0] update_data,
  input  logic         update_done,
  input  logic [255:0] store_data,

  // Repeat queue
  output logic         queue_push,
  output logic [4:0]   queue_index,
  output logic [2:0]   queue_repeats,

  // Batch and reservation release
  output logic         entry_done,
  output logic [1:0]   slot_free,

  // Result buffer
  output logic         result_write,
  output logic [191:0] result_data,
  input  logic         result_room
);

  import sph_pkg::*;

  localparam int DEPTH = 8;

  localparam logic [31:0] TWO32 = 32'h4000_0000;
  localparam logic [23:0] TWO24 = 24'h40_0000;

  // =================================================================
  // Entry queues
  // =================================================================

  logic [127:0] sums_array   [DEPTH];
  logic [81:0]  info_array   [DEPTH];
  logic [2:0]   sums_write_ptr;
  logic [2:0]   info_write_ptr;
  logic [2:0]   read_ptr;
  logic [3:0]   sums_count;
  logic [3:0]   info_count;
  logic         pop;

  // Storage, one clock gate per entry and queue
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         sums_gclk;
    logic         info_gclk;
    logic [127:0] sums_entry;
    logic [81:0]  info_entry;

    sph_clock_gate u_gate_sums (
      .clk     (clk),
      .en      ((sums_valid && sums_write_ptr == e) || rst),
      .test_en (scan_en),
      .gclk    (sums_gclk)
    );

    sph_clock_gate u_gate_info (
      .clk     (clk),
      .en      ((info_valid && info_write_ptr == e) || rst),
      .test_en (scan_en),
      .gclk    (info_gclk)
    );

    always_ff @(posedge sums_gclk) begin
      sums_entry <= sums;
    end

    always_ff @(posedge info_gclk) begin
      info_entry <= {info_slot, info_pass, info_index, info_repeats, info_h, info_ih, info_pt};
    end

    assign sums_array[e] = sums_entry;
    assign info_array[e] = info_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_write_ptr <= '0;
      info_write_ptr <= '0;
      read_ptr       <= '0;
      sums_count     <= '0;
      info_count     <= '0;
    end else begin
      if (sums_valid)
        sums_write_ptr <= sums_write_ptr + 1'b1;
      if (info_valid)
        info_write_ptr <= info_write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      sums_count <= sums_count + sums_valid - pop;
      info_count <= info_count + info_valid - pop;
    end
  end

  // Head entry, taken into working registers when the test starts
  logic         head_valid;
  logic         work_slot;
  logic         work_pass;
  logic [4:0]   work_index;
  logic [2:0]   work_repeats;
  logic [23:0]  work_h;
  logic [23:0]  work_ih;
  logic [23:0]  work_pt;
  logic [31:0]  sum0;
  logic [31:0]  sum1;
  logic [31:0]  sum2;
  logic [31:0]  sum3;

  assign head_valid = (sums_count != '0);

  // =================================================================
  // Arithmetic units
  // =================================================================

  typedef enum logic [2:0] {
    IDLE,
    DENSITY,
    RELEASE,
    UPDATE_READ,
    UPDATE_WRITE,
    REQUEUE
  } state_t;

  state_t      state;
  logic [3:0]  step;

  logic work_gclk;

  sph_clock_gate u_gate_work (
    .clk     (clk),
    .en      ((state == IDLE && head_valid) || rst),
    .test_en (scan_en),
    .gclk    (work_gclk)
  );

  always_ff @(posedge work_gclk) begin
    {work_slot, work_pass, work_index, work_repeats,
     work_h, work_ih, work_pt} <= info_array[read_ptr];
    {sum3, sum2, sum1, sum0}   <= sums_array[read_ptr];
  end

  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_sub;
  logic [31:0] add_y;

  logic [31:0] ih32;
  logic [31:0] h32;
  logic [31:0] nscale32;
  logic [31:0] ntarget32;
  logic [31:0] ntol32;

  assign ih32      = {work_ih, 8'b0};
  assign h32       = {work_h, 8'b0};
  assign nscale32  = {nscale, 8'b0};
  assign ntarget32 = {ntarget, 8'b0};
  assign ntol32    = {ntol, 8'b0};

  logic [31:0] product;
  logic [31:0] rho;
  logic [31:0] count_n;
  logic [31:0] slope;
  logic [31:0] miss;
  logic [31:0] newton;
  logic [31:0] seed;
  logic [31:0] seed_value;
  logic        seed_special;
  logic [31:0] seed_special_value;
  logic [31:0] estimate;
  logic [31:0] correction;
  logic [31:0] inverse;
  logic [31:0] h_sum;
  logic [23:0] h_double;
  logic [23:0] h_half;
  logic [23:0] h_next;
  logic        converged;
  logic        converged_q;

  // Multiplier operands
  always_comb begin
    mul_a = ih32;
    mul_b = ih32;
    case (step)
      4'd1: begin
        mul_a = product;
        mul_b = ih32;
      end
      4'd2: begin
        mul_a = sum0;
        mul_b = product;
      end
      4'd3: begin
        mul_a = nscale32;
        mul_b = sum1;
      end
      4'd4: begin
        mul_a = TWO32;
        mul_b = nscale32;
      end
      4'd5: begin
        mul_a = product;
        mul_b = sum2;
      end
      4'd6: begin
        mul_a = {1'b0, slope[30:0]};
        mul_b = seed;
      end
      4'd7: begin
        mul_a = miss;
        mul_b = h32;
      end
      4'd9: begin
        mul_a = seed_value;
        mul_b = correction;
      end
      4'd10: begin
        mul_a = newton;
        mul_b = inverse;
      end
      default: ;
    endcase
  end

  sph_fp_mul #(.E(8), .F(23)) u_mul (
    .a (mul_a),
    .b (mul_b),
    .y (mul_y)
  );

  // Adder in two stages, alignment then normalisation
  logic        align_bypass;
  logic [31:0] align_bypass_value;
  logic        align_sign;
  logic        align_subtract;
  logic [7:0]  align_exp;
  logic [26:0] align_big;
  logic [26:0] align_small;

  logic        stage_bypass;
  logic [31:0] stage_bypass_value;
  logic        stage_sign;
  logic        stage_subtract;
  logic [7:0]  stage_exp;
  logic [26:0] stage_big;
  logic [26:0] stage_small;

  always_comb begin
    case (step)
      4'd7: begin
        add_a   = TWO32;
        add_b   = estimate;
        add_sub = 1'b1;
      end
      4'd11: begin
        add_a   = h32;
        add_b   = newton;
        add_sub = 1'b0;
      end
      default: begin
        add_a   = count_n;
        add_b   = ntarget32;
        add_sub = 1'b1;
      end
    endcase
  end

  sph_fp_align #(.E(8), .F(23)) u_align (
    .a            (add_a),
    .b            (add_b),
    .sub          (add_sub),
    .bypass       (align_bypass),
    .bypass_value (align_bypass_value),
    .sign         (align_sign),
    .subtract     (align_subtract),
    .exp_big      (align_exp),
    .mant_big     (align_big),
    .mant_small   (align_small)
  );

  always_ff @(posedge clk) begin
    stage_bypass       <= align_bypass;
    stage_bypass_value <= align_bypass_value;
    stage_sign         <= align_sign;
    stage_subtract     <= align_subtract;
    stage_exp          <= align_exp;
    stage_big          <= align_big;
    stage_small        <= align_small;
  end

  sph_fp_norm #(.E(8), .F(23)) u_norm (
    .bypass       (stage_bypass),
    .bypass_value (stage_bypass_value),
    .sign         (stage_sign),
    .subtract     (stage_subtract),
    .exp_big      (stage_exp),
    .mant_big     (stage_big),
    .mant_small   (stage_small),
    .y            (add_y)
  );

  // Reciprocal of the slope on the shared multiplier and adder, with the same
  // seed, Newton step and special values as sph_fp_recip
  logic        special;
  logic [31:0] special_value;
  logic [31:0] refined;

  sph_fp_recip_seed #(.E(8), .F(23)) u_seed (
    .x             (slope),
    .seed          (seed),
    .special       (special),
    .special_value (special_value)
  );

  always_comb begin
    if (seed_special)
      refined = seed_special_value;
    else if (mul_y == '0)
      refined = '0;
    else
      refined = {mul_y[31] | slope[31], mul_y[30:0]};
  end

  // Convergence
  logic miss_lt;
  logic miss_eq;

  sph_fp_cmp #(.E(8), .F(23)) u_cmp_tolerance (
    .a  ({1'b0, miss[30:0]}),
    .b  (ntol32),
    .lt (miss_lt),
    .eq (miss_eq)
  );

  assign converged = miss_lt || miss_eq;

  // Clamp to [h/2, 2h]
  logic [23:0] h_newton;
  logic [23:0] h_low;
  logic        newton_lt_half;
  logic        double_lt_low;
  logic        unused_eq_half;
  logic        unused_eq_double;

  sph_fp_mul #(.E(8), .F(15)) u_double (
    .a (work_h),
    .b (TWO24),
    .y (h_double)
  );

  sph_fp_half #(.E(8), .F(15)) u_half (
    .a (work_h),
    .y (h_half)
  );

  assign h_newton = h_sum[31:8];

  sph_fp_cmp #(.E(8), .F(15)) u_cmp_low (
    .a  (h_newton),
    .b  (h_half),
    .lt (newton_lt_half),
    .eq (unused_eq_half)
  );

  assign h_low = newton_lt_half ? h_half : h_newton;

  sph_fp_cmp #(.E(8), .F(15)) u_cmp_high (
    .a  (h_double),
    .b  (h_low),
    .lt (double_lt_low),
    .eq (unused_eq_double)
  );

  // A zero count or a slope that is not negative doubles h
  logic grow;

  assign grow = (count_n[30:23] == '0) || (slope[30:23] == '0) || !slope[31];

  // =================================================================
  // Sequence
  // =================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (head_valid)
            state <= (info_array[read_ptr][80] == PASS_FORCE) ? RELEASE : DENSITY;
        end
        DENSITY: begin
          step <= step + 1'b1;
          if (step == 4'd7 && (converged || work_repeats == 3'(REPEATS_MAX)))
            state <= RELEASE;
          else if (step == 4'd13)
            state <= UPDATE_READ;
        end
        RELEASE: begin
          if (result_room)
            state <= IDLE;
        end
        UPDATE_READ: begin
          if (update_done)
            state <= UPDATE_WRITE;
        end
        UPDATE_WRITE: begin
          state <= update_done ? REQUEUE : UPDATE_READ;
        end
        REQUEUE: begin
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Working registers, each behind its own clock gate
  logic [9:0] load;
  logic [9:0] load_gclk;

  always_comb begin
    load = '0;
    if (state == DENSITY) begin
      case (step)
        4'd0, 4'd1, 4'd4: load[0] = 1'b1;
        4'd2:             load[1] = 1'b1;
        4'd3:             load[2] = 1'b1;
        4'd5:             load[3] = 1'b1;
        4'd6:             load[4] = 1'b1;
        4'd7, 4'd10:      load[5] = 1'b1;
        4'd12:            load[6] = 1'b1;
        4'd13:            load[7] = 1'b1;
        4'd8:             load[8] = 1'b1;
        4'd9:             load[9] = 1'b1;
        default: ;
      endcase
    end
  end

  for (genvar r = 0; r < 10; r++) begin : g_work
    sph_clock_gate u_gate (
      .clk     (clk),
      .en      (load[r] || rst),
      .test_en (scan_en),
      .gclk    (load_gclk[r])
    );
  end

  always_ff @(posedge load_gclk[0]) product <= mul_y;
  always_ff @(posedge load_gclk[1]) rho     <= mul_y;
  always_ff @(posedge load_gclk[2]) count_n <= mul_y;
  always_ff @(posedge load_gclk[3]) slope   <= mul_y;
  always_ff @(posedge load_gclk[5]) newton  <= mul_y;
  always_ff @(posedge load_gclk[6]) h_sum   <= add_y;
  always_ff @(posedge load_gclk[8]) correction <= add_y;
  always_ff @(posedge load_gclk[9]) inverse    <= refined;

  always_ff @(posedge load_gclk[4]) begin
    miss               <= add_y;
    estimate           <= mul_y;
    seed_value         <= seed;
    seed_special       <= special;
    seed_special_value <= special_value;
  end

  always_ff @(posedge load_gclk[7]) h_next  <= grow ? h_double : (double_lt_low ? h_double : h_low);

  always_ff @(posedge clk) begin
    if (rst)
      converged_q <= 1'b0;
    else if (state == DENSITY && step == 4'd7)
      converged_q <= converged;
  end

  // =================================================================
  // i-store update and repeat queue
  // =================================================================

  assign update_read  = (state == UPDATE_READ);
  assign update_write = (state == UPDATE_WRITE);
  assign update_addr  = {work_slot, work_index};
  assign update_data  = {store_data[255:216], h_next, store_data[191:0]};

  assign queue_push    = (state == REQUEUE);
  assign queue_index   = work_index;
  assign queue_repeats = work_repeats + 1'b1;

  // =================================================================
  // Release
  // =================================================================

  logic [5:0]  released;
  logic        release_now;
  logic        batch_end;
  logic [15:0] header;

  assign release_now = (state == RELEASE) && result_room;
  assign batch_end   = (released + 1'b1 == slot_icount[work_slot]);

  assign header = {work_pass, batch_end, work_index,
                   (work_pass == PASS_DENSITY) && !converged_q,
                   (work_pass == PASS_DENSITY) ? work_repeats : 3'd0,
                   5'b0};

  always_comb begin
    if (work_pass == PASS_FORCE)
      result_data = {header, 48'b0, sum3, sum2, sum1, sum0};
    else
      result_data = {header, 64'b0, count_n[31:8], work_h, work_pt, 8'b0, rho};
  end

  assign result_write = release_now;

  always_ff @(posedge clk) begin
    if (rst)
      released <= '0;
    else if (release_now)
      released <= batch_end ? 6'd0 : released + 1'b1;
  end

  // The entry leaves the queues as soon as it is in the working registers
  assign pop        = (state == IDLE) && head_valid;
  assign entry_done = pop;

  always_comb begin
    slot_free = 2'b00;
    if (release_now && batch_end)
      slot_free[work_slot] = 1'b1;
  end

  // Checks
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
      assert (!(sums_valid && sums_count == 4'(DEPTH)))
        else $error("sums queue overflow");
      assert (!(info_valid && info_count == 4'(DEPTH)))
        else $error("context information queue overflow");
      assert (!(sums_valid && sums_count >= info_count))
        else $error("sums without context information");
    end
  end
`endif

endmodule
