source flow/load.tcl

read_libraries
read_db $stage_dir/route_global.odb
set_stage_defaults
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# constraints with the built tree, on global-route parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing

# Detailed routing takes most of the stage, so it starts only when global-route timing is within 5% of the period.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk_core] period]}]
if {[worst_slack -max] < $setup_floor} {
    error "setup slack [worst_slack -max] ps at global route is below $setup_floor ps, detailed routing not started"
}

# antennas
# The kit's technology LEF states no antenna rules, so this finds nothing unless one is added.
check_antennas -report_file $report_dir/route_antennas.rpt

# detailed route
# The router stops after its sixth pass. In the second routing run, passes 1 to 6 took 3.8 hours on 8 threads and
# left 98 violations; the passes after that ran on one thread for 88, 43, 28, 25 and 18 minutes and left 14 after
# the eleventh. What is left goes to the ECO stage, whose detailed route starts from these wires.
detailed_route -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 6 -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt
write_db $stage_dir/route_detailed.odb

# fill
# Only plain fillers go in after routing, since decap cells can come too close to routed M1. Every Vt flavour
# needs fillers of its own beside its cells, or the filler placer stops (DPL-0050).
set fillers {}
foreach flavor $threshold_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_[string map {VT ""} $flavor] FILLER_ASAP7_75t_[string map {VT ""} $flavor]
}
filler_placement $fillers
check_placement
global_connect

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/final.v

# routed timing
# The kit has one set of extraction rules, and the parasitics are read for each corner on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/final.spef
}
report_tns -digits 1 > $report_dir/route_slack.rpt
report_worst_slack -max -digits 1 >> $report_dir/route_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/route_slack.rpt
puts [exec cat $report_dir/route_slack.rpt]
