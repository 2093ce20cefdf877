// =====================================================================
// sph_stage_hold.sv
// Value carried between pipeline stages FOLD at a time
// =====================================================================

module sph_stage_hold
  import sph_pkg::*;
#(
  parameter int WIDTH  = 24,
  parameter int STAGES = 8,
  parameter int FROM   = 0,
  parameter int TO     = 1
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  // d is read in stage FROM and q in stage TO. Tokens are at least FOLD
  // cycles apart, so a register loaded as a token leaves stage s keeps its
  // value through stage s+FOLD. Each hop is clocked by the gate of the
  // stage that loads it.
  localparam int HOPS = (TO - FROM + FOLD - 1) / FOLD;

  if (HOPS == 0) begin : g_wire
    assign q = d;
  end else begin : g_hops
    logic [WIDTH-1:0] hop [HOPS];

    for (genvar index = 0; index < HOPS; index++) begin : g_hop
      logic [WIDTH-1:0] value;

      if (index == 0) begin : g_first
        always_ff @(posedge stage_clk[FROM]) begin
          value <= d;
        end
      end else begin : g_next
        always_ff @(posedge stage_clk[FROM+index*FOLD]) begin
          value <= hop[index-1];
        end
      end

      assign hop[index] = value;
    end

    assign q = hop[HOPS-1];
  end

endmodule
