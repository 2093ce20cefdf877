# =============================================================================
# picture.tcl
# Layout picture of a placed block
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Spare groups, with PICTURE_SPARES set: each group's cells are highlighted
# and a yellow square is laid over the group's centre. A group is about
# 4 um wide and two rows high, a few pixels at this size, so the square is
# a text glyph, whose size does not scale with the view.
proc picture_spares {} {
    select -type Inst -name "spare_*" -highlight 0

    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        dict lappend groups $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![dict size $groups]} {
        error "picture: no spare cells in $::env(PICTURE_DEF)"
    }

    dict for {group corners} $groups {
        set xs {}
        set ys {}
        foreach {x1 y1 x2 y2} $corners {
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $dbu}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $dbu}]
        add_label -position [list $x $y] -anchor center -color yellow -size 16 "\u25a1"
    }
    puts "picture: [dict size $groups] spare groups marked"
}

# An ECO, with PICTURE_ECO naming its report: the spares it used carry a
# yellow square and the nets it routed again are drawn in red, over the
# area of the spares with a margin.
proc picture_eco {} {
    set stream [open $::env(PICTURE_ECO)]
    set section {}
    set spares {}
    set nets {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^Spares used} $line]} {
            set section spares
        } elseif {[regexp {^Nets routed again} $line]} {
            set section nets
        } elseif {![string match "  *" $line]} {
            set section {}
        } elseif {$section eq "spares"} {
            lappend spares [lindex $line 0]
        } elseif {$section eq "nets"} {
            lappend nets [lindex $line 0]
        }
    }
    close $stream
    if {![llength $spares] || ![llength $nets]} {
        error "picture: $::env(PICTURE_ECO) lists [llength $spares] spares and [llength $nets] nets"
    }

    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set xs {}
    set ys {}
    foreach name $spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no spare $name in $::env(PICTURE_DEF)"
        }
        select -type Inst -name $name -highlight 0
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]] -anchor center -color yellow -size 12 "\u25a0"
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach name $nets {
        select -type Net -name $name -highlight 4
    }
    set margin 10.0
    puts "picture: [llength $spares] spares and [llength $nets] nets of the ECO marked"
    list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] / $dbu + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + $margin}]
}

# Cells and macros only; rails and straps would cover them. The detailed view
# draws cells that are under a pixel at this size.
proc picture_save {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Instances/names" visible true
    if {[info exists ::env(PICTURE_SPARES)]} {
        gui::set_display_controls "Misc/Labels" visible true
        picture_spares
    }
    if {[info exists ::env(PICTURE_ECO)]} {
        gui::set_display_controls "Misc/Labels" visible true
        save_image -area [picture_eco] -width 1200 $::env(PICTURE_PNG)
        return
    }
    save_image -width 512 $::env(PICTURE_PNG)
}

gui::show picture_save false
