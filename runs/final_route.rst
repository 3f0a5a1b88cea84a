Final revision: detailed route
==============================

Rebuilt tree: detailed route
----------------------------

``make final-route`` at commit 004c99e routed the final revision in detail with the base revision's routing stage (flow/route.tcl, unchanged), 8 threads, from the clock tree and global route rebuilt with the fixed scan re-stitch and the macro clock pins' setup uncertainty (commit c1d7d79, :doc:`final_equivalence`), on which sign-off's equiv check passes. The stage started at 21:58 and ran alone on the machine beside a final bench run of 2 threads.

==========  ==========================  ==========================  ==========================  ==========================
pass        first tree (2ea2070)        first tree, minutes         rebuilt tree (004c99e)      rebuilt tree, minutes
==========  ==========================  ==========================  ==========================  ==========================
0           37,599                      47.1                        37,093                      48.3
1           6,964                       72.2                        7,266                       80.5
2           4,990                       56.2                        5,304                       56.4
3           300                         34.1                        312                         39.9
4           50                          10.9                        26                          8.5
5           14                          8.9                         9                           8.4
6           3                           7.2                         4                           4.6
==========  ==========================  ==========================  ==========================  ==========================

The router took 4 hours 7 minutes (30.3 CPU hours) with a peak of 42.5 GB, in pass 1, and the stage 4 hours 15 minutes (15,285 s). Passes 5 and 6 are the router's guide-tiles passes. Four violations are left, against the supply rails:

::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_csr.g_dest\[6\].g_gate\[1\].u_gate.gated_clk
        bbox = (64.5790, 128.2590) - (64.6070, 128.2860) on Layer M2
    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_csr.g_dest\[6\].g_gate\[1\].u_gate.gated_clk
        bbox = (64.5840, 128.2590) - (64.6650, 128.2860) on Layer M2
    violation type: Metal Spacing
        srcs: net:_041241_ net:VSS
        bbox = (59.2050, 103.6630) - (59.2200, 103.6970) on Layer M3
    violation type: Short
        srcs: net:net9916 net:VDD
        bbox = (32.3070, 143.3530) - (32.3100, 143.3870) on Layer M3

The short is an overlap of 3 by 34 nm between an M3 wire and a rail. The first ECO round routes the three nets again. The stage found no antenna violation and wrote final.odb, final.def, final.v and its own extraction. The GDS (787,033 instances of 127 masters) passed the project's stream check.

On the stage's own extraction, setup is +3.9 ps at SS with no violating endpoint and hold -28.9 ps at FF. ``signoff run signoff/rqpg_final.toml --only parasitics -D layout=final`` (build/final/rqpg/signoff_final) then extracted the layout for the first ECO round, which read on it:

::

    tns max 0.0
    worst slack max 3.9
    worst slack min -17.1
    clock pins over 64 ps at the slow corner: 30, worst 110.4 ps

and data pins over the 320 ps slew limit at SS up to 359.9 ps (_116946_/B). The first tree's route had setup -22.0 ps (total -246.6 ps) on the same extraction. The difference is the macro clock pins' setup uncertainty, which the tree and global-route stages now give, so that their hold buffers no longer sit on the macro inputs' setup paths.

First ECO round of the rebuilt layout
-------------------------------------

``make final-views`` started at 02:12 from the routed layout, with the scripts of commit 02da4d9: the round leaves the scan enable nets' wires (ECO_SCAN_ENABLE_REROUTE=0) and routes at 14 threads (THREADS_eco), and writes the nets it routes again and the router's report after each pass. Before routing it placed 33 clock repeaters and one driver copy on 20 clock nets over 56 ps, repaired 34 data-slew violations with 39 buffers on 30 nets and 6 resized cells, and repaired hold at 241 endpoints with 222 buffers, 301 new or resized cells in all, for setup +3.9 ps and hold +6.0 ps. It routes 2,503 nets again: 1,920 for grazed pins, the 3 of the route's last violations, the nets of the two cells of flow/eco_reroute.txt, and no scan enable net (610 in the first tree's round, of 3,152). At 14 threads the router's first pass had reached 90% in 53 minutes with 10,302 violations (the first tree's round had 16,532 at 90% after 53 minutes at 8 threads, so the extra threads did not shorten the pass), when it stopped with DRT-1231 on the SE pin of u_path_select.sent_next_2[5][11], a scan flop on a scan enable net that the round now leaves and whose pin the grazed-pin test did not flag. The stage took the wires off that cell's nets and restarted the router in the same session, from the 10,302 violations. Such a restart costs about a fresh round, so the round is not expected to end within the machine's run window, and it had not ended when this record was written. The stop shows that the first round's rerouting of every scan enable net also kept DRT-1231 away from their pins, beyond the grazed pins; the cell belongs in flow/eco_reroute.txt for the next run, or the scan enable nets go back to being routed again (signoff/pending, eco_route). The machine's runs ended during the restart's first pass, and no eco.odb was written.

