Protocol models
===============

Every packet of a QP slot reads the slot's next PSN in QP context A and the slot's word in every path bank, and writes the PSN and the chosen path's sequence and sent back three cycles later.
Feedback words, table accesses through the register port and the clear write the same words, and in the final revision path recycling adds a third writer.
Two Murphi models check these rules before the RTL is written.
The message model (model/rqpg_messages.m) holds the units as processes that exchange segments, feedback words, table accesses and clear writes, in any interleaving.
The pipeline model (model/rqpg_pipeline.m) runs the path-select pipeline cycle by cycle against its tables, and a second file (model/rqpg_pipeline_final.m) adds the marks, the drain tests and the recycle writes of the final revision, so that the base model and its results stay as they are.

Both are checked with Rumur 2025.02.02 (Debian package rumur).
scripts/run_models.sh generates each verifier, compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it with two threads, writing every file into build/model/.
The script fails when a model reports an error, when a negative run does not report its own error, when a run takes more than 300 s, and when rumur or gcc is missing.
Negative runs use one thread, so that the counterexample is a shortest one.

Message model
-------------

The model holds the WQE intake, path selection as one issue step and one write-back step per segment, the congestion-control block, the feedback queue, the table port with a host program, the clear and, in the final revision, the recycling marks.
A segment carries its slot, its length in path units, its PSN, its chosen path, the path's new sequence and sent, and the entropy offset it was issued with.
A feedback word carries acked and, in the final revision, one flag that stands for congested or timed out, since both have the same effect.
cwnd is written as a field but holds no value, because a segment may take any eligible path, which covers every window state.

======================  =====  ==================================================================
constant                value  meaning
======================  =====  ==================================================================
SLOTS                   2      QP slots, slot 0 with both paths enabled and slot 1 with path 0 only
PATHS                   2      paths, and so path banks
OFFSETS                 4      entropy offset values (twice PATHS, as 16 is twice 8 in the design)
WQES                    3      WQEs in a run, one packet each, of 1 or 2 path units
INTAKE_DEPTH            2      segments waiting ahead of selection
ISSUE_DEPTH             2      segments between issue and write-back
EXTRA_WORDS             1      feedback words that acknowledge nothing (a flag or a window only)
REVISION                0, 1   base revision, final revision
======================  =====  ==================================================================

The host program writes QP context B of slot 0 and then of slot 1, makes one more access (a PSN write of slot 0 or a read of a path word of slot 0), and reassigns slot 1 after its peer is lost by writing the high half and then the low half of path 0's word.
The first request may arrive during the clear.
Before the clear every table word is undefined, so any read of a word that the clear has not written is an error.

A message that its receiver does not expect is an error.
The model reports a feedback word with acked above the path's sent or below a word still queued for it, a table request while another is held, a write-back to a word that changed while its segment was in selection, a recycle of a path that is not drained, and a WQE taken during the clear.
It checks these properties:

* ownership: every writer stays within its mask (selection sequence and sent, feedback acked and cwnd, recycling the sequence, the register port one half word), no field has two writers in one cycle, and no writer other than selection writes the sequence or sent of a path that a segment in selection has taken;
* data: each packet's PSN is one above the last PSN of its slot or the value written through the register port, the path sequence counts the packets on the path since its last reset, a register read returns a word that no segment in selection still changes, acked never exceeds sent, and every drained path has acked equal to sent;
* order: WQEs are issued or discarded in the order accepted, and a packet's offset is still its path's offset when it is written back;
* deadlock: every run is finite, so a state in which no rule is enabled and work is left is reported, and every recycling path must have packets outstanding, a feedback word queued, a drain test pending or a segment in selection on it.

Cover statements make the final-revision run reach a segment waiting for a drain with a segment of the other slot behind it, a drain test held for a segment in selection, a recycled path and the reassignment of a recycling path, and both runs reach two segments of one slot in selection and a table access waiting for a segment.

