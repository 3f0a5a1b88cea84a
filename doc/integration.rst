Integration
===========

Sullana-RQPG is delivered as one flat hard block for each 400G port, with a rectangular die of 303.696 x 153.36 um and every wide interface on its south edge.
This page gives what the chip team must provide and observe around the block. The ports and registers are specified in :doc:`interface`, and the internal organization in :doc:`spec`.

Clocks
------

=========  ===========  ===================================================================
clock      period       notes
=========  ===========  ===================================================================
clk_core   1.111 ns     every port but reg_* and rst_reg_n is synchronous to it
clk_reg    10 ns        register port, asynchronous to clk_core
=========  ===========  ===================================================================

The two clocks are asynchronous to each other, and every crossing is synchronized inside the block.
The ratio that the clocks must keep in functional mode is given in :doc:`interface`, Ports.
In shift mode both clocks run at 100 MHz.
Both clock pins are on the east edge, and the clk_core tree inside the block is balanced for the port registers along the south edge.

Resets
------

rst_core_n resets the core domain and rst_reg_n the register half of the register port. Both are active low.
Each is asserted asynchronously and released through a synchronizer inside the block, so its rising edge need not be synchronous to any clock.
Each must stay low for at least four cycles of clk_reg (40 ns at 100 MHz), and both clocks must run for the whole of that time.
Either reset may be asserted alone, and the outcome of each alone and of both together is given in :doc:`interface`, Resets.

While rst_core_n is low the neighbours of the block must restart their streams:

* the QP scheduler withdraws a WQE that it offered on wqe_* and did not transfer;
* DMA withdraws any payload beat that it offered on pay_* and did not transfer, drops the rest of the frame in progress, and starts again with the frame of the first WQE that the block accepts after the clear;
* the transport block drops a packet whose pkt_tlast it did not receive before the reset, since the rest of that packet is never sent.

The block holds wqe_ready, pay_tready and pkt_tvalid low from one clk_core cycle after rst_core_n falls until the clear is done, and pay_tready stays low until the WQE of the next frame has been accepted.
After the core reset ends, the block clears its tables for 128 clk_core cycles and then sets STATUS.clear_done.
Software must write the windows and the QP contexts after the clear.

Feedback
--------

The congestion-control block drives fb_valid and fb_data, with the word format of :doc:`interface`, Feedback. There is no ready.
It must keep to at most 8 words in any 16 consecutive clk_core cycles. Within that contract no word is lost, and every word is applied within 24 cycles.
acked and cwnd are absolute values in path units of 64 bytes.
A packet with B payload bytes counts max(1, ceil(B / 64)) units, and the congestion-control block must add the same amount to acked when the packet is acknowledged and when it is declared lost, so that a path with nothing outstanding has acked equal to sent.
Bits 42 (congested) and 43 (timed out) are ignored by the base revision and are read by the final revision, so they must carry their meaning from the start.

Words that arrive while rst_core_n is low, in the first three clk_core cycles after it rises, or during the clear are ignored (:doc:`interface`, Feedback).

Register port
-------------

The register port is four-phase on clk_reg:

#. The host raises reg_req with reg_we, reg_addr and reg_wdata and holds all four until reg_ack rises.
#. The block raises reg_ack, with reg_rdata valid for a read, and holds both until reg_req falls.
#. The block lowers reg_ack, and the host may raise reg_req again once reg_ack is low.

The block has no time-out on an access, and the host must not time one out.
Every access other than BRIDGE_STATUS waits while BRIDGE_STATUS.core_ready is low, which covers the core reset, the clear and the synchronizers, up to about 185 ns after rst_core_n rises.
A table access (QP context or path bank) also waits until the packets already in selection have written back.
An access in progress when rst_core_n falls completes with reg_ack. If the core had not yet answered it, the read data is zero and BRIDGE_STATUS.aborted is set. If the answer was already crossing back, it completes normally with its data.
A write in progress is lost either way, because the core reset returns every register to its reset value and the tables are cleared.
Software must therefore write its configuration again after every core reset.
An access may start in the first clk_reg cycle after either reset ends.

