source flow/load.tcl
source flow/macro_setup.tcl

read_stage placed
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# clock wires
# The tree is routed on M4 to M7, and its estimate follows M5 (19 ohm/um). The platform's clock figure of
# 51 ohm/um belongs to the thin lower layers and makes the builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# CSR gates at their registers
# Placement puts the CSR's clock gates side by side beside the decode that drives their enables, while the
# registers of each gate spread along the header lanes that read them. Each gate moves to the centre of its
# registers, so that its tree starts there and the gates' root nets do not all leave from one spot. The enables
# come from registered decode and have most of a cycle to spare.
set dbu [$block getDbUnitsPerMicron]
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match u_csr.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        incr gates_moved
    }
}
detailed_placement
puts "CSR clock gates moved to their registers: $gates_moved"

# tree
# The ports on the east edge are the roots. Every macro clock pin is alone behind its own gate, and the builder
# balances the gates' clock pins against the registers, so the macros land within 50 ps of the flops' mean
# and the balancing below brings them within 20 ps. Hung on the nearest leaf of the register tree instead, the regfile gates lay 40 to 50 um from it
# and were clocked 130 to 190 ps late. Only LVT cells are offered, so that the dummy loads and the long-wire
# repair take no SLVT either.
set_dont_use {*_ASAP7_75t_SL}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -distance_between_buffers 80
repair_clock_nets
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# constraints with the built tree
# scan_en stays free, as in placement, so that shift paths through the scan inputs are repaired for hold too.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_macro_hold_margin
set_macro_setup_uncertainty
detailed_placement
source scripts/report_clock.tcl

# clock slew
# The tree builder sizes its nets against the Liberty limit of 320 ps and never reads the SDC's clock-path limit.
# A clock net with a load over that limit at the slow corner gets a stronger driver first, and then one buffer for
# each group of its loads that stand together.
set sdc_file [open constraints/rqpg_common.sdc]
if {![regexp {set_max_transition -clock_path ([0-9.]+)} [read $sdc_file] - clock_slew_limit]} {
    error "constraints/rqpg_common.sdc sets no clock-path transition limit"
}
close $sdc_file
# Routed clock nets come out longer than the placement estimate, so the tree is repaired to 80% of the limit.
set clock_slew_target [expr {0.8 * $clock_slew_limit}]
set stronger_driver {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# loads within reach of each other, as lists of iterms, and a buffer in front of each such group
proc nearby_groups {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set groups {}
    while {[llength $iterms] > 0} {
        lassign [[[lindex $iterms 0] getInst] getLocation] x0 y0
        set group {}
        set rest {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $x0) + abs($y - $y0) <= $::delay_group_reach * $dbu} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        lappend groups $group
        set iterms $rest
    }
    return $groups
}

proc buffer_group {group cell name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set count [llength $group]
    # insert_buffer numbers a buffer and its net alike, and a Verilog netlist keeps both in one scope
    insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] -buffer_name $name \
        -net_name ${name}_net
}

