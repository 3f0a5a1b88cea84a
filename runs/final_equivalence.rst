Final revision: equivalence of the first ECO round
==================================================

``signoff run signoff/rqpg_final.toml -D layout=eco`` (build/signoff/rqpg-final-eco, 12 jobs, 32 minutes) judged the final revision's first ECO round, the first full sign-off run of that revision. It ended SIGNOFF FAIL with 22 checks passing. Routing, DRC, LVS, the grid, macros, crossings, clocks, constraints, the frozen pins, pin order and outline, bench, coverage and mutants pass. The run failed equiv, rtl, gatesim, slack and electrical, power and ir could not run, and record failed because the run was not recorded.

Fault
-----

The netlist of the layout does not match the synthesized netlist:

::

    FAIL  equiv        5 of 6 items passed, 398 s
        fail registers: 7 of 16642 registers' next states differ from the synthesised netlist:
        u_feedback.entry_cwnd[0][10], u_feedback.entry_cwnd[0][26], u_feedback.entry_cwnd[0][58], ...

These are bit 10 of the congestion window in seven entries of the feedback queue. Every final run of the gate-level simulation fails through it, for example ``acked and cwnd at 0x80b read 0x04280000, admissible 0x00280000`` and wrong source ports in packets, and the workload that power and ir need fails on the netlist for the same reason.

``signoff run --only equiv`` on the saved databases of each stage placed the fault in the clock-tree stage:

==============  ==============
database        equiv
==============  ==============
floorplan.odb   pass
scan.odb        pass
placed.odb      pass
cts.odb         fail, the same 7 registers
final.odb       fail, the same 7 registers
eco.odb         fail, the same 7 registers
==============  ==============

A script compared the source of every cell input, traced back through buffers, in placed.odb and cts.odb. Apart from the scan inputs that the tree stage stitches again and 24 pin swaps between like inputs, four inputs changed: _098809_/A, _098812_/B, _117533_/A1 and _117606_/B moved from u_feedback.capture_cwnd[10]/QN to u_segmenter.seg_rkey[26]/QN. All four hang on the slew buffer load_slew11464, whose input had moved.

Cause and fix
-------------

The tree stage stitches the chains again along the tree (flow/scan_restitch.tcl). For each scan_out port it walks back through buffers to the chain's last flop and moves the pin where the walk stops to the last flop of the new chain. At placement, capture_cwnd[10] ended a chain, and the walk passed through load_slew11464, which drives four functional loads besides the buffer towards scan_out. The buffer was moved with the chain's end, and its functional loads with it. The scan shift simulation passes on such a netlist, since only functional loads moved.

The walk now stops at a buffer whose output net has any other load, so that only the scan path moves. The base revision's fourth ECO round passes equiv and rtl (runs/eco_fourth.rst), so none of its chain ends had such a buffer, and the fix should not change what its tree stage does. The base revision's tree stage was not run again with the fix.

The final revision's tree, global route, detailed route and first ECO round carry the fault and are built again from the tree stage. In that rebuild the tree and global-route stages give the macro clock pins their setup uncertainty (flow/macro_setup.tcl, MACRO_SETUP_UNCERTAINTY=1 in eco/final.mk), as in :doc:`macro_uncertainty_trial`. The base revision's signed-off layout was built without it, and the setting leaves the base revision's stages as they were.

Other misses on this layout
---------------------------

==============================  ==============================================================
check                           figure
==============================  ==============================================================
setup, func, SS                 -17.6 ps, 18 endpoints (-161.7 ps), worst to ren_in of path bank 4
hold, func and shift, FF        -6.2 ps, 3 endpoints on scan inputs of the packet assembler
slew                            4 pins at SS, 8 at TT, 10 at FF over 320 ps, worst 344.1 ps, the SE pins of u_packet_assembler.previous_beat
rtl                             3 of 6 items, 31 outputs and 3,292 registers differ from the RTL
==============================  ==============================================================

The rtl check also lists 436 registers of the RTL and 168 of the netlist without a partner. ``signoff run --only rtl -D layout=placed`` passes, so the rtl failure follows from the fault of the tree stage.

The project's checks on eco.odb gave:

==============================  ==============================================================
check                           result
==============================  ==============================================================
four-state simulation           failed to compile: the script took its file list from the base revision's design file, which lacks rqpg_recycle. It now takes the design file that make passes (DESIGN_JSON, eco/design_final.json for the final revision), and then passes on the final RTL with 1,682 samples, as on the base RTL
SLVT share                      4.20%, pass
utilization                     46.41% at placement, pass
scan shift simulation           16 chains, 3,166 bits, pass
clock-tree slew                 34 readings over 64 ps at SS, worst 77.9 ps at the read gate of path bank 3, and 16 at TT and FF, fail (the class that the base revision's fourth round repaired)
floorplan                       pass
==============================  ==============================================================

Rebuilt tree
------------

``make final-route-global`` with the stage scripts of commit c1d7d79 ran the tree stage again with the fixed re-stitch and the macro setup uncertainty (``macro clock pins: setup uncertainty 33 ps on 20 pins``). The re-stitch removed 789 buffers that served only the old order, and hold repair found 3,880 endpoints as before but used 354 hold buffers in place of 1,901. In func mode with placement parasitics the stage ends at setup +0.2 ps and hold +4.4 ps, and in shift mode at hold +3.4 ps. ``signoff run --only equiv -D layout=cts`` on the new cts.odb passes (6 of 6 items). The global-route stage then routed with no overflow and repaired 886 setup endpoints (27 buffers, 221 cells resized, 158 of them to SLVT) and 410 hold endpoints (3 hold buffers), for setup -8.5 ps (total -15.4 ps) and hold +4.0 ps on its own parasitics, against -11.2 ps and +5.0 ps for the earlier tree (:doc:`final_placement`). Equiv passes on route_global.odb too. The worst setup paths at this stage were not read before this record was written.

Not run
-------

The detailed route and ECO rounds of the rebuilt tree had not been run when this record was written. No pending row was written for this layout, because it is to be replaced.
