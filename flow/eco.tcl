source flow/load.tcl

read_libraries
read_db $stage_dir/final.odb
set_stage_defaults
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# parasitics
# Sign-off's own extraction is used when a run has left it, one file for each corner. Otherwise the routed
# database is extracted here with the kit's rules.
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/rqpg"}]
set spef_files [dict create]
foreach {corner names} {slow {SS WC slow} fast {FF BC fast}} {
    foreach name $names {
        if {[file exists $signoff_dir/parasitics/$name.spef]} {
            dict set spef_files $corner $signoff_dir/parasitics/$name.spef
            break
        }
    }
}
define_process_corner -ext_model_index 0 X
if {[dict size $spef_files] != 2} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/eco_input.spef
    set spef_files [dict create slow $stage_dir/eco_input.spef fast $stage_dir/eco_input.spef]
}
dict for {corner file} $spef_files {
    puts "parasitics of $corner from $file"
    read_spef -corner $corner $file
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

report_tns -digits 1 > $report_dir/eco_before.rpt
report_worst_slack -max -digits 1 >> $report_dir/eco_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $report_dir/eco_before.rpt
puts [exec cat $report_dir/eco_before.rpt]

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
# Every cell that is already placed is locked, so that legalization moves only new and resized cells and the
# clock-tree cells that are spread out below.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
set rerouted [dict create]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# CSR gated-clock root nets
# Each CSR clock gate drives its own small tree, and the root nets of about 120 of them meet at the leaf buffers
# that the builder put side by side near x = 118 um, y = 105 um. In the routed database every router violation
# lay there, and 95 of the 132 named such a root net. The root rule's double spacing buys little on nets of
# that length and takes twice the tracks where they meet, so they go back to the default rule, and their leaf
# buffers and dummy loads get one free site on each side.
proc node_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
set csr_roots 0
set csr_tree_cells {}
foreach net [$block getNets] {
    if {![regexp {^clknet_0_u_csr\..*gated_clk$} [$net getName]]} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr csr_roots
    }
    dict set rerouted [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set buffer [$iterm getInst]
        lappend csr_tree_cells $buffer
        set leaf [node_output $buffer]
        if {$leaf eq "NULL"} {
            continue
        }
        foreach sink [$leaf getITerms] {
            if {[$sink isInputSignal] && [string match clkload* [[$sink getInst] getName]]} {
                lappend csr_tree_cells [$sink getInst]
            }
        }
    }
}
set csr_tree_cells [lsort -unique $csr_tree_cells]
foreach inst $csr_tree_cells {
    $inst setPlacementStatus PLACED
}
set_placement_padding -instances [lmap inst $csr_tree_cells {sta::find_instance [$inst getName]}] -left 1 -right 1
puts "eco: $csr_roots CSR gated-clock root nets back on the default rule, [llength $csr_tree_cells] of their cells spread"

# far clock sinks
# A register (not a buffer or dummy load) whose leaf buffer is more than 60 um away takes a slow clock edge: in the routed database,
# u_packet_assembler.asm_data[195] hung 100 um from its leaf and took 215 ps of slew at TT. Such a pin moves to
# the nearest leaf of the same clock when that leaf is at most half as far away.
set leaves [dict create]
foreach net [$block getNets] {
    if {[regexp {^clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)(.+)$} [$net getName] -> root]} {
        # a leaf drives registers and dummy loads only; a net that drives buffers is a level above the leaves
        set registers 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    incr registers
                } elseif {[regexp {^(BUF|ICG|HB)} $master]} {
                    incr buffers
                }
            }
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && $registers > 0 && $buffers == 0} {
            dict lappend leaves $root [list $net {*}[inst_center $driver]]
        }
    }
}
set far_limit [expr {60 * $dbu}]
set moved_sinks 0
dict for {root nets} $leaves {
    foreach entry $nets {
        lassign $entry net dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
                ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [inst_center [$iterm getInst]] sx sy
            set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
            if {$distance <= $far_limit} {
                continue
            }
            set best NULL
            set best_distance $distance
            foreach other $nets {
                lassign $other other_net ox oy
                set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
                if {$d < $best_distance} {
                    set best $other_net
                    set best_distance $d
                }
            }
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$best eq "NULL" || $best_distance > $distance / 2} {
                puts "eco: $pin stays [format %.1f [expr {$distance / double($dbu)}]] um from its leaf"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            dict set rerouted [$net getName] $net
            dict set rerouted [$best getName] $best
            incr moved_sinks
            puts "eco: $pin from [$net getName] ([format %.1f [expr {$distance / double($dbu)}]] um)\
                  to [$best getName] ([format %.1f [expr {$best_distance / double($dbu)}]] um)"
        }
    }
}
puts "eco: $moved_sinks far clock sinks moved to a nearer leaf"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# Sign-off's extraction reads a few percent above this one on some nets (one output at 24.2 fF against its
# 23.04 fF limit, and 72 input pins at up to 389 ps against 320), hence the margins. Hold at FF is repaired with
# a margin as well, since sign-off times TT and its own parasitics, which this session does not load.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 8
set_dont_use {HB*xp67_ASAP7_75t_*}
# New and resized cells keep one free site on each side. The first ECO round, without that, stopped in the router's
# third pass on a scan flop's enable pin without an access point (DRT-1231); a new cell set against an old one
# is the likely cause, which was not traced further.
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] ||
        [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend new_cells [sta::find_instance $name]
    }
}
if {[llength $new_cells] > 0} {
    set_placement_padding -instances $new_cells -left 1 -right 1
}
puts "eco: [llength $new_cells] new or resized cells"
foreach inst $locked {
    if {[dict exists $before_cells [$inst getName]] &&
        [lindex [dict get $before_cells [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        continue
    }
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# touched nets
# A net is rerouted when its pins changed or a cell on it moved or changed size.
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
dict for {name net} $rerouted {
    dict set touched $name $net
}

# cells whose pins the router could not reach on their old wires
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not touch and whose
# old wires it rips up in a later pass. A restart in the same session began from 40,742 violations instead of
# 15,367, so such a cell is listed in flow/eco_reroute.txt with the run that met it, and every net on it loses its
# wires before the router starts.
# Both cells that stopped it were scan flops, on the enable pin, so every net that reaches a scan enable pin is
# routed again as well.
set scan_enable_nets 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $touched [[$iterm getNet] getName]]} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        incr scan_enable_nets
    }
}
puts "eco: $scan_enable_nets untouched scan enable nets routed again"
set reroute_file flow/eco_reroute.txt
set reroute_lines [split [exec cat $reroute_file] "\n"]
foreach line $reroute_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    # the first word as written, backslashes kept, since the database's names keep them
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

# routing
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

# fill
set fillers {}
foreach flavor $threshold_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_[string map {VT ""} $flavor] FILLER_ASAP7_75t_[string map {VT ""} $flavor]
}
filler_placement $fillers
check_placement
global_connect

write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/eco.v

# timing after the round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/eco.spef
}
report_tns -digits 1 > $report_dir/eco_after.rpt
report_worst_slack -max -digits 1 >> $report_dir/eco_after.rpt
report_worst_slack -min -digits 1 >> $report_dir/eco_after.rpt
puts [exec cat $report_dir/eco_after.rpt]