The stopping pin, read on final.odb (a script in a scratch folder, not committed): the cell sits at (239.166, 103.680) um in R0; its SE pin is an M2 bar from x 239.377 to 240.416 um with its preferred access point at x 240.381 um, and the scan enable net's old wire meets the bar at x 239.400 to 239.409 um, at its other end. The gcell lines at x 239.400 and 239.970 um cross the bar (gcells of 570 nm), so a tile edge at 239.970 um leaves the wire's end and the preferred access point in different tiles. The grazed-pin test looks only for a sliver of at most 18 nm beyond the line nearest an edge of the pin and did not flag it. The same reading over the whole layout, with every gcell line between a wire point inside a pin and the pin's preferred access point counted:

- 28,732 nets have such a pin (47,294 pins), against 1,936 nets that the grazed-pin test flags;
- all 612 scan enable nets have one (28,917 SE pins);
- 1,777 nets at SI pins and 1,301 at D pins.

The reading uses the preferred access point only, since the other access points of a pin are not reachable from the database's Tcl or Python interface; it therefore over-counts, and it was not compared with the pins that stopped the router. Routing all 28,732 nets again would approach a full route, so the rule was not widened. The first round routes every scan enable net again instead (ECO_SCAN_ENABLE_REROUTE=1 in eco/final.mk, commit d9aa25b), as the first tree's round did, which ended without DRT-1231; ``make final-eco`` runs that round alone.

First ECO round with the scan enable nets routed again
------------------------------------------------------

``make final-eco`` at commit d9aa25b, 14 threads, alone on the machine. Before routing the round made the same repairs as the run before it (33 clock repeaters and one driver copy on 20 clock nets, 39 slew buffers on 30 nets and 6 resized cells, 222 hold buffers for 241 endpoints), and it routes 3,101 nets again: 3 of the route's last violations, 610 scan enable nets, 1,910 nets of grazed pins and the nets of the two cells of flow/eco_reroute.txt. The router's passes (counts at the end of each pass):

==========  ==========  ========
pass        violations  minutes
==========  ==========  ========
0           23,859      62.3
1           4,649       65.5
2           3,941       42.2
3           163         35.2
4           9           7.9
5           9           2.8
6           0           14.5
==========  ==========  ========

Pass 5 is the router's guides-tiles pass and pass 6 its stubborn-tiles pass. There was no DRT-1231. The router took 3 hours 50 minutes (28.9 CPU hours) with a peak of 45.3 GB, and the stage 4 hours 0 minutes (14,413 s). The antenna check found no net or pin violation, and the GDS (786,120 instances of 127 masters) passed the stream check. ``make final-equiv-gate GATE_LAYOUT=eco`` passed on eco.odb. The round's own extraction gives:

::

    tns max 0.0
    worst slack max 4.1
    worst slack min -1.7
    clock pins over 64 ps at the slow corner: 0, worst 62.8 ps

against -17.6 ps, -6.2 ps and 8 clock pins over 64 ps (worst 73.6 ps) for the first tree's first round. Sign-off's timing checks on it, run beside the second round's first minutes at 4 threads (``signoff run signoff/rqpg_final.toml --only parasitics,slack,clocks,electrical -D layout=eco --out build/signoff/final-eco-timing -j 4``, SIGNOFF FAIL on slack alone, 3 of those 4 checks pass):

======================================  ==========================================================================
item                                    eco.odb of d9aa25b
======================================  ==========================================================================
setup, func, SS                         +4.1 ps, u_recycle.line_valid[0] to u_recycle.g_mark[20].row[4]
setup, func, TT and FF                  +139.2 ps and +200.6 ps
hold, FF, both modes                    -1.7 ps, u_header_builder.config_sum[7] to checksum_sum_3[8]; 3 of 35,857
                                        endpoints miss, by 2.8 ps in all
