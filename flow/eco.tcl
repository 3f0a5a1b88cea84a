source flow/load.tcl

# The first round starts from the routed layout and sign-off's extraction of it, and repairs the clock tree's
# slew, the data nets' slew and capacitance, and hold. The second starts from the first round's layout and its
# own extraction, and repairs setup and hold once more, since the first round's clock changes move the latency
# of some branches by an amount that its timing cannot see until they are routed.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
# 1: the first round routes every scan enable net again, as the base revision's recorded layout was built; 0 leaves
# their wires, as the second round does (ECO_SCAN_ENABLE_REROUTE, which the stage stamp holds)
set scan_enable_reroute [expr {[info exists ::env(ECO_SCAN_ENABLE_REROUTE)] ? $::env(ECO_SCAN_ENABLE_REROUTE) : 1}]
if {$scan_enable_reroute ni {0 1}} {
    error "eco: ECO_SCAN_ENABLE_REROUTE is '$scan_enable_reroute', not 0 or 1"
}
set input [dict get {1 final 2 eco} $round]
set output [dict get {1 eco 2 eco_hold} $round]

read_libraries
read_db $stage_dir/$input.odb
set_stage_defaults
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $stage_dir/reports
file mkdir $report_dir

# parasitics
# One extraction serves every corner, since the kit has one set of rules. Sign-off's own extraction of the routed
# layout is read where a partial sign-off run has left it, and the first round's own extraction after that.
if {$round == 1} {
    set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/rqpg"}]
    set spef_files [dict create slow $signoff_dir/parasitics/SS.spef fast $signoff_dir/parasitics/FF.spef]
} else {
    set spef_files [dict create slow $stage_dir/$input.spef fast $stage_dir/$input.spef]
}
dict for {corner file} $spef_files {
    if {![file exists $file]} {
        error "eco: no extraction $file"
    }
    puts "parasitics of $corner from $file"
    read_spef -corner $corner $file
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_macro_hold_margin

# The hold margin is an uncertainty on the macro clock pins, and a pin's own uncertainty takes the place of the
# clock's, so those pins lost the 33 ps of setup uncertainty in every stage before this one. It is given back here.
set sdc_file [open constraints/rqpg_common.sdc]
set common_sdc [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $common_sdc - setup_uncertainty]} {
    error "constraints/rqpg_common.sdc sets no setup uncertainty"
}
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
    }
}
set_clock_uncertainty -setup $setup_uncertainty $macro_clock_pins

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

proc clock_slew_over {limit} {
    set count 0
    set worst 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach iterm [clock_loads $net] {
            set slew [pin_slew $iterm]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                incr count
            }
        }
    }
    return [list $count $worst]
}

if {![regexp {set_max_transition -clock_path ([0-9.]+)} $common_sdc - clock_slew_limit]} {
    error "constraints/rqpg_common.sdc sets no clock-path transition limit"
}

proc report_stage_timing {file} {
    global clock_slew_limit
    report_tns -digits 1 > $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    lassign [clock_slew_over $clock_slew_limit] count worst
    set out [open $file a]
    puts $out [format "clock pins over %s ps at the slow corner: %d, worst %.1f ps" $clock_slew_limit $count $worst]
    close $out
    report_check_types -max_slew -max_capacitance -violators >> $file
    puts [exec cat $file]
}
report_stage_timing $report_dir/${output}_before.rpt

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

# Every placed cell is locked, so that legalization moves only the new and resized cells.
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

