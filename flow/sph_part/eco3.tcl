# =============================================================================
# eco3.tcl
# ECO 3: density a1 takes W past the multiplier
# =============================================================================

set start_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $out/reports
file mkdir $report_dir

set spare_reach 120.0
set hold_margin 2.0
set grades      {800 900}
set states      1024

if {![eco_spare_count]} {
    error "eco3: $start_db holds no spare cells"
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# A register bit of the combiner as its instance, its output pin and
# whether that pin gives the complement
proc register_bit {name} {
    set pattern [string map {[ \\\[ ] \\\]} "u_combiner.$name"]
    set cells [get_cells -quiet "$pattern*"]
    if {[llength $cells] != 1} {
        error "eco3: [llength $cells] cells match u_combiner.$name"
    }
    set inst [sta::sta_to_db_inst $cells]
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq "NULL"} {
        error "eco3: [$inst getName] drives nothing"
    }
    set master [[$inst getMaster] getName]
    set lib_pin [lindex [get_lib_pins */$master/[[$output getMTerm] getName]] 0]
    list $inst $output [string match *QN [get_property $lib_pin function]]
}

# W reaches stage 17 through the last hop of u_value_a, whose index
# follows FOLD.
set last_hop -1
foreach cell [get_cells -quiet {u_combiner.u_value_a.g_hops.g_hop*}] {
    if {[regexp {g_hop\[(\d+)\]} [get_full_name $cell] -> hop] && $hop > $last_hop} {
        set last_hop $hop
    }
}
if {$last_hop < 0} {
    error "eco3: no register of u_combiner.u_value_a"
}

set pass_bit [register_bit {pass_q[17]}]
set a1_bits {}
set w_bits   {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend a1_bits [register_bit "u_out_1.g_hops.g_hop\[0\].value\[$bit\]"]
    lappend w_bits   [register_bit "u_value_a.g_hops.g_hop\[$last_hop\].value\[$bit\]"]
}

# The product each bit of a1 loads today, and the pins that load it
set product_nets {}
set data_pins    {}
foreach bit $a1_bits {
    set data [[lindex $bit 0] findITerm D]
    lappend product_nets [$data getNet]
    lappend data_pins [get_pins [eco_pin_name $data]]
}

# -----------------------------------------------------------------------------
# Random states
# -----------------------------------------------------------------------------

# The pass bit, W and the product in random states; each output's
# signature is the register's value, or its complement where the pin
# gives that.
expr {srand(20261224)}

proc random_signature {} {
    global states
    set value 0
    for {set bit 0} {$bit < $states} {incr bit 16} {
        set value [expr {$value | (int(rand() * 65536) << $bit)}]
    }
    return $value
}

