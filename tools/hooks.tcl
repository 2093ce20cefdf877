# =====================================================================
# hooks.tcl
# Router commands beyond OpenROAD's, for the layout scripts
# =====================================================================

# Hold repair of the ends below the margin alone. The router's repair
# otherwise also pads ends that already meet the margin.
proc repair_hold_below_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
