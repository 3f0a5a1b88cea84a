The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately bad input and failed, and each fails when it cannot run. The bad inputs were built outside the repository, apart from the reroute list, which is kept in tests/cases.

=================================  =========================================================  ===========================================================================
check                              bad input                                                  what it reported
=================================  =========================================================  ===========================================================================
scripts/check_constraints.tcl      a bus port misspelt in the SDC (wqe_dat[*])                the pattern that matches nothing, with file and line
\                                  a misspelt scalar port, and a misspelt clock                the pattern that matches nothing
\                                  a wrong macro name inside a two-pattern list               the pattern that matches nothing
\                                  the packet output delays removed                           578 unconstrained endpoints
\                                  the reset bound removed                                    a port without a delay that no set_max_delay bounds
\                                  a clock removed                                            90 unclocked pins
\                                  no netlist                                                 failed to read
scripts/check_floorplan.tcl        pay_tdata[5] moved to x = 150.012 um                       south pins out of order at pay_tdata[6], and the layer alternation broken
\                                  a path bank set to PLACED and MY                           three failures (status, orientation, mirrored pair)
\                                  no database                                                exit 1
scripts/check_fourstate.sh         an RTL copy with the reset of pkt_tvalid removed           pkt_tvalid unknown at 88.9 ns
scripts/check_vt_share.tcl         the netlist moved to SLVT                                  74.57% against 32%
\                                  an unknown cell name                                       stopped with an error
scripts/check_utilization.tcl      5,000 buffers added                                        44.24% against 44%
\                                  a database with a clock tree, and an unplaced one          refused
scripts/scan_shift_sim.sh          one flop's SI moved onto its predecessor's input           chain 3 has two successors
\                                  one flop's SE tied low                                     128 wrong bits on chain 7
\                                  one clock gate's SE tied low                               308 wrong bits on chains 7 to 9
\                                  the synthesized netlist, which has no chains               no chain found
scripts/check_clock_slew.tcl       a routed stand-in with a 60 ps clock-pin limit             34 pins over the limit at the slow corner, worst 79.3 ps
scripts/check_gds.py               an unrouted DEF, a stream without the SLVT cells'          exit 1 in each case
                                   layout, and a flattened GDS
flow/eco_fix.tcl, reroute list     tests/cases/bad_reroute.txt, which names no cell of the    stopped with "names u_no_such_unit.no_such_register$_DFF_P_, which is not
                                   block (ECO_FIX_REROUTE_FILE)                               in the block", exit 1, before any routing
scripts/spef_splice.py             a net that the estimate does not hold (no_such_net)        "est_slow.spef has no D_NET for no_such_net", exit 1
model/check_icrc.py                a model without the TOS mask, and a log with one payload   exit 1
                                   byte altered
scripts/run_models.sh              six variants of the models with a rule removed             each fails with its own counterexample, and the script requires it
=================================  =========================================================  ===========================================================================

The clock-pin slew check takes its limit from the SDC's set_max_transition -clock_path (64 ps, constraints/rqpg_common.sdc), and reports N/A rather than a pass when the SDC sets none.

The reroute list's check in flow/eco_fix.tcl ran on the first ECO round's database and extraction of the final revision (build/final/rqpg/eco.odb and eco.spef in place of the flavor round's database and the second round's extraction, in a scratch stage folder, one thread): the round made its repairs (288 new, moved or resized cells) and stopped at the list after 3 minutes 39 seconds with exit 1.

The checks of the held-wire routing (flow/eco_keep_route.tcl) ran on a small routed example block of the flow scripts (gcd in the kit's platform) in a scratch folder, with one buffer added on a net of four loads. A touched-net list with a name that the block does not hold stopped the stage with "touched net no_such_net is not in the block". In an earlier version of the script, whose global route ran outside the repair session, the new buffer's net got no guide and no wire, and the check for nets without a wire after the route stopped the stage on it. The check for a patch that follows no path has not been seen to fail, since no wire of that block or of this design has been found with one. flow/eco_keep.tcl stops on a missing extraction, a missing router report and a router report that names a net outside the block; it has not run on this design, and none of these three has been seen to fail.
