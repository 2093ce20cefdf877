# =====================================================================
# check_flat_timing.tcl
# Setup and hold of both levels timed flat
# =====================================================================

set check_name "flat_timing"
source [file join [file dirname [info script]] check_levels_load.tcl]
set check_name "flat_timing $check_mode $check_corner"

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set out [check_env CHECK_OUT build/checks/flat_timing]
file mkdir $out
set stem [file join $out "${check_mode}_${check_corner}"]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stem.hold.rpt
report_parasitic_annotation > $stem.parasitics.rpt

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

set stream [open $stem.parasitics.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    check_fail "the parasitic annotation report was not read, see $stem.parasitics.rpt"
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

set passed 1
set lines {}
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
lappend lines [format "unannotated drivers %d%s" $unannotated [expr {$good ? "" : "  FAIL"}]]
lappend lines "reports $stem.*.rpt"

foreach line $lines {
    puts "  $line"
}
puts "CHECK [expr {$passed ? "PASS" : "FAIL"}] $check_name"
exit [expr {!$passed}]
