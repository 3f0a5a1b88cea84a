source flow/load.tcl
source flow/macro_setup.tcl

# The final revision's ECO round on its routed layout. It repairs data slew, setup and hold, legalizes only the
# new and resized cells and lists the nets to route again. flow/eco_keep_route.tcl then routes those nets alone,
# with every other wire held as it is, so that no clock net gets a new wire that the repair did not see. A round
# starts from the routed layout and sign-off's extraction of it, or from the round before and its own extraction.
set round $::env(ECO_KEEP_ROUND)
if {$round == 1} {
    set input final
    set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/rqpg"}]
    set spef_files [dict create slow $signoff_dir/parasitics/SS.spef fast $signoff_dir/parasitics/FF.spef]
} else {
    set input eco_keep_[expr {$round - 1}]
    set spef_files [dict create slow $stage_dir/$input.spef fast $stage_dir/$input.spef]
}
set output eco_keep_$round

read_libraries
read_db $stage_dir/$input.odb
set_stage_defaults
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# parasitics and constraints
dict for {corner file} $spef_files {
    if {![file exists $file]} {
        error "eco_keep: no extraction $file"
    }
    puts "parasitics of $corner from $file"
    read_spef -corner $corner $file
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_macro_hold_margin
set_macro_setup_uncertainty

set sdc_file [open constraints/rqpg_common.sdc]
if {![regexp {set_max_transition -clock_path ([0-9.]+)} [read $sdc_file] - clock_slew_limit]} {
    error "constraints/rqpg_common.sdc sets no clock-path transition limit"
}
close $sdc_file

# clock pins over the limit
# The round changes no clock net, so a clock pin over the limit is reported here and left to the tree and the
# global-route stage, where its cause lies.
proc clock_pins_over {limit} {
    set count 0
    set worst 0.0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            incr count
        }
    }
    return [list $count $worst]
}

proc report_round {file} {
    global clock_slew_limit
    report_tns -digits 1 > $file
    report_tns -min -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    lassign [clock_pins_over $clock_slew_limit] count worst
    set out [open $file a]
    puts $out [format "hold misses %d, setup misses %d" [sta::endpoint_violation_count min] \
                   [sta::endpoint_violation_count max]]
    puts $out [format "clock pins over %s ps at the slow corner: %d, worst %.1f ps" $clock_slew_limit $count $worst]
    close $out
    report_check_types -max_slew -max_capacitance -violators >> $file
    puts [exec cat $file]
}
report_round $report_dir/${output}_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${output}_before_hold.rpt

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

# repair
# Sign-off's extraction reads a few percent above the flow's own on some nets, hence the slew and capacitance
# margins. New nets are timed without wire until they are routed, so hold is repaired to 6 ps and the next round
# reads the routed result. HB delay cells are offered to hold repair alone.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {[worst_slack -min] < 0} {
    unset_dont_use {HB*xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin 6 -setup_margin 10
    set_dont_use {HB*xp67_ASAP7_75t_*}
}
report_round $report_dir/${output}_repaired.rpt

# legalization
# Every old cell is locked, so that only new and resized cells move, and each of those keeps one free site on
# each side.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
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
puts "eco_keep: [llength $new_cells] new or resized cells"
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt

# nets to route again
# A net is routed again when its pins changed, when a cell on it moved or changed size, or when the router's last
# violations name it.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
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
            dict set touched [$net getName] 1
        }
    }
}
set drc_file $report_dir/[expr {$round == 1 ? "route" : "eco_keep_[expr {$round - 1}]"}]_drc.rpt
if {![file exists $drc_file]} {
    error "eco_keep: no router report $drc_file"
}
set drc_nets 0
set drc_channel [open $drc_file]
foreach line [split [read $drc_channel] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_keep: $drc_file names net $name, which is not in the block"
        }
        if {![$net isSpecial] && ![dict exists $touched $name]} {
            dict set touched $name 1
            incr drc_nets
        }
    }
}
close $drc_channel
puts "eco_keep: [dict size $touched] nets to route again, $drc_nets of them for the router's last violations"

set touched_file [open $report_dir/${output}_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
write_db $stage_dir/${output}_edit.odb
