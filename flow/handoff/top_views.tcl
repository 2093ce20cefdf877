# =============================================================================
# top_views.tcl
# Abstract and timing view of the routed top
# =============================================================================

# One corner a session, each with the partition's view of that corner.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

foreach lib [concat $::env(CELL_LIBS) $::env(PART_LIB)] {
    read_liberty $lib
}
read_db $::env(TOP_DB)

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# The top's SDC sets port drivers in every mode, and the model would add the
# driver's delay to every arc. set_driving_cell is therefore made a no-op
# while the SDC is read. The mode stays the flow's, with scan_en free, as for
# the partition's views.
set ::clock_tree_built 1
set skipped_drivers 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
    incr ::skipped_drivers
}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
if {!$skipped_drivers} {
    error "top_views: the SDC set no port driver, so the skip above is stale"
}
puts "top_views: $skipped_drivers set_driving_cell left out"

# The parasitics are read after the SDC, whose loads are then timed right.
source $::env(RC_SCRIPT)
read_spef $::env(TOP_SPEF)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

file mkdir $views
write_timing_model -library_name sph_top_$corner $views/sph_top_$corner.lib

# Every signal pin of the top stands on the south edge.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set south [[$block getDieArea] yMin]
    set count 0
    set off {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        foreach bpin [$bterm getBPins] {
            if {[[$bpin getBBox] yMin] != $south} {
                lappend off [$bterm getName]
            }
        }
    }
    if {[llength $off]} {
        error "top_views: [llength $off] pins off the south edge, first [lindex $off 0]"
    }
    puts "top_views: $count signal pins, all on the south edge"
    write_abstract_lef -bloat_occupied_layers $views/sph_top.lef
}
