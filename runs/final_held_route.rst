Final revision: clock repair before routing and ECO rounds with held wires
==========================================================================

The fourth ECO round of the final revision (:doc:`final_feedback`, Fourth ECO round) missed hold by 8.5 ps at one endpoint and the clock-path slew limit by 1.5 ps, both on the packet assembler's merge_clk root net. Every routed round had changed clock nets, because the tree stage repairs slew on placement estimates and the routed clock nets came out slower, and the detailed router then routed those nets again together with their neighbours. The root net had 13.6 fF of wire after the first route, 18.5 fF after the fourth round, and the fourth round's hold repair had counted on 15.9 fF. The same cause can act on any clock net that a round routes again, so the fix is in the flow of the final revision rather than at the endpoint:

* The global-route stage repairs clock slew on its own wires, before any data repair (flow/route_clock.tcl), so that hold is repaired on the clocks that the detailed route builds.
* The global-route stage repairs hold to 10 ps instead of 5 ps (ROUTE_HOLD_MARGIN).
* M2 and M3 get more headroom in the global route (ROUTE_LAYER_ADJUSTMENT).
* The ECO rounds after the detailed route change no clock net, and route only the nets that they change, with every other wire held as it is (flow/eco_keep.tcl and flow/eco_keep_route.tcl, stage eco-keep).

The base revision's stages are unchanged, since the three settings are off unless eco/final.mk sets them.

Layer adjustment trial
----------------------

A plain global route of the final revision's placed database (``make final-place`` of this commit, 3 threads, scratch folder, no tree) with the stage's adjustments and with more taken from M2 and M3:

=================  ==============================  ==============================
layer              0.30 on M2 and M3, 0.25 above    0.50 on M2, 0.45 on M3, 0.30 above
=================  ==============================  ==============================
M2 demand          334,956 (37.7%)                 270,747 (42.5%)
M3 demand          458,232 (39.2%)                 401,949 (46.5%)
M4 demand          311,279 (27.8%)                 360,195 (32.1%)
M5 to M7 demand    252,991                         337,404
wire length        951,159 um                      961,075 um
overflow           0                               0
=================  ==============================  ==============================

M4 stays at 0.10 in both, because the staging macros' M4 pins overflow their channel mouths at 0.25. The detailed route's first pass has left most of its violations on M2 and M3 in every earlier route, so the second setting is taken. Its effect on the detailed route has not been measured.

Clock slew at global route
--------------------------

The tree of this build is the one of :doc:`final_feedback` (setup -6.3 ps, hold +4.3 ps after the tree, placement parasitics), which the tree stage reproduced exactly. On the global route's wires 67 clock nets read over 51.2 ps (80% of the 64 ps limit) at the slow corner, up to 81.5 ps on a register leaf net of clk_core:

::

    clock slew round 1: 67 clock nets over 51.2 ps on global-route parasitics
    clock slew: clock_route_repeater_7 drives 1 load(s) of clknet_5_12__leaf_clk_core_regs (81.5 ps) from 64.9 um away
    clock slew round 2: 7 clock nets over 51.2 ps on global-route parasitics
    clock slew round 3: 0 clock nets over 51.2 ps on global-route parasitics
    clock slew: 64 repeaters, 14 driver copies and 20 stronger gates; 0 clock nets left over 51.2 ps, 0 over the 64.0 ps limit

The 20 stronger gates are the macro clock gates (path banks, QP context and staging macros, 52.6 to 60.3 ps), which drive one macro pin each and which the fourth ECO round had set to ICGx8DC in SLVT after routing. The first run of the stage placed the new cells outside the global router's incremental session and stopped in the legalizer inside grt::GlobalRouter::addDirtyNet (signal 11); the edits are now made inside the session. The second stopped at repair_design with EST-0104 after the last global-route estimate, and the stage now makes a placement estimate before the global-route one at the end of the clock repair.

With both changes, ``make final-route-global`` (8 threads, 2,524 s) completed the stage. The data repair and hold repair that follow on the global route's wires compare as follows with the same stage of :doc:`final_feedback`:

==========================================  ====================  ====================
figure                                      cb8b23e               this commit
==========================================  ====================  ====================
clock nets over 51.2 ps before repair       not read              67 (worst 81.5 ps)
clock cells added or resized                none                  64, 14 and 20
setup at the start of setup repair          \-                    -23.7 ps
hold misses before hold repair              not read              183 (1,120 under 10 ps)
hold buffers                                279                   846
setup / hold after the stage (ps)           +0.2 / +4.9           -6.2 / +5.3
setup TNS after the stage (ps)              0                     -67.2
overflow                                    0                     0
==========================================  ====================  ====================

Setup repair reached +0.8 ps on the estimate, and the 846 hold buffers to the 10 ps margin took it to -6.2 ps once routed globally, within the 5% of the period at which the routing stage starts the detailed route. Hold came out at +5.3 ps, under the 10 ps asked, because repair keeps 10 ps of setup slack and stops where it would take more. The setup paths were not read. The stage's equivalence gate passed on the database (6 of 6 items, with scan_en at 0), and sign-off's frozen, placement, macros and size checks pass on it against the base revision's placed database (``signoff run signoff/rqpg_final.toml --only frozen,placement,macros,size -D layout=route_global -D base_layout=placed``, build/signoff/final-grt): 76,433 cells after synthesis and 13,645 um2 of cells, tree and hold buffers included.

ECO rounds with held wires
--------------------------

The detailed router rips up and routes again the wires of nets near its work, clock trunks included, whatever their wire type. A trial in a scratch folder on a small routed block of the flow scripts' examples (gcd in the kit's platform, 442 nets), with one buffer added on a net of four loads, showed this:

===================================================  ======================================  ==========
how the other nets were kept                         nets whose wires changed                violations
===================================================  ======================================  ==========
wire type FIXED on every other net                   13, clk and clknet_0_clk among them     0
wires held as shapes of one special net              1 (the edited net) and the new net      0
===================================================  ======================================  ==========

In the second way every net that the round does not route again gives its wire shapes, vias and patches to one special net, loses its instance pins and its guides while the router runs, and gets its own wire and pins back afterwards. The router then sees those wires as fixed obstacles and routes nothing else, so no clock net changes and no old wire can stop it with DRT-1231. Making the held nets special instead stopped the router with DRT-0300 on their pins, reading the old access points (-no_pin_access) crashed it in GuideProcessor::coverPins, and taking a port off its net crashed it in TopLayerBTermHandler. The path iterator of the wire codec leaves out patch rectangles (507 of them in that block), so they are read from the wire's opcodes. In the same trial a new net that had no guide came out of the router with no wire, and the stage's check stopped on it; the round's global route now runs inside its repair session, which leaves guides for every net that it changes.

Stage eco-keep runs two rounds by default (ECO_KEEP_ROUNDS). Each round repairs data slew, setup and hold on the extraction before it, legalizes only new and resized cells, and routes only the nets whose pins changed, whose cells moved or changed size, or which the router's last violations name. The round reports clock pins over the limit and leaves them. It has not yet run on this design.

What was not run
----------------

The detailed route, the eco-keep rounds, sign-off and the project's checks have not run on this build. The detailed route of the earlier builds took 4 to 5 hours at 14 threads. The final revision is still not signed off. Its last finished layout is that of the fourth ECO round (scripts of 8e758f1), with SIGNOFF FAIL on hold at one endpoint (:doc:`final_feedback`). The scripts of the four rounds (flow/eco.tcl, flow/eco_vt.tcl, flow/eco_fix.tcl) stay in the tree and build the base revision's layout, and the final revision's fourth-round layout is built by ``make`` at commit 5856083.