# clock slew
# The tree was repaired on placement estimates, and some of its upper nets came out far slower once routed: a
# BUFx16f or BUFx24 driving a load 85 to 140 um away, where the builder and the balancing put a buffer at the
# centre of its own sinks. A load more than 40 um from its driver gets a repeater halfway, shared by the far
# loads that stand within 30 um of each other. A net whose loads all stand nearer, but which is still slow, is
# split in two: a copy of its driver, on the same input, takes the half of the loads that lie further out. A
# repeater replaces about as much wire delay as it adds, and a copy adds no level, so the latency changes little.
# The slews are read before any other repair, on the round's extraction alone. Both rounds repair the clock, since
# the first round's new clock wires leave a few pins slow that only its own extraction shows.
set clock_slew_target [expr {$clock_slew_limit - 8}]
set far_reach 40
set group_reach 30
set repeater_cell BUFx16f_ASAP7_75t_L

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A macro's clock pin can lie 30 um from the macro's centre, so the second round places a macro load at its pin.
proc load_center {iterm} {
    global round
    if {$round == 2 && [[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [inst_center [$iterm getInst]]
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
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {[lindex $location 0] - $box / 2}] [lindex $location 1]
    $inst setPlacementStatus PLACED
    return $inst
}

set slow_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set loads [clock_loads $net]
    set worst 0.0
    foreach iterm $loads {
        set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    if {$worst > $clock_slew_target} {
        lappend slow_nets [list $net $loads $worst]
    }
}

# repair
# Sign-off's extraction reads a few percent above the flow's own on some nets, hence the slew and capacitance
# margins. Hold is repaired with HB delay cells allowed.
repair_design -slew_margin 10 -cap_margin 10
if {$round == 2} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
}
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 -setup_margin 10
set_dont_use {HB*xp67_ASAP7_75t_*}
report_tns -digits 1 > $report_dir/${output}_repaired.rpt
report_worst_slack -max -digits 1 >> $report_dir/${output}_repaired.rpt
report_worst_slack -min -digits 1 >> $report_dir/${output}_repaired.rpt
puts [exec cat $report_dir/${output}_repaired.rpt]

set repeaters 0
set copies 0
set clock_cells {}
set clock_prefix [dict get {1 clock 2 clock_hold} $round]

# A halfway point inside a macro sends the repeater wherever the legalizer finds room: the first round's
# clock_repeater_4 ended 18 um off its wire, beside its driver, and left the macro's clock pin at 86.9 ps at TT. The
# second round puts such a repeater 1 um beyond the macro's halo at the nearest edge. The first round's layout was
# built without this.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_clearance [expr {round(3.0 * $dbu)}]

proc outside_macros {location} {
    global macro_boxes macro_clearance
    lassign $location x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set edges [list [list [expr {$x - $x0}] [list [expr {$x0 - $macro_clearance}] $y]] \
                       [list [expr {$x1 - $x}] [list [expr {$x1 + $macro_clearance}] $y]] \
                       [list [expr {$y - $y0}] [list $x [expr {$y0 - $macro_clearance}]]] \
                       [list [expr {$y1 - $y}] [list $x [expr {$y1 + $macro_clearance}]]]]
        return [lindex [lsort -integer -index 0 $edges] 0 1]
    }
    return $location
}
foreach entry $slow_nets {
    lassign $entry net loads worst
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "eco: [$net getName] at [format %.1f $worst] ps has no cell driver and stays"
        continue
    }
    set driver_inst [$driver getInst]
    set origin [inst_center $driver_inst]
    set far {}
    set near {}
    foreach iterm $loads {
        if {[distance $origin [load_center $iterm]] > $far_reach * $dbu} {
            lappend far $iterm
        } else {
            lappend near $iterm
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
            if {$round == 2} {
                set location [outside_macros $location]
            }
            set name ${clock_prefix}_repeater_$repeaters
            lappend clock_cells [drive_loads $repeater_cell $net $group $name $location]
            incr repeaters
            puts [format "eco: %s drives %d load(s) of %s (%.1f ps) from %.1f um away" $name [llength $group] \
                      [$net getName] $worst [expr {[distance $origin [list $x $y]] / double($dbu)}]]
        }
        continue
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
    if {[llength $low] == 0} {
        puts "eco: [$net getName] at [format %.1f $worst] ps has one near load and stays"
        continue
    }
    set outer [expr {[distance $origin [centroid $low]] > [distance $origin [centroid $high]] ? $low : $high}]
    set input_net NULL
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
            set input_net [$iterm getNet]
        }
    }
    set master [[$driver_inst getMaster] getName]
    if {$input_net eq "NULL" || ![string match BUF* $master]} {
        puts "eco: [$net getName] at [format %.1f $worst] ps is driven by $master and stays"
        continue
    }
    set name ${clock_prefix}_copy_$copies
    lappend clock_cells [drive_loads $master $input_net $outer $name [centroid $outer]]
    incr copies
    puts [format "eco: %s (%s) takes %d of the %d loads of %s (%.1f ps)" $name $master [llength $outer] \
              [llength $loads] [$net getName] $worst]
}
puts "eco: $repeaters clock repeaters and $copies driver copies for [llength $slow_nets] clock nets over\
      $clock_slew_target ps"

