# =============================================================================
# reference_pin.tcl
# Reference pin that the level's SDC picks in one mode
# =============================================================================

source [file join [file dirname [info script]] load_level.tcl]

# The SDC is read as sign-off reads it: after the parasitics, in one mode,
# with the tree built and no view being written.
set mode $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE) ::env(PART_VIEWS)
read_sdc $::env(HANDOFF_SDC)

# -----------------------------------------------------------------------------
# Pick of each clock
# -----------------------------------------------------------------------------

# at_mean_arrival is asked again, which gives the pin that the SDC used,
# since nothing that moves a clock arrival has changed since.
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "reference_pin: at_mean_arrival gave no reference pin for $name: $words"
    }
    set pin [get_full_name [lindex $words [expr {$at + 1}]]]
    if {[info exists ::clock_arrival::chosen] && ![info exists ::clock_arrival::chosen($name,$pin)]} {
        error "reference_pin: the SDC used another pin for $name than $pin"
    }
    set mean {}
    foreach corner {SS FF} {
        lappend mean $corner [mean_clock_arrival $name $corner]
    }
    dict set clocks $name [dict create pin $pin mean $mean]
    puts [format "reference_pin: %s %s %s, mean arrival SS %.1f ps, FF %.1f ps" \
        $::env(HANDOFF_LEVEL) $mode $pin {*}[dict values $mean]]
}
if {![dict size $clocks]} {
    error "reference_pin: the SDC creates no clock"
}

# The shift mode's scan enable moves to the scan cells, as in the
# stand-alone file, which states the reason.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
        -filter "direction == input && name == SE"]
}

set stream [open $::env(HANDOFF_PICK) w]
puts $stream [list level $::env(HANDOFF_LEVEL) mode $mode clocks $clocks]
close $stream

# The constraints as applied, for the stand-alone file's check
write_sdc -no_timestamp $::env(HANDOFF_APPLIED)
