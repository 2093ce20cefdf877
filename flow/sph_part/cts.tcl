# =============================================================================
# cts.tcl
# Clock tree, port budgets behind it, and repair
# =============================================================================

set start_db $::env(PART_OUT)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../common/scan_restitch.tcl
source $flow_dir/../common/spares.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The SRAMs' clock pins are taken off the clock before the tree is built and
# hung on its nearest leaf after. On one macro tree they would be clocked well
# ahead of their flip-flops and cost hold buffers on every input.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

spare_free_flops
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# Leaves of the tree are the buffer outputs behind the SRAM's own clock net,
# with no gate on the way, that clock scan cells.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set clocks_cells 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[string match SDFH* $master] && [[$load getMTerm] getName] eq "CLK"} {
                set clocks_cells 1
            }
        }
        if {$clocks_cells} { lappend leaves $net }
    }
    return $leaves
}

proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_leaf_buffer {inst root} {
    lassign [pin_centre [$inst findITerm clk]] pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach net [tree_leaves $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set place [[$driver getInst] getBBox]
        set x [$place xMin]
        set y [$place yMin]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$driver getInst]
        }
    }
    return $best
}

# Each SRAM gets a clock buffer of its own beside its pin, driven from the
# parent net of the nearest leaf, so it is clocked with that leaf's cells.
# Hung straight on a leaf, three SRAMs once shared one leaf, whose 93 um of
# wire then gave its flip-flops 120 ps of clock slew at TT.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
set index 0
foreach {inst net} $sram_clocks {
    set leaf_buffer [nearest_leaf_buffer $inst $net]
    if {$leaf_buffer eq ""} {
        error "cts: no leaf of the tree for [$inst getName]"
    }
    set parent [[$leaf_buffer findITerm A] getNet]

    set name sram_clock_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
    set clock_net [odb::dbNet_create $block $name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    [$inst findITerm clk] connect $clock_net

    # The pin edge faces the channel, on whichever side of the SRAM it lies.
    lassign [pin_centre [$inst findITerm clk]] pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    set y [expr {min($pin_y, [[$block getDieArea] yMax] - 2 * $offset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect

# -----------------------------------------------------------------------------
# Scan chains by leaf
# -----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed; they are
# rebuilt leaf by leaf now, with the same ports and equal lengths (see
# scan_restitch for the paths that call for it).
set scan_heads {}
set scan_tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_heads [scan_chain_head "scan_in\[$chain\]"]
    lappend scan_tails [scan_port_tail "scan_out\[$chain\]"]
}
scan_restitch $scan_heads $scan_tails
spare_hold_flops

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The rebuilt chains' first and last hops run to the scan ports, which can
# be far from where the tour starts or ends: their slew and load are
# repaired before timing.
repair_design
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $out
check_macros
check_supplies
report_clock_skew > $out/4_cts.skew.rpt
stage_timing  4_cts $out
stage_figures 4_cts $out

write_db      $out/4_cts.odb
write_def     $out/4_cts.def
write_verilog $out/4_cts.v
