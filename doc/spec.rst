Specification
=============

Sullana-RQPG is the requester packet generator of one 400G port of an 800G RDMA NIC.
It takes work queue elements (WQEs) from the QP scheduler, cuts each into MTU packets, gives every packet the next PSN of its QP and one of the QP's network paths, builds the RoCEv2 headers, merges them with the payload from DMA, appends the invariant CRC (ICRC) and sends the packet to the transport block.
Congestion feedback updates the acknowledged amount and the window of each path, and the path choice follows the window headroom.
The block is one flat partition in the ASAP7 kit with clk_core at 900 MHz.

What is seen at the ports and in the registers is given in :doc:`interface`, and this page does not repeat it.
This page gives the internal organization, the pipeline, the memories, the clocks and resets, the floorplan and the derivation of the main sizes and margins.
The base revision is described throughout. The final revision adds path recycling and is described in `Final revision`_.

Targets
-------

=====================  ==============================================================================
item                   target
=====================  ==============================================================================
clk_core               1.111 ns (900 MHz) at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 33 ps, hold at SS and FF with 8 ps
clk_reg                10 ns (100 MHz), asynchronous to clk_core
modes                  func, and shift (scan shift with both clocks at 100 MHz)
packet rate            one packet every two clk_core cycles (450.045 Mpps) for any mix of slots
payload rate           at least 400 Gb/s at MTU 4096, see `Payload rate`_ for smaller MTUs
latency                at most 10 cycles from a segment entering path selection to its first pkt_* beat
size                   about 46,000 cells (an estimate) with 2 + NUM_PATHS regfiles and 4 staging macros
utilization            44% for the base revision, at most 48% for the final revision in the same outline
threshold voltage      SLVT at most 32% of cells, LVT unrestricted
static IR drop         at most 3% on each rail
routing                signals on M1 to M7, M8 and M9 for power only
=====================  ==============================================================================

NUM_PATHS is a parameter of rqpg_pkg and sets the number of path banks. The plan allowed 6 to 8, and after the trial synthesis it is 6, so the block has 12 macros. Every path loop in the RTL is written with NUM_PATHS.

Data flow
---------

A WQE enters through a skid buffer into a four-entry queue.
The segmenter takes one WQE at a time, checks its slot's MTU code and path enables, and cuts it into segments of one MTU each.
A WQE with a payload pushes one frame descriptor to the payload buffer in the cycle after the segmenter takes it, before its first segment, so that the payload buffer knows where each frame ends.

Every segment enters the selection pipeline, which reads the slot's QP context and its word in every path bank, chooses a path, and writes the new PSN, path sequence and sent amount back.
The header builder then forms the complete header of the packet and pushes it into a four-entry header queue.

The payload frames arrive on pay_* and are written into a staging ring of 128 beats in four single-port macros.
The packet assembler pops a header, waits until the packet's whole payload is staged, reads the payload beats, shifts them by the header length and merges them with the header.
The ICRC unit computes the CRC over each beat with the invariant fields masked and appends it after the pad.
The output stage drives pkt_* from registers and holds beats in a skid buffer while pkt_tready is low.

Feedback words are captured, checked and merged in an eight-entry queue, and written into the path banks in write cycles that selection leaves free.
The register port crosses from clk_reg to clk_core in a bridge. The configuration registers, destination table and counters sit in rqpg_csr, which also arbitrates table accesses with the selection pipeline.

Units
-----

======================  ====================================================================================
module                  function
======================  ====================================================================================
rqpg                    top, the two reset synchronizers and the connections between the units
rqpg_wqe_intake         WQE skid buffer and four-entry queue
rqpg_segmenter          WQE check and discard, MTU segments, frame descriptors, copy of each slot's MTU code
rqpg_qp_context         QP context A and B, PSN read-modify-write with forwarding
rqpg_path_select        path banks, headroom, eligibility, choice with tie-break, write-back, forwarding
rqpg_feedback           feedback capture, contract check, merging queue, writes into free path-bank cycles
rqpg_header_builder     Ethernet, IP, UDP, BTH and RETH fields, IPv4 checksum, header length, header queue
rqpg_payload_buffer     payload input skid buffer, staging ring, bank arbitration, frame realignment
rqpg_packet_assembler   payload shift by the header length on the 2-byte grid, header merge, keep and last
rqpg_icrc               ICRC masking, 512-bit CRC-32 tree, state combine, last-beat length, append
rqpg_packet_out         output registers and skid buffer behind pkt_tready
rqpg_reg_bridge         clk_reg half of the register port and toggle handshake into clk_core
rqpg_csr                configuration, destination table, counters, clear sequencer, table access
rqpg_regfile_128x64     wrapper of fakeregfile_128x64 with gated read and write clocks
rqpg_sram_64x256        wrapper of fakeram7_64x256 with a gated clock
rqpg_clock_gate         wrapper of ICGx2_ASAP7_75t_L
rqpg_sync               two-flop synchronizer
rqpg_reset_sync         reset synchronizer, asynchronous assertion and synchronous release
======================  ====================================================================================

Every unit instance in the top is named after its module with the prefix ``u_`` and the ``rqpg_`` removed (``u_path_select``). The two reset synchronizers are ``u_reset_sync_core`` and ``u_reset_sync_reg``.
Every core unit runs on clk_core and has a synchronous reset from the synchronized core reset. Only rqpg_reset_sync has an asynchronous reset.
Wide data registers have no reset, and control state (valids, counters, pointers and state machines) has.

Selection pipeline
------------------

A segment is issued into selection in its cycle 0, and the next segment may be issued two cycles later.
Every pipeline register therefore holds its segment for at least two cycles, and the macros' read data holds until the next segment's read, so raw read data is valid in cycles 1 and 2.
The pipeline is the same for every segment and has no stall between cycle 0 and the header queue.

=====  =================  ==================================================================================================
cycle  unit               work
=====  =================  ==================================================================================================
-2     segmenter          take the WQE from the intake, look up the slot's MTU code and whether any path is enabled
-1     segmenter          discard check and frame descriptor, issue decision, segment length, first and last flags
0      QP context, path   read QP context A and B and every path bank at the slot, slot compare for forwarding, length in
       select             path units
1      path select        read data (about 240 ps after the edge), forwarding, then headroom, sent + length and
                          sequence + 1 for every path
1      header builder     capture of the segment and context fields, dest_index registered
2      path select        comparison of every pair of paths, one-hot winner, select of its precomputed values and offset
2      QP context         PSN + 1
2      header builder     RETH, pad, UDP and IP lengths, BTH opcode, header length, first part of the IPv4 checksum,
                          destination entry captured
3      path select, QP    masked write-back of the chosen path's word (bits 31:0) and of the next PSN (bits 23:0)
       context
3      header builder     UDP source port, second part of the checksum
4      header builder     checksum fold and complement, every header byte, write into the header queue
5      assembler          header popped at the earliest, beat 0 formed from the header and registered
6      ICRC               tree over beat 0, while the assembler forms beat 1 with the shifted payload
7      ICRC               combine, and undo and inversion on the last covered beat
8      ICRC, output       ICRC bytes appended, pkt_tkeep formed, output register loaded
9      \-                 first beat on pkt_*
=====  =================  ==================================================================================================

The read data time is the macro's clock-to-output of 218 ps from its typical-only Liberty view with the 10% derate that timing applies to such views, and is therefore an estimate.
The payload is read ahead of the header queue (`Payload staging`_), so the payload read is not on this path.
Every beat passes the ICRC stages before the output register, because the ICRC shares the last beat with the bytes it covers.

The first part of the IPv4 checksum adds a free-running register that holds the constant words, the hop limit and traffic class and both halves of SRC_IPV4 (0x853D + {hop limit, traffic class} + SRC_IPV4, where 0x853D is 0x4500 + 0x4000 + 0x0011 plus the constant 44 of the total length).
That register is one cycle behind the configuration, while the header bytes take the configuration in cycle 4, so a packet in cycles 2 to 4 when IP_CONFIG or SRC_IPV4 is written can carry a wrong checksum. A destination entry is captured in cycle 2.
The rule of :doc:`interface`, WQE descriptors, that these registers and the destination table are written only while no packet is inside the block, covers this.

Recurrence and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

Each segment must see the path word and PSN written by every earlier segment of its slot.
The loop is cycles 1 and 2 of one segment feeding cycle 1 of the next segment two cycles later.

The write-back of a segment is presented to the macros in its cycle 3 and is stored at the clock edge that ends cycle 3.
A read presented in the same cycle as a write to the same word returns the old word.
A later segment of the same slot issued d cycles after an earlier one reads in the earlier segment's cycle d, so its read returns the stored write-back only when d is 4 or more.

==========  ====================================================  ==================================================
distance d  read of the later segment                             source of PSN, sequence and sent in cycle 1
==========  ====================================================  ==================================================
2           in the earlier segment's cycle 2, before its write    write-back register, in the earlier segment's cycle 3
3           in the earlier segment's cycle 3, with its write      write-back register, in the earlier segment's cycle 4
4 or more   after the earlier segment's write is stored           macro read data
==========  ====================================================  ==================================================

The write-back register (slot, chosen path, PSN + 1, sequence + 1 and sent + length) is loaded at the end of cycle 2 and serves both distances. It still holds the earlier segment in that segment's cycle 4, because the next segment cannot load it before the end of that cycle.
The slot of the segment is compared in cycle 0 with the slot of the segment then in cycle 2 or 3, and the result is registered, so cycle 1 starts the forwarding multiplexer from two flops (the match and the chosen path).
On a match it replaces the next PSN with the forwarded PSN + 1, and the sequence and sent of the forwarded path with its written values. The other paths keep their read data.
The segmenter holds a segment's fields from its issue until the next issue, so they are still valid in cycle 1.
After a table access no forwarding is needed, because the next segment comes at least 7 cycles after the last one before the access.
Acked and cwnd are not forwarded. They are written only by feedback and by the register port, and a feedback word is unordered against a packet on the same path word (:doc:`interface`, Path choice).

