# clock margins
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the flow sets clock_tree_built once the tree exists, and sign-off reads this file with it set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock slew
# Sign-off holds every clock pin to 60 ps at the typical corner, and the tree is built and judged at the slow corner.
# Near 60 ps a clock pin is at least 1.07 times slower at SS than at TT, so 64 ps at SS keeps it within 60 at TT.
set_max_transition -clock_path 64 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macros have only a typical view, so their own delays get twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# resets
# rst_core_n and rst_reg_n are asynchronous and reach only reset synchronizers. Bounding them to one clk_core
# period lets an assertion reach every synchronizer within a cycle of either clock.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_core_n rst_reg_n}]
# the release is retimed by the synchronizer's second stage, so a removal check on the first stage means nothing
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register bridge
# clk_reg and clk_core are asynchronous, and every path between them is a bridge crossing: a toggle or a level
# into a two-stage synchronizer, or a held field launched with its toggle and sampled two edges after the toggle
# is first captured. One clk_core period in both directions lets every field settle before it is sampled, and
# keeps the abort of a core reset ahead of the realigned answer toggle within the minimum reset length.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the clocks have no hold relation, and a held field changes only after the far side has answered
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the same bound for the read data, the answer toggle and core_ready on the way back
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the clocks have no hold relation, and the read data changes only after the host has taken it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
