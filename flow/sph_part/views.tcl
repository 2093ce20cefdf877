# =============================================================================
# views.tcl
# Abstract and timing view of the partition for the top
# =============================================================================

# One corner a session: with several loaded, every view would take the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out    $::env(PART_OUT)

foreach lib [concat $::env(CELL_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_db $out/$::env(VIEW_STAGE).odb

# The constraints are read without port drivers, because the model would add
# the driver's delay to every arc. Once the tree is built, its latency
# enters the arcs and the port budgets count from it.
set ::env(PART_VIEWS) 1
if {$::env(VIEW_STAGE) ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(PART_SDC)
source $::env(RC_SCRIPT)
# The kit has one set of extraction rules, so the routed partition's
# parasitics are the same file at every corner.
if {$::env(VIEW_STAGE) eq "final"} {
    read_spef $out/final_ss.spef
} else {
    estimate_parasitics -placement
}

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name sph_part_$corner $views/sph_part_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/sph_part.lef
}