Path choice
~~~~~~~~~~~

Eligibility, headroom, the tie-break rank and the updates are defined in :doc:`interface`, Path choice.
Headroom is formed in cycle 1 as a 17-bit two's complement value, cwnd minus the in-flight amount, and is compared signed, without a clamp.
A path over its window therefore ranks by how far it is over, and when no eligible path has room the one least over its window is chosen.

In cycle 1 the headroom of every path is formed in one carry chain as cwnd + acked - sent, with the sent value after forwarding. When sent is below acked the in-flight amount has wrapped, the true value is 2^16 lower, and the sign bit is corrected.

The choice in cycle 2 compares a 21-bit key for each path: the eligible bit, the headroom with its sign bit inverted (so that an unsigned compare orders signed values), and the inverted 3-bit tie-break rank.
Every pair of paths is compared at once, and the winner is the path whose key is above every other.
The ranks of the paths differ, so no two keys are equal and exactly one path wins.
An ineligible path has its eligible bit low and never wins while an eligible path exists.
A segment always has at least one eligible path, because the segmenter discards every WQE whose slot has no enabled path.
When NUM_PATHS is below 8, the enable bits at and above NUM_PATHS are ignored, both for eligibility and for the discard rule, and the offsets of those paths are stored but unused.
Should software write a slot's QP context B while a WQE of that slot is inside the block and leave a segment with no eligible path, the comparison is made over every path with the same key, so the block does not stop.
The length in path units, max(1, ceil(B / 64)), is formed in cycle 0.

The one-hot winner selects the chosen path's precomputed sequence + 1 and sent + length, which were formed in cycle 1 for every path, so cycle 2 holds no adder (see `Path-select loop`_).

Memories
--------

The block has 2 + NUM_PATHS regfiles and four staging macros, 12 macros with NUM_PATHS = 6. Field positions within each word are given in :doc:`interface`, Tables.

=====================  ==================  =========  =======  ==============================================================
group                  macro               count      word     use
=====================  ==================  =========  =======  ==============================================================
QP context A           fakeregfile_128x64  1          slot     next PSN, destination QP, entropy base
QP context B           fakeregfile_128x64  1          slot     entropy offsets, path enables, MTU code, partition key, destination index, IPv6
path banks             fakeregfile_128x64  NUM_PATHS  slot     path sequence, sent, acked, cwnd of one path
payload staging        fakeram7_64x256     4          beat     two banks of 64 beats of 512 bits, each bank a pair of macros (bytes 0 to 31, 32 to 63)
=====================  ==================  =========  =======  ==============================================================

The regfiles have one read port and one write port, both on clk_core, with a bit mask on writes.
Read data appears after the clock edge of the read and holds until the next read.
The write mask lets each writer change only its own fields of a word.
The staging macros have one port, with one read or one write in each cycle.
Every macro sits behind its wrapper (rqpg_regfile_128x64, rqpg_sram_64x256), and each macro clock passes through rqpg_clock_gate with the enable of its port.
The behavioural models of the macros are part of the testbench and are never synthesized.

Writers and priority
~~~~~~~~~~~~~~~~~~~~

===============  =====================  ===========  ====================================================
memory           writer                 write mask   when
===============  =====================  ===========  ====================================================
QP context A     selection              bits 23:0    cycle 3 of every segment
\                register port          bits 31:0    only while selection is drained
                                        or 63:32
QP context B     register port          bits 31:0    only while selection is drained
                                        or 63:32
path bank p      selection              bits 31:0    cycle 3 of a segment that chose path p
\                feedback               bits 63:32   a cycle in which neither the clear nor selection
                                                     writes bank p
\                register port          bits 31:0    only while selection is drained, in a cycle in which
                                        or 63:32     no other writer uses bank p
staging bank     packet read            \-           whenever the ring holds an unread beat and fewer
                                                     than two reads are in flight
\                DMA write              \-           a cycle in which the ring has room and the packet
                                                     read leaves the bank free
===============  =====================  ===========  ====================================================

On the path banks' write ports the priority is the clear, then selection, then feedback, then the register port.
The clear runs only while no segment or feedback word is taken, so in operation the order is selection, feedback, register port.
Selection writes a given bank at most every other cycle, because segments are issued at least two cycles apart, so feedback always finds a free cycle on any bank within two cycles.
The register port writes a table word only after the pipeline has drained (`Table access`_), so its write never meets a selection write, and it waits for a cycle without a feedback write to the same bank.
The masks of selection and feedback are disjoint. The base revision does not merge the two into one cycle. The final revision adds the recycling logic as a writer of bits 15:0, which only shares a feedback write (`Final revision`_).

Reads of the regfiles are made by selection in cycle 0 of every segment and by the register port in a cycle in which selection does not read.

Clear
~~~~~

The memories are not reset.
After the core reset ends, the clear sequencer in rqpg_csr drives clear_active for exactly 128 cycles with clear_slot counting from 0 to 127, and every regfile writes zero at clear_slot in each of those cycles.
clear_done rises in the cycle after the last clear cycle and sets STATUS.clear_done.
While clear_done is low, the WQE intake holds wqe_ready low, feedback is ignored and counted, and table accesses wait.
The staging ring needs no clear, because the payload buffer only reads beats that were written since the reset.

Payload staging
---------------

The staging ring holds 128 beats of 512 bits.
Beat k of the ring is in bank k mod 2 at word floor(k / 2) mod 64, and each bank is a pair of macros that hold bytes 0 to 31 and bytes 32 to 63 of the beat, with shared controls.
Consecutive beats alternate between the banks, so a read stream and a write stream that are out of phase use the two banks in the same cycle without conflict.

DMA beats enter a two-beat skid buffer.
The frame descriptors wait in an eight-entry queue with the beat count ceil(length / 64) already formed, and the write engine takes the next descriptor in the cycle of the frame's first beat, so back-to-back frames lose no cycle.
The first beat of a frame is accepted only while a descriptor is open (pushed, and its pay_tlast not yet taken on the pins).
A beat on pay_* transferred at the end of cycle t is in the skid buffer in t + 1 and is written to its bank at the end of t + 1, unless a read takes that bank.

In each cycle a read, if any, takes its bank, and the write of the oldest skid beat goes ahead only if the ring is not full and its bank is not being read. The read never waits.
Reads and writes both alternate between the banks, so once out of phase they stay out of phase. An odd gap in the read stream (an output beat without a new payload beat, which happens at each packet end) brings them into phase and costs one write stall.

Reads run ahead of the header queue, since every packet takes the next beats of the ring.
A read is issued whenever the ring holds an unread beat and fewer than two beats are in flight between the macros and the head register.
The head register holds the oldest beat not yet taken by the assembler. Because a macro's read data holds until that macro is read again, the head register and the outputs of the two banks form a prefetch window of three beats.
The read decision uses registered state alone, so no macro input depends on the assembler.
The payload buffer tells the assembler how many beats a packet may count on (staged beats): zero while the head register is empty, one while it is full with nothing in flight, and otherwise the number of beats written and not yet taken. A packet that starts against that count finds every one of its beats in the head register in the cycle it needs it.

Frames
~~~~~~

Each frame is checked against its descriptor.

* A frame whose last expected beat carries pay_tlast ends there.
* When pay_tlast comes early, the error is counted once, the beats received are stored whole, and the missing beats are written as zero beats without taking skid beats.
* When the last expected beat has no pay_tlast, the error is counted once, and the beats after it are taken and dropped up to and including the one with pay_tlast.
* The frame of a discarded WQE is accepted and dropped with the same realignment, and its errors are counted like others.

The frame error event reaches rqpg_csr when the write engine reaches the offending beat, a few cycles after the pins.
Bytes of a received beat beyond the WQE's length are stored but never reach a packet.

Packet assembly
---------------

The header formats (Ethernet, IPv4, IPv6, UDP, BTH and RETH) and every header byte are given in :doc:`interface`, Packets.
The header builder delivers each header complete, with the IPv4 checksum and every length, in a 720-bit vector with header byte j in bits 8j+7:8j and zeros from the header length upward.

A packet starts when the output chain is not stalled, the assembler is idle, a header is waiting and the staged beats times 64 cover its payload length.
The header queue entry is popped in that cycle, and beat 0 is formed in the same cycle straight from the header vector. Only for H = 54 does beat 0 also hold payload, in lanes 54 to 63 from the head register.
Header bytes 64 to 89 are kept in a 208-bit register for beat 1 of a long header.

For beats 1 and up, output lane l takes lane l - r of the head beat for l at or above r, where r is H mod 64 (54, 6, 10 or 26). Below r it takes either the header bytes from 64 upward or the upper bytes of the previous payload beat, which a 432-bit register keeps (bytes 10 to 63).
The shift is therefore a four-way AND-OR for each byte with a registered one-hot select. No barrel shifter is needed for four fixed amounts on the 2-byte grid.
Lanes at and above the end of the payload are zeroed by a registered end index, so the pad and everything above it are zero. The ICRC lanes are filled later.
A packet takes ceil(B / 64) head beats. Beat 0 takes one for H = 54 with B above zero, and every later beat takes one until the count runs out.

A packet starts only when its whole payload is staged, so pkt_tvalid never falls inside a packet.

ICRC
----

