Protocol models
===============

Every packet of a QP slot reads the slot's next PSN in QP context A and the slot's word in every path bank, and writes the PSN and the chosen path's sequence and sent back three cycles later.
Feedback words, table accesses through the register port and the clear write the same words, and in the final revision path recycling adds a third writer.
Two Murphi models check these rules before the RTL is written.
The message model (model/rqpg_messages.m) holds the units as processes that exchange segments, feedback words, table accesses and clear writes, in any interleaving.
The pipeline model (model/rqpg_pipeline.m) runs the path-select pipeline cycle by cycle against its tables, and a second file (model/rqpg_pipeline_final.m) adds the marks, the drain tests and the pending and immediate recycles of the final revision, so that the base model and its results stay as they are.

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

In the final revision every feedback write to a marked path tests acked against the stored sent.
A pass with no segment in selection recycles the path at once, and otherwise the recycle is pending until every segment then in selection has written back.
A write-back of the path cancels it, and so does a later test that fails. A pass while it is pending adds nothing.
The model resets the sequence with the recycle, because a write-back that cancels the recycle writes the segment's own sequence over the reset of the test.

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
The first request may arrive during the clear, and a request waits while a recycle is pending.
Before the clear every table word is undefined, so any read of a word that the clear has not written is an error.

A message that its receiver does not expect is an error.
The model reports a feedback word with acked above the path's sent or below a word still queued for it, a table request while another is held, a write-back to a word that changed while its segment was in selection, a recycle of a path that is not drained, and a WQE taken during the clear.
It checks these properties:

* ownership: every writer stays within its mask (selection sequence and sent, feedback acked and cwnd, recycling the sequence, the register port one half word), no field has two writers in one cycle, and no writer other than selection writes the sequence or sent of a path that a segment in selection has taken;
* data: each packet's PSN is one above the last PSN of its slot or the value written through the register port, the path sequence counts the packets on the path since its last reset, a register read returns a word that no segment in selection still changes, acked never exceeds sent, and every drained path has acked equal to sent;
* order: WQEs are issued or discarded in the order accepted, and a packet's offset is still its path's offset when it is written back;
* deadlock: every run is finite, so a state in which no rule is enabled and work is left is reported, and every recycling path must have packets outstanding, a feedback word queued, a recycle pending or a segment in selection on it.

Cover statements make the final-revision run reach a segment waiting for a drain with a segment of the other slot behind it, a recycle pending for a segment in selection, a pending recycle cancelled by a write-back, a recycled path and the reassignment of a recycling path, and both runs reach two segments of one slot in selection and a table access waiting for a segment.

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
It holds the sequence, sent and acked of every path word, the marks, a line of three pending recycles and whether a flagged word has been written, and each feedback word carries a flag and an acked value.
The acked value repeats the last one sent for its word, acknowledges every packet written back on the path, or is one unit below the last one, which the contract allows because the field is absolute and the last word wins.
The first gives words that only take write cycles, the second lets every drain complete, and the third makes a test fail after one that passed.
Every path of a slot is enabled.
The maximum tree picks any path that the segment read unmarked, or any path when it read every path marked, as the RTL's comparison does.

===============  ==============================================================================================
step             work in the model, in addition to the base model
===============  ==============================================================================================
issue decision   a waiting segment is issued only when the decision of the previous cycle saw an unmarked path of
                 its slot (the stored marks and the marks that the feedback write of that cycle sets). Nothing
                 else of recycling enters the decision
cycle 0          the slot's marks are read with the words
cycle 1          the sequence is checked only on the paths read unmarked
cycle 3          a write-back cancels a pending recycle of its path word
feedback write   a flagged word or a write to a marked path tests acked against the sent stored at the start of the
                 cycle. A pass resets the sequence in the same write and recycles at once when cycles 0 to 2 are
                 empty and no pending recycle falls due, and otherwise goes pending. A pass while a recycle of the
                 path is pending adds nothing, and a failing test cancels it
pending recycle  made 3 cycles after its test, with no bank write
marks            a flagged write sets its mark before a recycle in the same cycle clears it
table access     ready in every cycle in which cycles 1 to 3 hold no segment. While it is ready, a flagged head,
                 and any head once a flagged word has been written, is held in a cycle in which a pending recycle
                 falls due and in the access's own cycle. It acts in the first ready cycle with no recycle
                 pending, a path bank write in one with its bank free
===============  ==============================================================================================

================  =====  ==================================================================================
constant          value  meaning
================  =====  ==================================================================================
slots             2      QP slots (a scalarset)
paths             2      path banks (a scalarset), both enabled in every slot
SEGMENTS          3      segments in a run, of 1 or 2 path units (2 in pipeline_final_three_words and
                         pipeline_no_failed_test_cancel)
