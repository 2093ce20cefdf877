# =====================================================================
# eco.tcl
# Spare-cell rewiring and incremental routing
# =====================================================================

namespace eval eco {
    variable taken   {}
    variable touched {}
    variable cuts    {}
    variable joins   {}
    variable cells   {}
    variable wires   {}
}

# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names as the netlist prints them, without the database's escapes
proc eco_plain {name} {
    string map {\\ {}} $name
}

# Registers, clock gates, macros and ports end a cone. Tie cells are
# logic without inputs, so their nets count as constants.
proc eco_is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isSequential]}
}

proc eco_fanin_cone {nets} {
    set cone [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![eco_is_logic [$driver getInst]]} continue
        set inst [$driver getInst]
        dict set cone $inst 1
        foreach iterm [eco_inputs $inst] {
            lappend nets [$iterm getNet]
        }
    }
    return [dict keys $cone]
}

# Registers reached forward from a net, through logic only
proc eco_fanout_registers {net} {
    set registers [dict create]
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {![eco_is_logic $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $registers]
}

# Value of an output pin from its Liberty function, given its inputs'
# values as a dict of pin name and 0 or 1
proc eco_pin_value {iterm values} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
        error "eco: no Liberty pin $master/$pin"
    }
    set function [get_property $lib_pin function]
    set expression [string map {* " && " + " || "} $function]
    dict for {name value} $values {
        regsub -all "\\m${name}\\M" $expression $value expression
    }
    if {$function eq "" || [regexp {[A-Za-z_]} $expression]} {
        error "eco: $master/$pin has function '$function', left open as '$expression'"
    }
    return [expr "($expression) ? 1 : 0"]
}

# ---------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------

# A net's signature holds its value in many random states at once, one
# bit a state, so a cone is simulated with a few integer operations a cell.
namespace eval eco {
    variable functions [dict create]
    variable signature
    array set signature {}
    variable mask 0
}

# The output's Liberty function as a Tcl expression over the variable
# v(PIN), with every operator bitwise
proc eco_function {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set key $master/$pin
    if {[dict exists $::eco::functions $key]} {
        return [dict get $::eco::functions $key]
    }
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
        error "eco: no Liberty pin $key"
    }
    set function [get_property $lib_pin function]
    set expression {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^]|\S} $function] {
        switch -regexp -- $token {
            {^[A-Za-z_]} { append expression "\$v($token)" }
            {^0$}        { append expression 0 }
            {^1$}        { append expression "\$mask" }
            {^!$}        { append expression "~" }
            {^\*$}       { append expression " & " }
            {^\+$}       { append expression " | " }
            {^\^$}       { append expression " ^ " }
            {^[()]$}     { append expression $token }
            default      { error "eco: $key has function '$function', unread at '$token'" }
        }
    }
    if {$expression eq ""} {
        error "eco: $key has no function"
    }
    dict set ::eco::functions $key $expression
    return $expression
}

# Starts the signatures: a dict of net and value, each value an integer
# of as many bits as there are states.
proc eco_signature_begin {states starts} {
    array unset ::eco::signature
    set ::eco::mask [expr {(1 << $states) - 1}]
    dict for {net value} $starts {
        set ::eco::signature($net) [expr {$value & $::eco::mask}]
    }
}

# Signature of a net, from its driver's function and its inputs'
# signatures. A net that no logic drives must have been given a start.
proc eco_signature {net} {
    if {[info exists ::eco::signature($net)]} {
        return $::eco::signature($net)
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_logic [$driver getInst]]} {
        error "eco: [$net getName] starts the cone but has no signature"
    }
    set mask $::eco::mask
    foreach iterm [eco_inputs [$driver getInst]] {
        set v([[$iterm getMTerm] getName]) [eco_signature [$iterm getNet]]
    }
    set ::eco::signature($net) [expr "([eco_function $driver]) & \$mask"]
}

proc eco_signature_end {} {
    array unset ::eco::signature
}

# ---------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_spare_free {inst} {
    if {[$inst getName] in $::eco::taken} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc eco_spare_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Whether a free spare of a master lies within the limit of a point
proc eco_spare_near {master x y limit_um} {
    set block [ord::get_db_block]
    set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {![eco_spare_free $inst]} continue
        lassign [eco_centre $inst] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) <= $limit} {
            return 1
        }
    }
    return 0
}

# The free spare of a master nearest a point (database units), taken for
# this change; an error if none lies within the limit.
proc eco_nearest_spare {master x y limit_um} {
    set block [ord::get_db_block]
    set best NULL
    set best_distance [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {![eco_spare_free $inst]} continue
        lassign [eco_centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error [format "eco: no free %s within %.1f um of (%.2f, %.2f)" $master $limit_um \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
    lappend ::eco::taken [$best getName]
    return $best
}

# ---------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------

proc eco_touch {net} {
    if {$net ni $::eco::touched} {
        lappend ::eco::touched $net
    }
}

# Spares and their tie nets are held against the router's repairs, so the
# hold is lifted for each edit and then put back.
proc eco_reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch]]
    foreach other [list $old $net] {
        if {$other ne "NULL"} {
            lappend held $other [$other isDoNotTouch]
        }
    }
    foreach {object hold} $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco::cuts [list [eco_pin_name $iterm] [$old getName]]
        eco_touch $old
    }
    $iterm connect $net
    lappend ::eco::joins [list [eco_pin_name $iterm] [$net getName]]
    eco_touch $net
    foreach {object hold} $held {
        $object setDoNotTouch $hold
    }
}

