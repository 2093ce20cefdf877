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

# The mean clock arrival at the partition's registers, in ps from its clock
# pin. The top's tree adds the difference to the spine's registers ahead of
# each partition clock pin, which the tree builder does not see in the view.
if {$corner eq "SS"} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "views: no register of the partition has a clock arrival"
    }
    set stream [open $views/sph_part_$corner.latency w]
    puts $stream [format "%.1f" [expr {$total / $count}]]
    close $stream
    puts "views: mean register clock arrival [format %.1f [expr {$total / $count}]] ps over $count registers"
}
