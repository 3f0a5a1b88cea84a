Final revision: feedback lost under recycling, and the drain test at the feedback write
=======================================================================================

Three directed runs were added to the final revision's bench from the interface specification (Feedback, Performance) and run on the final RTL of commit 625a128. All three failed, and the base revision is not affected, since it has no recycling.

=====================================  ==========================================================  ======================================
run (bench seed)                       final RTL of 625a128                                        final RTL of 7fd26db
=====================================  ==========================================================  ======================================
recycle_feedback_contract (15)         FB_DROP_COUNT 4 after 32 words within the contract, 2 of    FB_DROP_COUNT 0, every path word holds
                                       16 path words without their last word                       its last word, every path recycled
                                                                                                   twice
recycle_drain_stop (19)                FB_DROP_COUNT 6, 6 paths never recycled, 14 of 24 SENDs     every word written, all 24 paths
                                       left within 4,000 cycles, wqe_ready low                     recycled, all 24 SENDs leave
recycle_packet_rate (17)               500 packets in 1,147 cycles (392.4 Mpps), a flagged word    500 packets in 1,000 cycles (450.045
                                       every 4 cycles                                              Mpps)
=====================================  ==========================================================  ======================================

The bench's figure for the rate run differs from the 1,276 cycles first seen for the same case. Over 40 seeds the earlier RTL took 1,106 to 1,166 cycles, and with one word every 6 cycles or more it took 1,000.

Cause
-----

A feedback write to a marked path while a segment was in cycles 0 to 3 armed a retest four cycles later. The retest suppressed the issue in f + 1 and f + 3, took a write cycle of the bank of its own, and held any flagged feedback head in its cycle.
With every segment on path 0, selection writes bank 0 in every other cycle, and the free cycles of bank 0 alternated between feedback writes and retests. The queue then wrote one word in four cycles against arrivals of up to one in two, and the eight entries overflowed.
The lost words were acknowledgements, so their paths stayed marked with one unit outstanding, and a SEND of such a slot waited at the head of selection for good.
The specification's derivation held only while at most three retests fell into one busy period of the queue, which the feedback contract does not limit, and each armed retest cost one issue cycle.

Fix
---

The drain test is now made at every feedback write to a marked path, against the sent stored at the start of that cycle, and a pass resets the path sequence inside the feedback write itself (rqpg_recycle, rqpg_path_select).
The recycle (the new offset in QP context B and the mark cleared) is made in the same cycle when no segment is in cycles 0 to 2, and otherwise three cycles later, once those segments have written back. A write-back of the path in between cancels it and restores the sequence, and so does a later test of the path that fails.
The operands of the test are read for the next head in any cycle without a segment in cycle 0 and kept up to date, so a head waits at most one cycle for them, and the mark table takes a set and a clear in one cycle.
No issue is suppressed and the recycling logic takes no bank write cycle, so the queue keeps the base revision's bound of one write in any two cycles (specification, Feedback queue sizing), and the packet rate is that of the base revision.

A review of the new rules found that a table access waited until the feedback queue and its input register were empty once a flag had been seen. Feedback at one word every other cycle never leaves both empty, so the access never started, and because a table request stops the segmenter, no packet left either. A ready access now waits only for the recycles already pending, and holds a head that may test only in a cycle in which one of them falls due and in its own cycle (commits f548e49 and cb8b23e). The first of the two held the head in every ready cycle and dropped the kept operands at the access, and a search of the queue's service (model/feedback_queue.py) showed that with segments alternating with the reads the queue has no write to spare, so every access lost a write and the eight entries overflowed at accesses 44 cycles apart. With the second the search gives at most 12 cycles from arrival to write and 6 entries.

Two further changes followed the first placement and the pipeline model. QP context B's write port and the mark rows are selected by the table access, which never meets a recycle, rather than by the late recycle decision (commit f12c0ed), and a pending recycle whose path is written back leaves the line at once, as the specification has it (commit 7fd26db).

Checks
------

================================================  ============================================================================
check                                             result
================================================  ============================================================================
sign-off's bench check, final revision, -j 4      the twelve runs pass on the RTL of 7fd26db, the three new runs among them
                                                  (16 of 16 items, 105 s). The three new runs fail on the RTL of 625a128
