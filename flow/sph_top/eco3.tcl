# =====================================================================
# eco3.tcl
# Top after ECO 1 extracted beside the ECO 3 partition
# =====================================================================

# The top's layout is ECO 1's, read as it stands. The partition's views
# are the ECO'd partition's; its abstract equals the base's.
set start_db $::env(ECO1_TOP)/final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# The kit has one set of extraction rules, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO3_TOP)/final.spef
