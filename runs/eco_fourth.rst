ECO rounds on the layout of the new clock tree
==============================================

The ECO stage (flow/eco.tcl) was rewritten for the routed layout of :doc:`route_fourth` (build/rqpg/final.odb, scripts of 837261d), since the stages of :doc:`eco_rounds` were written for the layout of 6ffb5f1 and named its cells. It now runs in two rounds of one script. ``make eco`` starts from the routed layout and sign-off's extraction of it, and ``make eco-hold`` starts from the first round's layout and its own extraction. Both ran with 8 threads, alone on the machine apart from short runs.

Sign-off's extraction
---------------------

The first round reads the extraction of the partial sign-off run of :doc:`route_fourth` (build/signoff/s10_final, the same final.odb and final.gds), copied into build/rqpg/signoff_final. Before any change the session reads the same worst slacks as that run, setup +4.4 ps at SS and hold -23.0 ps (sign-off -22.5 ps at SS):

::

    tns max 0.0
    worst slack max 4.4
    worst slack min -23.0
    clock pins over 64 ps at the slow corner: 45, worst 148.5 ps

A first reading of the same layout in the stage gave setup +35.5 ps. The worst path ends at the read enable of path bank 0, and the session showed no clock uncertainty on it, where sign-off subtracts 33 ps. flow/load.tcl gives the macro clock pins a hold uncertainty of 28 ps of their own (set_macro_hold_margin), and OpenSTA then takes the pin's uncertainty in place of the clock's for setup too, which is zero. Every stage from the clock tree on has therefore timed the macro inputs without setup uncertainty. The ECO stage gives those pins the 33 ps back. The earlier stages keep the fault, since a change to flow/load.tcl rebuilds every stage of both revisions. It is listed as open.

What the first round does
-------------------------

- Clock nets. A clock net with a load over 56 ps at SS on sign-off's extraction (8 ps below the 64 ps limit) is repaired. A load more than 40 um from its driver gets a BUFx16f halfway, shared with the far loads within 30 um of it. A net whose loads all lie nearer is split: a copy of its driver on the same input takes the outer half of the loads. The repeaters replace about as much wire delay as they add, and a copy adds no level. 35 nets get 43 repeaters and 5 copies. Two single-load nets of path bank 3's gates (58.6 and 60.7 ps) stay, since neither rule applies.
- Data nets. repair_design with 10% slew and capacitance margins buffers 88 nets (91 buffers, 3 resized cells). Before it, 269 pins were over their limits at SS, most of them inputs on high-fanout select and scan enable nets at up to 424 ps against 320 ps.
- Hold. repair_timing with the HB delay cells, 6 ps of margin and 10 ps of setup margin inserts 346 buffers for 467 endpoints (-23.0 ps to +6.0 ps).
- Routing. New and resized cells (488) keep a free site on each side and are legalized among locked cells (largest move 18.5 um). The nets of every changed cell, the 3 nets of the routing stage's last violations and every net that reaches a scan enable pin (551 untouched) lose their wires, 1,502 nets in all, and global routing runs incrementally before the detailed router. The third run added the nets of pins grazed by a tile edge (see below), 3,278 nets in all.

The session's timing after the clock changes is not meaningful, because a net made in the session has no wire until it is routed. That is why the second round repairs again on its own extraction.

Router
------

The first run (commit e4a8e0f) stopped 10 minutes into the router's first pass with DRT-1231 on the D pin of u_csr.g_dest[1].g_ipv6[1].ipv6[21], a scan flop whose nets the round had not touched and which has no new cell beside it. The cell is now in flow/eco_reroute.txt, and the stage restarts the router itself, at most three times, after taking the wires off every net of a cell that a DRT-1231 names (commit e1b5b68).

The second run (commit e1b5b68) routed 1,506 nets:

=====  ==========  =======  =========
pass   violations  minutes  peak (GB)
=====  ==========  =======  =========
0      17,794      49.7     41.4
1      2,835       45.4     43.0
=====  ==========  =======  =========

