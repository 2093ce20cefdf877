# =============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# =============================================================================

# Cells of one group, by name suffix. The flip-flop is a scan cell, so it is
# clocked by the tree and stitched into its local chain like any other.
set spare_kinds {
    inv_0   INVx1_ASAP7_75t_L
    inv_1   INVx1_ASAP7_75t_L
    nand2   NAND2x1_ASAP7_75t_L
    nor2    NOR2x1_ASAP7_75t_L
    aoi21   AOI21x1_ASAP7_75t_L
    oai21   OAI21x1_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L
    buf     BUFx2_ASAP7_75t_L
    flop    SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Placed logic cells, without taps, ties, macros and earlier spares
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TIE* [$master getName]]} continue
        if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
        lappend cells $inst
    }
    return $cells
}

# Squares of a grid from an origin, each with the cell nearest its centre,
# and with the count and centroid of the cells that match the patterns.
proc spare_squares {cells pitch origin_x origin_y patterns} {
    set squares [dict create]
    foreach inst $cells {
        lassign [spare_centre $inst] x y
        set column [expr {int(floor(double($x - $origin_x) / $pitch))}]
        set row    [expr {int(floor(double($y - $origin_y) / $pitch))}]
        set centre_x [expr {$origin_x + $column * $pitch + $pitch / 2}]
        set centre_y [expr {$origin_y + $row * $pitch + $pitch / 2}]
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        set key "$column $row"
        if {![dict exists $squares $key]} {
            dict set squares $key [dict create distance $distance x $x y $y matched {}]
        } elseif {$distance < [dict get $squares $key distance]} {
            dict set squares $key distance $distance
            dict set squares $key x $x
            dict set squares $key y $y
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict with squares $key { lappend matched [list $x $y] }
                break
            }
        }
    }
    return $squares
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# One group goes to the logic cell nearest the centre of every square that
# holds logic. Where changes are likeliest, the dense_count squares with the
# most cells that match the patterns get a second group, at the matching
# cell nearest the centroid of those cells.
proc spare_groups {pitch_um origin_um dense_patterns dense_count clock_net scan_enable_net} {
    global spare_kinds spare_tie
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set pitch [expr {round($pitch_um * $dbu)}]
    lassign $origin_um origin_x origin_y
    set origin_x [expr {round($origin_x * $dbu)}]
    set origin_y [expr {round($origin_y * $dbu)}]

    set squares [spare_squares [spare_logic_cells] $pitch $origin_x $origin_y $dense_patterns]
    set sites {}
    set ranked {}
    dict for {key square} $squares {
        lappend sites [list [dict get $square x] [dict get $square y]]
        set matched [dict get $square matched]
        if {[llength $matched]} {
            lappend ranked [list [llength $matched] $key]
        }
    }
    set coarse [llength $sites]
    foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {$dense_count - 1}]] {
        set matched [dict get $squares [lindex $entry 1] matched]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $matched {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set mean_x [expr {$sum_x / [llength $matched]}]
        set mean_y [expr {$sum_y / [llength $matched]}]
        set best ""
        foreach point $matched {
            set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}$point]
            }
        }
        lappend sites [lrange $best 1 2]
    }

    set group 0
    foreach site $sites {
        lassign $site x y
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set offset [[$tie getMaster] getWidth]

        foreach {kind master_name} $spare_kinds {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$inst findITerm [$mterm getName]]
                switch [$mterm getName] {
                    CLK     { $pin connect $clock_net }
                    SE      { $pin connect $scan_enable_net }
                    SI      {}
                    default { $pin connect $low }
                }
            }
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [$master getWidth]}]
        }
        incr group
    }
    global_connect

    # The flip-flops are held once the scan stitch has connected their SI.
    set_dont_touch [get_cells -quiet {spare_*_inv_* spare_*_nand2 spare_*_nor2 spare_*_aoi21 spare_*_oai21
                                      spare_*_xor2 spare_*_buf spare_*_tie}]
    set_dont_touch [get_nets spare_*_low]
    puts "spares: $group groups ($coarse at $pitch_um um, [expr {$group - $coarse}] more where changes are likeliest),\
        [expr {$group * ([llength $spare_kinds] / 2 + 1)}] cells"
    return $group
}

# Legal places are kept from here on.
proc spare_fix {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        incr count
    }
    puts "spares: $count cells fixed in place"
}

# The tree builder stops on a held sink, and the restitch rewires scan
# pins, so the flip-flops are let go for those two steps alone.
proc spare_free_flops {} {
    set flops [get_cells -quiet spare_*_flop]
    if {[llength $flops]} {
        unset_dont_touch $flops
    }
}

proc spare_hold_flops {} {
    set flops [get_cells -quiet spare_*_flop]
    if {[llength $flops]} {
        set_dont_touch $flops
    }
    puts "spares: [llength $flops] flip-flops held"
}
