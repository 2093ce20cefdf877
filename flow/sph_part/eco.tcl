# =============================================================================
# eco.tcl
# ECO 2: sign of err picks the fallback of h
# =============================================================================

set start_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $out/reports
file mkdir $report_dir

set spare_reach 90.0
set hold_margin 2.0
set grades      {800 900}
set states      2048

if {![eco_spare_count]} {
    error "eco2: $start_db holds no spare cells"
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Bits of a register of the test unit, least significant first, each as its
# instance, its output pin and whether that pin gives the complement
proc register_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        set cells [get_cells -quiet "u_test.$name\\\[$bit\\\]*"]
        if {[llength $cells] != 1} {
            error "eco2: [llength $cells] cells match u_test.$name\[$bit\]"
        }
        set inst [sta::sta_to_db_inst $cells]
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq "NULL"} {
            error "eco2: [$inst getName] drives nothing"
        }
        set master [[$inst getMaster] getName]
        set lib_pin [lindex [get_lib_pins */$master/[[$output getMTerm] getName]] 0]
        lappend bits [list $inst $output [string match *QN [get_property $lib_pin function]]]
    }
    return $bits
}

set next_h  [register_bits h_next  0 23]
set work_h  [register_bits work_h  0 23]
set h_sum   [register_bits h_sum   8 31]
set count_n [register_bits count_n 23 30]
set slope   [register_bits slope   23 31]
set err     [register_bits miss    31 31]

set data_nets {}
foreach bit $next_h {
    lappend data_nets [[[lindex $bit 0] findITerm D] getNet]
}
set cone [eco_fanin_cone $data_nets]

# -----------------------------------------------------------------------------
# Random states
# -----------------------------------------------------------------------------

# Exponents of h are drawn often at the ends of the range, where the flush
# and the saturation of 2h and h/2 differ, and the Newton sum often lies
# next to h/2 or 2h, so that the clamp's compares go both ways.
expr {srand(20261224)}

proc random_bits {width} {
    set value 0
    for {set bit 0} {$bit < $width} {incr bit 16} {
        set value [expr {$value | (int(rand() * 65536) << $bit)}]
    }
    expr {$value & ((1 << $width) - 1)}
}

proc exponent {h} {
    expr {($h >> 15) & 0xff}
}

proc double_h {h} {
    set e [exponent $h]
    if {$e == 0} {
        return 0
    }
    if {$e + 1 > 254} {
        return [expr {($h & 0x800000) | (254 << 15) | 0x7fff}]
    }
    expr {($h & 0x807fff) | (($e + 1) << 15)}
}

proc half_h {h} {
    set e [exponent $h]
    if {$e <= 1} {
        return 0
    }
    expr {($h & 0x807fff) | (($e - 1) << 15)}
}

set ends {0 1 2 3 126 127 128 253 254 255}
set fields [dict create work_h {} h_sum {} count_n {} slope {} miss {}]
for {set state 0} {$state < $states} {incr state} {
    set h [random_bits 24]
    if {rand() < 0.7} {
        set h [expr {$h & 0x7fffff}]
    }
    if {rand() < 0.6} {
        set e [lindex $ends [expr {int(rand() * [llength $ends])}]]
        set h [expr {($h & ~(0xff << 15)) | ($e << 15)}]
    }
    set sum [random_bits 32]
    if {rand() < 0.4} {
        set near [expr {rand() < 0.5 ? [half_h $h] : [double_h $h]}]
        set sum [expr {((($near + int(rand() * 7) - 3) & 0xffffff) << 8) | [random_bits 8]}]
    }
    set count [random_bits 32]
    if {rand() < 0.3} {
        set count [expr {$count & ~(0xff << 23)}]
    }
    set d [random_bits 32]
    if {rand() < 0.3} {
        set d [expr {$d & ~(0xff << 23)}]
    }
    dict lappend fields work_h $h
    dict lappend fields h_sum $sum
    dict lappend fields count_n $count
    dict lappend fields slope $d
    dict lappend fields miss [random_bits 32]
}

# Signature of one bit of a field over all states
proc field_signature {values bit} {
    set signature 0
    set state 0
    foreach value $values {
        set signature [expr {$signature | ((($value >> $bit) & 1) << $state)}]
        incr state
    }
    return $signature
}

