diff -ruN a/model/rqpg_model_pkg.sv b/model/rqpg_model_pkg.sv
--- a/model/rqpg_model_pkg.sv	2026-12-26 17:40:16.124739293 +0000
+++ b/model/rqpg_model_pkg.sv	2026-12-26 17:40:16.126922572 +0000
@@ -3,6 +3,18 @@
     import rqpg_pkg::NUM_PATHS;
 
     localparam int FEEDBACK_WINDOW = 24;
+    localparam int RETEST_DELAY = 4;
+
+    // A word that arrives in cycle a is written from a + 2 and seen by a segment whose cycle 0 is a + 3 or
+    // later, so a packet that shows it has its first beat on pkt_* in a + 12 or later, and a packet that shows
+    // the retest it arms in a + 16 or later. The word is written by a + 24 and its retest made by a + 28, so a
+    // segment whose cycle 0 is a + 25 or later shows the word, and one from a + 29 shows the retest.
+    localparam int FEEDBACK_LEAD = 12;
+    localparam int RETEST_LEAD = FEEDBACK_LEAD + RETEST_DELAY;
+
+    // cycle 0 of a segment comes at least 3 cycles after its WQE's transfer and 2 after the segment before
+    localparam int ISSUE_LEAD = 3;
+    localparam int ISSUE_SPACING = 2;
     localparam bit [31:0] ID_VALUE = 32'h52515047;
     localparam int UDP_PORT = 4791;
 
@@ -45,6 +57,7 @@
         int unsigned frame;
         int          delivered;
         longint      wqe_cycle;
+        longint      earliest;
     } segment_t;
 
     typedef struct {
@@ -53,6 +66,9 @@
         int        path;
         bit [15:0] acked;
         bit [15:0] cwnd;
+        bit        flag;
+        int        id;
+        bit [31:0] prior;
     } feedback_t;
 
     typedef struct {
@@ -66,6 +82,30 @@
         bit [31:0] read_value;
     } access_t;
 
+    // a retest armed by a feedback write, with the feedback writes and packets since that write
+    typedef struct {
+        int        id;
+        longint    cycle;
+        longint    last_cycle;
+        bit [6:0]  slot;
+        int        path;
+        int        writes;
+        int        packets;
+    } drain_test_t;
+
+    // an entry of the feedback queue for a recycling path: the first and the last word merged into it
+    typedef struct {
+        int        first;
+        int        last;
+        longint    cycle;
+        longint    last_cycle;
+        bit [6:0]  slot;
+        int        path;
+        bit [15:0] acked;
+        bit [15:0] cwnd;
+        bit        flag;
+    } entry_t;
+
     function automatic wqe_t unpack_wqe(logic [127:0] data);
         wqe_t wqe;
         wqe.slot = data[6:0];
@@ -80,13 +120,16 @@
         return {wqe.rkey, wqe.va, wqe.length, wqe.write, wqe.slot};
     endfunction
 
