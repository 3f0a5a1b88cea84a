ECO stage on the routed layout
==============================

The ECO stage (flow/eco.tcl, make eco) starts from the routed database of :doc:`route_third` (build/rqpg/final.odb, built by the scripts of 40c5cdd, which the routing scripts equal again from commit ae0007a on) and times it against sign-off's own extraction of that layout (SS and FF), made by a partial ``signoff run --only parasitics -D layout=final`` into build/rqpg/signoff_final. It then makes its edits, repairs, reroutes the nets that changed and fills again. Every round below ran with 8 threads, alone on the machine.

What the stage does
-------------------

- The root nets of the CSR's gated clocks (clknet_0_u_csr.*gated_clk, 120 nets) go back to the default routing rule, and their leaf buffers and dummy loads (656 cells) get one free site on each side. The 132 router violations of the routed layout all lay where these trees' leaf buffers stand side by side, and 95 of them named one of these root nets, whose double spacing takes twice the tracks there. A trial legalization moved 538 of the 656 cells, by at most 3.5 um.
- A register clock pin more than 60 um from its leaf buffer moves to the nearest leaf of the same clock, when that is at most half as far. Only u_packet_assembler.asm_data[195] qualifies: it moves from clknet_leaf_20 (101.2 um) to clknet_leaf_7 of u_packet_assembler.merge_clk (15.4 um). That pin had the 215 ps clock slew at TT. Thirteen u_segmenter slot registers lie 61 to 74 um from their leaf with no nearer one and stay.
- repair_design with 10% slew and capacitance margins, repair_timing for setup, and hold repair with an 8 ps margin, on sign-off's parasitics. Before the repairs, the session reads sign-off's figures: setup -45.2 ps, TNS -231.1 ps, hold -58.9 ps, 77 slew pins and one capacitance pin.
- New and resized cells keep one free site on each side (from the second round on).
- The nets of every changed, new or moved cell lose their wires, global routing runs incrementally, and the detailed router runs up to 64 passes.

Rounds
------

========  =======================================  ========  ==========  ==========  =========================================
commit    what changed                             nets      pass 0      pass 1      end
========  =======================================  ========  ==========  ==========  =========================================
ae0007a   first round                              4,761     15,998      1,719       DRT-1231 in pass 2, on SE of u_header_builder.dma_length_4[4]
b9d6ac4   padding for new cells                    4,761     15,367      1,666       DRT-1231 in pass 2, same pin; a restart in the same session began at 40,742 and was stopped
06cf88f   that cell's nets rerouted first          4,766     15,384      1,666       DRT-1231 in pass 2, on SE of u_segmenter.seg_va[48]
5112846   every scan enable net rerouted as well   5,316     \-          \-          stopped by hand 40% into pass 0 (see below)
ba5880e   the same scripts, run to the end         5,316     26,523      2,818       0 after seven passes, routed database
========  =======================================  ========  ==========  ==========  =========================================