The model leaves out WQEs of more than one packet, counter wrap, window sizes and headroom, feedback queue overflow, the register bridge, and the fields that packets never write (destination QP, entropy base, MTU code, partition key).
It takes the forwarding in the pipeline as correct, which the pipeline model checks.

Pipeline model
--------------

One rule firing is one clk_core cycle.
Between two firings the inputs for the next cycle arrive: a segment ready for issue, a feedback word, a table request, and the path that the maximum tree picks for the segment in cycle 2.
The stages are those of the selection pipeline.

=======  ====================================================================================
cycle    work in the model
=======  ====================================================================================
0        issue of at most one segment in any two cycles, and reads of QP context A and both path banks
1        forwarding from the segment in cycle 3 (issued two cycles earlier) or from the hold register (issued three cycles earlier) when the slot matches, and sent + length for every path
2        the picked path and PSN + 1 are registered
3        write-back of the path word and the PSN, taking effect at the end of the cycle
4        hold register, one cycle after the write-back
=======  ====================================================================================

A read in the same cycle as a write to the same word returns the old word.
The write port of each bank goes to selection first, then to the head of the feedback queue, then to the table access.
The feedback queue merges words for the same slot and path and writes its head in a cycle in which selection does not write that bank.
Issue stops while a table request is pending, and a segment issued in the cycle in which the request arrives counts as an earlier segment. The access acts in the first cycle in which cycles 1 to 3 hold no segment and, for a path bank write, the bank's write port is free, and issue resumes in the cycle after the access, the earliest cycle that is safe.

================  =====  ===========================================================
constant          value  meaning
================  =====  ===========================================================
slots             2      QP slots (a scalarset, so runs are reduced by symmetry)
paths             2      path banks (a scalarset)
SEGMENTS          3      segments in a run, of 1 or 2 path units
FEEDBACK_WORDS    2      feedback words in a run
FEEDBACK_DEPTH    2      feedback queue entries
ACCESSES          1      table access in a run (PSN write, path word low write or read, high write)
================  =====  ===========================================================

The model checks that in cycle 1 every segment holds the PSN and the sent of every path as left by every earlier segment of its slot and by the last table write, that a table read returns the stored word with no segment of the slot still changing it, that each write port has at most one writer in a cycle, and that every cycle with work waiting moves some of it.
Because the number of inputs is finite, the last check rules out deadlock and livelock.
Cover statements make the run reach forwarding at two and at three cycles, a table access waiting for the drain, a table write waiting for a feedback write, and a feedback word waiting for a selection write.

The model leaves out acked and cwnd values (feedback takes write cycles only), the path sequence (it shares the write and the forwarding of sent), path enables and discards, the final revision, the header and payload stages, the feedback rate contract and counter wrap.

Final revision
~~~~~~~~~~~~~~

The final revision's pipeline model follows :doc:`spec`, Final revision.
It holds the sequence, sent and acked of every path word, the marks and a line of four retests, and each feedback word carries a flag and an acked value.
The acked value either repeats the last one sent for its word or acknowledges every packet written back on the path, so that every drain can complete. Every path of a slot is enabled.
The maximum tree picks any path that the segment read unmarked, or any path when it read every path marked, as the RTL's comparison does.

===============  ==============================================================================================
step             work in the model, in addition to the base model
===============  ==============================================================================================
issue decision   a waiting segment is issued only when the decision of the previous cycle saw an unmarked path of
                 its slot (the stored marks and the marks that the feedback write of that cycle sets), and never in
                 the cycle after a retest was armed
cycle 0          the slot's marks are read with the words
cycle 1          the sequence is checked only on the paths read unmarked, since a marked path may be recycled
                 under the segment without effect on it
feedback write   drain test against the stored sent, or a retest armed four cycles ahead, and the recycle
retest           compared with the stored words in its cycle, and the recycle. The feedback head for its bank waits
table access     waits while a retest is armed and in a cycle in which a feedback write makes a drain test
===============  ==============================================================================================

