# =====================================================================
# scan_stitch.tcl
# Stitches the spine's scan cells ahead of the partition chains
# =====================================================================

# Chain k runs from scan_in[k] through an eighth of the spine's scan
# cells, in a serpentine over bands one strap pitch tall, into
# partition chain k mod 2 of the partition that ends it (the RTL joins
# that partition's scan_out to scan_out[k]).
set scan_band [expr {round(5.4 * $dbu)}]
set scan_ends {u_part_sw u_part_sw u_part_nw u_part_nw u_part_se u_part_se u_part_ne u_part_ne}
set scan_chains [llength $scan_ends]

set scan_cells {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $scan_band}]
    lappend scan_cells [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set scan_cells [lsort -integer -index 0 [lsort -integer -index 1 $scan_cells]]
set scan_total [llength $scan_cells]
if {$scan_total < $scan_chains} {
    error "scan_stitch: $scan_total scan cells for $scan_chains chains"
}

set scan_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set part [$block findInst [lindex $scan_ends $chain]]
    set part_in [$part findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$part_in eq "NULL" || $port_net eq "NULL" || [$part_in getNet] ne $port_net} {
        error "scan_stitch: scan_in\[$chain\] does not reach [lindex $scan_ends $chain] as the RTL has it"
    }
    $part_in disconnect

    set first [expr {$chain * $scan_total / $scan_chains}]
    set last  [expr {($chain + 1) * $scan_total / $scan_chains - 1}]
    set net $port_net
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $scan_cells $index 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }
    $part_in connect $net
    lappend scan_lengths [expr {$last - $first + 1}]
}
puts "scan_stitch: $scan_total spine scan cells in chains of [join $scan_lengths {, }]"
