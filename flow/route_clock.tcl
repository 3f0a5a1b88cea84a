# Clock slew on global-route parasitics, for the final revision. The tree stage repairs slew on placement
# estimates, and the routed clock nets came out up to 40% slower, so that every ECO round after the detailed route
# had to change clock nets, routed them again and moved the latency that its own hold repair had counted on. Here
# the clock nets are repaired on the global route's wires, before any data repair, so that hold is repaired on the
# clocks that the detailed route builds and the rounds after it need not touch a clock net.

set sdc_file [open constraints/rqpg_common.sdc]
if {![regexp {set_max_transition -clock_path ([0-9.]+)} [read $sdc_file] - clock_slew_limit]} {
    error "constraints/rqpg_common.sdc sets no clock-path transition limit"
}
close $sdc_file
# The global route's clock wires are not the routed ones: the merge_clk root net read 13.6 fF routed once and
# 18.5 fF routed again, so the repair leaves a fifth of the limit.
set clock_slew_target [expr {0.8 * $clock_slew_limit}]
set far_reach 40
set group_reach 30
set repeater_cell BUFx16f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

# clock pins and their slew
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A macro's clock pin can lie 30 um from the macro's centre, so a load is placed at its pin.
proc load_center {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [box_center [$iterm getBBox]]
    }
    return [box_center [[$iterm getInst] getBBox]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [load_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# a new cell of the master on the input net, driving the loads from a net of its own
proc drive_loads {master input_net loads name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $net
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {[lindex $location 0] - [[$inst getMaster] getWidth] / 2}] [lindex $location 1]
    $inst setPlacementStatus PLACED
    return $inst
}

proc slow_clock_nets {target} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set loads [clock_loads $net]
        set worst 0.0
        foreach iterm $loads {
            set worst [expr {max($worst, [pin_slew $iterm])}]
        }
        if {$worst > $target} {
            lappend slow [list $net $loads $worst]
        }
    }
    return $slow
}

# repair rounds
# A load more than 40 um from its driver gets a repeater halfway, shared by the far loads that stand within 30 um of
# each other. A clock port's net counts from the port. A net whose loads all stand nearer gets a copy of its driver
# beside the driver, on the same input, which takes the half of the loads that lie further out, so the copy's input
# wire stays short and the latency changes little. A clock gate with no far load gets the next stronger gate, up to
# ICGx8DC. Any other driver that is not a buffer and has no far load is reported and left. The global route is
# updated after each round, and the slews are read again on its wires.
set stronger_gate {
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
set repeaters 0
set copies 0
set resized 0
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
    set slow_nets [slow_clock_nets $clock_slew_target]
    puts [format "clock slew round %d: %d clock nets over %.1f ps on global-route parasitics" $round \
              [llength $slow_nets] $clock_slew_target]
    if {[llength $slow_nets] == 0} {
        break
    }
    # The global router follows the edits only when they are made inside its incremental session.
    global_route -start_incremental
    set changed 0
    foreach entry $slow_nets {
        lassign $entry net loads worst
        set driver [$net getFirstOutput]
        set driver_inst NULL
        if {$driver ne "NULL"} {
            set driver_inst [$driver getInst]
            set origin [box_center [$driver_inst getBBox]]
        } else {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 0} {
                puts "clock slew: [$net getName] at [format %.1f $worst] ps has no driver and stays"
                continue
            }
            set origin [box_center [[lindex $bterms 0] getBBox]]
        }
        set far {}
        foreach iterm $loads {
            if {[distance $origin [load_center $iterm]] > $far_reach * $dbu} {
                lappend far $iterm
            }
        }

        if {[llength $far] > 0} {
            while {[llength $far] > 0} {
                set seed [load_center [lindex $far 0]]
                set group {}
                set rest {}
                foreach iterm $far {
                    if {[distance $seed [load_center $iterm]] <= $group_reach * $dbu} {
                        lappend group $iterm
                    } else {
                        lappend rest $iterm
                    }
                }
                set far $rest
                lassign [centroid $group] x y
                set location [list [expr {([lindex $origin 0] + $x) / 2}] [expr {([lindex $origin 1] + $y) / 2}]]
                set name clock_route_repeater_$repeaters
                drive_loads $repeater_cell $net $group $name $location
                incr repeaters
                incr changed
                puts [format "clock slew: %s drives %d load(s) of %s (%.1f ps) from %.1f um away" $name \
                          [llength $group] [$net getName] $worst [expr {[distance $origin [list $x $y]] / double($dbu)}]]
            }
            continue
        }

        if {$driver_inst ne "NULL" && [dict exists $stronger_gate [[$driver_inst getMaster] getName]]} {
            set master [[$driver_inst getMaster] getName]
            replace_cell [get_cells [$driver_inst getName]] [dict get $stronger_gate $master]
            incr resized
            incr changed
            puts [format "clock slew: %s (%.1f ps) from %s to %s" [$net getName] $worst $master \
                      [dict get $stronger_gate $master]]
            continue
        }
        if {$driver_inst eq "NULL" || ![string match BUF* [[$driver_inst getMaster] getName]] || [llength $loads] < 2} {
            puts "clock slew: [$net getName] at [format %.1f $worst] ps has no far load and no buffer to copy, and stays"
            continue
        }
        set input_net NULL
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input_net [$iterm getNet]
            }
        }
        # the outer half of the loads, along the longer side of their box
        set xs [lmap iterm $loads {lindex [load_center $iterm] 0}]
        set ys [lmap iterm $loads {lindex [load_center $iterm] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set ordered [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [load_center $iterm] $axis]}]]
        set half [expr {[llength $ordered] / 2}]
        set low [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 0}]
        set high [lmap item [lrange $ordered $half end] {lindex $item 0}]
        set outer [expr {[distance $origin [centroid $low]] > [distance $origin [centroid $high]] ? $low : $high}]
        set master [[$driver_inst getMaster] getName]
        set name clock_route_copy_$copies
        drive_loads $master $input_net $outer $name $origin
        incr copies
        incr changed
        puts [format "clock slew: %s (%s) beside its driver takes %d of the %d loads of %s (%.1f ps)" $name $master \
                  [llength $outer] [llength $loads] [$net getName] $worst]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_clock.rpt
    estimate_parasitics -global_routing
    if {$changed == 0} {
        break
    }
}
# The estimate on global-route wires leaves some nets of these edits marked stale, and repair_design then stops
# with EST-0104. A placement estimate clears every net, and the global-route estimate follows it.
estimate_parasitics -placement
estimate_parasitics -global_routing
set slow_nets [slow_clock_nets $clock_slew_limit]
puts [format "clock slew: %d repeaters, %d driver copies and %d stronger gates; %d clock nets left over %.1f ps, %d over the %.1f ps limit" \
          $repeaters $copies $resized [llength [slow_clock_nets $clock_slew_target]] $clock_slew_target [llength $slow_nets] \
          $clock_slew_limit]
foreach entry $slow_nets {
    puts [format "clock slew: %s at %.1f ps over the limit" [[lindex $entry 0] getName] [lindex $entry 2]]
}
