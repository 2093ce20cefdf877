# =============================================================================
# scan_swap.tcl
# Swap flip-flops for their scan twins
# =============================================================================

# The twin of DFFHQNxN is SDFHxN of the same flavour, with the same QN
# polarity. Each flop keeps its name, place and nets, and SE goes to the scan
# enable. SI stays open until the chains are stitched.
proc scan_swap {enable_port} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
            lappend flops $inst SDFHx${size}_ASAP7_75t_$flavour
        }
    }

    set count 0
    foreach {inst twin_name} $flops {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan_swap: no master $twin_name"
        }
        set name   [$inst getName]
        set nets   {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set place  [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$place
            $scan setPlacementStatus $status
        }
        incr count
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
    }
    if {$left} {
        error "scan_swap: $left flip-flops have no scan twin"
    }
    puts "scan_swap: $count flip-flops swapped"
    return $count
}
