Third routing run and first full sign-off
=========================================

The routing stage ran in its two new sessions (flow/route_global.tcl and flow/route.tcl, commit 40c5cdd) with 8 threads on the clock-tree database of :doc:`scan_order`, alone on the machine until the detailed route ended. The global route repeated the second run's exactly (no overflow, setup +0.9 ps, hold -93.2 ps over 1,643 endpoints, so no hold repair). The detailed route was capped at -droute_end_iter 6, which ran seven passes (0 to 6).

Detailed route
--------------

================  ==========  =========  ===========
pass              violations  minutes    memory (GB)
================  ==========  =========  ===========
0                 43,487      39         33.3 peak
1                 9,628       55         36.7 peak
2                 7,674       47         32.0
3                 787         32         31.5
4                 271         15         31.4
5                 198         9          31.3
6                 132         10         31.3
================  ==========  =========  ===========

The seven passes took 3 hours 27 minutes (25 CPU hours), and the whole stage with fill and extraction 3 hours 33 minutes. Fill placed 747,314 filler cells. The wire length is 824,440 um with 988,404 vias.

Every one of the 132 violations lies within x = 115 to 124 um and y = 98 to 113 um, just above the staging row, and 97 of them name a clock net. A listing of the cells there found about 70 BUFx12 of the CSR's gated clocks (clkbuf_2_*__f_u_csr.g_dest[*].g_gate[*].u_gate.gated_clk and their clknet_0 roots), 26 of whose nets meet in the violations, beside the leaf buffers of three header-builder stage clocks. The tree builder gives every gated clock of the CSR its own small tree of BUFx12, and those trees start at gates that the placer put side by side, so their wide, double-spaced root nets crowd one spot. The cause is in the clock tree, not in the router's settings, and more passes would not remove it: the second run's passes 6 to 10 spent 3.4 hours on the same kind of spot.

Routed timing
-------------

The stage's own extraction (the kit's rules, both corners) gives setup -45.2 ps (TNS -284.5 ps) and hold -58.9 ps. Setup was +0.9 ps on global-route parasitics. Hold was not repaired at global route and is left to the ECO stage.

Sign-off
--------

``signoff run signoff/rqpg.toml --record -j 8`` ran on build/rqpg/final.odb and final.gds (configuration of commit 336edef, layout from the scripts of 40c5cdd) in 31 minutes. Its figures are in runs/signoff.csv. The verdict was SIGNOFF FAIL, with 22 checks passed and routing, drc, lvs, slack, clocks and electrical failed. Those six now stand in signoff/pending with their figures.

::

    FAIL  routing      3 of 21 items passed, 1848 s
    FAIL  drc          3 of 6 items passed, 1032 s
    FAIL  lvs          6 of 7 items passed, 582 s
    FAIL  slack        35 of 42 items passed, 564 s
          fail setup/func/SS: -0.045169 ns (at least 0), u_csr.access_entry[8]$_DFFE_PP_/QN to u_csr.core_rdata[3]$_DFFE_PP_/D; 10 of 32543 endpoints miss
          fail hold/func/FF: -0.058943 ns (at least 0), u_header_builder.length_2[12]$_DFF_P_/QN to u_header_builder.length_3[12]$_DFF_P_/D; 2095 of 32543 endpoints miss
    FAIL  clocks       14 of 16 items passed, 1131 s
          fail slew/func/TT: 215.07 ps (at most 60), u_packet_assembler.asm_data[195]$_DFF_P_/CLK; 1 of 15093 pins over
    FAIL  electrical   1 of 13 items passed, 561 s
          fail slew/func/SS: 72 pins over; worst place6140/A 0.3885 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1000 s
          drop/VDD: 1.8617 % (at most 3), 13 mV at clkbuf_2_3_0_clk_core_regs (210.654, 92.07)
          drop/VSS: 0.645 % (at most 3), 4.51 mV at clkbuf_2_3__f_u_packet_out.main_clk (186.408, 4.86)
    PASS  power        4 of 4 items passed, 747 s
          total: 70.57 mW on the run test=workload,seed=2, mode func, corner TT

The port registers of clk_core lie within 50.6 ps of the mean arrival at SS (43.1 ps at TT, 38.8 ps at FF), against 55.6 ps, where the placement parasitics had given 16.4 ps. The one clock pin over the slew limit belongs to u_packet_assembler.asm_data[195] at x = 102 um, which hangs on the leaf net clknet_leaf_20_u_packet_assembler.merge_clk whose buffer and other eight sinks stand at x = 200 to 217 um, so its clock wire is about 100 um long. The same flop was the one endpoint that a hold repair on global-route parasitics could not fix. Sign-off's routing check counts 84 violations in 18 rules (21 shorts), its LVS 13 shorts, and its DRC seven markers in three rules on 100 of the 496 windows, all at the spot above. The M6 to M7 vias of the power grid (cut pitch 0.078 um) raised no V6 marker in those windows. The grid, placement, macros, equiv, rtl, gatesim, crossings, coverage, mutants, bench, sdc, constrained, exceptions and corners checks passed on the routed layout.

Macro power (design review R10)
-------------------------------

Sign-off's power/instances.tsv at TT for the workload gives each macro's Liberty power, to which power.macro_mw adds the shortfall against the customer's figures:

==================  =====  ===================  ================  =============
macro               count  Liberty power (mW)   power.macro_mw    total (mW)
==================  =====  ===================  ================  =============
fakeregfile_128x64  8      0.17 to 0.20         2.84              3.01 to 3.04
fakeram7_64x256     4      2.56 to 2.60         1.49              4.05 to 4.09
==================  =====  ===================  ================  =============

Each macro therefore enters the IR analysis at the customer's 3 mW or 4 mW and not twice. The worst static drop with the bumps as sources is 1.86% on VDD and 0.65% on VSS, against 3% per rail.

The project's checks
--------------------

On the same database, make check-vt-share gave an SLVT share of 4.12% (3,347 of 81,334 cells), and make check-scan-shift passed on all 16 chains (15,081 scan flops, 3,047 bits compared, 94 s). make check-clock-slew reported N/A, since neither SDC sets a clock-path transition limit; sign-off's clocks check limits the clock pins' slew. make check-fourstate and check-utilization passed at the same commit (0 unknown samples; 43.95% placed).

Not checked
-----------

The ECO stage, which is to repair hold and setup on sign-off's parasitics and route the spot above again, has not run. The DRC deck ran on a fifth of the windows, as sign-off draws them. The hand-off views were not written from this database.

The layout picture (runs/routed.png, from make layout-picture with scripts/layout_picture.tcl) shows the routed block without its supply nets.

.. image:: routed.png