IP_CONFIG, SRC_MAC, SRC_IPV4, SRC_IPV6 and the destination table must not be written while a packet is inside the block, and a slot's QP context B must not be written while a WQE of that slot is inside the block (:doc:`interface`, WQE descriptors).
A packet in flight can otherwise take part of its header from the old values and part from the new ones, with a wrong IPv4 checksum among the results.
A path word is written only while its slot has no packet outstanding and no feedback word for it can arrive, the upper half (acked, cwnd) before the lower half (sequence, sent), so that the in-flight amount never reads as negative.

Scan
----

==========  =====  ===================================================================
port        width  function
==========  =====  ===================================================================
scan_en     1      shift enable, and test enable of every clock gate
scan_in     16     chain inputs, chain 0 on clk_reg, chains 1 to 15 on clk_core
scan_out    16     chain outputs
==========  =====  ===================================================================

The block has two modes, functional (scan_en low) and scan shift (scan_en high, both clocks at 100 MHz).
Every flop but the synchronizer and reset-synchronizer flops is on a chain, and each chain is on one clock.
The chains are stitched again along the clock tree once it is built, so their order is that of the routed netlist, and their lengths are those of the clock-tree stage of each revision:

========  =========  ======================  ======================
chain     clock      flops, base revision    flops, final revision
========  =========  ======================  ======================
0         clk_reg    84                      84
1 to 15   clk_core   996 to 1,008            1,096 to 1,108
========  =========  ======================  ======================

One load of the longest chain takes 1,108 shift cycles, about 11.1 us at 100 MHz.
scan_en must be low in functional operation.

Pins
----

The south edge holds the streams, west to east:

#. byte lanes 0 to 63, each as pay_tdata[8i+7:8i] and pay_tkeep[i] beside pkt_tdata[8i+7:8i] and pkt_tkeep[i];
#. the stream controls pay_tvalid, pay_tready, pay_tlast, pkt_tvalid, pkt_tready and pkt_tlast;
#. wqe_valid, wqe_ready and wqe_data;
#. fb_valid and fb_data.

These 1,353 pins alternate between M5 and M7 at a pitch of 0.192 um, in a row of 259.6 um centred on the edge. Within a bus the bits run from bit 0 upward, west to east.
The east edge holds, from its middle northward, clk_core, clk_reg, rst_core_n, rst_reg_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_in and scan_out, alternating between M6 and M4 at a pitch of 0.384 um.
No pin is on the west or north edge.
The exact pin positions are those of the block's LEF, which is generated from the pin file of the flow. The final revision keeps the same outline and pin positions.

Power
-----

The block has one supply, VDD, with ground VSS.
It is fed from a micro-bump array directly above it, with 20 um pads on a 40 um pitch in both directions and VDD and VSS alternating in both directions.
The array is centred on the die (:doc:`spec`, Power grid), so the block has 8 columns of bumps from 11.848 um off its west edge and 4 rows from 16.68 um off its south edge, 16 bumps on each rail, with VDD at the south-west bump.
Every site of the array over the block carries supply, because the block has no chip-level signals of its own.
The chip must place the block on its bump grid accordingly. A rotation by 180 degrees keeps the rail of every bump, but a mirror in either axis swaps the rails, and the chip's array must then be shifted by one pitch.
The block's supply pins are the straps of its M8 and M9 mesh, which lie under the pads. Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh, so chip signals must be routed around the block.

The power figures assume 3 mW for each of the eight 128x64 register-file macros and 4 mW for each of the four 64x256 SRAMs, 40 mW in all, as the requirements state, with the workload run's activity for the logic.
The macros' timing and power views are typical only, so every figure that rests on them is an estimate.

