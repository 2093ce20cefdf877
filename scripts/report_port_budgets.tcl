# =====================================================================
# report_port_budgets.tcl
# Worst slack of each partition port group per placement
# =====================================================================

set report_name port_budgets
source [file join [file dirname [info script]] report_load.tcl]

set delay [dict get {ss max ff min} $report_corner]
set out   [report_env REPORT_OUT build/reports/port_budgets_$report_grade]
file mkdir $out

# Both SDC files take 40 ps of setup uncertainty, which the spine's side of
# an output path is measured against.
set setup_uncertainty [report_env REPORT_SETUP_UNCERTAINTY 40]
set period [get_property [get_clocks core_clk] period]

# ---------------------------------------------------------------------
# Placements and port groups
# ---------------------------------------------------------------------

# Alone, the partition's own ports stand for every placement.
if {$report_level eq "flat"} {
    set placements [report_env CHECK_PART_PATHS "u_part_sw u_part_nw u_part_se u_part_ne"]
} else {
    set placements [list -]
}

# Groups are the bus names of the partition's ports, the clock left out.
proc port_groups {placement} {
    if {$placement eq "-"} {
        set pins [get_ports *]
    } else {
        set pins [get_pins $placement/*]
    }
    set groups {}
    foreach pin $pins {
        set name [get_full_name $pin]
        regsub {^.*/} $name {} name
        regsub {\[[0-9]+\]$} $name {} group
        if {$group ne "core_clk"} {
            dict lappend groups $group $pin
        }
    }
    return $groups
}

set groups [port_groups [lindex $placements 0]]
if {![dict size $groups]} {
    report_fail "no port of the partition was found"
}

# ---------------------------------------------------------------------
# Mean clock arrival of each placement
# ---------------------------------------------------------------------

# The budgets count from the mean clock arrival at the partition's
# registers, which flat timing gives per placement.
set arrival_property [dict get {max arrival_max_rise min arrival_min_rise} $delay]
set means {}
if {$report_level eq "flat"} {
    set sums {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![regexp {^(u_part_[a-z]+)/} [get_full_name $pin] -> placement]} {
            continue
        }
        set arrival [get_property $pin $arrival_property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            report_fail "the clock does not reach [get_full_name $pin]"
        }
        if {![dict exists $sums $placement]} {
            dict set sums $placement {0 0.0}
        }
        lassign [dict get $sums $placement] count sum
        dict set sums $placement [list [incr count] [expr {$sum + $arrival}]]
    }
    foreach placement $placements {
        if {![dict exists $sums $placement]} {
            report_fail "$placement has no register"
        }
        lassign [dict get $sums $placement] count sum
        dict set means $placement [expr {$sum / $count}]
    }
}

# ---------------------------------------------------------------------
# Spine side of a port
# ---------------------------------------------------------------------

# The leaf pins inside the placement on the port's own net: its loads for
# an input, its driver for an output.
proc inner_pins {pin} {
    set net [get_nets -quiet [get_full_name $pin]]
    if {![llength $net]} {
        report_fail "no net inside at [get_full_name $pin]"
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
    set found {}
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
            lappend found $leaf
        }
    }
    if {![llength $found]} {
        report_fail "no leaf $direction pin on the net inside [get_full_name $pin]"
    }
    return $found
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Time taken outside the placement, from its mean clock arrival. An input
# counts to its first cell inside, at the latest (max) or the earliest (min).
# An output counts from its driver's required time, so the wire inside from
# the driver to the port is counted outside too.
proc outside {pins direction placement} {
    global delay means period setup_uncertainty
    set mean [dict get $means $placement]
    set worst ""
    foreach pin $pins {
        foreach leaf [inner_pins $pin] {
            if {$direction eq "input"} {
                foreach edge {rise fall} {
                    set arrival [get_property $leaf arrival_${delay}_$edge]
                    if {![finite $arrival]} continue
                    set value [expr {$arrival - $mean}]
                    if {$worst eq "" || ($delay eq "max" ? $value > $worst : $value < $worst)} {
                        set worst $value
                    }
                }
            } elseif {$delay eq "max"} {
                foreach edge {rise fall} {
                    set arrival [get_property $leaf arrival_max_$edge]
                    set slack   [get_property $leaf slack_max_$edge]
                    if {![finite $arrival] || ![finite $slack]} continue
                    set value [expr {$period + $mean - $setup_uncertainty - ($arrival + $slack)}]
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
            }
        }
    }
    return $worst
}

# ---------------------------------------------------------------------
# Worst path through each group
# ---------------------------------------------------------------------

# The worst path of every group is written out in full beside the section.
sta::set_report_path_format full_clock_expanded
set paths_file [file join $out "${report_level}_${report_corner}.paths.rpt"]
close [open $paths_file w]

set rows {}
foreach placement $placements {
    set placed [port_groups $placement]
    if {[lsort [dict keys $placed]] ne [lsort [dict keys $groups]]} {
        report_fail "$placement has the port groups [lsort [dict keys $placed]]"
    }
    dict for {group pins} $placed {
        set direction [get_property [lindex $pins 0] direction]
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack]
        set slack none
        set start -
        set finish -
        if {[llength $ends]} {
            set path_end [lindex $ends 0]
            set slack [get_property $path_end slack]
            if {![finite $slack]} {
                report_fail "the worst path through $placement $group has no slack"
            }
            set slack [format %.1f $slack]
            set start  [get_full_name [get_property $path_end startpoint]]
            set finish [get_full_name [get_property $path_end endpoint]]
            sta::redirect_file_append_begin $paths_file
            puts "Group $group of $placement"
            sta::report_path_end $path_end
            puts ""
            sta::redirect_file_end
        }
        set spine -
        if {$report_level eq "flat" && ($direction eq "input" || $delay eq "max")} {
            set spine [outside $pins $direction $placement]
            set spine [expr {$spine eq "" ? "none" : [format %.1f $spine]}]
        }
        lappend rows [list $placement $group $direction [llength $pins] $slack $spine $start $finish]
    }
}

# ---------------------------------------------------------------------
# Section
# ---------------------------------------------------------------------

set stream [open [file join $out "${report_level}_${report_corner}.txt"] w]
puts $stream "# port budgets, $report_level, [string toupper $report_corner], $report_mode mode,\
    $report_grade MHz, [dict get {max setup min hold} $delay]"
puts $stream [format "PERIOD %.1f" $period]
foreach placement $placements {
    if {[dict exists $means $placement]} {
        puts $stream [format "MEAN %s %.1f" $placement [dict get $means $placement]]
    }
}
puts $stream "# placement group direction pins slack_ps outside_ps startpoint endpoint"
foreach row $rows {
    puts $stream "GROUP [join $row { }]"
}
puts $stream "END $report_level $report_corner"
close $stream

puts "  [llength $rows] groups timed in [llength $placements] placements"
puts "REPORT WRITTEN $report_name"
