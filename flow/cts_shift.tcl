source flow/load.tcl
source flow/macro_setup.tcl

read_libraries
read_db $stage_dir/cts_func.odb
set_stage_defaults
set report_dir $stage_dir/reports
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# shift mode
# A second session, because an input delay with a reference pin cannot be replaced in OpenSTA. OpenSTA passes
# no edge through a clock gate whose test enable is held at 1, which would leave every gated flop unclocked, so
# the gates' SE pins are freed and the flops' own SE pins are held at 1, which selects the scan inputs as
# scan_en does.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] \
    -filter "lib_pin_name == SE"]
set_macro_hold_margin
set_macro_setup_uncertainty

report_tns -digits 1 > $report_dir/cts_shift_slack.rpt
report_tns -min -digits 1 >> $report_dir/cts_shift_slack.rpt
report_worst_slack -max -digits 1 >> $report_dir/cts_shift_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts_shift_slack.rpt

# repair
repair_timing -setup -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
for {set pass 1} {$pass <= 3 && [worst_slack -min] < 0} {incr pass} {
    repair_timing -hold -hold_margin 5
}
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_tns -digits 1 >> $report_dir/cts_shift_slack.rpt
report_tns -min -digits 1 >> $report_dir/cts_shift_slack.rpt
report_worst_slack -max -digits 1 >> $report_dir/cts_shift_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts_shift_slack.rpt
puts [exec cat $report_dir/cts_shift_slack.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_shift_hold.rpt
report_design_area
write_db $stage_dir/cts.odb