================  =====  ==================================================================================
constant          value  meaning
================  =====  ==================================================================================
slots             2      QP slots (a scalarset)
paths             2      path banks (a scalarset), both enabled in every slot
SEGMENTS          3      segments in a run, of 1 or 2 path units (2 in pipeline_final_three_words)
FEEDBACK_WORDS    2      feedback words in a run (3 in pipeline_final_three_words)
FEEDBACK_DEPTH    2      feedback queue entries
ACCESSES          1      table access in a run (PSN write, path word low write or read, high write, QP context
                         B write)
RETEST_DELAY      4      cycles from a feedback write to its retest
================  =====  ==================================================================================

Six more constants, all true as written, each remove one stall or bypass for a negative run: MARK_BYPASS, RETEST_BUBBLE, RETEST_CANCEL, FEEDBACK_YIELDS, RETEST_CYCLE_ARMS and ACCESS_WAITS.

Besides the checks of the base model, it checks that no segment takes a path that was marked before its cycle 0, that a recycle is made only on a marked path whose acked equals the sent of every segment selected so far and while no segment of the slot that read the path unmarked is in cycles 1 to 3, that QP context B has at most one writer in a cycle, that a table read never falls between a mark and its retest, and that every marked path whose acked equals its sent has a retest armed.
A waiting segment counts as work for the deadlock check only once the issue decision has seen a free path of its slot, because a slot whose paths are all marked waits for the congestion-control block.
Cover statements make the run reach a segment waiting with every path of its slot marked, a retest armed with a segment on the path in selection, a recycle by a retest and one at a feedback write, a table access waiting for a retest and a feedback head waiting for a retest of its bank.
Three feedback words are needed for a path to be recycled and marked again within one retest's four cycles, so pipeline_final_three_words runs with three words and two segments.

The model leaves out cwnd and headroom, the offset values (the message model checks the new offset, and this model the write port of QP context B), path enables and discards, the header and payload stages, the feedback rate contract and so the queue bound with retests (derived in :doc:`spec`, Final revision), counter wrap, and the way the RTL obtains the stored words for a drain test. The test uses the words as stored at the start of its cycle, and the reads and forwarding that give them are checked only by the bench.

Results
-------

Times are wall-clock times of one run of the script on the development machine (15 cores, shared with other work), with two threads for the full runs. Earlier runs took 105 s and 122 s for messages_final.
A negative run of the final pipeline model reports the first error on its shortest path. In pipeline_retest_early and pipeline_no_retest_bubble that is the recycle meeting a write-back on the bank's write port, one step before the write-back would overwrite the reset sequence.

