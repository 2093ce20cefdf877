# =====================================================================
# floorplan.tcl
# Die, partitions, pins, rows and spine guidance
# =====================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------

# The die follows from the partition's outline, which its LEF gives.
source $::env(FLOW_DIR)/die.tcl

set part_master [[ord::get_db] findMaster sph_part]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

set plan [die_plan $part_width $part_height]
dict with plan {}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------

# Port edges face the trunk: east as drawn, west in the mirrored pair.
foreach {name x y orient} [list \
        u_part_sw $west_x $south_y R0 \
        u_part_nw $west_x $north_y R0 \
        u_part_se $east_x $south_y MY \
        u_part_ne $east_x $north_y MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

puts [format "floorplan: die %s x %s, partition %.3f x %.3f, trunk %s to %s, channel %s" \
    $die_width $die_height $part_width $part_height $trunk_left $trunk_right $channel]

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
