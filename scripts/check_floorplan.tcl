set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rqpg/placed.odb"}]
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : ""}]
set frozen_core [expr {[info exists ::env(FROZEN_CORE_UM)] ? $::env(FROZEN_CORE_UM) : "299.376 149.04"}]
set frozen_die [expr {[info exists ::env(FROZEN_DIE_UM)] ? $::env(FROZEN_DIE_UM) : "303.696 153.36"}]
if {![file exists $database]} {
    puts "FAIL placed database $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    if {$condition} {
        puts "ok   $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# outline
# RTL freeze fixed the outline, and every later placement of either revision keeps it.
lassign $frozen_core core_width core_height
lassign $frozen_die die_width die_height
check [expr {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001}] \
    [format "core %.3f x %.3f um, frozen at %s x %s um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
check [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] \
    [format "die %.3f x %.3f um, frozen at %s x %s um" [um [$die dx]] [um [$die dy]] $die_width $die_height]

# utilization
# Cells with scan flops, taps and endcaps, and the macros, over the core, without fill. The base revision's
# figure set the outline at RTL freeze and is reported on later placements; the final revision has a ceiling.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization_target eq ""} {
    puts [format "info utilization %.2f%% (cells %.0f um2, macros %.0f um2), no ceiling for this revision" $utilization \
        $cell_area $macro_area]
} else {
    check [expr {$utilization <= $utilization_target}] [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2)\
        at or under %s%%" $utilization $cell_area $macro_area $utilization_target]
}

# macros
proc macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

set staging [macros fakeram7_64x256 *]
set banks [macros fakeregfile_128x64 *u_path_select*]
set contexts [macros fakeregfile_128x64 *u_qp_context*]
set all_macros [concat $staging $banks $contexts]
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
check [expr {[llength $staging] == 4 && [llength $banks] >= 6 && [llength $banks] <= 8 && [llength $contexts] == 2 &&
             $block_count == [llength $all_macros]}] \
    "macros: 4 staging, [llength $banks] path banks, [llength $contexts] QP context, $block_count in all"

set grid_dbu [expr {round([$tech getManufacturingGrid])}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
foreach inst $all_macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {[$inst isFixed] && [lsearch {R0 MY} [$inst getOrient]] >= 0}] \
        "$name fixed ([$inst getPlacementStatus]) in [$inst getOrient]"
    check [expr {[$box xMin] % $grid_dbu == 0 && [$box yMin] % $grid_dbu == 0 && [$box xMin] >= [$core xMin] &&
                 [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core on the manufacturing grid"
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin [$iterm getBBox]
            if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step != 0} {
                incr off_track
            }
        }
    }
    check [expr {$off_track == 0}] "$name signal pins on M4 tracks ($off_track off)"
    set halo [$inst getHalo]
    check [expr {$halo ne "NULL" && [um [$halo xMin]] >= 2.0 && [um [$halo yMin]] >= 2.0 && [um [$halo xMax]] >= 2.0 &&
                 [um [$halo yMax]] >= 2.0}] "$name has a keep-out of at least 2 um on every side"
}
for {set first 0} {$first < [llength $all_macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $all_macros]} {incr second} {
        set a [[lindex $all_macros $first] getBBox]
        set b [[lindex $all_macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            check 0 "[[lindex $all_macros $first] getName] overlaps [[lindex $all_macros $second] getName]"
        }
    }
}

# A pair is a mirrored west macro and an unmirrored east macro whose pin edges face a channel with a soft blockage.
proc check_pair {west east minimum_channel} {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $channel >= $minimum_channel &&
                 [[$west getBBox] yMin] == [[$east getBBox] yMin]}] \
        [format "pair %s, %s faces a %.2f um channel" [$west getName] [$east getName] $channel]
    set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    set y [expr {([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2}]
    set blocked 0
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            set blocked 1
        }
    }
    check $blocked "channel of [$west getName] has a soft placement blockage"
}