make model (scripts/run_models.sh), 3 threads     24 runs as expected in 9 min 25 s with a peak of 1.6 GB: pipeline_final
                                                  18,546,447 states without error, and eleven negative runs of the final
                                                  pipeline model, each ending with the error of the rule it removes
                                                  (Protocol models, Results)
================================================  ============================================================================

Later runs added recycle_table_access (a register access under feedback every other cycle, which times out on the RTL of f548e49~1), high_slot_marks and kept_operands (the two survivors of the first mutants run), recycle_mark_cleared_at_issue (mutant 18 of the second run, caught in hand-mutated copies) and kept_sent_written (the two lines that coverage left). The twelve runs pass with all of them on the RTL of cb8b23e, and at commit ee31fcd sign-off's coverage check reads lines 100% and branches 98.96%, and its mutants check 30 of 30 and 19 of 20 in control logic, the survivor being the register bridge's mutant that make formal-bridge proves unobservable.

The bench cannot see when a word is written, since table reads wait until the feedback queue is empty, so the 24-cycle bound is checked only through the values written. The words of the three new runs are kept out of the reference model, whose admissible orders grow with every open flagged word, and each run checks its outcome against the specification's values itself. The pipeline model leaves out the read of the test operands and the head's wait for it, so the queue bound of the final revision rests on the derivation and these bench runs.

Synthesis, placement, tree and global route
-------------------------------------------

``make final-place`` and ``make final-route-global`` at cb8b23e (8 threads), in the frozen outline, macro places and pins, from an empty build folder:

