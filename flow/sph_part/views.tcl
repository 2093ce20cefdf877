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
# the driver's delay to every arc.
set ::env(PART_VIEWS) 1
read_sdc $::env(PART_SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name sph_part_$corner $views/sph_part_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/sph_part.lef
}
