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
========  =======================================  ========  ==========  ==========  =========================================

The repairs were the same in every round: 55 buffers and 5 resized cells for slew and capacitance (58 nets), 8 cells resized for setup (5 endpoints, -30.6 ps to +0.6 ps on the session's timing), and 2,083 hold buffers for 2,955 endpoints (-58.9 ps to +8.0 ps), 1.0% more cell area. The session's own timing uses wire-load estimates for the new nets until they are routed.

The router's first pass took 20 minutes in the first round and 35 in the third, at about 37 GB. A round up to its failure took about 90 minutes.

DRT-1231 names a pin without an access point. Both pins were the scan enable pins of scan flops on nets that the ECO had not touched (net1833 has the same 25 pins before and after), whose old wires the router rips up in its third pass. Pin access itself had found no pin without an access point (stdCellPinNoAp = 0). Why the router then finds none for those pins was not traced. The cells are listed in flow/eco_reroute.txt with their runs, and the stage now reroutes every net that reaches a scan enable pin from the start: 547 such nets that the ECO had not touched, 5,316 nets in all.

The fourth round was stopped 40% into the router's first pass (8,174 violations at that point). A ``make views-files THREADS=2`` started beside it had rewritten the stage stamps with the thread count 2 and begun the clock-tree stage again, which deletes the clock-tree database first. That session was stopped, the clock-tree stage was run again with 8 threads to restore the database that the routed layout came from (its seven reports equal the earlier ones byte for byte, and its database has the same size, 47,587,059 bytes), and the makefiles now default to the 8 threads that built the layout. The stamps were written again with 8 threads and the later stages' results given new dates in their order, after which make finds nothing to rebuild up to the ECO stage's parasitics.

Not done
--------

No ECO round has reached a routed database, so no GDS, sign-off run, view or project check has been made from the ECO stage yet. The routed figures of the README remain those of :doc:`route_third`.
