# =============================================================================
# reports.tcl
# Stage reports and flow checks
# =============================================================================

# -----------------------------------------------------------------------------
# Figures of one stage
# -----------------------------------------------------------------------------

proc stage_figures {stage folder} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]]} {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set figures [dict create \
        stage       $stage \
        wns_ps      [format %.1f [worst_slack -max]] \
        tns_ps      [format %.1f [total_negative_slack -max]] \
        hold_ps     [format %.1f [worst_slack -min]] \
        cells       $cells \
        slvt_pct    [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
        cell_um2    [format %.1f $cell_area] \
        macro_um2   [format %.1f $macro_area] \
        core_um2    [format %.1f $core_area] \
        util_pct    [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]

    set file [open $folder/$stage.figures w]
    dict for {key value} $figures { puts $file [format "%-10s %s" $key $value] }
    close $file
    return $figures
}

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

proc stage_timing {stage folder} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $folder/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/$stage.drv.rpt
    report_tns > $folder/$stage.tns.rpt
}

# -----------------------------------------------------------------------------
# Flow checks
# -----------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers and loops stop the flow.
proc check_constraints {folder} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks > $folder/check_setup.rpt
    set file [open $folder/check_setup.rpt]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        error "constraints: check_setup reports problems, see $folder/check_setup.rpt"
    }
}

# Every macro is placed and fixed, inside the core, on the manufacturing grid
# and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        foreach {x0 y0 x1 y1} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] break
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {![llength $boxes]} {
        error "macros: the design holds no macro"
    }
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                incr open
                if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are not on their net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
