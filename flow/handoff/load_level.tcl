# =============================================================================
# load_level.tcl
# Routed level with its parasitics at SS and FF
# =============================================================================

# The kit has one set of extraction rules, so both corners may read the
# same SPEF.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

foreach corner {SS FF} {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