============================  ================================================  ==========  ======  ==============================================
run                           change from the model as written                  states      time    result
============================  ================================================  ==========  ======  ==============================================
messages_base                 REVISION = 0                                      658,920     5 s     no error
messages_final                none                                              10,277,901  90 s    no error
messages_mark_kept            a register write keeps the recycling mark         296,778     3 s     recycling path that is not draining
messages_early_drain          drain tested with segments in selection           1,350       0 s     sequence written under a segment in selection
messages_old_offset           new offset excludes only the other paths          503         0 s     recycled offset equals the old one
messages_flag_merge           merged feedback words keep only the last flag     5,364       0 s     congestion flag lost
messages_byte_units           acked counted in bytes rounded down               3,803       1 s     recycling path that is not draining
pipeline                      none                                              925,528     3 s     no error
pipeline_no_forward_three     no forwarding from the hold register              14,210      0 s     PSN misses an earlier segment of the slot
pipeline_resume_early         issue resumes in the cycle of the table write     235         0 s     PSN misses an earlier segment of the slot
pipeline_final                none (final revision's file)                      20,598,477  131 s   no error
pipeline_final_three_words    FEEDBACK_WORDS = 3, SEGMENTS = 2                  15,465,576  106 s   no error
pipeline_no_mark_bypass       issue decision without the mark of its cycle      4,933,992   46 s    segment takes a path marked before its cycle 0
pipeline_no_retest_bubble     issue in the cycle after a retest is armed        729,331     6 s     recycle and write-back meet on a bank port
pipeline_retest_early         retest three cycles after the feedback write      98,333      1 s     recycle and write-back meet on a bank port
pipeline_feedback_in_retest   feedback head writes in the retest's cycle        255,377     3 s     recycle and feedback meet on a bank port
pipeline_test_in_retest       drain test at a feedback write in a retest cycle  255,389     2 s     two recycles meet on QP context B
pipeline_access_during_test   table access while a drain test is armed or made  1,426       0 s     table write and recycle meet on QP context B
pipeline_no_retest_cancel     recycle leaves its path's retests armed, 3 words  6,248,252   66 s    sequence reset under a segment in selection
============================  ================================================  ==========  ======  ==============================================

The whole script took 8 minutes 40 s with a peak of 1.7 GB, most of it in messages_final, pipeline_final and pipeline_final_three_words, and generating and compiling the nineteen verifiers about 57 s.

Rules settled by the models
---------------------------

The models hold only with the following rules, which the RTL must follow.

Path selection
~~~~~~~~~~~~~~

Cycle 1 forwards the PSN and the chosen path's sequence and sent of the previous segment when it belongs to the same slot and was issued two cycles earlier (it is then in cycle 3) or three cycles earlier (it is then in cycle 4, one cycle after its write-back).
Both distances are needed. Without the second, a segment issued three cycles after one of its slot reads the word in the cycle of that segment's write-back, gets the old word and repeats its PSN.
Only one segment can match, because segments are at least two cycles apart, and from a distance of 4 on the macro already holds the word.
The model keeps the write-back in a hold register for the one cycle after cycle 3. A single write-back register loaded at the end of cycle 2, as in :doc:`spec` (Recurrence and forwarding), serves both distances in the same way.

A write-back value is never forwarded to a segment issued four or more cycles after it, so a value written through the register port in between is never overridden by a stale forward.

Table accesses
~~~~~~~~~~~~~~

Issue stops while a table request is pending.
The access acts once cycles 1 to 3 hold no segment. A segment in the hold register has already written its word.
A write to a path bank also waits for the bank's write port, after selection and the feedback queue.
Issue resumes no earlier than the cycle after the access acts. A segment issued in the cycle of the table write would read the old word and then write back over the new one.

Software writes a path word only while its slot has no packet outstanding and no feedback word for it can arrive, and writes the high half (acked, cwnd) before the low half (sequence, sent), so that in-flight never reads as negative.
Software does not offer WQEs of a slot while it writes the slot's QP context B.

Feedback
~~~~~~~~

Words for the same slot and path that merge in the queue take acked and cwnd from the last word and the OR of the congested and timed-out flags of all of them.
A merge that kept only the last word's flags would lose a congestion flag.

Path recycling (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A feedback word with congested or timed out set marks its path recycling when it is written, whether or not the path is enabled or already marked.
A marked path is not eligible. A segment reads the marks in cycle 0 as stored at its start, so the mark of a feedback write in cycle f is seen from f + 1.
The issue decision adds the mark that the feedback write of its own cycle sets. Without this bypass (pipeline_no_mark_bypass), a segment issued in the cycle after the last free path of its slot was marked reads every path marked, and the fallback of the comparison gives it a marked path.

The drain test compares acked with sent on a marked path at every feedback write to it.
It is made in the cycle of the feedback write when no segment is in cycles 0 to 3 and no retest falls in that cycle.
Otherwise the write arms a retest four cycles later, when every segment that was in those cycles has written back, against the stored words and without waiting for another feedback word.
A test made at the feedback write against the stored sent while a segment issued before the mark is still in selection (messages_early_drain), or a retest one cycle early (pipeline_retest_early), recycles the path in the cycle of that segment's write-back, whose sequence then overwrites the reset.
No segment is issued in the cycle after a retest is armed. Without that missing issue (pipeline_no_retest_bubble), a segment of another slot writes back on the same bank in the retest's cycle.
In a retest's cycle the feedback head for its bank waits (pipeline_feedback_in_retest), and a feedback write to another bank arms a retest instead of testing at once, because two recycles in one cycle would meet on QP context B (pipeline_test_in_retest).
A recycle cancels the retests armed for its path. Without this (pipeline_no_retest_cancel), a path recycled at a feedback write and marked again by a third word is recycled a second time by the first word's retest while a segment issued between the two marks is still in selection.

A drained path gets a new entropy offset, its sequence is set to zero and its mark is cleared, in one write to the path word (bits 15:0) and one to the offset field of QP context B, in the cycle of the test.
The sequence reset shares the cycle of the feedback write when the test is made there, since the masks are disjoint.
A retest's recycle takes its own cycle on the path bank and on QP context B, in which selection writes no bank.

The new offset is the lowest 4-bit value that no path of the slot below NUM_PATHS has, enabled or not, the recycled path's own offset included. At least eight values are always free, ten with NUM_PATHS = 6.
A rule that excluded only the other paths' offsets would give a path its old offset back, and with it the same route in the fabric (messages_old_offset).

A table access waits while a retest is armed and in a cycle in which a feedback write makes a drain test, so every test and recycle that has started comes before it.
Without this (pipeline_access_during_test), a register write of QP context B meets a recycle on its write port.
A register write to either half of a path word clears that path's mark without assigning a new offset, and since no test is then armed, none is cancelled.
Without this, a slot reassigned with sent and acked set to zero keeps its mark, no feedback word ever tests its drain, and the first segment of the slot waits forever with every later segment behind it (messages_mark_kept).
A register write of QP context B leaves the marks and the armed retests as they are, and a later recycle takes its new offset from the offsets as written.

A segment whose enabled paths are all recycling waits at the head of selection, and segments of other slots wait behind it.
The wait ends with the drain, provided that the congestion-control block counts acked in path units (max(1, ceil(B / 64)) for a packet of B payload bytes) for every packet acknowledged or declared lost (messages_byte_units).

Directed cases
--------------

Each counterexample is a directed case of the testbench.
Unless stated otherwise, a case starts after STATUS.clear_done with slot 0 set up as follows: 0x400 = 0 and 0x401 = 0 (PSN 0, entropy base 0), 0x500 = 0x00000010 (path 0 offset 0, path 1 offset 1), 0x501 = 0x00000103 (paths 0 and 1 enabled, MTU code 1), 0x801 = 0x00400000 (path 0 cwnd 64) and 0x901 = 0 (path 1 cwnd 0), so that path 0 has the greatest headroom.
Feedback words are written as fb_data values.

=========================  ========  ===============================================================================  ==============================================================================
case                       revision  stimulus                                                                         expected
=========================  ========  ===============================================================================  ==============================================================================
forward_spacing            both      two zero-length SENDs on slot 0, the second offered 0 to 8 cycles after the      PSNs 0 and 1, and 0x800 reads 0x00020002 (sequence 2, sent 2), in every run
                                     first is transferred, one run per gap
forward_after_stall        both      a 1,024-byte RDMA WRITE on slot 0 (four packets) with pkt_tready held low until  PSNs 0 to 3, and 0x800 reads 0x00100004 (sequence 4, sent 16), in every run
                                     the header queue is full, released at each cycle of the stream, one run each
psn_write_in_stream        both      zero-length SENDs on slot 0 offered in every cycle; during the stream a          PSNs 0, 1, ... up to some n - 1, then 256, 257, ... with no other value; 0x400
                                     register write 0x400 = 0x00000100, with reg_req raised at 20 successive          after the stream reads 256 plus the number of packets after the switch
                                     clk_core phases, one run each
recycle_under_selection    final     one zero-length SEND on slot 0; fb_data 0x40100000000 (path 0, acked 0,          either the packet leaves with source port 0xC800 after an immediate recycle
                                     cwnd 64, congested) k cycles after the wqe_* transfer for k = 0 to 12, one run   (0x500 reads 0x00000012 and 0x800 sequence 1, sent 1), or it leaves with port
                                     each; after the packet, fb_data 0x100000400 (acked 1, cwnd 64)                   0xC000 and path 0 is recycled only by the second word (0x500 then reads
                                                                                                                      0x00000012 and 0x800 sequence 0, sent 1)
retest_after_write_back    final     as recycle_under_selection with 0x801 = 0 and 0x901 = 0x00400000, so that the    the packet leaves on path 1 (port 0xC400), and path 0 is recycled without
                                     packet takes path 1, and no second word                                          another word: 0x500 reads 0x00000012 and 0x800 sequence 0
reassign_recycling_slot    final     slot 1 with 0x502 = 0, 0x503 = 0x00000101 (path 0 only) and 0x803 =              both packets leave in order, the slot 1 packet on path 0 with PSN 1, and
                                     0x00400000; one zero-length SEND on slot 1; after the packet, fb_data            0x802 then reads sequence 1, sent 1
                                     0x40100000001 (slot 1, path 0, acked 0, congested) and no further word for
                                     slot 1; register writes 0x803 = 0x00400000, then 0x802 = 0; then a
                                     zero-length SEND on slot 1 and one on slot 0
fresh_offset               final     0x500 = 0x76543210 (offset p on path p), 0x501 = 0x000001FF, 0xB01 =             before the SEND, 0x500 reads 0x76548210 (path 3 offset 8) and 0xB00 reads 0;
                                     0x00400000 and cwnd 0 on every other path; fb_data 0x40100000180 (path 3,        the packet then leaves on path 3 with source port 0xE000
                                     acked 0, congested) with nothing in flight; then one zero-length SEND
flag_merge                 final     one zero-length SEND on slot 0; after the packet, fb_data 0x40100000000          path 0 is recycled in both runs: 0x500 reads 0x00000012 and 0x800 sequence 0,
                                     (acked 0, congested) and 0x100000400 (acked 1) in consecutive cycles; in a       sent 1
                                     second run the pair is part of a burst of 8 words to bank 0 (the other six
                                     for slot 3, acked 0) while zero-length SENDs on slot 2 (0x505 = 0x00000101,
                                     0x805 = 0x00400000) keep bank 0 busy at full rate
units_drain                final     on slot 0 with 0x501 = 0x00000101, a zero-length SEND and a 100-byte SEND;       0x800 reads sent 3 before the feedback; path 0 is recycled only by the word
                                     after both packets, fb_data 0x40100000800 (acked 2, congested), then             with acked 3 (0x500 reads 0x00000012 after it, and not before)
                                     0x40100000c00 (acked 3, congested)
issue_after_last_mark      final     slot 0 with 0x901 = 0x00400000 (both paths cwnd 64); two zero-length SENDs,      the third packet (PSN 2) never leaves on a marked path: either it leaves on
                                     which take path 0 (port 0xC000) and path 1 (port 0xC400); after both, fb_data    path 1 (port 0xC400) before path 1's mark, and 0x900 then reads 0x00020002, or
                                     0x40100000000 and 0x40100000080 (paths 0 and 1, acked 0, congested) in           it leaves on path 0 with port 0xC800 only after the last word, and 0x500 then
                                     consecutive cycles; a third zero-length SEND offered k cycles after the second   reads 0x00000012, 0x800 0x00020001 and 0x900 0x00010001
                                     word for k = 0 to 6, one run each; 40 cycles later fb_data 0x100000400 (path 0,
                                     acked 1, cwnd 64)
retest_other_slot          final     slot 1 with 0x502 = 0x00000010, 0x503 = 0x00000103, 0x803 = 0 and 0x903 =        the slot 1 packet leaves on path 1 (port 0xC400) and the slot 0 packet on path
                                     0x00400000, so that its packets take path 1; a zero-length SEND on slot 1, then  0 (port 0xC000), both with PSN 0; slot 1 path 0 is recycled: 0x502 reads
                                     one on slot 0; fb_data 0x40100000001 (slot 1, path 0, acked 0, congested) k      0x00000012 and 0x802 reads 0; 0x800 and 0x902 read 0x00010001
                                     cycles after the first wqe_* transfer for k = 0 to 12, one run each
feedback_in_retest         final     as retest_other_slot without the slot 0 SEND, and with fb_data 0x80000000 (slot  0x502 reads 0x00000012, 0x802 reads 0 and 0x801 reads 0x00200000 in every run
                                     0, path 0, acked 0, cwnd 32) j cycles after the flagged word for j = 1 to 6,
                                     one run for each k and j
two_recycles               final     as feedback_in_retest with the second word fb_data 0x40100000080 (slot 0, path   both paths are recycled in every run: 0x502 reads 0x00000012 and 0x500 reads
                                     1, acked 0, cwnd 64, congested)                                                  0x00000020, 0x802 and 0x900 read sequence 0
offset_write_at_recycle    final     slot 1 with 0x502 = 0x00000010 and 0x503 = 0x00000103; fb_data 0x40100000081     0x502 reads 0x00000030 (recycle, then the write) or 0x00000010 (the write,
                                     (slot 1, path 1, acked 0, congested) with nothing outstanding; a register write  then the recycle from the written offsets), and 0x902 reads 0, in every run
                                     0x502 = 0x00000030 with reg_req raised at 20 successive clk_core phases around
                                     the word, one run each
remark_in_retest           final     slot 1 with 0x502 = 0x00000010, 0x503 = 0x00000103, 0x803 = 0x00400000 and       PSNs 0 and 1 in order, every packet and register read accepted by the
                                     0x903 = 0x00400000; two zero-length SENDs on slot 1, which take path 0 and then  reference model, and no packet leaves on path 1 with an offset that was
                                     path 1 unless it is marked; fb_data 0x40100000081 (slot 1, path 1, acked 0,      replaced before it left; at the end 0x902 reads sequence 0 whenever path 1 was
                                     congested), 0x100000081 (acked 0) two cycles later and 0x40100000081 one cycle   recycled after its last packet
                                     after that, starting k cycles after the first wqe_* transfer for k = 0 to 10,
                                     one run each; after the packets, fb_data 0x100000481 (acked 1)

=========================  ========  ===============================================================================  ==============================================================================

In retest_after_write_back, retest_other_slot, feedback_in_retest and two_recycles the outcome above holds for k of 1 and more. At k = 0 the flagged word is written before the segment reads the banks, so path 0 is recycled at once with cwnd 64, ties with path 1 and wins on rank: the packet leaves on port 0xC800, and path 0 then shows sequence 1 and sent 1 with the offsets word at 0x12. The bench accepts that outcome only in that consistent form.

The values of fresh_offset assume NUM_PATHS = 8. With fewer paths the offsets word holds offset p on each path p below NUM_PATHS and the new offset is NUM_PATHS (6, port 0xD800, and 0x500 reads 0x76546210).

The final revision's counterexamples give these cases: messages_early_drain and pipeline_retest_early give recycle_under_selection and retest_after_write_back, messages_mark_kept gives reassign_recycling_slot, messages_old_offset gives fresh_offset, messages_flag_merge gives flag_merge and messages_byte_units gives units_drain. pipeline_no_mark_bypass gives issue_after_last_mark, pipeline_no_retest_bubble retest_other_slot, pipeline_feedback_in_retest feedback_in_retest, pipeline_test_in_retest two_recycles, pipeline_access_during_test offset_write_at_recycle and pipeline_no_retest_cancel remark_in_retest.
