# Scan order along the built clock tree
# The chains stitched at placement follow location only, so many hops run from a flop on one leaf of the tree to a
# neighbour on a later leaf. In the first clock-tree run that left 8,773 hold misses at the fast corner, and hold
# repair put about 10,800 of its 12,900 buffers on scan inputs. Here, after the tree and its balancing, every
# chain is stitched again leaf by leaf: the flops of one leaf net stay together, so a hop inside a leaf shares
# the whole clock path, and within each window of leaves the leaves go from the latest clock arrival at the fast
# corner to the earliest, so that only the hop into the next window can run towards a later clock.
#
# The chains keep their ports and clocks: chain 0 holds the clk_reg flops, chains 1 to 15 the clk_core flops,
# whole leaves cut into strips of about equal flop count from south to north. Each chain runs west along the
# lower half of its strip and back east along the upper half, so both ends stay near the scan ports on the east
# edge. The scan_in and scan_out port buffers stay, and buffers left without a load are removed.
#
# Needs: a session with the built tree and the SDC read with propagated clocks (clock_pin_latency from
# scripts/report_clock.tcl).

set restitch_window 6

proc restitch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc restitch_is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc restitch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the net whose load is the chain's first scan input, reached from scan_in through buffers
proc restitch_head {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[restitch_is_buffer $inst]} {
                set next [[restitch_output $inst] getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "scan_in\[$index\] reaches no scan input through buffers"
}

# the pin on the last flop's output net that leads to scan_out: a buffer input, or the port itself
proc restitch_tail {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set tail $bterm
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            return $tail
        }
        if {![restitch_is_buffer $inst]} {
            error "scan_out\[$index\] is driven through [[$inst getMaster] getName]"
        }

        # A buffer that also drives functional loads stays on its flop, and the scan path is cut below it. Moving
        # it with the chain's end once put the loads of u_feedback.capture_cwnd[10] on another flop's output.
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 1} {
            return $tail
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
    error "scan_out\[$index\] reaches no flop through buffers"
}

proc restitch_qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# leaves in travel order, flops within a leaf along the direction of travel
proc restitch_order {leaves} {
    global restitch_window leaf_flops leaf_x leaf_y leaf_latency
    set count 0
    foreach leaf $leaves {
        incr count [llength [dict get $leaf_flops $leaf]]
    }
    set by_y [lmap e [lsort -real -index 1 [lmap l $leaves {list $l [dict get $leaf_y $l]}]] {lindex $e 0}]
    set lower {}
    set upper {}
    set seen 0
    foreach leaf $by_y {
        if {$seen < $count / 2} {
            lappend lower $leaf
        } else {
            lappend upper $leaf
        }
        incr seen [llength [dict get $leaf_flops $leaf]]
    }
    set lower [lmap e [lsort -real -decreasing -index 1 [lmap l $lower {list $l [dict get $leaf_x $l]}]] {lindex $e 0}]
    set upper [lmap e [lsort -real -index 1 [lmap l $upper {list $l [dict get $leaf_x $l]}]] {lindex $e 0}]
    set order {}
    foreach {half direction} [list $lower -decreasing $upper -increasing] {
        for {set first 0} {$first < [llength $half]} {incr first $restitch_window} {
            set window [lrange $half $first [expr {$first + $restitch_window - 1}]]
            set window [lsort -real -decreasing -index 1 [lmap l $window {list $l [dict get $leaf_latency $l]}]]
            foreach entry $window {
                set leaf [lindex $entry 0]
                set flops [lmap f [dict get $leaf_flops $leaf] {list $f [lindex [restitch_centre $f] 0]}]
                foreach f [lsort -real $direction -index 1 $flops] {
                    lappend order [lindex $f 0]
                }
            }
        }
    }
    return $order
}

set block [ord::get_db_block]
set restitch_chains 0
while {[$block findBTerm "scan_in\[$restitch_chains\]"] ne "NULL"} {
    incr restitch_chains
}

