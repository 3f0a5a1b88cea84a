# Sullana-RQPG

Sullana-RQPG is the multipath requester packet generator of one 400G port of an 800G RDMA NIC.
It cuts work queue elements into RoCEv2 packets, gives each packet the next PSN of its QP and the path with the most congestion-window headroom among the QP's paths, builds the Ethernet, IP, UDP, BTH and RETH headers, merges them with the DMA payload and appends the invariant CRC, at one packet every two cycles.
It is one flat block in the ASAP7 kit with clk_core at 900 MHz, about 68,000 cells and 12 macros (NUM_PATHS = 6).
The specification is in doc/ (reStructuredText), starting at doc/index.rst, and the ports and registers are in doc/interface.rst.

![floorplan](runs/floorplan.png)

The picture shows the placed database of commit 837261d: the twelve macros in grey, the standard cells as shades of grey by density, and the registers coloured by unit (payload buffer orange, packet assembler yellow, ICRC red, packet output pink, header builder green, CSR blue, path selector purple, the east column's intake, segmenter, QP context, feedback and register bridge cyan), with the signal pins in white along the south and east edges. The layout after the fourth ECO round (build/rqpg/eco_fix.odb, scripts of commit 4fb02b3) is in runs/routed.png.

The base revision passes sign-off on the layout of its fourth ECO round (build/rqpg/eco_fix.odb, scripts of commit 4fb02b3, runs/eco_fourth.rst): `signoff run signoff/rqpg.toml -D layout=eco_fix` gives SIGNOFF PASS (28 checks pass), with setup +17.8 ps at SS, hold +6.1 ps at FF, IR drop 1.93%, routing, DRC and LVS clean, and every project check passing (clock slew worst 63.2 ps at SS against 64 ps). That layout was built stage by stage from saved databases, not by one `make signoff` from a clean checkout, which has never run.

The final revision (path recycling) is not signed off. Its last finished layout is the fourth ECO round of the mended RTL (build/final/rqpg/eco_fix.odb, built by make at commit 5856083 with the scripts of 8e758f1, runs/final_feedback.rst, Fourth ECO round). `signoff run signoff/rqpg_final.toml -D layout=eco_fix -D base_layout=placed --record` gives SIGNOFF FAIL with 28 checks passing: hold misses by 8.5 ps at one endpoint at FF in both modes (asm_data[332]/SI of the packet assembler), while setup is +6.6 ps at SS and IR drop 2.57% on VDD. The project's clock-slew check fails on the same clock net, the merge_clk root net, at 65.5 ps against 64 ps at SS. Both misses stand in signoff/pending. Their cause is that every routed ECO round changed clock nets and the router gave them longer wires than the round's hold repair had counted on. The final revision's flow at this commit therefore repairs clock slew on the global route's wires, repairs hold there with a 10 ps margin, and routes its ECO rounds with every untouched wire held (runs/final_held_route.rst). That flow has been run from an empty build folder through the global route (commit df57958): no clock net over 51.2 ps on the global route's wires, setup -6.2 ps and hold +5.3 ps with no overflow, the equivalence gate and sign-off's frozen, placement, macros and size checks passing. Its detailed route and ECO rounds have not been run. Release 1.0 has not been cut.

The earlier layouts have their own records: the layout of 6ffb5f1 with its two ECO stages (runs/eco_rounds.rst), and the route of the current clock tree before any ECO round (runs/route_fourth.rst).

## Targets and results

| target | required | measured | run | commit |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1.111 ns | +124.0 ps, placed at density 0.45, ideal clocks | runs/clock_tree_slew.rst | 837261d |
| hold at FF, 8 ps uncertainty | slack >= 0 | +0.3 ps, placed, ideal clocks | runs/clock_tree_slew.rst | 837261d |
| setup and hold after the clock tree | slack >= 0 | +0.1 ps setup, +4.4 ps hold in func (placement parasitics), 1,766 hold buffers | runs/clock_tree_slew.rst | 837261d |
| setup and hold after global routing | slack >= 0 | -2.2 ps setup (one endpoint), +4.7 ps hold after 460 hold buffers for 173 misses (global-route parasitics) | runs/clock_tree_slew.rst | 837261d |
| setup and hold, routed, sign-off | slack >= 0 in func and shift at SS, TT and FF | fourth ECO round of the layout of 837261d: setup +17.8 ps at SS (func; +838 ps in shift), hold +6.1 ps at FF, +13.2 ps at TT and +17.8 ps at SS, both modes, met. Third round +3.2 ps and -6.8 ps, second +12.7 ps and -6.8 ps, first +2.7 ps and -13.2 ps. Layout of 6ffb5f1: setup +3.8 ps, hold -12.7 ps | runs/eco_fourth.rst, runs/signoff.csv, runs/eco_rounds.rst | 4fb02b3, 1da6ee4, 9b94827, 9e2c143, 6ffb5f1 |
| port registers against the mean clock arrival | within 5% of the period (55.6 ps) | 50.4 ps at SS, 37.3 ps at TT, 30.8 ps at FF after the fourth ECO round, sign-off's clocks check (50.5 ps after the third, 50.1 ps after the first, 40.6 ps before any ECO, 55.4 ps on the layout of 6ffb5f1); the 40 ps aim is missed. Final revision: 32.1 ps at SS and 24.0 ps at FF after the tree of the mended RTL, placement parasitics (runs/final_feedback.rst, cb8b23e); on the earlier RTL its first ECO round read 27.0 ps at SS, 25.0 ps at TT, 23.3 ps at FF (sign-off's clocks check alone) | runs/eco_fourth.rst, runs/route_fourth.rst, runs/final_route.rst | 4fb02b3, 1da6ee4, 9e2c143, 837261d, d9aa25b |
| path-select loop (design review R9) | within the period | +213.2 ps (cycle 1), +250.1 ps (cycle 2), placed; final revision on its earlier RTL +150.0 ps and +249.2 ps, its mark term +723.2 ps; not read on the mended RTL | runs/final_placement.rst | a15e064 |
| packet rate | 450 Mpps | 450.05 Mpps (bench_packet_mpps) | bench, +test=packet_rate | 808020a |
| payload rate at MTU 4096 | 400 Gb/s | 450.63 Gb/s (bench_payload_gbps) | bench, +test=workload | 808020a |
| payload rate at MTU 1024 | 400 Gb/s | 416.04 Gb/s | bench, +test=small_mtu | 808020a |
| latency, idle block | 10 cycles from path selection | 12 cycles from the WQE transfer, of which 9 from path selection | bench, +test=lengths | 808020a |
| size | about 46,000 cells (the customer's estimate) | 68,057 cells at NUM_PATHS = 6, against the corrected plan of about 68,000 cells (architecture, Targets), which the size limit doubles to 136,000; the final revision 76,433 cells (+12.3%) on the mended RTL of cb8b23e (sign-off's size check; 73,596 on its earlier RTL) | runs/synthesis_trial.rst, runs/final_feedback.rst, runs/final_placement.rst | a17e284, cb8b23e, a15e064 |
| utilization, base revision | 44% set the outline at RTL freeze | 43.95% at freeze in a 299.376 x 149.04 um core (die 303.696 x 153.36 um, 46,575 um2); 44.07% at density 0.45 in the same outline, reported on the design review R11 basis | runs/rtl_freeze.rst, runs/clock_tree_slew.rst | 892c129, 837261d |
| utilization, final revision | at most 48% | 46.94% on the mended RTL, placed in the base outline, floorplan check passes; sign-off's frozen, placement and macros checks pass on its global route against the base revision's pins and outline (46.41% on the earlier RTL) | runs/final_feedback.rst, runs/final_placement.rst | cb8b23e, a15e064 |
| die area | at most 46,575 um2 | 46,575 um2 (303.696 x 153.36 um), held by the floorplan check | runs/rtl_freeze.rst | 892c129 |
| SLVT share | at most 32% of cells | 4.06%, fourth ECO round's layout (make check-vt-share) | runs/eco_fourth.rst | 4fb02b3 |
| static IR drop | 3% per rail | 1.93% VDD and 0.64% VSS, fourth ECO round's layout, sign-off's ir with the bumps as sources and workload activity; final revision 2.79% VDD and 0.64% VSS on its routed layout of the mended RTL before any ECO round | runs/eco_fourth.rst, runs/final_feedback.rst | 4fb02b3, 4c9a92c |
| power | reported | 71.67 mW at TT on the workload, fourth ECO round's layout; 70.75 mW on the layout of 6ffb5f1, of which 40.48 mW in the macros (Liberty plus power.macro_mw, design review R10) | runs/eco_fourth.rst, runs/eco_rounds.rst | 4fb02b3, 6ffb5f1 |
| routing | no violation, signals M1 to M7, M8 and M9 power only | sign-off's routing, drc and lvs checks find nothing on the fourth ECO round's layout (clean after six router passes), on the third, on the first and on the layout of 6ffb5f1 | runs/eco_fourth.rst, runs/eco_rounds.rst | 4fb02b3, 1da6ee4, 9e2c143, 6ffb5f1 |
| clock slew | at most 60 ps at each clock pin (TT) | fourth ECO round: no register clock pin over 60 ps at TT (worst 55.1 ps of 15,093), sign-off's clocks check; make check-clock-slew finds no pin of the tree over 64 ps in either mode, worst 63.2 ps at SS and 59.6 ps at TT and FF, met (third round: 20 readings over 64 ps at SS, worst 97.9 ps; first round: 3 register pins at 61.8 ps; layout of 6ffb5f1: 54 at 93.5 ps) | runs/eco_fourth.rst, runs/eco_rounds.rst | 4fb02b3, 1da6ee4, 9e2c143, 6ffb5f1 |
| scan shift simulation | every chain | 16 chains, 15,081 scan flops, 3,095 bits compared on the netlist of the fourth ECO round's layout, pass | runs/eco_fourth.rst | 4fb02b3 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20; the survivor (mutant 100, register bridge) proved unobservable where the core fields are read (make formal-bridge) | make bench, make formal-bridge | 2124d42, 8adbfb5 |
| final revision's bench | every run passes, 450 Mpps and 400 Gb/s | 12 of 12 runs pass on the mended RTL: 450.05 Mpps, 450.63 Gb/s, and 450.05 Mpps with 27 recycles and 53 drain tests over 1,000 back-to-back packets on one slot (444.05 Mpps on the earlier RTL); recycle_feedback_contract, recycle_drain_stop, recycle_packet_rate and recycle_table_access, which fail on the earlier RTL, pass; a random recycling run over 16 slots (116 flags, 96 recycles, 19 close pairs, all six paths of a slot marked in 8 slots, 14 drains while the block waited, 1,555 packets) against a reference model that keeps the specification's order of drain tests and recycles | sign-off's bench, coverage and mutants checks at 022b9f5, after the packed-array change of the recycle unit (`signoff run signoff/rqpg_final.toml --only lock,design,bench,coverage,mutants -j 2`, 53 min beside an ECO round; the same figures at ee31fcd): lines 100%, branches 98.96%, mutants 30 of 30 and 19 of 20 in control logic, the survivor being mutant 104 of the register bridge, which make formal-bridge proves unobservable. The run of d095f75 in CI's final job left mutant 18 (the clear of path 3 in the marks that cycle 0 reads when its issue decision meets a recycle) and two uncovered lines, which recycle_mark_cleared_at_issue and kept_sent_written now reach, and the run before it two survivors that high_slot_marks and kept_operands catch | 022b9f5, ee31fcd, d095f75 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on the fourth ECO round's layout (`signoff run signoff/rqpg.toml -D layout=eco_fix`, 28 checks pass), for the base revision built stage by stage; not from one `make signoff` on a clean checkout. The final revision is not signed off. The final revision's fourth ECO round fails sign-off's slack check alone (hold -8.5 ps at one endpoint at FF, both modes; build/signoff/rqpg-final, commit 8e758f1, runs/final_feedback.rst, Fourth ECO round). Its routed layout of the mended RTL before any ECO round fails sign-off's slack (hold), electrical (slew) and lvs (one short) checks, and routing (11 markers against the rails), SIGNOFF FAIL with 25 checks passing (build/signoff/final-routed, commit 4c9a92c, runs/final_feedback.rst); on its earlier RTL the first ECO round gave SIGNOFF FAIL (22 checks pass; equiv, rtl and gate-level simulation fail on the tree stage's re-stitch fault) | runs/eco_fourth.rst, runs/signoff.csv, runs/final_feedback.rst, runs/final_equivalence.rst | 4fb02b3, 4c9a92c, 7aa88ea |

signoff/pending holds three rows: the final revision's hold miss (slack, keyed to rqpg-final) and clock-slew miss (final_clock_slew, the project's own check), both of its fourth ECO round's layout, and the router fault that the base revision's ECO rounds work around (eco_route, 'tool:'). Rows under keys of the project's own do not enter sign-off's verdict.

