# =====================================================================
# trunk_cuts.tcl
# Counts global routes across cuts of the trunk
# =====================================================================

# A net crosses a cut where one of its guides on a vertical layer spans
# the cut's height inside the trunk. The last line of each cut counts
# every net once, whatever its layers. Capacity is the layer's tracks in
# the trunk less those under supply straps at that height.

set trunk_box [list [expr {[[[$block findInst u_part_sw] getBBox] xMax]}] \
                    [expr {[[[$block findInst u_part_se] getBBox] xMin]}]]
lassign $trunk_box trunk_x1 trunk_x2

proc region_span {block name} {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    list [$box yMin] [$box yMax]
}
lassign [region_span $block arbiter]       arbiter_bottom arbiter_top
lassign [region_span $block south_station] south_bottom   south_top
lassign [region_span $block north_return]  return_bottom  return_top
lassign [region_span $block north_station] north_bottom   north_top
set channel_middle [expr {([[[$block findInst u_part_sw] getBBox] yMax] + [[[$block findInst u_part_nw] getBBox] yMin]) / 2}]

set cuts [list \
    "foot to arbiter"           [expr {[[[$block findInst u_part_sw] getBBox] yMin] + 500}] \
    "arbiter to station"        [expr {($arbiter_top + $south_bottom) / 2}] \
    "channel"                   $channel_middle \
    "return to station"         [expr {($return_top + $north_bottom) / 2}] \
    "above the north station"   [expr {$north_top + 2000}]]

set vertical_layers {M3 M5 M7}
set tech [ord::get_db_tech]

set out [open $report_dir/3_3_trunk_cuts.rpt w]
puts $out [format "%-24s %9s  %-6s %6s %6s %6s" cut y_um layer nets tracks free]

foreach {label y} $cuts {
    set crossing {}
    set total_free 0
    foreach layer_name $vertical_layers {
        set layer [$tech findLayer $layer_name]
        set nets {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            foreach guide [$net getGuides] {
                if {[[$guide getLayer] getName] ne $layer_name} continue
                set box [$guide getBox]
                if {[$box yMin] <= $y && [$box yMax] >= $y
                    && [$box xMax] > $trunk_x1 && [$box xMin] < $trunk_x2} {
                    lappend nets [$net getName]
                    break
                }
            }
        }

        set pitch [$layer getPitchX]
        set tracks [expr {($trunk_x2 - $trunk_x1) / $pitch}]
        set blocked 0
        foreach supply {VDD VSS} {
            foreach swire [[$block findNet $supply] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                    if {[$wire yMin] <= $y && [$wire yMax] >= $y
                        && [$wire xMax] > $trunk_x1 && [$wire xMin] < $trunk_x2} {
                        set blocked [expr {$blocked + ([$wire xMax] - [$wire xMin]) / double($pitch) + 1}]
                    }
                }
            }
        }
        set free [expr {int($tracks - $blocked)}]
        puts $out [format "%-24s %9.2f  %-6s %6d %6d %6d" $label [expr {$y / double($dbu)}] \
            $layer_name [llength $nets] $tracks $free]
        lappend crossing {*}$nets
        incr total_free $free
    }
    if {![llength $crossing]} {
        close $out
        error "trunk_cuts: no route crosses the cut $label, so the design has no global route"
    }
    puts $out [format "%-24s %9s  %-6s %6d %6s %6d" $label "" nets [llength [lsort -unique $crossing]] "" $total_free]
}
close $out
puts [exec cat $report_dir/3_3_trunk_cuts.rpt]
