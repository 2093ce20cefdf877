# =====================================================================
# report_load.tcl
# One level, or both flat, loaded for a timing report
# =====================================================================

# The caller sets report_name and sources this file. REPORT_LEVEL picks
# the partition alone, the top alone or both levels flat; the other
# inputs are those of check_levels_load.tcl.

proc report_fail {reason} {
    puts "  cannot run: $reason"
    puts "REPORT FAIL $::report_name"
    exit 1
}

proc report_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    report_fail "$name is not set"
}

set report_level  [report_env REPORT_LEVEL]
set report_corner [report_env CHECK_CORNER]
set report_mode   [report_env CHECK_MODE func]
set report_grade  [report_env SPEED_GRADE]
set report_name   "$report_name $report_level $report_corner"

# ---------------------------------------------------------------------
# Both levels flat
# ---------------------------------------------------------------------

if {$report_level eq "flat"} {
    set check_name $report_name
    source [file join [file dirname [info script]] check_levels_load.tcl]
    set report_period $check_period
    return
}

# ---------------------------------------------------------------------
# One level alone
# ---------------------------------------------------------------------

set report_libs [report_env CHECK_LIBS]
switch $report_level {
    part {
        set design  sph_part
        set netlist [report_env PART_NETLIST]
        set spef    [report_env PART_SPEF]
        set sdc     [report_env PART_SDC constraints/sph_part.sdc]
    }
    top {
        set design  sph_top
        set netlist [report_env TOP_NETLIST]
        set spef    [report_env TOP_SPEF]
        set sdc     [report_env CHECK_SDC constraints/sph_top.sdc]
        lappend report_libs [report_env PART_VIEW]
    }
    default {
        report_fail "REPORT_LEVEL is $report_level, not part, top or flat"
    }
}

set missing {}
foreach path [concat $report_libs [list $netlist $spef $sdc]] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    report_fail "missing [join $missing {, }]"
}

foreach lib $report_libs {
    if {[catch {read_liberty $lib} message]} {
        report_fail "$lib was not read: $message"
    }
}
if {[catch {read_verilog $netlist} message]} {
    report_fail "$netlist was not read: $message"
}
if {[catch {link_design $design} message] || !$message} {
    report_fail "$design does not link: $message"
}

# The top alone must see each partition as the cell of its view, never as
# an empty module of the netlist.
if {$design eq "sph_top"} {
    foreach instance [get_cells -quiet u_part_*] {
        if {![llength [get_lib_cells -quiet */[get_property $instance ref_name]]]} {
            report_fail "[get_full_name $instance] is not bound to the partition's view"
        }
    }
    if {[llength [get_cells -quiet u_part_*]] != 4} {
        report_fail "the top has [llength [get_cells -quiet u_part_*]] partition instances, not 4"
    }
}

if {[catch {read_spef $spef} message] || !$message} {
    report_fail "$spef was not read: $message"
}

# The partition's SDC leaves its input drivers out when PART_VIEWS is set,
# as for writing the views, so it is cleared to time the partition alone.
unset -nocomplain ::env(PART_VIEWS)
set ::SIGNOFF_MODE     $report_mode
set ::SPEED_GRADE      $report_grade
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    report_fail "$sdc was not read: $message"
}
if {![llength [all_clocks]]} {
    report_fail "$sdc defines no clock"
}
set report_period [get_property [lindex [all_clocks] 0] period]
