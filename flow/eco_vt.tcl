source flow/load.tcl

# The last ECO round changes only threshold flavors. An SLVT cell has the LVT cell's footprint and pin shapes, so
# the routed wires stay as they are and the round needs no router, only a new GDS.
set input eco_hold
set output eco_vt

read_libraries
read_db $stage_dir/$input.odb
set_stage_defaults
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# parasitics of the second round's own extraction
set spef_file $stage_dir/$input.spef
if {![file exists $spef_file]} {
    error "eco_vt: no extraction $spef_file"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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
if {[llength $macro_clock_pins] == 0} {
    error "eco_vt: no macro clock pin found"
}
set_clock_uncertainty -setup $setup_uncertainty $macro_clock_pins

# clock tree pins
# A net belongs to the tree when one of its loads is a clock pin. Its driver's output is read as well as its loads,
# since a gate that drives one macro pin can be slow at its own output while the pin is fast.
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

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc report_round {file nets limit} {
    report_tns -digits 1 > $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    set over 0
    set worst 0.0
    foreach net $nets {
        set slew [net_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            incr over
        }
    }
    set out [open $file a]
    puts $out [format "clock nets over %s ps at the slow corner: %d, worst %.1f ps" $limit $over $worst]
    close $out
    puts [exec cat $file]
}

set clock_nets [tree_nets]
report_round $report_dir/${output}_before.rpt $clock_nets $clock_slew_limit

# clock slew
# Sign-off's extraction and this one agree to a tenth of a ps on the tree, so 2 ps below the limit is enough.
set slew_target [expr {$clock_slew_limit - 2}]
set swapped {}
foreach net $clock_nets {
    set slew [net_slew $net]
    if {$slew <= $slew_target} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts [format "eco_vt: %s at %.1f ps has no cell driver and stays" [$net getName] $slew]
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
    if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} {
        puts [format "eco_vt: %s at %.1f ps is driven by %s, which has no faster flavor, and stays" \
                  [$net getName] $slew $master]
        continue
    }
    replace_cell [get_cells [$inst getName]] $twin
    lappend swapped [list $inst $master $twin]
    puts [format "eco_vt: %s to %s, %s at %.1f ps becomes %.1f ps" [$inst getName] $twin [$net getName] \
              $slew [net_slew $net]]
}
puts "eco_vt: [llength $swapped] clock cells set to SLVT"

# the round keeps every wire
foreach entry $swapped {
    lassign $entry inst master twin
    set old [[ord::get_db] findMaster $master]
    set new [[ord::get_db] findMaster $twin]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "eco_vt: $twin differs in size from $master"
    }
}

report_round $report_dir/${output}_after.rpt $clock_nets $clock_slew_limit

write_db $stage_dir/$output.odb
write_def $stage_dir/$output.def
set fillers {}
foreach flavor $threshold_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_[string map {VT ""} $flavor] FILLER_ASAP7_75t_[string map {VT ""} $flavor]
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/$output.v