The limit on static IR drop is 3% of the supply on each rail, and it covers the drop of the package and the bumps added to the block's own.
The block's drop is taken with the supply applied at the feed points under its pads.
Sign-off's ir check reads 1.93% on VDD and 0.64% on VSS on the layout of the base revision's fourth ECO round (commit 4fb02b3, the run that gave SIGNOFF PASS), so the package and the bumps must stay within 1.07% of VDD and 2.36% of VSS.
The final revision has no signed-off layout yet. On the layout of its fourth ECO round (commit 5856083) the ir check reads 2.57% on VDD and 0.64% on VSS, which would leave the package and the bumps 0.43% of VDD.

Port budgets
------------

The budgets are external delays on clk_core (or clk_reg for reg_*) against the mean clock arrival at the block's port registers.
The chip must meet them on its side of each port.

=================  ==========  ===========  ========================
ports              input (ps)  output (ps)  clock, mode
=================  ==========  ===========  ========================
wqe_*              500         500          clk_core, func
pay_*              445         445          clk_core, func
pkt_*              555         555          clk_core, func
fb_*               555         \-           clk_core, func
reg_*              4,000       4,000        clk_reg, func
scan_*             555         555          clock of the chain, func
every port         2,000       2,000        shift
=================  ==========  ===========  ========================

Every input is timed with a BUFx4_ASAP7_75t_L driver, and every output drives 4 fF.
The ready signals are registered on both sides of the block (wqe_ready and pay_tready leave from flops, and pkt_tready reaches only flop enables and the clock gate of the output register), so none of the streams has a combinational path through the block.

Revisions
---------

The final revision adds path recycling to the base revision. Both have the same outline, pin positions, macro positions, power grid and port budgets, and differ at the ports only as follows:

* fb_data bits 42 (congested) and 43 (timed out), which the base revision ignores, mark a path for recycling (:doc:`interface`, Feedback);
* a segment whose enabled paths are all marked holds the selection, so wqe_ready can stay low until one of those paths is recycled or its mark is cleared by a register write;
* a recycle writes a new entropy offset into QP context B and resets the path's sequence, which a register read of those words shows;
* a table access also waits for the recycles pending when it becomes ready, at most three cycles more than in the base revision (:doc:`spec`, Final revision);
* software must not write the offsets in QP context B by read-modify-write while flagged feedback for the slot can arrive, since a recycle between the read and the write is undone.

The final revision adds no register, counter or status bit. Its Liberty views carry the same pins and clocks as the base revision's.

Views
-----

The hand-off contains the following views of each revision, built by the block's Makefile from its own checkout with the installed tools:

=====================  ===================================================================================
file                   content
=====================  ===================================================================================
rqpg.gds               the routed layout, with the macros as empty abstracts
rqpg.lef               the abstract with the outline, pins, supply pins and obstructions
rqpg_slow.lib          timing model at the SS corner (rqpg_typical.lib at TT, rqpg_fast.lib at FF)
rqpg.v                 gate-level netlist of the routed layout, without supply pins
rqpg_power.v           the same netlist with VDD and VSS on every cell
rqpg.spef              extracted parasitics of the routed layout
rqpg_func.sdc          constraints of the functional mode, with constraints/rqpg_common.sdc
rqpg_shift.sdc         constraints of the scan shift mode, with constraints/rqpg_common.sdc
rqpg_pins.txt          the pin file: name, edge, layer and position along the edge in um
=====================  ===================================================================================

``make views`` writes the base revision's views into build/rqpg/views and ``make final-views`` the final revision's into build/final/rqpg/views. The base revision's views come from the database of its fourth ECO round and the final revision's from the last of its ECO rounds with held wires. With ECO=0 they are written from the routed layout before the ECO rounds.
Each Liberty view is written in a session of its own for its corner, from constraints without driving cells, and read back against the LEF.
The Liberty views include the macros through their typical-only timing views, so the timing of paths through a macro is an estimate at the slow and fast corners.
`make signoff` builds both revisions and their views from a clean checkout and runs sign-off and the project's checks on each.
