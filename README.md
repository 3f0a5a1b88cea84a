# Sullana-RQPG

Sullana-RQPG is the multipath requester packet generator of one 400G port of an 800G RDMA NIC.
It cuts work queue elements into RoCEv2 packets, gives each packet the next PSN of its QP and the path with the most congestion-window headroom among the QP's paths, builds the Ethernet, IP, UDP, BTH and RETH headers, merges them with the DMA payload and appends the invariant CRC, at one packet every two cycles.
It is one flat block in the ASAP7 kit with clk_core at 900 MHz, about 68,000 cells and 12 macros (NUM_PATHS = 6).
The specification is in doc/ (reStructuredText), starting at doc/index.rst, and the ports and registers are in doc/interface.rst.

![floorplan](runs/floorplan.png)

The picture shows the placed database of commit 837261d: the twelve macros in grey, the standard cells as shades of grey by density, and the registers coloured by unit (payload buffer orange, packet assembler yellow, ICRC red, packet output pink, header builder green, CSR blue, path selector purple, the east column's intake, segmenter, QP context, feedback and register bridge cyan), with the signal pins in white along the south and east edges. The routed layout of commit 837261d is in runs/routed.png.

The block is not signed off. Two routed layouts stand, and the ECO of the second has not finished:

* The layout of commit 6ffb5f1 (runs/eco_rounds.rst): placed, clock tree, routed, and repaired by two ECO stages to a clean routed database and GDS. A full `signoff run -D layout=eco_timing` (the second ECO stage of that commit's scripts) judged it in both modes at SS, TT and FF. Routing, DRC, LVS and setup are clean and 25 checks pass. Hold misses by 12.7 ps at two SRAM write-data pins, 54 CSR register clock pins reach 93.5 ps of slew against 60 ps, and 12 inputs of delay buffers on one header-builder clock net reach 327 ps against 320 ps. Those rows stand in signoff/pending.
* The layout of the current scripts (commit 837261d and later, runs/clock_tree_slew.rst): both modes' constraints now limit clock-path slew, the clock-tree stage builds and repairs the tree to that limit, balances branches without rows of delay buffers and places the CSR's clock gates at their registers, placement runs at density 0.45, and hold is repaired at global route. It has been built through global route with no overflow, setup -2.2 ps and hold met, and routed in detail to 3 router violations (spacing against the rails) in 3 hours 18 minutes, with setup +4.4 ps and hold -16.0 ps on the routing stage's own extraction and a checked GDS (runs/route_fourth.rst). A partial sign-off run (parasitics, slack and clocks) on it reads setup +4.4 ps, hold -22.5 ps at one scan-input endpoint at SS and -14.3 ps at 90 endpoints at FF, 2 register clock pins over 60 ps at TT (67.8 ps, against 54 at 93.5 ps before) and the port registers within 40.6 ps of their mean at SS (55.4 ps before). The project's clock-slew check, which also reads every buffer and gate pin of the tree, finds 74 pins over 64 ps at TT, most of them inputs of buffers on long upper nets. The rest of sign-off has not judged it. `make views` has written its hand-off views before any ECO: GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF (each read back against the LEF), the SDC of each mode and the pin file.
* The ECO stage, rewritten for that layout (commit e1b5b68, runs/eco_fourth.rst), runs in two rounds. The first repairs the clock nets over 56 ps at SS on sign-off's extraction (43 repeaters, 5 driver copies), data-net slew (91 buffers) and hold (346 buffers), and reroutes 1,506 nets. Its router reached 2,835 violations after two passes (95 minutes, 43 GB) and was then stopped by DRT-1231 at the SI pin of a scan flop on an untouched net, after an earlier run had stopped at a D pin. The stage restarts the router after such a stop, and that restart had not ended at this commit. No ECO of this layout has been routed, streamed or judged by sign-off, and the second round has not run.

The final revision (path recycling) is built from its patches in eco/ through global route in the same outline, pins and macro places, at 46.41% utilization against its limit of 48%, with the 8 threads of the base revision's stamps giving the same figures as the earlier 4-thread run (runs/final_placement.rst, commit 452fd99). Its detailed route was stopped in its second pass to free the machine for the base revision's ECO, so it has not been routed in detail.

## Targets and results

| target | required | measured | run | commit |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1.111 ns | +124.0 ps, placed at density 0.45, ideal clocks | runs/clock_tree_slew.rst | 837261d |
| hold at FF, 8 ps uncertainty | slack >= 0 | +0.3 ps, placed, ideal clocks | runs/clock_tree_slew.rst | 837261d |
| setup and hold after the clock tree | slack >= 0 | +0.1 ps setup, +4.4 ps hold in func (placement parasitics), 1,766 hold buffers | runs/clock_tree_slew.rst | 837261d |
| setup and hold after global routing | slack >= 0 | -2.2 ps setup (one endpoint), +4.7 ps hold after 460 hold buffers for 173 misses (global-route parasitics) | runs/clock_tree_slew.rst | 837261d |
| setup and hold, routed, sign-off | slack >= 0 in func and shift at SS, TT and FF | setup +3.8 ps at SS in func; hold -12.7 ps at FF (2 endpoints at SRAM write-data pins, typical-only SRAM view); open. The layout of 837261d before any ECO: +4.4 ps setup, hold -22.5 ps (1 endpoint at SS) and -14.3 ps (90 endpoints at FF), sign-off's slack check | runs/eco_rounds.rst, runs/signoff.csv, runs/route_fourth.rst | 6ffb5f1, 837261d |
| port registers against the mean clock arrival | within 5% of the period (55.6 ps) | 40.6 ps at SS, 32.2 ps at TT, 27.9 ps at FF on the routed layout of 837261d, sign-off's clocks check (55.4 ps at SS on the layout of 6ffb5f1) | runs/route_fourth.rst, runs/eco_rounds.rst | 837261d, 6ffb5f1 |
| path-select loop (design review R9) | within the period | +213.2 ps (cycle 1), +250.1 ps (cycle 2), placed; final revision +150.0 ps and +249.2 ps, its mark term +723.2 ps | runs/final_placement.rst | a15e064 |
| packet rate | 450 Mpps | 450.05 Mpps (bench_packet_mpps) | bench, +test=packet_rate | 808020a |
| payload rate at MTU 4096 | 400 Gb/s | 450.63 Gb/s (bench_payload_gbps) | bench, +test=workload | 808020a |
| payload rate at MTU 1024 | 400 Gb/s | 416.04 Gb/s | bench, +test=small_mtu | 808020a |
| latency, idle block | 10 cycles from path selection | 12 cycles from the WQE transfer, of which 9 from path selection | bench, +test=lengths | 808020a |
| size | about 46,000 cells (the customer's estimate) | 68,057 cells at NUM_PATHS = 6, against the corrected plan of about 68,000 cells (architecture, Targets), which the size limit doubles to 136,000; the final revision 73,596 cells (+8.1%) | runs/synthesis_trial.rst, runs/final_placement.rst | a17e284, a15e064 |
| utilization, base revision | 44% set the outline at RTL freeze | 43.95% at freeze in a 299.376 x 149.04 um core (die 303.696 x 153.36 um, 46,575 um2); 44.07% at density 0.45 in the same outline, reported on the design review R11 basis | runs/rtl_freeze.rst, runs/clock_tree_slew.rst | 892c129, 837261d |
| utilization, final revision | at most 48% | 46.41%, placed in the base outline | runs/final_placement.rst | a15e064 |
| die area | at most 46,575 um2 | 46,575 um2 (303.696 x 153.36 um), held by the floorplan check | runs/rtl_freeze.rst | 892c129 |
| SLVT share | at most 32% of cells | 4.12%, layout of 6ffb5f1 | runs/eco_rounds.rst | 6ffb5f1 |
| static IR drop | 3% per rail | 1.89% VDD and 0.64% VSS, layout of 6ffb5f1, sign-off's ir with the bumps as sources and workload activity | runs/eco_rounds.rst | 6ffb5f1 |
| power | reported | 70.75 mW at TT on the workload, of which 40.48 mW in the macros (Liberty plus power.macro_mw, design review R10), layout of 6ffb5f1 | runs/eco_rounds.rst | 6ffb5f1 |
| routing | no violation, signals M1 to M7, M8 and M9 power only | the ECO stages' detailed routes ended clean, and sign-off's routing, drc and lvs checks find nothing on the layout of 6ffb5f1; the layout of 837261d has 3 spacing violations against the rails after seven passes, before any ECO | runs/eco_rounds.rst, runs/route_fourth.rst | 6ffb5f1, 837261d |
| clock slew | at most 60 ps at each clock pin (TT) | 93.5 ps at TT, 54 CSR register clock pins, layout of 6ffb5f1; the new tree is built to 64 ps at SS (51.2 ps on placement parasitics at every clock net); routed, sign-off's clocks check finds 2 of 15,093 register clock pins over 60 ps at TT (67.8 ps), and make check-clock-slew 74 of 45,230 tree pins over 64 ps at TT (worst 146.1 ps at the input of a split buffer); open | runs/eco_rounds.rst, runs/clock_tree_slew.rst, runs/route_fourth.rst | 6ffb5f1, 837261d |
| scan shift simulation | every chain | 16 chains, 15,081 scan flops, 3,047 bits compared on the netlist of 6ffb5f1, pass | runs/eco_rounds.rst | 6ffb5f1 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20; the survivor (mutant 100, register bridge) proved unobservable where the core fields are read (make formal-bridge) | make bench, make formal-bridge | 2124d42, 8adbfb5 |
| final revision's bench | every run passes, 450 Mpps and 400 Gb/s | 12 of 12 runs pass on the final RTL, 450.05 Mpps, 450.63 Gb/s, and 444.05 Mpps with 51 drain tests under recycling, with a random recycling run over 16 slots (114 flags, 96 recycles); every recycling run fails on the base RTL | make bench-final: lines 100%, branches 98.9%, mutants 30 of 30 and 19 of 20 in control logic (the survivor is the register bridge's mutant that make formal-bridge proves unobservable) | e4a8e0f |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the layout of 6ffb5f1: 25 checks pass, clocks and electrical are open, and slack fails on the hold misses | runs/eco_rounds.rst, runs/signoff.csv | 6ffb5f1 |

signoff/pending lists every check that failed in the full sign-off run of the layout of 6ffb5f1, with its figure. With those rows the same run ends SIGNOFF OPEN, which is not a sign-off. The rows hold for `signoff run -D layout=eco_timing` on that layout.

## What is closed and what is open

Closed: the interface specification, the protocol models (make model) with the final revision's pipeline model, the RTL of every unit, the testbench with twelve runs that pass on the RTL, line and branch coverage, the mutants bars and the proof for the one survivor, constraints for func and shift with a clock-path slew limit, synthesis (rerun only when its inputs' content changes; a clean clone of 452fd99 gave the same netlist and placed database byte for byte), floorplan, pin file, power grid, scan replacement and stitching, placement, the clock tree built to the slew limit with the port registers within 19.3 ps, hold repaired at global route, global routing with no overflow, RTL freeze and the outline, the hand-off views of the routed layout of 837261d before any ECO, and on the layout of 6ffb5f1: detailed routing with no violation after two ECO stages, fill and the GDS, and a full sign-off run in which the grid, IR drop, power, placement, macros, equivalence, gate-level simulation, crossings, constraints, bench, routing, DRC and LVS checks pass. Design review R8 to R11 name the runs that cover them. For the final revision: the specification and pipeline model of recycling, the RTL, reference model and bench patches with all twelve final runs passing on its RTL and every recycling run failing on the base RTL, a random recycling run over 16 slots with mutants 30 of 30 and 19 of 20, and its placement, clock tree and global route in the base outline at 46.41%. doc/integration.rst gives the chip team the pins, clocks, resets, budgets, scan chains with their lengths, power and bump pattern with the macro power basis, the differences between the revisions and the views.

Open:

* The ECO rounds of the layout of 837261d: the first round's router was stopped twice by DRT-1231 at data pins of SDFHx1 (D, then SI) on nets that the round had not touched, and its restart had not ended at this commit; the second round, the ECO layout's GDS and views, sign-off and the project's checks on it have not run. An ECO round takes about two hours at 41 to 43 GB, because the router's first pass visits every tile.
* Every stage from the clock tree on times the macro inputs without the 33 ps of setup uncertainty, because flow/load.tcl gives the macro clock pins a hold uncertainty of their own, which OpenSTA also uses for setup. The ECO stage gives it back. The fix in flow/load.tcl rebuilds both revisions from the floorplan and is left for a rebuild of both. Sign-off is not affected, and read setup +4.4 ps on the base layout.
* The clock-tree stage's slew repair works on placement estimates and leaves the port net and some long upper nets slow once routed (45 tree pins over 64 ps at SS on sign-off's extraction); the ECO's repeaters stand in for a fix in the tree, which would change every layout.
* The clock slew, hold and electrical rows of signoff/pending still describe the layout of 6ffb5f1; the layout of 837261d has had only a partial sign-off run.
* The final revision's detailed route, ECO, sign-off and views, and release 1.0. `make signoff` (both revisions from a clean checkout) has never run, and at about 3.5 hours a detailed route and 2 hours an ECO round, one revision fills a session.
* The final revision's reference model follows only a restricted random recycling run: it lets two recycles of one slot happen in either order and lets a drain test wait past a later word of the same path, both looser than the specification, so the random run keeps its flagged words apart and at most three paths marked.
* DRT-1231 and the router's 36 to 43 GB are not traced to their cause inside the router, and there is no 'tool:' row for them.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also uses OpenROAD and OpenROAD-flow-scripts (in $FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts.
`make model` needs rumur (Debian package rumur).

