// =====================================================================
// tb_scan_shift.sv
// Scan shift bench around a stitched netlist
// =====================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  // CHAINS, LENGTH, PARITY, CYCLES and SEED, written per netlist
  `include "scan_chains.svh"

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, 10 ns
  always #5 core_clk = ~core_clk;

  scan_dut #(.CHAINS(CHAINS)) u_dut (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // -------------------------------------------------------------------
  // Pattern
  // -------------------------------------------------------------------

  logic [CHAINS-1:0] pattern [CYCLES + 1];

  initial begin
    logic [31:0] state;
    state = 32'(SEED) | 32'd1;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle][chain] = state[0];
      end
    end
    scan_in = pattern[0];
  end

  // -------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------

  // The bit on scan_in before edge e reaches scan_out after edge e + LENGTH,
  // inverted once per QN stage and inverter on the chain.
  int edges = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  always @(posedge core_clk) begin
    edges++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int sent;
      sent = edges - 1 - LENGTH[chain];
      if (sent >= 0 && sent <= CYCLES) begin
        compared[chain]++;
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          if (unknown[chain] == 0)
            $display("SCAN chain %0d unknown at edge %0d", chain, edges);
          unknown[chain]++;
        end else if (scan_out[chain] !== (pattern[sent][chain] ^ PARITY[chain])) begin
          if (mismatches[chain] == 0)
            $display("SCAN chain %0d first wrong bit at edge %0d (bit %0d sent)", chain, edges, sent);
          mismatches[chain]++;
        end
      end
    end
    if (edges <= CYCLES)
      scan_in <= pattern[edges];
    if (edges >= CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++)
        $display("SCAN chain %0d length=%0d parity=%0d compared=%0d mismatches=%0d unknown=%0d",
                 chain, LENGTH[chain], PARITY[chain], compared[chain], mismatches[chain], unknown[chain]);
      $display("SCAN end edges=%0d", edges);
      $finish;
    end
  end

endmodule
