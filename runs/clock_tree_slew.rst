Clock tree to a clock-path slew limit
====================================

The routed layout of the second ECO stage (commit 6ffb5f1) missed sign-off's clock slew of 60 ps at TT on 54 CSR register clock pins (93.5 ps), and 12 inputs of delay buffers on one header-builder clock net reached 327 ps against the data limit of 320 ps at SS. Its global route also left 1,643 hold misses (-93.2 ps) to the ECO stages. All three came from the clock-tree stage.

Causes
------

The tree builder sizes its nets against the Liberty limit of 320 ps and never saw sign-off's 60 ps, because neither SDC limited the slew on clock paths. It clustered the CSR's 32-register groups by the sink buffer's load capacitance, 16 registers over a region 47 um wide, so the leaf nets of the CSR trees reached 77 um before routing (CTS log, ``Sinks will be clustered based on buffer max cap``).

Placement put the CSR's 120 clock gates side by side beside the decode that drives their enables (x 137 to 167 um, y 103 to 107 um), while the registers of each gate spread 85 to 139 um along the header lanes that read them. Each gate was on average 32 um from the centre of its registers, and the densest 10 um square held 43 CSR clock buffers.

The latency balancing put one BUFx4 in front of every early branch and hung them all on the parent net, so clknet_3_7_0_u_header_builder.g_entry[3].entry_clk drove 18 delay buffers over about 100 um.

Fix
---

Both modes' SDC now set ``set_max_transition -clock_path 64`` (the derivation from the measured SS to TT ratio is in the specification, Clock tree). The clock-tree stage (flow/cts.tcl, commit 837261d):

* moves every CSR clock gate to the centre of its registers before the tree is built;
* repairs every clock net with a load over 80% of the limit (51.2 ps) at the slow corner on placement parasitics, first with a stronger driver and then with one BUFx8 for each group of loads within 20 um of each other;
* gives the early branches of one net that stand within 20 um of each other one shared delay buffer at their centre, and repairs the slew once more after balancing.

The routing stage now repairs hold at global route with no limit on the number of misses, with a setup margin of 10 ps, and both stages ask the macros' clock pins for 28 ps of hold uncertainty instead of 8 ps, because their views are typical only. Placement runs at a target density of 0.45, as in :doc:`placement_density`.

::

    CSR clock gates moved to their registers: 120
    clock slew repair at 51.2 ps: 148 drivers resized, 5 load groups buffered
    clock slew repair at 51.2 ps: 24 drivers resized, 173 load groups buffered
    clock slew repair at 51.2 ps: 2 drivers resized, 11 load groups buffered
    clock slew repair at 51.2 ps: 0 drivers resized, 5 load groups buffered
    balance round 1: sinks 15023, 349.5 to 504.6 ps, target 490.0 ps, 100 delay buffers
    ...
    balance round 6: sinks 15023, 408.0 to 504.4 ps, target 486.6 ps, 1 delay buffers
    clock slew repair at 51.2 ps: 0 drivers resized, 0 load groups buffered
    hold misses at global route: 173
    [INFO RSZ-0032] Inserted 460 hold buffers.
    hold misses after repair: 0

Trials
------

Each trial ran the clock-tree stage and, where the row says so, the routing stage's global route on a placed database, with 6 threads in a folder of its own. Latencies are at SS with placement parasitics, and the port offset is the largest distance of a port register from the mean of all registers, as scripts/report_clock.tcl gives it.

===================================  ============  ============  ============  ============  ============
figure                               before        A             B             C             C at 0.45
===================================  ============  ============  ============  ============  ============
placement density                    0.60          0.60          0.60          0.60          0.45
tree builder's sink clustering       by load       by load       12 sinks,     by load       by load
                                                                 25 um
slew repair and shared delays        no            yes           yes           yes           yes
CSR gates at their registers         no            no            no            yes           yes
latency at SS (ps)                   364 to 461    412 to 492    358 to 464    412 to 492    408 to 504
skew at SS (ps)                      96.9          80.0          105.6         80.0          96.5
port register offset, SS / FF (ps)   16.4 / 16.8   21.6 / 14.5   47.4 / 34.9   21.6 / 14.5   19.3 / 16.5
hold buffers at the tree             2,393         395           986           469           1,766
setup / hold after the tree (ps)     +3.0 / +4.2   +2.9 / +3.5   +8.3 / +4.7   +2.9 / +3.5   +0.1 / +4.4
hold misses at global route          1,643         2,018         \-            \-            173
setup / hold after global route      +0.9 / -93.2  stopped       GRT-0116      stopped       -2.2 / +4.7
===================================  ============  ============  ============  ============  ============

The column before is the clock-tree stage of commit 892c129 and the global route of :doc:`route_third`. Smaller sink clusters (B) spread the registers' latencies and put the port registers 47.4 ps off their mean at SS, and the incremental global route after slew repair stopped with congestion (GRT-0116), so the builder's own clustering was kept. Trials A and C were stopped during their global-route step, once the spread placement had given its figures. The last column is the trial on the database that the build then placed, and the build (8 threads) gave the same figures at every step shown.

With the gates at their registers, the CSR's 564 tree buffers no longer pile up above the staging row. The densest 10 um square holds 36 of them, and the next ones lie at five places between x = 30 and 150 um. Every clock net is within 51.2 ps at the slow corner on placement parasitics after the stage.

Not checked here
----------------

These are estimates before detailed routing. The routed slew at every tree pin at each corner and mode is measured by scripts/check_clock_slew.tcl on the final layout, and sign-off's clocks check gives the routed port offset. The hold buffers at the clock tree rose from 469 at density 0.60 to 1,766 at 0.45, and the reason was not traced.
