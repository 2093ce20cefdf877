# =====================================================================
# floorplan.tcl
# Die, partitions, pins, rows and spine guidance
# =====================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# ---------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------

# 1.2:1, with the pins along the south edge. The core starts 18 sites
# in from the west edge and two rows up from the south edge.
set die_width   346.0
set die_height  288.0
set site_width  0.054
set row_height  0.270

set core_left   0.972
set core_bottom 0.540
set core_right  [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width + 1e-6) * $site_width}]
set core_top    [expr {$core_bottom + floor(($die_height - $core_bottom - 0.18) / $row_height + 1e-6) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------

set part_master [[ord::get_db] findMaster sph_part]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# Rows stand on 2.16 um (a whole number of rows and of M4 tracks), so
# each partition's M4 pins land on the top's tracks. The north row is a
# whole number of 10.8 um steps above the south row, so both rows'
# M6 straps (5.4 um pitch) share one pitch.
set foot_height   12.0
set least_channel 4.0
set south_y [snap_up $foot_height 2.16]
set north_y [expr {$south_y + [snap_up [expr {$part_height + $least_channel}] 10.8]}]
set channel [expr {$north_y - $south_y - $part_height}]

# Both port edges fall on the router's 0.57 um gcell grid, whose origin
# the route moves onto the west edge. A gcell cut by a partition edge
# has no horizontal room, and the pins there overflowed.
set gcell 0.57
set west_x $core_left
set trunk_left  [expr {$west_x + $part_width}]
set east_x [expr {$trunk_left + floor(($core_right - $part_width - $trunk_left) / $gcell + 1e-6) * $gcell}]
set trunk_right $east_x

if {$north_y + $part_height > $core_top + 1e-6 || $channel > 10.0 || $trunk_right - $trunk_left < 29.5} {
    error "floorplan: a partition of $part_width x $part_height um does not fit the die, so the die and pin order must change"
}

# Port edges face the trunk: east as drawn, west in the mirrored pair.
foreach {name x y orient} [list \
        u_part_sw $west_x $south_y R0 \
        u_part_nw $west_x $north_y R0 \
        u_part_se $east_x $south_y MY \
        u_part_ne $east_x $north_y MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

puts [format "floorplan: partition %.3f x %.3f, trunk %.3f to %.3f, channel %.3f" \
    $part_width $part_height $trunk_left $trunk_right $channel]

# ---------------------------------------------------------------------
# Scan cells
# ---------------------------------------------------------------------

source $::env(FLOW_DIR)/../common/scan_swap.tcl
scan_swap scan_en

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

source $::env(FLOW_DIR)/place_pins.tcl

# ---------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------

# The channel between the rows of partitions stays plain outside the
# trunk, so its rows are cut back to the trunk.
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set channel_bottom [expr {round(($south_y + $part_height) * $dbu)}]
set channel_top    [expr {round($north_y * $dbu)}]
set row_left  [expr {round($core_left * $dbu) + int(ceil(($trunk_left - $core_left) * $dbu / $site_dbu)) * $site_dbu}]
set row_sites [expr {int((round($trunk_right * $dbu) - $row_left) / $site_dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
        set name   [$row getName]
        set orient [$row getOrient]
        set y      [$box yMin]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $row_left $y $orient HORIZONTAL $row_sites $site_dbu
    }
}

set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------
# Spine guidance
# ---------------------------------------------------------------------

source $::env(FLOW_DIR)/guidance.tcl

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

write_db  $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
