# =============================================================================
# floorplan.tcl
# Partition outline, macros, taps, scan cells and pins
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../common/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set site "NULL"
foreach lib [[ord::get_db] getLibs] {
    if {$site eq "NULL"} { set site [$lib findSite $site_name] }
}
set width  [expr {$core_sites * [$site getWidth] / double($dbu)}]
set height [expr {$core_rows * [$site getHeight] / double($dbu)}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $::env(TRACKS_SCRIPT)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Origins snap to 0.108 um in x (sites and M3 tracks) and 2.16 um in y (rows
# and M4 tracks), so every SRAM pin sits on a routing track.
proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set banks  [macros_of fakeram_256x128]
set istore [macros_of fakeram7_64x256]
if {[llength $banks] != 4 || [llength $istore] != 1} {
    error "floorplan: expected four fakeram_256x128 and one fakeram7_64x256, found [llength $banks] and [llength $istore]"
}

# The i store stands at the west end with its pins to the east. The banks
# follow in two facing pairs: the first of each pair is mirrored so that both
# pin edges face the pair's channel, and the pairs stand back to back.
lassign [macro_size $istore] istore_width istore_height
place_macro -macro_name $istore -orientation MY \
    -location [list 0 [snap [expr {$height - $istore_height}] 2.16]]

lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_y [snap [expr {$height - $bank_height}] 2.16]
set x [snap_up [expr {$istore_width + $istore_channel}] 0.108]
foreach {first second} $banks {
    place_macro -macro_name $first -orientation MY -location [list $x $bank_y]
    set x [snap_up [expr {$x + $bank_width + $channel_width}] 0.108]
    place_macro -macro_name $second -orientation R0 -location [list $x $bank_y]
    set x [snap_up [expr {$x + $bank_width + $back_gap}] 0.108]
}

foreach name [concat $istore $banks] {
    [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Scan cells
# -----------------------------------------------------------------------------

scan_swap scan_en

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lsort -dictionary $found
}

proc edge_span {span} {
    format "right:%s-%s" {*}$span
}

# The clock sits at the middle of the port edge, with reset and scan beside
# it; results are grouped south of it and records north.
place_pin -pin_name core_clk -layer $pin_layer -location [list $width [expr {$height / 2}]] \
    -force_to_die_boundary

set_io_pin_constraint -region [edge_span $result_span] -group -order \
    -pin_names [ports_matching {^res_}]
set_io_pin_constraint -region [edge_span $control_span] -group -order \
    -pin_names [ports_matching {^(core_rst_n|scan_)}]
set_io_pin_constraint -region [edge_span $record_span] -group -order \
    -pin_names [ports_matching {^rec_}]
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

source $flow_dir/pdn.tcl

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

check_macros
check_supplies
stage_figures 2_floorplan $out

write_db  $out/2_floorplan.odb
write_def $out/2_floorplan.def