proc fed_by {port_name} {
    set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
    set seen [dict create]
    set found {}
    for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE} ||
                    [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[[$inst getMaster] isBlock]} {
                    lappend found [$inst getName]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# staging row over the lanes, above a payload band of about 40 um
# The staging halves are told apart by the payload bits that reach them through functional inputs.
set staging_bottom [[[lindex $staging 0] getBBox] yMin]
set staging_top [[[lindex $staging 0] getBBox] yMax]
check [expr {[um [expr {$staging_bottom - [$core yMin]}]] >= 38.0}] \
    [format "payload band below the staging row is %.2f um" [um [expr {$staging_bottom - [$core yMin]}]]]
set lanes_west [list [pin_x pay_tdata\[0\]] [pin_x pkt_tkeep\[31\]]]
set lanes_east [list [pin_x pay_tdata\[256\]] [pin_x pkt_tkeep\[63\]]]
set low_half [fed_by pay_tdata\[0\]]
set high_half [fed_by pay_tdata\[511\]]
foreach pair [list [lrange $staging 0 1] [lrange $staging 2 3]] lanes [list $lanes_west $lanes_east] \
        half [list $low_half $high_half] bytes {{0 to 31} {32 to 63}} {
    check_pair {*}$pair 10.0
    set middle [expr {([[[lindex $pair 0] getBBox] xMin] + [[[lindex $pair 1] getBBox] xMax]) / 2}]
    check [expr {[lindex $lanes 0] <= $middle && $middle <= [lindex $lanes 1]}] "staging pair for bytes $bytes over its lanes"
    set fed 1
    foreach inst $pair {
        if {[lsearch -exact $half [$inst getName]] < 0 || [[$inst getBBox] yMin] != $staging_bottom} {
            set fed 0
        }
    }
    check $fed "staging pair over lanes $bytes holds bytes $bytes of the beat in the staging row"
}

# control band
set control_bottom [[[lindex $banks 0] getBBox] yMin]
foreach inst [concat $banks $contexts] {
    if {[[$inst getBBox] yMin] != $control_bottom || [[$inst getBBox] yMin] < $staging_top} {
        check 0 "[$inst getName] in the control band above the staging row"
    }
}
check [expr {[um [expr {[$core yMax] - [[[lindex $banks 0] getBBox] yMax]}]] < 2.0}] "path banks flush with the north edge"
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
    check_pair [lindex $banks $index] [lindex $banks [expr {$index + 1}]] 8.0
}
check_pair {*}$contexts 8.0
check [expr {[[[lindex $contexts 1] getBBox] xMax] < [[[lindex $banks 0] getBBox] xMin]}] \
    "QP context pair west of the path banks"

# pins
proc south_order {} {
    set block [ord::get_db_block]
    set order {}
    for {set lane 0} {[$block findBTerm "pay_tkeep\[$lane\]"] ne "NULL"} {incr lane} {
        foreach bus {pay pkt} {
            for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
                lappend order "${bus}_tdata\[$bit\]"
            }
            lappend order "${bus}_tkeep\[$lane\]"
        }
    }
    lappend order pay_tvalid pay_tready pay_tlast pkt_tvalid pkt_tready pkt_tlast wqe_valid wqe_ready
    for {set bit 0} {[$block findBTerm "wqe_data\[$bit\]"] ne "NULL"} {incr bit} {
        lappend order "wqe_data\[$bit\]"
    }
    lappend order fb_valid
    for {set bit 0} {[$block findBTerm "fb_data\[$bit\]"] ne "NULL"} {incr bit} {
        lappend order "fb_data\[$bit\]"
    }
    return $order
}

proc east_order {} {
    set block [ord::get_db_block]
    set order {clk_core clk_reg rst_core_n rst_reg_n}
    foreach {bus singles} {reg_addr {reg_req reg_we} reg_wdata {} reg_rdata reg_ack scan_in scan_en scan_out {}} {
        lappend order {*}$singles
        for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
            lappend order "$bus\[$bit\]"
        }
    }
    return $order
}