## What is closed and what is open

Closed: the interface specification, the protocol models (make model) with the final revision's pipeline model, the RTL of every unit, the testbench with twelve runs that pass on the RTL, line and branch coverage, the mutants bars and the proof for the one survivor, constraints for func and shift with a clock-path slew limit, synthesis (rerun only when its inputs' content changes; a clean clone of 452fd99 gave the same netlist and placed database byte for byte), floorplan, pin file, power grid, scan replacement and stitching, placement, the clock tree built to the slew limit with the port registers within 19.3 ps, hold repaired at global route, global routing with no overflow, RTL freeze and the outline, the hand-off views of the routed layout of 837261d before any ECO, and on the layout of 6ffb5f1: detailed routing with no violation after two ECO stages, fill and the GDS, and a full sign-off run in which the grid, IR drop, power, placement, macros, equivalence, gate-level simulation, crossings, constraints, bench, routing, DRC and LVS checks pass. On the layout of the current scripts after the fourth ECO round: detailed routing with no violation, the GDS, a full sign-off run in which every check passes, every project check (four-state, SLVT, utilization, scan shift, clock-tree slew and floorplan), and the hand-off views (`make views-files`). Design review R8 to R11 name the runs that cover them. For the final revision: the specification, the pipeline model and the feedback queue search of recycling with the drain test at the feedback write, the RTL, reference model and bench patches with all twelve final runs passing on the mended RTL, among them the feedback, drain, rate and register-access runs that failed on the earlier RTL, a random recycling run over 16 slots with close words and no cap on marks, and its placement, tree and global route in the base outline at 46.94% with setup +0.2 ps and hold +4.9 ps. CI runs the final revision as a second job. doc/integration.rst gives the chip team the pins, clocks, resets, budgets, scan chains with their lengths, power and bump pattern with the macro power basis, the differences between the revisions and the views.