proc signature_of {values} {
    set signature 0
    set state 0
    foreach value $values {
        set signature [expr {$signature | (($value ? 1 : 0) << $state)}]
        incr state
    }
    return $signature
}

set mask [expr {(1 << $states) - 1}]
set starts [dict create]
foreach {name bits first} [list work_h $work_h 0 h_sum $h_sum 8 count_n $count_n 23 slope $slope 23 miss $err 31] {
    set index $first
    foreach bit $bits {
        lassign $bit inst output inverted
        set signature [field_signature [dict get $fields $name] $index]
        if {$inverted} {
            set signature [expr {~$signature & $mask}]
        }
        dict set starts [$output getNet] $signature
        incr index
    }
}

# -----------------------------------------------------------------------------
# Functions of the select logic
# -----------------------------------------------------------------------------

# Order of two values of h as the clamp's compares take it: a zero of
# either sign is one value.
proc less_than {a b} {
    set zero_a [expr {[exponent $a] == 0}]
    set zero_b [expr {[exponent $b] == 0}]
    set negative_a [expr {(($a >> 23) & 1) && !$zero_a}]
    set negative_b [expr {(($b >> 23) & 1) && !$zero_b}]
    set magnitude_a [expr {$zero_a ? 0 : $a & 0x7fffff}]
    set magnitude_b [expr {$zero_b ? 0 : $b & 0x7fffff}]
    if {$negative_a != $negative_b} {
        return $negative_a
    }
    if {$negative_a} {
        return [expr {$magnitude_a > $magnitude_b}]
    }
    expr {$magnitude_a < $magnitude_b}
}

set reference [dict create]
foreach name {grow zero_count low_h newton_below_half double_below_low} {
    dict set reference $name {}
}
for {set bit 0} {$bit < 24} {incr bit} {
    dict set reference work_h_$bit {}
    dict set reference double_$bit {}
    dict set reference half_$bit {}
}
foreach h [dict get $fields work_h] sum [dict get $fields h_sum] count [dict get $fields count_n] \
        d [dict get $fields slope] {
    set zero_count [expr {(($count >> 23) & 0xff) == 0}]
    dict lappend reference grow [expr {$zero_count || (($d >> 23) & 0xff) == 0 || !(($d >> 31) & 1)}]
    dict lappend reference zero_count $zero_count
    dict lappend reference low_h [expr {[exponent $h] <= 1}]
    set double [double_h $h]
    set half [half_h $h]
    set newton [expr {($sum >> 8) & 0xffffff}]
    set newton_below_half [less_than $newton $half]
    set low [expr {$newton_below_half ? $half : $newton}]
    dict lappend reference newton_below_half $newton_below_half
    dict lappend reference double_below_low [less_than $double $low]
    for {set bit 0} {$bit < 24} {incr bit} {
        dict lappend reference work_h_$bit [expr {($h >> $bit) & 1}]
        dict lappend reference double_$bit [expr {($double >> $bit) & 1}]
        dict lappend reference half_$bit [expr {($half >> $bit) & 1}]
    }
}
dict for {name values} $reference {
    dict set reference $name [signature_of $values]
}