FEEDBACK_WORDS    2      feedback words in a run (3 in pipeline_final_three_words)
FEEDBACK_DEPTH    2      feedback queue entries (3 in pipeline_final_three_words)
ACCESSES          1      table access in a run (PSN write, path word low write or read, high write, QP context
                         B write)
RECYCLE_DELAY     3      cycles from a passing test to its pending recycle
================  =====  ==================================================================================

Eleven more constants, all true as written, each remove one rule for a negative run: MARK_BYPASS, IMMEDIATE_WAITS, WRITE_BACK_CANCELS, FAILED_TEST_CANCELS, PENDING_ABSORBS_PASS, DUE_RECYCLE_FIRST, RESET_IN_FEEDBACK_WRITE, FLAG_BEFORE_RECYCLE, ACCESS_WAITS_PENDING, HEAD_HELD_FOR_ACCESS and HEAD_HELD_WHEN_DUE.
ISSUE_IGNORES_RECYCLING and ACCESS_IGNORES_QUEUE, also true as written, work the other way.
When false, the first puts back the earlier revision's missing issue in the cycle after a test whose recycle went pending, to show that the issue check catches a stall of that kind.
The second puts back the earlier rule under which a table access, once a flagged word had been written or was inside, also waited while the feedback queue or its input register held a word. It is run with HEAD_HELD_FOR_ACCESS false, as that rule was.

Besides the checks of the base model, it checks the following:

* no segment takes a path that was marked before its cycle 0;
* a recycle is made only on a marked path whose acked equals the sent of every segment selected so far, and while no segment of the slot that read the path unmarked is in cycles 0 to 3;
* at most one recycle is pending for a path;
* QP context B has at most one writer in a cycle, each path bank at most one write (the sequence reset is part of the feedback write), and the mark table at most one clear;
* a table read never falls on a path word whose recycle is pending;
* a ready table access is kept from acting for at most three cycles. A path bank write that waits behind an unflagged head before the first flag waits as in the base revision, and that cycle is not counted;
* after every cycle the stored sequence of each path word that no segment is about to write is zero while its recycle is pending, and otherwise the count of the segments that took the path since its last recycle or register write;
* every marked path whose acked equals its sent has a recycle pending;
* the issue decision is the base revision's, less the slots whose paths are all marked, so recycling never takes an issue cycle.

A waiting segment counts as work for the deadlock check only once the issue decision has seen a free path of its slot, because a slot whose paths are all marked waits for the congestion-control block.
A pending recycle that a failing test cancels leaves the sequence at zero, because the specification restores the sequence only through a write-back, and the model counts that zero as the path's sequence.
Cover statements make the run reach a segment waiting with every path of its slot marked, a recycle at its feedback write, a pending recycle with a segment on the path in selection, a pending recycle made, one cancelled by a write-back and one by a failing test, a pass while a recycle of the path is pending, two recycles pending, a due recycle that defers a pass, a flagged write to a path in its recycle cycle, a mark set and another cleared in one cycle, a feedback head held for a table access, and a table access waiting for a pending recycle and waiting three cycles.

The model leaves out cwnd and headroom, the offset values (the message model checks the new offset, and this model the write port of QP context B), path enables and discards, the header and payload stages, the feedback rate contract and so the queue bound, and counter wrap.
It also leaves out the read of the test operands. The test uses the sent stored at the start of its cycle, and the feedback head writes in any cycle in which its bank is free, without the wait of up to one cycle for its operands. The read ahead, its update from the write-back register, the recycle and table writes, the kept copy and the head's wait are checked only by the bench.

A head that has just waited for a selection write on its bank and is then held leaves two cycles without a feedback write, and three words arriving in three cycles overflow a queue of two entries, so pipeline_final_three_words uses three.

Feedback queue
~~~~~~~~~~~~~~

The pipeline model leaves out the feedback contract, so the queue bound of the final revision with table accesses is found by a separate exhaustive search (model/feedback_queue.py).
Its state is a queue that always holds a word after the first flagged write, so that every head needs its operands: whether the head has them, the four selection stages, the phase of a table access and the cycles since the last one, the pending recycles falling due in 0, 1 and 2 cycles, and, with ``--miss``, one extra cycle without operands as a flagged word that merges before the first flagged write can cause.
In every cycle the search takes every choice: a segment issued or not (two cycles apart, none while a table request is held), a write-back on the head's bank or another, a table request once the spacing allows, a passing test that arms a pending recycle, and cancels. From the fewest writes in any window of L cycles it gives the longest delay from arrival to write (the k-th word of a busy period is written once the fewest writes reach k) and the largest occupancy under the contract.
It fails when a word could wait more than 24 cycles or the queue could hold more than 8 entries.

Results
-------

