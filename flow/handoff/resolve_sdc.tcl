# =============================================================================
# resolve_sdc.tcl
# Stand-alone SDC of one level and mode
# =============================================================================

lassign $argv source_sdc mode pick_file out_sdc origin
if {$origin eq ""} {
    puts stderr "usage: tclsh resolve_sdc.tcl SDC MODE PICK OUT ORIGIN"
    exit 2
}

set stream [open $pick_file]
set pick [read $stream]
close $stream
set level [dict get $pick level]
if {[dict get $pick mode] ne $mode} {
    error "resolve_sdc: $pick_file was written for mode [dict get $pick mode], not $mode"
}
if {![dict exists $pick grade]} {
    error "resolve_sdc: $pick_file names no speed grade"
}
set grade [dict get $pick grade]

set stream [open $source_sdc]
set text [read $stream]
close $stream

# -----------------------------------------------------------------------------
# Hand-off state
# -----------------------------------------------------------------------------

# The SDC's switches are settled in a child interpreter as sign-off sees
# them for the mode and grade, with the tree built and no view being
# written, so the partition keeps its port drivers. The helper's
# at_mean_arrival answers with the pin that the routed level's session
# picked.
set child [interp create]
$child eval [list set ::SIGNOFF_MODE $mode]
$child eval [list set ::SPEED_GRADE $grade]
$child eval {set ::clock_tree_built 1}
$child eval {unset -nocomplain ::env(SIGNOFF_MODE) ::env(SPEED_GRADE) ::env(PART_VIEWS)}

proc reference_words {clock} {
    global pick used
    if {![dict exists $pick clocks $clock]} {
        error "resolve_sdc: no reference pin was picked for clock $clock"
    }
    lappend used $clock
    return [list -clock $clock -reference_pin {$reference_pin}]
}
$child alias at_mean_arrival reference_words
set used {}

# Variables whose value the child settled; their uses are written out.
set settled {}

# -----------------------------------------------------------------------------
# Text helpers
# -----------------------------------------------------------------------------

proc wrap {words width prefix} {
    set lines {}
    set line $prefix
    foreach word $words {
        if {$line ne $prefix && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $prefix
        }
        set line [expr {$line eq $prefix ? "$prefix $word" : "$line $word"}]
    }
    lappend lines $line
    return $lines
}

proc dedent {body} {
    set lines [split [string trim $body \n] \n]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        regexp {^ *} $line lead
        set indent [expr {min($indent, [string length $lead])}]
    }
    return [join [lmap line $lines { string range $line $indent end }] \n]
}

# Blank lines, comment lines and whole commands of a Tcl text
proc items {text} {
    set items {}
    set chunk ""
    foreach line [split $text \n] {
        if {$chunk eq ""} {
            if {[string trim $line] eq ""} {
                lappend items [list blank ""]
                continue
            }
            if {[string index [string trimleft $line] 0] eq "#"} {
                lappend items [list comment $line]
                continue
            }
        }
        append chunk $line \n
        if {[info complete $chunk] && ![string match {*\\} $line]} {
            lappend items [list command [string trimright $chunk \n]]
            set chunk ""
        }
    }
    if {$chunk ne ""} {
        error "resolve_sdc: unfinished command: [string range $chunk 0 80]"
    }
    return $items
}