The ICRC is defined in :doc:`interface`, Packets, ICRC, as the CRC-32 of IEEE 802.3 over eight bytes of 0xFF followed by the masked packet from byte 14.
The block computes it over whole beats as they pass, from a start state of zero, with a state of 32 bits carried from beat to beat.

Starting the register at 0xFFFFFFFF is the same as starting it at zero with the first four bytes of the string inverted, and leading zero bytes do not change a register that starts at zero.
The eight bytes of 0xFF followed by bytes 14 onward are therefore equal, with a start value of zero, to beat 0 of the packet with lanes 0 to 9 set to zero, lanes 10 to 13 set to 0xFF and the invariant fields set to all ones.
No start constant depends on the header length, and the first beat enters the same tree as every other beat.

=================================  ===========================  ===========================
field set to all ones              IPv4 (beat 0 lanes)          IPv6 (lanes, beat 0 or 1)
=================================  ===========================  ===========================
traffic class (TOS)                15                           14 (low nibble), 15 (high nibble)
flow label                         \-                           15 (low nibble), 16, 17
TTL or hop limit                   22                           21
IPv4 header checksum               24, 25                       \-
UDP checksum                       40, 41                       60, 61
BTH reserved byte                  46                           beat 1 lane 2 (byte 66)
=================================  ===========================  ===========================

The mask depends only on the IPv6 bit and on the beat index, so it is a constant pattern for beats 0 and 1 and nothing for later beats.

For each covered beat the new state is the old state advanced over 64 bytes, XOR the CRC of the beat from a zero state.
The covered end E (the end of the pad, counted from byte 0) is always 2 mod 4, because every header length is 2 mod 4 and the payload with its pad is a multiple of four.
The last covered beat therefore ends 4m + 2 bytes short of lane 64, with m from 0 to 15, and the bytes above E are zero.
The tree's columns are taken two bytes back, so that the state is kept in a basis two bytes behind the beat, and on the last covered beat only 4m trailing zero bytes remain to be undone.
The undo is a constant matrix in two groups (0, 4, 8 or 12 bytes, then 0, 16, 32 or 48 bytes), each a four-way select of precomputed products.
All matrices are constants formed in the RTL by constant functions from a serial CRC step, forward and backward.

===========  =====  ==================================================================================================
stage        cycle  logic
===========  =====  ==================================================================================================
tree         6      masks, then 32 XOR reductions over the 512-bit beat (about 256 inputs and 9 XOR levels for each bit)
combine      7      XOR of the term with the state, which is kept advanced by 64 bytes ahead of time. On the last covered
                    beat the undo and the inversion give the ICRC
append       8      the ICRC bytes are ORed into lanes from E mod 64, least significant first, and pkt_tkeep is formed
===========  =====  ==================================================================================================

When E mod 64 is 62, ICRC bytes 0 and 1 go in lanes 62 and 63 and bytes 2 and 3 in lanes 0 and 1 of one more beat.
The ICRC of a beat is therefore complete only two stages after the beat, which is why every beat passes the ICRC stages before the output register.

Flow control
------------

Back-pressure moves upstream stage by stage, and no stage drops a transfer.

#. pkt_tready goes straight to the enables of the output register and of a one-beat skid buffer behind it. The skid buffer takes the beat that was already on its way when pkt_tready fell.
#. The assembler and the ICRC stages advance as one on beat ready, a flop in rqpg_packet_out, so the header queue fills while the output is stopped.
#. Each segment holds one of four credits from its issue until its header leaves the four-entry header queue, and the segmenter issues only with a credit in hand. A segment runs from cycle 0 to its queue write at the end of cycle 4 without a stall, so the queue never overflows whatever the output does. A credit returns 7 cycles after the issue decision that took it when the datapath pops at once, so four credits sustain one segment every two cycles.
#. The segmenter stops and holds its WQE, the WQE queue fills, and wqe_ready falls. wqe_ready is loaded so that the queue has room for the word captured in the cycle it is decided and for one more.
#. On the payload side the ring fills while the assembler is stopped, and pay_tready falls when the skid buffer can no longer drain (`Staging ring and skid sizing`_).

wqe_ready and pay_tready are driven from registers, and pkt_tready goes straight into registers, because each of these ports has about half a cycle of budget (`Port budgets`_).

Feedback
--------

The contract, the units and the counters are given in :doc:`interface`, Feedback.
Feedback may arrive in any cycle, with at most 8 words in any 16 consecutive cycles, which allows one update for every packet at the full packet rate with bursts.

fb_valid, fb_data[41:0] and the inverse of clear_done are registered in every cycle, so a word that arrives in cycle a is handled in a + 1.
There it is ignored and counted (clear not done, or a path of NUM_PATHS or above), merged, appended, or dropped and counted when the queue is full.
The queue is an eight-entry shift register with the oldest entry at its head.
A word for the slot and path of a queued entry replaces that entry's acked and cwnd, since both fields are absolute. The entry being written in the same cycle takes no merge, and the word is appended behind it instead, so the newest word is always written last.
The head is written in every cycle in which selection does not write the head's bank, and otherwise waits one cycle.
Feedback writes bits 63:32 of the bank word and never reads.
The base revision does not capture the congested and timed-out flags. In the final revision merged words take the OR of their flags (`Final revision`_).

The sizing of the queue and the 24-cycle bound are derived in `Feedback queue sizing`_.

Register port and table access
------------------------------

The port protocol, the registers and the waiting rules are given in :doc:`interface`, Registers and Register transfers.

Register bridge
~~~~~~~~~~~~~~~

rqpg_reg_bridge has a register half on clk_reg and a core half on clk_core, each reset only by its own domain's synchronized reset.
One access is in flight at a time. The register half latches the direction, address and write data and then toggles a request bit, and the core half answers with the read data in a register and a toggled answer bit.
The fields and the read data are held stable from the toggle that announces them until the next access, so only the two toggle bits and two levels pass through synchronizers.
The handshake needs clk_core to run more than three times as fast as clk_reg (`Minimum reset length`_), and the nominal 900 and 100 MHz give a ratio of nine. With a slower clk_core the core half can see a register reset too late and run an access whose fields have since been replaced.

===================  ===========  =================================================================================
signal               from, to     meaning
===================  ===========  =================================================================================
request toggle       reg to core  a new access is waiting when it differs from the answer toggle
register running     reg to core  low at the first edge of a register reset, high again after it
core ready           core to reg  rst_core_n high, clear done and no access of a reset register half outstanding
answer toggle        core to reg  equal to the request toggle again when the answer is in its register
===================  ===========  =================================================================================

The register half has three states.

===========  =========================================  ======================================================  ===========
state        condition                                  action                                                  next
===========  =========================================  ======================================================  ===========
idle         reg_req for BRIDGE_STATUS                  reg_ack high, status or zero for a write (a read        acknowledge
                                                        clears aborted)
idle         reg_req and core ready seen                latch the fields, flip the request toggle               wait
wait         core ready seen low (first priority)       reg_ack high, read data zero, aborted set               acknowledge
wait         answer toggle seen equal to request        reg_ack high, read data from the answer register        acknowledge
acknowledge  reg_req low                                reg_ack low                                             idle
===========  =========================================  ======================================================  ===========

An access waits in idle while core ready is seen low.
A register reset clears the state, reg_ack, reg_rdata and aborted, and lowers register running at its first edge. The request toggle is cleared one edge later, so the core half always sees register running fall before the toggle moves and never takes that move for a request.

The core half starts an access when the request toggle it sees differs from its answer toggle, core ready is high and register running is seen high.
It passes the access to rqpg_csr as a one-cycle core_req with the fields held until core_ack.
On core_ack it loads the answer register and flips the answer toggle, but only while core ready is still high, so a register half that was reset in the meantime gets no answer.
While the core half is idle and core ready is low, the answer toggle follows the request toggle that it sees. The answer toggle has no reset, because a reset value could equal the request toggle of a waiting access and complete it. The tracking aligns it after either reset long before core ready rises.
When the core half sees register running low, it marks any access it holds as stale. It finishes that access without an answer, and core ready stays low until it is idle again.

rqpg_csr answers a local register (0x000 to 0x3FF) with core_ack two cycles after core_req.
A table address (0x400 to 0xFFF, including the unlisted 0x600 to 0x7FF, which the control units answer with zero and no write) raises tbl_req in the next cycle, and core_ack follows one cycle after tbl_ack.
The read data of every write is zero.
The counter events are registered once in rqpg_csr before they are counted, so a pulse in the last cycle before a core reset edge is not counted.

Table access
~~~~~~~~~~~~

Table words (addresses 0x400 to 0xFFF) are owned by the control units, and rqpg_csr passes an access to them on the table port (tbl_req held with its fields until tbl_ack).

=========  ========================================================================================================
cycle      action
=========  ========================================================================================================
r          tbl_req rises. The segmenter issues nothing from the end of r, and a segment may still be in cycle 0 in r
s          the first cycle at or after r with clear_done high and no segment in cycles 0 to 3, so every issued segment
           has written back its path word and PSN. QP context A and B are read or written in s. A path bank is read in
           s, or written in the first cycle from s in which the clear, selection and feedback leave that bank free
s + 1      read data registered (the stored word, zero after a write, for 0x600 to 0x7FF and for a path of NUM_PATHS
           or above, with no write)
s + 2      tbl_ack
s + 3      skipped, so that a request still held in that cycle is not taken for a new one
=========  ========================================================================================================

s - r is 0 to 4, so tbl_ack comes 2 to 6 cycles after tbl_req, plus one cycle for every cycle in which a path-bank write waits for feedback on its bank.
A table read returns the stored word, never a forwarded value.
The next segment can be in cycle 0 in s + 4.
The segmenter keeps its own copy of each slot's MTU code and of whether any path is enabled, updated from the write fields in the tbl_ack cycle of a write to the upper word of QP context B (0x501 + 2s).

