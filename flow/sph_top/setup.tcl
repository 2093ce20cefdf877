# =====================================================================
# setup.tcl
# Reads the top's views, design and constraints
# =====================================================================

set platform  $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)

set_thread_count $::env(TOP_THREADS)

# ---------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------

# From the clock tree on, hold is repaired at FF beside setup at SS,
# each corner with the partition's view of its own.
if {[info exists ::env(TOP_CORNERS)]} {
    define_corners {*}$::env(TOP_CORNERS)
    foreach corner $::env(TOP_CORNERS) {
        foreach lib [concat $::env(TOP_LIBS_$corner) $::env(PART_LIB_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(TOP_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(PART_LIB)
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

# A stage starts from the database of the stage before it, or from
# the netlist at the floorplan.
if {[info exists start_db]} {
    read_db $start_db
} else {
    foreach lef $::env(TOP_LEFS) {
        read_lef $lef
    }
    read_lef $::env(PART_LEF)
    read_verilog $::env(TOP_NETLIST)
    link_design sph_top
}

read_sdc $::env(TOP_SDC)

# ---------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------

source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance. These are the
# extraction rules' values, so that drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(TOP_DONT_USE)

# M1 carries cell pins only. M8 and M9 carry power only.
if {[info exists start_db]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
