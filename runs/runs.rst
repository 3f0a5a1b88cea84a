Runs
====

One row for each run that reached a stage. Slack is at the slow corner in func mode unless the row says otherwise, hold at the fast corner, both in ps. Overflow is global-route overflow. Area is standard-cell area (scan flops and taps in, fill out) and utilization on the basis of design review R11.

=========================  ========  ==============  ======  ======  =====  ========  =====  =========  =================  =====================
run                        commit    stage reached   WNS     TNS     hold   overflow  DRC    cells um2  utilization        record
=========================  ========  ==============  ======  ======  =====  ========  =====  =========  =================  =====================
synth, NUM_PATHS 8         8cab77c   synthesis       \-      \-      \-     \-        \-     9,789      \-                 :doc:`synthesis_trial`
place, NUM_PATHS 8         8cab77c   placement       +47.8   0       +0.2   0         \-     11,425     43.17%             :doc:`placement`
place, NUM_PATHS 6         a17e284   placement       +118.7  0       +0.2   0         \-     11,148     41.40%             :doc:`placement`
place, 44% outline         fb31d09   placement       +118.3  0       +0.2   \-        \-     11,139     43.95%             :doc:`placement`
clock tree, 8 threads      91797db   clock tree      +4.5    0       +4.0   \-        \-     \-         \-                 :doc:`clock_tree_route_first`
route, 8 threads           91797db   global route    +2.0    0       -36.2  0         \-     \-         \-                 :doc:`clock_tree_route_first`
route, 6 threads           fe9ee70   detailed route  \-      \-      \-     0         35789  \-         \-                 :doc:`clock_tree_route_first`
place, grid snapped        892c129   placement       +128.4  0       -0.1   \-        \-     11,139     43.95%             :doc:`scan_order`
clock tree, restitched     892c129   clock tree      +3.0    0       +4.2   \-        \-     \-         \-                 :doc:`scan_order`
route, adjusted layers     ce4b565   global route    +0.9    0       -93.2  0         \-     \-         \-                 :doc:`route_second`
route, adjusted layers     ce4b565   detailed route  \-      \-      \-     0         98     \-         \-                 :doc:`route_second`
route, seven passes        40c5cdd   detailed route  -45.2   -231.1  -58.9  0         132    11,773     45.79% routed      :doc:`route_third`
place, density 0.45        40c5cdd   placement       +124.0  0       +0.3   0         \-     11,190     44.07%             :doc:`placement_density`
clock tree, density 0.45   40c5cdd   clock tree      +0.7    0       +4.1   \-        \-     \-         \-                 :doc:`placement_density`
route, density 0.45        40c5cdd   global route    -4.3    -4.3    +4.1   0         \-     \-         \-                 :doc:`placement_density`
ECO, first round           ae0007a   detailed route  \-      \-      \-     \-        1719   \-         \-                 :doc:`eco_rounds`
ECO, new-cell padding      b9d6ac4   detailed route  \-      \-      \-     \-        1666   \-         \-                 :doc:`eco_rounds`
ECO, one cell rerouted     06cf88f   detailed route  \-      \-      \-     \-        1666   \-         \-                 :doc:`eco_rounds`
ECO, fifth round           ba5880e   sign-off        -46.9   -464.4  -9.2   \-        0      11,990     \-                 :doc:`eco_rounds`
second ECO stage           6ffb5f1   sign-off        +3.8    0       -12.7  \-        0      11,998     \-                 :doc:`eco_rounds`
place, density 0.45        837261d   placement       +124.0  0       +0.3   \-        \-     11,190     44.07%             :doc:`clock_tree_slew`
clock tree, slew limit     837261d   clock tree      +0.1    0       +4.4   \-        \-     \-         \-                 :doc:`clock_tree_slew`
route, slew limit          837261d   global route    -2.2    -2.2    +4.7   0         \-     \-         \-                 :doc:`clock_tree_slew`
route, slew limit          837261d   detailed route  +4.4    0       -16.0  0         3      \-         \-                 :doc:`route_fourth`
final revision, place      a15e064   placement       -9.0    -29.3   +0.3   \-        \-     12,237     46.41%             :doc:`final_placement`
final revision, tree       a15e064   clock tree      +0.2    0       +4.4   \-        \-     \-         \-                 :doc:`final_placement`
final revision, route      a15e064   global route    -11.2   -12.9   +5.0   0         \-     \-         \-                 :doc:`final_placement`
final revision, 8 threads  452fd99   global route    -11.2   -12.9   +5.0   0         \-     \-         \-                 :doc:`final_placement`
final revision, detailed   452fd99   detailed route  \-      \-      \-     0         37599  \-         \-                 :doc:`final_placement`
ECO round 1, new tree      e4a8e0f   detailed route  \-      \-      \-     \-        \-     \-         \-                 :doc:`eco_fourth`
ECO round 1, new tree      e1b5b68   detailed route  \-      \-      \-     \-        2835   \-         \-                 :doc:`eco_fourth`
ECO round 1, grazed pins   9e2c143   sign-off        +2.7    0       -13.2  \-        0      12,139     \-                 :doc:`eco_fourth`
ECO round 2                9b94827   sign-off        +12.7   0       -6.8   \-        0      12,162     \-                 :doc:`eco_fourth`
ECO round 3, flavors       1da6ee4   sign-off        +3.2    0       -6.8   \-        0      12,162     \-                 :doc:`eco_fourth`
ECO round 4                4fb02b3   sign-off        +17.8   0       +6.1   \-        0      12,181     \-                 :doc:`eco_fourth`
final revision, detailed   2ea2070   detailed route  -22.0   -246.6  -20.4  \-        3      13,282     \-                 :doc:`final_route`
final revision, ECO 1      250aa77   detailed route  -17.6   -161.7  -6.2   \-        0      \-         \-                 :doc:`final_route`
final revision, ECO 1      7aa88ea   sign-off        -17.6   -161.7  -6.2   \-        0      13,323     \-                 :doc:`final_equivalence`
final revision, new tree   c1d7d79   clock tree      +0.2    0       +4.4   \-        \-     \-         \-                 :doc:`final_equivalence`
final revision, new tree   c1d7d79   global route    -8.5    -15.4   +4.0   0         \-     \-         \-                 :doc:`final_equivalence`
final revision, rebuilt    004c99e   detailed route  +3.9    0       -17.1  \-        4      \-         \-                 :doc:`final_route`
final revision, rebuilt    d9aa25b   ECO 1           +4.1    0       -1.7   \-        0      \-         \-                 :doc:`final_route`
final revision, rebuilt    d9aa25b   sign-off        +4.1    0       -1.7   \-        \-     \-         \-                 :doc:`final_route`
final, feedback mended     cb8b23e   placement       +51.7   0       +0.3   \-        \-     12,473     46.94%             :doc:`final_feedback`
final, feedback mended     cb8b23e   clock tree      -6.3    -13.0   +4.3   \-        \-     \-         \-                 :doc:`final_feedback`
final, feedback mended     cb8b23e   global route    +0.2    0       +4.9   0         \-     13,544     \-                 :doc:`final_feedback`
final, feedback mended     4c9a92c   detailed route  +12.7   0       -16.8  \-        10     \-         \-                 :doc:`final_feedback`
final, feedback mended     4c9a92c   ECO 1           +5.9    0       -19.6  \-        0      \-         \-                 :doc:`final_feedback`
final, feedback mended     56c6563   ECO 2           +6.5    0       -21.1  \-        0      \-         \-                 :doc:`final_feedback`
final, feedback mended     56c6563   ECO 3 (flavor)  +6.5    0       -19.3  \-        0      \-         \-                 :doc:`final_feedback`
final, feedback mended     8e758f1   ECO 4           +6.6    0       -8.5   \-        0      \-         \-                 :doc:`final_feedback`
final, feedback mended     8e758f1   sign-off        +6.6    0       -8.5   \-        0      \-         \-                 :doc:`final_feedback`
final, clock at route      df57958   clock tree      -6.3    -13.0   +4.3   \-        \-     \-         \-                 :doc:`final_held_route`
final, clock at route      df57958   global route    -6.2    -67.2   +5.3   0         \-     \-         \-                 :doc:`final_held_route`
=========================  ========  ==============  ======  ======  =====  ========  =====  =========  =================  =====================

