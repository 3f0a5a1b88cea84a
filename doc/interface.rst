Interface
=========

Sullana-RQPG is seen from outside through five streams, one register port, two clocks with their resets, and the scan ports.
This page gives what is visible at those ports and in the registers, fully enough to build a checker from it.
Every port but the register port and rst_reg_n is synchronous to clk_core.

Ports
-----

=================  ====  =====  ========  ==========================================================
port               dir   width  clock     function
=================  ====  =====  ========  ==========================================================
clk_core           in    1      \-        core clock, 900 MHz
clk_reg            in    1      \-        register clock, 100 MHz, asynchronous to clk_core
rst_core_n         in    1      \-        core reset, asynchronous assertion, active low
rst_reg_n          in    1      \-        register-port reset, asynchronous assertion, active low
wqe_valid          in    1      clk_core  WQE descriptor valid
wqe_ready          out   1      clk_core  WQE descriptor accepted (registered)
wqe_data           in    128    clk_core  WQE descriptor
pay_tvalid         in    1      clk_core  payload beat valid
pay_tready         out   1      clk_core  payload beat accepted (registered)
pay_tdata          in    512    clk_core  payload bytes, byte 0 in bits 7:0
pay_tkeep          in    64     clk_core  payload byte enables (not used, see Payload frames)
pay_tlast          in    1      clk_core  last beat of a frame
pkt_tvalid         out   1      clk_core  packet beat valid
pkt_tready         in    1      clk_core  packet beat accepted (registered inside)
pkt_tdata          out   512    clk_core  packet bytes, byte 0 in bits 7:0
pkt_tkeep          out   64     clk_core  packet byte enables
pkt_tlast          out   1      clk_core  last beat of a packet
fb_valid           in    1      clk_core  feedback word valid
fb_data            in    64     clk_core  feedback word
reg_req            in    1      clk_reg   register request (four-phase)
reg_we             in    1      clk_reg   write when high, read when low
reg_addr           in    12     clk_reg   register word address
reg_wdata          in    32     clk_reg   write data
reg_ack            out   1      clk_reg   register acknowledge (four-phase)
reg_rdata          out   32     clk_reg   read data, valid while reg_ack is high
scan_en            in    1      \-        scan shift enable, also the test enable of every clock gate
scan_in            in    16     \-        scan chain inputs (chain 0 on clk_reg, 1 to 15 on clk_core)
scan_out           out   16     \-        scan chain outputs
=================  ====  =====  ========  ==========================================================

In functional mode clk_core must run more than three times as fast as clk_reg (:doc:`spec`, Minimum reset length).

Multi-byte header fields, addresses and register values go on the wire most significant byte first (network order).
The streams follow AXI4-Stream: a beat is transferred in a cycle in which valid and ready are both high, and valid, once high, is held with its data until the transfer.
scan_en must be low in functional operation.

WQE descriptors
---------------

=========  =======  ==========================================================
bits       field    meaning
=========  =======  ==========================================================
6:0        slot     QP slot, 0 to 127
7          opcode   0 SEND, 1 RDMA WRITE
31:8       length   message length in bytes, 0 to 16,777,215
95:32      va       remote virtual address (RDMA WRITE only)
127:96     rkey     remote key (RDMA WRITE only)
=========  =======  ==========================================================

A WQE is cut into n = max(1, ceil(length / MTU)) packets. Packet k (k = 0 to n - 1) carries payload bytes k x MTU up to the smaller of (k + 1) x MTU and length.
A zero-length WQE gives one packet without payload and has no payload frame.
The MTU of a slot is 256 x 2^(code - 1) bytes for an MTU code of 1 to 5 in QP context B.

A WQE is discarded, with its payload frame, when its slot has no enabled path or its MTU code is outside 1 to 5.
A discarded WQE sends nothing, changes no table and increments DISCARD_COUNT.
Software must not write a slot's QP context B while a WQE of that slot is inside the block, nor IP_CONFIG, SRC_MAC, SRC_IPV4, SRC_IPV6 or the destination table while a packet is inside the block.
The packets of that slot are then undefined, but other slots are unaffected and the block does not stop.

