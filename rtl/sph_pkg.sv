// =====================================================================
// sph_pkg.sv
// Shared constants of the SPH subsystem
// =====================================================================

package sph_pkg;

  // Datapath fold, cycles per pair
  localparam int FOLD = 4;

  // Record kinds
  localparam logic [1:0] KIND_J      = 2'd0;
  localparam logic [1:0] KIND_I      = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_CMD    = 2'd3;

  // Passes
  localparam logic PASS_DENSITY = 1'b0;
  localparam logic PASS_FORCE   = 1'b1;

  // Sizes
  localparam int CONTEXTS    = 8;
  localparam int BATCH_I_MAX = 32;
  localparam int BATCH_J_MAX = 256;
  localparam int REPEATS_MAX = 4;

endpackage