-    function automatic logic [63:0] pack_feedback(bit [6:0] slot, int path, bit [15:0] acked, bit [15:0] cwnd);
+    // flags: bit 0 congested, bit 1 timed out
+    function automatic logic [63:0] pack_feedback(bit [6:0] slot, int path, bit [15:0] acked, bit [15:0] cwnd,
+                                                  bit [1:0] flags = 2'b00);
         logic [63:0] word;
         word = '0;
         word[6:0] = slot;
         word[9:7] = path[2:0];
         word[25:10] = acked;
         word[41:26] = cwnd;
+        word[43:42] = flags;
         return word;
     endfunction
 
@@ -218,6 +261,15 @@
         int         applied;
         bit [31:0]  read_candidates [$];
 
+        // recycling marks, the words of the recycling order written so far (ids, ascending), the queue
+        // entries not yet written in arrival order, and the retests armed in the order of their writes
+        bit          mark [NUM_PATHS][128];
+        int          events_done [$];
+        entry_t      queued [$];
+        drain_test_t armed [$];
+        longint      written_cycle;
+        int          recycled;
+
         function new();
             reset();
         endfunction
@@ -226,8 +278,10 @@
             for (int s = 0; s < 128; s++) begin
                 context_a[s] = '0;
                 context_b[s] = '0;
-                for (int p = 0; p < NUM_PATHS; p++)
+                for (int p = 0; p < NUM_PATHS; p++) begin
                     path_word[p][s] = '0;
+                    mark[p][s] = 1'b0;
+                end
             end
             ip_config = 16'h0040;
             src_mac = '0;
@@ -240,6 +294,11 @@
             end
             applied = 0;
             read_candidates.delete();
+            events_done.delete();
+            queued.delete();
+            armed.delete();
+            written_cycle = -1;
+            recycled = 0;
         endfunction
 
         function rqpg_model copy();
@@ -257,6 +316,12 @@
             other.dest_ipv6 = dest_ipv6;
             other.applied = applied;
             other.read_candidates = read_candidates;
+            other.mark = mark;
+            other.events_done = events_done;
+            other.queued = queued;
+            other.armed = armed;
+            other.written_cycle = written_cycle;
+            other.recycled = recycled;
             return other;
         endfunction
 
@@ -266,6 +331,21 @@
             foreach (read_candidates[i])
                 if (other.read_candidates[i] != read_candidates[i])
                     return 0;
+            if (events_done.size() != other.events_done.size())
+                return 0;
+            foreach (events_done[i])
+                if (other.events_done[i] != events_done[i])
+                    return 0;
+            if (armed.size() != other.armed.size() || queued.size() != other.queued.size())
+                return 0;
+            foreach (armed[i])
+                if (other.armed[i] != armed[i])
+                    return 0;
+            foreach (queued[i])
+                if (other.queued[i] != queued[i])
+                    return 0;
+            if (mark != other.mark)
+                return 0;
             for (int s = 0; s < 128; s++) begin
                 if (context_a[s] != other.context_a[s] || context_b[s] != other.context_b[s])
                     return 0;
@@ -351,6 +431,7 @@
                     path_word[path][slot][63:32] = data;
                 else
                     path_word[path][slot][31:0] = data;
+                mark[path][slot] = 1'b0;
                 return;
             end
             if (address >= 12'h600)
@@ -410,6 +491,16 @@
             return enables;
         endfunction
 
+        // enabled paths that are not recycling
+        function bit [7:0] slot_eligible(bit [6:0] slot);
+            bit [7:0] eligible;
+            eligible = slot_enables(slot);
+            for (int p = 0; p < NUM_PATHS; p++)
+                if (mark[p][slot])
+                    eligible[p] = 1'b0;
+            return eligible;
+        endfunction
+
         function bit slot_discards(bit [6:0] slot);
             return slot_mtu(slot) == 0 || slot_enables(slot) == 0;
         endfunction
@@ -520,6 +611,150 @@
                 packet.push_back(crc[8 * i +: 8]);
         endfunction
 
+        // lowest offset that no path of the slot below NUM_PATHS has, the path's own included
+        function bit [3:0] fresh_offset(bit [6:0] slot);
+            bit [15:0] taken;
+            taken = '0;
+            for (int p = 0; p < NUM_PATHS; p++)
+                taken[context_b[slot][4 * p +: 4]] = 1'b1;
+            for (int o = 0; o < 16; o++)
+                if (!taken[o])
+                    return 4'(o);
+            return 4'd0;
+        endfunction
+
+        function void recycle(bit [6:0] slot, int path);
+            context_b[slot][4 * path +: 4] = fresh_offset(slot);
+            path_word[path][slot][15:0] = '0;
+            mark[path][slot] = 1'b0;
+            recycled++;
+        endfunction
+
+        // a word of the recycling order joins the queue behind every entry that arrived before it
+        function void enqueue(feedback_t word);
+            entry_t entry;
+            int position;
+            entry.first = word.id;
+            entry.last = word.id;
+            entry.cycle = word.cycle;
+            entry.last_cycle = word.cycle;
+            entry.slot = word.slot;
+            entry.path = word.path;
+            entry.acked = word.acked;
+            entry.cwnd = word.cwnd;
+            entry.flag = word.flag;
+            position = queued.size();
+            while (position > 0 && queued[position - 1].cycle > word.cycle)
+                position--;
+            queued.insert(position, entry);
+        endfunction
+
+        // a later word for the slot and path of a queued entry replaces its acked and cwnd and adds its flag
+        function void merge(int position, feedback_t word);
+            queued[position].last = word.id;
+            queued[position].last_cycle = word.cycle;
+            queued[position].acked = word.acked;
+            queued[position].cwnd = word.cwnd;
+            queued[position].flag |= word.flag;
+        endfunction
+
+        function int queued_for(bit [6:0] slot, int path);
+            for (int i = queued.size() - 1; i >= 0; i--)
+                if (queued[i].slot == slot && queued[i].path == path)
+                    return i;
+            return -1;
+        endfunction
+
+        // The head entry leaves a marked path drained, so its drain test passes at once or, as a retest, unless
+        // a later word of the path comes first. A test that fails at the write is left out, because sent of a
+        // marked path no longer changes and a later word of the path makes a test of its own.
+        function bit head_drains();
+            return queued.size() != 0 && (queued[0].flag || mark[queued[0].path][queued[0].slot]) &&
+                   queued[0].acked == path_word[queued[0].path][queued[0].slot][31:16];
+        endfunction
+
+        // a retest falls four cycles after its write, so at most three other writes come between them
+        function bit retest_due();
+            return armed.size() != 0 && armed[0].writes >= RETEST_DELAY - 1;
+        endfunction
+
+        // Write of the head entry, with the words merged into it. A marked path is tested in the cycle of the
+        // write, or a retest is armed when a segment is still in selection.
+        function void write_head(bit retest, ref int ids[$]);
+            entry_t entry;
+            drain_test_t test;
+            entry = queued.pop_front();
+            path_word[entry.path][entry.slot][63:32] = {entry.cwnd, entry.acked};
+            if (entry.flag)
+                mark[entry.path][entry.slot] = 1'b1;
+            if (entry.cycle > written_cycle)
+                written_cycle = entry.cycle;
+            foreach (armed[i])
+                armed[i].writes++;
+            foreach (ids[k])
+                note_done(ids[k]);
+            if (!mark[entry.path][entry.slot] || entry.acked != path_word[entry.path][entry.slot][31:16])
+                return;
+            if (!retest) begin
+                drain(entry.slot, entry.path);
+                return;
+            end
+            test.id = entry.first;
+            test.cycle = entry.cycle;
+            test.last_cycle = entry.last_cycle;
+            test.slot = entry.slot;
+            test.path = entry.path;
+            test.writes = 0;
+            test.packets = 0;
+            armed.push_back(test);
+        endfunction
+
+        function void note_done(int id);
+            int position;
+            position = events_done.size();
+            while (position > 0 && events_done[position - 1] > id)
+                position--;
+            events_done.insert(position, id);
+        endfunction
+
+        function void retest();
+            drain_test_t test;
+            test = armed.pop_front();
+            drain(test.slot, test.path);
+        endfunction
+
+        // a recycle cancels every retest still armed for its path
+        function void drain(bit [6:0] slot, int path);
+            if (!mark[path][slot] || path_word[path][slot][47:32] != path_word[path][slot][31:16])
+                return;
+            recycle(slot, path);
+            for (int i = armed.size() - 1; i >= 0; i--)
+                if (armed[i].slot == slot && armed[i].path == path)
+                    armed.delete(i);
+        endfunction
+
+        // a retest comes before the third segment issued after its write
+        function bit retest_overdue();
+            foreach (armed[i])
+                if (armed[i].packets >= 2)
+                    return 1;
+            return 0;
+        endfunction
+
+        function bit test_armed(int id);
+            foreach (armed[i])
+                if (armed[i].id == id)
+                    return 1;
+            return 0;
+        endfunction
+
+        function bit event_done(int id);
+            foreach (events_done[i])
+                if (events_done[i] == id)
+                    return 1;
+            return 0;
+        endfunction
+
         // updates of a packet that has been issued on a path
         function void issue(segment_t segment, int path);
             bit [63:0] word;
@@ -530,6 +765,8 @@
             word[15:0] = word[15:0] + 16'd1;
             word[31:16] = word[31:16] + 16'(path_units(segment.bytes));
             path_word[path][slot] = word;
+            foreach (armed[i])
+                armed[i].packets++;
         endfunction
 
     endclass
@@ -590,10 +827,13 @@
 
         branch       states[$];
         feedback_log feedback;
+        feedback_t   marking[$];
+        int          next_event;
         access_t     accesses[$];
         int          next_access;
         segment_t    segments[$];
         segment_t    current;
+        longint      earliest_issue;
         bit          in_packet;
         int          beat;
         longint      open_request;
@@ -618,9 +858,12 @@
             states.delete();
             states.push_back(start);
             feedback.events.delete();
+            marking.delete();
+            next_event = 0;
             accesses.delete();
             next_access = 0;
             segments.delete();
+            earliest_issue = 0;
             in_packet = 0;
             beat = 0;
             open_request = -1;
@@ -650,8 +893,8 @@
             foreach (states[i]) begin
                 found = 0;
                 foreach (kept[k])
-                    if (kept[k].path == states[i].path && same_bytes(kept[k].expected, states[i].expected) &&
-                        kept[k].model.same(states[i].model)) begin
+                    if (kept[k].path == states[i].path && kept[k].expected.size() == states[i].expected.size() &&
+                        kept[k].model.same(states[i].model) && same_bytes(kept[k].expected, states[i].expected)) begin
                         found = 1;
                         break;
                     end
@@ -663,14 +906,255 @@
 
         // feedback
 
-        function void add_feedback(bit [6:0] slot, int path, bit [15:0] acked, bit [15:0] cwnd, longint cycle);
+        // flag is congested or timed out (fb_data bit 42 or 43)
+        function void add_feedback(bit [6:0] slot, int path, bit [15:0] acked, bit [15:0] cwnd, longint cycle,
+                                   bit flag = 1'b0);
             feedback_t word;
+            feedback_t kept[$];
             word.cycle = cycle;
             word.slot = slot;
             word.path = path;
             word.acked = acked;
             word.cwnd = cwnd;
-            feedback.add(word);
+            word.flag = flag;
+            word.id = -1;
+            if (!flag && !recycling(slot, path)) begin
+                feedback.add(word);
+                return;
+            end
+
+            // words for a recycling path are placed among the packets one by one, the earlier ones first
+            foreach (feedback.events[i]) begin
+                if (feedback.events[i].slot == slot && feedback.events[i].path == path) begin
+                    feedback.events[i].id = next_event++;
+                    feedback.events[i].prior = latest_value(slot, path);
+                    marking.push_back(feedback.events[i]);
+                    queue_word(feedback.events[i]);
+                end else begin
+                    kept.push_back(feedback.events[i]);
+                end
+            end
+            feedback.events = kept;
+            word.id = next_event++;
+            word.prior = latest_value(slot, path);
+            marking.push_back(word);
+            queue_word(word);
+        endfunction
+
+        function branch twin(branch original);
+            branch other;
+            other = new(original.model.copy());
+            other.expected = original.expected;
+            other.path = original.path;
+            return other;
+        endfunction
+
+        // A word merges into the queued entry of its slot and path while that entry may still wait, and
+        // otherwise is appended. A word that arrived before an entry already written was written before it.
+        function void queue_word(feedback_t word);
+            branch next[$];
+            branch child;
+            rqpg_model m;
+            int position;
+            foreach (states[i]) begin
+                m = states[i].model;
+                if (word.cycle < m.written_cycle) begin
+                    m.path_word[word.path][word.slot][63:32] = {word.cwnd, word.acked};
+                    m.note_done(word.id);
+                    next.push_back(states[i]);
+                    continue;
+                end
+                position = m.queued_for(word.slot, word.path);
+                if (position >= 0 && word.cycle + 2 <= m.queued[position].cycle + FEEDBACK_WINDOW) begin
+                    child = twin(states[i]);
+                    child.model.merge(position, word);
+                    next.push_back(child);
+                end
+                m.enqueue(word);
+                next.push_back(states[i]);
+            end
+            states = next;
+        endfunction
+
+        // the words that the head entry of a state carries
+        function void head_ids(rqpg_model m, ref int ids[$]);
+            ids.delete();
+            foreach (marking[i])
+                if (marking[i].slot == m.queued[0].slot && marking[i].path == m.queued[0].path &&
+                    marking[i].id >= m.queued[0].first && marking[i].id <= m.queued[0].last)
+                    ids.push_back(marking[i].id);
+        endfunction
+
+        // acked and cwnd after the last word of the recycling order for a path, or as stored before it
+        function bit [31:0] latest_value(bit [6:0] slot, int path);
+            for (int i = marking.size() - 1; i >= 0; i--)
+                if (marking[i].slot == slot && marking[i].path == path)
+                    return {marking[i].cwnd, marking[i].acked};
+            return model().path_word[path][slot][63:32];
+        endfunction
+
+        // a register write of acked and cwnd placed after the words of the recycling order in this state
+        function bit written_since_marking(rqpg_model m, bit [6:0] slot, int path);
+            bit found;
+            bit [31:0] value;
+            found = 0;
+            foreach (marking[i])
+                if (marking[i].slot == slot && marking[i].path == path) begin
+                    if (!found)
+                        value = marking[i].prior;
+                    found = 1;
+                    if (m.event_done(marking[i].id))
+                        value = {marking[i].cwnd, marking[i].acked};
+                end
+            return found && m.path_word[path][slot][63:32] != value;
+        endfunction
+
+        // A word of the recycling order can be seen from its arrival before the answer until the next word
+        // of its path is written, and the value before it until it is written itself.
+        function void marking_candidates(bit [6:0] slot, int path, longint low, longint high,
+                                         ref bit [31:0] values[$]);
+            int previous;
+            previous = -1;
+            values.delete();
+            foreach (marking[i]) begin
+                if (marking[i].slot != slot || marking[i].path != path)
+                    continue;
+                if (previous < 0 && marking[i].cycle + FEEDBACK_WINDOW > low)
+                    values.push_back(marking[i].prior);
+                if (previous >= 0 && marking[previous].cycle < high && marking[i].cycle + FEEDBACK_WINDOW > low)
+                    values.push_back({marking[previous].cwnd, marking[previous].acked});
+                previous = i;
+            end
+            if (previous >= 0 && marking[previous].cycle < high)
+                values.push_back({marking[previous].cwnd, marking[previous].acked});
+        endfunction
+
+        // a path that some admissible state has marked or that has a word of the recycling order waiting
+        function bit recycling(bit [6:0] slot, int path);
+            foreach (marking[i])
+                if (marking[i].slot == slot && marking[i].path == path)
+                    return 1;
+            foreach (states[i]) begin
+                if (states[i].model.mark[path][slot])
+                    return 1;
+                foreach (states[i].model.armed[k])
+                    if (states[i].model.armed[k].slot == slot && states[i].model.armed[k].path == path)
+                        return 1;
+            end
+            return 0;
+        endfunction
+
+        // the head entry of a state may be written when its last word arrived by the given cycle, after every
+        // access answered before that word arrived
+        function bit head_ready(rqpg_model m, longint written_by);
+            if (m.queued.size() == 0 || m.queued[0].last_cycle > written_by || m.retest_due())
+                return 0;
+            for (int k = m.applied; k < next_access; k++)
+                if (accesses[access_position(k)].acked &&
+                    accesses[access_position(k)].ack_cycle <= m.queued[0].last_cycle)
+                    return 0;
+            return 1;
+        endfunction
+
+        // Every state reachable from m by table writes in order, the queue's writes in its order, and the
+        // retests in the order of their writes. A write to a marked path tests at once or arms a retest. Only
+        // entries and retests whose last word arrived by written_by and retested_by take part.
+        function void expand(rqpg_model start, longint cycle, bit acked_only, longint written_by,
+                             longint retested_by, ref rqpg_model found[$]);
+            rqpg_model work[$];
+            rqpg_model m;
+            rqpg_model next;
+            int position;
+            int ids[$];
+            bit known;
+            found.delete();
+            work.push_back(start);
+            while (work.size() != 0) begin
+                m = work.pop_back();
+                resolve_reads(m, cycle);
+                known = 0;
+                foreach (found[i])
+                    if (found[i].same(m)) begin
+                        known = 1;
+                        break;
+                    end
+                if (known)
+                    continue;
+                found.push_back(m);
+                if (m.applied != next_access) begin
+                    position = access_position(m.applied);
+                    if (accesses[position].write && accesses[position].request_cycle < cycle &&
+                        (!acked_only || accesses[position].acked) && access_in_order(m, position)) begin
+                        next = m.copy();
+                        apply_write(next, accesses[position]);
+                        work.push_back(next);
+                    end
+                end
+                if (head_ready(m, written_by)) begin
+                    head_ids(m, ids);
+                    if (m.head_drains()) begin
+                        next = m.copy();
+                        next.write_head(1'b1, ids);
+                        work.push_back(next);
+                    end
+                    next = m.copy();
+                    next.write_head(1'b0, ids);
+                    work.push_back(next);
+                end
+                if (m.armed.size() != 0 && m.armed[0].last_cycle <= retested_by) begin
+                    next = m.copy();
+                    next.retest();
+                    work.push_back(next);
+                end
+            end
+        endfunction
+
+        // An access comes after every word that arrived before its request, since the queue is empty when it
+        // acts, and before every word that arrived after its answer.
+        function bit access_in_order(rqpg_model m, int position);
+            if (m.armed.size() != 0)
+                return 0;
+            foreach (m.queued[i])
+                if (m.queued[i].cycle < accesses[position].request_cycle)
+                    return 0;
+            if (!events_complete(m, accesses[position].request_cycle))
+                return 0;
+            if (accesses[position].acked)
+                foreach (marking[i])
+                    if (marking[i].cycle >= accesses[position].ack_cycle && m.event_done(marking[i].id))
+                        return 0;
+            return 1;
+        endfunction
+
+        // an entry whose first word arrived before the bound is written, and its retest is made
+        function bit events_complete(rqpg_model m, longint limit);
+            foreach (m.queued[i])
+                if (m.queued[i].cycle + FEEDBACK_WINDOW <= limit)
+                    return 0;
+            foreach (m.armed[i])
+                if (m.armed[i].cycle + FEEDBACK_WINDOW + RETEST_DELAY <= limit)
+                    return 0;
+            return 1;
+        endfunction
+
+        function void drop_applied_events();
+            bit everywhere;
+            feedback_t word;
+            while (marking.size() != 0) begin
+                everywhere = 1;
+                foreach (states[i])
+                    if (!states[i].model.event_done(marking[0].id) || states[i].model.test_armed(marking[0].id))
+                        everywhere = 0;
+                if (!everywhere)
+                    break;
+                word = marking.pop_front();
+                foreach (states[i])
+                    foreach (states[i].model.events_done[k])
+                        if (states[i].model.events_done[k] == word.id) begin
+                            states[i].model.events_done.delete(k);
+                            break;
+                        end
+            end
         endfunction
 
         function void commit_feedback(longint now);
@@ -694,9 +1178,12 @@
             rqpg_model m;
             segment_t segment;
             int mtu;
+            // the offsets alone may differ, after two recycles of one slot in an order that no packet has shown
             m = model();
             foreach (states[i])
-                if (states[i].model.context_b[wqe.slot] != m.context_b[wqe.slot])
+                if (states[i].model.context_b[wqe.slot][63:32] != m.context_b[wqe.slot][63:32] ||
+                    (marking.size() == 0 && states[i].model.recycled == 0 && m.recycled == 0 &&
+                     states[i].model.context_b[wqe.slot] != m.context_b[wqe.slot]))
                     error = $sformatf("bench: context B of slot %0d is ambiguous when its WQE is taken", wqe.slot);
             if (m.slot_discards(wqe.slot))
                 return 1;
@@ -710,6 +1197,10 @@
                 segment.index = k;
                 segment.offset = k * mtu;
                 segment.bytes = (wqe.length - segment.offset < mtu) ? wqe.length - segment.offset : mtu;
+                segment.earliest = cycle + ISSUE_LEAD;
+                if (segment.earliest < earliest_issue + ISSUE_SPACING)
+                    segment.earliest = earliest_issue + ISSUE_SPACING;
+                earliest_issue = segment.earliest;
                 segments.push_back(segment);
             end
             return 0;
@@ -752,6 +1243,10 @@
                 path = (access.address - ADDR_PATH) >> 8;
                 if (path < NUM_PATHS && feedback.pending_for(access.address[7:1], path))
                     error = $sformatf("bench: register write to 0x%03h meets feedback in flight", access.address);
+                foreach (marking[i])
+                    if (path < NUM_PATHS && marking[i].slot == access.address[7:1] && marking[i].path == path &&
+                        !m.event_done(marking[i].id))
+                        error = $sformatf("bench: register write to 0x%03h meets feedback in flight", access.address);
             end
             m.write_register(access.address, access.data);
             m.applied = access.id + 1;
@@ -767,6 +1262,8 @@
                 position = access_position(m.applied);
                 if (accesses[position].write || accesses[position].request_cycle >= cycle)
                     return;
+                if (!access_in_order(m, position))
+                    return;
                 value = m.read_register(accesses[position].address);
                 if (!accesses[position].acked) begin
                     known = 0;
@@ -829,7 +1326,12 @@
                 if (path >= NUM_PATHS) begin
                     good = value == 0;
                 end else begin
-                    feedback.candidates(slot, path, states[i].model.path_word[path][slot][63:32], low, high, values);
+                    marking_candidates(slot, path, low, high, values);
+                    if (written_since_marking(states[i].model, slot, path))
+                        values.delete();
+                    if (values.size() == 0)
+                        feedback.candidates(slot, path, states[i].model.path_word[path][slot][63:32], low, high,
+                                            values);
                     good = 0;
                     foreach (values[v])
                         if (values[v] == value)
@@ -851,19 +1353,35 @@
         // apply every answered access to every state; only when nothing is inside the block
         function bit settle(longint now);
             branch kept[$];
+            branch child;
             int position;
-            foreach (states[i]) begin
-                resolve_reads(states[i].model, now + 1);
-                while (states[i].model.applied < next_access) begin
-                    position = access_position(states[i].model.applied);
-                    if (!accesses[position].acked || !accesses[position].write)
-                        break;
-                    apply_write(states[i].model, accesses[position]);
+            rqpg_model reached[$];
+            if (marking.size() != 0) begin
+                foreach (states[i]) begin
+                    expand(states[i].model, now + 1, 1'b1, now, now, reached);
+                    foreach (reached[r]) begin
+                        position = access_position(reached[r].applied);
+                        if ((reached[r].applied == next_access || !accesses[position].acked) &&
+                            events_complete(reached[r], now)) begin
+                            child = new(reached[r]);
+                            kept.push_back(child);
+                        end
+                    end
+                end
+            end else begin
+                foreach (states[i]) begin
                     resolve_reads(states[i].model, now + 1);
+                    while (states[i].model.applied < next_access) begin
+                        position = access_position(states[i].model.applied);
+                        if (!accesses[position].acked || !accesses[position].write)
+                            break;
+                        apply_write(states[i].model, accesses[position]);
+                        resolve_reads(states[i].model, now + 1);
+                    end
+                    position = access_position(states[i].model.applied);
+                    if (states[i].model.applied == next_access || !accesses[position].acked)
+                        kept.push_back(states[i]);
                 end
-                position = access_position(states[i].model.applied);
-                if (states[i].model.applied == next_access || !accesses[position].acked)
-                    kept.push_back(states[i]);
             end
             if (kept.size() == 0) begin
                 error = "a register read disagrees with every admissible order of accesses and packets";
@@ -878,6 +1396,7 @@
             drop_finished_accesses();
             commit_feedback(now);
             remove_duplicates();
+            drop_applied_events();
             return 1;
         endfunction
 
@@ -901,8 +1420,8 @@
                 states[i].model.write_register(address, data);
         endfunction
 
-        // paths that can win for a segment whose selection lies in [low, high)
-        function void possible_paths(rqpg_model m, segment_t segment, longint low, longint high, ref int paths[$]);
+        // paths that can win for a segment whose first beat showed on pkt_* in shown
+        function void possible_paths(rqpg_model m, segment_t segment, longint shown, ref int paths[$]);
             bit [6:0] slot;
             bit [7:0] enables;
             int most [NUM_PATHS];
@@ -912,13 +1431,15 @@
             int room;
             bit wins;
             slot = segment.wqe.slot;
-            enables = m.slot_enables(slot);
+            enables = m.slot_eligible(slot);
             paths.delete();
             for (int p = 0; p < NUM_PATHS; p++) begin
                 if (!enables[p])
                     continue;
                 word = m.path_word[p][slot];
-                feedback.candidates(slot, p, word[63:32], low, high, values);
+                // a word must count when its write is due before the earliest cycle 0, and may count only when it
+                // arrived FEEDBACK_LEAD cycles before the first beat
+                feedback.candidates(slot, p, word[63:32], segment.earliest - 1, shown - FEEDBACK_LEAD + 1, values);
                 most[p] = -100000;
                 least[p] = 100000;
                 foreach (values[v]) begin
@@ -944,8 +1465,9 @@
             end
         endfunction
 
-        // first beat of a packet: fork over the accesses that may come before it and over feedback timing
-        function bit packet_start(bit [511:0] data, longint cycle);
+        // First beat of a packet, taken in cycle and first shown on pkt_* in shown: fork over the accesses that
+        // may come before it and over feedback timing.
+        function bit packet_start(bit [511:0] data, longint cycle, longint shown = -1);
             segment_t segment;
             branch children[$];
             branch next[$];
@@ -957,11 +1479,16 @@
             int udp;
             bit [15:0] port;
             bit must;
+            rqpg_model reached[$];
+            byte_queue_t built [string];
+            string key;
 
             if (segments.size() == 0) begin
                 error = "a packet left the block with no WQE to carry it";
                 return 0;
             end
+            if (shown < 0)
+                shown = cycle;
             commit_feedback(cycle);
             segment = segments.pop_front();
             current = segment;
@@ -970,6 +1497,15 @@
 
             foreach (states[i]) begin
                 m = states[i].model;
+                if (marking.size() != 0) begin
+                    expand(m.copy(), cycle, 1'b0, shown - FEEDBACK_LEAD, shown - RETEST_LEAD, reached);
+                    foreach (reached[r])
+                        if (events_complete(reached[r], segment.earliest - 1) && !reached[r].retest_overdue()) begin
+                            child = new(reached[r]);
+                            children.push_back(child);
+                        end
+                    continue;
+                end
                 if (m.applied == next_access) begin
                     children.push_back(states[i]);
                     continue;
@@ -1015,30 +1551,38 @@
                 m = children[i].model;
                 udp = m.slot_ipv6(segment.wqe.slot) ? 54 : 34;
                 port = {data[8 * udp +: 8], data[8 * (udp + 1) +: 8]};
-                possible_paths(m, segment, segment.wqe_cycle, cycle, paths);
+                possible_paths(m, segment, shown, paths);
                 if (paths.size() > 1)
                     open_choices++;
                 if (paths.size() > 1)
                     foreach (paths[k])
                         if (m.source_port(segment.wqe.slot, paths[k]) == port)
                             matching.push_back(paths[k]);
-                if (paths.size() == 1)
+                if (paths.size() == 1 && (marking.size() == 0 || m.source_port(segment.wqe.slot, paths[0]) == port))
                     matching.push_back(paths[0]);
                 foreach (matching[k]) begin
                     child = new(k == matching.size() - 1 ? m : m.copy());
                     child.path = matching[k];
-                    child.model.build_packet(segment, matching[k], child.expected);
+                    key = $sformatf("%0d %0d %h %h", m.applied, matching[k], m.context_a[segment.wqe.slot],
+                                    m.context_b[segment.wqe.slot]);
+                    if (built.exists(key)) begin
+                        child.expected = built[key];
+                    end else begin
+                        child.model.build_packet(segment, matching[k], child.expected);
+                        built[key] = child.expected;
+                    end
                     child.model.issue(segment, matching[k]);
                     next.push_back(child);
                 end
                 matching.delete();
             end
             if (next.size() == 0) begin
-                error = describe_choice(segment, cycle, data);
+                error = describe_choice(segment, shown, data);
                 return 0;
             end
             states = next;
             remove_duplicates();
+            drop_applied_events();
             if (children.size() > most_states)
                 most_states = children.size();
             if (states.size() > max_states) begin
@@ -1048,13 +1592,13 @@
             return 1;
         endfunction
 
-        function string describe_choice(segment_t segment, longint cycle, bit [511:0] data);
+        function string describe_choice(segment_t segment, longint shown, bit [511:0] data);
             rqpg_model m;
             int paths[$];
             string text;
             int udp;
             m = model();
-            possible_paths(m, segment, segment.wqe_cycle, cycle, paths);
+            possible_paths(m, segment, shown, paths);
             udp = m.slot_ipv6(segment.wqe.slot) ? 54 : 34;
             text = $sformatf("packet of slot %0d (WQE %0d bytes, packet %0d of %0d) has source port 0x%02h%02h; admissible paths",
                              segment.wqe.slot, segment.wqe.length, segment.index, segment.count,
