# =============================================================================
# reference_pin.tcl
# Reference pin that the level's SDC picks in one mode
# =============================================================================

source [file join [file dirname [info script]] load_level.tcl]

# The SDC is read as sign-off reads it: after the parasitics, in one mode
# and speed grade, with the tree built and no view being written.
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set ::SIGNOFF_MODE $mode
set ::SPEED_GRADE $grade
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SPEED_GRADE) ::env(PART_VIEWS)
read_sdc $::env(HANDOFF_SDC)

# -----------------------------------------------------------------------------
# Pick of each clock
# -----------------------------------------------------------------------------

# The pin is read back from the constraints as applied (below), which name
# the pin that the SDC used. Asking at_mean_arrival again gave that pin in
# release 1.0, but in release 1.1 two registers lay within rounding of the
# mean and the second ask gave the other one, so the stand-alone file named
# a pin that sign-off's reading of the SDC had not.
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean {}
    foreach corner {SS FF} {
        lappend mean $corner [mean_clock_arrival $name $corner]
    }
    dict set clocks $name [dict create mean $mean]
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

# The constraints as applied, for the stand-alone file's check
write_sdc -no_timestamp $::env(HANDOFF_APPLIED)

# Each clock's reference pin, as the applied constraints name it: exactly
# one pin a clock, or the pick fails.
set stream [open $::env(HANDOFF_APPLIED)]
set applied [read $stream]
close $stream
set named [dict create]
foreach line [split $applied "\n"] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock_name pin]} {
        if {![dict exists $named $clock_name] || $pin ni [dict get $named $clock_name]} {
            dict lappend named $clock_name $pin
        }
    }
}
dict for {name entry} $clocks {
    set pins [expr {[dict exists $named $name] ? [dict get $named $name] : {}}]
    if {[llength $pins] != 1} {
        error "reference_pin: the applied constraints name [llength $pins] reference pins for $name: $pins"
    }
    set pin [lindex $pins 0]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    set asked [expr {$at < 0 ? "none" : [get_full_name [lindex $words [expr {$at + 1}]]]}]
    if {$asked ne $pin} {
        puts "reference_pin: at_mean_arrival now gives $asked; the constraints used $pin"
    }
    dict set clocks $name pin $pin
    puts [format "reference_pin: %s %s MHz %s %s, mean arrival SS %.1f ps, FF %.1f ps" \
        $::env(HANDOFF_LEVEL) $grade $mode $pin {*}[dict values [dict get $entry mean]]]
}

set stream [open $::env(HANDOFF_PICK) w]
puts $stream [list level $::env(HANDOFF_LEVEL) mode $mode grade $grade clocks $clocks]
close $stream