Clocks and resets
-----------------

The block has two clocks.
clk_core drives every unit but the register half of the bridge, which runs on clk_reg.
The two clocks are asynchronous, and the crossings are exactly these:

==================================  ==============================  ===================================================
source (domain)                     destination (domain)            scheme
==================================  ==============================  ===================================================
request toggle (clk_reg)            rqpg_sync on clk_core           two-flop synchronizer
register running (clk_reg)          rqpg_sync on clk_core           two-flop synchronizer
request fields, 45 bits (clk_reg)   core_we, core_addr, core_wdata  held stable, loaded at least two clk_core cycles
                                    (clk_core)                      after the request toggle reaches its synchronizer
core ready (clk_core)               rqpg_sync on clk_reg            two-flop synchronizer
answer toggle (clk_core)            rqpg_sync on clk_reg            two-flop synchronizer
answer register, 32 bits            reg_rdata (clk_reg)             held stable, sampled at least two clk_reg cycles
(clk_core)                                                          after the answer toggle reaches its synchronizer
rst_core_n (port)                   rqpg_reset_sync on clk_core     reset synchronizer
rst_reg_n (port)                    rqpg_reset_sync on clk_reg      reset synchronizer
==================================  ==============================  ===================================================

The constraints bound the paths between the two clocks in each direction, and the paths from the reset pins, to 1.111 ns, each without a hold check.

Each reset is asserted asynchronously and leaves through its own rqpg_reset_sync, which holds its domain in reset on every edge while the pin is low and on the first two edges after it rises.
Every other flop that has a reset uses the synchronized reset of its own domain as a synchronous reset, and so do the flops of the four synchronizers.

Reset outcomes
~~~~~~~~~~~~~~

The outcome at the ports of a reset of each domain alone and of both together is given in :doc:`interface`, Resets.
Inside the block a core reset clears every valid, counter, pointer and state machine of the core units, and the clear sequencer then zeroes the tables.
The configuration registers and the destination table take their reset values, and the counters are cleared.
A register reset clears only the register half of the bridge and BRIDGE_STATUS.aborted.

For a register access the outcome depends on the phase of the transfer in which the reset falls:

=====  ================================================  =====================================================  ===========================================
phase  state of the transfer                             rst_core_n alone                                       rst_reg_n alone
=====  ================================================  =====================================================  ===========================================
P0     idle                                              the next access waits for core ready                   the next access waits for core ready
P1     reg_req high, waiting for core ready              keeps waiting and completes after the clear            access forgotten, reg_ack stays low
P2     request toggle flipped, fields latched            completes with read data zero and aborted set, never   access forgotten. The core half executes it
                                                         executed                                               once and sends no answer
P3     toggle in the core's synchronizer                 as P2                                                  as P2
P4     rqpg_csr executing the access                     aborted as P2. A write that reached a register or a    the access completes in the core (a write
                                                         table is undone by the reset or the clear              takes effect), and its read data is dropped
P5     answer register loaded, answer toggle flipped     completes normally if the register half sees the       the access has taken effect, reg_ack low
                                                         answer before core ready falls, otherwise aborted.
                                                         A write is undone by the reset
P6     answer toggle in the register synchronizer        as P5                                                  as P5
P7     reg_ack high, waiting for reg_req low             no effect                                              reg_ack falls within one clk_reg cycle
P8     reg_ack low                                       no effect                                              no effect
=====  ================================================  =====================================================  ===========================================

An access that the register half launches after rst_core_n has fallen, but before it sees core ready fall (up to 2T_c + 4T_r, about 42 ns, in the notation below), is in progress and is aborted as in P2.
Both resets together clear both halves. The access in progress is lost, reg_ack is low, and aborted is clear.
When the resets overlap or end in either order, the register half waits in idle for core ready, and the core half keeps core ready low until it sees register running high, has aligned its answer toggle and the clear is done.
An access may start in the first clk_reg cycle after either reset ends, and it then waits for core ready.
After a register reset alone the core half drops core ready within 16.7 ns, and the register half sees it high again about seven clk_reg cycles after rst_reg_n rises.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be low for at least four cycles of clk_reg (40 ns at 100 MHz), with both clocks running.
In the derivation T_c and T_r are the periods of clk_core and clk_reg, 1.111 ns and 10 ns in the figures, L is the time the pin is low, and a crossing wire takes at most 1.111 ns, the bound of the constraints.
A level that reaches the first stage of a two-flop synchronizer at time a is acted on by the receiving logic no earlier than a + 2T and no later than a + 4T of the receiving clock, because the first edge may resolve to the old value.

===================================================  =========================================  =========================================
requirement                                          available                                  needed
===================================================  =========================================  =========================================
every core flop takes its synchronous reset          at least 36 + 2 clk_core edges             1 edge
every register-half flop takes its reset             at least 4 + 2 clk_reg edges               1 edge
request toggle cleared one edge after register       at least 6 reset edges                     2 edges
running falls
core half sees register running low before the       the toggle acts no earlier than            T_c + 4T_c = 5.6 ns
cleared toggle can act                               T_r + 2T_c = 12.2 ns after the fall
register half sees no stale core ready after its     its synchronizer samples from L + 2T_r     core ready low at the stage by 17.8 ns,
own reset                                                                                       met for every L
core half sees a register reset                      register running low for L + 2T_r          4T_c = 4.4 ns
register half sees a core reset                      core ready low for L + 130T_c (the clear)  4T_r = 40 ns
register half aborts before the aligned answer       the answer acts no earlier than            the abort is registered by
toggle can act                                       L + 2T_c + 2T_r = L + 22.2 ns              2T_c + 4T_r = 42.2 ns, so L above
                                                                                                2T_r = 20.0 ns
===================================================  =========================================  =========================================

The last row sets the minimum. After a core reset the core half aligns its answer toggle with the request toggle while core ready is low, and the register half must have taken the abort before it sees that aligned toggle, or it would complete the access with stale data.
Four clk_reg cycles leave two clk_reg cycles beyond that need at any clock rate. Three would leave one, and two would leave none.
The fourth row needs T_r + 2T_c above T_c + 4T_c, so clk_core must run more than three times as fast as clk_reg. With that ratio and four clk_reg cycles of reset every other row holds as well.
Every pipeline of the core domain is cleared in one edge, since all of its valids have synchronous resets.
The clear then keeps core ready low for 128 cycles after the core reset, so the alignment, the rise of core ready and the first new access are far from any race.

Scan and clock gating
---------------------

The block has full scan with 16 chains.
Chain 0 holds the flops on clk_reg and chains 1 to 15 hold those on clk_core, so every chain is on one clock.
Every flop is replaced by an SDFH scan flop after synthesis, and the chains are stitched in placement order.
The synchronizer and reset-synchronizer flops are left out of the chains, so no chain ends on a synchronizer's first stage. They are found by their names (sync_stage in rqpg_sync, reset_stage in rqpg_reset_sync), which they keep after flattening.
scan_en selects shift. In shift mode both clocks run at 100 MHz and the port budgets are 2 ns.
Each clk_core chain covers a horizontal strip of the block with an equal share of the flops, running west along the lower half of its strip and back east along the upper half, so both of its ends lie near the scan ports on the east edge.
In the placement of the 44% outline chain 0 holds 84 flops and chains 1 to 15 hold 14,997 flops, 999 or 1,000 each, so one load of the longest chain takes about 10 us at 100 MHz.

Every clock gate is an rqpg_clock_gate instance (ICGx2_ASAP7_75t_L), which the clock-tree stage may upsize to ICGx4 or ICGx5.
The datapath has one gate for each wide register group, gated by its load enable, and every regfile port and staging macro has its own gate, gated by its port enable.
rqpg_csr has one gate for each stored configuration or destination word (120 gates), enabled by a write of that word or by the reset, so those flops need no hold multiplexer.
scan_en drives the test enable of every gate, so every flop and macro receives the clock during shift.

Floorplan
---------

The outline is a rectangle of about 2:1 with the long edge south.
The streams enter and leave on the south edge, and the clocks, the register port and scan on the east edge.
Because the payload enters and leaves on the same edge, the 512-bit path folds back beside its own pins. The payload band along the south edge holds the input registers, the shifter, the ICRC trees and the output registers lane by lane under their pins, with the staging macros directly north of it.
The byte 0 to 31 staging pair sits over lanes 0 to 31 and the byte 32 to 63 pair over lanes 32 to 63, and each pair is mirrored (MY and R0) so that the pin edges of its two macros face one shared channel.
The regfiles form a control band along the north edge, with the selector between the path-bank pairs, and the units that serve the WQE, feedback and register pins form a column at the east end.
Every macro has its pins on one edge on M4 and is blocked on M1 to M4, so signals can pass over the macros on M5 to M7.
Signals are routed on M2 to M7 and clocks on M4 to M7. M1 holds the cell pins and the rails.
The macros are found by query in the floorplan script (by master name, by instance name for the regfiles, and for the staging halves by tracing forward from pay_tdata[0] and pay_tdata[511]), and every macro is locked in place.

Outline
~~~~~~~

The outline is sized from the utilization target of 44%, measured on the placed database after scan replacement, with taps and end caps and without fill, before the clock tree.
Scan replacement of a DFFHQNx1 (0.292 um2) by an SDFHx1 (0.365 um2) adds 0.073 um2 for each flop.
Taps and end caps (TAPCELL, 0.029 um2) are placed every 25 um in each row and at both ends of every row segment that the macro halos leave.

