// =====================================================================
// spine_tb_pkg.sv
// Shared knobs of the spine testbench
// =====================================================================

package spine_tb_pkg;

  // Stub partition behaviour, indexed by partition (sw 0, nw 1, se 2, ne 3)
  bit [3:0] hold_drain;
  bit [3:0] hold_ready;
  bit [3:0] random_drain;
  bit [3:0] late_request;
  int       result_delay [4];
  int       ignored_grants [4];
  int       stub_errors;

  function automatic int part_index(string path);
    for (int position = 0; position + 8 < path.len(); position++) begin
      if (path.substr(position, position + 6) == "u_part_") begin
        case (path.substr(position + 7, position + 8))
          "sw": return 0;
          "nw": return 1;
          "se": return 2;
          "ne": return 3;
          default: return -1;
        endcase
      end
    end
    return -1;
  endfunction

endpackage