The repairs were the same in every round: 55 buffers and 5 resized cells for slew and capacitance (58 nets), 8 cells resized for setup (5 endpoints, -30.6 ps to +0.6 ps on the session's timing), and 2,083 hold buffers for 2,955 endpoints (-58.9 ps to +8.0 ps), 1.0% more cell area. The session's own timing uses wire-load estimates for the new nets until they are routed.

The router's first pass took 20 minutes in the first round and 35 in the third, at about 37 GB. A round up to its failure took about 90 minutes.

DRT-1231 names a pin without an access point. Both pins were the scan enable pins of scan flops on nets that the ECO had not touched (net1833 has the same 25 pins before and after), whose old wires the router rips up in its third pass. Pin access itself had found no pin without an access point (stdCellPinNoAp = 0). Why the router then finds none for those pins was not traced. The cells are listed in flow/eco_reroute.txt with their runs, and the stage now reroutes every net that reaches a scan enable pin from the start: 547 such nets that the ECO had not touched, 5,316 nets in all.

The fourth round was stopped 40% into the router's first pass (8,174 violations at that point). A ``make views-files THREADS=2`` started beside it had rewritten the stage stamps with the thread count 2 and begun the clock-tree stage again, which deletes the clock-tree database first. That session was stopped, the clock-tree stage was run again with 8 threads to restore the database that the routed layout came from (its seven reports equal the earlier ones byte for byte, and its database has the same size, 47,587,059 bytes), and the makefiles now default to the 8 threads that built the layout. The stamps were written again with 8 threads and the later stages' results given new dates in their order, after which make finds nothing to rebuild up to the ECO stage's parasitics.

The fifth round
---------------

The fifth round ran the scripts of the fourth (flow/eco.tcl equals that of 5112846) to the end, alone on the machine, in 1 hour 48 minutes. The router passed the third pass, where the first three rounds had stopped, and ended clean after seven passes in 1 hour 37 minutes (12.3 CPU hours, 39.6 GB at its peak):

=====  ==========  =========
pass   violations  minutes
=====  ==========  =========
0      26,523      32
1      2,818       30
2      2,058       16
3      81          11
4      9           1
5      9           0
6      0           7
=====  ==========  =========

So rerouting every scan enable net from the start removed DRT-1231, as far as this round shows. The cause was not traced further. Every scan flop's enable pin (SDFHx1) has an M2 shape of its own, M2 is the lowest routing layer, and the old wires touched that shape away from the access point that pin access chose for it in the ECO session. That is the likely way in which a pin of an untouched net ends with no access point inside a router tile. Pin access in the ECO session found 379 unique instances, against 370 in the routing stage.

The round then placed 740,892 filler cells, found no antenna violation, and wrote eco.odb, eco.def, eco.v and its own extraction. The GDS (build/rqpg/eco.gds, 824,376 instances of 112 masters) passed the project's stream check. Its own extraction read setup -46.9 ps (TNS -464.4 ps) and hold -9.2 ps.

``signoff run signoff/rqpg.toml -D layout=eco --record -j 8`` then ran on eco.odb and eco.gds (commit ba5880e) in 28 minutes and gave SIGNOFF FAIL. The routing, drc and lvs checks found nothing under their pending rows, which only fails because those rows are still listed. The slack, clocks and electrical checks stayed open:

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 1640 s
            fail pending/*: nothing fails under the pending row rqpg:routing:*: remove the row
    FAIL  lvs          7 of 8 items passed, 561 s
            fail pending/shorts: nothing fails under the pending row rqpg:lvs:shorts: remove the row
    FAIL  drc          3 of 4 items passed, 1067 s
            fail pending/rule/*: nothing fails under the pending row rqpg:drc:rule/*: remove the row
    OPEN  slack        39 of 42 items passed, 568 s
            fail setup/func/SS: -0.04687 ns (at least 0), u_feedback.entry_path[0][2]$_DFFE_PP_/QN to
                 u_path_select.g_bank[0].u_bank.u_write_gate.u_icg/ENA; 27 of 32543 endpoints miss
            fail hold/func/FF: -0.009174 ns (at least 0), u_icrc.icrc[18]$_DFFE_PP_/QN to
                 u_packet_out.skid_data[34]$_DFF_P_/D; 15 of 32543 endpoints miss
    OPEN  clocks       14 of 16 items passed, 1180 s
            fail slew/func/TT: 92.338 ps (at most 60), u_csr.g_dest[9].g_ipv6[1].ipv6[10]$_DFF_P_/CLK; 53 of 15093 pins over
    OPEN  electrical   7 of 13 items passed, 567 s
            fail slew/func/SS: 17 pins over; worst _076027_/A 0.4216 ns (at most 0.32)

==========================================  =================  =================
figure                                      routed layout      ECO stage
==========================================  =================  =================
router violations, sign-off routing check   84 (21 shorts)     0
LVS shorts                                  13                 0
DRC markers in judged rules                 7                  0
setup at SS (func)                          -45.2 ps, 10       -46.9 ps, 27
hold at FF                                  -58.9 ps, 2,095    -9.2 ps, 15
clock pins over 60 ps at TT                 1 (215.1 ps)       53 (92.3 ps)
data pins over 320 ps at SS                 72 (389 ps)        17 (422 ps)
outputs over their capacitance limit        1                  0
port registers from the mean arrival (SS)   50.6 ps            55.4 ps (of 55.6)
static IR drop, VDD                         1.86%              1.89%
power at TT, workload                       70.57 mW           70.74 mW
cell area (sign-off)                        11,772.5 um2       11,990.2 um2
wire length                                 824,440 um         835,173 um
==========================================  =================  =================

The worst setup paths (the report lists five) start at u_feedback.entry_path[0][2] and pass hold12474, an HB4xp67 delay cell that the round's hold repair put 35 um from its load. It takes 156 ps there. The session had timed every net that its repairs made with no wire at all (EST-0027, no estimated parasitics), since it reads only extracted parasitics. The clock slew misses are at CSR registers: the round rerouted the leaf nets of the CSR's gated clocks because their buffers had moved, and some came back much longer (clknet_2_0__leaf_u_csr.g_dest[9].g_gate[4].u_gate.gated_clk has 190 um of wire, against 104 um in the routed layout). The data slew misses lie on a few nets of the round's hold buffers (hold13314 drives a scan input and a gate 45 um apart) and on one clock net of the header builder (clknet_3_7_0_u_header_builder.g_entry[3].entry_clk, which reaches 18 delay buffers with up to 331 ps). On the same database the project's checks passed: scan shift simulation (16 chains, 3,047 bits), SLVT share 4.08%, four-state reset simulation and utilization (43.95%, placed basis). The clock-pin slew check reported N/A, since neither SDC limits clock-path slew.

The second ECO stage
--------------------

flow/eco_timing.tcl (make eco-timing) starts from the ECO stage's database and times it against that stage's own extraction (eco.spef), whose worst setup and hold slacks equal sign-off's to 0.1 ps. It repairs slew with a 15% margin, setup with a 15 ps margin, and hold with a 5 ps margin while keeping 30 ps of setup slack on every path that it delays. Those margins stand in for the wire that the session cannot see on new nets: placement estimates made before reading the extraction stopped the repair with EST-0104 (inconsistent parasitics state). Every CSR clock leaf net with a load over 60 ps at SS is routed again, with its driver connected anew so that the incremental global route takes it up. The rest follows the ECO stage.

Its first run, at 8 threads, found 45 slew violations (40 buffers, 3 resized cells), 22 setup endpoints (7 resized cells, -46.9 ps to +16.1 ps) and 46 hold endpoints (34 hold buffers, to +5.0 ps), and 28 CSR clock leaf nets, 190 nets to route in all. The router stopped 35 minutes into its first pass:

.. code-block:: text

    [ERROR DRT-1231] Pin u_csr.g_dest\[15\].g_ipv6\[2\].ipv6\[31\]$_DFF_P_/SE does not have access point

That pin's wires were made by the ECO stage's own router, so the failure does not depend on where the wires came from. The cell is listed in flow/eco_timing_reroute.txt, and the stage now routes every scan enable net again, as the ECO stage does.

The second run (commit 6ffb5f1) made the same repairs and routed 741 nets again, 548 of them untouched scan enable nets. The router ended clean after seven passes in 1 hour 18 minutes (15,388, 1,753, 1,357, 35, 6, 6 and 0 violations), and the whole stage took 1 hour 26 minutes. The GDS (824,196 instances of 114 masters) passed the stream check. The stage's own extraction read setup +3.8 ps and hold -12.7 ps.

``signoff run signoff/rqpg.toml -D layout=eco_timing --record -j 14`` then judged eco_timing.odb and eco_timing.gds:

.. code-block:: text

    FAIL  slack        40 of 43 items passed, 551 s
            fail pending/setup/*: nothing fails under the pending row rqpg:slack:setup/*: remove the row
            fail hold/func/FF: -0.012727 ns (at least 0), u_feedback.entry_cwnd[0][1]$_DFFE_PP_/QN to
                 u_path_select.g_bank[5].u_bank.u_macro/wdata_in[49]; 2 of 32543 endpoints miss
    OPEN  clocks       14 of 16 items passed, 1130 s
            fail slew/func/TT: 93.533 ps (at most 60), u_csr.g_dest[7].g_ipv6[1].ipv6[10]$_DFF_P_/CLK; 54 of 15093 pins over
    OPEN  electrical   7 of 13 items passed, 545 s
            fail slew/func/SS: 12 pins over; worst clock_delay9298/A 0.3273 ns (at most 0.32)

==========================================  =================  =================
figure                                      ECO stage          second ECO stage
==========================================  =================  =================
setup at SS (func)                          -46.9 ps, 27       met
hold at FF                                  -9.2 ps, 15        -12.7 ps, 2
clock pins over 60 ps at TT                 53 (92.3 ps)       54 (93.5 ps)
pins over 320 ps at SS                      17 (422 ps)        12 (327 ps)
==========================================  =================  =================

Setup is met. The two hold misses end at write-data pins of an SRAM in the path selector, whose view is typical only, so sign-off's figure there is an estimate. The slew misses left are the 15 delay buffers on the header builder's slow clock net and the CSR clock pins. The CSR leaf nets came back with the same wire as before (clknet_2_0__leaf_u_csr.g_dest[9].g_gate[4].u_gate.gated_clk still has 190 um), so rerouting them among few changes did not shorten them, and their slew stays a matter of the clock tree. On eco_timing.odb the project's checks passed: scan shift simulation (16 chains, 3,047 bits), SLVT share 4.12%, four-state reset simulation and utilization (43.95%, placed basis). The clock-pin slew check reported N/A as before.

A trial that gave the header builder's slow clock net (clknet_3_7_0_u_header_builder.g_entry[3].entry_clk) a BUFx12 at the centre of its 18 loads was left out of the stage. The session keeps the old net's extracted parasitics, which do not include the new buffer's input, so that subtree appeared about 60 ps earlier than it would be, and hold repair answered with 156 buffers for 141 endpoints. The trial's first form, whose slew limit was written in seconds where the SDC's unit is ps, buffered every clock net. Its 15 pins stay in the electrical row of signoff/pending.

Sign-off's power check ran the workload (test=workload,seed=2) on the same layout at TT, 70.75 mW in all. Its instance report (power/instances.tsv) gives each macro's Liberty power before power.macro_mw adds the shortfall against 3 mW and 4 mW (design review R10):

=============================  ======  =========================  =================  =============
macro                          count   Liberty power (mW, each)   power.macro_mw     total (each)
=============================  ======  =========================  =================  =============
fakeregfile_128x64, path bank  6       0.190 to 0.191             2.84               3.03
fakeregfile_128x64, context A  1       0.204                      2.84               3.04
fakeregfile_128x64, context B  1       0.166                      2.84               3.01
fakeram7_64x256                4       2.561 to 2.597             1.49               4.05 to 4.09
=============================  ======  =========================  =================  =============

The static drop with those figures is 1.89% on VDD (at clkbuf_2_3_0_clk_core_regs) and 0.64% on VSS (at QP context B). The macros' views are typical only, so their figures are estimates.

Hand-off views
--------------

``make views-files VIEWS_DB=build/rqpg/eco.odb VIEWS_GDS=build/rqpg/eco.gds`` wrote the hand-off views from the ECO stage's database into build/rqpg/views in 4 minutes, with the second ECO stage's router running beside it: GDS, LEF, both netlists, SPEF, the two modes' SDC and a Liberty view for each corner, each in a session of its own. Each view was read back against the LEF (1,471 pins, 2,133 arc sets). The clock-to-output of pay_tready at the smallest load reads 585 ps slow, 438 ps typical and 353 ps fast, so no view carries another corner's delays.

``make views-files ECO=1`` then wrote them again from the second ECO stage's database (eco_timing.odb and eco_timing.gds), also in about 4 minutes. All three Liberty views passed the read-back (1,471 pins, 2,133 arc sets), and pay_tready's clock-to-output reads 585, 438 and 352 ps. These are the views of build/rqpg/views now.
