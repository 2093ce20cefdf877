# =============================================================================
# check_sdc.tcl
# Stand-alone read of one hand-off SDC
# =============================================================================

source [file join [file dirname [info script]] load_level.tcl]

# Nothing may be sourced from here on, so the SDC has to stand alone.
rename source {}
proc source {args} {
    error "the SDC sources [lindex $args end]"
}

set name [file rootname [file tail $::env(HANDOFF_SDC)]]
set failures {}

puts "check_sdc: reading $::env(HANDOFF_SDC)"
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    lappend failures "read_sdc stopped: $message"
}
puts "check_sdc: SDC read"

# Loads set after the parasitics are timed wrongly until they are read again.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# -----------------------------------------------------------------------------
# Constrained endpoints
# -----------------------------------------------------------------------------

sta::redirect_string_begin
set code [catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks} message]
set report [string trim [sta::redirect_string_end]]
if {$code} {
    lappend failures "check_setup stopped: $message"
}
if {$report ne ""} {
    lappend failures "check_setup is not clean:"
    foreach line [lrange [split $report \n] 0 9] {
        lappend failures "  $line"
    }
}

# -----------------------------------------------------------------------------
# Same constraints as the committed SDC in this mode
# -----------------------------------------------------------------------------

set applied [file join [file dirname $::env(HANDOFF_SDC)] $name.applied.sdc]
write_sdc -no_timestamp $applied
set streams [lmap path [list $::env(HANDOFF_APPLIED) $applied] { open $path }]
set expected [lsort [split [read [lindex $streams 0]] \n]]
set found [lsort [split [read [lindex $streams 1]] \n]]
foreach stream $streams {
    close $stream
}

# write_sdc lists the derates of a cell's libraries in no fixed order, so
# the lines are compared as sets.
if {$expected ne $found} {
    set missing {}
    foreach line $expected {
        if {$line ni $found} {
            lappend missing $line
        }
    }
    set extra {}
    foreach line $found {
        if {$line ni $expected} {
            lappend extra $line
        }
    }
    foreach line [lrange [concat $missing $extra] 0 2] {
        lappend failures "applied constraint [expr {$line in $missing ? "missing" : "added"}]: $line"
    }
    lappend failures "applied constraints differ from the committed SDC's as the generator read it:\
        [llength $missing] lines missing, [llength $extra] added"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "  worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (both corners)"
foreach failure $failures {
    puts "  $failure"
}
if {[llength $failures]} {
    puts "CHECK FAIL handoff_sdc $name"
} else {
    puts "CHECK PASS handoff_sdc $name"
}