eco_signature_begin $states $starts
set nets [dict keys $starts]
foreach inst $cone {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
set by_signature [dict create]
foreach net $nets {
    dict lappend by_signature [eco_signature $net] $net
}

# Nets of a function in the cone, true (1) or complemented (0)
proc nets_of {name polarity} {
    global reference by_signature mask
    set signature [dict get $reference $name]
    if {!$polarity} {
        set signature [expr {~$signature & $mask}]
    }
    if {[dict exists $by_signature $signature]} {
        return [dict get $by_signature $signature]
    }
    return {}
}

# The nets of a function whose driver reads neither polarity of it: the
# others are made from them, so a change there reaches every use.
proc sources_of {name} {
    set both [concat [nets_of $name 1] [nets_of $name 0]]
    set sources {}
    foreach polarity {1 0} {
        foreach net [nets_of $name $polarity] {
            set driver [eco_driver $net]
            set derived 0
            if {$driver ne "NULL" && [eco_is_logic [$driver getInst]]} {
                foreach iterm [eco_inputs [$driver getInst]] {
                    if {[$iterm getNet] in $both} {
                        set derived 1
                    }
                }
            }
            if {!$derived} {
                lappend sources [list $net $polarity]
            }
        }
    }
    return $sources
}

proc one_source {name} {
    set sources [sources_of $name]
    if {[llength $sources] != 1} {
        error "eco2: [llength $sources] source nets of $name in the cone of u_test.h_next"
    }
    lindex $sources 0
}

proc one_net {name polarity} {
    set found [nets_of $name $polarity]
    if {![llength $found]} {
        error "eco2: no net of [expr {$polarity ? {} : {not }}]$name in the cone of u_test.h_next"
    }
    lindex $found 0
}

# The base's fallback must load 2h, or the functions read here are not the
# netlist's.
set grow_signature [dict get $reference grow]
set index 0
foreach bit $next_h {
    set data [eco_signature [[[lindex $bit 0] findITerm D] getNet]]
    if {($data ^ [dict get $reference double_$index]) & $grow_signature} {
        error "eco2: u_test.h_next\[$index\] does not load 2h where the base grows h"
    }
    set base_data($index) $data
    incr index
}

# -----------------------------------------------------------------------------
# Patch points
# -----------------------------------------------------------------------------

# The fallback shrinks h where it grows, the count is not zero and err's
# sign is clear. Synthesis has folded the select of the next h into each
# bit, so each bit's 2h is changed where it enters that select: it becomes
# keep ? 2h : h/2. The clamp's compares read 2h too, and keep their own
# 2h, so that their path, the partition's deepest here, is not lengthened.
# Where the fallback shrinks h their result is not used.
set grow_net       [one_net grow 1]
set zero_count_net [one_net zero_count 1]
set low_net        [one_net low_h 1]
lassign [lindex $err 0] err_inst err_pin err_inverted
set err_net [$err_pin getNet]

set compare_nets [concat [nets_of newton_below_half 1] [nets_of newton_below_half 0] \
    [nets_of double_below_low 1] [nets_of double_below_low 0]]
if {![llength $compare_nets]} {
    error "eco2: no output of the clamp's compares in the cone of u_test.h_next"
}
set compare_cells [eco_fanin_cone $compare_nets]

# A net made from h alone. A net of another cone can match 2h in every
# random state by chance, and is left out so.
proc from_h_only {net} {
    global from_h work_h
    if {[info exists from_h($net)]} {
        return $from_h($net)
    }
    set driver [eco_driver $net]
    set only 0
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[eco_is_logic $inst]} {
            set only 1
            foreach iterm [eco_inputs $inst] {
                if {![from_h_only [$iterm getNet]]} {
                    set only 0
                    break
                }
            }
        } else {
            set only [expr {[lsearch -index 0 $work_h $inst] >= 0}]
        }
    }
    set from_h($net) $only
}

# Per bit and polarity, the nets of 2h and their loads in the select: not
# in the compares, and not the inverters that make one polarity from the
# other
set select_points {}
for {set bit 0} {$bit < 24} {incr bit} {
    set doubles {}
    foreach polarity {1 0} {
        foreach net [nets_of double_$bit $polarity] {
            if {[from_h_only $net]} {
                lappend doubles $net $polarity
            }
        }
    }
    foreach polarity {1 0} {
        set nets {}
        set loads {}
        dict for {net net_polarity} $doubles {
            if {$net_polarity != $polarity} continue
            foreach iterm [eco_loads $net] {
                set inst [$iterm getInst]
                if {$inst in $compare_cells} continue
                set derives 0
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [dict exists $doubles [$pin getNet]]} {
                        set derives 1
                    }
                }
                if {$derives} continue
                if {$net ni $nets} {
                    lappend nets $net
                }
                lappend loads $iterm
            }
        }
        if {[llength $loads]} {
            lappend select_points [list $bit $polarity $nets $loads]
        }
    }
}
if {[llength $select_points] != 24} {
    error "eco2: [llength $select_points] points of 2h in the select, not one a bit"
}