Times are wall-clock times of one run of scripts/run_models.sh (``make model``) on the development machine (15 cores, shared with other work at a load of about 6), with two threads for the full runs.
A negative run of the final pipeline model reports the first error on its shortest path. In pipeline_access_while_pending and pipeline_access_beside_test that is a register write of a path word beside a recycle, which clears two marks in one cycle, in pipeline_access_waits_queue a second feedback word after a flagged one, and in pipeline_access_no_due_hold a pass in the cycle in which a pending recycle falls due, which arms another while the access waits.

===============================  ================================================  ==========  ======  ==============================================
run                              change from the model as written                  states      time    result
===============================  ================================================  ==========  ======  ==============================================
messages_base                    REVISION = 0                                      658,920     6 s     no error
messages_final                   none                                              8,149,855   83 s    no error
messages_mark_kept               a register write keeps the recycling mark         285,713     4 s     recycling path that is not draining
messages_early_drain             recycle at the test with segments in selection    1,350       0 s     sequence written under a segment in selection
messages_old_offset              new offset excludes only the other paths          503         0 s     recycled offset equals the old one
messages_flag_merge              merged feedback words keep only the last flag     5,356       0 s     congestion flag lost
messages_byte_units              acked counted in bytes rounded down               3,799       0 s     recycling path that is not draining
pipeline                         none                                              925,528     4 s     no error
pipeline_no_forward_three        no forwarding from the hold register              14,210      0 s     PSN misses an earlier segment of the slot
pipeline_resume_early            issue resumes in the cycle of the table write     235         0 s     PSN misses an earlier segment of the slot
pipeline_final                   none (final revision's file)                      19,127,800  179 s   no error
pipeline_final_three_words       FEEDBACK_WORDS = 3, SEGMENTS = 2,                 13,754,898  130 s   no error
                                 FEEDBACK_DEPTH = 3
pipeline_no_mark_bypass          issue decision without the mark of its cycle      1,643,148   16 s    segment takes a path marked before its cycle 0
pipeline_recycle_early           pending recycle in f + 2                          46,716      1 s     recycle under a segment in selection
pipeline_immediate_in_selection  recycle in f with a segment in cycles 0 to 2      389         0 s     recycle under a segment in selection
pipeline_no_write_back_cancel    a write-back leaves the pending recycle           24,247      0 s     sequence wrong after a write
pipeline_no_failed_test_cancel   a failing test leaves the pending recycle,        1,633,165   28 s    recycle before every packet on the path is
                                 SEGMENTS = 2                                                          acknowledged
pipeline_second_pending          a pass while a recycle is pending arms another    18,075      0 s     two recycles pending for one path
pipeline_two_recycles            a pass recycles at once beside a due recycle      122,022     1 s     two recycles meet on QP context B
pipeline_reset_at_recycle        the recycle writes the sequence reset itself      105,222     1 s     two writers on one bank write port
pipeline_flag_after_recycle      a flag written in a recycle cycle keeps its mark  319         0 s     drained marked path with no recycle pending
pipeline_access_while_pending    table access while a recycle is pending           121,509     2 s     two clears of the mark table in one cycle
pipeline_access_beside_test      no feedback head held for a ready access          1,423       0 s     two clears of the mark table in one cycle
pipeline_access_waits_queue      access waits for an empty feedback queue after    47,437      0 s     table access still waiting in its fourth ready
                                 a flag, no head held                                                  cycle
pipeline_access_no_due_hold      head held only in the access's own cycle          3,133,578   33 s    table access waits more than three cycles
pipeline_issue_gap               no issue in the cycle after a recycle goes        22,686      0 s     issue suppressed by recycling
                                 pending
feedback_queue                   queue search, accesses 44 cycles apart            2,109       4 s     at most 12 cycles and 6 entries
feedback_queue_first_flag        one extra cycle without operands (--miss)         \-          11 s    at most 14 cycles and 7 entries
feedback_queue_held_access       head held in every ready cycle and operands       \-          4 s     15 entries, over the 8 of the queue
                                 dropped at the access
===============================  ================================================  ==========  ======  ==============================================

The whole script took 10 minutes 7 s with a peak of 1.6 GB, most of it in messages_final, pipeline_final and pipeline_final_three_words.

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

Every feedback write to a path that is marked after it (a flagged word, or a path already marked) makes a drain test in its cycle f, which compares the acked being written with the sent stored at the start of f.
A pass sets the sequence to zero in that feedback write, beside acked and cwnd, so the test takes no write cycle of its own. A reset made by the recycle instead takes a bank write in f + 3, where it meets a segment of another slot writing back on the same bank (pipeline_reset_at_recycle).
No other rule of recycling enters the issue decision. The earlier revision's missing issue after a deferred test is caught by the issue check (pipeline_issue_gap).

After a pass the path gets its new offset and loses its mark, in one write of the offset field of QP context B.
That recycle is made in f when no segment is in cycles 0 to 2 in f, and otherwise in f + 3, when every segment that read the marks before f has written back.
A recycle in f with a segment in cycle 0, 1 or 2 (pipeline_immediate_in_selection), or a pending recycle in f + 2 (pipeline_recycle_early), is made while a segment that read the path unmarked may still take it.
A recycle made at the feedback write while a segment of the slot is in selection gives the same failure at the level of messages (messages_early_drain).

A write-back of the path in f + 1 to f + 3 cancels the pending recycle and writes the segment's sequence over the reset, and the path stays marked. Without the cancel (pipeline_no_write_back_cancel), the path would be recycled with the segment's packet unacknowledged and a sequence that does not start from zero.
A test of the path in f + 1 to f + 3 that fails also cancels it. Without this (pipeline_no_failed_test_cancel), a word with a lower acked arrives after the pass and the path is recycled with that acked below its sent.
A pass while a recycle of the path is pending adds nothing. Otherwise (pipeline_second_pending) two recycles are pending for one path, and the second would follow the first on a path that is no longer marked.
A recycle that falls due in f takes the cycle from a pass at the feedback write of f, which goes pending. Two recycles in one cycle (pipeline_two_recycles) meet on the write port of QP context B.
A flagged word written to a path in its recycle cycle counts as written before the recycle, so the recycle clears its mark. If the mark were kept (pipeline_flag_after_recycle), a drained path would stay marked with no recycle pending, and its slot could wait for good.
The mark table takes one set and one clear in a cycle, and both take effect when they are on different paths.

The new offset is the lowest 4-bit value that no path of the slot below NUM_PATHS has, enabled or not, the recycled path's own offset included. At least eight values are always free, ten with NUM_PATHS = 6.
A rule that excluded only the other paths' offsets would give a path its old offset back, and with it the same route in the fabric (messages_old_offset).

A table access is ready in every cycle in which cycles 1 to 3 hold no segment (`Table accesses`_). While it is ready, a feedback head that may test (a flagged head, or any head once a flagged word has been written) is held in a cycle in which a pending recycle falls due and in the access's own cycle, and the access acts in the first ready cycle in which no recycle is pending. Selection has drained, so a test in any other cycle recycles at once and no recycle is armed while the access waits, which is at most three cycles, and every test and recycle that has started comes before it. Holding the head only in the access's own cycle (pipeline_access_no_due_hold) lets a pass in the cycle in which a pending recycle falls due arm another behind it, and the access waits longer. Holding it in every ready cycle costs the queue a write at every access, which overflows it under feedback at the contract's rate (feedback_queue_held_access).
Without the hold (pipeline_access_beside_test), a register write of a path word clears a mark in the cycle of the recycle made by the head's test, and without the wait for pending recycles (pipeline_access_while_pending) in the cycle of a recycle that falls due. The mark table cannot take either. With the table request limited to QP context B writes, the same two runs end with the register write and the recycle on the write port of QP context B. With it limited to path word reads, the run without the hold ends on the wait check instead, because a head that is not held arms a new recycle while the access waits.
Under the earlier rule the access also waited, once a flagged word had been seen, until the feedback queue and its input register were empty. Words that keep arriving then hold it back, and since a table request stops issue, no packet leaves. With its two words the model keeps the access waiting in its fourth ready cycle with no recycle pending (pipeline_access_waits_queue). A wait without end needs words without end, which a finite run cannot show.
A register write to either half of a path word clears that path's mark without assigning a new offset, and since no recycle is then pending, none is cancelled.
Without this, a slot reassigned with sent and acked set to zero keeps its mark, no feedback word ever tests its drain, and the first segment of the slot waits forever with every later segment behind it (messages_mark_kept).
A register write of QP context B leaves the marks as they are, and a later recycle takes its new offset from the offsets as written.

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

The final revision's counterexamples give these cases: messages_early_drain, pipeline_immediate_in_selection, pipeline_recycle_early and pipeline_no_write_back_cancel give recycle_under_selection and retest_after_write_back, messages_mark_kept gives reassign_recycling_slot, messages_old_offset gives fresh_offset, messages_flag_merge gives flag_merge and messages_byte_units gives units_drain. pipeline_no_mark_bypass gives issue_after_last_mark, pipeline_issue_gap retest_other_slot, pipeline_reset_at_recycle retest_other_slot and feedback_in_retest, pipeline_two_recycles two_recycles, pipeline_access_while_pending and pipeline_access_beside_test offset_write_at_recycle, and pipeline_second_pending and pipeline_flag_after_recycle remark_in_retest.
The cases keep the names they had under the earlier rules. No case covers pipeline_no_failed_test_cancel, whose feedback must lower acked after a pass.