=====================================  ==========================  ============  ================  ========================
item                                   basis                       plan (um2)    first synthesis,  placed, 44% outline
                                                                                 NUM_PATHS = 6     (um2)
                                                                                 (um2)
=====================================  ==========================  ============  ================  ========================
fakeregfile_128x64                     8.36 x 33.6 um each, 10 in  2,809         2,247             2,247
                                       the plan, 8 with
                                       NUM_PATHS = 6
4 x fakeram7_64x256                    33.25 x 46.8 um each        6,224         6,224             6,224
standard cells                         46,000 cells in the plan,   8,000         9,544             9,853 (69,118 cells,
                                       68,045 at synthesis                                         with port and repair
                                                                                                   buffers)
scan replacement                       11,000 flops in the plan,   800           1,100             1,101 (15,081 flops)
                                       15,093 at synthesis
taps and end caps                      0.029 um2 each              200           200               185 (6,350 cells)
total on the placed basis                                          18,033        19,316            19,611
core area                              44% for the estimates       41,000        43,900            44,619 (43.95%)
outline                                2:1                         286 x 143 um  296 x 148 um      299.376 x 149.04 um
=====================================  ==========================  ============  ================  ========================

The plan's trial outline of 280 x 140 um placed the first eight-path netlist at 52.3%, so the core was widened to 308 x 154 um, where the same netlist placed at 43.2%.
NUM_PATHS was then set to 6, the value within 6 to 8 that comes nearest the size estimate, and the outline was set again from the six-path netlist's own placement.
In the 308 x 154 um core that netlist placed at 41.40%, with 11,148 um2 of cells (scan flops, taps and end caps included) and 8,472 um2 of macros.
At 44% those 19,620 um2 need a core of 44,591 um2.
The core is therefore 299.376 x 149.04 um (44,619 um2), the smallest outline near 2:1 that holds them at 44% or below with its width on the 0.432 um grid and its height on the 2.16 um grid (693 and 69 steps).
The core margin is 2.16 um on every side, so the die is 303.696 x 153.36 um.
The same netlist places there at 43.95%, with 11,139 um2 of cells (last column of the table).
The final revision adds about 8% to the cell area. On the same basis that is 12,030 um2 of cells and about 46.0%, 2 points under its limit of 48% in the same outline.

The 44% figure set the outline once, at RTL freeze. Later placements of the base revision keep that outline, and their utilization is reported on the same basis without a ceiling, since repair and hold buffers move it. The final revision is held to 48% in the same outline.

Bands and channels
~~~~~~~~~~~~~~~~~~

The figures of this section and of the two on pins were measured on the placed database of the 44% outline, whose rows start 2.16 um above the die edge.
The floorplan fixes only the macros, their halos and the channel blockages. The units lie where the placer puts them, and the table gives where the bulk of each unit's flops ended up.

=================  ==================  ===================================================================================
band               position (um)       content
=================  ==================  ===================================================================================
payload band       y 2.16 to 43.20     the port registers of both streams, the shifter and merge, the ICRC trees and most
                                       of the header builder, whose queue feeds the assembler, 41.04 um under the lanes
staging row        y 43.20 to 90.00    the four staging macros, 46.8 um high
logic strip        y 90.00 to 116.64   rqpg_csr with the destination table, the selection registers and the wires between
                                       the control band and the payload band, 26.64 um
control band       y 116.64 to 151.20  the regfiles, 0.96 um below the north edge of the core. West of the QP context pair
                                       (x 2.16 to 101.7) only part of rqpg_csr is placed, which fills about 15% of that area
east column        x 252.87 to 301.54  WQE intake, segmenter, register bridge and feedback capture, beside their pins,
                                       48.7 um wide
=================  ==================  ===================================================================================

=======================  ====================================  ===========  ========  ========
group                    instance                              orientation  x (um)    y (um)
=======================  ====================================  ===========  ========  ========
staging, bytes 0 to 31   u_payload_buffer.g_bank[0].g_half[0]  MY           34.128    43.200
\                        u_payload_buffer.g_bank[1].g_half[0]  R0           87.264    43.200
staging, bytes 32 to 63  u_payload_buffer.g_bank[0].g_half[1]  MY           144.720   43.200
\                        u_payload_buffer.g_bank[1].g_half[1]  R0           197.856   43.200
QP context               u_qp_context.u_context_a              MY           103.680   116.640
\                        u_qp_context.u_context_b              R0           123.984   116.640
path banks               u_path_select.g_bank[0].u_bank        MY           141.264   116.640
\                        u_path_select.g_bank[1].u_bank        R0           161.568   116.640
\                        u_path_select.g_bank[2].u_bank        MY           174.248   116.640
\                        u_path_select.g_bank[3].u_bank        R0           194.400   116.640
\                        u_path_select.g_bank[4].u_bank        MY           224.208   116.640
\                        u_path_select.g_bank[5].u_bank        R0           244.512   116.640
=======================  ====================================  ===========  ========  ========

The positions are the lower-left corners of the macros, and every macro is locked.
Every macro origin lies on the 2.16 um row grid in y, which puts every macro pin on an M4 track in both R0 and MY.
In x the origins lie on the 0.432 um grid of eight placement sites, except that of path bank 2, which is placed 4.32 um east of bank 1 without rounding and sits 0.152 um off the grid. Its pins are on M4 tracks all the same, because M4 runs east-west.
Each staging pair is centred over the pin span of its lanes (x 22.08 to 132.51 um and 132.67 to 243.10 um). The regfiles stand in mirrored pairs, two path-bank pairs west and one east of a 21.45 um gap for the selector, with the QP context pair 8.9 um west of them.
Back-to-back macros (their edges without pins facing) are 4.32 um apart.

Every macro has a halo of 2 um in which no cell is placed and the rows are cut, and every channel between two pin edges has a soft placement blockage, so the global placer leaves it empty and the hold and repair buffers at the macro pins find room there.

=================  ============  ====================================  ==========================================
channel            width (um)    nets of the pair                      vertical tracks (M3, M5, M7)
=================  ============  ====================================  ==========================================
staging pair       19.89         about 1,040 (write data, read data,   about 1,270 before power straps
                                 address and controls of two macros)
regfile pair       11.79 to      about 420 (read data, write data,     about 750 before power straps
                   11.94         write mask, addresses and enables)
=================  ============  ====================================  ==========================================

The pins leave each macro on M4 into its channel, and the channel is wide enough for every net of the pair to turn south on a vertical track there without crossing a macro.
The hold buffers need far less: the 528 inputs of a staging pair over the 173 rows of its 46.8 um edge are about three small buffers for each row, and a regfile pair needs less than half of that.
The widths of the pairs' channels differ by up to 0.15 um because of the 0.432 um grid. They do not depend on the outline.

South pins
~~~~~~~~~~

The south edge holds 1,353 pins, west to east in the transport block's order:

=========================================================================  =====
group                                                                      pins
=========================================================================  =====
byte lanes 0 to 63, each with pay_tdata[8i+7:8i], pay_tkeep[i],             1,152
pkt_tdata[8i+7:8i] and pkt_tkeep[i] (18 pins a lane)
stream controls (pay_tvalid, pay_tready, pay_tlast, pkt_tvalid,             6
pkt_tready, pkt_tlast)
wqe_valid, wqe_ready, wqe_data[127:0]                                      130
fb_valid, fb_data[63:0]                                                    65
total                                                                      1,353
=========================================================================  =====

The M5 tracks (0.048 um pitch, offset 0.012 um) and the M7 tracks (0.064 um pitch, offset 0.016 um) coincide every 0.192 um.
The pins are therefore placed at a pitch of 0.192 um, alternating between M5 and M7 from M5 at the west end, so the pins on one layer are 0.384 um apart (8 M5 tracks or 6 M7 tracks), and the row of 1,353 pins takes 259.6 um centred on the edge. The next pitch on which both layers' tracks coincide, 0.288 um, would need 390 um.
The row runs from x 22.08 um (pay_tdata[0]) to x 281.69 um (fb_data[63]).
Each lane takes 3.46 um, so the 64 lanes cover 221 um from the west end of the row, and the controls, WQE and feedback pins the last 38.6 um, mostly under the east column.
A pin is as wide as its layer's minimum width and 0.192 um deep.

East pins
~~~~~~~~~

The east edge holds the clocks, the resets, the register port and scan, 116 pins alternating between M6 and M4, from M6, at a pitch of 0.384 um.
clk_core is at the middle of the edge (y 76.62 um), and the rest run north from it: clk_reg, rst_core_n, rst_reg_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_in and scan_out.
The row takes 44.2 um of the edge and ends with scan_out[15] at y 120.78 um.

Power grid
~~~~~~~~~~

=====  ===========  ======================  ==========  =====================================================
layer  width (um)   pitch (um)              direction   use
=====  ===========  ======================  ==========  =====================================================
M1     0.018        0.54                    horizontal  rails along the rows
M2     0.018        0.54                    horizontal  rails along the rows, joined to M1 and M5
M5     0.12         2.7                     vertical    straps over the logic and over each macro
M6     0.288        5.4                     horizontal  straps over the logic and the macros
M7     0.288        5.4                     vertical    straps over the logic and the macros
M8     1.4          5.0, a VSS and a VDD    horizontal  mesh under the bumps, supply pins of the block
                    strap 2.5 um apart
M9     1.4          5.0, a VSS and a VDD    vertical    mesh under the bumps, supply pins of the block
                    strap 2.5 um apart
=====  ===========  ======================  ==========  =====================================================