proc loads_centre {loads} {
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [eco_centre [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# -----------------------------------------------------------------------------
# Timing of the changed paths
# -----------------------------------------------------------------------------

proc worst_path {kind corner throughs} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$throughs]
    if {![llength $paths]} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Each grade is timed as sign-off times its functional mode, on the
# extracted parasitics, and the flow's constraints come back after. The
# groups are paths through any edited net and paths into u_test.h_next.
proc changed_path_timing {label spef groups} {
    global grades report_dir
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set rows {}
    foreach grade $grades {
        set ::SPEED_GRADE $grade
        set ::SIGNOFF_MODE func
        read_sdc $::env(PART_SDC)
        foreach {kind corner} {max SS min FF} {
            report_checks -path_delay $kind -corner $corner {*}[dict get $groups nets] \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
                > $report_dir/eco2_${label}_${grade}_$corner.rpt
            dict for {group throughs} $groups {
                lappend rows [list $grade $corner $kind $group {*}[worst_path $kind $corner $throughs]]
            }
        }
    }
    unset ::SPEED_GRADE ::SIGNOFF_MODE
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(PART_SDC)
    return $rows
}

set edited_nets [list [get_nets [$grow_net getName]] [get_nets [$zero_count_net getName]] \
    [get_nets [$err_net getName]] [get_nets [$low_net getName]]]
foreach point $select_points {
    foreach net [lindex $point 2] {
        lappend edited_nets [get_nets [$net getName]]
    }
}
set data_pins {}
foreach bit $next_h {
    lappend data_pins [get_pins [eco_pin_name [[lindex $bit 0] findITerm D]]]
}
set timing_before [changed_path_timing before $::env(ECO_BASE)/final_ss.spef \
    [dict create nets [list -through $edited_nets] next_h [list -to $data_pins]]]

set ::SPEED_GRADE 900
set ::SIGNOFF_MODE func
read_sdc $::env(PART_SDC)
set ranked {}
foreach point $select_points {
    lassign $point bit polarity
    set halves [concat [nets_of half_$bit [expr {!$polarity}]] [nets_of half_$bit $polarity]]
    set slack 1e6
    if {[llength $halves]} {
        set slack [lindex [worst_path max SS [list -through [get_nets [[lindex $halves 0] getName]]]] 0]
        if {$slack eq "-"} {
            set slack 1e6
        }
    }
    lappend ranked [concat $point [list $slack]]
}
set select_points $ranked
unset ::SPEED_GRADE ::SIGNOFF_MODE
unset_case_analysis [get_ports scan_en]
read_sdc $::env(PART_SDC)

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

eco_snapshot
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
eco_route_begin

set patch_lines {}
set patch_nets {}
set keep_copies [dict create]

# One spare of a master near a point, its inputs on the given nets. A pin
# given as keep reads the copy of keep that its spare group buffers.
proc spare_gate {master inputs name centre purpose} {
    global spare_reach patch_lines patch_nets dbu keep keep_copies
    lassign $centre x y
    set spare [eco_nearest_spare ${master}_ASAP7_75t_L $x $y $spare_reach]
    lassign [eco_centre $spare] spare_x spare_y
    lappend patch_lines [format "  %-24s %-22s %5.1f um, %s" [$spare getName] [[$spare getMaster] getName] \
        [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}] $purpose]
    foreach {pin net} $inputs {
        if {$net eq "keep"} {
            regexp {^spare_(\d+)_} [$spare getName] -> group
            if {![dict exists $keep_copies $group]} {
                dict set keep_copies $group [spare_gate BUFx2 [list A $keep] eco2_keep_$group \
                    [list $spare_x $spare_y] "keep for spare group $group"]
            }
            set net [dict get $keep_copies $group]
        }
        eco_connect_input $spare $pin $net
    }
    set net [eco_connect_output $spare Y $name]
    lappend patch_nets $net
    return $net
}

set all_loads {}
foreach point $select_points {
    lappend all_loads {*}[lindex $point 3]
}
set control_centre [loads_centre $all_loads]

# Select: keep is high unless the fallback shrinks h
if {$err_inverted} {
    set err_true [spare_gate INVx1 [list A $err_net] eco2_err_sign $control_centre "sign of err"]
} else {
    set err_true $err_net
}
set not_up [spare_gate NOR2x1 [list A $zero_count_net B $err_true] eco2_not_up $control_centre \
    "neither zero count nor sign of err"]
set keep [spare_gate NAND2x1 [list A $grow_net B $not_up] eco2_keep $control_centre \
    "2h kept: no fallback, or one that grows"]

proc driver_centre {net} {
    eco_centre [[eco_driver $net] getInst]
}

# h/2 of a fraction bit or of the sign, where the cone lacks it, is the
# bit of h unless h's exponent is at most 1.
proc make_half {bit centre} {
    if {$bit >= 15 && $bit <= 22} {
        error "eco2: no net of h/2 exponent bit $bit in the cone of u_test.h_next"
    }
    set inverse [lindex [nets_of work_h_$bit 0] 0]
    if {$inverse eq ""} {
        error "eco2: no net of h bit $bit, inverted, in the cone of u_test.h_next"
    }
    if {![info exists ::low_copy]} {
        set ::low_copy [spare_gate BUFx2 [list A $::low_net] eco2_low_h [driver_centre $::low_net] \
            "exponent of h at most 1, buffered"]
    }
    set half [spare_gate NOR2x1 [list A $inverse B $::low_copy] eco2_half_$bit [driver_centre $inverse] "h/2 bit $bit"]
    dict lappend ::by_signature [dict get $::reference half_$bit] $half
    return $half
}

# The nets of h/2 and h's exponent flag also feed the clamp's compares, the
# partition's deepest path here, so the gate that reads one stands next to
# its driver, and the long wire to the select is the gate's own.
# keep ? 2h : h/2 for each bit, in the polarity of the loads it takes over.
# With h/2 in the polarity of 2h inverted, a NAND2 and an OAI21 make it,
# and otherwise an inverter, a NOR2 and an AOI21. The bits take their
# spares in the order of the setup slack through their h/2 at 900 MHz, so
# the nearest spares read the nets on the compares' deepest paths.
foreach point [lsort -real -index 4 $select_points] {
    lassign $point bit polarity nets loads slack
    set double [lindex $nets 0]
    set label "bit $bit[expr {$polarity ? {} : {, inverted}}]"
    if {![llength [concat [nets_of half_$bit 1] [nets_of half_$bit 0]]]} {
        make_half $bit [loads_centre $loads]
    }
    set half_same  [lindex [nets_of half_$bit $polarity] 0]
    set half_other [lindex [nets_of half_$bit [expr {!$polarity}]] 0]
    set half [expr {$half_other ne "" ? $half_other : $half_same}]
    set centre [driver_centre $half]
    lassign $centre x y

    set form_a [expr {$half_other ne "" && [eco_spare_near NAND2x1_ASAP7_75t_L $x $y $spare_reach] \
        && [eco_spare_near OAI21x1_ASAP7_75t_L $x $y $spare_reach]}]
    if {$form_a} {
        set kept [spare_gate NAND2x1 [list A keep B $double] eco2_double_${bit}_$polarity $centre "2h $label"]
        set result [spare_gate OAI21x1 [list A1 keep A2 $half_other B $kept] eco2_next_${bit}_$polarity $centre \
            "next h $label"]
    } else {
        if {$half_same eq ""} {
            set half_same [spare_gate INVx1 [list A $half_other] eco2_half_${bit}_$polarity $centre "h/2 $label"]
        }
        set inverse [spare_gate INVx1 [list A $double] eco2_double_${bit}_$polarity $centre "2h $label, inverted"]
        set half [spare_gate NOR2x1 [list A keep B $half_same] eco2_half_kept_${bit}_$polarity $centre \
            "h/2 $label where 2h is not kept"]
        set result [spare_gate AOI21x1 [list A1 keep A2 $inverse B $half] eco2_next_${bit}_$polarity $centre \
            "next h $label"]
    }
    foreach iterm $loads {
        eco_move_load $iterm $result
    }
}

# keep reaches the copies in two levels: the copies nearest its driver
# read it, and every other copy reads the nearest of those, so that no
# spare drives the whole spread of groups.
set first_level 3
set keep_driver [[eco_driver $keep] getInst]
lassign [eco_centre $keep_driver] keep_x keep_y
set copies {}
dict for {group net} $keep_copies {
    set buffer [[eco_driver $net] getInst]
    lassign [eco_centre $buffer] x y
    lappend copies [list [expr {abs($x - $keep_x) + abs($y - $keep_y)}] $buffer $net $x $y]
}
set copies [lsort -integer -index 0 $copies]
set near [lrange $copies 0 [expr {$first_level - 1}]]
foreach copy [lrange $copies $first_level end] {
    lassign $copy distance buffer net x y
    set best {}
    foreach source $near {
        lassign $source - - source_net source_x source_y
        set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $source_net]
        }
    }
    eco_connect_input $buffer A [lindex $best 1]
}