set south {}
set east {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {FIXED PLACED LOCKED FIRM}} {
        lappend misplaced [$bterm getName]
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] == [$die yMin] && $layer in {M5 M7}} {
        lappend south [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
    } elseif {[$box xMax] == [$die xMax] && $layer in {M4 M6}} {
        lappend east [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
    } else {
        lappend misplaced [$bterm getName]
    }
}
check [expr {[llength $misplaced] == 0}] "every signal pin on the south edge (M5, M7) or east edge (M4, M6)\
    [lrange $misplaced 0 4]"

proc check_edge {edge pins expected} {
    set pins [lsort -integer -index 1 $pins]
    set names [lmap pin $pins {lindex $pin 0}]
    set first_wrong -1
    for {set index 0} {$index < [llength $expected]} {incr index} {
        if {[lindex $names $index] ne [lindex $expected $index]} {
            set first_wrong $index
            break
        }
    }
    check [expr {$first_wrong < 0 && [llength $names] == [llength $expected]}] \
        "$edge pins in order ([llength $names] of [llength $expected]; first out of place:\
        [expr {$first_wrong < 0 ? "none" : [lindex $names $first_wrong]}])"
    set same_layer 0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {[lindex $pins $index 2] eq [lindex $pins [expr {$index - 1}] 2]} {
            incr same_layer
        }
    }
    check [expr {$same_layer == 0}] "$edge pins alternate between their two layers ($same_layer neighbours share one)"
}

check_edge south $south [south_order]
check_edge east $east [east_order]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach pin $east {
    if {[lindex $pin 0] in {clk_core clk_reg}} {
        check [expr {abs([lindex $pin 1] - $middle) < 0.05 * [$die dy]}] "[lindex $pin 0] near the middle of the east edge"
    }
}

# supply pins and routing layers
foreach net_name {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    check [expr {"M8" in $layers && "M9" in $layers}] "$net_name block pins on the M8 and M9 mesh"
}
set top_signal [$block getMaxRoutingLayer]
set m7 [[$tech findLayer M7] getRoutingLevel]
check [expr {$top_signal > 0 && $top_signal <= $m7 && [$block getMinRoutingLayer] >= 1}] \
    "signal routing layers M[$block getMinRoutingLayer] to M$top_signal, within M1 to M7"

# scan
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set master_name [[[$iterm getInst] getMaster] getName]
                if {[regexp {^ICG} $master_name]} {
                    set next [[[$iterm getInst] findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|HB)} $master_name]} {
                    set next [[[$iterm getInst] findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return unknown
}

# scan inputs and scan_out ports reached from a net through buffers
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
        incr scan_flops
    } elseif {[regexp {^DFF} $master_name] && [string first sync_stage [$inst getName]] < 0 &&
              [string first reset_stage [$inst getName]] < 0 && [$inst findITerm RESETN] eq "NULL"} {
        lappend unscanned [$inst getName]
    }
}
check [expr {$scan_flops > 0 && [llength $unscanned] == 0}] \
    "$scan_flops scan flops, [llength $unscanned] other flops outside the synchronizers [lrange $unscanned 0 2]"

set chained 0
set broken {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set length 0
    set domains {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            set end "fans out to [llength $next]"
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            set end $next
            break
        }
        incr length
        lappend domains [clock_root [[$next findITerm CLK] getNet]]
        set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    set expected_domain [expr {$chain == 0 ? "clk_reg" : "clk_core"}]
    if {$end ne "scan_out\[$chain\]" || $length == 0 || $domains ne $expected_domain} {
        lappend broken "chain $chain: $length flops on {$domains} ending at {$end}"
    }
    incr chained $length
}
check [expr {[llength $broken] == 0}] "scan chains from scan_in to scan_out on one clock each [lrange $broken 0 2]"
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
