# =====================================================================
# report_scan_hold.tcl
# Hold paths into the scan cells' SI and D inputs of one level
# =====================================================================

# Run by report_timing.sh with REPORT_LEVEL part or top, at FF in the
# func mode. A hop is the worst hold path into one scan cell's input
# from the register that launches it. For each hop the report gives the
# launch clock's earliest and the capture clock's latest arrival (both
# derated), the common path's credit, the cell's hold constraint, the
# data delay, the hold buffers on the path and where the two clock pins
# sit in the tree: on one leaf net, on two leaves behind one clock gate,
# or behind different gates or none. A section per pin sums them up; a
# hold buffer on several hops (a shared net) counts once there.

set report_name scan_hold
source [file join [file dirname [info script]] report_load.tcl]

set out [report_env REPORT_OUT build/reports/scan_hold]
file mkdir $out
set ps 1e-12

# The clock's hold uncertainty, which the required time holds
set hold_uncertainty [report_env SCAN_HOLD_UNCERTAINTY 10]

# ---------------------------------------------------------------------
# Clock tree position of a clock pin
# ---------------------------------------------------------------------

# The first clock gate found walking back from a leaf net through
# buffers and inverters, or "" for an ungated branch.
array set gate_of_net {}
proc clock_gate_of {net} {
    if {[info exists ::gate_of_net($net)]} {
        return $::gate_of_net($net)
    }
    set gate ""
    set walk $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set drivers [get_pins -quiet -of_objects [get_nets $walk] -filter "direction==output"]
        if {![llength $drivers]} break
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set ref  [get_property $cell ref_name]
        if {[string match ICG* $ref]} {
            set gate [get_full_name $cell]
            break
        }
        if {![regexp {^(BUF|INV|HB)} $ref]} break
        set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {![llength $input]} break
        set walk [get_full_name [get_nets -of_objects [lindex $input 0]]]
    }
    set ::gate_of_net($net) $gate
    return $gate
}

proc clock_net_of {inst} {
    return [get_full_name [get_nets -of_objects [get_pins $inst/CLK]]]
}

proc quantiles {values} {
    set sorted [lsort -real $values]
    set last [expr {[llength $sorted] - 1}]
    set result {}
    foreach q {0 0.05 0.5 0.95 1} {
        lappend result [lindex $sorted [expr {int(round($q * $last))}]]
    }
    return [format "min %.1f  p5 %.1f  median %.1f  p95 %.1f  max %.1f ps" {*}$result]
}

# ---------------------------------------------------------------------
# One pin of every scan cell
# ---------------------------------------------------------------------

