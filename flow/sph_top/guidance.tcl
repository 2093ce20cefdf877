# =====================================================================
# guidance.tcl
# Places spine groups beside the partition pins they serve
# =====================================================================

# Each group of spine cells is held to a box across the trunk, centred
# on the named pins of one partition and just tall enough for the group
# at the density below. The placer closes such a box to other cells, so
# the boxes are kept small to leave the trunk free for the buses.
# Pair 0 is the south pair and pair 1 the north pair. Names are matched
# without their escapes.
#   group          cells                                      partition   pins
set guidance {
    south_station  {*g_station?0?.u_station.*}                u_part_sw   rec_*
    north_station  {*g_station?1?.u_station.*}                u_part_nw   rec_*
    arbiter        {*u_arbiter.* *g_return?0?.u_return.*}     u_part_sw   res_*
    north_return   {*g_return?1?.u_return.*}                  u_part_nw   res_*
}

set guide_density 0.35
set guide_least   5.4

set box_x1 [expr {round(($trunk_left + $halo) * $dbu)}]
set box_x2 [expr {round(($trunk_right - $halo) * $dbu)}]
set box_width [expr {($box_x2 - $box_x1) / double($dbu)}]

foreach {group patterns part pins} $guidance {
    set low  1e12
    set high -1e12
    foreach iterm [[$block findInst $part] getITerms] {
        if {[string match $pins [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set low  [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    if {$high < $low} {
        error "guidance: $part has no pin $pins"
    }

    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                break
            }
        }
    }
    if {![llength $members]} {
        error "guidance: no cell matches $patterns"
    }

    set height [expr {max($guide_least, $area / $guide_density / $box_width)}]
    set middle [expr {($low + $high) / 2.0 / $dbu}]
    set y1 [expr {max($middle - $height / 2, $core_bottom)}]
    set y2 [expr {min($y1 + $height, $core_top)}]
    set y1 [expr {$y2 - $height}]

    set region [odb::dbRegion_create $block $group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $box_x1 [expr {round($y1 * $dbu)}] $box_x2 [expr {round($y2 * $dbu)}]
    set cells [odb::dbGroup_create $region $group]
    foreach inst $members {
        $cells addInst $inst
    }
    puts [format "guidance: %-14s %5d cells, %7.1f um2, y %.2f to %.2f" $group [llength $members] \
        $area $y1 $y2]
}