Six minutes into the third pass the router stopped again with DRT-1231, now on the SI pin of u_segmenter.current_va[14], another scan flop on nets that the round had not touched. The stage took the wires off that cell's nets and restarted the router in the same session, which began its first pass again from the 2,835 violations, holding 39.5 GB from the start. The restarted first pass ended with 20,634 violations after 40 minutes, more than the first run's 17,794, so a restart in the session costs about a fresh round. The session died in that restart's second pass, and the round left no layout.

Cause of DRT-1231
-----------------

The router works in tiles of seven gcells (3.99 um) and shifts the tiles by whole gcells from pass to pass. Its log does not print the shifts; the tile edges below assume shifts of 0, 2 and 5 gcells in the first three passes, and each of them falls inside the stopped pin. When a tile is set up, a net that already has wires takes in every pin on which one of its wire ends or vias lies inside the tile, and the router then stops with DRT-1231 if none of that pin's access points lies inside the tile as well. Both stops of this layout are of that kind, read from final.odb:

==========================================  ====  ===============  =====================  ==================
pin                                         pass  tile edge (um)   pin extent (um)        access point (um)
==========================================  ====  ===============  =====================  ==================
u_csr.g_dest[1].g_ipv6[1].ipv6[21] D        0     x = 163.590      163.580 to 163.732     x = 163.701
u_segmenter.current_va[14] SI               2     x = 260.490      260.363 to 260.492     x = 260.397
==========================================  ====  ===============  =====================  ==================

The M2 shapes of SDFHx1's D and SI pins reach past a gcell line by 10 and 2 nm. The SI net's old M2 wire runs along the pin and has a point at x = 260.490, on the tile edge, where the full route had split it. That point puts the pin into the tile to the right, whose only piece of the pin is 2 nm wide and holds no access point. A fresh pin access on the unchanged layout (pin_access, 5.5 minutes) gave the same preferred access point at all 75,405 scan-flop pins, so the access points do not move between sessions. What differs in an ECO session is that untouched nets enter it with the full route's wires and their split points.

The stage now takes the wires off every untouched net with a pin that a gcell line crosses by at most 18 nm (half an M2 pitch), where a wire point lies in that sliver and the pin's access point lies beyond the line. On final.odb that is 1,803 nets, both stopped nets among them; a Python reading of the same rule over the seven tile offsets gave the same 1,803 nets. The nets of every scan enable pin are still routed again, as the cure of the earlier layout. The router's rule is a fault of the installed router, so it stays listed, with this stage as the stand-in.

Third run
---------

The third run (commit 9e2c143) took the wires off 3,278 nets: 1,506 as before and 1,770 with a grazed pin (the rest of the 1,803 were touched anyway). It routed clean, with no DRT-1231, in 2 hours 40 minutes:

=====  ==========  =======  =========
pass   violations  minutes  peak (GB)
=====  ==========  =======  =========
0      24,102      42.5     41.0
1      3,338       46.8     42.9
2      2,494       29.0     43.4
3      129         22.9     43.4
4      12          8.9      43.4
5      0           10.4     43.4
=====  ==========  =======  =========

The stage's own extraction then read setup +2.7 ps and hold -15.3 ps at SS, 6 clock pins over 64 ps at SS (worst 90.9 ps) against 45 before, and 59 data pins over 320 ps, all but two of them scan enable inputs. The GDS check passed (819,938 instances of 111 masters).

Sign-off of the first round
---------------------------

``signoff run signoff/rqpg.toml -D layout=eco --record`` (build/signoff/rqpg-eco, 29 minutes at -j 8) ended SIGNOFF OPEN with 25 checks passing. Routing, DRC, LVS, antennas within routing, placement, the grid, IR drop, power, macros, equivalence, gate-level simulation, crossings and constraints pass. The signoff/pending rows of the earlier layout still applied at that run, so the three open checks are misses:

=================================  ===================================================  ====================================================
check                              before the ECO (partial run of the routed layout)     first round's layout
=================================  ===================================================  ====================================================
setup at SS                        +4.4 ps                                              +2.7 ps
hold                               -22.5 ps at SS (1 endpoint), -14.3 ps at FF (90)     -4.9 ps at TT (2 endpoints), -13.2 ps at FF (14)
register clock pins over 60 ps TT  2 of 15,093, worst 67.8 ps                           3 of 15,093, worst 61.8 ps
slew over 320 ps                   269 pins at SS (the stage's reading)                 34 at SS, 38 at TT, 59 at FF, worst 354 ps at SS
port registers from mean at SS     40.6 ps                                              50.1 ps (limit 55.6 ps)
IR drop, VDD                       \-                                                   1.93%
power at TT                        \-                                                   71.63 mW
=================================  ===================================================  ====================================================

The worst hold path runs from u_header_builder.g_entry[1].word[570] (QN) to the SI pin of u_header_builder.checksum_sum_3[3], a scan path. The slew misses are the scan enable inputs of u_packet_assembler.previous_beat and u_payload_buffer.g_skid registers. The round's slew repair had buffered those nets on sign-off's extraction, and the round then routed every scan enable net again, as the cure for DRT-1231 on the earlier layout required, so the new wires were never repaired. The clock misses are CSR register clock pins on gated-clock leaf nets. The clock repair moved the latency of some port registers, and their spread from the mean grew from 40.6 to 50.1 ps at SS, inside the limit but past the 40 ps aimed at.

The project's checks on eco.odb (make checks check-floorplan, build/checks_eco):

==================  =========================================================================================
check               result
==================  =========================================================================================
four-state          pass, 1,682 samples
SLVT share          pass, 4.04%
utilization         44.07% reported (placed database), no ceiling for the base revision
scan shift          pass, 16 chains, 3,095 bits compared, after the fix below
clock slew          fail: the clock pin of u_payload_buffer.g_bank[1].g_half[1].u_sram.u_macro at 86.9 ps (TT), the only pin over 64 ps at TT and FF (74 at TT before the ECO); 27 readings over at SS, worst 90.9 ps at that pin, then the path-select banks' clock-gate outputs at up to 78.2 ps
floorplan           pass
==================  =========================================================================================

The scan shift simulation first failed to compile: the clock-tree stage of 837261d gives 20 clock gates the stronger ICGx5, and the bench's own clock-gate model covered only ICGx2. tests/cases/clock_gates.sv now models every ICG size of the L and SL libraries.

The macro pin's net is driven by clock_repeater_4, which the round put halfway between the clock gate and the macro's clock pin. Halfway lies inside the macro (197.9 to 231.1 um by 43.2 to 90.0 um), and the legalizer moved the repeater 18 um to the macro's east side next to its driver, so it drives 50 um of wire to the pin.

Second round
------------

The second round (make eco-hold, scripts after 9e2c143) was changed in four ways after reading the first round's results. Each change leaves the first round's steps as they ran, so the first round's stamp in the build cache was rewritten to the new script by hand instead of running the round again.

- It keeps the wires of scan enable nets, so that its slew repair holds.
- It repairs the clock too, on its own extraction.
- It runs the slew repair as well as the setup repair.
- A repeater whose halfway point falls inside a macro goes 1 um beyond the macro's halo at the nearest edge, and a macro load is placed at its pin rather than at the macro's centre.

On the first round's extraction the round gave 12 clock nets over 56 ps 8 repeaters and 3 driver copies, among them clock_hold_repeater_7 for the macro's clock pin, 48.2 um from its driver. It buffered 19 data nets (11 buffers), raised setup to +11.7 ps and hold from -15.3 to +6.0 ps with 153 hold buffers, and took the wires off 1,989 nets, 1,629 of them for grazed pins. Those are the session's figures before routing. Neither clock rule applies to a clock gate that drives one near macro pin, so the path-select banks' gates (up to 78.2 ps at their outputs at SS by the project's check) stay as they are. The session that started it ended in the router's fourth pass. The round was run again from the same scripts (those of 9b94827) in the next session and took 3 hours 16 minutes in all. Its router gave the same first passes and routed clean in seven, with no DRT-1231:

=====  ==========  =======  =========
pass   violations  minutes  peak (GB)
=====  ==========  =======  =========
0      9,400       43.3     41.7
1      1,372       49.7     43.4
2      1,171       21.1     43.9
3      132         19.3     43.9
4      7           9.6      43.9
5      7           15.9     43.9
6      0           29.7     43.9
=====  ==========  =======  =========

Its own extraction then read setup +12.7 ps and hold -6.8 ps, 9 clock load pins over 64 ps at SS (worst 101.0 ps), and scan enable inputs up to 418 ps. The GDS check passed (819,420 instances of 111 masters).

Third round
-----------

The misses that the project's clock-slew check found at SS were, apart from the repeater fixed by the second round, the outputs of the clock gates that each drive one macro clock pin (path-select banks, QP-context halves, two payload halves), at 69 to 78 ps. OpenSTA reads such an output slower than the macro pin that it drives (path bank 3's read gate in SLVT: 67.9 ps at the gate, 53.2 ps at the pin). Neither clock rule of the earlier rounds touches a gate with one near load, and a larger gate has another footprint and needs the router. An SLVT cell has the footprint and pin shapes of its LVT twin, so the third round (make eco-vt, flow/eco_vt.tcl) sets the driver of every clock net with a pin over 62 ps at SS to SLVT and keeps every wire. On the second round's layout and extraction it changed 21 cells in 1.5 minutes: the 18 macro clock gates, which went from 68.8 to 78.2 ps down to 59.6 to 67.9 ps, and the drivers of the three nets that feed the second round's driver copies (worst 101.0 ps down to 97.9 ps, see below). Clock nets over 64 ps at SS fell from 21 to 5, and setup from +12.7 to +3.2 ps, because the macros' clocks now arrive earlier. The GDS check passed (113 masters).

Sign-off of the second and third rounds
---------------------------------------

``signoff run signoff/rqpg.toml -D layout=eco_vt --record`` (build/signoff/rqpg-eco_vt, 27 minutes at -j 8) and the same run on eco_hold (build/signoff/rqpg-eco_hold, at -j 4 beside it) ended SIGNOFF FAIL with 25 checks passing. The failure is the clocks check's demand to remove the pending row for register clock slew, under which nothing failed any more. Routing, DRC, LVS, IR drop, power and the rest pass as before:

=================================  ===================================  ===================================  ==================================
check                              first round (eco)                    second round (eco_hold)              third round (eco_vt)
=================================  ===================================  ===================================  ==================================
setup at SS                        +2.7 ps                              +12.7 ps                             +3.2 ps
hold                               -13.2 ps at FF (14 endpoints)        -6.8 ps at FF (2), -0.7 ps at TT     -6.8 ps at FF (2), -0.6 ps at TT
register clock pins at TT          3 over 60 ps, worst 61.8 ps          none over, worst 55.1 ps             none over, worst 55.1 ps
slew over 320 ps                   34 at SS, worst 354 ps               30 at SS, worst 397 ps               30 at SS, worst 397 ps
port registers from mean at SS     50.1 ps                              50.5 ps                              50.5 ps
IR drop, VDD                       1.93%                                1.93%                                1.93%
power at TT                        71.63 mW                             71.66 mW                             71.67 mW
cell area                          12,139 um2                           12,162 um2                           12,162 um2
=================================  ===================================  ===================================  ==================================

The second round's clock repair brought every register clock pin under 60 ps at TT. Two hold endpoints remain, both on the scan path from u_csr.g_dest[15].g_ipv6[1].ipv6[22] to the SI pin of ipv6[27]. The second round moved the launching flop onto the driver copy clock_hold_copy_1 and left the capturing flop on the original leaf net, and the timing of that split could not be seen before routing. The slew misses are scan enable inputs. The worst hang on buffers that the second round's slew repair added (wire15178, BUFx16f, 28 loads, 397 ps at SS), which its placement estimate had put under the limit.

The project's checks on eco_vt.odb (build/checks_eco_vt) pass for four-state, SLVT (4.06%), utilization, scan shift (16 chains, 3,095 bits) and floorplan. The clock-slew check fails with 20 readings over 64 ps at SS and 18 at TT and FF. The worst is the input of clock_hold_copy_0 at 97.9 ps at SS (94.2 ps at TT). The second round placed each of its three driver copies at the centre of the loads it took over, 28 um beyond the net that feeds it (clknet_0 of CSR gate g_dest[5].g_gate[4], whose other loads end at x = 140 um), and that net slowed to 98 ps. The other misses are that net's sibling buffers and path bank 3's two clock gates, still at 67.9 and 66.1 ps at SS in SLVT.

Fourth round
------------

The fourth round (make eco-fix, flow/eco_fix.tcl) is written for these causes and runs on the third round's layout:

- A driver copy whose input is over 60 ps at SS moves beside the cell that it copies (same master on the same input net), so only its own output net reaches its loads. On eco_vt the three copies move 30 to 32 um.
- A clock gate whose output is still over 64 ps takes ICGx8DC in SLVT (path bank 3's two gates). A first trial that gave every gate over 60 ps the larger gate (16 of them) read setup -7.2 ps after hold repair, so gates under the limit keep their size.
- A net with a load within 10% of its 320 ps slew limit is split by place into groups of at most 16 loads within 25 um, each behind a BUFx16f at its centre. On eco_vt that is 15 nets (126 scan enable inputs and 4 buffer inputs of the scan enable trees) and 55 buffers.
- Setup and hold are repaired after those changes (+21.4 and +6.0 ps in the session, where new wires are not yet seen), and the changed nets and the grazed-pin nets are routed again.

Its steps through the incremental global route were run on eco_vt.odb in trial sessions: 68 new, moved or resized cells and 1,697 nets to route again, 1,599 of them for grazed pins. To judge new nets before the router runs, the round then estimates parasitics from the global route and lists data pins over 246 ps (the limit divided by 1.3). That factor comes from a calibration on eco_vt: over 1,995 scan enable pins above 150 ps, the second round's own extraction read 1.08 times the global-route estimate at the median and 1.52 times at most. The trial listed no pin. The nets that feed the new group buffers reach up to 236 ps on that estimate, and the three moved copies' input nets 47 to 51 ps.

``make eco-fix`` (scripts of 4fb02b3) was first started at the end of a session and stopped with it in the router's second pass. Run again from the same inputs, it repeated the trial's changes and the first pass's 8,721 violations exactly, and routed clean in six passes (8,721, 1,200, 1,012, 31, 2 and 0 violations) with no DRT-1231. The router took 2 h 22 min and the whole round 2 h 33 min, with a 44.0 GB peak. The round's own extraction then read:

.. code-block:: text

   worst slack max 17.8
   worst slack min 6.1
   clock nets over 64 ps at the slow corner: 0, worst 63.2 ps

The GDS check passed (818,845 instances of 115 masters).

Sign-off of the fourth round
----------------------------

``signoff run signoff/rqpg.toml -D layout=eco_fix --record`` (build/signoff/rqpg-eco_fix, 29 minutes at -j 8) passed every check that has something to judge and ended SIGNOFF FAIL only because the pending rows for hold and for electrical had nothing left under them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 494 s
           fail pending/*: nothing fails under the pending row rqpg:electrical:*: remove the row
   FAIL  slack        42 of 43 items passed, 495 s
           fail pending/hold/*: nothing fails under the pending row rqpg:slack:hold/*: remove the row

Those two rows and the project's clock-slew row were removed, and the same run was made again (build/signoff/rqpg-eco_fix-pass, at -j 14), which gave:

.. code-block:: text

   SIGNOFF PASS rqpg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 28 minutes, and its figures equal the first run's but for the RTL simulation's run time:

=================================  ===================================  ===================================
check                              third round (eco_vt)                 fourth round (eco_fix)
=================================  ===================================  ===================================
setup at SS                        +3.2 ps                              +17.8 ps (func), +838 ps (shift)
hold                               -6.8 ps at FF (2), -0.6 ps at TT     +6.1 ps at FF, +13.2 ps at TT, +17.8 ps at SS
register clock pins at TT          none over 60 ps, worst 55.1 ps       none over 60 ps, worst 55.1 ps
slew over 320 ps                   30 at SS, worst 397 ps               none, worst 287.8 ps at SS
capacitance                        none over                            none over, worst 17.9 of 23.0 fF
port registers from mean at SS     50.5 ps                              50.4 ps (37.3 ps at TT, 30.8 ps at FF)
IR drop, VDD / VSS                 1.93% / 0.64%                        1.93% / 0.64%
power at TT                        71.67 mW                             71.67 mW
cell area                          12,162 um2                           12,181 um2
routing, DRC, LVS                  clean                                clean
=================================  ===================================  ===================================

The worst setup path is now a CSR read (u_csr.access_entry[0] to core_rdata[18]) and the worst hold path a payload input (pay_tdata[451] into the input skid buffer at FF), both unrelated to the round's changes. The CSR scan path that missed hold before passes now. The copy that clocks its launching flop stands beside the buffer that it copies, and the round's hold repair found 7 endpoints and added 7 buffers; which of the two closed the path was not traced.

The project's checks on eco_fix.odb (build/checks_eco_fix) all pass: four-state, SLVT (4.06%), utilization (44.07% on the R11 basis), scan shift (16 chains, 3,095 bits), floorplan, and the clock-slew check, with no pin of the tree over 64 ps at any corner or mode:

.. code-block:: text

   corner   mode      pins  over  worst pin
   slow     func     45466     0  63.2 ps rise at {u_path_select.g_bank[2].u_bank.u_read_gate.u_icg/GCLK,} limit 64
   typical  func     45466     0  59.6 ps rise at clock_hold_copy_1/A, limit 64
   fast     func     45466     0  59.6 ps rise at clock_hold_copy_1/A, limit 64

The hand-off views were written from eco_fix.odb (`make views-files`), each Liberty read back against the LEF (PASS).

The port registers keep the 50.4 ps of the earlier rounds. The earliest are the segmenter's copies of the MTU code and path enables (512 flops, mean arrival 418 ps at SS against 460 ps for the block), which sit in the east column next to the clock root. That is inside the 55.6 ps limit and misses the 40 ps aim. A delay at the common branch of those registers would need another routed round and was not made.


Run times
---------

The first pass of an ECO round takes about as long as the first pass of the full route (50 minutes against 41 to 50), because the router visits every tile, and it peaks at the same 41 to 43 GB. A round is therefore about two hours without a restart, and the two rounds are about as long as the detailed route itself. In the full route and in the ECO round alike, the memory grows from 4 to 7 GB at the start of the first pass to 36 to 41 GB at its end as the router visits the tiles, whether or not a tile has nets to route, and stays there. In the third run the router's first pass held 7 GB at its start, 20 GB after 10% of the tiles, 31 GB after 20% and 38 GB after 30%, and then stayed between 38 and 41 GB to the end of the pass. The growth thus stops after about the first quarter of the tiles.

The router's log and its public source (OpenROAD's detailed router, its optimization pass and strategy table) account for that curve. In an optimization pass the router sorts its tiles into four checkerboard batches by the parity of their column and row, routes every tile of a batch in parallel, and merges the batch's results into the design only when the whole batch is done. The violation count in the log moves only at those merges: the final revision's stopped route read 0 violations in its first pass at 10% and 20% of the tiles, 9,651 at 30%, 19,296 at 60%, 24,718 at 80% and 37,599 at its end, so the count changes only just after a quarter, a half and three quarters of the tiles and at the end. Every tile of a batch is therefore held until its batch ends, about 750 of the 3,000 tiles of this die at once, whatever the thread count, and the memory climbs over the first batch and is reused by the later ones. On a database that already has wires, the router's main loop runs its first three passes in its incremental rip-up mode, in which a tile keeps the wires of every net that has them, and the ECO rounds' first passes end with far fewer violations than the full route's (8,721 and 9,400 against 37,537). The tile is still built, checked and held until its batch ends, which is why an ECO round's first pass takes about as long as the full route's. How the time of a pass divides between building, checking and routing a tile was not measured. How the peak divides between the tiles' own data and memory that the allocator keeps was not measured. The router has no setting for the batch size, so the flow cannot lower the peak, and two detailed routes cannot run side by side on this 47 GB machine.

Not run
-------

The project's checks were not run on eco_hold.odb. A clean checkout's `make signoff` has not been run: its base revision alone is a detailed route and three routed ECO rounds, about 11 hours at 8 threads, and the router's 44 GB allows one at a time.
