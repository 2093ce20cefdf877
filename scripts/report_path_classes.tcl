# =====================================================================
# report_path_classes.tcl
# Failing setup paths of one level or both, by unit and by class
# =====================================================================

# One session a level at one corner, in the mode of CHECK_MODE, at the
# period that the SDC gives for SPEED_GRADE. Every endpoint whose worst
# setup slack is below REPORT_SLACK_PS (default 0) is counted by unit and
# by class, and the worst path of each class is taken apart: logic
# depth, cell and wire delay, threshold flavours and the clock's arrival
# at launch and capture.

set report_name path_classes
source [file join [file dirname [info script]] report_load.tcl]

set out       [report_env REPORT_OUT build/reports/path_classes_$report_grade]
set threshold [report_env REPORT_SLACK_PS 0]
file mkdir $out

# ---------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------

proc pin_cell {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc owner {pin} {
    if {[regexp {^(u_part_[a-z]+)/} [get_full_name $pin] -> instance]} {
        return $instance
    }
    return ""
}

# The unit: the partition's first-level instance, or the spine's unit
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return "port"
    }
    regexp {^(u_part_[a-z]+/)?(.*)$} $name -> prefix local
    if {[regexp {^(u_spine\.[^./]+)} $local -> block]} {
        return "$prefix$block"
    }
    set first [lindex [split $local ./] 0]
    if {[regexp {^(u_[a-z_]+?)(_[0-9]+)?$} $first -> base]} {
        return "$prefix$first"
    }
    return "${prefix}glue"
}

# ---------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------

# In the order of the issue's classes; the first that fits wins.
set class_names {
    sram_out  "SRAM output"
    sram_in   "SRAM input"
    gate_en   "clock-gate enable"
    port      "ports and trunk"
    reg       "register to register"
}

proc class_of {path_end} {
    set start  [get_property $path_end startpoint]
    set finish [get_property $path_end endpoint]
    if {[string match fakeram* [pin_cell $start]]} {
        return sram_out
    }
    if {[string match fakeram* [pin_cell $finish]]} {
        return sram_in
    }
    if {[string match ICG* [pin_cell $finish]]} {
        return gate_en
    }
    if {[get_property $start is_port] || [get_property $finish is_port]} {
        return port
    }
    # Flat, a path that changes level runs through a partition port.
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[owner $pin] ne [owner $start]} {
            return port
        }
    }
    if {[string match *sph_part* [pin_cell $start]] || [string match *sph_part* [pin_cell $finish]]} {
        return port
    }
    return reg
}

# ---------------------------------------------------------------------
# One path taken apart
# ---------------------------------------------------------------------

proc flavour_of {cell} {
    foreach {suffix name} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
        if {[string match *$suffix $cell]} {
            return $name
        }
    }
    return other
}

proc anatomy {path_end} {
    set points [get_property $path_end points]
    set cell_ps 0.0
    set wire_ps 0.0
    set depth 0
    set flavours [dict create SLVT 0 LVT 0 RVT 0 other 0]
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set here [instance_of $pin]
            if {$here ne "" && $here eq [instance_of $previous]} {
                set cell_ps [expr {$cell_ps + $step}]
                set cell [pin_cell $pin]
                incr depth
                dict incr flavours [flavour_of $cell]
            } else {
                set wire_ps [expr {$wire_ps + $step}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    # Reading a pin's arrival starts a search that frees the path ends, so
    # the capture clock pin is kept by name and read after the loop.
    set clock_pin [get_property $path_end endpoint_clock_pin]
    set capture_pin [expr {[llength $clock_pin] ? [get_full_name $clock_pin] : ""}]
    set launch_pin ""
    set start [get_property [lindex $points 0] pin]
    if {![get_property $start is_port]} {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $start]] {
            if {[get_property $pin lib_pin_name] in {CLK clk}} {
                set launch_pin [get_full_name $pin]
            }
        }
    }
    return [list $depth $cell_ps $wire_ps $flavours $launch_pin $capture_pin]
}

proc ps {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.1f $value]
}

# ---------------------------------------------------------------------
# Failing endpoints
# ---------------------------------------------------------------------

set period ""
foreach clock [all_clocks] {
    set period [get_property $clock period]
}
# A search frees the path ends of the one before, so the worst slack is
# read before the failing endpoints are listed.
set timed [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {![llength $timed]} {
    report_fail "no setup path was timed"
}
set wns [get_property [lindex $timed 0] slack]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $threshold -sort_by_slack]

set classes [dict create]
set units   [dict create]
set worst   [dict create]
set tns 0.0
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        report_fail "endpoint [get_full_name [get_property $path_end endpoint]] has no slack"
    }
    set tns [expr {$tns + min($slack, 0.0)}]
    set class [class_of $path_end]
    set unit  [unit_of [get_property $path_end endpoint]]
    if {$unit eq "port"} {
        set unit [unit_of [get_property $path_end startpoint]]
    }
    dict lappend classes $class $slack
    dict lappend units "$unit $class" $slack
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack [get_full_name [get_property $path_end startpoint]] \
                                   [get_full_name [get_property $path_end endpoint]] \
                                   [unit_of [get_property $path_end startpoint]] [anatomy $path_end]]
    }
}

