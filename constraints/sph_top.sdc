# =====================================================================
# sph_top.sdc
# Timing constraints of the sph_top level
# =====================================================================

# Times in ps, loads in fF.

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# Sign-off names the mode. The flow reads this file without one, which
# gives the functional clock with scan_en left free.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
set sdc_signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

# ---------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------

# Speed grade in MHz: 800, the specification's, or 900. Sign-off names it
# in each mode of each grade's configuration; the flow leaves it unset and
# builds the one layout of both grades at the faster one. The router's
# port budgets below are in ps at both grades, since the router is
# adjacent and its delays do not scale with the period.
if {[info exists ::SPEED_GRADE]} {
    set sdc_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
    set sdc_grade $::env(SPEED_GRADE)
} else {
    set sdc_grade 900
}
set func_period [dict get {800 1250 900 1111} $sdc_grade]
set clock_period [dict get [list func $func_period shift 10000] $sdc_mode]

create_clock -name core_clk -period $clock_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# ---------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------

# Sign-off holds scan_en low in func and high in shift, so each mode
# times only its own paths. The flow leaves it free, so shift paths
# get hold repair too.
if {$sdc_signoff} {
    set_case_analysis [dict get {func 0 shift 1} $sdc_mode] [get_ports scan_en]
}

# ---------------------------------------------------------------------
# Router ports
# ---------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set input_budget  [dict get {func 560 shift 4000} $sdc_mode]
set output_budget [dict get {func 500 shift 4000} $sdc_mode]

set_input_delay  {*}$outside -max $input_budget  $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0              $data_outputs

# The flow leaves scan_en free but times it at the functional clock,
# where it never changes. Its late budget is zero in the flow, so that
# repair spends nothing on it. Sign-off times it in shift mode with the
# shift budget.
if {!$sdc_signoff} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their arcs take 10% at every
# corner. They are instances only in flat timing of both levels.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}
