# =====================================================================
# place.tcl
# Global placement, legal placement and global route
# =====================================================================

set start_db $::env(TOP_BUILD)/2_2_pdn.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------

# The stitch replaces the nets from scan_in to the partitions, so
# placement must not buffer them first.
set scan_nets [get_nets -of_objects [get_pins u_part_*/scan_in*]]
set_dont_touch $scan_nets

global_placement -timing_driven -routability_driven -density 0.50

unset_dont_touch $scan_nets

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------

# A group in every 27 um square that holds logic, on a grid that starts at
# the west partitions' edge, so that two columns of squares span the spine.
# The squares with the most registers of the return path (stations'
# returns, arbiter, equation of state, egress) and of the parser, where
# changes are likeliest, get a second group.
source $::env(FLOW_DIR)/../common/spares.tcl
set spare_origin [list [expr {[[[$block findInst u_part_sw] getBBox] xMax] / double($dbu)}] \
                      [expr {[[$block getCoreArea] yMin] / double($dbu)}]]
set spare_dense_patterns {u_spine.g_return* u_spine.u_arbiter.* u_spine.u_eos.* u_spine.u_egress.* u_spine.u_parse.*}
spare_groups 27.0 $spare_origin $spare_dense_patterns 6 \
    [[$block findBTerm core_clk] getNet] [[$block findBTerm scan_en] getNet]

source $::env(FLOW_DIR)/scan_stitch.tcl

# Every port gets a buffer of its own. Without them, ports that meet a
# partition pin or a wide fanout went unbuffered.
buffer_ports -inputs -outputs

# Held before the port buffers, a spare flip-flop at a chain's head kept
# its scan input off the port's buffer.
spare_hold_flops

# Setup repair then took the buffer of egr_ready out again, so the nets
# between the ports and their buffers are held.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/3_1_wns.rpt
report_tns -digits 1 >> $report_dir/3_1_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_1_setup.rpt

write_db  $build_dir/3_1_place_gp.odb
write_def $build_dir/3_1_place_gp.def

# ---------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------

repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
spare_fix

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/3_2_wns.rpt
report_tns -digits 1 >> $report_dir/3_2_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/3_2_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_2_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_2_electrical.rpt
report_design_area > $report_dir/3_2_area.rpt

write_db  $build_dir/3_2_place.odb
write_def $build_dir/3_2_place.def

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------

set gcell_origin [expr {[[[$block findInst u_part_sw] getBBox] xMax] % round(0.57 * $dbu)}]
global_route -grid_origin [list $gcell_origin 0] \
    -congestion_report_file $report_dir/3_3_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/3_3_wns.rpt
report_tns -digits 1 >> $report_dir/3_3_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_3_setup.rpt

write_db     $build_dir/3_3_groute.odb
write_def    $build_dir/3_3_groute.def
write_guides $build_dir/3_3_groute.guide

source $::env(FLOW_DIR)/trunk_cuts.tcl
