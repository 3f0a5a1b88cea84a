Detailed route of the tree built to the slew limit
==================================================

``make route THREADS=8`` at commit 837261d rebuilt the layout from the floorplan with the scripts of :doc:`clock_tree_slew` (placement at density 0.45, the new clock tree, hold repaired at global route) and routed it in detail with the routing stage's settings unchanged. It ran alone with 8 threads, beside short runs of 2 to 4 threads.

Router
------

==========  =====================  =====================  =====================  =====================
pass        third run, violations  third run, minutes     this run, violations   this run, minutes
==========  =====================  =====================  =====================  =====================
0           43,487                 38.8                   37,537                 41.0
1           9,628                  55.2                   7,483                  59.6
2           7,674                  46.7                   5,355                  47.2
3           787                    31.6                   337                    31.8
4           271                    15.2                   47                     9.4
5           198                    9.3                    3                      8.2
6           132                    9.9                    3                      0.4
==========  =====================  =====================  =====================  =====================

Detailed routing took 3 hours 18 minutes (24.2 CPU hours) with a peak of 39.6 GB, against 3 hours 27 minutes and 36.7 GB in :doc:`route_third`, and the stage 3 hours 24 minutes. The first pass still leaves most of its violations on M2 to M4 (7,077 end-of-line keep-out and 3,456 recheck markers on M2, 3,488 spacing markers on M3, 3,267 keep-out markers on M4), where the cell pins are reached, and passes 1 and 2 take most of the time. The peak comes in pass 1. The spread placement and the smaller number of hold buffers (2,226 at the tree and global route, against 2,393 and the ECO stage's 2,083) shortened the tail: the router reached 3 violations in its fifth pass, where the third run still had 198.

The three violations left are metal spacing against the supply rails, one on M4 beside clknet_0_u_csr.g_dest[14].g_gate[3].u_gate.gated_clk at (72.80, 116.86) um and two on M3 at (175.31, 35.62) and (53.81, 99.34) um. The stage then placed 737,563 fillers, found no antenna violation and wrote final.odb, final.def, final.v and its own extraction. The GDS (821,456 instances of 109 masters) passed the project's stream check.

Timing and clock slew
---------------------

The routing stage's own extraction (one set of rules read for each corner) gives:

::

    tns max 0.0
    worst slack max 4.4
    worst slack min -16.0

Sign-off read -45.2 ps setup and -58.9 ps hold on the third run's layout before its two ECO stages. The figures here are the routing stage's own and are not sign-off's.

scripts/check_clock_slew.tcl (``make check-clock-slew`` with the stage's extraction as CLOCK_SLEW_SPEF) read the slew at every pin of the tree, rise and fall, against the constraint's 64 ps:

::

    corner   mode      pins  over  worst pin
    slow     func     45230   106  148.5 ps rise at clock_split10028/A, limit 64
    slow     shift    45230   106  148.5 ps rise at clock_split10028/A, limit 64
    typical  func     45230    74  146.1 ps rise at clock_split10028/A, limit 64
    typical  shift    45230    74  146.1 ps rise at clock_split10028/A, limit 64
    fast     func     45230    75  145.6 ps rise at clock_split10028/A, limit 64
    fast     shift    45230    75  145.6 ps rise at clock_split10028/A, limit 64
    check_clock_slew: FAIL 6 corner and mode pairs over the limit or not measured, logs in build/checks_final/clock_slew

Most pins over the limit are inputs of tree buffers on long upper-level nets, not register clock pins: clkbuf_0_clk_core/A on the net from the clk_core port (82.7 ps at TT), which the repair leaves out because a port drives it, leaf buffers of the register tree and of the header builder's entry gates (up to 92.7 ps at TT), the macro clock pin of one staging SRAM (76.9 ps) and two register clock pins (67.8 and 67.0 ps). The worst pin, clock_split10028/A at 146.1 ps at TT, is the input of a buffer that the slew repair put in front of a group of loads. The repair shortens the nets below such buffers, but the net above them still spans the old loads, and at placement its estimate stayed under 51.2 ps. The placement estimate therefore does not bound the routed slew of the tree's upper nets.

Sign-off's partial run
----------------------

``signoff run signoff/rqpg.toml --only parasitics,slack,clocks -D layout=final --out build/signoff/s10_final`` then judged this layout with its own extraction, in both modes at SS, TT and FF:

::

    PASS  parasitics   3 of 3 items passed, 332 s
    OPEN  slack        36 of 42 items passed, 333 s
            fail hold/func/SS: -0.022466 ns (at least 0), scan_in[2] to u_wqe_intake.g_entry[2].word[89]$_DFF_P_/SI; 1 of 32543 endpoints miss
            fail hold/func/FF: -0.014321 ns (at least 0), scan_in[2] to u_wqe_intake.g_entry[2].word[89]$_DFF_P_/SI; 90 of 32543 endpoints miss, by 0.4062 ns in all
    OPEN  clocks       14 of 16 items passed, 933 s
            fail slew/func/TT: 67.832 ps (at most 60), u_packet_out.skid_data[271]$_DFF_P_/CLK; 2 of 15093 pins over

==========================================  ======================  ======================
figure (sign-off)                           6ffb5f1, after two ECO  837261d, before any ECO
==========================================  ======================  ======================
setup at SS                                 +3.8 ps                 +4.4 ps
hold, worst                                 -12.7 ps, 2 endpoints   -22.5 ps at SS, 1; -14.3 ps at FF, 90
register clock pins over 60 ps at TT        54 (93.5 ps)            2 (67.8 ps)
port registers from their mean at SS        55.4 ps                 40.6 ps
==========================================  ======================  ======================

The same hold miss at SS and TT comes from the scan input port (scan_in[2], which the sign-off configuration times in func mode with a zero minimum input delay) into a scan flop of the WQE intake. Sign-off's clock check counts register and macro clock pins (15,093), where the project's check also reads every buffer and gate pin of the tree (45,230).

Not done
--------

The full sign-off has not judged this layout, and no ECO stage has run on it: make eco and make eco-timing were written for the layout of 6ffb5f1 and would need their lists of nets and cells written again. The hold miss of -16.0 ps and the three spacing violations are left for an ECO stage on this database, and the clock slew misses above for the clock-tree stage (the port net, and a tree above the split buffers instead of one net) and for the ECO stage on extracted parasitics.
