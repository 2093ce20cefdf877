# =============================================================================
# synth.tcl
# Synthesis of one level to ASAP7 cells
# =============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set threads [setting SYNTH_THREADS 4]
file mkdir $out

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Cells first, since the first file sets the time unit (ps), then the macros.
read_liberty [setting SYNTH_CELL_LIBS]
if {[setting SYNTH_MACRO_LIBS none] ne "none"} {
    read_liberty [setting SYNTH_MACRO_LIBS]
}
set_dont_use [setting SYNTH_DONT_USE]

# -----------------------------------------------------------------------------
# Design rules and registers
# -----------------------------------------------------------------------------

# Every register keeps its name and its polarity, so the equivalence check and
# the sign-off RTL comparison pair them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

set includes {}
foreach folder [setting SYNTH_INCLUDE none] {
    if {$folder ne "none"} { lappend includes -include $folder }
}
read_rtl -top $top {*}$includes [setting SYNTH_FILES]
link_design $top

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
write_netlist -flat $out/synth.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -format full > $out/synth_paths.txt
