# =====================================================================
# check_flat_timing.tcl
# Setup and hold of both levels timed flat
# =====================================================================

set check_name "flat_timing"
source [file join [file dirname [info script]] check_levels_load.tcl]
set check_name "flat_timing $check_mode $check_corner $check_grade MHz"

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set out [check_env CHECK_OUT build/checks/flat_timing_$check_grade]
file mkdir $out
set stem [file join $out "${check_mode}_${check_corner}"]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stem.hold.rpt
report_parasitic_annotation -report_unannotated > $stem.parasitics.rpt

# ---------------------------------------------------------------------
# Timed registers
# ---------------------------------------------------------------------

# A register whose clock pin has no arrival is not timed at all, as
# behind a clock gate that case analysis stops.
set untimed {}
foreach pin $clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend untimed [get_full_name $pin]
    }
}
set registers [llength $clock_sinks]
set timed     [expr {$registers - [llength $untimed]}]

# A driver without parasitics counts when its net has a load. An adder's
# unused carry or sum output drives a net with nothing on it, which the
# extraction leaves out. Drivers that miss only some loads' parasitics are
# not counted.
set stream [open $stem.parasitics.rpt]
set annotation [split [read $stream] "\n"]
close $stream
if {![regexp {Found (\d+) unannotated drivers} [join $annotation "\n"] -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} [join $annotation "\n"] -> partial]} {
    check_fail "the parasitic annotation report was not read, see $stem.parasitics.rpt"
}
set unannotated 0
set unannotated_pins {}
set dangling 0
set read 0
set section ""
foreach line $annotation {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section whole
        continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
        set section partial
        continue
    }
    # Drivers stand one space in; a partial driver's loads stand deeper.
    if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        check_fail "the parasitic annotation report names $name, which is not found"
    }
    incr read
    set loads {}
    if {[llength $net]} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        incr unannotated
        lappend unannotated_pins $name
    } else {
        incr dangling
    }
}
if {$read != $listed} {
    check_fail "the parasitic annotation report lists $listed drivers without parasitics, of which $read were read"
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

set passed 1
set lines [list [format "period %.0f ps" $check_period]]
foreach {name value} [list setup $setup_wns hold $hold_wns] {
    if {abs($value) > 1e20} {
        set passed 0
        lappend lines [format "%-6s no path was timed  FAIL" $name]
        continue
    }
    set tns [expr {$name eq "setup" ? $setup_tns : $hold_tns}]
    set good [expr {$value >= 0}]
    set passed [expr {$passed && $good}]
    lappend lines [format "%-6s WNS %9.1f ps  TNS %11.1f ps%s" $name $value $tns [expr {$good ? "" : "  FAIL"}]]
}
set good [expr {$timed == $registers}]
set passed [expr {$passed && $good}]
lappend lines [format "clock sinks %d, timed %d%s" $registers $timed [expr {$good ? "" : "  FAIL"}]]
foreach pin [lrange $untimed 0 4] {
    lappend lines "untimed: $pin"
}
set good [expr {$unannotated == 0}]
set passed [expr {$passed && $good}]
lappend lines [format "unannotated drivers %d, and %d without a load%s" $unannotated $dangling [expr {$good ? "" : "  FAIL"}]]
if {$unannotated} {
    foreach name [lrange $unannotated_pins 0 4] {
        lappend lines "unannotated: $name"
    }
}
lappend lines "reports $stem.*.rpt"

foreach line $lines {
    puts "  $line"
}
puts "CHECK [expr {$passed ? "PASS" : "FAIL"}] $check_name"
exit [expr {!$passed}]