The macros' supply pins are M4 bars across their width, which the M5 straps over each macro take up to M6.
The via arrays between M6 and M9 are given explicit cut pitches, because the grid generator otherwise spaces their cuts below the deck's rule.

The chip feeds the block from a micro-bump array directly above it, with 20 um pads on a 40 um pitch in both directions and VDD and VSS alternating in both directions.
The array is centred on the die. For a die of W x H um its first column lies fmod(W - 20, 40) / 2 + 10 um from the west edge and its first row fmod(H - 20, 40) / 2 + 10 um from the south edge, and the bump nearest the south-west corner is VDD.
The die of 303.696 x 153.36 um therefore has 8 columns from x 11.848 um and 4 rows from y 16.68 um, 16 bumps on each rail.
The M8 and M9 straps are aligned to the array, VSS 1.25 um before and VDD 1.25 um after each bump's centre line, so every pad covers four straps of its own net on each layer. Each net has 30 straps on M8 and 60 on M9, and the spacing of 1.1 um meets the rule for wires over 1 um wide.
The IR analysis feeds each net where its own M8 and M9 straps cross under one of its pads, 16 points a pad and 256 a rail.
The grid script derives the array and these points from the die, and the points are copied into the sign-off configuration, so they must be written again whenever the outline or the mesh changes.

On the database of the 44% outline the aligned mesh lowered the static drop from 1.33% on VDD and 1.35% on VSS, with the earlier mesh of 1.6 um straps every 10.8 um, to 0.78% and 0.63% (`Power and IR drop`_).
Finer straps on M6 or M7, or M5 straps every 1.35 um over the macros, gained at most 0.08 points in trials and were not taken.

Clock tree
~~~~~~~~~~

Both clocks enter on the east edge.
The clk_core tree is built from there and balanced for the port registers along the south edge, because the port budgets count from the mean clock arrival at those registers.
Every clock gate drives a tree of its own below it.
The CSR's gates are moved to the centre of their registers before the tree is built. Placement puts them side by side beside the decode that drives their enables, while the 16 or 32 registers of each gate spread along the header lanes that read them, so their root nets would all leave from one spot.