# ---------------------------------------------------------------------
# Worst path of the classes that nothing failed in
# ---------------------------------------------------------------------

# Each class is searched on its own pins; the first path of the search
# that falls in the class is taken apart, whatever its slack.
proc class_pins {class} {
    set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
    set parts [get_cells -quiet u_part_*]
    switch $class {
        sram_out {
            return [list [list -from $srams]]
        }
        sram_in {
            set pins [get_pins -quiet -of_objects $srams -filter "direction == input && name != clk"]
            return [list [list -to $pins]]
        }
        gate_en {
            set pins [get_pins -quiet -of_objects $gates -filter "direction == input && name != CLK"]
            return [list [list -to $pins]]
        }
        port {
            set searches [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
            if {$::report_level eq "top" && [llength $parts]} {
                lappend searches [list -from $parts] [list -to $parts]
            }
            if {$::report_level eq "flat"} {
                set inputs [get_pins -quiet u_part_*/* -filter "direction == input && name != core_clk"]
                lappend searches [list -through $inputs]
            }
            return $searches
        }
        reg {
            return [list {}]
        }
    }
}

foreach {class name} $class_names {
    if {[dict exists $worst $class]} {
        continue
    }
    set best ""
    foreach search [class_pins $class] {
        if {[llength $search] && ![llength [lindex $search 1]]} {
            continue
        }
        set found [find_timing_paths {*}$search -path_delay max -group_path_count 50 \
                       -endpoint_path_count 1 -sort_by_slack]
        foreach path_end $found {
            if {[class_of $path_end] ne $class} {
                continue
            }
            set slack [get_property $path_end slack]
            if {$best eq "" || $slack < [lindex $best 0]} {
                set best [list $slack [get_full_name [get_property $path_end startpoint]] \
                              [get_full_name [get_property $path_end endpoint]] \
                              [unit_of [get_property $path_end startpoint]] [anatomy $path_end]]
            }
            break
        }
    }
    if {$best ne ""} {
        dict set worst $class $best
    }
}

# ---------------------------------------------------------------------
# Section
# ---------------------------------------------------------------------

set titles [dict create part "partition alone" top "top alone, partitions as their views" \
                        flat "both levels flat"]
set stream [open [file join $out "${report_level}_${report_corner}.txt"] w]
puts $stream "Setup endpoints below $threshold ps, [dict get $titles $report_level],\
    [string toupper $report_corner], $report_mode mode, $report_grade MHz (period [format %.0f $period] ps),\
    propagated clock"
puts $stream ""
puts $stream [format "SUMMARY %s wns %.1f tns %.1f failing %d" $report_level $wns $tns [llength $ends]]
puts $stream ""
puts $stream [format "%-22s  %9s  %9s  %12s" class endpoints "worst ps" "total ps"]
foreach {class name} $class_names {
    if {[dict exists $classes $class]} {
        set slacks [dict get $classes $class]
        set sum 0.0
        foreach slack $slacks { set sum [expr {$sum + min($slack, 0.0)}] }
        puts $stream [format "CLASS %-16s  %9d  %9.1f  %12.1f" $class [llength $slacks] \
                          [tcl::mathfunc::min {*}$slacks] $sum]
    } else {
        puts $stream [format "CLASS %-16s  %9d  %9s  %12s" $class 0 none none]
    }
}
puts $stream ""
puts $stream [format "%-40s  %-9s  %9s  %9s" unit class endpoints "worst ps"]
set rows {}
dict for {key slacks} $units {
    lappend rows [list {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
foreach row [lsort -real -index 3 $rows] {
    puts $stream [format "UNIT %-35s  %-9s  %9d  %9.1f" {*}$row]
}
puts $stream ""
foreach {class name} $class_names {
    if {![dict exists $worst $class]} {
        puts $stream "WORST $class ($name): no path in the level"
        continue
    }
    lassign [dict get $worst $class] slack start finish unit parts
    lassign $parts depth cell_ps wire_ps flavours launch_pin capture_pin
    set launch ""
    if {$launch_pin ne ""} {
        set launch [get_property [get_pins $launch_pin] arrival_max_rise]
    }
    set capture ""
    if {$capture_pin ne ""} {
        set capture [get_property [get_pins $capture_pin] arrival_min_rise]
    }
    puts $stream "WORST $class ($name): [ps $slack] ps"
    puts $stream "  from     $start"
    puts $stream "  to       $finish"
    puts $stream "  depth    $depth cells between launch and capture"
    puts $stream "  delay    cells [ps $cell_ps] ps, wires [ps $wire_ps] ps, after the launch's clock to output"
    puts $stream "  flavours SLVT [dict get $flavours SLVT], LVT [dict get $flavours LVT],\
        RVT [dict get $flavours RVT], other [dict get $flavours other]"
    puts $stream "  clock    launch [ps $launch] ps (late), capture [ps $capture] ps (early, before the period)"
}
puts $stream ""
puts $stream "END $report_level $report_corner"
close $stream

puts [format "  wns %.1f ps, tns %.1f ps, %d endpoints below %s ps, period %.0f ps" \
          $wns $tns [llength $ends] $threshold $period]
puts "REPORT WRITTEN $report_name"