Open:

* The base revision's sign-off rests on a layout built stage by stage, not on one `make signoff` from a clean checkout. That run has never been made: the base revision alone is a detailed route of about 3.5 hours and three routed ECO rounds of 2.5 to 3.3 hours each, and the router's 44 GB allows one route at a time on this machine, so the rebuild is longer than a session.
* The base revision's port registers lie within 50.4 ps of their mean at SS, inside 55.6 ps but past the 40 ps aimed at (the final revision's first ECO round of its rebuilt tree reads 27.0 ps). The earliest are the segmenter's copies of the MTU code and path enables, beside the clock root in the east column, about 42 ps ahead of the block's mean arrival. A delay at their common branch needs another routed round.
* The base revision's stages from the clock tree on time the macro inputs without the 33 ps of setup uncertainty, because flow/load.tcl gives the macro clock pins a hold uncertainty of their own, which OpenSTA also uses for setup. Its ECO rounds give it back, and sign-off is not affected. The final revision's tree and global-route stages give it back too (flow/macro_setup.tcl, MACRO_SETUP_UNCERTAINTY=1 in eco/final.mk), after a trial on its placement moved the worst setup slack at global route from -18.0 ps to +23.7 ps on the same timing script (runs/macro_uncertainty_trial.rst). The base revision's signed-off layout was built without it, and turning it on there rebuilds that layout from the tree.
* The clock-tree stage's slew repair works on placement estimates and leaves some long upper nets slow once routed; the ECO rounds' repeaters stand in for a fix in the tree, which would change every layout.
* The final revision is not signed off, and release 1.0 is not cut. Its last finished layout (fourth ECO round, commit 5856083) misses hold by 8.5 ps at one endpoint and the clock-path slew limit by 1.5 ps, both on the merge_clk root net (signoff/pending). The flow that is meant to close it (runs/final_held_route.rst) has reached the global route with setup at -6.2 ps (TNS -67.2 ps, after 846 hold buffers to a 10 ps margin) and has not yet produced a routed layout. Its detailed route took 4 to 5 hours at 14 threads with a peak of 41.7 to 47.6 GB in earlier builds, so one route runs at a time on this machine.
* The final revision's ECO rounds with held wires (stage eco-keep) were tried only on a small example block in a scratch folder, not on this design. They leave clock nets as routed, so a clock pin over the limit after the detailed route is reported and not repaired there.
* The final revision's feedback runs recycle_feedback_contract, recycle_drain_stop and recycle_packet_rate keep their words out of the reference model, whose admissible orders grow with every open flagged word, and check their outcome against the specification's values themselves. The bench cannot see when a word is written, so the 24-cycle bound is checked only through the values written, and the queue bound of the final revision rests on the specification's derivation and these runs, since the pipeline model leaves out the operand read.
* The specification's new offset is the lowest value that the slot's paths do not hold. It meets the requirement of an offset unlike the slot's other paths, but a path recycled twice in a row can return to the offset it had before the first recycle, and a path can take the offset that another path of the slot has just left. A rule that rotates through the free values would need a 4-bit pointer for each slot and has not been built. A read-modify-write of the offsets in QP context B around a recycle undoes it, which the interface specification forbids.
* The final revision's random recycling run sends a word for a marked path only while at most one word of the recycling order is open in the reference model, and a pair of words within three cycles only while none is, because the model's admissible states multiply with every open word and the twelve runs must stay under 40 seconds together. A drain goes out whatever is open once the block has sent nothing for 64 cycles, so that a slot with every path marked is drained. The first slot of each hot pair is held. Its flags leave packets outstanding, and its drains wait until every enabled path of it is marked in every admissible state of the model and the block has stopped. In the bench's draw (seed 21) each of the eight held slots had all six paths marked at once and was drained while the block waited, and the run fails if no slot gets there.
* The reference model follows the feedback queue's order with its merges, makes each recycle at its drain test's write or later, before the fourth later write and the third later packet, and gives each recycle the offsets that the recycles before it left. It does not know the cycle of a write, so it keeps both the recycle at the write and the later one, and it counts only words of recycling paths against the four cycles that it allows a later recycle, one more than the specification's three. A word of a recycling path counts before a packet only when it arrived at least 12 cycles before the packet's first beat appeared on pkt_*, and a later recycle only from 16 cycles, one cycle later than the specification's pending recycle needs. Each word is written within 24 cycles, so it must count before a segment whose cycle 0 can come no earlier than 25 cycles after the word's arrival, or 29 cycles for a later recycle. That earliest cycle 0 is three cycles after the WQE's transfer and two after the segment before. A later word merges into a queued entry only when it arrives at least two cycles before that entry's latest write. Three directed recycling runs and the random run show a word at exactly 12 cycles. No run shows a later recycle at 16 cycles, and the bounds on what must count were not probed. The bench's own port check is left out of the random run, because it assumes recycles far apart, and the reference model checks every packet's port there instead.
* The base reference model lets a feedback word outside the recycling order count before a packet when it arrived up to one cycle before the packet's first beat was transferred, and requires it to count only when it arrived at least 24 cycles before the packet's WQE was taken. Both bounds are looser than the pipeline table, and the base revision's bench keeps them. The final revision's model holds those words to the bounds of the words of recycling paths. Such a word may count only when it arrived at least 12 cycles before the packet's first beat appeared on pkt_*, because the feedback queue writes it two cycles after its arrival at the earliest and the segment reads the path banks in cycle 0, at least nine cycles before its first beat. It must count when the 24 cycles of the feedback contract end before the segment's earliest cycle 0, which is three cycles after the WQE's transfer and two after the segment before. With 13 cycles in place of 12, recycle_feedback_peak (seed 21) fails at cycle 2569, where a word that arrived exactly 12 cycles before the first beat decides the path, so the bench reaches that bound. A must-count bound one cycle stricter still passes every run, and so does one 18 cycles stricter (19 fails in feedback_peak at cycle 83922), because the block writes a word far inside the contract's 24 cycles, so no run can reach that bound. The model does not carry from one packet to the next whether such a word counted, so within those bounds a later packet of the slot may leave out a word that an earlier packet counted. Register reads of acked and cwnd keep the base rule in both models: a word must be seen when it arrived at least 24 cycles before the read's request, and may be seen up to the answer. Those bounds were not compared with the pipeline table.
* The router's 36 to 44 GB come from its checkerboard batches: it holds every tile of a quarter of the die until the batch ends, and it has no setting for the batch size (runs/eco_fourth.rst, Run times). DRT-1231 is traced to the router (signoff/pending, row eco_route, 'tool:'), and the ECO rounds work around it.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also uses OpenROAD and OpenROAD-flow-scripts (in $FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts.
`make model` needs rumur (Debian package rumur).

