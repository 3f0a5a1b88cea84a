source flow/load.tcl
source flow/macro_setup.tcl

read_libraries
read_db $stage_dir/cts.odb
set_stage_defaults
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# constraints with the built tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_macro_hold_margin
set_macro_setup_uncertainty

# global route
# M1 carries only the cell pins and their access. M8 and M9 are left to the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
# The first detailed route from a flat 0.25 left 35,789 violations after its first pass, most of them on M2 and
# M3, where the pins are reached, so those layers get more room. M4 is kept nearly whole: the staging macros' pins
# are M4 bars, and their escapes through the mouth of each pair's channel overflowed at 0.25 on M4 and would not
# clear in 17 extra iterations at 0.35 on M2 and M3.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.25
# The final revision takes more room from M2 and M3 (ROUTE_LAYER_ADJUSTMENT, pairs of layers and values). On its
# placement, 0.50 on M2, 0.45 on M3 and 0.30 on M5 to M7 took the global route's demand on M2 down by 19% and on
# M3 by 12% for 1% more wire and no overflow, and the detailed route's first pass leaves most of its violations on
# those two layers.
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENT)]} {
    foreach {layers value} $::env(ROUTE_LAYER_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layers $value
    }
}
pin_access
if {[catch {global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose} message]} {
    write_db $stage_dir/route_congested.odb
    error "global route left overflow, see $report_dir/route_congestion.rpt: $message"
}

# clock slew on the global route's wires (final revision)
if {[info exists ::env(ROUTE_CLOCK_REPAIR)] && $::env(ROUTE_CLOCK_REPAIR) eq "1"} {
    source flow/route_clock.tcl
}

# repair on global-route parasitics
# Hold is repaired here so that the routed database needs only a small ECO. Setup keeps 10 ps of slack for the
# hold buffers' wires, which the incremental route adds after the repair.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
puts "hold misses at global route: [sta::endpoint_violation_count min]"
# The base revision repairs to 5 ps when an endpoint misses. The final revision repairs every endpoint to 10 ps
# (ROUTE_HOLD_MARGIN), which covers most of what its earlier detailed route took from hold (-16.8 ps at 50 endpoints
# from +4.9 ps), so that the round after the route has little to add.
if {[info exists ::env(ROUTE_HOLD_MARGIN)]} {
    set hold_margin $::env(ROUTE_HOLD_MARGIN)
    set hold_floor $hold_margin
} else {
    set hold_margin 5
    set hold_floor 0
}
unset_dont_use {HB*xp67_ASAP7_75t_*}
for {set pass 1} {$pass <= 3 && [worst_slack -min] < $hold_floor} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 10
}
set_dont_use {HB*xp67_ASAP7_75t_*}
puts "hold misses after repair: [sta::endpoint_violation_count min]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing

report_tns -digits 1 > $report_dir/route_global_slack.rpt
report_tns -min -digits 1 >> $report_dir/route_global_slack.rpt
report_worst_slack -max -digits 1 >> $report_dir/route_global_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/route_global_slack.rpt
puts [exec cat $report_dir/route_global_slack.rpt]
write_guides $stage_dir/route.guide
write_db $stage_dir/route_global.odb