# -----------------------------------------------------------------------------
# Function of the patched logic
# -----------------------------------------------------------------------------

# Where the fallback shrinks, each bit must load h/2; elsewhere it must
# load what the base loads.
eco_signature_begin $states $starts
set shrinks [expr {$grow_signature & ~[dict get $reference zero_count] & \
    ~[field_signature [dict get $fields miss] 31] & $mask}]
set function_misses {}
set index 0
foreach bit $next_h {
    set data [eco_signature [[[lindex $bit 0] findITerm D] getNet]]
    set expected [expr {($shrinks & [dict get $reference half_$index]) | (~$shrinks & $base_data($index))}]
    if {($data ^ $expected) & $mask} {
        lappend function_misses $index
    }
    incr index
}
eco_signature_end
if {[llength $function_misses]} {
    error "eco2: u_test.h_next bits [join $function_misses {, }] do not load the new fallback"
}
puts "eco2: all 24 bits of u_test.h_next load the new fallback in $states random states"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

eco_route_end -output_drc $report_dir/eco2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
eco_check_cells

# -----------------------------------------------------------------------------
# Extraction and results
# -----------------------------------------------------------------------------

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach corner $::env(PART_CORNERS) {
    write_spef $out/final_[string tolower $corner].spef
}

foreach net $patch_nets {
    lappend edited_nets [get_nets [$net getName]]
}
set timing_after [changed_path_timing after $out/final_ss.spef \
    [dict create nets [list -through $edited_nets] next_h [list -to $data_pins] \
        keep [list -through [get_nets [$keep getName]]]]]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set misses {}