hold, SS and TT, both modes             +2.1 ps and +7.4 ps
electrical, every corner and mode       no slew or capacitance miss; worst slew 305.5 ps at FF (SE pin of
                                        u_csr.g_dest[13].g_gate[3].u_gate.u_icg), worst load 18.46 fF
clocks                                  16 of 16 pass; register clock pins at most 49.98 ps at TT (16,622 pins)
port registers from their mean, SS      27.0 ps (25.0 ps at TT, 23.3 ps at FF), within 55.6 ps and the 40 ps aim
======================================  ==========================================================================

The checks that this run left out (equiv apart, which the gate ran) were not run on this layout: routing, drc, lvs, antenna, power, ir, gate-level simulation and the rest. The layout's cell area and the project's checks were not read either, because the second round holds the machine's memory.

Second ECO round of the rebuilt layout
--------------------------------------

``make final-views`` at commit 20b2977 started the second round at 08:01 on eco.odb (it goes on to the flavor round, the fourth round and the views). Before routing, on the first round's own extraction, it placed 4 clock repeaters and one driver copy on 6 clock nets over 56 ps and repaired hold and slew, 63 new or resized cells in all, for setup +6.2 ps and hold +6.0 ps. It routes 1,917 nets again, 1,782 of them for grazed pins. Its first pass had 3,339 violations at 30% after 18 minutes, against 7,126 at the same point in the first round, and 7,651 at 90% after 50 minutes. Then the router stopped with DRT-1231 on the SE pin of u_path_select.sent_next_2[5][11] again, the pin that stopped the earlier first round, although the first round had taken that scan enable net's wires off and routed it afresh. On eco.odb the net's wire points near the cell are an M3 segment at x 239.301 um (y 103.725 to 103.788 um), left of the pin's M2 bar (x 239.377 to 240.416 um), whose preferred access point is still at x 240.381 um; the reading took wire points only, not the wire's patches, so how that wire joins the bar was not read. The stop is therefore not only that of an old wire made against access points that the round has since changed. The stage took the wires off that cell's nets and restarted the router at 09:12 (restart 1), which costs another first pass; it had not ended when this record was written, and it is not expected to end within the machine's run window. The cell belongs on a list that the later rounds read (the second and fourth), since flow/eco_reroute.txt is also an input of the first round, whose layout is kept.

Layouts with the re-stitch fault
--------------------------------

The layouts of this record carry a fault of the clock-tree stage's scan re-stitch, which moved four functional loads to another flop (:doc:`final_equivalence`). They are kept as the record of the router's time and memory, and the final revision is built again from the tree stage.

``make final-route`` at commit 2ea2070 routed the final revision in detail with the base revision's routing stage, 8 threads, from the clock tree and global route of :doc:`final_placement`, which were kept. It ran alone on the machine, beside simulation runs of up to 4 threads. An earlier start of the routing stage ended in the router's second pass when every run on the machine was stopped, and the stage was run again.

Router
~~~~~~

==========  ==========================  ==========================  ==========================  ==========================
pass        base (837261d), violations  base (837261d), minutes     final, violations           final, minutes
==========  ==========================  ==========================  ==========================  ==========================
0           37,537                      41.0                        37,599                      47.1
1           7,483                       59.6                        6,964                       72.2
2           5,355                       47.2                        4,990                       56.2
3           337                         31.8                        300                         34.1
4           47                          9.4                         50                          10.9
5           3                           8.2                         14                          8.9
6           3                           0.4                         3                           7.2
==========  ==========================  ==========================  ==========================  ==========================

Detailed routing took 3 hours 57 minutes (28.2 CPU hours) with a peak of 41.7 GB, and the stage 4 hours 3 minutes (14,585 s), against 3 hours 18 minutes and 39.6 GB for the base revision (:doc:`route_fourth`). The final revision has 8% more cells and 420 clock gates against 164, and each of the first three passes took 6 to 13 minutes longer. The peak again came in pass 1.

Three metal-spacing violations against the supply rails remain on M3, the same class as the base revision's three:

::

    violation type: Metal Spacing
        srcs: net:u_csr.g_dest\[10\].g_gate\[3\].u_gate.gated_clk net:VSS
    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_recycle.g_mark\[15\].row_clk
    violation type: Metal Spacing
        srcs: net:dest_ipv6\[18\] net:VSS