# Settled variables are written out, {*}$name as its words, and
# [expr ...] or [dict get ...] on plain values as their result.
proc substitute {text} {
    global child settled
    set result ""
    set pattern {(\{\*\})?\$(?:::)?(?:\{(\w+)\}|(\w+))(\()?}
    while {[regexp -indices $pattern $text match expand braced plain array]} {
        lassign $match first last
        set name [string range $text {*}[expr {[lindex $braced 0] >= 0 ? $braced : $plain}]]
        append result [string range $text 0 [expr {$first - 1}]]
        if {$name ni $settled || [lindex $array 0] >= 0} {
            append result [string range $text $first $last]
        } elseif {[lindex $expand 0] >= 0} {
            append result [join [$child eval [list set ::$name]] " "]
        } else {
            set value [$child eval [list set ::$name]]
            set value [expr {[regexp {^[\w.+-]+$} $value] ? $value : "{$value}"}]
            # A value ahead of an aligned column keeps the column.
            if {[string range $text [expr {$last + 1}] [expr {$last + 2}]] eq "  "} {
                set value [format "%-*s" [expr {$last - $first + 1}] $value]
            }
            append result $value
        }
        set text [string range $text [expr {$last + 1}] end]
    }
    append result $text

    while {[regexp -indices {\[(?:expr|dict get) [^][$]*\]} $result span]} {
        set value [$child eval [string range $result [expr {[lindex $span 0] + 1}] [expr {[lindex $span 1] - 1}]]]
        set result [string replace $result {*}$span $value]
    }
    return $result
}

# -----------------------------------------------------------------------------
# Resolution
# -----------------------------------------------------------------------------

# A command gives {keep lines}: keep says whether the comment right above
# it stays. The comment above an if that reads the environment, the
# sign-off mode or the speed grade explains the switch itself, so it goes
# with it.
proc command {text} {
    global child settled origin_lines source_sdc
    set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]

    if {$word eq "source"} {
        if {![regexp {/opt/signoff/sdc\.tcl\s*$} $text]} {
            error "resolve_sdc: $source_sdc sources a file other than the sign-off helper: $text"
        }
        return [list 1 [concat [list ""] $origin_lines]]
    }

    if {$word eq "if"} {
        if {[catch {llength $text}]} {
            error "resolve_sdc: cannot split: $text"
        }
        set words [lrange $text 1 end]
        set keep [expr {![regexp {::env\(|SIGNOFF_MODE|SPEED_GRADE} [lindex $words 0]]}]
        while {[llength $words]} {
            if {[llength $words] == 1} {
                return [list $keep [resolve [dedent [lindex $words 0]]]]
            }
            lassign $words condition body
            if {$body eq "then"} {
                set words [lreplace $words 1 1]
                set body [lindex $words 1]
            }
            if {[catch {$child eval [list expr $condition]} value]} {
                return [list 1 [split [substitute $text] \n]]
            }
            if {$value} {
                return [list $keep [resolve [dedent $body]]]
            }
            set words [lrange $words 2 end]
            if {[lindex $words 0] in {elseif else}} {
                set words [lrange $words 1 end]
            }
        }
        return [list 0 {}]
    }

    if {$word eq "set" && [llength [regexp -inline {^\s*set\s+(\w+)\s} $text]]} {
        set name [lindex [regexp -inline {^\s*set\s+(\w+)\s} $text] 1]
        if {![catch {$child eval $text}]} {
            lappend settled $name
            return [list 1 {}]
        }
    }

    return [list 1 [split [substitute $text] \n]]
}

proc resolve {text} {
    set lines {}
    set held {}
    foreach item [items $text] {
        lassign $item kind body
        switch $kind {
            blank {
                lappend lines {*}$held ""
                set held {}
            }
            comment {
                lappend held $body
            }
            command {
                lassign [command $body] keep written
                if {$keep} {
                    lappend lines {*}$held
                }
                lappend lines {*}$written
                set held {}
            }
        }
    }
    return [concat $lines $held]
}

# -----------------------------------------------------------------------------
# Stand-alone file
# -----------------------------------------------------------------------------

set name [file tail $out_sdc]
if {[dict size [dict get $pick clocks]] != 1} {
    error "resolve_sdc: one clock expected, $pick_file has [dict keys [dict get $pick clocks]]"
}
set origin_lines {}
dict for {clock picked} [dict get $pick clocks] {
    set means [join [lmap {corner value} [dict get $picked mean] { format "%s %.1f ps" $corner $value }] ", "]
    lappend origin_lines {*}[wrap [concat \
        "The reference pin of $clock below is the register clock pin nearest" \
        "the mean clock arrival of the routed $level in $mode mode ($means)," \
        "as the sign-off helper's at_mean_arrival picked it with SS and FF" \
        "loaded. Routed data from $origin."] 77 "#"]
    lappend origin_lines "set reference_pin \[get_pins {[dict get $picked pin]}\]"
}

# The source's banner and the comment beneath it are replaced.
set body [split [string trim $text \n] \n]
set start 0
while {$start < [llength $body] && [string index [lindex $body $start] 0] eq "#"} {
    incr start
}
set rule [lindex $body 0]
set lines [resolve [join [lrange $body $start end] \n]]

# The timer passes no clock edge through the kit's clock gate while its
# test enable is held at 1, so in the shift mode scan_en is held at the scan
# cells' enables alone, as the project's flat timing does.
if {$mode eq "shift"} {
    set at [lsearch -exact $lines {set_case_analysis 1 [get_ports scan_en]}]
    if {$at < 0} {
        error "resolve_sdc: no shift-mode case analysis on scan_en in $source_sdc"
    }
    set lines [lreplace $lines $at $at "" \
        "# For hand-off, the timer passes no clock edge through the kit's clock" \
        "# gate (ICG) while its test enable is held at 1, which would leave the" \
        "# registers behind it untimed. scan_en is therefore held at the scan" \
        "# cells' enables alone, and the clock gates' test enables stay free." \
        "set scan_enables \[get_pins -of_objects \[get_cells -hierarchical -filter {ref_name =~ SDF*}\] \\" \
        "    -filter {direction == input && name == SE}\]" \
        {set_case_analysis 1 $scan_enables}]
}

set units [expr {[lsearch -regexp $lines {^# Times in ps}] < 0 ? "Times in ps, capacitances in fF." : ""}]
set header [list $rule "# $name" "# Stand-alone $level constraints, $grade MHz, $mode mode" $rule ""]
lappend header {*}[wrap [concat \
    "Generated by flow/handoff/resolve_sdc.tcl from [file tail $source_sdc]," \
    "with the speed grade fixed to $grade MHz, the mode to $mode and the clock" \
    "tree built. $units Nothing is sourced."] 77 "#"]

# Runs of blank lines left by removed commands are merged.
set merged {}
foreach line [concat $header $lines] {
    set line [string trimright $line]
    if {$line eq "" && [lindex $merged end] eq ""} continue
    lappend merged $line
}

# A section title whose commands all went is dropped: the next line after
# it is then a title of the same rank, or the end.
set written {}
set count [llength $merged]
for {set index 0} {$index < $count} {incr index} {
    set line [lindex $merged $index]
    if {$index > 0 && [regexp {^# ([-=])\1{9,}$} $line -> mark]
            && [lindex $merged [expr {$index + 2}]] eq $line} {
        set next [lindex $merged [expr {$index + 4}]]
        if {$next eq "" || [regexp "^# \\$mark{10,}\$" $next]} {
            incr index 3
            continue
        }
    }
    lappend written $line
}
while {[lindex $written end] eq ""} {
    set written [lrange $written 0 end-1]
}

# -----------------------------------------------------------------------------
# Own checks of the result
# -----------------------------------------------------------------------------

set problems {}
foreach line $written {
    if {[string index [string trimleft $line] 0] eq "#"} continue
    foreach word {source /opt/signoff at_mean_arrival mean_clock_arrival SIGNOFF_MODE SPEED_GRADE ::env clock_tree_built \
            \{*\}} {
        if {[string first $word $line] >= 0} {
            lappend problems "'$word' left in: $line"
        }
    }
    foreach variable $settled {
        if {[regexp "\\\$(::)?\{?$variable\\M" $line]} {
            lappend problems "\$$variable left in: $line"
        }
    }
}
foreach clock [dict keys [dict get $pick clocks]] {
    if {$clock ni $used} {
        lappend problems "the reference pin of $clock is used nowhere"
    }
}
if {[llength $problems]} {
    puts stderr [join $problems \n]
    error "resolve_sdc: $name is not stand-alone"
}

set stream [open $out_sdc w]
puts $stream [join $written \n]
close $stream
puts "resolve_sdc: $out_sdc written, reference pin [dict get $pick clocks]"