## Use

CI runs two jobs side by side, one for each revision. The test commands, which .ci/run calls:

    make -j2 --output-sync=target ci NUM_CORES=2 THREADS=2 SIGNOFF_JOBS=2
    make -j2 --output-sync=target ci-final NUM_CORES=2 THREADS=2 SIGNOFF_JOBS=2

make ci runs sign-off's lock, design, bench, coverage and mutants checks on the base revision, synthesis with the constraint check in both modes, the flow through placement with the floorplan and scan check, and `signoff run --early` on the placed database.
make ci-final does the same for the final revision. It applies the patches of eco/ with -F0, so a patch that no longer applies exactly fails the job, and it holds the placement to the 48% limit.
In each job the bench runs beside synthesis and placement at two threads each, so the two jobs hold eight threads. In a fresh clone of 7769593 the whole run took 15 minutes 9 seconds, make ci 14 minutes 9 seconds and make ci-final 15 minutes 9 seconds, against 25 minutes 16 seconds when each job ran its steps in order at four threads. A fresh clone of d095f75 passed both jobs in 33 minutes 47 seconds beside a detailed route at 14 threads.
Each job writes its log to build/ci, and its sign-off runs go to build/signoff (bench and early, bench-final and early-final).
The run fails when either job fails.

Other targets:

