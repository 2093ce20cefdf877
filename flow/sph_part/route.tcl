# =============================================================================
# route.tcl
# Global and detailed routing, fill and extraction
# =============================================================================

set start_db $::env(PART_OUT)/4_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------

global_route -congestion_report_file $out/5_global_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup

# Slack above 30 ps at global route goes to power: downsizing and slower
# thresholds. At 1.25 ns it resized 4,309 cells and lowered the workload's
# power at TT from 38.206 to 38.183 mW. At 1.111 ns it changed no cell, so
# the slack that the faster grade needs stays.
repair_timing -recover_power 100 -setup_margin 30

# The repair also pads ends that already meet the margin, and 1,009 of the
# 2,183 register-data hold buffers of release 1.1 came so, on hops with 215 ps
# or more of setup slack. The padding stays: with the missed ends alone
# repaired, sign-off's hold into the i-store SRAM's write data fell from +6.1
# to +0.2 ps at FF, since the SRAM's typical-only view reads lower there.
# Input hops are repaired against an input 10 ps earlier than the budget's.
# The sign-off's extraction read them up to 5.5 ps faster than the global
# route's estimate, and 194 inputs missed hold at FF by up to 5.5 ps.
set_input_delay {*}[at_mean_arrival core_clk] -min -10 [all_inputs -no_clocks]
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_timing  5_global_route $out
stage_figures 5_global_route $out
write_db $out/5_global_route.odb

# -----------------------------------------------------------------------------
# Fill and detailed route
# -----------------------------------------------------------------------------

# Fill and decap go in ahead of the router, which then keeps its wires clear
# of their metal. Added after it, decap cells can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $out/5_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# -----------------------------------------------------------------------------
# Extraction and results
# -----------------------------------------------------------------------------

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach corner $::env(PART_CORNERS) {
    write_spef $out/final_[string tolower $corner].spef
}

check_constraints $out
check_macros
check_supplies
stage_timing  final $out
stage_figures final $out
