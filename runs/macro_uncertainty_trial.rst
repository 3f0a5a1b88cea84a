Macro setup uncertainty: trial of the fix on the final revision
===============================================================

The tree and global-route stages give the macro clock pins a hold uncertainty of 28 ps of their own (set_macro_hold_margin in flow/load.tcl), because the macros have only a typical view. OpenSTA then takes the pin's uncertainty in place of the clock's for setup as well, so those stages time every macro input without the 33 ps of setup uncertainty, and their hold repair puts delay on macro input paths that sign-off later finds too slow. The final revision's worst routed path (:doc:`final_route`) runs from the feedback queue to ren_in of path bank 4 through three hold buffers of 327 ps in all and misses by 22.0 ps.

Fix tried
---------

A copy of the checkout at commit 7854a57 had set_macro_hold_margin also set the setup uncertainty of the same pins to the value read from constraints/rqpg_common.sdc, as the ECO rounds already do:

::

    set_clock_uncertainty -hold 28 $clocks
    set_clock_uncertainty -setup $setup_uncertainty $clocks

With that change alone, flow/cts.tcl, flow/cts_shift.tcl and flow/route_global.tcl were run on the final revision's placed database with 4 threads into a scratch folder (14 min, 1 min and 15.5 min). The committed flow/load.tcl is unchanged, because every stage hashes that file, so the change reruns both revisions from the floorplan, and the base revision's layout that passes sign-off was built without it.

Results
-------

Both global-route databases were then timed by one script with the corrected uncertainty, placement parasitics, propagated clocks and the same constraints, so that the two columns compare like with like. The stage report row gives each stage's own figures, so the committed column there still lacks the setup uncertainty at the macros. The hold repair's log lines (RSZ-0032) give 1,901 and 354 insertions at the tree, but the databases hold nearly equal counts, so those lines do not count every pass and are not used.

=================================================  ==================  ==================
figure                                             committed scripts   with the fix
=================================================  ==================  ==================
HB4xp67 delay cells after the tree                 3,805               3,803
HB4xp67 delay cells after global route             4,125               4,167
stage report after global route, setup / hold      -11.2 / +5.0 ps     +0.2 / +4.0 ps
same timing script: setup (worst, misses)          -18.0 ps, 1         +23.7 ps, 0
same timing script: hold (worst, misses)           +0.8 ps, 0          -4.0 ps, 2
worst macro input, setup                           -18.0 ps at ren_in  +27.0 ps at wdata_in[16]
                                                   of path bank 4      of path bank 4
=================================================  ==================  ==================

With the fix, hold repair places about as many delay cells as before, and the macro input paths keep their setup margin: the ren_in path of bank 4 no longer appears among the ten worst, and the worst endpoint moves to the clock-gate enables of the payload buffer and the packet output at +23.7 ps. The two hold misses on placement parasitics are within the 5 ps margin that global route repairs against on its own parasitics, where the stage read +4.0 ps.

Not run
-------

The trial was not routed in detail, and the base revision was not run with the fix. Its figures are on placement and global-route estimates only. The final revision's layout of :doc:`final_route` continues through the ECO rounds with the committed scripts, which give the setup uncertainty back from the first round on.