## Use

The test command, which .ci/run calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, synthesis with the constraint check in both modes, the flow through placement with the floorplan and scan check, and `signoff run --early` on the placed database.

Other targets:

| target | what it does |
|---|---|
| make synth | synthesis through OpenROAD-flow-scripts into build/rqpg, run again only when the content of the RTL, constraints or settings changes (build/rqpg/synth.inputs) |
| make place | floorplan, pins, power grid, scan replacement, placement and chain stitching, each stage saved as a database |
| make cts, make route_global, make route, make gds | clock tree with the scan chains stitched along it and repair in both modes, global routing with repair, detailed routing with fill and extraction, GDS with its check |
| make eco, make eco-hold | the first ECO round on the routed database against sign-off's extraction of it (a partial `signoff run --only parasitics` into build/rqpg/signoff_final): repeaters and driver copies on slow clock nets, data-net slew and capacitance, hold, and the nets of the router's last violations, with eco.odb and eco.gds as its results; the second round on that database against its own extraction, for setup and hold, with eco_hold.odb and eco_hold.gds |
| make layout-picture | a PNG of the routed database in build/rqpg/reports |
| make congestion-map | the global route's congestion as a PNG in build/rqpg/reports |
| make views | the base revision's hand-off views in build/rqpg/views, from eco_hold.odb after both ECO rounds (ECO=0 writes them from the routed layout, final.odb, as for the views of 837261d's layout): GDS, LEF, Liberty for the slow, typical and fast corners (each written in a session of its own, from constraints without driving cells), netlists with and without power pins, SPEF, the SDC of each mode and the pin file |
| make signoff | both revisions from a clean checkout to GDS, through both ECO rounds, and their views, then `signoff run` and the project's own checks on each (SIGNOFF_FLAGS=--release for the release run); the stage stamps include the thread count (THREADS), whose default of 8 built the layouts; any other count, on this or any target that reads a layout, builds the clock tree and the routing again |
| make check-floorplan | the placed design against the floorplan and scan targets |
| make checks | four-state reset simulation, SLVT share, utilization, scan shift simulation, clock-pin slew |
| make bench | sign-off's bench, coverage and mutants checks |
| make model | the Murphi models of the messages and the selection pipeline, base and final revision |
| make final-src, make final-synth, make final-place, make final-route-global, make final-route | the final revision: the base RTL, bench and reference model copied to build/final/src with the patches of eco/ applied, then synthesis and the base revision's stages into build/final/rqpg |
| make final-views, make final-signoff | the final revision's hand-off views in build/final/rqpg/views, and its sign-off run (signoff/rqpg_final.toml) with the project's checks |
| make bench-final | sign-off's bench, coverage and mutants checks of the final revision (signoff/rqpg_final.toml) |
| make formal-bridge | the proof that mutant 100 of the register bridge cannot be seen where the core fields are read (SymbiYosys, abc pdr, about 11 minutes) |
| make floorplan-picture | the README's floorplan picture of the placed database |

build/ holds every product and is not committed.