set stream [open $out/eco2.rpt w]
puts $stream "ECO 2 on $start_db\n"
puts $stream [format "Cone of u_test.h_next: %d cells, simulated in %d random states" [llength $cone] $states]
foreach {label net} [list grow $grow_net "zero count" $zero_count_net "sign of err" $err_net \
        "exponent of h at most 1" $low_net] {
    puts $stream [format "  %-24s %s" $label [eco_plain [$net getName]]]
}
foreach point $select_points {
    lassign $point bit polarity nets loads
    puts $stream [format "  %-24s %s, %d loads outside the compares" \
        "2h bit $bit[expr {$polarity ? {} : {, inverted}}]" [join [lmap net $nets {eco_plain [$net getName]}] {, }] \
        [llength $loads]]
}
puts $stream "\nSpares, at most $spare_reach um from the point each serves: the driver of the net of h/2 or of\
    the exponent flag that it reads, its group for a copy of keep, or the centre of its loads"
puts $stream [join $patch_lines \n]
puts $stream ""
eco_report $stream

puts $stream "\nChanged paths, worst slack in ps through the edited nets and into u_test.h_next"
foreach {label rows} [list before $timing_before after $timing_after] {
    foreach row $rows {
        lassign $row grade corner kind paths slack start end
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        puts $stream [format "  %-6s %s MHz %s %-5s %-6s %7s  %s -> %s" $label $grade $corner $check $paths \
            [expr {$slack eq "-" ? "-" : [format %.1f $slack]}] $start $end]
        if {$label ne "after"} continue
        if {$slack eq "-"} {
            lappend misses "no $check path at $grade MHz, $corner"
        } elseif {$slack < ($kind eq "max" ? 0.0 : $hold_margin)} {
            lappend misses "$check at $grade MHz, $corner: [format %.1f $slack] ps"
        }
    }
}
close $stream

if {[llength $misses]} {
    error "eco2: changed paths miss timing: [join $misses {; }]"
}
puts "eco2: [llength $::eco::taken] spares, [llength $::eco::touched] nets edited, report $out/eco2.rpt"
