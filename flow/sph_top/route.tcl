# =====================================================================
# route.tcl
# Global and detailed routing, fill and extraction
# =====================================================================

set start_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------

# The gcell grid starts on the west column's port edge, as in placement.
set gcell_origin [expr {[[[$block findInst u_part_sw] getBBox] xMax] % round(0.57 * $dbu)}]
global_route -grid_origin [list $gcell_origin 0] \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/5_1_wns.rpt
report_tns -digits 1 >> $report_dir/5_1_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_1_wns.rpt

repair_timing -setup

# The repair also pads ends that already meet the margin: 504 of the 514
# register-data hold buffers of release 1.1 came so. The padding stays,
# because with the missed ends alone repaired the ingress inputs' hold fell
# from +9.9 to -1.2 ps at FF after detailed routing (ing_data[149]).
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/5_2_wns.rpt
report_tns -digits 1 >> $report_dir/5_2_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_2_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_2_setup.rpt

write_db $build_dir/5_1_groute.odb

# ---------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_3_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7
write_db $build_dir/5_3_route.odb

set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------
# Extraction and results
# ---------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# The kit has one set of extraction rules, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef

report_worst_slack -max -digits 1 > $report_dir/final_wns.rpt
report_tns -digits 1 >> $report_dir/final_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/final_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/final_hold.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_design_area > $report_dir/final_area.rpt
