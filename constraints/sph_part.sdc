# =============================================================================
# sph_part.sdc
# Partition constraints for every mode
# =============================================================================

# Times in ps, capacitances in fF. SIGNOFF_MODE is func or shift at sign-off;
# the flow leaves it unset and builds one layout for both modes.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# =============================================================================
# core_clk
# =============================================================================

# Speed grade in MHz: 800, the specification's, or 900. Sign-off names it
# in each mode of each grade's configuration; the flow leaves it unset and
# builds the one layout of both grades at the faster one.
if {[info exists ::SPEED_GRADE]} {
    set grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
    set grade $::env(SPEED_GRADE)
} else {
    set grade 900
}
set func_period [dict get {800 1250 900 1111} $grade]
set period [expr {$mode eq "shift" ? 10000 : $func_period}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# -----------------------------------------------------------------------------
# Scan enable by mode
# -----------------------------------------------------------------------------

# Case analysis: scan_en is held low in func and high in shift. The flow
# leaves it free, so one layout gets hold repair on the shift paths too.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, which every corner reads.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# =============================================================================
# Spine interface
# =============================================================================

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The views for the top are written without drivers, because the timing model
# would add the driver's delay to every arc.
if {![info exists ::env(PART_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 7 $data_outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# One budget serves all four placements. The spine's side of every port path
# takes 56% of the functional period from the mean clock arrival: 700 ps at
# 800 MHz, which leaves 510 ps inside after the setup uncertainty, and 623 ps
# at 900 MHz, which leaves 448 ps. In the shift mode the port paths keep the
# functional budget, which the 10 ns period covers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget  [dict get {800 700 900 623} $grade]

set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0       $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0       $data_outputs

# res_valid selects the west or east result bus and enables the return
# station's 145 registers, and that takes the spine up to 653 ps at SS. It
# gets 750 ps at both grades, which leaves the register at its pin 321 ps at
# 900 MHz.
set_output_delay {*}$outside -max 750 [get_ports res_valid]

# scan_out drives a top scan_out pin, which carries the router's 500 ps
# output budget in the func mode and lies up to 177 ps of the top's
# wiring from a partition. It gets 750 ps at both grades at sign-off,
# which leaves the chain's last cell 321 ps at 900 MHz. The flow keeps
# the shared budget, with which the frozen layout was closed, so that it
# rebuilds as it was.
if {$mode ne "flow"} {
    set_output_delay {*}$outside -max 750 [get_ports scan_out*]
}
