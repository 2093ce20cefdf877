# =============================================================================
# scan_stitch.tcl
# Stitch scan chains by placement
# =============================================================================

# Scan cells are ordered in a serpentine over bands one strap pitch tall and
# cut into equal chains. Chain k runs from scan_in[k] to scan_out[k]; every
# stage passes QN, so the chain inverts at each cell.
proc scan_stitch {chains band_um} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set band  [expr {round($band_um * $dbu)}]

    set cells {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend cells [list $row $key [$inst getName] $inst]
    }
    set cells [lsort -integer -index 1 $cells]
    set cells [lsort -integer -index 0 $cells]
    set total [llength $cells]
    if {$total < $chains} {
        error "scan_stitch: $total scan cells for $chains chains"
    }

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$net eq "NULL"} {
            error "scan_stitch: scan_in\[$chain\] has no net"
        }
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $cells $index 3]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
        }
        scan_drive_output "scan_out\[$chain\]" $net
        lappend lengths [expr {$last - $first + 1}]
    }
    puts "scan_stitch: $total scan cells in chains of [join $lengths {, }]"
    return $lengths
}

# The netlist drives each scan output from a constant through a port buffer,
# which is kept and given the chain's last QN.
proc scan_drive_output {port net} {
    set block [ord::get_db_block]
    set out   [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        error "scan_stitch: $port has no driver"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
        error "scan_stitch: $port is driven by [[[$driver getInst] getMaster] getName], not by a buffer"
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
    scan_drop_constant $old
}

# A tie cell whose net lost its last reader goes.
proc scan_drop_constant {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