Sign-off holds every clock pin to 60 ps of slew at the typical corner. The tree is built and judged at the slow corner, so the constraints of both modes set ``set_max_transition -clock_path`` to the slow-corner value that keeps a pin within 60 ps at TT.
On the routed layout of the second ECO stage (sign-off's extraction), the 418 clock pins between 50 and 70 ps at TT were 1.066 to 1.25 times slower at SS. The limit at SS is therefore 60 x 1.066 = 63.96 ps, rounded up to 64 ps.
The tree builder sizes its nets against the Liberty limit of 320 ps and does not read the constraint, so the clock-tree stage repairs every clock net with a load over the limit: first a stronger driver, then one buffer for each group of loads within 20 um of each other.
It repairs to 80% of the limit (51.2 ps) on placement parasitics, because routed clock nets come out longer than the estimate.
After the tree, branches whose latest register is a delay step (40 ps at SS) or more ahead of the 99th percentile of all registers are delayed, and early branches of one net that stand within 20 um of each other share one delay buffer at their centre, so that no net carries a row of delay buffers.
scripts/check_clock_slew.tcl reads the slew at every pin of the tree (buffers, gates and clock pins) at each corner and mode on the final layout, and make signoff fails where one is over the limit.

Timing budgets
--------------

Path-select loop
~~~~~~~~~~~~~~~~

Cycle 2 was the critical cycle of the loop in the plan.
With the adders in cycle 2, three levels of a 20-bit maximum tree (about 870 ps with the buffering of the select lines) followed by the 16-bit sent adder (172 ps), with flop overhead, 5% OCV and 33 ps of uncertainty, came to about 1,223 ps against 1,111 ps.
The adders are therefore in cycle 1, which forms sequence + 1 and sent + length for every path, and cycle 2 only compares and selects. Removing the adder and its share of the derate leaves an estimate of about 1,050 ps, about 60 ps inside the period.
The RTL replaces the tree with one level of pairwise comparisons (NUM_PATHS x (NUM_PATHS - 1) / 2 comparators of 21 bits, 15 for six paths) followed by an AND of the results for each path and a one-hot AND-OR select, which is shallower than the three tree levels of the estimate.
Cycle 1 holds the macro read (about 240 ps), the forwarding multiplexer, the headroom carry chain and the adders, which run in parallel across paths.
At the first synthesis, timed at SS with ideal clocks, no wires, 5% OCV and 33 ps of uncertainty, the worst path of the loop is the cycle-1 headroom, 22 levels from the bank read data, with 360 ps of slack.
The regfiles' read data converge on the selector and its write-back fans out to every bank again, so the wires take part of that slack.
Placed with six paths in the 308 x 154 um trial core and timed at SS with ideal clocks, cycle 1 has 228.1 ps of slack from the bank read data (239.8 ps after the edge) through forwarding and the headroom adder, and cycle 2 has 412.4 ps from the headroom registers through the comparisons to the chosen path.
These figures leave out clock skew and the wires of routing, and the sign-off timing of the routed layout replaces them.

Destination lookup
~~~~~~~~~~~~~~~~~~

The destination table is 16 entries of 208 bits (MAC, IPv4 and IPv6 address), 3,328 flops in rqpg_csr.
The header builder's dest_index selects an entry through a combinational 16:1 multiplexer, so dest_index drives the selects of a multiplexer over 3,328 flops.
dest_index must therefore come straight from a flop in the header builder, and dest_mac, dest_ipv4 and dest_ipv6 must be registered in the header builder with no logic in front, with the two units placed close together.
A standalone trial placement of rqpg_csr put this path at about 0.72 ns of the cycle, most of it in the buffer tree of dest_index. The figure was taken without OCV and is an estimate.
The floorplan does not place the two units. In the placement of the 44% outline rqpg_csr lies mostly in the logic strip and the header builder mostly in the payload band, and no path of the block has less than 118.3 ps of setup slack at SS with ideal clocks.

Port budgets
~~~~~~~~~~~~

The external delays of every port are listed in :doc:`integration`, Port budgets. They count from the mean clock arrival at the block's port registers and leave the following time inside the block:

=========================  ===============================================
ports                      left inside the block in each direction (ps)
=========================  ===============================================
wqe_*                      611 of 1,111
pay_*                      666 of 1,111
pkt_*, fb_*                556 of 1,111
reg_*                      6,000 of 10,000
every port in shift mode   8,000 of 10,000
=========================  ===============================================

After the uncertainty of 33 ps and the setup or clock-to-output time of the port register, each clk_core port has roughly half a cycle for the wire and buffer between its pin and its register.
Every input therefore goes straight into a register, every output comes straight from one, and the ready signals are registered at both ends (wqe_ready and pay_tready are flops, and pkt_tready goes only to flop enables and the clock gate of the output register).
The port registers are placed beside their pins.
At the first synthesis (ideal clocks, no wires) pkt_tready reaches the enables of the 576 output skid flops with 321 ps of slack, and pay_tvalid reaches the pay_tready flop with 340 ps. The buffer trees and the wires along the south edge must fit into that.
The write-mask pins of the regfiles are driven by single gates with 32 or 64 pins each (up to 320 fF) and are buffered at the floorplan stage, since synthesis leaves them unbuffered.

Performance
-----------

Packet rate
~~~~~~~~~~~

A segment is issued at most every two cycles, so the block sends at most one packet every two cycles, 1 / (2 x 1.111 ns) = 450.045 Mpps.
The bench figure is measured over a steady-state window as :doc:`interface`, Performance, defines it (from the first beat of a packet to the first beat of a later packet, at least 200 packets), because the target equals the ceiling and a window that included the pipeline fill would read low (about 447.8 Mpps for 1,000 packets counted from the first WQE).

Payload rate
~~~~~~~~~~~~

Every packet starts on a beat, so a packet of H header bytes and a full MTU of M payload bytes takes ceil((H + M + 4) / 64) beats, and at least two cycles.
The payload rate is 8M / (cycles x 1.111 ns).

======  ================  ================  ================  ================
MTU     IPv4 (H = 54)     IPv4 with RETH    IPv6 (H = 74)     IPv6 with RETH
                          (H = 70)                            (H = 90)
======  ================  ================  ================  ================
256     5 beats, 368.7    6 beats, 307.2    6 beats, 307.2    6 beats, 307.2
512     9 beats, 409.6    10 beats, 368.7   10 beats, 368.7   10 beats, 368.7
1024    17 beats, 433.7   18 beats, 409.6   18 beats, 409.6   18 beats, 409.6
2048    33 beats, 446.9   34 beats, 433.7   34 beats, 433.7   34 beats, 433.7
4096    65 beats, 453.8   66 beats, 446.9   66 beats, 446.9   66 beats, 446.9
======  ================  ================  ================  ================

Rates are in Gb/s. 400 Gb/s therefore holds from MTU 1024 for every header, and at MTU 512 only for IPv4 packets without RETH (SEND, and the later packets of an RDMA WRITE).
RETH is carried only by the first packet of an RDMA WRITE, so a stream of long messages runs at the rate without RETH.
The input side is never the limit, because a full packet's payload is M / 64 beats on pay_*, one fewer than it takes on pkt_*.

Latency
~~~~~~~

A segment that enters selection in cycle 0, with its payload staged and the output free, has its header in the queue in cycle 5 and its first beat on pkt_* in cycle 9, one cycle inside the limit of 10.

============================================================  =======
step                                                          cycles
============================================================  =======
wqe_* transfer in cycle T to the skid register, which         1
bypasses the empty queue and is taken by the segmenter
issue decision                                                1
issue to cycle 0                                              1
cycle 0 to hq_valid (header written at the end of cycle 4)    5
hq_valid to the first beat on pkt_*                           4
total from the wqe_* transfer                                 12
============================================================  =======

A zero-length WQE into an idle block therefore has its first beat 12 cycles after its wqe_* transfer, inside the limit of 13 cycles (:doc:`interface`, Performance).
wqe_ready rises one cycle after clear_done.

Feedback queue sizing
~~~~~~~~~~~~~~~~~~~~~

Selection writes one bank at most every other cycle, so in any two consecutive cycles with a word queued at least one word is written, even when every word is for the bank that selection writes.
In the final revision a head may also wait for the read of its operands (`Drain test`_). A head without them in cycle t had no read in t - 1 because a segment was in cycle 0 then. It is read in t, in which no segment can be in cycle 0, and written in t + 1, in which selection writes no bank because no segment was in cycle 0 in t - 2. A head that has its operands and finds its bank written in t keeps them and is written in t + 1.
So the same holds in both revisions, whatever the flags of the words and the marks of their paths, and the bounds below hold for both, apart from table accesses in the final revision.
Under the contract at most A(L) = 8 floor(L / 16) + min(L mod 16, 8) words arrive in any L consecutive cycles.
Take the busy period of the queue that holds a word arriving in cycle a, starting with an arrival in cycle x into an empty queue, with L = a - x + 1.
The word and those ahead of it number at most A(L), the queue is written from x + 2, and the word is therefore written by cycle x + 2A(L) + 1, at most 2A(L) - L + 2 cycles after its arrival.
That is at most 10 cycles (at L mod 16 = 8), against the 24 cycles of the contract. A burst of 8 words with different keys into an empty queue, all for the bank that selection writes in the unfavourable phase, reaches the bound.
The occupancy is at most A(8) - 3 = 5 entries, so the eight entries leave three spare and no word is dropped within the contract.

In the final revision a ready table access also holds a head that may test, in at most three cycles in which pending recycles fall due and in its own cycle (`Register accesses`_). In return selection stops issuing from the table request on and writes no bank from four cycles later until the access has been acknowledged.
When segments alternate with the reads, the queue writes exactly one word in two cycles and has no write to spare, so the argument above no longer bounds it. An exhaustive search of the queue's service (model/feedback_queue.py, run by make model) over segment issue, bank conflicts, pending recycles, cancels and table accesses finds at most four cycles in a row without a write, at most 12 cycles from arrival to write and at most 6 entries. It gives the same bounds with accesses 12 cycles apart, closer than the register bridge's handshake through two synchronizers each way allows.
Before the first flagged write, a flagged word that merges into a head waiting for its bank can make the head wait one more cycle for its read, once after each reset. With that cycle the search gives 14 cycles and 7 entries, still within the contract.

Staging ring and skid sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet leaves only when its whole payload is staged, and the largest payload is 64 beats at MTU 4096.
To send at the full rate, the ring must hold the packet being read and the whole of the next packet being written, which is 128 beats.

pay_tready is a flop, loaded for the next cycle with the condition that the skid buffer will hold at most one beat after this cycle's arrival and drain, and that a frame descriptor is open.
pay_tready is therefore high in a cycle only if the skid buffer holds at most one beat at its start, and at most one beat arrives in a cycle, so the skid buffer never holds more than two beats whatever the ring and the banks do.
A write stall that fills the skid buffer lowers pay_tready for one cycle.
At MTU 4096 in IPv4 a packet takes 65 output beats for 64 payload beats, and the one write stall of each packet uses that spare cycle, so DMA at one beat a cycle still keeps the ring ahead of the output. A gap in pay_tvalid then delays the output, but 400 Gb/s needs only one packet every 73.7 cycles.

Power and IR drop
-----------------

Static IR drop is held to 3% of the supply on each rail (VDD and VSS), with the supply applied at the feed points under the bumps (`Power grid`_).
The drop of the package and the bumps is the chip's share of the same 3% and is not part of the block's figure.
The macros are budgeted at 3 mW for each fakeregfile_128x64 and 4 mW for each fakeram7_64x256, 40 mW for the 12 macros with NUM_PATHS = 6.

The kit's macro Liberty gives 1.345 pJ on each clock edge for every clock pin, which on two ungated regfile clocks at 900 MHz would be 4.84 mW.
Each regfile's read and write clocks are therefore gated by their port enables, and a staging macro's clock by its enable, so the power of a macro follows its activity in the workload.

The activity for the analysis is that of the testbench's workload run (``+test=workload +seed=2``) over its steady-state window, the window of its payload-rate figure (4,409.6 to 20,697.9 ns, about 14,660 cycles).
It comes from a zero-delay simulation of the placed netlist, which annotates every pin.
The window is the sustained 400 Gb/s case. Over the whole run, with the reset, the clear and the configuration, a staging macro would average 2.68 mW instead of 4.01 mW.
OpenROAD's default activity is not used, because it adds the input densities at every XOR level and so made the ICRC trees draw 56 mW, against 3.7 mW for all XOR cells in the workload.

power.macro_mw in the sign-off configuration adds to each macro what the power that the timer reports for it at the workload falls short of 3 mW or 4 mW, so that every macro is analysed at about its budget.

==================================  ==================  ===============  =============
macro                               timer, workload     power.macro_mw   analysed
                                    (mW)                (mW)             (mW)
==================================  ==================  ===============  =============
fakeregfile_128x64, 8 instances     0.17 to 0.20        2.84             3.01 to 3.04
fakeram7_64x256, 4 instances        2.51                1.49             4.00
all 12 macros                       11.6                \-               40.25
==================================  ==================  ===============  =============

The timer leaves out the per-bit internal energy that the macros' Liberty gives on their bus pins.
Counted by hand from the Liberty, a staging macro reaches 4.01 mW at the workload and would need no addition. The shortfall is taken against the timer's figure, because that is the power the analysis sees.
The macro figures rest on typical-only Liberty views and are estimates.

The figures below come from OpenROAD's static analysis at placement, with ideal clocks, on the database of the 44% outline, with the workload's activity and the feed points of `Power grid`_.

=================  ======================================  ==============  ==============
corner             power (mW)                              VDD             VSS
=================  ======================================  ==============  ==============
typical, 0.7 V     62.2 (cells 22.0, macros 40.25)         0.78% (5.5 mV)  0.63% (4.4 mV)
slow, 0.63 V       58.7 (cells 18.4, macros 40.25)         0.85% (5.4 mV)  0.78% (4.9 mV)
=================  ======================================  ==============  ==============

The typical corner is the sign-off case.
The worst VDD spot is the clock gate of the ICRC append stage, which drives its whole register group before the clock tree exists. The worst VSS spot lies over QP context B and path bank 0.
The clock tree, hold buffers and repair add power, and the drop grows with it.
Sign-off's ir check on the routed layout gives the block's figure, and the package and the bumps must stay within what it leaves of the 3%:

========  ===============================================================  ============  ============  ==========  ==========
revision  run                                                              VDD           VSS           left, VDD   left, VSS
========  ===============================================================  ============  ============  ==========  ==========
base      ``signoff run signoff/rqpg.toml -D layout=eco_fix`` at commit    1.93%         0.64%         1.07%       2.36%
          4fb02b3, on the fourth ECO round's layout (SIGNOFF PASS)
final     ``signoff run signoff/rqpg_final.toml -D layout=final``          2.79%         0.64%         0.21%       2.36%
          at commit 4c9a92c, on the routed layout
          before any ECO round (hold, slew and one
          short fail)
========  ===============================================================  ============  ============  ==========  ==========

Final revision
--------------

The final revision adds path recycling.
It is delivered as a patch that is applied to a copy of the RTL and testbench and built by the same scripts in the same outline, macro positions and pin positions.
Its rules were settled with the message model and checked cycle by cycle with the pipeline model (:doc:`models`), whose negative runs show the failure that each rule prevents.
In this section f is the cycle in which the feedback queue writes a word into the path bank, and (s, p) is the word's slot and path.

Marks
~~~~~

A feedback word with congested or timed out set marks its path recycling when it is written, whether or not the path is enabled or already marked.
Words for the same slot and path that merge in the feedback queue take the OR of their flags, so that no flag is lost.
The marks are a table of 128 x NUM_PATHS control flops. rst_core_n clears every mark, and the clear leaves them as they are, because feedback is ignored until clear_done, so every mark is zero when the clear ends.

The mark set by a feedback write in cycle f is stored at the end of f.
A segment reads its slot's marks in cycle 0, as stored at the start of that cycle, and registers them. In cycle 1 a marked path is not eligible.
A segment in cycle 0 in cycle f therefore does not see the mark of that cycle's write and may still take the path, and every segment in cycle 0 from f + 1 sees it and never takes the path.

A segment enters cycle 0 only when at least one of its slot's enabled paths below NUM_PATHS is unmarked in the marks that cycle 0 will read.
The issue decision is made one cycle earlier, so it adds the mark that the feedback write of its own cycle sets (a bypass). A mark cleared in the cycle of the decision is seen by the next decision.
The segmenter keeps a copy of each slot's path enables below NUM_PATHS for this, updated like its copy of the MTU code.
A segment whose enabled paths are all marked waits at the head of selection, and the segments behind it wait too, those of other slots included, so the WQE queue fills and wqe_ready falls.
The wait ends when one of those paths is recycled or has its mark cleared by a register write. A recycle follows from the drain, because acked and sent count the same path units (:doc:`interface`, Feedback). A congestion-control block that never acknowledges the packets of such a path stops the whole port.

Drain test
~~~~~~~~~~

Every feedback write to a path that is marked after the write (its word is flagged or the path was already marked) makes a drain test in f. It compares the acked being written with the sent of (s, p) as stored at the start of f.
A test that passes sets the path sequence to zero in the feedback write itself (bits 15:0 beside bits 63:32, since the masks are disjoint), so a test never takes a write cycle of its own.

A segment that was in cycles 0 to 2 in f may still take the path, because it read the marks before the write of f set them, and its write-back would raise sent. Every segment that enters cycle 0 from f + 1 on sees the mark and never takes the path.
The recycle that follows a passing test is therefore made in f when no segment is in cycles 0 to 2 in f, and otherwise 3 cycles later, in f + 3, when every such segment has written back. This recycle is pending from f to f + 3.
A pending recycle is cancelled when selection writes back the path in f + 1 to f + 3. That write-back also writes the sequence that the segment read before f, so the path is left as if the test had not passed, and it stays marked.
It is also cancelled by a test of the path in f + 1 to f + 3 that fails, because the recycle must follow the last acked written. The path then stays marked on its old offset with its sequence at zero, which only a register read shows, since no segment takes a marked path.
A test that passes while a recycle of its path is pending adds nothing, because a segment that had taken the path since would have made the test fail.
When a pending recycle falls due in f, a passing test at the feedback write of f becomes pending too, so at most one recycle is made in a cycle. At most one recycle is pending for a path and at most three are pending at once.

The operands of a test are the stored sent of (s, p) and the offsets of slot s. In every cycle in which no segment is in cycle 0 and no table access acts, the path word and QP context B are read for the head of the feedback queue in the next cycle.
The words read are brought up to date with the writes of their own cycle (sent from selection's write-back register, the offsets from that cycle's recycle) and kept, and every later write-back of the path, recycle of the slot and table write of the path's sent or the slot's offsets is applied to the kept copy, so a head that waits keeps its operands.
A head may test when its word is flagged or, once a flagged word has been written since rst_core_n, whatever its word, which keeps the marks out of the queue's own timing. A head that may test waits until it has its operands. Before the first flagged write only a flagged head waits, and reads are made only for a flagged word in the input register or in the first two entries of the queue, so the base revision's timing of every port holds until the first flag.

Recycle
~~~~~~~

A path whose drain test passes is recycled in f or, when the recycle is pending, in f + 3 unless it is cancelled.
It gets a new entropy offset and its mark is cleared, with one write of the path's offset field (bits 4p+3:4p) in QP context B at the end of the recycle cycle. The path sequence was set to zero by the write of the test, and sent and acked are not changed.
A segment in cycle 0 in the recycle cycle reads the old offset with the mark still set and does not take the path. From the next cycle a segment reads the new offset, sequence zero and no mark.
A flagged word written to the path in the recycle cycle counts as written before the recycle, so the recycle clears the mark that the word sets. A mark set and a mark cleared on different paths in one cycle both take effect. A recycle and a register write never clear a mark in the same cycle, because a table access waits while a recycle can be made.

The new offset is the lowest 4-bit value that no path of the slot below NUM_PATHS has, enabled or not, the path's own offset included, taken from QP context B as stored at the start of the recycle cycle. The offsets of paths at and above NUM_PATHS are neither counted nor changed.
With NUM_PATHS = 6 at least ten values are free, and the new offset always differs from the old one. The bench predicts the UDP source port from it.
The rule looks only at the offsets that the slot holds, so a path recycled twice in a row can return to the offset it had before the first recycle, and a path can take the offset that another path of the slot has just left. A recycle gives an offset from 0 to NUM_PATHS.
A disabled path with nothing outstanding passes the test at its feedback write and is recycled at once or 3 cycles later.

Writers and ports
~~~~~~~~~~~~~~~~~

The recycling logic is a third writer of the path banks (bits 15:0, only within a feedback write) and a second writer of QP context B (the offset field).
It reads the path banks and QP context B only in cycles in which no segment is in cycle 0, and selection reads them only in cycle 0, at most every other cycle.

==================  =========================================================================================================
port                use by the recycling logic
==================  =========================================================================================================
path bank write     the sequence reset of a passing test, in the feedback write that makes the test. No cycle of its own
QP context B write  the offset of a recycle. The clear comes first, and the register port waits while a recycle is pending
path bank and QP    the operands of the next feedback head, in a cycle without a segment in cycle 0. Selection and table
context B read      reads come first
==================  =========================================================================================================

The recycling logic therefore never stops selection and never takes a write cycle of a path bank, and selection issues a segment whenever the base revision would, except while every enabled path of its slot is marked (`Marks`_).
Outside table accesses a feedback head waits for its operands at most one cycle, and `Feedback queue sizing`_ gives the bounds of the final revision with table accesses, within the contract for any feedback.
On the path banks the order is the clear, selection, feedback with the sequence reset, and the register port. On QP context B the clear comes first, and the recycle and the register port never meet, because a table access waits while a recycle can be made.

Register accesses
~~~~~~~~~~~~~~~~~

A table access is ready in every cycle in which it meets the conditions of cycle s in `Table access`_, and in the final revision s is the first such cycle in which no recycle is pending. While it is ready, a feedback head that may test is held in a cycle in which a pending recycle falls due, so that no recycle is armed behind it, and in the cycle of the access itself, so that no test or recycle meets it. Selection has drained, so every other test is made at its write and recycles at once.
At most three recycles are pending when the access becomes ready, and none is armed while it waits, so s - r exceeds 4 by at most three cycles.
Every drain test and recycle that has started is therefore complete before a table read or write, and a register read never returns a word between a test and its recycle. The table write of a path word acts in s once a flag has been written, because selection has drained, the head is held and no recycle is pending. Before that an unflagged head is not held and can take the bank first, as in the base revision. A table write of a kept operand updates the kept copy (`Drain test`_).

A register write to either half of a path word clears that path's mark at the end of its write cycle without giving it a new offset, so a slot that software sets up again never inherits a mark. No drain test is made and no recycle is pending in that cycle. A flagged feedback word written later marks the path again.
A register write of QP context B changes no mark. A recycle after it computes the new offset from the offsets as written and changes only the recycled path's field, and a recycle before it is overwritten by the written word. A read-modify-write of the offsets around a recycle therefore gives the recycled path its old offset back without a mark, and software must not write the offsets of a slot for which flagged feedback can arrive (:doc:`interface`, Tables).
Software must still not write a slot's QP context B while a WQE of that slot is inside the block (:doc:`interface`, WQE descriptors).

The final revision adds no register, counter or status bit. Recycles are seen in QP context B (the new offset) and in the path word (the sequence reset), and the marks cannot be read.

The marks add a term to cycle 1 of the path-select loop (the registered mark bit in each path's eligible bit). The final revision must fit the same outline at no more than 48% utilization (`Outline`_).

Status of the figures
---------------------

The following have been run on the RTL as described here.

==========================================================  ==============================================================================
run                                                         result
==========================================================  ==============================================================================
first synthesis, NUM_PATHS = 8, 7 and 6                     70,513, 69,628 and 68,057 cells; 8.6% SLVT at NUM_PATHS = 8
first placement, NUM_PATHS = 8, 308 x 154 um core           43.2% utilization; setup slack +47.8 ps at SS and hold slack +0.2 ps at FF with
                                                            ideal clocks; no global-routing overflow (14.6% usage)
placement, NUM_PATHS = 6, 308 x 154 um core                 41.40% utilization; setup slack +118.7 ps at SS and hold slack +0.2 ps at FF
                                                            with ideal clocks, path-select loop +228.1 ps and +412.4 ps (`Path-select
                                                            loop`_); no global-routing overflow (13.4% usage)
placement, NUM_PATHS = 6, 299.376 x 149.04 um core          43.95% utilization; setup slack +118.3 ps at SS and hold slack +0.2 ps at FF
                                                            with ideal clocks; floorplan and scan check passes; 4.4% SLVT
static IR drop at placement, workload activity, OpenROAD's  0.78% on VDD and 0.63% on VSS at the typical corner (`Power and IR drop`_)
analysis
protocol models                                             every run as expected (:doc:`models`)
four-state reset simulation of the RTL                      no unknown control output after each reset
scan shift simulation on a trial placed database            16 chains shifted without error
sign-off's bench check, twelve runs, NUM_PATHS = 6          every run passes, with the figures below. The runs also pass locally over 25 to
                                                            40 seeds each (5 for max_length)
sign-off's coverage check                                   lines 99.8% and branches 98.5%, against its bar of 90%
sign-off's mutants check                                    30 of 30 mutants of the whole design caught, and 19 of 20 in the control logic
workload run on the placed netlist, zero delay              passes, and gives the activity of the IR analysis
==========================================================  ==============================================================================

========================================================  =================  ===========  ==========
figure                                                    run                value        target
========================================================  =================  ===========  ==========
packet rate (FIGURE packet_mpps, Mpps)                    test=packet_rate   450.045      450
payload rate at MTU 4096 (FIGURE payload_gbps, Gb/s)      test=workload      450.630      400
payload rate at MTU 1024, IPv4 and IPv6, SEND and WRITE   test=small_mtu     416.038      400
(Gb/s)
payload rate at MTU 512, IPv4 SEND (Gb/s)                 test=small_mtu     409.641      400
packet rate with a closed-window slot beside an open one  test=windows       450.045      450
(Mpps)
latency of a zero-length WQE into an idle block (cycles)  test=lengths       12           13
========================================================  =================  ===========  ==========

The table covers runs on the RTL and the first placements. The clock tree, routing, ECO stages and sign-off runs that followed, and the final revision's runs, are recorded in runs/ with their figures.
The macro read time and the macro power rest on typical-only SRAM views and stay estimates.
