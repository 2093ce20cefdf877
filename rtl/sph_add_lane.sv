// =====================================================================
// sph_add_lane.sv
// FP24 adder lane shared by FOLD neighbouring stages
// =====================================================================

module sph_add_lane
  import sph_pkg::*;
#(
  parameter int                STAGES = 8,
  parameter logic [STAGES-1:0] USED   = '1
) (
  input  logic                    clk,
  input  logic [STAGES-1:0]       stage_valid,
  input  logic [STAGES-1:0][23:0] a,
  input  logic [STAGES-1:0][23:0] b,
  input  logic [STAGES-1:0]       sub,
  output logic [STAGES-1:0][23:0] y
);

  // Windows of FOLD stages start at the first stage that uses the lane.
  // Pairs are at least FOLD cycles apart, so a window holds one token at
  // a time and one adder serves every stage of it.
  function automatic int first_used();
    for (int stage = 0; stage < STAGES; stage++) begin
      if (USED[stage]) begin
        return stage;
      end
    end
    return 0;
  endfunction

  localparam int OFFSET  = first_used();
  localparam int WINDOWS = (STAGES - OFFSET + FOLD - 1) / FOLD;

  for (genvar stage = 0; stage < OFFSET; stage++) begin : g_before
    assign y[stage] = '0;
  end

  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    localparam int BASE  = OFFSET + window * FOLD;
    localparam int WAYS  = (STAGES - BASE < FOLD) ? STAGES - BASE : FOLD;
    localparam logic [WAYS-1:0] WAY_USED  = WAYS'(USED >> BASE);
    localparam logic [WAYS-1:0] FIRST_WAY = WAY_USED & ~(WAY_USED - 1'b1);

    if (WAY_USED == '0) begin : g_idle
      for (genvar way = 0; way < WAYS; way++) begin : g_way
        assign y[BASE+way] = '0;
      end
    end else begin : g_unit
      logic [23:0] operand_a;
      logic [23:0] operand_b;
      logic        operand_sub;
      logic [23:0] sum;
      logic [23:0] sum_q;

      // One-hot way select from local copies of the stage valids, with the
      // first used way taken when no other way holds a token. The copies keep
      // the unit's valid register off the wide operand multiplexers.
      logic [WAYS-1:0] token_q;
      logic [WAYS-1:0] pick;

      always_ff @(posedge clk) begin
        token_q <= '0;
        for (int way = 1; way < WAYS; way++) begin
          token_q[way] <= stage_valid[BASE+way-1];
        end
      end

      always_comb begin
        pick = token_q & WAY_USED & ~FIRST_WAY;
        pick = pick | (FIRST_WAY & {WAYS{~|pick}});
      end

      always_comb begin
        operand_a   = '0;
        operand_b   = '0;
        operand_sub = 1'b0;
        for (int way = 0; way < WAYS; way++) begin
          operand_a   = operand_a | ({24{pick[way]}} & a[BASE+way]);
          operand_b   = operand_b | ({24{pick[way]}} & b[BASE+way]);
          operand_sub = operand_sub | (pick[way] & sub[BASE+way]);
        end
      end

      sph_fp_add #(.E(8), .F(15)) u_add (
        .a   (operand_a),
        .b   (operand_b),
        .sub (operand_sub),
        .y   (sum)
      );

      always_ff @(posedge clk) begin
        sum_q <= sum;
      end

      for (genvar way = 0; way < WAYS; way++) begin : g_way
        assign y[BASE+way] = sum_q;
      end
    end
  end

endmodule
