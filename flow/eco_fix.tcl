source flow/load.tcl

# The fourth ECO round starts from the flavor round's layout. It mends what the second round's new cells left: the
# scan enable nets that its slew repair buffered on estimates and that came out slower once routed, the clock
# driver copies that it placed among their loads, far from the net that feeds them, and the macro clock gates
# that a flavor change alone does not bring under the limit. Then it repairs hold and routes the changed nets.
set input eco_vt
set output eco_fix

read_libraries
read_db $stage_dir/$input.odb
set_stage_defaults
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $stage_dir/reports
file mkdir $report_dir

# parasitics
# The flavor round kept the second round's wires, so the second round's own extraction still holds.
set spef_file $stage_dir/eco_hold.spef
if {![file exists $spef_file]} {
    error "eco_fix: no extraction $spef_file"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_macro_hold_margin

# The macro clock pins' own hold uncertainty takes the place of the clock's setup uncertainty, so it is set again.
set sdc_file [open constraints/rqpg_common.sdc]
set common_sdc [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $common_sdc - setup_uncertainty]} {
    error "constraints/rqpg_common.sdc sets no setup uncertainty"
}
if {![regexp {set_max_transition -clock_path ([0-9.]+)} $common_sdc - clock_slew_limit]} {
    error "constraints/rqpg_common.sdc sets no clock-path transition limit"
}
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
    }
}
set_clock_uncertainty -setup $setup_uncertainty $macro_clock_pins

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_slew {iterm} {
    set pin [sta_pin $iterm]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# clock tree nets, read at the driver's output as well as at the loads
proc tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [sta::is_clock [sta_pin $iterm]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    return $worst
}

proc report_round {file nets limit} {
    report_tns -digits 1 > $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    set over 0
    set worst 0.0
    set worst_net ""
    foreach net $nets {
        set slew [net_slew $net]
        if {$slew > $worst} {
            set worst $slew
            set worst_net [$net getName]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    set out [open $file a]
    puts $out [format "clock nets over %s ps at the slow corner: %d, worst %.1f ps on %s" $limit $over $worst $worst_net]
    close $out
    report_check_types -max_slew -max_capacitance -violators >> $file
    puts [exec cat $file]
}

set clock_nets [tree_nets]
report_round $report_dir/${output}_before.rpt $clock_nets $clock_slew_limit

# snapshot of the netlist and placement
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [inst_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc place_at {inst location} {
    set width [[$inst getMaster] getWidth]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] - $width / 2}] [lindex $location 1]
}

# a new cell of the master on the input net, driving the loads from a net of its own
proc drive_loads {master input_net loads name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [$input_net getSigType]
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
    place_at $inst $location
    return $inst
}

# clock driver copies
# The second round put each driver copy at the centre of the loads that it took over, 28 um beyond the net that
# feeds it, whose slew then rose to 98 ps at SS. A copy now stands beside the cell it copies, which has the same
# master on the same input net, so that only its own output net reaches out to its loads.
set clock_slew_target [expr {$clock_slew_limit - 4}]
set moved_copies 0
set estimated_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^clock(_hold)?_copy_[0-9]+$} [$inst getName]]} {
        continue
    }
    set input NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    if {$input eq "NULL" || [pin_slew $input] <= $clock_slew_target} {
        continue
    }
    set origin [inst_center $inst]
    set original NULL
    foreach iterm [[$input getNet] getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [$iterm isInputSignal] && [[$other getMaster] getName] eq [[$inst getMaster] getName]} {
            if {$original eq "NULL" || [distance $origin [inst_center $other]] < [distance $origin [inst_center $original]]} {
                set original $other
            }
        }
    }
    if {$original eq "NULL"} {
        puts "eco_fix: [$inst getName] has no cell of its master on its input net and stays"
        continue
    }
    puts [format "eco_fix: %s (input %.1f ps) moves beside %s, %.1f um" [$inst getName] [pin_slew $input] \
              [$original getName] [expr {[distance $origin [inst_center $original]] / double($dbu)}]]
    place_at $inst [inst_center $original]
    incr moved_copies
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend estimated_nets [[$iterm getNet] getName]
        }
    }
}

# macro clock gates
# A clock gate that drives one macro clock pin can be slow at its own output while the pin is fast. The flavor
# round left two of them over the limit in SLVT, and they take the largest gate of the library. A gate under the
# limit keeps its size, since a faster macro clock costs setup at the macro's inputs.
set strong_gate ICGx8DC_ASAP7_75t_SL
set upsized_gates 0
foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[pin_slew $driver] <= $clock_slew_limit} {
        continue
    }
    set inst [$driver getInst]
    set before [pin_slew $driver]
    $inst setPlacementStatus PLACED
    replace_cell [get_cells [$inst getName]] $strong_gate
    puts [format "eco_fix: %s to %s, output %.1f ps" [$inst getName] $strong_gate $before]
    incr upsized_gates
}