Packets of all WQEs leave in the order in which the WQEs were accepted.

Payload frames
--------------

Each WQE with a length above zero has one payload frame on pay_*, in WQE order, including the WQEs that are discarded.
A frame starts on a beat, and byte i of the frame lies in lane i mod 64 of beat floor(i / 64).
The frame's length is taken from its WQE, and pay_tkeep is not read.
The block accepts the first beat of a frame only after it has accepted that frame's WQE.

The frame should have ceil(length / 64) beats with pay_tlast on the last one. When it does not, FRAME_ERROR_COUNT is incremented once for the frame and the stream is realigned at pay_tlast:

* when pay_tlast comes early, the missing bytes of the WQE are sent as zeros and the next beat starts the next frame;
* when pay_tlast has not come on the expected last beat, the beats after it are accepted and dropped up to and including the one with pay_tlast.

A packet is not sent until its whole payload has been accepted, so pkt_tvalid never falls inside a packet.

Packets
-------

A packet is its header, its payload, zero to three pad bytes that bring the payload to a multiple of four, and a four-byte ICRC.
Packet byte j lies in lane j mod 64 of beat floor(j / 64).
pkt_tkeep is all ones except on the last beat, where it has ones in lanes 0 to ((total bytes - 1) mod 64) and zeros above.
pkt_tlast is high on the last beat only. Bytes in lanes whose pkt_tkeep bit is low are zero.

The header is, in order: Ethernet (14 bytes), IPv4 (20) or IPv6 (40), UDP (8), BTH (12), and RETH (16) on the first or only packet of an RDMA WRITE.
Its length H is 54, 70, 74 or 90 bytes.

Ethernet
~~~~~~~~

