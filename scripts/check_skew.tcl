# =====================================================================
# check_skew.tcl
# Clock skew across both levels
# =====================================================================

set check_name "skew"
source [file join [file dirname [info script]] check_levels_load.tcl]
set check_name "skew $check_mode $check_corner"
set limit [check_env CHECK_SKEW_LIMIT 100]

# ---------------------------------------------------------------------
# Arrival at every sink
# ---------------------------------------------------------------------

# Skew is taken over every register and SRAM clock pin of both levels,
# so it bounds every pair, launch and capture alike.
set earliest {}
set latest   {}
set untimed  {}
foreach pin $clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend untimed [get_full_name $pin]
        continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

if {$earliest eq ""} {
    check_fail "no clock sink has an arrival"
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set passed [expr {$skew <= $limit && ![llength $untimed]}]

puts [format "  earliest  %8.1f ps  %s" {*}$earliest]
puts [format "  latest    %8.1f ps  %s" {*}$latest]
puts [format "  skew      %8.1f ps  (at most %g ps)%s" $skew $limit [expr {$skew <= $limit ? "" : "  FAIL"}]]
puts "  sinks     [llength $clock_sinks], without an arrival [llength $untimed]"
foreach pin [lrange $untimed 0 4] {
    puts "  untimed: $pin"
}
puts "CHECK [expr {$passed ? "PASS" : "FAIL"}] $check_name"
exit [expr {!$passed}]