Placed slack uses ideal clocks with placement parasitics, 5% derates and 33 ps setup uncertainty. The clock-tree row uses placement parasitics and the route row global-route parasitics. The DRC figures of the detailed-route rows are the router's own counts: after the first pass in the first run, after the fifth pass in the second, and at the end of the seventh and last pass in the third. The third run's row gives the routed slack of sign-off (SS setup, FF hold, extracted parasitics), and its area and utilization are sign-off's figures for the routed layout, clock tree and hold buffers included, so they are not on the basis of design review R11. The first three ECO rows give the router's count after its second pass, the last before each round stopped on DRT-1231. The fifth round and the second ECO stage give sign-off's figures for the layouts of the two ECO stages, and their DRC count is that of sign-off's routing, drc and lvs checks, all clean. The detailed-route row of 837261d gives the routing stage's own extraction and the router's count after its seventh pass, and sign-off has not judged that layout.

The final revision's detailed-route row of 452fd99 gives the router's count after its first pass; the route was stopped in its second pass. The first ECO row of the new tree stopped with DRT-1231 in the router's first pass, and the second gives the count after the second pass, before DRT-1231 stopped the third and the stage restarted the router. The third ECO row of the new tree gives sign-off's figures for the first round's layout (build/rqpg/eco.odb), whose route ended clean after six passes and whose routing, drc and lvs checks pass. The fourth round's row gives the full sign-off run on eco_fix.odb, the first layout on which every check passes. The CI run of 452fd99 in a clean clone synthesized a netlist and placed a database that equal those of build/rqpg byte for byte. The final revision's detailed-route row of 2ea2070 gives the router's count at the end of its seventh and last pass, and the slack of sign-off's extraction as the first ECO round read it (SS setup in func mode, FF hold), before any ECO; sign-off has not judged that layout. The final revision's first ECO row gives the round's own extraction of its layout (SS setup in func mode, FF hold) and the router's count after its stubborn-tiles pass; sign-off has not judged that layout either. The final revision's first ECO sign-off row gives the full sign-off run on that layout, SIGNOFF FAIL with equiv, rtl and gate-level simulation failing on a fault of the tree stage's scan re-stitch; routing, DRC and LVS pass. The final revision's rebuilt detailed-route row (tree and global route of c1d7d79, routing stage run by ``make final-route`` at 004c99e) gives the router's count at the end of its seventh and last pass, and the slack of sign-off's extraction as the first ECO round read it (SS setup in func mode, FF hold); sign-off has not judged that layout, and its cell area was not read. The final revision's rebuilt ECO 1 row (``make final-eco`` at d9aa25b, scan enable nets routed again) gives the round's own extraction (SS setup in func mode, FF hold) and the router's count after its stubborn-tiles pass; no full sign-off run has judged that layout, and its cell area was not read. Its sign-off row gives sign-off's parasitics, slack, clocks and electrical checks on that layout alone (hold fails at 3 endpoints; the other checks were not run). The final revision's rows of cb8b23e are of its mended RTL (:doc:`final_feedback`), and every final-revision row before them is of its earlier RTL. The detailed-route row of 4c9a92c routes the global route of cb8b23e and gives the routing stage's own extraction (SS setup in func mode, FF hold) and the router's count at the end of its seventh and last pass; sign-off's run on that layout is in the same record. Their global-route cell area is sign-off's figure on that database, tree and hold buffers included. The final revision's ECO rows of 4c9a92c and 56c6563 give each round's own extraction (SS setup in func mode, FF hold; the flavor round on the second round's extraction, since it changes no wire) and the router's count at the end of its last pass; sign-off has not judged those layouts, and their cell area was not read. The fourth round's sign-off row gives the full sign-off run on eco_fix.odb (SS setup in func mode, FF hold, both modes), SIGNOFF FAIL on hold at one endpoint; its DRC count is that of sign-off's drc and lvs checks. The rows of df57958 are the final revision built from an empty build folder with the clock repair, hold margin and layer settings of the global-route stage (:doc:`final_held_route`); the tree is that of cb8b23e, reproduced, and no detailed route has been run on that global route.