=====  ======  ==============================================================
bytes  field   value
=====  ======  ==============================================================
0-5    dst     MAC of destination entry D (the slot's destination index)
6-11   src     SRC_MAC
12-13  type    0x0800 for IPv4, 0x86DD for IPv6 (the slot's IPv6 bit)
=====  ======  ==============================================================

IPv4 (bytes 14 to 33)
~~~~~~~~~~~~~~~~~~~~~

=====  ================  =======================================================
bytes  field             value
=====  ================  =======================================================
14     version, IHL      0x45
15     TOS               IP_CONFIG traffic class
16-17  total length      20 + 8 + 12 + R + P + 4, where R is 16 with RETH and 0 without, and P is payload plus pad bytes
18-19  identification    0
20-21  flags, fragment   0x4000 (do not fragment)
22     TTL               IP_CONFIG hop limit
23     protocol          17
24-25  header checksum   ones' complement of the ones' complement sum of the ten header words, with this field zero
26-29  source            SRC_IPV4
30-33  destination       IPv4 address of destination entry D
=====  ================  =======================================================

IPv6 (bytes 14 to 53)
~~~~~~~~~~~~~~~~~~~~~

=====  =====================================  ===========================================
bytes  field                                  value
=====  =====================================  ===========================================
14-17  version, traffic class, flow label     0x6, IP_CONFIG traffic class, flow label 0
18-19  payload length                         8 + 12 + R + P + 4
20     next header                            17
21     hop limit                              IP_CONFIG hop limit
22-37  source                                 SRC_IPV6
38-53  destination                            IPv6 address of destination entry D
=====  =====================================  ===========================================

UDP, BTH and RETH
~~~~~~~~~~~~~~~~~

Offsets count from the start of the UDP header, which is byte 34 after IPv4 and byte 54 after IPv6.

======  ==============  =========================================================================
offset  field           value
======  ==============  =========================================================================
0-1     source port     0xC000 + ((entropy base + 1024 x entropy offset of the chosen path) mod 16384)
2-3     dest port       4791
4-5     length          8 + 12 + R + P + 4
6-7     checksum        0
8       BTH opcode      see below
9       SE, M, pad, TV  SE 0, M 0, pad count (bits 5:4) = pad bytes, transport version 0
10-11   P_Key           the slot's partition key
12      reserved        0
13-15   dest QP         the slot's destination QP
16      A, reserved     bit 7 (AckReq) is 1 on the last or only packet of a WQE, bits 6:0 are 0
17-19   PSN             the packet's PSN
20-27   VA              the WQE's remote virtual address (RETH)
28-31   R_Key           the WQE's remote key (RETH)
32-35   DMA length      the WQE's length (RETH)
======  ==============  =========================================================================

=========  ======  ======  ======  ======
operation  first   middle  last    only
=========  ======  ======  ======  ======
SEND       0x00    0x01    0x02    0x04
WRITE      0x06    0x07    0x08    0x0A
=========  ======  ======  ======  ======

ICRC
~~~~

The ICRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, start value 0xFFFFFFFF, final inversion), as computed by zlib's crc32, over this byte string:

1. eight bytes of 0xFF;
2. the packet from byte 14 up to the end of the pad bytes, with these fields set to all ones: IPv4 TOS, TTL and header checksum; IPv6 traffic class, flow label and hop limit; the UDP checksum; byte 12 of the BTH offsets above (the reserved byte).

The four ICRC bytes follow the pad, least significant byte of the CRC first.

Feedback
--------

=======  =========  ====================================================
bits     field      meaning
=======  =========  ====================================================
6:0      slot       QP slot
9:7      path       path index
25:10    acked      acknowledged amount, 64-byte units, absolute
41:26    cwnd       congestion window, 64-byte units, absolute
42       congested  read only by the final revision
43       timed out  read only by the final revision
63:44    reserved   ignored
=======  =========  ====================================================

A word is taken in every cycle in which fb_valid is high. There is no ready.
The word writes acked and cwnd of its slot and path in the path banks. Words for the same slot and path are applied in arrival order, and the last one wins.
A word for a path index of NUM_PATHS or above is ignored and increments FB_IGNORE_COUNT.
Words that arrive while rst_core_n is low are ignored, and so are words in the first three clk_core cycles after it rises, which may or may not be counted. Words that arrive during the clear (STATUS.clear_done low) are ignored and increment FB_IGNORE_COUNT.

The contract is at most 8 words in any 16 consecutive cycles. Within it no word is lost, and each word is written into the path bank within 24 cycles of its arrival.
A word that finds the feedback queue full is dropped and increments FB_DROP_COUNT.

In the final revision a word with congested or timed out set starts the recycling of its path, which gives the path a new entropy offset and resets its sequence once everything sent on it is acknowledged (:doc:`spec`, Final revision). A register write of either half of the path's word ends the recycling without a new offset.
Because recycles write the offsets of QP context B, software must not write them by read-modify-write while flagged feedback for the slot can arrive, since a recycle between the read and the write is undone.

The congestion-control block must count acked in the block's path units: a packet with B payload bytes adds max(1, ceil(B / 64)) to sent, and the same amount must be added to acked when it is acknowledged or declared lost.
A path with nothing outstanding then has acked equal to sent.

The congestion-control block knows the path of a packet from its UDP source port, which names the path only while the entropy offsets of the slot's paths differ.
In the final revision a recycle gives a path the lowest free offset, which can be the one that another path of the slot gave up in an earlier recycle.
So while two paths of one slot are marked, a packet that carries an offset freed by a recycle may belong to either of them, and QP context B, read through the register port, tells which path holds that offset.

Path choice
-----------

For each packet the block reads the slot's word in every path bank. Path p is eligible when bit p of the slot's path enables is set. Enable bits at NUM_PATHS and above are ignored, also by the discard rule.
For an eligible path:

* in-flight = (sent - acked) mod 2^16, which is meaningful below 2^15;
* headroom = cwnd - in-flight, a signed value (-65,535 to 65,535), not clamped.

The eligible path with the greatest headroom is chosen.
Among eligible paths with equal greatest headroom, the one with the lowest rank (p XOR h) wins, where h = PSN[2:0] XOR (entropy base)[2:0] and PSN is the packet's own PSN.
A full or negative window only lowers a path's rank, so no packet waits for a window.

The chosen path's word is then updated: sequence + 1 (mod 2^16) and sent + max(1, ceil(B / 64)) (mod 2^16), where B is the packet's payload bytes.
The slot's next PSN is updated to PSN + 1 (mod 2^24).
Each packet sees the updates of every earlier packet of its slot, whatever the spacing.

A feedback word and a packet on the same path word are unordered within the 24 cycles of the feedback contract: the packet's choice uses acked and cwnd from either before or after the word.

Registers
---------

reg_addr is a word address. Every register is 32 bits wide. Reads of addresses not listed (0x600 to 0x7FF among them) return zero, and writes to them or to read-only registers are ignored.

=======  =================  ====  ===========  ===========================================================
address  name               type  reset        fields
=======  =================  ====  ===========  ===========================================================
0x000    ID                 RO    0x52515047   block identifier
0x001    STATUS             RO    \-           bit 0 clear_done, bits 11:8 NUM_PATHS
0x002    IP_CONFIG          RW    0x00000040   bits 7:0 hop limit (TTL), bits 15:8 traffic class (TOS)
0x004    SRC_MAC_LO         RW    0            source MAC bits 31:0
0x005    SRC_MAC_HI         RW    0            bits 15:0: source MAC bits 47:32
0x006    SRC_IPV4           RW    0            source IPv4 address
0x008    SRC_IPV6_0         RW    0            source IPv6 address bits 127:96
0x009    SRC_IPV6_1         RW    0            bits 95:64
0x00A    SRC_IPV6_2         RW    0            bits 63:32
0x00B    SRC_IPV6_3         RW    0            bits 31:0
0x010    WQE_COUNT          RO    0            WQEs accepted, discarded ones included
0x011    PACKET_COUNT       RO    0            packets sent (last beat transferred)
0x012    DISCARD_COUNT      RO    0            WQEs discarded
0x013    FB_DROP_COUNT      RO    0            feedback words dropped on a full queue
0x014    FB_IGNORE_COUNT    RO    0            feedback words ignored during the clear or for a missing path
0x015    FRAME_ERROR_COUNT  RO    0            frames whose pay_tlast disagreed with their WQE's length
0x100    DEST table         RW    0            16 entries of 8 words at 0x100 + 8 x D, see below
0x3FF    BRIDGE_STATUS      RO    \-           bit 0 core_ready, bit 1 aborted (cleared by this read)
0x400    QP context A       RW    (clear)      slot s at 0x400 + 2s (bits 31:0) and 0x401 + 2s (bits 63:32)
0x500    QP context B       RW    (clear)      slot s at 0x500 + 2s and 0x501 + 2s
0x800    path bank p        RW    (clear)      slot s of path p at 0x800 + 256p + 2s and 0x801 + 256p + 2s
=======  =================  ====  ===========  ===========================================================

Counters are 32 bits, wrap, and are cleared only by rst_core_n. Bits outside the named fields read zero, and writes to them are ignored. BRIDGE_STATUS.aborted is cleared by rst_reg_n.

Destination entry D at base 0x100 + 8D: +0 MAC bits 31:0, +1 MAC bits 47:32 in bits 15:0, +2 IPv4 address, +4 to +7 IPv6 address from bits 127:96 down to bits 31:0. Words +3 read zero.

Tables
~~~~~~

=============  ========  =======================  ==========================================
table          bits      field                    written by
=============  ========  =======================  ==========================================
QP context A   23:0      next PSN                 packets, register port
\              47:24     destination QP           register port
\              63:48     entropy base             register port
QP context B   31:0      entropy offset, 4 bits   register port, recycles
                         a path (path p in
                         bits 4p+3:4p)
\              39:32     path enables             register port
\              42:40     MTU code                 register port
\              58:43     partition key            register port
\              62:59     destination index        register port
\              63        IPv6                     register port
path bank p    15:0      path sequence            packets, register port, recycles
\              31:16     sent                     packets, register port
\              47:32     acked                    feedback, register port
\              63:48     cwnd                     feedback, register port
=============  ========  =======================  ==========================================

Recycles write only in the final revision (:doc:`spec`, Final revision).
Table words read through the register port are the stored words: a register read never returns a forwarded value of a packet still inside the block, and it waits, as below, until there is none.

Register transfers
------------------

The port is four-phase. The host raises reg_req with reg_we, reg_addr and reg_wdata, and holds all four until reg_ack rises.
The block raises reg_ack with reg_rdata valid for a read, and holds both until reg_req falls. It then lowers reg_ack, and the host may raise reg_req again once reg_ack is low.
Write data is ignored by reads, and reg_rdata is zero after a write.

Access to BRIDGE_STATUS is answered in the clk_reg domain and is never held.
BRIDGE_STATUS.core_ready is high when rst_core_n is high, the clear is done, and the core has seen no reset of the register half since; it lags the core by a few clk_reg cycles.
Any other access waits while core_ready is low and then proceeds.

A table access takes effect between two packets: the block stops taking new packets into path selection, waits until every earlier packet has written its path word and PSN back, and then reads or writes the word.
Every packet issued before the access sees the old value, and every packet after it the new one.
A register write of acked or cwnd and feedback words for the same word that arrive while the access is waiting are unordered, and the last one applied remains.

Clear
~~~~~

After rst_core_n rises, the block writes zero to every word of QP context A and B and of every path bank. The clear starts within three clk_core cycles of the rise and takes 128 cycles, after which STATUS.clear_done is set.
During the clear wqe_ready is low, feedback is ignored (and counted), and register accesses other than BRIDGE_STATUS wait.
Windows and contexts must be written after the clear. Configuration registers and the destination table take their reset values at rst_core_n.

Resets
------

Each reset is asserted asynchronously, and must stay low for at least four cycles of clk_reg (40 ns at 100 MHz), with both clocks running.
A reset of one domain alone leaves the other domain's state as it is, except as stated here.

rst_core_n low:

* wqe_ready, pay_tready and pkt_tvalid are low within one clk_core cycle and stay low until the clear is done (pay_tready until the next frame's WQE is accepted);
* every WQE, frame, packet and feedback word inside the block is lost, and the tables are cleared after the reset;
* the upstream and downstream streams (QP scheduler, DMA and transport block) must be restarted during the reset: a WQE, payload beat or packet beat that was offered but not transferred is withdrawn, and DMA starts again with the frame of the first WQE accepted after the clear;
* a register access in progress completes with reg_ack; when the core had not yet answered it, reg_rdata is zero and BRIDGE_STATUS.aborted is set, and when the answer was already crossing back, the access completes normally with its data;
* a write in progress is lost in either case, because the reset returns every register to its reset value and the clear follows;
* an access that starts while BRIDGE_STATUS.core_ready still reads high, up to about four clk_reg cycles after rst_core_n falls, is completed as aborted; a later one waits for core_ready.

rst_reg_n low:

* reg_ack falls within one clk_reg cycle and the register half forgets the access in progress;
* an access already passed to the core may or may not take effect, and the order is free;
* the core half sees the reset, and core_ready stays low until the core has dropped any access of the old register half;
* packet traffic is not affected.

Both resets together clear both halves, and the first access after both have ended waits for core_ready.
An access may start in the first clk_reg cycle after either reset ends; it then waits for core_ready.

Performance
-----------

=======================================  ======================================================================
figure                                   value
=======================================  ======================================================================
packet rate                              one packet every two clk_core cycles, 450 Mpps at 1.111 ns, any mix of slots
payload rate at MTU 4096                 at least 400 Gb/s, with pay_tvalid and pkt_tready held high
payload rate, smaller MTUs               400 Gb/s from MTU 1024 for every operation, and from MTU 512 in IPv4 for SEND
latency                                  at most 13 cycles from the wqe_* transfer of a zero-length WQE into an idle block to its first pkt_* beat
=======================================  ======================================================================

A steady-state window for the rates starts at the first beat of a packet and ends at the first beat of a later packet, and is at least 200 packets long.
In the final revision the packet rate holds whatever feedback arrives within the contract. Only a segment whose enabled paths are all marked waits, until one of them is recycled (:doc:`spec`, Final revision).