The first ECO round routes those three nets again. The stage found no antenna violation, placed 697,164 fillers and wrote final.odb, final.def, final.v and its own extraction. The GDS (787,092 instances of 128 masters) passed the project's stream check. The layout holds 83,566 standard cells of 13,282 um2 (taps and fill out), against 78,253 cells and 12,181 um2 on the base revision's fourth ECO round.

Timing
~~~~~~

The routing stage's own extraction gives setup -22.0 ps at SS (total -246.6 ps) and hold -30.9 ps at FF. ``signoff run signoff/rqpg_final.toml --only parasitics -D layout=final`` (build/final/rqpg/signoff_final, 5 minutes) then extracted the layout for the first ECO round. On that extraction the round read:

::

    tns max -246.6
    worst slack max -22.0
    worst slack min -20.4
    clock pins over 64 ps at the slow corner: 28, worst 108.7 ps

plus 103 data pins over the 320 ps slew limit at SS, worst 373.5 ps at place6838/A.

The setup misses are on the path-select banks' write pins (wmask_in of bank 0, wdata_in of bank 2, ren_in of bank 4) and on the enables of four recycling-mark row gates, 24 endpoints in all. The worst path, from the feedback queue's entry_path register to ren_in of bank 4, holds three hold buffers (HB4xp67) of 113, 77 and 137 ps, 327 ps of its 974 ps. They were put there by the hold repair of the tree and global-route stages, which timed the macro inputs without their 33 ps of setup uncertainty (flow/load.tcl, listed in the README), so the buffers appeared to fit. The second and fourth ECO rounds give that uncertainty back and repair setup, as on the base revision.

First ECO round
~~~~~~~~~~~~~~~

``make final-views`` then started the final revision's ECO rounds with the base revision's scripts. The first round put 38 clock repeaters and one driver copy on 24 clock nets, repaired 33 data-slew violations with 44 buffers on 30 nets and 4 resized cells, and repaired hold at 267 endpoints with 236 buffers, for setup -21.8 ps and hold +6.0 ps before routing. It routes 3,152 nets again, among them 610 scan enable nets and 1,922 nets with a pin grazed by a gcell line (the eco_route workaround), and the two cells of flow/eco_reroute.txt, which the final netlist contains under the same names.

Its first start ended in the router's first pass when every run on the machine was stopped, and ``make final-views`` at commit 250aa77 ran the round again from its start, with the same repairs. The router's passes:

==========  ==========  ========
pass        violations  minutes
==========  ==========  ========
0           23,223      59.2
1           4,465       66.5
2           3,678       38.0
3           109         33.8
4           10          9.5
5           3           2.2
6           3           1.2
7           0           16.4
==========  ==========  ========

Pass 7 is the router's stubborn-tiles pass, which took the last three violations away. The router took 3 hours 47 minutes (28.3 CPU hours, 7.5 threads busy on average) with a peak of 45.8 GB, against 2 hours 41 minutes and 43.4 GB for the base revision's first round, and the stage 3 hours 55 minutes (14,094 s). No antenna violation was found, and the GDS (786,106 instances of 128 masters) passed the stream check. The round's own extraction gives:

::

    tns max -161.7
    worst slack max -17.6
    worst slack min -6.2
    clock pins over 64 ps at the slow corner: 8, worst 73.6 ps

and ten scan enable pins of the packet assembler's previous_beat registers over 320 ps, worst 344.1 ps, the class that the base revision's first round left at 34 pins.

Second ECO round
~~~~~~~~~~~~~~~~

The second round, with the base revision's scripts and 8 threads, repaired four slew and one capacitance violation with four buffers, all 24 setup endpoints by setting seven cells to SLVT and swapping the pins of two, and hold at 61 endpoints with 54 buffers:

::

    tns max 0.0
    worst slack max 6.1
    worst slack min 6.1

It routes 1,925 nets again, 1,779 of them for pins grazed by a gcell line. At the first round's pace its router would have needed about 3.8 hours, which would not have ended within the machine's run window, so the round was stopped in its first minutes and run again at 14 threads (THREADS_eco_hold in eco/final.mk). The first round's threads and layout are kept.

Not run
~~~~~~~

The second round's routing had not ended when this record was written. The later ECO rounds, sign-off, the project's checks and the views of the final revision have not been run, and no sign-off run was made on the first round's layout, whose own extraction already shows the misses that the second round is written for.
