Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Cases R1 to R13 were found in the first review and are fixed in the plan and in :doc:`spec`.
Cases S1 to S5 were found in a second review of the plan. S1 changes the fix of R1, S2 is settled in :doc:`interface`, and S3 to S5 concern path recycling, which belongs to the final revision and is not built yet.

The last column names the bench runs as sign-off names them (test=NAME,seed=N for the plusargs +test=NAME +seed=N), the model runs by their names in scripts/run_models.sh, and the flow or sign-off runs that cover each case.
The testbench has twelve runs: packet_rate, workload, small_mtu, feedback_peak, feedback_overrun, table_access, reset_alone, reset_sweep, windows, lengths, max_length and random, with seeds 1 to 12 in that order.
Every one of them passes sign-off's bench check on the RTL with NUM_PATHS = 6, and they also pass locally over 25 to 40 seeds each (5 for max_length).
Sign-off's coverage check passes its bar of 90% on lines and branches, and its mutants check catches 30 of 30 mutants of the whole design and 19 of 20 in the control logic.
Every model run gave its expected result. A check marked planned has not been written or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Headroom in 16-bit modulo arithmetic wraps when cwnd falls below the in-flight amount. With cwnd cut from 200 to 100 and 150 units in flight it reads 65,486, so the congested path wins every choice for about 1,000 packets.
     - high
     - In-flight is (sent - acked) mod 2^16, and headroom is cwnd - in-flight as a 17-bit signed value, compared signed without a clamp (changed by S1).
     - test=windows,seed=9 (headroom below zero and across the 16-bit range, each choice asserted), test=max_length,seed=11 (sent wraps four times, path sequences wrap), test=random,seed=12
   * - R2
     - A segment with no eligible path waited and was retried, and the in-order segmenter and payload stream cannot pass it. One QP at its window stopped the port for a round trip, and a WQE for an unconfigured slot after the clear hung the block.
     - high
     - Eligibility is the path enable alone, and a full window only lowers the rank. A WQE whose slot has no enabled path or an invalid MTU code is discarded with its frame and counted.
     - test=windows,seed=9 (a slot with every window closed beside an open slot, rate measured), test=lengths,seed=10 (unconfigured slot, MTU codes 0, 6 and 7), model runs messages_base and messages_final (deadlock)
   * - R3
     - The ICRC cannot be computed as beats leave. A 4,096-byte IPv4 SEND ends with its ICRC in the lanes after payload lanes that it covers, and a zero-length SEND is one beat carrying its own ICRC. The latency table had no CRC stages.
     - medium
     - Every beat passes two ICRC stages before the output register, and the first beat leaves in cycle 9.
     - test=lengths,seed=10 (every last-beat length for each header length, zero-length packets, latency 12 cycles against 13)
   * - R4
     - Bank conflicts in the staging ring recur at every packet boundary at MTU 4096 with pay_tvalid held high. With pay_tready driven from ring space alone, the skid buffer gains a beat for each packet and overflows.
     - medium
     - pay_tready follows both the ring's free space and the occupancy of a two-beat skid buffer.
     - test=workload,seed=2 (pay_tvalid always high, every byte checked). The skid-buffer assertion cannot be written at the ports, and the byte-exact check stands in for it
   * - R5
     - A contract of one feedback word in four cycles drops legitimate words, since one acknowledgement a packet at 450 Mpps is one word every two cycles with bursts of two.
     - medium
     - Feedback may arrive in any cycle, at most 8 words in any 16 cycles. An eight-entry queue merges words for the same slot and path and drains into free write cycles, and a word that finds it full is dropped and counted.
     - test=feedback_peak,seed=4, test=feedback_overrun,seed=5 (FB_DROP_COUNT), model run pipeline; in the final revision's bench, recycle_feedback_contract in the run of seed 15 (32 flagged words at the contract's peak on the bank that selection writes in every other cycle, FB_DROP_COUNT and every path word checked) and recycle_drain_stop in the run of seed 19 (24 acknowledgements of marked paths at the peak, every path recycled and every SEND sent)
   * - R6
     - Feedback during the clear is lost or erased out of order, since the clear writes slot k in cycle k, and waiting words overflow a single holding register.
     - medium
     - Feedback is ignored during reset and during the clear and counted separately, STATUS.clear_done shows the end of the clear, and windows are written after it.
     - test=reset_alone,seed=7 (40 words during the clear, FB_IGNORE_COUNT and tables checked), model run messages_base
   * - R7
     - Sent and acked counted in different units never balance, so a drain that waits for acked equal to sent never ends.
     - high for the final revision
     - A packet counts max(1, ceil(B / 64)) path units in both, and the congestion-control block counts lost packets as acknowledged (:doc:`interface`, Feedback).
     - test=lengths,seed=10 and test=random,seed=12 against the model, model run messages_byte_units; in the final revision's bench, test=units_drain,seed=18 (a drain that completes only when acked reaches sent counted in path units, two packets of 1 and 2 units) and test=recycle_random,seed=21 against the final reference model (make bench-final at commit 6a5a492, in which all twelve final runs pass on the final RTL; every recycling run failed on the base RTL at commit 58f14b8)
   * - R8
     - A core reset that cleared the register half of the bridge let it repeat the old access while the host still held reg_req, and the repeated acknowledge was taken for the next access.
     - medium
     - Each half of the bridge is reset only by its own domain and sees the other's reset through a synchronizer. An access in progress at a core reset completes with read data zero and BRIDGE_STATUS.aborted, and new accesses wait for core_ready.
     - test=reset_sweep,seed=8 (40 ns resets in each clk_core cycle of a transfer, alone and together), test=reset_alone,seed=7; sign-off's crossings check on the routed layout of the second ECO stage (commit 6ffb5f1): every crossing listed, the request toggle through its synchronizer and 77 held fields qualified, pass; the same check passes on the first ECO round's layout of commit 9e2c143, on the third round's of commit 1da6ee4 and on the fourth round's of commit 4fb02b3, whose sign-off run passes every check (runs/eco_fourth.rst)
   * - R9
     - Cycle 2 of the path-select loop, with the maximum tree followed by the 16-bit sent adder, came to about 1,223 ps at SS against 1,111 ps.
     - medium
     - Cycle 1 forms sequence + 1 and sent + length for every path, so cycle 2 only compares and selects (:doc:`spec`, Path-select loop).
     - placement with NUM_PATHS = 6 and ideal clocks at SS, recorded in runs/: cycle 1 +228.1 ps, cycle 2 +412.4 ps; sign-off's timing of the routed layout of the second ECO stage (commit 6ffb5f1) at SS with extracted parasitics and 5% OCV: worst setup slack +3.8 ps over the whole design, the loop included; +2.7 ps on the first ECO round's layout of commit 9e2c143, +3.2 ps on the third round's of commit 1da6ee4 and +17.8 ps on the fourth round's of commit 4fb02b3 (runs/eco_fourth.rst)
   * - R10
     - Macro power was counted twice in the IR budget, since the regfile Liberty already gives 4.84 mW on two ungated clocks and the budget was added on top.
     - medium
     - The regfile clocks are gated by their port enables, and power.macro_mw adds only the shortfall of each macro's Liberty power against 3 mW or 4 mW.
     - OpenROAD's static IR analysis at placement with the workload's activity and power.macro_mw: 0.78% on VDD and 0.63% on VSS at the typical corner; sign-off's power and ir checks on the routed layout of the second ECO stage (commit 6ffb5f1), pass: 70.75 mW at TT on test=workload,seed=2, Liberty power of 0.17 to 0.20 mW for each regfile and 2.56 to 2.60 mW for each staging macro before power.macro_mw adds 2.84 and 1.49 mW, and a drop of 1.89% on VDD and 0.64% on VSS (runs/eco_rounds.rst); on the first ECO round's layout of commit 9e2c143, 71.63 mW and 1.93% on VDD, 0.64% on VSS, pass, on the third round's of commit 1da6ee4, 71.67 mW and 1.93% and 0.64%, pass, and on the fourth round's of commit 4fb02b3 the same figures, pass (runs/eco_fourth.rst)
   * - R11
     - An outline sized on the synthesized netlist ignores scan replacement and taps, about 2.7 points, and puts the final revision near 48.4%.
     - medium
     - Both utilization figures are taken on the placed database after scan replacement with taps, before the clock tree, and the outline is set from that at RTL freeze.
     - scripts/check_floorplan.tcl and scripts/check_utilization.tcl on the placed database (43.95% with NUM_PATHS = 6 in the 299.376 x 149.04 um core set from the six-path placement, final revision estimated at 46.0%); the final revision's placed run in the same outline, 46.41% at or under 48% (runs/final_placement.rst, commit a15e064)
   * - R12
     - 400 Gb/s cannot hold at small MTUs, because packets start on a beat (MTU 256 in IPv6 gives 307 Gb/s, MTU 512 in IPv6 369 Gb/s).
     - medium
     - The payload rate is given for each MTU and header (:doc:`spec`, Payload rate). 400 Gb/s holds from MTU 1024 in IPv6, and from MTU 512 in IPv4 for packets without RETH.
     - test=workload,seed=2 (FIGURE payload_gbps), test=small_mtu,seed=3 (MTU 1024 in IPv4 and IPv6, MTU 512 IPv4 SEND)
   * - R13
     - The packet-rate target equals the design's ceiling of 450.045 Mpps, and a window that includes the pipeline fill reads 447.8 Mpps.
     - medium
     - The rate is measured over a steady-state window of whole packet slots (:doc:`interface`, Performance).
     - test=packet_rate,seed=1 (FIGURE packet_mpps over 250 packets)
   * - S1
     - Clamping headroom at zero makes two overfilled paths tie. A path 1 unit over its window and a path 4,900 units over are chosen equally by the hash, so about half of the packets go to the congested path for as long as the congestion lasts.
     - high
     - Accepted. Headroom is compared as a signed value without a clamp, and the hash decides only between equal values (:doc:`interface`, Path choice).
     - test=windows,seed=9 (paths 1, 10 and 51 units over their windows, tie at -1 by rank)
   * - S2
     - A core reset in the middle of a frame leaves DMA holding the rest of the old frame, which the block takes as the start of the next WQE's payload and sends with a correct ICRC.
     - high
     - Settled in :doc:`interface`, Resets: the WQE, DMA and transport streams are restarted during rst_core_n and withdraw what they offered, and DMA starts again with the frame of the first WQE accepted after the clear (:doc:`integration`, Resets).
     - test=reset_alone,seed=7 (core reset in mid-traffic with the streams withdrawn and restarted, every later packet checked)
   * - S3
     - A recycling mark left on a slot that software sets up again stops all traffic. The new QP has nothing outstanding, no feedback arrives to complete the drain, and its first segment waits for ever with every other slot behind it.
     - high for the final revision
     - Built in the final revision. A register write to either half of a path word clears that path's mark (:doc:`spec`, Final revision).
     - model runs messages_final and messages_mark_kept; directed case reassign_recycling_slot (:doc:`models`) in the final revision's bench, test=reassign_recycling_slot,seed=16 (make bench-final at commit 6a5a492, in which all twelve final runs pass on the final RTL; every recycling run failed on the base RTL at commit 58f14b8)
   * - S4
     - A segment already in selection undoes a path sequence reset. It chose the path before the drain completed, writes back the old sequence + 1 and a larger sent after the reset, and can meet the reset write on bits 15:0.
     - high for the final revision
     - Built in the final revision. The drain test is made at the feedback write and resets the sequence in that write, but when a segment is in cycles 0 to 2 the recycle waits three cycles, until every such segment has written back. A write-back of the path cancels it and writes the segment's own sequence over the reset.
     - model runs messages_final and messages_early_drain, and the final pipeline model's negative runs pipeline_immediate_in_selection, pipeline_recycle_early and pipeline_no_write_back_cancel; directed cases in the final revision's bench: test=recycle_under_selection,seed=14, test=retest_after_write_back,seed=15 and test=retest_cases,seed=22 (sign-off's bench check at commit 7fd26db, in which all twelve final runs pass on the final RTL)
   * - S5
     - A recycled path can be given its old entropy offset again, since that offset is unique among the slot's paths, so the fabric hashes the path onto the same congested route.
     - medium for the final revision
     - Built in the final revision. The new offset is the lowest value that no path of the slot has, the path's own current offset included.
     - model run messages_old_offset; directed case fresh_offset in the final revision's bench, test=fresh_offset,seed=13 (make bench-final at commit 6a5a492, in which all twelve final runs pass on the final RTL; every recycling run failed on the base RTL at commit 58f14b8)