# flops by leaf net, with each leaf's clock and its mean latency at the fast corner
report_worst_slack -max > /dev/null
set leaf_flops [dict create]
set leaf_clock [dict create]
set leaf_sum [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set latency [clock_pin_latency [get_pins [$inst getName]/CLK]]

    if {[llength [dict keys $latency]] != 1} {
        error "scan flop [$inst getName] has clock latencies [dict keys $latency]"
    }
    set clock [lindex [dict keys $latency] 0]
    set value [dict get $latency $clock fast]
    dict lappend leaf_flops $leaf $inst
    if {[dict exists $leaf_clock $leaf] && [dict get $leaf_clock $leaf] ne $clock} {
        error "leaf $leaf carries two clocks"
    }
    dict set leaf_clock $leaf $clock
    dict set leaf_sum $leaf [expr {[dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] + $value : $value}]
}
set leaf_x [dict create]
set leaf_y [dict create]
set leaf_latency [dict create]
dict for {leaf flops} $leaf_flops {
    set sx 0.0
    set sy 0.0
    foreach f $flops {
        lassign [restitch_centre $f] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $flops]
    dict set leaf_x $leaf [expr {$sx / $n}]
    dict set leaf_y $leaf [expr {$sy / $n}]
    dict set leaf_latency $leaf [expr {[dict get $leaf_sum $leaf] / $n}]
}

set register_leaves {}
set core_leaves {}
dict for {leaf clock} $leaf_clock {
    switch $clock {
        clk_reg {lappend register_leaves $leaf}
        clk_core {lappend core_leaves $leaf}
        default {error "leaf $leaf is on clock $clock"}
    }
}

# strips of whole leaves, south to north
set core_leaves [lmap e [lsort -real -index 1 [lmap l $core_leaves {list $l [dict get $leaf_y $l]}]] {lindex $e 0}]
set core_count 0
foreach leaf $core_leaves {
    incr core_count [llength [dict get $leaf_flops $leaf]]
}
set chain_leaves [dict create 0 $register_leaves]
set core_chains [expr {$restitch_chains - 1}]
set seen 0
foreach leaf $core_leaves {
    set chain [expr {1 + min($core_chains - 1, int(($seen + [llength [dict get $leaf_flops $leaf]] / 2.0) * $core_chains / $core_count))}]
    dict lappend chain_leaves $chain $leaf
    incr seen [llength [dict get $leaf_flops $leaf]]
}

# ports of every chain before anything is cut
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
    dict set heads $chain [restitch_head $chain]
    dict set tails $chain [restitch_tail $chain]
}

# cut the old chains
dict for {leaf flops} $leaf_flops {
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
}
dict for {chain tail} $tails {
    $tail disconnect
}

# stitch the new ones
set restitch_hops 0
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
    set previous [dict get $heads $chain]
    set flops [restitch_order [dict get $chain_leaves $chain]]
    set jumps 0
    set last_latency {}
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [restitch_qn_net $inst]
        set latency [dict get $leaf_latency [[[$inst findITerm CLK] getNet] getName]]
        if {$last_latency ne "" && $latency > $last_latency + 1e-12} {
            incr jumps
        }
        set last_latency $latency
    }
    [dict get $tails $chain] connect $previous
    puts [format "restitch chain %d: %d flops on %d leaves, %d hops towards a later leaf" $chain [llength $flops] \
        [llength [dict get $chain_leaves $chain]] $jumps]
    incr restitch_hops $jumps
}

# buffers that served only the old order
set removed 0
for {set round 0} {$round < 16} {incr round} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![restitch_is_buffer $inst]} {
            continue
        }
        set out [restitch_output $inst]
        set net [$out getNet]
        if {$net eq "NULL"} {
            lappend dead $inst
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        set net [[restitch_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    incr removed [llength $dead]
}
puts "restitch: [dict size $leaf_flops] leaves, $restitch_hops hops towards a later leaf, $removed unloaded buffers removed"
