# =====================================================================
# report_worst_paths.tcl
# Worst setup or hold endpoints of one level or both
# =====================================================================

set report_name worst_paths
source [file join [file dirname [info script]] report_load.tcl]

set delay [dict get {ss max ff min} $report_corner]
set check [dict get {max setup min hold} $delay]
set count [report_env REPORT_COUNT 10]
set out   [report_env REPORT_OUT build/reports/worst_paths_$report_grade]
file mkdir $out

# ---------------------------------------------------------------------
# Names and owners
# ---------------------------------------------------------------------

proc pin_cell {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# The partition instance that holds a pin, or "" for the spine and ports
proc owner {pin} {
    if {[regexp {^(u_part_[a-z]+)/} [get_full_name $pin] -> instance]} {
        return $instance
    }
    return ""
}

proc block_of {pin} {
    set name [get_full_name $pin]
    regexp {^(u_part_[a-z]+/)?(.*)$} $name -> prefix local
    if {[regexp {^(u_spine\.[^.]+)} $local -> block]} {
        return "$prefix$block"
    }
    return "$prefix[lindex [split $local ./] 0]"
}

# ---------------------------------------------------------------------
# What limits a path
# ---------------------------------------------------------------------

proc limit_of {path_end} {
    set start  [get_property $path_end startpoint]
    set finish [get_property $path_end endpoint]
    set start_cell  [pin_cell $start]
    set finish_cell [pin_cell $finish]
    set finish_pin  [expr {$finish_cell eq "" ? "" : [get_property $finish lib_pin_name]}]
    set budget [expr {$::report_level eq "part" ? "partition port budget" : "top port budget"}]

    if {[string match fakeram* $finish_cell]} {
        return "SRAM input $finish_pin of $finish_cell, typical-only SRAM view (estimate)"
    }
    if {[string match fakeram* $start_cell]} {
        return "SRAM output of $start_cell, typical-only SRAM view (estimate)"
    }
    set scan [expr {$finish_pin eq "SI" || [string match *scan_* [get_full_name $start]]
                    || [string match *scan_* [get_full_name $finish]]}]
    set label [expr {$scan ? "scan path, " : ""}]
    if {$start_cell eq ""} {
        return "${label}$budget, input [get_full_name $start]"
    }
    if {$finish_cell eq ""} {
        return "${label}$budget, output [get_full_name $finish]"
    }
    if {$start_cell eq "sph_part" || $finish_cell eq "sph_part"} {
        set pin [expr {$start_cell eq "sph_part" ? $start : $finish}]
        return "${label}partition view at [get_full_name $pin]"
    }

    # Flat, the net where a path changes level is a partition port.
    set points [get_property $path_end points]
    for {set index 1} {$index < [llength $points]} {incr index} {
        set before [get_property [lindex $points [expr {$index - 1}]] pin]
        set after  [get_property [lindex $points $index] pin]
        if {[owner $before] ne [owner $after]} {
            set inner [expr {[owner $after] ne "" ? $after : $before}]
            set net [get_full_name [get_nets -of_objects $inner]]
            return "${label}crosses the level at the budgeted port $net"
        }
    }
    if {[string match ICG* $finish_cell]} {
        return "${label}clock-gate enable in [block_of $finish]"
    }
    if {$scan} {
        return "scan path in [block_of $finish]"
    }
    if {[block_of $start] ne [block_of $finish]} {
        return "register to register, [block_of $start] to [block_of $finish]"
    }
    return "register to register in [block_of $finish]"
}

# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------

proc rows_of {ends} {
    set rows {}
    set rank 1
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            report_fail "endpoint [get_full_name [get_property $path_end endpoint]] has no slack"
        }
        lappend rows [list $rank [format %.1f $slack] [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]] [limit_of $path_end]]
        incr rank
    }
    return $rows
}

proc write_table {stream title rows} {
    set header [list rank "slack ps" startpoint endpoint limit]
    set widths {}
    foreach column [lrange $header 0 end-1] index {0 1 2 3} {
        set width [string length $column]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $index]])}]
        }
        lappend widths $width
    }
    set line_format "%-[lindex $widths 0]s  %[lindex $widths 1]s  %-[lindex $widths 2]s  %-[lindex $widths 3]s  %s"
    puts $stream $title
    puts $stream ""
    puts $stream [format $line_format {*}$header]
    foreach row $rows {
        puts $stream [format $line_format {*}$row]
    }
    puts $stream ""
}

# ---------------------------------------------------------------------
# Worst endpoints
# ---------------------------------------------------------------------

set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows [rows_of [lrange $ends 0 [expr {$count - 1}]]]
if {![llength $rows]} {
    report_fail "no $check path was timed"
}

# Flat, the partitions' own paths repeat four times at the top of the list,
# so the spine's endpoints and the paths into a partition are listed apart.
set spine_rows {}
if {$report_level eq "flat"} {
    set spine_ends [all_outputs]
    foreach pin [all_registers -data_pins] {
        if {![string match u_part_* [get_full_name $pin]]} {
            lappend spine_ends $pin
        }
    }
    set inputs {}
    foreach pin [get_pins -quiet u_part_*/*] {
        if {[get_property $pin direction] eq "input" && ![string match */core_clk [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    if {![llength $spine_ends] || ![llength $inputs]} {
        report_fail "no spine endpoint or partition input was found"
    }
    # A search frees the path ends of the one before, so each list is read
    # into rows at once.
    set ends [find_timing_paths -to $spine_ends -path_delay $delay -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack]
    set found [rows_of $ends]
    set ends [find_timing_paths -through $inputs -path_delay $delay -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack]
    set found [concat $found [rows_of $ends]]
    set rank 1
    foreach row [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {
        lappend spine_rows [lreplace $row 0 0 $rank]
        incr rank
    }
    if {![llength $spine_rows]} {
        report_fail "no $check path ends in the spine or enters a partition"
    }
}

# ---------------------------------------------------------------------
# Section
# ---------------------------------------------------------------------

set titles [dict create part "partition alone" top "top alone, partitions as their views" \
                        flat "both levels flat"]
set stream [open [file join $out "${report_level}_${report_corner}.txt"] w]
write_table $stream "[llength $rows] worst $check endpoints, [dict get $titles $report_level],\
    [string toupper $report_corner], $report_mode mode, $report_grade MHz (period [format %.0f $report_period] ps),\
    propagated clock" $rows
if {[llength $spine_rows]} {
    write_table $stream "[llength $spine_rows] worst $check endpoints of paths that end in the spine or\
    enter a partition, both levels flat, [string toupper $report_corner]" $spine_rows
}
puts $stream "END $report_level $report_corner"
close $stream

puts "  [llength $rows] $check endpoints, worst [lindex $rows 0 1] ps"
if {[llength $spine_rows]} {
    puts "  [llength $spine_rows] in the spine or across the levels, worst [lindex $spine_rows 0 1] ps"
}
puts "REPORT WRITTEN $report_name"