proc eco_connect_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "eco: [$inst getName] has no input $pin"
    }
    eco_reconnect $iterm $net
}

proc eco_connect_output {inst pin name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        error "eco: [$inst getName] has no output $pin"
    }
    set net [odb::dbNet_create $block $name]
    eco_reconnect $iterm $net
    return $net
}

proc eco_move_load {iterm net} {
    eco_reconnect $iterm $net
}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

proc eco_route_begin {} {
    global_route -start_incremental
}

proc eco_unwire {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Touched nets lose their wires and are routed again. Neighbours may move
# too, which the report counts. Detailed routing of an edited block can
# stop on a pin without access (DRT-1231) of a net that was not touched:
# that net is then unwired as well and the route is run once more.
proc eco_route_end {args} {
    eco_unwire $::eco::touched
    global_route -end_incremental
    if {![catch {detailed_route {*}$args} message]} {
        return
    }
    set block [ord::get_db_block]
    set blocked {}
    if {[string match *DRT-1231* $message]} {
        foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
            set net [$block findNet $word]
            if {$net ne "NULL" && $net ni $blocked} {
                lappend blocked $net
            }
        }
    }
    if {![llength $blocked]} {
        error $message
    }
    puts "eco: routing again after unwiring [llength $blocked] nets without pin access"
    global_route -start_incremental
    eco_unwire $blocked
    global_route -end_incremental
    detailed_route {*}$args
}

# ---------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------

proc eco_cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

# A net's state is its wire length and its whole wire encoding, since the
# router can move a jog of a neighbour inside its box at the same length.
proc eco_wire_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set state [$net getName] {0 {}}
            continue
        }
        set encoding {}
        set entries [$wire length]
        for {set index 0} {$index < $entries} {incr index} {
            lappend encoding [$wire getOpcode $index] [$wire getData $index]
        }
        dict set state [$net getName] [list [$wire getLength] $encoding]
    }
    return $state
}

proc eco_snapshot {} {
    set ::eco::cells [eco_cell_state]
    set ::eco::wires [eco_wire_state]
}

# Cells must stand as before, with the same masters in the same places.
proc eco_check_cells {} {
    set after [eco_cell_state]
    set changes {}
    dict for {name state} $::eco::cells {
        if {![dict exists $after $name]} {
            lappend changes "$name removed"
        } elseif {[dict get $after $name] ne $state} {
            lappend changes "$name changed from $state to [dict get $after $name]"
        }
    }
    dict for {name state} $after {
        if {![dict exists $::eco::cells $name]} {
            lappend changes "$name added as $state"
        }
    }
    if {[llength $changes]} {
        error "eco: cells changed: [join [lrange $changes 0 9] {; }]"
    }
}

# Nets whose wires differ from the snapshot, with their lengths before
# and after in database units
proc eco_rerouted {} {
    set after [eco_wire_state]
    set rerouted {}
    dict for {name state} $after {
        if {![dict exists $::eco::wires $name]} {
            lappend rerouted [list $name 0 [lindex $state 0]]
        } elseif {[dict get $::eco::wires $name] ne $state} {
            lappend rerouted [list $name [lindex [dict get $::eco::wires $name] 0] [lindex $state 0]]
        }
    }
    return $rerouted
}

proc eco_report {stream} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    puts $stream "Spares used"
    foreach name $::eco::taken {
        set inst [$block findInst $name]
        lassign [eco_centre $inst] x y
        puts $stream [format "  %-24s %-22s at %9.3f %9.3f um" $name [[$inst getMaster] getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }

    puts $stream "\nPins taken off their nets"
    foreach cut $::eco::cuts {
        puts $stream [format "  %-44s %s" {*}[lmap name $cut {eco_plain $name}]]
    }
    puts $stream "\nPins connected"
    foreach join $::eco::joins {
        puts $stream [format "  %-44s %s" {*}[lmap name $join {eco_plain $name}]]
    }

    set touched {}
    foreach net $::eco::touched {
        lappend touched [$net getName]
    }
    set added 0
    set neighbours 0
    puts $stream "\nNets routed again, wire before and after in um"
    foreach change [lsort -index 0 [eco_rerouted]] {
        lassign $change name before after
        set added [expr {$added + $after - $before}]
        if {$name in $touched} {
            set kind edited
        } else {
            set kind neighbour
            incr neighbours
        }
        puts $stream [format "  %-32s %-9s %9.3f %9.3f" [eco_plain $name] $kind \
            [expr {$before / $dbu}] [expr {$after / $dbu}]]
    }
    puts $stream [format "\nEdited nets %d, neighbours routed again %d, wire added %.3f um" \
        [llength $touched] $neighbours [expr {$added / $dbu}]]
}
