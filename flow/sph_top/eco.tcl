# =====================================================================
# eco.tcl
# ECO 1: sign of rho joins the zero test
# =====================================================================

set start_db $::env(TOP_BUILD)/final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/../common/eco.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

set spare_reach 50.0
set hold_margin 2.0
set grades {800 900}

if {![eco_spare_count]} {
    error "eco1: $start_db holds no spare cells"
}

# ---------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------

proc register_named {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "eco1: [llength $cells] cells match $pattern"
    }
    return [sta::sta_to_db_inst $cells]
}

# The register's one output, and whether it gives the complement
proc register_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set master [[$inst getMaster] getName]
            set lib_pin [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0]
            return [list $iterm [string match *QN [get_property $lib_pin function]]]
        }
    }
    error "eco1: [$inst getName] drives nothing"
}

# Density results out_data[127:32] and the zero flag out_data[180]
set result_bits {180}
for {set bit 32} {$bit < 128} {incr bit} {
    lappend result_bits $bit
}
set results {}
set result_names {}
foreach bit $result_bits {
    set inst [register_named "u_spine.u_eos.out_data\\\[$bit\\\]*"]
    lappend results $inst
    lappend result_names [$inst getName]
}

set payload "u_spine.u_eos.g_delay\\\[5\\\].stage_payload"
set exponent_registers {}
for {set bit 23} {$bit <= 30} {incr bit} {
    lappend exponent_registers [register_named "$payload\\\[$bit\\\]*"]
}
set sign_register [register_named "$payload\\\[31\\\]*"]
lassign [register_output $sign_register] sign_pin sign_inverted
set sign_net [$sign_pin getNet]

# ---------------------------------------------------------------------
# Cone and exponent-only nets
# ---------------------------------------------------------------------

set data_nets {}
foreach inst $results {
    lappend data_nets [[$inst findITerm D] getNet]
}
set cone [eco_fanin_cone $data_nets]

# A net is exponent-only when the exponent registers alone, with
# constants, decide it. Its value is kept for an exponent of 0, where the
# registers hold 0.
set net_class [dict create]
set net_value [dict create]
foreach inst $exponent_registers {
    lassign [register_output $inst] iterm inverted
    dict set net_class [$iterm getNet] exponent
    dict set net_value [$iterm getNet] $inverted
}

proc net_class {net} {
    global net_class net_value
    if {[dict exists $net_class $net]} {
        return [dict get $net_class $net]
    }
    set class other
    set driver [eco_driver $net]
    if {$driver ne "NULL" && [eco_is_logic [$driver getInst]]} {
        set class constant
        set values [dict create]
        foreach iterm [eco_inputs [$driver getInst]] {
            set input [net_class [$iterm getNet]]
            if {$input eq "other"} {
                set class other
                break
            }
            if {$input eq "exponent"} {
                set class exponent
            }
            dict set values [[$iterm getMTerm] getName] [dict get $net_value [$iterm getNet]]
        }
        if {$class ne "other"} {
            dict set net_value $net [eco_pin_value $driver $values]
        }
    }
    dict set net_class $net $class
    return $class
}

# ---------------------------------------------------------------------
# Boundary
# ---------------------------------------------------------------------

# Exponent-only nets that feed a cell of the cone whose output is not
# exponent-only, or a result register itself
set boundary [dict create]
set entries {}
foreach inst $results {
    lappend entries [$inst findITerm D]
}
foreach inst $cone {
    set output_class other
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output_class [net_class [$iterm getNet]]
        }
    }
    if {$output_class eq "other"} {
        lappend entries {*}[eco_inputs $inst]
    }
}
foreach iterm $entries {
    set net [$iterm getNet]
    if {[net_class $net] eq "exponent"} {
        dict lappend boundary $net $iterm
    }
}
if {![dict size $boundary]} {
    error "eco1: no exponent-only net enters the results' logic"
}

# A moved load may feed only the changed results.
dict for {net loads} $boundary {
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![eco_is_logic $inst]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach name [eco_fanout_registers [$output getNet]] {
                if {$name ni $result_names} {
                    error "eco1: [eco_pin_name $iterm] also reaches $name"
                }
            }
        }
    }
}

set boundary_lines [list [format "Cone of the %d result registers: %d cells" [llength $results] [llength $cone]] \
    [format "Sign: %s, %s" [eco_plain [eco_pin_name $sign_pin]] [expr {$sign_inverted ? "complement" : "true"}]]]
dict for {net loads} $boundary {
    set driver [eco_driver $net]
    lappend boundary_lines [format "Boundary %s, driven by %s (%s), %d at exponent 0" [eco_plain [$net getName]] \
        [eco_plain [eco_pin_name $driver]] [[[$driver getInst] getMaster] getName] [dict get $net_value $net]]
    foreach iterm $loads {
        lappend boundary_lines [format "  load %-40s %s" [eco_plain [eco_pin_name $iterm]] \
            [[[$iterm getInst] getMaster] getName]]
    }
}
puts "eco1: [dict size $boundary] boundary nets in a cone of [llength $cone] cells"

