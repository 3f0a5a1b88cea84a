Second routing run
==================

The routing stage (flow/route.tcl) ran with 8 threads on the clock-tree database of :doc:`scan_order` (81,271 cells with the taps), with the scripts of commit ce4b565, alone on the machine.

Global route
------------

With the stock-like 0.25 adjustment on every layer, global routing of the new placement was still removing overflow after 15 extra iterations, and with 0.35 on M2 and M3 after 17. A congestion report taken after three iterations (36 overflowing gcell edges) put almost all of it at the mouth of the channel between the second pair of staging macros, at x = 176 to 181 um and y = 42.7 to 49 um, on M2, M4 and M6. The staging macros' pins are M4 bars on every M4 track of the pin edge (523 pins on 25 um), and their escapes run horizontally on M4 out of the channel and into the payload band below. With 0.10 on M4, 0.30 on M2 and M3 and 0.25 above, global routing ended with no overflow after 9 extra iterations. A trial with 0.25 on M2 and M3 and 0.15 above cleared it after 3 iterations, and the stage keeps the higher M2 and M3 figure for the detailed router's pin access.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              899507        300631           33.42%             0 /  0 /  0
    M3             1168360        387354           33.15%             0 /  0 /  0
    M4             1121652        357539           31.88%             0 /  0 /  0
    M5             1000592        166977           16.69%             0 /  0 /  0
    M6              757575        189454           25.01%             0 /  0 /  0
    M7              759772         27593            3.63%             0 /  0 /  0
    Total          5707458       1429548           25.05%             0 /  0 /  0

.. image:: congestion.png

The congestion map (runs/congestion.png, made from the global-route database by make congestion-map with scripts/congestion_map.tcl) colours each gcell by usage over capacity on M2 to M7: blue below 50%, green to 70%, yellow to 90%, orange to 100%. The payload band under the staging row and the band between the staging row and the control band run at 70 to 90%, and the hot spots are the mouths of the staging channels.

After setup repair on global-route parasitics the worst setup slack was +0.9 ps at the slow corner. Hold was -93.2 ps at the fast corner with 1,643 endpoints missing it (TNS -20.7 ns), over the 1,000 at which the stage repairs hold, so hold is left to the ECO stage. A trial on the same database traced the worst misses to clock nets that global routing made longer than the tree builder's estimate. One branch behind the clock gate of a header-queue entry (clknet_3_7_0 of g_entry[2].entry_clk) runs from its buffer at x = 157.6 um to 16 leaf buffers at x = 218 to 246 um, about 260 um of guides, and its wire delay at the fast corner reads 155 ps, so those flops are clocked about 120 ps later than at the clock-tree stage. The tree builder placed that buffer 60 um short of its sinks, which the estimate on M5 did not punish.

Detailed route
--------------

================  ==========  =========  ===========
iteration         violations  minutes    memory (GB)
================  ==========  =========  ===========
0                 43,486      39         33.7 peak
1                 9,615       55         38.8 peak
2                 7,715       49         38.8 peak
3                 872         50         38.8 peak
4                 250         21         38.8 peak
5                 98          13         38.8 peak
6                 90          88         33.5
7                 33          43         33.5
8                 32          28         33.5
9                 31          25         33.5
10                14          18         33.5
================  ==========  =========  ===========

After the second pass most violations were M3 spacing (1,542), M2 and M4 end-of-line keep-outs (1,257 and 936) and shorts on M2 to M4 (1,033). The first run, with 12,900 more hold buffers and 0.25 on every layer, had 35,789 after its first pass, so the fewer cells did not lower the first count, and the M4 figures grew with the lower M4 adjustment. The third pass, the first with the router's higher spacing costs, took the count down to 872. After the fifth pass 98 were left: 46 metal spacing (21 on M3), 30 shorts (14 on M2), 18 end-of-line keep-outs, 4 cut spacing. From the sixth pass on, the router works in tiles along the guides, and each pass ran almost on one thread (the sixth took 111 CPU minutes in 88). After the tenth pass 14 were left: 9 metal spacing (6 on M3), 4 shorts and one V4 cut spacing. The run was in its eleventh pass, still at 14, when the machine's session ended, so no routed database was written. The wire length after the tenth pass was 824,490 um with 988,584 vias.

Passes 0 to 5 took 3.8 hours and passes 6 to 10 another 3.4 hours, more than a session can hold with the GDS and sign-off after it. The stage was therefore split in two (commit 40c5cdd): the global route is a stage of its own, and the detailed route stops after the sixth pass, leaving its last violations to the ECO stage, whose detailed route starts from the routed wires.

Not checked
-----------

The run wrote no routed database, so the routed timing, the GDS and sign-off's layout, timing and deck checks are not in this record. The figures of passes 6 to 10 are the router's lines in the stage log, which the next run overwrote.