# legalization
# New and resized cells keep one free site on each side, so that none is set tight against an old cell whose
# pins the router reaches from the side.
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] ||
        [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend new_cells [sta::find_instance $name]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
if {[llength $new_cells] > 0} {
    set_placement_padding -instances $new_cells -left 1 -right 1
}
puts "eco: [llength $new_cells] new or resized cells"
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# touched nets
# A net is routed again when its pins changed or a cell on it moved or changed size.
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

# nets of the router's last violations
# The routing stage stops after its sixth pass, and may leave a few violations, each naming its nets.
set drc_nets 0
set drc_file [open $report_dir/[dict get {final route eco eco} $input]_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: route_drc.rpt names net $name, which is not in the block"
        }
        if {![$net isSpecial] && ![dict exists $touched $name]} {
            dict set touched $name $net
            incr drc_nets
        }
    }
}
close $drc_file
puts "eco: $drc_nets nets of the last routing violations routed again"

# scan enable nets
# On the layout of an earlier tree, ECO routing stopped with DRT-1231 at scan enable pins of SDFHx1 on nets that the
# round had not touched, and routing every scan enable net again stopped it there. The cause is handled below (pins
# grazed by a tile edge). The first round still routes these nets again, as the base revision's recorded layout was
# built, unless ECO_SCAN_ENABLE_REROUTE is 0. The second keeps their wires, because the first round's new wires on
# these long nets came out slower (up to 367 ps at SE pins against 320 ps) than the extraction that its slew repair
# had read. In the final revision's first round these 610 nets, with 1,922 nets of grazed pins, made up 2,532 of the
# 3,152 nets routed again, and its router's first pass left 23,223 violations against 9,400 and 8,721 in the base
# revision's second and fourth rounds, which leave them. A later first round of the final revision that left them
# stopped with DRT-1231 at an SE pin of one of them, 53 minutes into its first pass. An SDFHx1 SE pin is an M2 bar of
# about 1 um, across two gcell lines, and on the final revision's routed layout each scan enable net met at least one
# of its SE pins across a gcell line from the pin's preferred access point (28,917 such pins on 612 nets). When a tile
# edge falls between that point and every access point, the router cannot connect the pin inside the tile.
set scan_enable_nets 0
foreach inst [$block getInsts] {
    if {$round != 1 || !$scan_enable_reroute || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $touched [[$iterm getNet] getName]]} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        incr scan_enable_nets
    }
}
puts "eco: $scan_enable_nets untouched scan enable nets routed again"

# pins grazed by a tile edge
# The router works in tiles of seven gcells and shifts them by whole gcells from pass to pass. A pin that crosses a
# gcell line by a few nm, with an old wire ending in that sliver and its access point on the other side, enters a
# tile that holds none of its access points, and the router stops with DRT-1231. The nets of such pins lose their
# wires so that the router connects them afresh.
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
            default {error "eco: [$inst getName] has orientation [$inst getOrient]"}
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
puts "eco: [dict size $grazed_nets] untouched nets with a pin grazed by a gcell line routed again"

# Cells of the revision's reroute list (ECO_REROUTE_FILE) stopped an earlier run of an ECO round with DRT-1231,
# and every net on them is routed again.
set reroute_file [expr {[info exists ::env(ECO_REROUTE_FILE)] ? $::env(ECO_REROUTE_FILE) : "flow/eco_reroute.txt"}]
foreach line [split [exec cat $reroute_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    regexp {^(\S+)} $line -> name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: $reroute_file names $name, which is not in the block"
    }
    puts "eco: every net of $name routed again"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
# the nets routed again, for reading the router's reports against them
set touched_file [open $report_dir/${output}_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

# routing
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt
# The router can still stop with DRT-1231 on a pin of a net that the round did not touch. The log names the pin, so
# every net of its cell loses its wires and the router starts again, at most three times. Each such cell belongs
# in the reroute list for the next run.
set restarts 0
while {[catch {detailed_route -output_drc $report_dir/${output}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1} message]} {
    set log_file [open $stage_dir/logs/$output.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $log_file]]
    close $log_file
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || [incr restarts] > 3} {
        error "eco: detailed route stopped: $message"
    }
    set inst [$block findInst [lindex $pins end]]
    if {$inst eq "NULL"} {
        error "eco: DRT-1231 names [lindex $pins end], which is not in the block"
    }
    puts "eco: DRT-1231 at [lindex $pins end], every net of the cell routed again (restart $restarts)"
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
report_stage_timing $report_dir/${output}_after.rpt