# ---------------------------------------------------------------------
# Timing of the changed paths
# ---------------------------------------------------------------------

set load_pins {}
set edited_nets [list [get_nets [$sign_net getName]]]
dict for {net loads} $boundary {
    lappend edited_nets [get_nets [$net getName]]
    foreach iterm $loads {
        lappend load_pins [get_pins [eco_pin_name $iterm]]
    }
}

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
# groups are paths through any edited net, through the moved loads, and
# from the sign through the moved loads.
proc changed_path_timing {label spef groups} {
    global grades report_dir
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set rows {}
    foreach grade $grades {
        set ::SPEED_GRADE $grade
        set ::SIGNOFF_MODE func
        read_sdc $::env(TOP_SDC)
        foreach {kind corner} {max SS min FF} {
            report_checks -path_delay $kind -corner $corner {*}[dict get $groups nets] \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
                > $report_dir/eco1_${label}_${grade}_$corner.rpt
            dict for {group throughs} $groups {
                lappend rows [list $grade $corner $kind $group {*}[worst_path $kind $corner $throughs]]
            }
        }
    }
    unset ::SPEED_GRADE ::SIGNOFF_MODE
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(TOP_SDC)
    return $rows
}

set timing_before [changed_path_timing before $::env(TOP_BUILD)/final.spef \
    [dict create nets [list -through $edited_nets] loads [list -through $load_pins]]]

# ---------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------

# Where the exponent is 0 a boundary net keeps that value while the sign
# is set: b | s where it is 1, b & ~s where it is 0. Each form takes an
# inverter and a two-input gate, chosen by the sign output's polarity.
set gate_forms {
    {1 1} {{INVx1 A b}        {NAND2x1 A inner B sign}}
    {1 0} {{NOR2x1 A b B sign} {INVx1 A inner}}
    {0 1} {{NAND2x1 A b B sign} {INVx1 A inner}}
    {0 0} {{INVx1 A b}        {NOR2x1 A inner B sign}}
}

eco_snapshot
eco_route_begin

set patch 0
set patch_lines {}
set patch_nets {}
dict for {net loads} $boundary {
    set value [dict get $net_value $net]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [eco_centre [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]

    set roles [dict create b $net sign $sign_net]
    set gates [dict get $gate_forms [list $value $sign_inverted]]
    foreach gate $gates suffix {_inner ""} role {inner out} {
        set spare [eco_nearest_spare [lindex $gate 0]_ASAP7_75t_L $x $y $spare_reach]
        foreach {pin source} [lrange $gate 1 end] {
            eco_connect_input $spare $pin [dict get $roles $source]
        }
        dict set roles $role [eco_connect_output $spare Y eco1_zero_${patch}$suffix]
        lappend patch_nets [dict get $roles $role]
        lassign [eco_centre $spare] spare_x spare_y
        lappend patch_lines [format "  %-24s %-22s %5.1f um, for %s" [$spare getName] \
            [[$spare getMaster] getName] [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}] \
            [eco_plain [$net getName]]]
    }
    foreach iterm $loads {
        eco_move_load $iterm [dict get $roles out]
    }
    incr patch
}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

eco_route_end -output_drc $report_dir/eco1_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7
eco_check_cells

# ---------------------------------------------------------------------
# Extraction and results
# ---------------------------------------------------------------------

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# The kit has one set of extraction rules, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/final.spef

foreach net $patch_nets {
    lappend edited_nets [get_nets [$net getName]]
}
set timing_after [changed_path_timing after $eco_dir/final.spef \
    [dict create nets [list -through $edited_nets] loads [list -through $load_pins] \
        sign [list -through [get_pins [eco_pin_name $sign_pin]] -through $load_pins]]]

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

set misses {}
set stream [open $eco_dir/eco1.rpt w]
puts $stream "ECO 1 on $start_db\n"
puts $stream [join $boundary_lines \n]
puts $stream "\nSpares within $spare_reach um of each patch, from the centre of its loads"
puts $stream [join $patch_lines \n]
puts $stream ""
eco_report $stream

puts $stream "\nChanged paths, worst slack in ps through the edited nets, through the moved loads, and from the sign"
foreach {label rows} [list before $timing_before after $timing_after] {
    foreach row $rows {
        lassign $row grade corner kind paths slack start end
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        puts $stream [format "  %-6s %s MHz %s %-5s %-5s %7s  %s -> %s" $label $grade $corner $check $paths \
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
    error "eco1: changed paths miss timing: [join $misses {; }]"
}
puts "eco1: [llength $::eco::taken] spares, [llength $::eco::touched] nets edited, report $eco_dir/eco1.rpt"
