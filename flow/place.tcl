source flow/load.tcl

read_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $stage_dir/reports/place
file mkdir $report_dir

# scan_en is left free in the flow, so that repair buffers it and the shift paths can be repaired. Sign-off holds
# it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# one tie cell for each load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# global placement
# At 0.60 the placer packed the logic into two bands at 70 to 90% of the routing capacity, and the global route
# left 1,643 hold misses. At 0.45 the bands spread into the empty corners, at 11% more wire.
set placement_density 0.45
global_placement -timing_driven -density $placement_density
source flow/scan_stitch.tcl

# Ports are buffered after stitching, so that each chain reaches its scan_out port through the port's own buffer.
buffer_ports
estimate_parasitics -placement
repair_design

# legalization
detailed_placement
check_placement
write_db $stage_dir/placed.odb

# utilization
# Cells with the scan flops, taps and endcaps, and the macros, over the core, before the clock tree and without fill.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [open $report_dir/utilization.txt w]
puts $utilization [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.2f" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $utilization
puts [exec cat $report_dir/utilization.txt]

# placed timing
# Setup is worst at the slow corner and hold at the fast one, so the slack totals over both corners are theirs.
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/placed_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $report_dir/placed_hold.rpt
report_tns -digits 1 > $report_dir/placed_slack.rpt
report_wns -digits 1 >> $report_dir/placed_slack.rpt
report_worst_slack -max -digits 1 >> $report_dir/placed_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/placed_slack.rpt
puts [exec cat $report_dir/placed_slack.rpt]

# congestion estimate
# Nets of more than 1000 pins, the clock nets before the tree, are left out.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $report_dir/congestion.rpt -verbose

# layout picture
# Cells of one row vanish from the picture at coarser than about 0.25 um a pixel.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $report_dir/placed.png