proc pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc repair_clock_slew {limit} {
    global stronger_driver
    set block [ord::get_db_block]
    set resized 0
    set split 0
    set crowded {}
    estimate_parasitics -placement
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_node [$driver getInst]]} {
            continue
        }
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [sta::is_clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
                lappend loads $iterm
                set worst [expr {max($worst, [pin_slew $iterm])}]
            }
        }
        if {$worst <= $limit} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $stronger_driver $master]} {
            replace_cell [get_cells [$inst getName]] [dict get $stronger_driver $master]
            incr resized
        } else {
            lappend crowded $loads
        }
    }

    # a resized cell leaves parasitics that insert_buffer refuses (EST-0104) until they are estimated again
    estimate_parasitics -placement
    foreach loads $crowded {
        foreach group [nearby_groups $loads] {
            if {[llength $group] > 1} {
                buffer_group $group BUFx8_ASAP7_75t_L clock_split
                incr split
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock slew repair at $limit ps: $resized drivers resized, $split load groups buffered"
    return [expr {$resized + $split}]
}


# latency balancing
# The builder leaves the gated groups and some leaves of the register tree up to 130 ps early at the slow
# corner, far more than the hold margin of a scan hop. Each round delays every buffer or gate whose latest sink is
# still a whole delay step short of the target, so no branch can overshoot it. Hung one by one on their parent
# net, such delay buffers once made a 100 um net of 18 buffer inputs at 327 ps, so the early branches of one net
# that stand together share one buffer.
proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] in {clk rclk wclk}}]
    }
    return [expr {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc clock_node {inst} {
    return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc node_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sink_latencies {clock corner} {
    global sink_latency latest_latency
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set sink_latency [dict create]
    set latest_latency [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![clock_sink $iterm]} {
                continue
            }
            set latency [clock_pin_latency [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
            if {[dict exists $latency $clock $corner]} {
                dict set sink_latency [$inst getName]/[[$iterm getMTerm] getName] [dict get $latency $clock $corner]
            }
        }
    }
    return [dict values $sink_latency]
}

proc latest_below {net} {
    global sink_latency latest_latency
    set name [$net getName]
    if {[dict exists $latest_latency $name]} {
        return [dict get $latest_latency $name]
    }
    set latest -1.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set key [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $sink_latency $key]} {
            set latest [expr {max($latest, [dict get $sink_latency $key])}]
        } elseif {[clock_node $inst] && [node_output $inst] ne "NULL"} {
            set latest [expr {max($latest, [latest_below [node_output $inst]])}]
        }
    }
    dict set latest_latency $name $latest
    return $latest
}

proc delay_branches {net target step} {
    set inserted 0
    set early {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![clock_node $inst] || [node_output $inst] eq "NULL"} {
            continue
        }
        set latest [latest_below [node_output $inst]]
        if {$latest < 0} {
            continue
        }
        if {$target - $latest >= $step} {
            lappend early $iterm
        } else {
            incr inserted [delay_branches [node_output $inst] $target $step]
        }
    }

    # early branches that stand together share one delay buffer at their centre
    foreach group [nearby_groups $early] {
        buffer_group $group [expr {[llength $group] > 2 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}] clock_delay
        incr inserted
    }
    return $inserted
}

# The target leaves out the latest 1% of sinks. A step is about one BUFx4 with its wire at the slow corner.
set balance_quantile 0.99
set balance_step 40e-12
set delay_group_reach 20
for {set round 1} {$round <= 4 && [repair_clock_slew $clock_slew_target] > 0} {incr round} {}
set root [[$block findBTerm clk_core] getNet]
for {set round 1} {$round <= 6} {incr round} {
    set latencies [lsort -real [sink_latencies clk_core slow]]
    set target [lindex $latencies [expr {int($balance_quantile * ([llength $latencies] - 1))}]]
    set inserted [delay_branches $root $target $balance_step]
    puts [format "balance round %d: sinks %d, %.1f to %.1f ps, target %.1f ps, %d delay buffers" $round \
        [llength $latencies] [expr {[lindex $latencies 0] * 1e12}] [expr {[lindex $latencies end] * 1e12}] \
        [expr {$target * 1e12}] $inserted]
    if {$inserted == 0} {
        break
    }
    detailed_placement
}

for {set round 1} {$round <= 4 && [repair_clock_slew $clock_slew_target] > 0} {incr round} {}

# scan order along the leaves of the balanced tree
estimate_parasitics -placement
source flow/scan_restitch.tcl

estimate_parasitics -placement
set report [open $report_dir/cts_tree.rpt w]
report_clock_tree $report
close $report
puts [exec cat $report_dir/cts_tree.rpt]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# Setup binds at the slow corner and hold at the fast one. One hold pass stops with endpoints left (RSZ-0064),
# so it is repeated while any remain. The HB delay cells, which the platform bars with every *xp* cell, are
# offered to hold repair alone: one gives the delay of several buffers in less area.
repair_timing -setup -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
for {set pass 1} {$pass <= 3 && [worst_slack -min] < 0} {incr pass} {
    repair_timing -hold -hold_margin 5
}
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement
estimate_parasitics -placement

set report [open $report_dir/cts_clock.rpt w]
report_clock_tree $report
close $report
puts [exec cat $report_dir/cts_clock.rpt]
report_tns -digits 1 > $report_dir/cts_func_slack.rpt
report_tns -min -digits 1 >> $report_dir/cts_func_slack.rpt
report_worst_slack -max -digits 1 >> $report_dir/cts_func_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts_func_slack.rpt
puts [exec cat $report_dir/cts_func_slack.rpt]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/cts_func_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_func_hold.rpt
report_design_area
write_db $stage_dir/cts_func.odb