| target | what it does |
|---|---|
| make synth | synthesis through OpenROAD-flow-scripts into build/rqpg, run again only when the content of the RTL, constraints or settings changes (build/rqpg/synth.inputs) |
| make place | floorplan, pins, power grid, scan replacement, placement and chain stitching, each stage saved as a database |
| make cts, make route_global, make route, make gds | clock tree with the scan chains stitched along it and repair in both modes, global routing with repair, detailed routing with fill and extraction, GDS with its check. The tree and global-route stages end with an equivalence gate, sign-off's equiv check on the stage's database (`signoff run --only equiv`, about 2 minutes, log in logs/equiv_NAME.log); on a failure the database is moved to NAME_failed.odb and make stops before the next stage |
| make equiv-gate GATE_LAYOUT=NAME, make final-equiv-gate GATE_LAYOUT=NAME | that gate alone on a saved database of the base or final revision; it fails on the first ECO round's layout of the final revision that carried the re-stitch fault (eco.odb) and passes on the rebuilt global route |
| make eco, make eco-hold | the first ECO round on the routed database against sign-off's extraction of it (a partial `signoff run --only parasitics` into build/rqpg/signoff_final): repeaters and driver copies on slow clock nets, data-net slew and capacitance, hold, and the nets of the router's last violations, with eco.odb and eco.gds as its results; the second round on that database against its own extraction, for clock and data slew, setup and hold, with eco_hold.odb and eco_hold.gds. Both take the wires off the nets of pins that a gcell line grazes before routing, and, like the fourth round, write the nets they route again (reports/NAME_touched_nets.txt) and the router's violations after each pass (reports/NAME_drc.rpt-N.rpt) |
| make eco-vt | the third ECO round on the second one's database and extraction: the driver of every clock net with a pin over 62 ps at SS is set to its SLVT twin, which has the same footprint and pins, so no wire changes; eco_vt.odb and eco_vt.gds |
| make eco-fix | the fourth ECO round, routed, on the third one's database and the second one's extraction: driver copies that feed from far stand beside the cell they copy, macro clock gates still over the clock-path limit take ICGx8DC in SLVT, nets with a load within 10% of its slew limit are split into groups of at most 16 loads within 25 um, each behind a buffer, and the nets that these edits change or make take a placement estimate spliced into the extraction (scripts/spef_splice.py) before setup and hold repair; eco_fix.odb and eco_fix.gds |
| make eco-keep, make final-eco-keep | the final revision's ECO rounds on its routed layout (ECO_KEEP_ROUNDS, 2 by default): each repairs data slew, setup and hold on the extraction before it (sign-off's for the first), legalizes only new and resized cells, and routes only the nets that it changed and those of the router's last violations, with every other wire held as fixed shapes of one special net while the router runs (flow/eco_keep.tcl, flow/eco_keep_route.tcl); eco_keep.odb and eco_keep.gds. The final revision's global-route stage also repairs clock slew on its own wires (flow/route_clock.tcl) and repairs hold to 10 ps |
| make layout-picture | a PNG of the routed database in build/rqpg/reports |
| make congestion-map | the global route's congestion as a PNG in build/rqpg/reports |
| make views | the base revision's hand-off views in build/rqpg/views, from eco_fix.odb after the four ECO rounds (ECO=0 writes them from the routed layout, final.odb, as for the views of 837261d's layout): GDS, LEF, Liberty for the slow, typical and fast corners (each written in a session of its own, from constraints without driving cells), netlists with and without power pins, SPEF, the SDC of each mode and the pin file |
| make signoff | both revisions from a clean checkout to GDS, through the four ECO rounds, and their views, then `signoff run` and the project's own checks on each (SIGNOFF_FLAGS=--release for the release run); the stage stamps include the thread count (THREADS), whose default of 8 built the layouts; any other count, on this or any target that reads a layout, builds the clock tree and the routing again |
| make check-floorplan | the placed design against the floorplan and scan targets |
| make checks | four-state reset simulation, SLVT share, utilization, scan shift simulation, clock-pin slew |
| make bench | sign-off's bench, coverage and mutants checks |
| make model | the Murphi models of the messages and the selection pipeline, base and final revision |
| make final-src, make final-synth, make final-place, make final-route-global, make final-route | the final revision: the base RTL, bench and reference model copied to build/final/src with the patches of eco/ applied, then synthesis and the base revision's stages into build/final/rqpg, with the macro clock pins' setup uncertainty from the tree on (MACRO_SETUP_UNCERTAINTY=1), the routed ECO rounds at 14 threads, a first ECO round that routes the scan enable nets again, as the base revision's does (ECO_SCAN_ENABLE_REROUTE=1), and the cells of eco/final_reroute.txt, whose nets every ECO round routes again |
| make final-views, make final-signoff | the final revision's hand-off views in build/final/rqpg/views from the layout of its eco-keep rounds, and its sign-off run (signoff/rqpg_final.toml) with the project's checks |
| make bench-final | sign-off's bench, coverage and mutants checks of the final revision (signoff/rqpg_final.toml) |
| make final-check-constraints | the constraint check in both modes on the final revision's netlist |
| make ci, make ci-final | the two CI jobs, for the base and the final revision (SIGNOFF_JOBS sets the cores of each sign-off run, 4 by default) |
| make formal-bridge | the proof that mutant 100 of the register bridge cannot be seen where the core fields are read (SymbiYosys, abc pdr, about 11 minutes) |
| make floorplan-picture | the README's floorplan picture of the placed database |

build/ holds every product and is not committed.