set mask   [expr {(1 << $states) - 1}]
set starts [dict create]
lassign $pass_bit - pass_pin pass_inverted
set pass_value [random_signature]
dict set starts [$pass_pin getNet] [expr {$pass_inverted ? ~$pass_value & $mask : $pass_value}]
set w_values {}
set product_values {}
foreach w $w_bits product $product_nets {
    lassign $w - w_pin w_inverted
    set value [random_signature]
    lappend w_values $value
    dict set starts [$w_pin getNet] [expr {$w_inverted ? ~$value & $mask : $value}]
    set value [random_signature]
    lappend product_values $value
    dict set starts $product $value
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
# extracted parasitics, and the flow's constraints come back after.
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
            report_checks -path_delay $kind -corner $corner {*}[dict get $groups a1] \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
                > $report_dir/eco3_${label}_${grade}_$corner.rpt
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

# The nets that gain a load (W, the pass bit and the product) are timed
# before and after, so that a path the change slows through them shows.
set read_nets [list [get_nets [[$pass_pin getNet] getName]]]
foreach w $w_bits product $product_nets {
    lappend read_nets [get_nets [[[lindex $w 1] getNet] getName]] [get_nets [$product getName]]
}
set timing_before [changed_path_timing before $::env(ECO_BASE)/final_ss.spef \
    [dict create a1 [list -to $data_pins] nets [list -through $read_nets]]]

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

eco_snapshot
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
eco_route_begin

set patch_lines {}
set patch_nets  {}
set pass_copies [dict create]

# The free spare of a master with the least mean distance in um to the
# points it serves, with that distance; NULL beyond reach
proc nearest_spare {master ends} {
    global block dbu spare_reach
    set best NULL
    set best_distance 1e6
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_L" || ![eco_spare_free $inst]} continue
        lassign [eco_centre $inst] spare_x spare_y
        set sum 0
        foreach point $ends {
            set sum [expr {$sum + abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
        }
        set distance [expr {$sum / double([llength $ends]) / $dbu}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best_distance > $spare_reach} {
        return [list NULL $best_distance]
    }
    list $best $best_distance
}

# The copy of the pass bit for a spare: its group's own buffer, or where
# that is taken, the nearest copy made so far, so that no buffer is taken
# far from the gates it serves.
proc pass_copy {spare} {
    global pass_copies pass_true block
    regexp {^spare_(\d+)_} [$spare getName] -> group
    if {[dict exists $pass_copies $group]} {
        return [dict get $pass_copies $group]
    }
    lassign [eco_centre $spare] x y
    set buffer [$block findInst spare_${group}_buf]
    if {$buffer ne "NULL" && [eco_spare_free $buffer]} {
        dict set pass_copies $group [spare_gate BUFx2 [list A $pass_true] eco3_pass_$group [list [list $x $y]] \
            "pass bit for spare group $group"]
        return [dict get $pass_copies $group]
    }
    set best ""
    dict for {other net} $pass_copies {
        lassign [eco_centre [[eco_driver $net] getInst]] copy_x copy_y
        set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best ne ""} {
        return [lindex $best 1]
    }
    dict set pass_copies $group [spare_gate BUFx2 [list A $pass_true] eco3_pass_$group [list [list $x $y]] \
        "pass bit for spare group $group"]
    return [dict get $pass_copies $group]
}

# One spare of a master near a point, its inputs on the given nets. A pin
# given as pass reads the copy of the pass bit that its spare group
# buffers.
proc spare_gate {master inputs name ends purpose} {
    global patch_lines patch_nets pass_true pass_copies
    lassign [nearest_spare $master $ends] spare distance
    if {$spare eq "NULL"} {
        error "eco3: no free $master for $name"
    }
    lappend ::eco::taken [$spare getName]
    lappend patch_lines [format "  %-24s %-22s %5.1f um, %s" [$spare getName] [[$spare getMaster] getName] \
        $distance $purpose]
    foreach {pin net} $inputs {
        if {$net eq "pass"} {
            set net [pass_copy $spare]
        }
        eco_connect_input $spare $pin $net
    }
    set net [eco_connect_output $spare Y $name]
    lappend patch_nets $net
    return $net
}

# The pass bit in its true polarity, next to its register
lassign $pass_bit pass_inst pass_pin pass_inverted
if {$pass_inverted} {
    set pass_true [spare_gate INVx1 [list A [$pass_pin getNet]] eco3_pass [list [eco_centre $pass_inst]] \
        "pass bit of stage 18"]
} else {
    set pass_true [$pass_pin getNet]
}

# pass ? product : W for each bit, from W inverted as its register gives
# it. Each spare is the one with the least mean distance to the bit's a1
# register, W register and product driver, so that no one wire of the
# change runs far. A NAND2 and an OAI21 make it, or a
# NOR2, an AOI21 and an inverter, whichever lies nearer, so that one
# spare group serves two bits.
set forms {
    nand {NAND2x1 OAI21x1}
    nor  {NOR2x1 AOI21x1 INVx1}
}
set index 0
foreach a1_bit $a1_bits w $w_bits product $product_nets {
    lassign $a1_bit out_inst
    lassign $w w_inst w_pin w_inverted
    if {!$w_inverted} {
        error "eco3: [$w_inst getName] gives W in its true polarity"
    }
    set w_net [$w_pin getNet]
    set data [$out_inst findITerm D]
    set ends [list [eco_centre $out_inst] [eco_centre $w_inst] [eco_centre [[eco_driver $product] getInst]]]
    set label "a1 bit $index"

    set best ""
    dict for {form masters} $forms {
        set cost 0
        foreach master $masters {
            set cost [expr {max($cost, [lindex [nearest_spare $master $ends] 1])}]
        }
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $form $cost]
        }
    }
    if {[lindex $best 1] > $spare_reach} {
        error "eco3: no spares for $label within $spare_reach um"
    }
    if {[lindex $best 0] eq "nand"} {
        set kept [spare_gate NAND2x1 [list A pass B $product] eco3_product_$index $ends "product, $label"]
        set result [spare_gate OAI21x1 [list A1 pass A2 $w_net B $kept] eco3_a1_$index $ends $label]
    } else {
        set held [spare_gate NOR2x1 [list A pass B $w_net] eco3_w_$index $ends "W where pass is 0, $label"]
        set inverse [spare_gate AOI21x1 [list A1 pass A2 $product B $held] eco3_a1_inverse_$index $ends \
            "$label, inverted"]
        set result [spare_gate INVx1 [list A $inverse] eco3_a1_$index $ends $label]
    }
    eco_move_load $data $result
    incr index
}

# A W register has one output of the smallest drive, which already loads
# its scan successor and the multiplier's operand select. A gate of the
# change that lies farther than relay_um from it reads W through two spare
# inverters next to the register, so that the long wire has a driver of its
# own.
set relay_um 80.0
set index 0
foreach w $w_bits {
    lassign $w w_inst w_pin
    lassign [eco_centre $w_inst] w_x w_y
    set far {}
    foreach iterm [eco_loads [$w_pin getNet]] {
        set inst [$iterm getInst]
        if {[$inst getName] ni $::eco::taken} continue
        lassign [eco_centre $inst] x y
        if {(abs($x - $w_x) + abs($y - $w_y)) / double($dbu) > $relay_um} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        set ends [list [list $w_x $w_y]]
        set first [spare_gate INVx1 [list A [$w_pin getNet]] eco3_w_true_$index $ends "W, relay for a1 bit $index"]
        set relay [spare_gate INVx1 [list A $first] eco3_w_relay_$index $ends "W inverted, relay for a1 bit $index"]
        foreach iterm $far {
            eco_move_load $iterm $relay
        }
    }
    incr index
}

# The pass bit reaches the copies in two levels: the copies nearest its
# driver read it, and every other copy reads the nearest of those.
set first_level 3
lassign [eco_centre [[eco_driver $pass_true] getInst]] pass_x pass_y
set copies {}
dict for {group net} $pass_copies {
    set buffer [[eco_driver $net] getInst]
    lassign [eco_centre $buffer] x y
    lappend copies [list [expr {abs($x - $pass_x) + abs($y - $pass_y)}] $buffer $net $x $y]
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

# Each bit of a1 must load the product in the force pass and W in the
# density pass.
eco_signature_begin $states $starts
set function_misses {}
set index 0
foreach a1_bit $a1_bits w $w_values product $product_values {
    set data [eco_signature [[[lindex $a1_bit 0] findITerm D] getNet]]
    set expected [expr {($pass_value & $product) | (~$pass_value & $w)}]
    if {($data ^ $expected) & $mask} {
        lappend function_misses $index
    }
    incr index
}
eco_signature_end
if {[llength $function_misses]} {
    error "eco3: a1 bits [join $function_misses {, }] do not load pass ? product : W"
}
puts "eco3: all 24 bits of a1 load pass ? product : W in $states random states"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

eco_route_end -output_drc $report_dir/eco3_route_drc.rpt \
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

set edited_nets {}
foreach net $::eco::touched {
    lappend edited_nets [get_nets [$net getName]]
}
set timing_after [changed_path_timing after $out/final_ss.spef \
    [dict create a1 [list -to $data_pins] nets [list -through $edited_nets]]]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set misses {}
set stream [open $out/eco3.rpt w]
puts $stream "ECO 3 on $start_db\n"
puts $stream [format "  %-24s %s" "pass bit of stage 18" [eco_plain [[lindex $pass_bit 0] getName]]]
puts $stream [format "  %-24s u_combiner.u_value_a.g_hops.g_hop\[%d\]" "W at stage 18" $last_hop]
puts $stream [format "  %-24s u_combiner.u_out_1.g_hops.g_hop\[0\]" "a1 register"]
puts $stream "\nSpares, at most $spare_reach um on average from the points each serves: a bit's a1 register,\
    W register and product driver, the pass register, or its group for a copy of the pass bit"
puts $stream [join $patch_lines \n]
puts $stream ""
eco_report $stream

puts $stream "\nChanged paths, worst slack in ps into a1 and through the nets the change reads or edits"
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
    error "eco3: changed paths miss timing: [join $misses {; }]"
}
puts "eco3: [llength $::eco::taken] spares, [llength $::eco::touched] nets edited, report $out/eco3.rpt"
