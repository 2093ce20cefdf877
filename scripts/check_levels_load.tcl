# =====================================================================
# check_levels_load.tcl
# Both levels linked flat with their parasitics
# =====================================================================

# The caller sets check_name and sources this file. Inputs come from the
# environment, one corner and one mode a session.

proc check_fail {reason} {
    puts "  cannot run: $reason"
    puts "CHECK FAIL $::check_name"
    exit 1
}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    check_fail "$name is not set"
}

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

set check_mode    [check_env CHECK_MODE]
set check_corner  [check_env CHECK_CORNER]
set check_grade   [check_env SPEED_GRADE]
set check_libs    [check_env CHECK_LIBS]
set part_netlist  [check_env PART_NETLIST]
set top_netlist   [check_env TOP_NETLIST]
set part_spef     [check_env PART_SPEF]
set top_spef      [check_env TOP_SPEF]
set check_sdc     [check_env CHECK_SDC constraints/sph_top.sdc]
set top_module    [check_env CHECK_TOP sph_top]
set part_module   [check_env CHECK_PART sph_part]
set part_paths    [check_env CHECK_PART_PATHS "u_part_sw u_part_nw u_part_se u_part_ne"]

set missing {}
foreach path [concat $check_libs [list $part_netlist $top_netlist $part_spef $top_spef $check_sdc]] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    check_fail "missing [join $missing {, }]"
}

# ---------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------

foreach lib $check_libs {
    if {[catch {read_liberty $lib} message]} {
        check_fail "$lib was not read: $message"
    }
}

foreach netlist [list $part_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        check_fail "$netlist was not read: $message"
    }
}
if {[catch {link_design $top_module} message] || !$message} {
    check_fail "$top_module does not link: $message"
}

foreach path $part_paths {
    set instance [get_cells -quiet $path]
    if {![llength $instance]} {
        check_fail "$top_module has no instance $path"
    }
    if {[get_property $instance ref_name] ne $part_module} {
        check_fail "$path is a [get_property $instance ref_name], not a $part_module"
    }
    if {![llength [get_cells -quiet $path/*]]} {
        check_fail "$path has no cells, so the partition netlist was not linked into it"
    }
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

if {[catch {read_spef $top_spef} message] || !$message} {
    check_fail "$top_spef was not read: $message"
}
foreach path $part_paths {
    if {[catch {read_spef -path $path $part_spef} message] || !$message} {
        check_fail "$part_spef was not read into $path: $message"
    }
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The SDC picks the mode from SIGNOFF_MODE, the period from SPEED_GRADE
# and the propagated clock from clock_tree_built, as in sign-off.
set ::SIGNOFF_MODE    $check_mode
set ::SPEED_GRADE     $check_grade
set ::clock_tree_built 1
if {[catch {read_sdc $check_sdc} message]} {
    check_fail "$check_sdc was not read: $message"
}
if {![llength [all_clocks]]} {
    check_fail "$check_sdc defines no clock"
}
set check_period [get_property [lindex [all_clocks] 0] period]

# The timer passes no clock edge through the kit's clock gate while its
# test enable is held at 1, and the registers behind it would drop out of
# timing. In the shift mode, scan_en is therefore held at the scan cells'
# enables alone, and the clock gates' test enables stay free.
if {$check_mode eq "shift"} {
    set scan_enables [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] \
                          -filter "direction == input && name == SE"]
    if {![llength $scan_enables]} {
        check_fail "no scan cell's SE pin was found for the shift mode"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
}

# ---------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------

# Register clock pins and the SRAM clock pins, which join the same tree
set clock_sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
    set clock_sinks [concat $clock_sinks [get_pins -quiet [get_full_name $macro]/clk]]
}
if {![llength $clock_sinks]} {
    check_fail "no register was found"
}
