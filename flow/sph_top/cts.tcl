# =====================================================================
# cts.tcl
# Clock trunk, tree, and repair behind it
# =====================================================================

set start_db $::env(TOP_BUILD)/3_2_place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/../common/spares.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

set_wire_rc -clock -layer M5
spare_free_flops

# ---------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------

# The clock runs from its pin up the middle of the trunk to a tap at
# the centre of the channel between the partition rows. The tap lies
# half a partition height and half a channel from each partition's
# clock pin, so the four branches are equally long.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step   100.0

set south_west [[$block findInst u_part_sw] getBBox]
set north_west [[$block findInst u_part_nw] getBBox]
set south_east [[$block findInst u_part_se] getBBox]
set trunk_middle   [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set channel_middle [expr {([$south_west yMax] + [$north_west yMin]) / 2}]

set clock_net [[$block findBTerm core_clk] getNet]
set clock_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend clock_sinks $iterm
    }
}

# Cells stand on the row at or below a point, on the site grid.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

proc place_on_row {inst x y} {
    global rows site_dbu
    set master [$inst getMaster]
    set chosen ""
    foreach row $rows {
        lassign $row row_y row_x1 row_x2 orient
        if {$row_y > $y} break
        if {$x >= $row_x1 && $x + [$master getWidth] <= $row_x2} {
            set chosen $row
        }
    }
    if {$chosen eq ""} {
        error "cts: no row for [$inst getName] at $x $y"
    }
    lassign $chosen row_y row_x1 row_x2 orient
    set x [expr {$row_x1 + (($x - [$master getWidth] / 2 - $row_x1) / $site_dbu) * $site_dbu}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set bottom [expr {[$core yMin] + round(1.0 * $dbu)}]
set stages [expr {int(ceil(($channel_middle - $bottom) / ($trunk_step * $dbu)))}]
set master [[ord::get_db] findMaster $trunk_buffer]

set driver_net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set name [expr {$stage == $stages ? "clock_tap" : "clock_trunk_$stage"}]
    set inst [odb::dbInst_create $block $master $name]
    if {$stage == 0} {
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y $bottom
    } else {
        set x $trunk_middle
        set y [expr {$bottom + ($channel_middle - $bottom) * $stage / $stages}]
    }
    place_on_row $inst $x $y
    [$inst findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${name}_net]
    $driver_net setSigType CLOCK
    [$inst findITerm Y] connect $driver_net
    set_dont_touch [get_cells $name]
}

foreach iterm $clock_sinks {
    $iterm disconnect
    $iterm connect $driver_net
}
set tap_net $driver_net
puts "cts: trunk of [expr {$stages + 1}] buffers to the tap at\
    [format "%.2f %.2f" [expr {$trunk_middle / double($dbu)}] [expr {$channel_middle / double($dbu)}]],\
    [llength $clock_sinks] sinks"

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------

# The tree below the tap drives the four partition clock pins and the
# spine's registers. The partition views give their clock pins an
# insertion delay, which the tree matches at the spine's registers.
# Each clock gate's output gets its tree first, since the tree above
# counts the delay behind a gate only once that tree stands. Built in
# one call, the gated registers came out 230 ps late.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew 30
clock_tree_synthesis -clk_nets [list [$tap_net getName]] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers -max_skew 30

# ---------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------

# The tree builder takes each partition clock pin for a sink with nothing
# behind it, so the partitions' registers came out about 110 ps ahead of
# the spine's. A chain of buffers ahead of each clock pin delays it until
# the pin's arrival plus the partition's own mean register latency, which
# its views give, meets the mean arrival at the spine's registers.
set stream [open $::env(PART_LATENCY)]
set part_latency [string trim [read $stream]]
close $stream
if {![string is double -strict $part_latency]} {
    error "cts: $::env(PART_LATENCY) holds no latency"
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no register of the top has a clock arrival"
    }
    return [expr {$total / $count}]
}

set spine_mean [mean_register_arrival]
set pin_target [expr {$spine_mean - $part_latency}]
set balance_lines [list [format "spine registers' mean arrival %.1f ps, partition latency %.1f ps, pin target %.1f ps" \
    $spine_mean $part_latency $pin_target]]

foreach name {u_part_sw u_part_nw u_part_se u_part_ne} {
    set inst  [$block findInst $name]
    set iterm [$inst findITerm core_clk]
    set box   [$iterm getBBox]
    set inst_box [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # The buffers stand just outside the partition, on the side of its pin.
    if {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x} {
        set x [expr {[$inst_box xMin] - round(3.0 * $dbu)}]
    } else {
        set x [expr {[$inst_box xMax] + round(1.0 * $dbu)}]
    }
    set start [get_property [get_pins $name/core_clk] arrival_max_rise]
    set arrival $start
    set step 0.0
    set count 0
    while {$arrival + $step / 2 < $pin_target} {
        if {$count == 12} {
            error "cts: twelve buffers did not bring $name/core_clk to $pin_target ps"
        }
        set buffer [odb::dbInst_create $block $delay_master clock_delay_${name}_$count]
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        set net [odb::dbNet_create $block clock_delay_${name}_${count}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells clock_delay_${name}_$count]
        estimate_parasitics -placement
        set before $arrival
        set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
        set step [expr {$arrival - $before}]
        incr count
    }
    lappend balance_lines [format "%-10s clock pin %.1f ps, %d buffers, then %.1f ps" $name $start $count $arrival]
}
set stream [open $report_dir/4_1_balance.rpt w]
foreach line $balance_lines {
    puts $stream $line
    puts "cts: $line"
}
close $stream

# ---------------------------------------------------------------------
# Scan chains by leaf
# ---------------------------------------------------------------------

# The spine's chains were stitched by location before the tree existed.
# They are rebuilt leaf by leaf now (see scan_restitch), each still from
# its scan input port into the same partition chain as before.
source $::env(FLOW_DIR)/../common/scan_restitch.tcl
set scan_ends {u_part_sw u_part_sw u_part_nw u_part_nw u_part_se u_part_se u_part_ne u_part_ne}
set scan_heads {}
set scan_tails {}
for {set chain 0} {$chain < [llength $scan_ends]} {incr chain} {
    lappend scan_heads [scan_chain_head "scan_in\[$chain\]"]
    set part_in [[$block findInst [lindex $scan_ends $chain]] findITerm "scan_in\[[expr {$chain % 2}]\]"]
    if {$part_in eq "NULL"} {
        error "cts: [lindex $scan_ends $chain] has no scan_in\[[expr {$chain % 2}]\]"
    }
    lappend scan_tails $part_in
}
scan_restitch $scan_heads $scan_tails
spare_hold_flops

# ---------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

report_clock_skew -digits 1 > $report_dir/4_1_skew.rpt
report_clock_latency -digits 1 >> $report_dir/4_1_skew.rpt
report_worst_slack -max -digits 1 > $report_dir/4_1_wns.rpt
report_tns -digits 1 >> $report_dir/4_1_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/4_1_wns.rpt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# The rebuilt chains end at partition scan inputs, which can lie far
# from the chain's last spine cell: slew and load are repaired first.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/4_2_wns.rpt
report_tns -digits 1 >> $report_dir/4_2_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/4_2_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_2_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/4_2_hold.rpt
report_clock_skew -digits 1 > $report_dir/4_2_skew.rpt
report_design_area > $report_dir/4_2_area.rpt

write_db      $build_dir/4_cts.odb
write_def     $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v