==========================================  ===============  ===============
figure                                      RTL of a15e064   RTL of cb8b23e
==========================================  ===============  ===============
cells after synthesis (sign-off's size)     73,596           76,433
flops on scan chains                        16,610           16,715
utilization (design review R11 basis)       46.41%           46.94%
placed setup / hold at SS / FF, ideal       -9.0 / +0.3      +51.7 / +0.3
clock latency at SS (ps)                    427 to 567       460 to 589
port register offset, SS / FF (ps)          19.3 / 13.2      32.1 / 24.0
hold buffers at the tree                    1,901            2,002
setup / hold after the tree (ps)            +0.2 / +4.4      -6.3 / +4.3
hold buffers at global route                321              279
setup / hold after global route (ps)        -11.2 / +5.0     +0.2 / +4.9
global-route overflow                       0                0
==========================================  ===============  ===============

The left column is the first build of the final revision (runs/final_placement.rst), whose tree stage later had its scan re-stitch fixed. The equivalence gate of make passed on the tree's and the global route's databases.
The added cells are expected mostly in the mark table, whose 768 flops now take a set and a clear in one cycle through two slot decoders, and in the kept operands and the line of pending recycles. The count of each unit was not read, because synthesis is flat. Synthesis of the intermediate RTL gave between 75,763 and 77,268 cells for small changes, so a few hundred cells of the difference are the mapper's spread.
The worst setup path after the tree runs from the feedback head's path through the bank write select into a write-data pin of path bank 1, through two hold buffers of the macro hold margin (218 ps). Global routing's repair closed it.

Sign-off's placement, macros and frozen checks pass on the global route's database against the base revision's placed database built beside it from the same scripts, which has the same pins and outline as its routed one (``signoff run signoff/rqpg_final.toml --only frozen,placement,macros -D layout=route_global -D base_layout=placed``), and its size check reads 76,433 cells. The detailed route below starts from this database.

Detailed route
--------------

``make final-route`` at 4c9a92c routed the global route of cb8b23e in detail with the base revision's routing stage (flow/route.tcl, unchanged) at 14 threads, alone on the machine. The stage found the synthesis, placement, tree and global-route stamps unchanged and started from the saved databases.

==========  ==============================  ========  ==============================  ========
pass        earlier RTL (004c99e)           minutes   mended RTL (4c9a92c)            minutes
==========  ==============================  ========  ==============================  ========
0           37,093                          48.3      34,833                          50.6
1           7,266                           80.5      6,312                           76.6
2           5,304                           56.4      4,773                           63.8
3           312                             39.9      92                              49.9
4           26                              8.5       11                              10.1
5           9                               8.4       10                              5.6
6           4                               4.6       10                              2.2
==========  ==============================  ========  ==============================  ========

The router took 4 hours 19 minutes (30.8 CPU hours, about 7 of the 14 threads busy on average) with a peak of 41.7 GB, and the stage 4 hours 28 minutes (16,085 s). Passes 4 to 6 are the router's guides-tiles passes. Ten violations are left, all on M3 and all but one against a supply rail: six metal-spacing and two end-of-line keep-out markers against VSS, two shorts of 3 by 34 nm against VDD, and one metal-spacing marker between a CSR gated clock and the leaf net clknet_leaf_24_clk_core. The first ECO round routes their nets again. The stage found no antenna violation, placed 688,554 fillers and wrote final.odb, final.def, final.v and its own extraction. The GDS (781,043 instances of 122 masters) passed the project's stream check. runs/final_routed.png shows this layout.

On the stage's own extraction setup is +12.7 ps at SS with no violating endpoint, and hold -16.8 ps at FF.

Sign-off run and project checks on the routed layout
----------------------------------------------------

``signoff run signoff/rqpg_final.toml -D layout=final -D base_layout=placed -j 12`` (build/signoff/final-routed) judged the routed layout before any ECO round, with the base revision's placed database standing in for its routed one in the frozen check, as on the global route. It took 74 minutes and ended SIGNOFF FAIL with 25 checks passing; routing, lvs, slack, electrical and record failed, the last because the run was made without --record, which is kept for the final layout:

===============================  ===========================================================================
check                            routed layout of 4c9a92c
===============================  ===========================================================================
slack, setup                     met at SS, TT and FF in both modes
slack, hold                      -16.8 ps at FF (50 of 36,067 endpoints, -159.9 ps in all), -9.3 ps at TT (4),
                                 -2.4 ps at SS (3), both modes; the worst runs from u_segmenter.g_copy[30].path_enables[3]
                                 to the SI pin of u_path_select.headroom_2[1][3], a scan path
electrical                       slew over 320 ps at 51 pins at SS (worst 402.4 ps at the ENA pin of the payload
                                 buffer's skid clock gate g_skid[1]), 24 at TT and 41 at FF
lvs                              one short, VDD to _031658_ and net1623, the router's two 3 by 34 nm overlaps on M3
routing                          11 markers, all against the rails: the two shorts to VDD, 5 metal-spacing and 2 end-of-line
                                 markers against VSS on M3, and one pair of each against VDD on M4 (net6954)
equiv, rtl, gatesim, drc, ir     pass (ir: 2.79% on VDD, 0.64% on VSS)
power, grid, frozen, placement
macros, clocks, bench, coverage
mutants, design, crossings
size, structure, sdc, corners
===============================  ===========================================================================

The project's checks on final.odb (build/final/checks_route): SLVT share 4.24%, utilization 46.94% (placed basis) and the scan shift simulation (16 chains, 16,715 scan flops, 3,157 bits) pass. The clock-slew check fails with 74 readings over 64 ps at SS and 26 at TT, the worst at the clock root's input (clkbuf_0_clk_core/A, 89.7 ps at SS), then a register leaf buffer (82.5 ps) and the path banks' clock gates (up to 78.3 ps), the classes that the first ECO round's repeaters and the flavor round mend. The four-state check fails because Icarus Verilog 13 stops on the mended rqpg_recycle.sv: the whole-array assignments of the kept offsets and the recycle line (held_offsets <= keep_offsets, line_slot <= shift_slot and two more) are reported as a type mismatch. The check did not run on that RTL; the section below gives its fix.

The hold misses, the slew misses and the short are the first ECO round's work, as on the earlier RTL, where that round left setup +4.1 ps and hold -1.7 ps at 3 endpoints.

Four-state simulation
---------------------

Icarus Verilog 13 cannot copy an unpacked array whole in a nonblocking assignment, nor assign a slice of one, and the mended rqpg_recycle.sv did both for the kept offsets and the line of pending recycles. Those arrays (held_offsets, keep_offsets, line_slot, line_path, line_offsets and their shift values) are now packed with element 0 leftmost, the one write with two variable indices goes through a row variable (shift_row), and the copy of the test operands into the line is made element by element in its combinational process (eco/recycling_rtl.patch, commit 022b9f5).

Synthesis is flat, so any change to the netlist would have meant a new layout. Each form was synthesized from a copy of the patched RTL and its netlist compared with the laid-out one after removing the src attributes, which name RTL files and lines:

=========================================================  ==========  ==============================================
form of the flops' assignments                             Icarus      netlist against the laid-out one
=========================================================  ==========  ==============================================
unchanged RTL, synthesized from another folder             stops       equal
element by element in the flops' process                   passes      differs (77,135 cells against 76,433)
one flop process per element                               passes      differs (77,468 cells)
packed, element 0 rightmost, no row variable               stops       differs in 574 lines (bit order)
packed, element 0 leftmost, with the row variable          passes      equal
=========================================================  ==========  ==============================================

Copied element by element, each element is kept as a variable of its own (held_offsets[0][0] in place of held_offsets[0]), which changes the names and with them the mapping. The floorplan stage on the netlist of the chosen form wrote a floorplan.odb equal byte for byte to the one that the layout was built from, so the src attributes do not reach the database and every later stage starts from the same data. The floorplan stage's stamp now hashes the netlist without its src attributes (flow/stages.mk), and the stamps of this machine's final build folder were brought to that form without running a stage again.

On the new RTL the four-state check passes: 1,682 samples, no unknown control output after each of the four resets (build/final/checks/fourstate).

Sign-off's bench, coverage and mutants checks on the new RTL (``signoff run signoff/rqpg_final.toml --only lock,design,bench,coverage,mutants -j 2``, build/signoff/bench-final, 53 minutes beside the first ECO round) give the figures of ee31fcd: 12 of 12 runs, lines 100% (1,201 of 1,201), branches 98.96% (477 of 482), mutants 30 of 30 and 19 of 20 in control logic, the survivor being the register bridge's mutant 104.

First ECO round
---------------

``make final-eco`` with the scripts of 01a0f70 ran the first round on the routed layout, on sign-off's extraction of it (build/final/rqpg/signoff_final, 523 s), with the reroute list eco/final_reroute.txt and 14 threads. Before routing it placed 24 clock repeaters and 3 driver copies on 22 clock nets over 56 ps, repaired 26 slew violations with 32 buffers on 25 nets and 3 resized cells, and repaired hold at 578 endpoints with 398 buffers (555 new or resized cells), which took setup from +12.7 to +13.1 ps and hold from -18.0 to +6.0 ps. It routed 3,680 nets again: 617 scan enable nets, 1,965 nets with a pin grazed by a gcell line, 9 nets of the route's last violations and the nets of the three listed cells, u_path_select.sent_next_2[5][11] among them. There was no DRT-1231.

==========  ==========
pass        violations
==========  ==========
0           23,019
1           4,102
2           3,610
3           54
4           16
5           11
6           11
7           0
==========  ==========

The router took 4 hours 54 minutes (35.2 CPU hours) with a peak of 45.2 GB, beside sign-off's bench run, and the stage 5 hours 10 minutes (18,588 s). No antenna violation was found, and the GDS (779,638 instances of 122 masters) passed the stream check. The round's own extraction gives setup +5.9 ps at SS with no violating endpoint, hold -19.6 ps at FF and 14 clock pins over 64 ps at SS (worst 77.5 ps). Hold is the second round's work. ``make final-equiv-gate GATE_LAYOUT=eco`` passed on eco.odb against the packed-array RTL of 022b9f5.

The project's checks on eco.odb (build/final/checks_eco): four-state (1,682 samples), SLVT share 4.24%, utilization 46.94% (placed basis) and the scan shift simulation (16 chains, 3,157 bits) pass. The clock-slew check fails in every corner and mode: the worst is 78.3 ps at SS at the GCLK of path bank 3's read gate, then the other path-bank and QP context gates (70 to 77 ps) and the packet assembler's merge_clk leaf buffers (74.0 ps at FF), against 74 readings and 89.7 ps at SS on the routed layout. Those gates are the classes that the base revision's flavor round moved to SLVT. No sign-off run has read this layout.


Second and flavor ECO rounds
----------------------------

The second round (the stage eco-hold through the final revision's make, ``make --eval='final-eco-hold: ; +$(final_make) eco-hold' final-eco-hold``, 14 threads, scripts of 56c6563, alone on the machine but for a one-thread trial of 4 minutes) started from eco.odb and its own extraction (setup +5.9 ps, hold -19.6 ps, 14 clock pins over 64 ps at SS, worst 77.5 ps). Before routing it buffered 2 slew nets with one buffer, found no setup violation, repaired hold at 256 endpoints with 279 buffers (-19.6 to +6.0 ps on the extraction), and gave two clock nets a driver copy each: clock_hold_copy_0 takes 5 of the 10 loads of clknet_2_2__leaf_u_path_select.stage_2_clk (69.9 ps) and clock_hold_copy_1 5 of the 10 loads of clknet_2_3__leaf_u_packet_assembler.merge_clk (77.5 ps); 282 new or resized cells in all. It routed 2,416 nets again: 1,841 nets with a pin grazed by a gcell line and the nets of the three listed cells, among the nets of the new cells. There was no DRT-1231.

==========  ==========
pass        violations
==========  ==========
0           9,746
1           2,126
2           1,893
3           38
4           3
5           0
==========  ==========

The router took 2 hours 46 minutes (20.1 CPU hours) with a peak of 45.9 GB, and the stage 2 hours 58 minutes (10,709 s). No antenna violation was found, and the GDS (779,022 instances of 122 masters) passed the stream check. The round's own extraction gives setup +6.5 ps, hold -21.1 ps and 3 clock pins over 64 ps at SS, the worst 105.7 ps on the packet assembler's merge_clk root net: the driver copy that the round placed among its half of the leaf's loads hangs on that root net, whose wire to it came out long once routed. The fourth round's scripts move such copies next to the net that feeds them.

The flavor round (stage eco-vt, 8 threads, no router) set 21 clock cells to SLVT: the read and write gates of the six path banks, the four payload SRAM gates and the four QP context gates (69.0 to 78.3 ps before, 59.7 to 68.1 ps after), and the merge_clk root buffer (105.7 to 102.8 ps). On the second round's extraction it reads setup +6.5 ps, hold -19.3 ps and 4 clock nets over 64 ps at SS, the worst 102.8 ps. Its GDS (779,022 instances of 123 masters) passed the stream check. The worst hold slack did not move from the first round's -19.6 ps although the second round's repair reached +6.0 ps on the extraction that it read: the round's repairs timed their new nets on wire-load models (EST-0027 in its log), since it reads only extracted parasitics, so the likely cause is the routed wire of new buffers and nets; this was not traced. The worst hold endpoints of the second round's extraction were not read this time. The project's checks on eco_vt.odb (build/final/checks_eco_vt): four-state (1,682 samples), SLVT share 4.25%, utilization 46.94% (placed basis) and the scan shift simulation (16 chains, 3,157 bits) pass. The clock-slew check fails in every corner and mode, now on fewer pins: 9 readings over 64 ps at SS and 6 at TT and FF, the worst 102.8 ps at SS at clock_hold_copy_1/A, the input of the second round's driver copy on merge_clk (78.3 ps and 20 readings on the first round's layout). ``make final-equiv-gate GATE_LAYOUT=eco_vt`` passed on eco_vt.odb (6 of 6 items, with scan_en at 0). runs/final_routed.png now shows eco_vt.odb (make layout-picture with PICTURE_LAYOUT=eco_vt). No sign-off run has read either layout. The fourth round (stage eco-fix) has not run.

Fourth ECO round
----------------

On the flavor round's layout the worst hold endpoints were all in the packet assembler's asm_data, captured on merge_clk (-19.3 ps at asm_data[332]/SI from previous_beat[307]). Their clock came 28.5 ps later than in the first round: the second round's driver copy clock_hold_copy_1 stood 30 um beyond the merge_clk root net's last load, and the router had given that net 23.8 fF of wire (13.6 fF in the first round), mostly on M2 and M3, so the next stage took 55.8 ps at FF against 27.1 ps. The second round's hold repair had timed that net on the first round's extraction, where the copy did not yet exist.

Moving the copy beside the buffer that it copies does not change the extraction, which keeps the old wires until the net is routed again, and a trial showed that OpenROAD neither re-times the moved cell's nets nor lets repair_timing run on a per-net estimate (EST-0104). The round (flow/eco_fix.tcl at 8e758f1, stage eco-fix through the final revision's make, 14 threads, alone on the machine) therefore writes a placement estimate of every net after its edits, with clock wires on M5, and splices the estimates of the nets that it changed or made into the extraction (scripts/spef_splice.py) before the repair. A trial up to legalization on eco_vt.odb gave the numbers of the run below.

=========================================  ===============  ========================  ==================
reading (SS setup, FF hold)                flavor round     after edits, spliced      after repair
=========================================  ===============  ========================  ==================
worst setup slack                          +6.5 ps          +6.5 ps                   +6.5 ps
worst hold slack                           -19.3 ps         -1.4 ps (19 endpoints)    +6.0 ps
clock nets over 64 ps at SS                4, 102.8 ps      0, 63.6 ps                \-
=========================================  ===============  ========================  ==================

The edits were the copy's move (30.3 um), ICGx8DC in SLVT for the read and write gates of path bank 3 and the read gate of QP context B (66.7 to 68.1 ps at their outputs), and one net near its slew limit split behind four buffers. 19 hold buffers followed, 27 new, moved or resized cells in all. With the three listed cells and 1,803 nets with a pin grazed by a gcell line, 1,872 nets were routed again. There was no DRT-1231.

==========  ==========
pass        violations
==========  ==========
0           8,494
1           1,845
2           1,660
3           46
4           0
==========  ==========

The router took 2 hours 53 minutes (21.3 CPU hours) with a peak of 47.6 GB, above the 45.9 GB of the second round and at the edge of the machine's 47 GB, and the stage 11,230 s. No antenna violation was found, and the GDS (778,908 instances of 124 masters) passed the stream check. On the round's own extraction:

=========================================  ===============  ==================
reading                                    flavor round     fourth round
=========================================  ===============  ==================
worst setup slack at SS (func)             +6.5 ps          +6.6 ps
worst hold slack at FF (func)              -19.3 ps         -8.5 ps, 1 endpoint
clock nets over 64 ps at SS                4, 102.8 ps      1, 65.5 ps
=========================================  ===============  ==================

The one hold miss is asm_data[332]/SI again, and the one slow clock net is again the merge_clk root net. Routed afresh with the copy beside the buffer it copies, that net came out with 18.5 fF of wire, against 15.9 fF in the estimate and 13.6 fF in the first round, and the stage after it takes 45.4 ps at FF against the estimate's 28.7 ps, so asm_data[332] is clocked 17 ps later than the repair expected. Every other hold endpoint is at +0.6 ps or better. Both rounds that routed this net again gave it a longer and more resistive wire than the tree's own route did. A round that leaves the root net's wires alone, such as a delay cell on the SI input of asm_data[332] for the hold miss, has not been tried. The slew miss needs the net itself changed.

Sign-off (``signoff run signoff/rqpg_final.toml -D layout=eco_fix -D base_layout=placed --record -j 8``, build/signoff/rqpg-final, started with the round's end) fails on slack alone::

    FAIL  slack        40 of 42 items passed, 2265 s
          fail hold/func/FF: -0.008548 ns (at least 0), u_packet_assembler.previous_beat[307]$_DFF_P_/QN to u_packet_assembler.asm_data[332]$_DFF_P_/SI; 1 of 36067 endpoints miss, by 0.008548 ns in all
          fail hold/shift/FF: -0.008548 ns (at least 0), ...

Setup is +6.6 ps at SS, +166.5 ps at TT and +238.3 ps at FF in func mode, and hold +18.7 ps at SS and +3.0 ps at TT. IR drop is 2.57% on VDD and 0.64% on VSS. Lock, size, structure, crossings, design, frozen, equiv, placement, grid, bench, lvs, electrical, parasitics, corners, power, coverage, macros, gatesim, ir, drc, rtl, mutants, exceptions, clocks, constrained, sdc, routing and goals pass, 28 checks in all, and the run ends SIGNOFF FAIL (71 minutes, 27 figures recorded in runs/signoff.csv). The project's checks on eco_fix.odb (build/final/checks_eco_fix): four-state (1,682 samples), SLVT share 4.25%, utilization 46.94% and the scan shift simulation (16 chains, 3,157 bits) pass, and clock slew fails at SS in both modes on 2 readings, worst 65.5 ps at clock_hold_copy_1/A on the merge_clk root net (61.8 ps at TT and 61.7 ps at FF). ``make final-equiv-gate GATE_LAYOUT=eco_fix`` passed (6 of 6 items), and ``make final-views`` wrote the hand-off views from eco_fix.odb, after a fix to views.mk: the final revision's make had taken the base revision's view folder and database from the environment that the outer make exports, copied the final GDS into build/rqpg/views and stopped.
