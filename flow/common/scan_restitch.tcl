# =============================================================================
# scan_restitch.tcl
# Scan chains rebuilt leaf by leaf once the clock tree stands
# =============================================================================

# Chains stitched by placement bands, before the tree exists, cross from
# one leaf of the clock tree to another at most hops. Between two leaves,
# and above all behind two different clock gates, the capture clock
# arrives later than the launch clock; the common path's credit covers
# only the shared part of the tree, and the derates widen the rest. In run
# signoff-05630ca, 14,653 of the partition's 19,302 SI hops changed leaf
# and 7,476 of them took a hold buffer, against 57 of the 4,649 hops that
# stayed on one leaf (runs/scan_hold.rst). Once the tree stands, the
# chains are therefore rebuilt leaf by leaf: the cells of each leaf net in
# a row, nearest first, and the leaves in a nearest-neighbour tour, so a
# chain changes leaf once a leaf and its hops stay short.
#
# heads: for each chain in order, the net that feeds its first SI.
# tails: for each chain, the input pin that its last QN drives (a port
# buffer or a partition's scan input).
proc scan_restitch {heads tails} {
    set block [ord::get_db_block]
    set chains [llength $heads]
    if {$chains != [llength $tails] || !$chains} {
        error "scan_restitch: [llength $heads] heads for [llength $tails] tails"
    }

    # Scan cells by the net that clocks them
    set groups [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan_restitch: [$inst getName] has no clock"
        }
        lassign [scan_centre $inst] x y
        dict lappend groups [$clock getName] [list $x $y $inst]
        incr total
    }
    if {$total < $chains} {
        error "scan_restitch: $total scan cells for $chains chains"
    }

    set order [scan_tour $groups]
    if {[llength $order] != $total} {
        error "scan_restitch: the tour holds [llength $order] of $total cells"
    }

    # Equal chains in the tour's order
    set lengths {}
    set leaf_changes 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set net [lindex $heads $chain]
        set previous_clock ""
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $order $index]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set clock [[[$inst findITerm CLK] getNet] getName]
            if {$previous_clock ne "" && $clock ne $previous_clock} { incr leaf_changes }
            set previous_clock $clock
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $net
        lappend lengths [expr {$last - $first + 1}]
    }
    set removed [scan_remove_dead_buffers]
    puts "scan_restitch: $total scan cells on [dict size $groups] clock nets in chains of\
        [join $lengths {, }], $leaf_changes changes of clock net, $removed unloaded buffers removed"
    return $lengths
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves in a nearest-neighbour tour from the core's south-west corner,
# by their cells' centroid; the cells of a leaf in a nearest-neighbour
# walk from the cell closest to where the tour stands.
proc scan_tour {groups} {
    set centres [dict create]
    dict for {name cells} $groups {
        set sx 0.0
        set sy 0.0
        foreach cell $cells {
            set sx [expr {$sx + [lindex $cell 0]}]
            set sy [expr {$sy + [lindex $cell 1]}]
        }
        dict set centres $name [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
    }

    set core [[ord::get_db_block] getCoreArea]
    set here [list [$core xMin] [$core yMin]]
    set order {}
    while {[dict size $centres]} {
        # Next leaf: the one whose centroid is nearest
        set best ""
        set best_distance 1e30
        dict for {name centre} $centres {
            set distance [expr {abs([lindex $centre 0] - [lindex $here 0]) + abs([lindex $centre 1] - [lindex $here 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $name
            }
        }
        dict unset centres $best

        # Its cells, nearest first
        set cells [dict get $groups $best]
        while {[llength $cells]} {
            set best_index 0
            set best_distance 1e30
            set index 0
            foreach cell $cells {
                set distance [expr {abs([lindex $cell 0] - [lindex $here 0]) + abs([lindex $cell 1] - [lindex $here 1])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best_index $index
                }
                incr index
            }
            set cell [lindex $cells $best_index]
            set cells [lreplace $cells $best_index $best_index]
            lappend order [lindex $cell 2]
            set here [lrange $cell 0 1]
        }
    }
    return $order
}

# The net that feeds a chain's first SI, found from its scan input port
# through port and repair buffers and inverter pairs.
proc scan_chain_head {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                if {$inverted} {
                    error "scan_restitch: the scan input behind $port is inverted"
                }
                return $net
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                set next [[$inst findITerm Y] getNet]
                set step 0
            } elseif {[string match INV* $master]} {
                set next [[$inst findITerm Y] getNet]
                set step 1
            }
        }
        if {$next ne "NULL"} {
            set inverted [expr {$inverted ^ $step}]
        }
        set net $next
    }
    error "scan_restitch: no scan input behind $port"
}

# Buffers whose output reaches no pin and no port go, until none is left.
# Stitching anew leaves the old hops' repair buffers so. Held cells, such as
# spare buffers, stay.
proc scan_remove_dead_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} continue
            if {[$inst isDoNotTouch]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                if {[$output getSigType] eq "CLOCK"} continue
                if {[llength [$output getBTerms]]} continue
                set loaded 0
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} { set loaded 1; break }
                }
                if {$loaded} continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# The input pin that a chain's last QN drives towards a scan output port:
# the port buffer's input, or the port itself where no buffer stands.
proc scan_port_tail {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_restitch: $port has no net"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            return [$inst findITerm A]
        }
        if {[string match SDFH* $master]} {
            return $bterm
        }
        error "scan_restitch: $port is driven by $master"
    }
    error "scan_restitch: $port has no driver"
}
