# =============================================================================
# setup.tcl
# Libraries, design and constraints of the partition
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/reports.tcl

set out $::env(PART_OUT)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# From the clock tree on, hold is repaired at FF beside setup at SS.
if {[info exists ::env(PART_CORNERS)]} {
    define_corners {*}$::env(PART_CORNERS)
    foreach corner $::env(PART_CORNERS) {
        foreach lib [concat $::env(CELL_LIBS_$corner) $::env(SRAM_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(CELL_LIBS) $::env(SRAM_LIBS)] {
        read_liberty $lib
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[info exists start_db]} {
    read_db $start_db
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(PART_NETLIST)
    link_design sph_part
}

read_sdc $::env(PART_SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(LAYOUT_DONT_USE)