# data slew
# The second round buffered scan enable nets on estimates, and the routed nets came out up to 30% slower. A net with
# a load within 10% of its slew limit is split by place: the loads furthest from the driver seed groups of at most
# 16 loads within 25 um, and each group gets a buffer at its centre, so that no routed wire is long.
set slew_limit 320
set group_reach [expr {25 * $dbu}]
set group_size 16
set slew_buffer BUFx16f_ASAP7_75t_L
# The kit's Liberty limits every input to 320 ps, and a design limit 10% lower makes the checker list the nets.
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
report_check_types -max_slew -violators > $report_dir/${output}_slow_pins.rpt
set_max_transition $slew_limit [current_design]
set slow_nets [dict create]
foreach line [split [exec cat $report_dir/${output}_slow_pins.rpt] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
        continue
    }
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set slew_buffers 0
foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "eco_fix: $name has no cell driver and stays"
        continue
    }
    set origin [inst_center [$driver getInst]]
    set loads [lsort -integer -decreasing -index 1 [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {continue}
        list $iterm [distance $origin [inst_center [$iterm getInst]]]
    }]]
    set loads [lmap item $loads {lindex $item 0}]
    set groups 0
    while {[llength $loads] > 0} {
        set seed [inst_center [[lindex $loads 0] getInst]]
        set group {}
        set rest {}
        foreach iterm $loads {
            if {[llength $group] < $group_size && [distance $seed [inst_center [$iterm getInst]]] <= $group_reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set loads $rest
        drive_loads $slew_buffer $net $group eco_slew_$slew_buffers [centroid $group]
        lappend estimated_nets eco_slew_${slew_buffers}_net
        incr slew_buffers
        incr groups
    }
    lappend estimated_nets $name
    puts "eco_fix: $name split into $groups groups"
}
puts "eco_fix: $slew_buffers buffers on [dict size $slow_nets] nets near their slew limit"

# parasitics of the changed nets
# The extraction still gives a moved copy's nets the wires of its old place (on the merge_clk root net, 55.8 ps
# to the next buffer's output at FF, against 27.1 ps in the first round), and a hold repair on them works against
# a latency that the new place removes. Those nets and the split ones take a placement estimate instead, with
# clock wires on M5 as in the views, spliced into the extraction. Placement estimates then stand in for wire load
# models on the new nets. The estimate comes after the last edit by odb, since repair_timing stops with EST-0104
# on nets changed after it.
if {[llength $estimated_nets] > 0} {
    detailed_placement
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $stage_dir/${output}_estimate.spef
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    foreach corner {slow fast} {
        set estimate $stage_dir/${output}_estimate_$corner.spef
        set spliced $stage_dir/${output}_spliced_$corner.spef
        puts [exec $python scripts/spef_splice.py $spef_file $estimate $spliced {*}[lsort -unique $estimated_nets]]
        read_spef -corner $corner $spliced
        file delete $estimate $spliced
    }
    report_round $report_dir/${output}_estimated.rpt $clock_nets $clock_slew_limit
}

# setup and hold
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 -setup_margin 10
set_dont_use {HB*xp67_ASAP7_75t_*}
report_tns -digits 1 > $report_dir/${output}_repaired.rpt
report_worst_slack -max -digits 1 >> $report_dir/${output}_repaired.rpt
report_worst_slack -min -digits 1 >> $report_dir/${output}_repaired.rpt
puts [exec cat $report_dir/${output}_repaired.rpt]

# legalization
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] ||
        [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName] ||
        [lrange [dict get $before_cells $name] 1 2] ne [$inst getLocation]} {
        lappend new_cells [sta::find_instance $name]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
if {[llength $new_cells] > 0} {
    set_placement_padding -instances $new_cells -left 1 -right 1
}
puts "eco_fix: [llength $new_cells] new, moved or resized cells"
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# touched nets
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] &&
        [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# reroute list
# The cells listed in ECO_FIX_REROUTE_FILE, when it is set, stopped an earlier ECO round with DRT-1231, and every
# net on them is routed again.
if {[info exists ::env(ECO_FIX_REROUTE_FILE)] && $::env(ECO_FIX_REROUTE_FILE) ne ""} {
    set reroute_file $::env(ECO_FIX_REROUTE_FILE)
    foreach line [split [exec cat $reroute_file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        regexp {^(\S+)} $line -> name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_fix: $reroute_file names $name, which is not in the block"
        }
        puts "eco_fix: every net of $name routed again"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}

# pins grazed by a tile edge
# The router stops with DRT-1231 at a pin that crosses a gcell line by a few nm when an old wire ends in that
# sliver and the pin's access point lies beyond the line, so such nets lose their wires (runs/eco_fourth.rst).
set gcell_grid [$block getGCellGrid]
set gcell_step [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
set sliver 18
set grazed_nets [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set points {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend points [lrange [$decoder getPoint] 0 1]
        }
    }
    foreach iterm [$net getITerms] {
        set access [lindex [$iterm getPrefAccessPoints] 0]
        if {$access eq ""} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getOrigin] origin_x origin_y
        lassign [$access getPoint] access_x access_y
        switch [$inst getOrient] {
            R0 {set access [list [expr {$origin_x + $access_x}] [expr {$origin_y + $access_y}]]}
            MX {set access [list [expr {$origin_x + $access_x}] [expr {$origin_y - $access_y}]]}
            MY {set access [list [expr {$origin_x - $access_x}] [expr {$origin_y + $access_y}]]}
            R180 {set access [list [expr {$origin_x - $access_x}] [expr {$origin_y - $access_y}]]}
            default {error "eco_fix: [$inst getName] has orientation [$inst getOrient]"}
        }
        set box [$iterm getBBox]
        set low [list [$box xMin] [$box yMin]]
        set high [list [$box xMax] [$box yMax]]
        foreach point $points {
            if {[lindex $point 0] < [lindex $low 0] || [lindex $point 0] > [lindex $high 0] ||
                [lindex $point 1] < [lindex $low 1] || [lindex $point 1] > [lindex $high 1]} {
                continue
            }
            foreach axis {0 1} {
                set value [lindex $point $axis]
                set lo [lindex $low $axis]
                set hi [lindex $high $axis]
                set ap [lindex $access $axis]
                set line_up [expr {($hi / $gcell_step) * $gcell_step}]
                set line_down [expr {(($lo + $gcell_step - 1) / $gcell_step) * $gcell_step}]
                if {($ap < $line_up && $line_up <= $value && $hi - $line_up <= $sliver) ||
                    ($value <= $line_down && $line_down < $ap && $line_down - $lo <= $sliver)} {
                    dict set grazed_nets [$net getName] $net
                }
            }
        }
    }
}
dict for {name net} $grazed_nets {
    dict set touched $name $net
}
puts "eco_fix: [dict size $grazed_nets] untouched nets with a pin grazed by a gcell line routed again"

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_fix: [dict size $touched] nets to route again"
# the nets routed again, for reading the router's reports against them
set touched_file [open $report_dir/${output}_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

# routing
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt

# slew on global-route parasitics
# At the scan enable pins of eco_vt, the extraction read 1.08 times the global route's estimate at the median and
# 1.52 times at most, so pins over the limit divided by 1.3 are listed before the router's three hours begin.
estimate_parasitics -global_routing
set_max_transition [expr {$slew_limit / 1.3}] [current_design]
report_check_types -max_slew -violators > $report_dir/${output}_global_route_slew.rpt
set_max_transition $slew_limit [current_design]
set flagged 0
foreach line [split [exec cat $report_dir/${output}_global_route_slew.rpt] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && ![sta::is_clock $pin]} {
            incr flagged
        }
    }
}
puts "eco_fix: $flagged data pins over [format %.0f [expr {$slew_limit / 1.3}]] ps on global-route parasitics"
# After a DRT-1231 stop every net of the named cell loses its wires and the router starts again, at most three times.
set restarts 0
while {[catch {detailed_route -output_drc $report_dir/${output}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1} message]} {
    set log_file [open $stage_dir/logs/$output.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $log_file]]
    close $log_file
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || [incr restarts] > 3} {
        error "eco_fix: detailed route stopped: $message"
    }
    set inst [$block findInst [lindex $pins end]]
    if {$inst eq "NULL"} {
        error "eco_fix: DRT-1231 names [lindex $pins end], which is not in the block"
    }
    puts "eco_fix: DRT-1231 at [lindex $pins end], every net of the cell routed again (restart $restarts)"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
check_antennas -report_file $report_dir/${output}_antennas.rpt

# fill
set fillers {}
foreach flavor $threshold_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_[string map {VT ""} $flavor] FILLER_ASAP7_75t_[string map {VT ""} $flavor]
}
filler_placement $fillers
check_placement
global_connect

write_db $stage_dir/$output.odb
write_def $stage_dir/$output.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/$output.v

# timing after the stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$output.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$output.spef
}
report_round $report_dir/${output}_after.rpt [tree_nets] $clock_slew_limit