proc report_pin {pin_name section} {
    global ps hold_uncertainty out report_level report_corner

    set pins {}
    foreach pin [get_pins -quiet -hierarchical */$pin_name -filter "direction==input"] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        report_fail "no $pin_name pins of scan cells"
    }
    set ends [find_timing_paths -path_delay min -to $pins \
                  -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1]

    # The path ends are read first and in full: a later query of a pin's
    # arrival may search again and free them.
    set found {}
    foreach end $ends {
        if {![$end is_check]} continue
        set path [$end path]
        # The path's pins run from the endpoint back to the clock source;
        # the data part ends at the launching cell's output.
        set start [get_full_name [[$path start_path] pin]]
        set holds {}
        foreach pin [lrange [$path pins] 1 end] {
            if {[get_full_name $pin] eq $start} break
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
                && [regexp {^(hold[0-9]+)/} [get_full_name $pin] -> name]} {
                lappend holds $name
            }
        }
        lappend found [list [file dirname [get_full_name [$end pin]]] $start $holds \
            [expr {[$end target_clk_delay] / $ps}] [expr {[$end margin] / $ps}] \
            [expr {[$end data_required_time] / $ps}] [expr {[$end data_arrival_time] / $ps}] \
            [expr {[$end slack] / $ps}]]
    }
    unset ends

    set csv [open $out/${report_level}_${report_corner}_${pin_name}_hops.csv w]
    puts $csv "endpoint,launch,slack_ps,launch_clock_ps,capture_clock_ps,credit_ps,lateness_ps,hold_constraint_ps,data_delay_ps,hold_buffers,tree"
    set rows {}
    set elsewhere 0
    set elsewhere_buffers [dict create]
    foreach hop $found {
        lassign $hop end_inst start holds capture margin required arrival slack
        set start_pin [get_pins -quiet $start]
        if {![llength $start_pin] || [get_property $start_pin is_port]
            || ![string match SDFH* [get_property [get_cells -of_objects $start_pin] ref_name]]} {
            # A chain's first hop from a port still counts its hold buffers.
            incr elsewhere
            foreach name $holds {
                dict set elsewhere_buffers $name 1
            }
            continue
        }
        set launch_inst [file dirname $start]
        set launch [get_property [get_pins $launch_inst/CLK] arrival_min_rise]
        # required = capture + uncertainty + hold constraint - credit
        set credit [expr {$capture + $hold_uncertainty + $margin - $required}]
        set lateness [expr {$capture - $launch - $credit}]

        set launch_net  [clock_net_of $launch_inst]
        set capture_net [clock_net_of $end_inst]
        set launch_gate  [clock_gate_of $launch_net]
        set capture_gate [clock_gate_of $capture_net]
        if {$launch_net eq $capture_net} {
            set tree "one leaf"
        } elseif {$launch_gate eq $capture_gate} {
            set tree [expr {$launch_gate eq "" ? "two ungated leaves" : "two leaves, one gate"}]
        } elseif {$launch_gate eq ""} {
            set tree "ungated to gated"
        } elseif {$capture_gate eq ""} {
            set tree "gated to ungated"
        } else {
            set tree "two gates"
        }
        lappend rows [list $slack $lateness $holds $tree [expr {$capture - $launch}]]
        puts $csv [join [list $end_inst $launch_inst [format %.2f $slack] [format %.2f $launch] \
            [format %.2f $capture] [format %.2f $credit] [format %.2f $lateness] [format %.2f $margin] \
            [format %.2f [expr {$arrival - $launch}]] [llength $holds] $tree] ,]
    }
    close $csv
    if {![llength $rows]} {
        report_fail "no $pin_name hop from a scan cell was timed"
    }

    # Summary by the hop's place in the tree
    set kinds {"one leaf" "two leaves, one gate" "two ungated leaves" "ungated to gated" "gated to ungated" "two gates"}
    foreach kind $kinds {
        set hops($kind) 0
        set buffered($kind) 0
        set buffers($kind) 0
    }
    # A hold buffer that serves several hops counts once, with the first.
    set late_buffered {}
    set late_free {}
    set late_all {}
    set skew_all {}
    set counted [dict create]
    foreach row $rows {
        lassign $row slack lateness holds tree skew
        lappend late_all $lateness
        lappend skew_all $skew
        incr hops($tree)
        if {[llength $holds]} {
            incr buffered($tree)
            lappend late_buffered $lateness
            foreach name $holds {
                if {![dict exists $counted $name]} {
                    dict set counted $name 1
                    incr buffers($tree)
                }
            }
        } else {
            lappend late_free $lateness
        }
    }
    set scan_buffers [dict size $counted]
    set other_buffers 0
    foreach name [dict keys $elsewhere_buffers] {
        if {![dict exists $counted $name]} {
            incr other_buffers
        }
    }

    lappend lines [format "GROUP %s: %d hold buffers, %d on %d hops from scan cells and %d on %d hops from ports, macros or other cells" \
        $pin_name [expr {$scan_buffers + $other_buffers}] $scan_buffers [llength $rows] $other_buffers $elsewhere]
    lappend lines [format "  %-22s %7s %9s %8s" "clock pins" hops buffered buffers]
    foreach kind $kinds {
        if {$hops($kind)} {
            lappend lines [format "  %-22s %7d %9d %8d" $kind $hops($kind) $buffered($kind) $buffers($kind)]
        }
    }
    lappend lines "  capture - launch, all:   [quantiles $skew_all]"
    lappend lines "  lateness, all hops:      [quantiles $late_all]"
    if {[llength $late_buffered]} {
        lappend lines "  lateness, buffered hops: [quantiles $late_buffered]"
    }
    if {[llength $late_free]} {
        lappend lines "  lateness, free hops:     [quantiles $late_free]"
    }
    foreach line $lines {
        puts $section $line
        puts "  $line"
    }
}

# ---------------------------------------------------------------------
# Sections
# ---------------------------------------------------------------------

set section [open $out/${report_level}_${report_corner}.txt w]
puts $section "Hold into scan cells, $design, $report_corner, $report_mode mode"
puts $section "capture - launch = capture clock (latest, derated) - launch clock (earliest, derated)"
puts $section "lateness = capture - launch - common path credit"
foreach pin_name {SI D} {
    report_pin $pin_name $section
}
puts $section "END $report_level $report_corner"
close $section
puts "REPORT WRITTEN scan_hold $report_level $report_corner"
