# =====================================================================
# die.tcl
# Die, columns, rows and trunk from the partition outline
# =====================================================================

# ---------------------------------------------------------------------
# Partition outline from its settings
# ---------------------------------------------------------------------

# The partition's core is its die, counted in sites and rows. The file
# is read in an interpreter of its own, so its variables stay there.
proc partition_outline {settings} {
    set stream [open $settings]
    set text [read $stream]
    close $stream

    set reader [interp create -safe]
    $reader eval $text
    set width  [format %.3f [expr {[$reader eval set core_sites] * 0.054}]]
    set height [format %.3f [expr {[$reader eval set core_rows] * 0.270}]]
    interp delete $reader
    list $width $height
}

# ---------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc die_plan {part_width part_height} {
    set site  0.054
    set row   0.270
    set gcell 0.57

    # Core margins of 18 sites on each side and two rows at the foot.
    # The top margin keeps the last row's rail inside the die.
    set core_left   0.972
    set core_bottom 0.540
    set top_margin  0.180

    # Each row of partitions stands on a multiple of 2.16 um, which is
    # a whole number of rows and of M4 tracks (0.048 um), so the
    # partitions' M4 pins fall on the top's tracks. The rows stand a
    # multiple of 10.8 um apart, which also puts the M6 straps of both
    # rows (5.4 um pitch) on one pitch. The channel then lies between
    # the least channel and 10.8 um more.
    set foot          12.0
    set least_channel 4.0
    set most_channel  10.0
    set south_y [snap_up $foot 2.16]
    set north_y [expr {$south_y + [snap_up [expr {$part_height + $least_channel}] 10.8]}]
    set channel [expr {$north_y - $south_y - $part_height}]

    # The trunk is a whole number of gcells, at least 52 (29.64 um).
    # The die is 1.2:1 in whole microns, set by whichever of the
    # height and the width needs more.
    set aspect      1.2
    set least_trunk [expr {52 * $gcell}]
    set need_height [expr {$north_y + $part_height + $top_margin}]
    set need_width  [expr {2 * ($core_left + $part_width) + $least_trunk}]
    set die_height  [expr {int(ceil(max($need_height, $need_width / $aspect) - 1e-6))}]
    set die_width   [expr {int(ceil($aspect * $die_height - 1e-6))}]

    set core_right [expr {$core_left + [snap_down [expr {$die_width - 2 * $core_left}] $site]}]
    set core_top   [expr {$core_bottom + [snap_down [expr {$die_height - $core_bottom - $top_margin}] $row]}]

    # Both port edges fall on the router's gcell grid, whose origin the
    # route moves onto the west column's edge.
    set west_x      $core_left
    set trunk_left  [expr {$west_x + $part_width}]
    set east_x      [expr {$trunk_left + [snap_down [expr {$core_right - $part_width - $trunk_left}] $gcell]}]
    set trunk_right $east_x

    if {$channel > $most_channel + 1e-6} {
        error [format "die_plan: a partition %.3f um tall leaves a channel of %.3f um, over %.1f" \
            $part_height $channel $most_channel]
    }
    if {$trunk_right - $trunk_left < $least_trunk - 1e-6 || $north_y + $part_height > $core_top + 1e-6} {
        error "die_plan: the partitions do not fit a die of $die_width x $die_height um"
    }

    set plan {}
    foreach name {die_width die_height core_left core_bottom core_right core_top west_x east_x
                  south_y north_y trunk_left trunk_right channel} {
        dict set plan $name [format %.3f [set $name]]
    }
    return $plan
}
