Placement density trial
=======================

The layout of :doc:`route_second` places the logic at a target density of 0.60, while the cells fill only about 31% of the core's free area. The placer therefore packs the logic into two bands, one under the staging row and one between the staging row and the path banks, and leaves the upper corners and the area east of the staging row empty. Global routing of that placement has no overflow, but its bands run at 70 to 90% of the gcell capacity, and detailed routing needed 7.2 hours for ten passes. The global route also left 1,643 endpoints missing hold at the fast corner, over the 1,000 at which the routing stage repairs hold.

The trial placed the same netlist and floorplan at a target density of 0.45, with every other script of commit 40c5cdd unchanged (the hold threshold of the routing stage included), and took it through the clock tree and global routing with 4 threads (the stages' results can differ in detail at 8) in a build folder of its own, beside the detailed route of :doc:`route_third`.

Results
-------

==========================================  ============  ============
figure                                      density 0.60  density 0.45
==========================================  ============  ============
utilization (design review R11 basis)       43.95%        44.07%
placed setup slack, ideal clocks (ps)       +128.4        +124.0
placed hold slack, ideal clocks (ps)        -0.1          +0.3
legalized HPWL (um)                         588,552       652,663
clock-tree latency at SS, before balancing  345 to 461    352 to 530
hold buffers at the clock-tree stage        2,393         1,791
setup / hold after the tree (ps)            +3.0 / +4.2   +0.7 / +4.1
global-route wire length (um)               972,166       1,067,131
global-route demand, M2 to M7               1,429,548     1,587,287
hold misses at global route                 1,643         504
hold buffers at global route                0             808
setup / hold after global route (ps)        +0.9 / -93.2  -4.3 / +4.1
==========================================  ============  ============

The spread placement costs 11% of wire length and 4 ps of placed slack. In exchange its congestion map shows far less of the core at 70 to 90%, and the global route has few enough hold misses for the routing stage to repair them, after which the only setup miss is one endpoint at -4.3 ps, within the 5% floor at which detailed routing starts. The clock tree is 70 ps longer at its latest sink, since the leaves are spread wider, and it needs 600 fewer hold buffers.

A trial hold repair on the global-route database of the third routing run (HB delay cells offered, margin 5 ps) counted 1,333 misses on the saved database, where the stage had printed 1,643 before its last incremental route, and inserted 817 buffers in 58 s. It ended with no hold miss and setup at -11.5 ps. The threshold of 1,000 misses in the routing stage came from a repair that had 8,000 misses before the scan chains were ordered along the tree, and it no longer reflects the repair's cost.

The spot where the third run's detailed route stopped is not cured by spreading. Both placements carry 564 clock buffers of the CSR's gated clocks, and the densest 10 um square holds 43 of them at 0.60 and 36 at 0.45. That pile comes from the tree builder, which gives each of the CSR's gated clocks a tree of its own, and is left for a change to the clock-tree stage.

flow/route_global.tcl now repairs hold at global route with up to 3,000 misses. flow/place.tcl stays at 0.60. The spread placement's cells come to 11,190 um2 after repair, 51 um2 more than at 0.60 (where they came from was not broken down), and fill 44.07% of the core on the basis of design review R11, over the 44% that set the outline. CI's floorplan check failed on it (commit 5c21d48):

::

    FAIL utilization 44.07% (cells 11190 um2, macros 8472 um2) at or under 44%
    check_floorplan: 1 failed

Taking the spread placement therefore needs the outline computed again from its own placed figure.

Not checked
-----------

Detailed routing of the spread placement was started with 8 threads after the third run and was not finished. Its first pass left 36,857 violations in 39 minutes, against 43,487 in 39 minutes in the third run, so whether it ends faster or with fewer violations is not known. The trial's databases are not the ones of the sign-off run, and with the new hold limit the scripts at the commit of this record build a layout that differs from the one of :doc:`route_third` from global routing on.
