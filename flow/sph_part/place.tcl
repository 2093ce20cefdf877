# =============================================================================
# place.tcl
# Global placement, scan stitching and legal placement
# =============================================================================

set start_db $::env(PART_OUT)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../common/scan_stitch.tcl
source $flow_dir/../common/spares.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
spare_groups $spare_pitch $spare_origin $spare_dense_patterns $spare_dense_count \
    [[$block findBTerm core_clk] getNet] [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

scan_stitch $scan_chains $strap_pitch
spare_hold_flops

# -----------------------------------------------------------------------------
# Electrical repair and legal placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
spare_fix

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $out
check_macros
check_supplies
stage_timing  3_place $out
stage_figures 3_place $out

write_db      $out/3_place.odb
write_def     $out/3_place.def
write_verilog $out/3_place.v
