diff -ruN a/rtl/rqpg.sv b/rtl/rqpg.sv
--- a/rtl/rqpg.sv	2026-12-25 08:01:57.765401374 +0000
+++ b/rtl/rqpg.sv	2026-12-25 09:05:30.190695970 +0000
@@ -103,6 +103,7 @@
     logic [63:0]               seg_va;
     logic [31:0]               seg_rkey;
     logic [23:0]               seg_dma_length;
+    logic [NUM_PATHS-1:0]      seg_marks;
 
     // qp context
     logic [23:0]               qp_psn;
@@ -118,6 +119,7 @@
     logic                      table_start;
     logic                      table_bank_done;
     logic [31:0]               table_bank_rdata;
+    logic                      table_mark_clear;
 
     // feedback writes
     logic                      feedback_write_enable;
@@ -125,8 +127,38 @@
     logic [6:0]                feedback_write_slot;
     logic [15:0]               feedback_write_acked;
     logic [15:0]               feedback_write_cwnd;
+    logic                      feedback_write_flag;
+    logic                      feedback_head_valid;
+    logic                      feedback_pending;
+    logic [2:0]                feedback_next_path;
+    logic [6:0]                feedback_next_slot;
+    logic                      feedback_next_flag;
+    logic                      feedback_hold;
     logic [NUM_PATHS-1:0]      select_write_paths;
     logic [3:0]                chosen_entropy_offset;
+    logic                      select_valid_1;
+    logic                      select_valid_2;
+    logic                      select_valid_3;
+
+    // path recycling
+    logic [6:0]                current_slot;
+    logic [NUM_PATHS-1:0]      current_marks;
+    logic [NUM_PATHS-1:0]      current_marks_stored;
+    logic                      recycle_hold;
+    logic                      recycle_busy;
+    logic                      retest_due;
+    logic [2:0]                retest_path;
+    logic                      recycle_read;
+    logic [6:0]                recycle_read_slot;
+    logic [2:0]                recycle_read_path;
+    logic [15:0]               recycle_sent;
+    logic [15:0]               recycle_acked;
+    logic [6:0]                recycle_slot;
+    logic [2:0]                recycle_path;
+    logic                      recycle_merge;
+    logic                      recycle_bank_write;
+    logic                      recycle_context_write;
+    logic [3:0]                recycle_offset;
 
     // header queue
     logic                      hq_valid;
@@ -257,63 +289,75 @@
     );
 
     rqpg_segmenter u_segmenter (
-        .clk                (clk_core),
-        .rst_n              (core_rst_n),
-        .scan_en            (scan_en),
-        .intake_valid       (intake_valid),
-        .intake_data        (intake_data),
-        .intake_ready       (intake_ready),
-        .clear_active       (clear_active),
-        .clear_slot         (clear_slot),
-        .tbl_req            (tbl_req),
-        .tbl_we             (tbl_we),
-        .tbl_addr           (tbl_addr),
-        .tbl_wdata          (tbl_wdata),
-        .tbl_ack            (tbl_ack),
-        .hq_valid           (hq_valid),
-        .hq_ready           (hq_ready),
-        .fd_valid           (fd_valid),
-        .fd_ready           (fd_ready),
-        .fd_drop            (fd_drop),
-        .fd_length          (fd_length),
-        .seg_valid          (seg_valid),
-        .seg_slot           (seg_slot),
-        .seg_opcode         (seg_opcode),
-        .seg_first          (seg_first),
-        .seg_last           (seg_last),
-        .seg_payload_length (seg_payload_length),
-        .seg_va             (seg_va),
-        .seg_rkey           (seg_rkey),
-        .seg_dma_length     (seg_dma_length),
-        .ev_wqe_discard     (ev_wqe_discard)
+        .clk                  (clk_core),
+        .rst_n                (core_rst_n),
+        .scan_en              (scan_en),
+        .intake_valid         (intake_valid),
+        .intake_data          (intake_data),
+        .intake_ready         (intake_ready),
+        .clear_active         (clear_active),
+        .clear_slot           (clear_slot),
+        .tbl_req              (tbl_req),
+        .tbl_we               (tbl_we),
+        .tbl_addr             (tbl_addr),
+        .tbl_wdata            (tbl_wdata),
+        .tbl_ack              (tbl_ack),
+        .hq_valid             (hq_valid),
+        .hq_ready             (hq_ready),
+        .current_slot         (current_slot),
+        .current_marks        (current_marks),
+        .current_marks_stored (current_marks_stored),
+        .recycle_hold         (recycle_hold),
+        .fd_valid             (fd_valid),
+        .fd_ready             (fd_ready),
+        .fd_drop              (fd_drop),
+        .fd_length            (fd_length),
+        .seg_valid            (seg_valid),
+        .seg_slot             (seg_slot),
+        .seg_opcode           (seg_opcode),
+        .seg_first            (seg_first),
+        .seg_last             (seg_last),
+        .seg_payload_length   (seg_payload_length),
+        .seg_va               (seg_va),
+        .seg_rkey             (seg_rkey),
+        .seg_dma_length       (seg_dma_length),
+        .seg_marks            (seg_marks),
+        .ev_wqe_discard       (ev_wqe_discard)
     );
 
     rqpg_qp_context u_qp_context (
-        .clk                (clk_core),
-        .rst_n              (core_rst_n),
-        .scan_en            (scan_en),
-        .seg_valid          (seg_valid),
-        .seg_slot           (seg_slot),
-        .clear_active       (clear_active),
-        .clear_slot         (clear_slot),
-        .clear_done         (clear_done),
-        .tbl_req            (tbl_req),
-        .tbl_we             (tbl_we),
-        .tbl_addr           (tbl_addr),
-        .tbl_wdata          (tbl_wdata),
-        .tbl_ack            (tbl_ack),
-        .tbl_rdata          (tbl_rdata),
-        .table_start        (table_start),
-        .table_bank_done    (table_bank_done),
-        .table_bank_rdata   (table_bank_rdata),
-        .qp_psn             (qp_psn),
-        .qp_entropy_base    (qp_entropy_base),
-        .qp_dest_qp         (qp_dest_qp),
-        .qp_entropy_offsets (qp_entropy_offsets),
-        .qp_path_enables    (qp_path_enables),
-        .qp_partition_key   (qp_partition_key),
-        .qp_dest_index      (qp_dest_index),
-        .qp_ipv6            (qp_ipv6)
+        .clk                   (clk_core),
+        .rst_n                 (core_rst_n),
+        .scan_en               (scan_en),
+        .seg_valid             (seg_valid),
+        .seg_slot              (seg_slot),
+        .clear_active          (clear_active),
+        .clear_slot            (clear_slot),
+        .clear_done            (clear_done),
+        .tbl_req               (tbl_req),
+        .tbl_we                (tbl_we),
+        .tbl_addr              (tbl_addr),
+        .tbl_wdata             (tbl_wdata),
+        .tbl_ack               (tbl_ack),
+        .tbl_rdata             (tbl_rdata),
+        .table_start           (table_start),
+        .table_bank_done       (table_bank_done),
+        .table_bank_rdata      (table_bank_rdata),
+        .recycle_busy          (recycle_busy),
+        .recycle_read          (recycle_read),
+        .recycle_read_slot     (recycle_read_slot),
+        .recycle_context_write (recycle_context_write),
+        .recycle_slot          (recycle_slot),
+        .recycle_path          (recycle_path),
+        .recycle_offset        (recycle_offset),
+        .qp_psn                (qp_psn),
+        .qp_entropy_base       (qp_entropy_base),
+        .qp_dest_qp            (qp_dest_qp),
+        .qp_entropy_offsets    (qp_entropy_offsets),
+        .qp_path_enables       (qp_path_enables),
+        .qp_partition_key      (qp_partition_key),
+        .qp_dest_index         (qp_dest_index),
+        .qp_ipv6               (qp_ipv6)
     );
 
     rqpg_path_select u_path_select (
@@ -323,6 +367,10 @@
         .seg_valid             (seg_valid),
         .seg_slot              (seg_slot),
         .seg_payload_length    (seg_payload_length),
+        .seg_marks             (seg_marks),
+        .select_valid_1        (select_valid_1),
+        .select_valid_2        (select_valid_2),
+        .select_valid_3        (select_valid_3),
         .qp_psn                (qp_psn),
         .qp_entropy_base       (qp_entropy_base),
         .qp_entropy_offsets    (qp_entropy_offsets),
@@ -340,6 +388,17 @@
         .feedback_write_slot   (feedback_write_slot),
         .feedback_write_acked  (feedback_write_acked),
         .feedback_write_cwnd   (feedback_write_cwnd),
+        .recycle_busy          (recycle_busy),
+        .recycle_read          (recycle_read),
+        .recycle_read_slot     (recycle_read_slot),
+        .recycle_read_path     (recycle_read_path),
+        .recycle_slot          (recycle_slot),
+        .recycle_path          (recycle_path),
+        .recycle_merge         (recycle_merge),
+        .recycle_bank_write    (recycle_bank_write),
+        .recycle_sent          (recycle_sent),
+        .recycle_acked         (recycle_acked),
+        .table_mark_clear      (table_mark_clear),
         .select_write_paths    (select_write_paths),
         .chosen_entropy_offset (chosen_entropy_offset)
     );
@@ -351,15 +410,68 @@
         .fb_data               (fb_data),
         .clear_done            (clear_done),
         .select_write_paths    (select_write_paths),
+        .feedback_hold         (feedback_hold),
+        .retest_due            (retest_due),
+        .retest_path           (retest_path),
+        .feedback_pending      (feedback_pending),
+        .feedback_next_path    (feedback_next_path),
+        .feedback_next_slot    (feedback_next_slot),
+        .feedback_next_flag    (feedback_next_flag),
+        .feedback_head_valid   (feedback_head_valid),
         .feedback_write_enable (feedback_write_enable),
         .feedback_write_path   (feedback_write_path),
         .feedback_write_slot   (feedback_write_slot),
         .feedback_write_acked  (feedback_write_acked),
         .feedback_write_cwnd   (feedback_write_cwnd),
+        .feedback_write_flag   (feedback_write_flag),
         .ev_fb_drop            (ev_fb_drop),
         .ev_fb_ignore          (ev_fb_ignore)
     );
 
+    rqpg_recycle u_recycle (
+        .clk                   (clk_core),
+        .rst_n                 (core_rst_n),
+        .scan_en               (scan_en),
+        .current_slot          (current_slot),
+        .current_marks         (current_marks),
+        .current_marks_stored  (current_marks_stored),
+        .recycle_hold          (recycle_hold),
+        .seg_valid             (seg_valid),
+        .select_valid_1        (select_valid_1),
+        .select_valid_2        (select_valid_2),
+        .select_valid_3        (select_valid_3),
+        .feedback_pending      (feedback_pending),
+        .feedback_next_path    (feedback_next_path),
+        .feedback_next_slot    (feedback_next_slot),
+        .feedback_next_flag    (feedback_next_flag),
+        .feedback_head_valid   (feedback_head_valid),
+        .feedback_write_enable (feedback_write_enable),
+        .feedback_write_path   (feedback_write_path),
+        .feedback_write_slot   (feedback_write_slot),
+        .feedback_write_acked  (feedback_write_acked),
+        .feedback_write_flag   (feedback_write_flag),
+        .feedback_hold         (feedback_hold),
+        .retest_due            (retest_due),
+        .retest_path           (retest_path),
+        .table_start           (table_start),
+        .table_mark_clear      (table_mark_clear),
+        .table_slot            (tbl_addr[7:1]),
+        .table_path            (tbl_addr[10:8]),
+        .recycle_busy          (recycle_busy),
+        .recycle_read          (recycle_read),
+        .recycle_read_slot     (recycle_read_slot),
+        .recycle_read_path     (recycle_read_path),
+        .recycle_sent          (recycle_sent),
+        .recycle_acked         (recycle_acked),
+        .qp_entropy_offsets    (qp_entropy_offsets),
+        .recycle_slot          (recycle_slot),
+        .recycle_path          (recycle_path),
+        .recycle_merge         (recycle_merge),
+        .recycle_bank_write    (recycle_bank_write),
+        .recycle_context_write (recycle_context_write),
+        .recycle_offset        (recycle_offset)
+    );
+
     rqpg_header_builder u_header_builder (
         .clk                   (clk_core),
         .rst_n                 (core_rst_n),
diff -ruN a/rtl/rqpg_feedback.sv b/rtl/rqpg_feedback.sv
--- a/rtl/rqpg_feedback.sv	2026-12-25 08:01:57.765473544 +0000
+++ b/rtl/rqpg_feedback.sv	2026-12-25 09:18:10.917137293 +0000
@@ -9,11 +9,20 @@
     input  logic                 clear_done,
 
     input  logic [NUM_PATHS-1:0] select_write_paths,
+    input  logic                 feedback_hold,
+    input  logic                 retest_due,
+    input  logic [2:0]           retest_path,
+    output logic                 feedback_pending,
+    output logic [2:0]           feedback_next_path,
+    output logic [6:0]           feedback_next_slot,
+    output logic                 feedback_next_flag,
+    output logic                 feedback_head_valid,
     output logic                 feedback_write_enable,
     output logic [2:0]           feedback_write_path,
     output logic [6:0]           feedback_write_slot,
     output logic [15:0]          feedback_write_acked,
     output logic [15:0]          feedback_write_cwnd,
+    output logic                 feedback_write_flag,
 
     output logic                 ev_fb_drop,
     output logic                 ev_fb_ignore
@@ -28,6 +37,7 @@
     logic [2:0]  capture_path;
     logic [15:0] capture_acked;
     logic [15:0] capture_cwnd;
+    logic        capture_flag;
 
     always_ff @(posedge clk) begin
         if (!rst_n)
@@ -42,6 +52,7 @@
         capture_path <= fb_data[9:7];
         capture_acked <= fb_data[25:10];
         capture_cwnd <= fb_data[41:26];
+        capture_flag <= |fb_data[43:42];
     end
 
     logic capture_path_exists;
@@ -58,7 +69,9 @@
     logic [2:0]       entry_path [DEPTH];
     logic [15:0]      entry_acked [DEPTH];
     logic [15:0]      entry_cwnd [DEPTH];
+    logic [DEPTH-1:0] entry_flag;
 
+    logic             bank_busy;
     logic             head_blocked;
     logic             drain;
     logic             accept;
@@ -69,22 +82,28 @@
     logic             push;
     logic             drop;
 
-    // the head waits while selection writes its bank
+    // the head waits while selection writes its bank, when the recycling
+    // logic holds it, and in the cycle of a retest on its bank or, flagged,
+    // on any bank
     always_comb begin
-        head_blocked = 1'b0;
+        bank_busy = 1'b0;
         for (int p = 0; p < NUM_PATHS; p++) begin
             if (entry_path[0] == 3'(p))
-                head_blocked = select_write_paths[p];
+                bank_busy = select_write_paths[p];
         end
     end
 
+    assign head_blocked = bank_busy | feedback_hold | (retest_due & ((retest_path == entry_path[0]) | entry_flag[0]));
+
     assign drain = entry_valid[0] & ~head_blocked;
 
+    assign feedback_head_valid = entry_valid[0];
     assign feedback_write_enable = drain;
     assign feedback_write_path = entry_path[0];
     assign feedback_write_slot = entry_slot[0];
     assign feedback_write_acked = entry_acked[0];
     assign feedback_write_cwnd = entry_cwnd[0];
+    assign feedback_write_flag = entry_flag[0];
 
     assign accept = capture_valid & ~capture_early & capture_path_exists;
     assign ignore = capture_valid & (capture_early | ~capture_path_exists);
@@ -106,11 +125,13 @@
     logic [DEPTH-1:0] merged_valid;
     logic [15:0]      merged_acked [DEPTH];
     logic [15:0]      merged_cwnd [DEPTH];
+    logic [DEPTH-1:0] merged_flag;
     logic [DEPTH-1:0] shifted_valid;
     logic [6:0]       shifted_slot [DEPTH];
     logic [2:0]       shifted_path [DEPTH];
     logic [15:0]      shifted_acked [DEPTH];
     logic [15:0]      shifted_cwnd [DEPTH];
+    logic [DEPTH-1:0] shifted_flag;
     logic [DEPTH-1:0] append;
 
     always_comb begin
@@ -119,9 +140,11 @@
             if (merge & match[i]) begin
                 merged_acked[i] = capture_acked;
                 merged_cwnd[i] = capture_cwnd;
+                merged_flag[i] = entry_flag[i] | capture_flag;
             end else begin
                 merged_acked[i] = entry_acked[i];
                 merged_cwnd[i] = entry_cwnd[i];
+                merged_flag[i] = entry_flag[i];
             end
         end
 
@@ -132,18 +155,21 @@
                 shifted_path[i] = entry_path[i + 1];
                 shifted_acked[i] = merged_acked[i + 1];
                 shifted_cwnd[i] = merged_cwnd[i + 1];
+                shifted_flag[i] = merged_flag[i + 1];
             end else if (drain) begin
                 shifted_valid[i] = 1'b0;
                 shifted_slot[i] = entry_slot[i];
                 shifted_path[i] = entry_path[i];
                 shifted_acked[i] = merged_acked[i];
                 shifted_cwnd[i] = merged_cwnd[i];
+                shifted_flag[i] = merged_flag[i];
             end else begin
                 shifted_valid[i] = merged_valid[i];
                 shifted_slot[i] = entry_slot[i];
                 shifted_path[i] = entry_path[i];
                 shifted_acked[i] = merged_acked[i];
                 shifted_cwnd[i] = merged_cwnd[i];
+                shifted_flag[i] = merged_flag[i];
             end
         end
 
@@ -155,6 +181,14 @@
         end
     end
 
+    // head of the next cycle, whose words the recycling logic reads one cycle
+    // ahead. The arriving word is named whether or not it is queued, which
+    // keeps the merge out of the read address
+    assign feedback_pending = entry_valid[0] | capture_valid;
+    assign feedback_next_slot = (entry_valid[0] & ~drain) ? entry_slot[0] : (entry_valid[1] ? entry_slot[1] : capture_slot);
+    assign feedback_next_path = (entry_valid[0] & ~drain) ? entry_path[0] : (entry_valid[1] ? entry_path[1] : capture_path);
+    assign feedback_next_flag = (entry_valid[0] & entry_flag[0]) | (entry_valid[1] & entry_flag[1]) | (capture_valid & capture_flag);
+
     always_ff @(posedge clk) begin
         if (!rst_n)
             entry_valid <= '0;
@@ -169,11 +203,13 @@
                 entry_path[i] <= capture_path;
                 entry_acked[i] <= capture_acked;
                 entry_cwnd[i] <= capture_cwnd;
+                entry_flag[i] <= capture_flag;
             end else begin
                 entry_slot[i] <= shifted_slot[i];
                 entry_path[i] <= shifted_path[i];
                 entry_acked[i] <= shifted_acked[i];
                 entry_cwnd[i] <= shifted_cwnd[i];
+                entry_flag[i] <= shifted_flag[i];
             end
         end
     end
diff -ruN a/rtl/rqpg_path_select.sv b/rtl/rqpg_path_select.sv
--- a/rtl/rqpg_path_select.sv	2026-12-25 08:01:57.765560407 +0000
+++ b/rtl/rqpg_path_select.sv	2026-12-25 08:48:41.987623718 +0000
@@ -8,6 +8,10 @@
     input  logic                 seg_valid,
     input  logic [6:0]           seg_slot,
     input  logic [12:0]          seg_payload_length,
+    input  logic [NUM_PATHS-1:0] seg_marks,
+    output logic                 select_valid_1,
+    output logic                 select_valid_2,
+    output logic                 select_valid_3,
 
     input  logic [23:0]          qp_psn,
     input  logic [15:0]          qp_entropy_base,
@@ -30,6 +34,18 @@
     input  logic [15:0]          feedback_write_acked,
     input  logic [15:0]          feedback_write_cwnd,
 
+    input  logic                 recycle_busy,
+    input  logic                 recycle_read,
+    input  logic [6:0]           recycle_read_slot,
+    input  logic [2:0]           recycle_read_path,
+    input  logic [6:0]           recycle_slot,
+    input  logic [2:0]           recycle_path,
+    input  logic                 recycle_merge,
+    input  logic                 recycle_bank_write,
+    output logic [15:0]          recycle_sent,
+    output logic [15:0]          recycle_acked,
+    output logic                 table_mark_clear,
+
     output logic [NUM_PATHS-1:0] select_write_paths,
     output logic [3:0]           chosen_entropy_offset
 );
@@ -48,19 +64,26 @@
     logic valid_1;
     logic valid_2;
     logic valid_3;
+    logic valid_4;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             valid_1 <= 1'b0;
             valid_2 <= 1'b0;
             valid_3 <= 1'b0;
+            valid_4 <= 1'b0;
         end else begin
             valid_1 <= seg_valid;
             valid_2 <= valid_1;
             valid_3 <= valid_2;
+            valid_4 <= valid_3;
         end
     end
 
+    assign select_valid_1 = valid_1;
+    assign select_valid_2 = valid_2;
+    assign select_valid_3 = valid_3;
+
     // cycle 0: length in path units, slot match with the segment ahead
     logic [6:0] units_1;
     logic [6:0] slot_2;
@@ -131,6 +154,10 @@
     logic [15:0]          sent_next_2 [NUM_PATHS];
     logic [2:0]           hash_2;
 
+    // offsets are taken in cycle 1, which leaves QP context B free for the
+    // reads of the recycling logic from cycle 2 on
+    logic [3:0]           offset_2 [NUM_PATHS];
+
     rqpg_clock_gate u_stage_2_gate (
         .clk         (clk),
         .enable      (valid_1),
@@ -143,8 +170,9 @@
             headroom_2[p] <= headroom_1[p];
             sequence_next_2[p] <= sequence_next_1[p];
             sent_next_2[p] <= sent_next_1[p];
+            offset_2[p] <= qp_entropy_offsets[4*p +: 4];
         end
-        eligible_2 <= qp_path_enables[NUM_PATHS-1:0];
+        eligible_2 <= qp_path_enables[NUM_PATHS-1:0] & ~seg_marks;
         hash_2 <= qp_psn[2:0] ^ qp_entropy_base[2:0];
         slot_2 <= seg_slot;
     end
@@ -196,7 +224,7 @@
         for (int p = 0; p < NUM_PATHS; p++) begin
             sequence_chosen_2 = sequence_chosen_2 | ({16{win_2[p]}} & sequence_next_2[p]);
             sent_chosen_2 = sent_chosen_2 | ({16{win_2[p]}} & sent_next_2[p]);
-            offset_chosen_2 = offset_chosen_2 | ({4{win_2[p]}} & qp_entropy_offsets[4*p +: 4]);
+            offset_chosen_2 = offset_chosen_2 | ({4{win_2[p]}} & offset_2[p]);
         end
     end
 
@@ -237,7 +265,7 @@
         table_write_free = ~|table_path_select;
         for (int p = 0; p < NUM_PATHS; p++) begin
             if (table_path_select[p])
-                table_write_free = ~clear_active & ~select_write_paths[p] & ~feedback_path_select[p];
+                table_write_free = ~clear_active & ~select_write_paths[p] & ~feedback_path_select[p] & ~recycle_busy;
         end
     end
 
@@ -254,6 +282,8 @@
         end
     end
 
+    assign table_mark_clear = table_perform & tbl_we & |table_path_select;
+
     always_comb begin
         table_bank_rdata = '0;
         for (int p = 0; p < NUM_PATHS; p++) begin
@@ -262,14 +292,43 @@
         end
     end
 
+    // drain test: the path word read in the cycle before, with the write-back
+    // made in that cycle, which the read did not see. No segment is in cycle 3
+    // in a test cycle, so the write-back register still holds that segment
+    logic [NUM_PATHS-1:0] recycle_write_paths;
+
+    always_comb begin
+        recycle_sent = '0;
+        recycle_acked = '0;
+        for (int p = 0; p < NUM_PATHS; p++) begin
+            recycle_write_paths[p] = recycle_bank_write & (recycle_path == 3'(p));
+            if (recycle_path == 3'(p)) begin
+                recycle_acked = bank_read_data[p][47:32];
+                if (valid_4 & chosen_3[p] & (slot_3 == recycle_slot))
+                    recycle_sent = sent_3;
+                else
+                    recycle_sent = bank_read_data[p][31:16];
+            end
+        end
+    end
+
     // bank ports
-    assign bank_read_address = seg_valid ? seg_slot : table_slot;
+    always_comb begin
+        if (seg_valid)
+            bank_read_address = seg_slot;
+        else if (recycle_read)
+            bank_read_address = recycle_read_slot;
+        else
+            bank_read_address = table_slot;
+    end
 
     always_comb begin
         for (int p = 0; p < NUM_PATHS; p++) begin
-            bank_read_enable[p] = seg_valid | (table_perform & ~tbl_we & table_path_select[p]);
+            bank_read_enable[p] = seg_valid | (table_perform & ~tbl_we & table_path_select[p])
+                                | (recycle_read & (recycle_read_path == 3'(p)));
 
-            // priority: clear, selection, feedback, register port
+            // priority: clear, selection, retest recycle, feedback, register port.
+            // A recycle at a feedback write resets the sequence in the same write
             bank_write_enable[p] = 1'b1;
             if (clear_active) begin
                 bank_write_address[p] = clear_slot;
@@ -279,10 +338,14 @@
                 bank_write_address[p] = slot_3;
                 bank_write_data[p] = {32'd0, sent_3, sequence_3};
                 bank_write_mask[p] = {32'd0, 32'hFFFF_FFFF};
+            end else if (recycle_write_paths[p]) begin
+                bank_write_address[p] = recycle_slot;
+                bank_write_data[p] = '0;
+                bank_write_mask[p] = {48'd0, 16'hFFFF};
             end else if (feedback_path_select[p]) begin
                 bank_write_address[p] = feedback_write_slot;
                 bank_write_data[p] = {feedback_write_cwnd, feedback_write_acked, 32'd0};
-                bank_write_mask[p] = {32'hFFFF_FFFF, 32'd0};
+                bank_write_mask[p] = {32'hFFFF_FFFF, 16'd0, {16{recycle_merge}}};
             end else begin
                 bank_write_enable[p] = table_perform & tbl_we & table_path_select[p];
                 bank_write_address[p] = table_slot;
diff -ruN a/rtl/rqpg_qp_context.sv b/rtl/rqpg_qp_context.sv
--- a/rtl/rqpg_qp_context.sv	2026-12-25 08:01:57.765615360 +0000
+++ b/rtl/rqpg_qp_context.sv	2026-12-25 08:30:51.572984891 +0000
@@ -23,6 +23,14 @@
     input  logic        table_bank_done,
     input  logic [31:0] table_bank_rdata,
 
+    input  logic        recycle_busy,
+    input  logic        recycle_read,
+    input  logic [6:0]  recycle_read_slot,
+    input  logic        recycle_context_write,
+    input  logic [6:0]  recycle_slot,
+    input  logic [2:0]  recycle_path,
+    input  logic [3:0]  recycle_offset,
+
     output logic [23:0] qp_psn,
     output logic [15:0] qp_entropy_base,
     output logic [23:0] qp_dest_qp,
@@ -108,7 +116,7 @@
     logic [31:0]  table_word;
 
     assign table_drained = ~(seg_valid | valid_1 | valid_2 | valid_3);
-    assign table_start = (table_state == TABLE_IDLE) & tbl_req & clear_done & table_drained;
+    assign table_start = (table_state == TABLE_IDLE) & tbl_req & clear_done & table_drained & ~recycle_busy;
 
     assign table_context_a = tbl_addr[11:8] == 4'h4;
     assign table_context_b = tbl_addr[11:8] == 4'h5;
@@ -176,14 +184,31 @@
     logic [63:0] write_mask_a;
     logic [63:0] write_mask_b;
     logic [63:0] table_write_mask;
+    logic [63:0] recycle_write_mask;
 
     assign read_enable_a = seg_valid | (table_start & table_context_a & ~tbl_we);
-    assign read_enable_b = seg_valid | (table_start & table_context_b & ~tbl_we);
-    assign read_address = seg_valid ? seg_slot : tbl_addr[7:1];
+    assign read_enable_b = seg_valid | (table_start & table_context_b & ~tbl_we) | recycle_read;
+
+    always_comb begin
+        if (seg_valid)
+            read_address = seg_slot;
+        else if (recycle_read)
+            read_address = recycle_read_slot;
+        else
+            read_address = tbl_addr[7:1];
+    end
 
     assign table_write_mask = tbl_addr[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
 
     always_comb begin
+        recycle_write_mask = '0;
+        for (int p = 0; p < NUM_PATHS; p++) begin
+            if (recycle_path == 3'(p))
+                recycle_write_mask[4*p +: 4] = 4'hF;
+        end
+    end
+
+    always_comb begin
         if (clear_active) begin
             write_enable_a = 1'b1;
             write_address_a = clear_slot;
@@ -206,6 +231,11 @@
             write_address_b = clear_slot;
             write_data_b = '0;
             write_mask_b = '1;
+        end else if (recycle_context_write) begin
+            write_enable_b = 1'b1;
+            write_address_b = recycle_slot;
+            write_data_b = {16{recycle_offset}};
+            write_mask_b = recycle_write_mask;
         end else begin
             write_enable_b = table_start & table_context_b & tbl_we;
             write_address_b = tbl_addr[7:1];
diff -ruN a/rtl/rqpg_recycle.sv b/rtl/rqpg_recycle.sv
--- a/rtl/rqpg_recycle.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rqpg_recycle.sv	2026-12-25 09:23:33.210953646 +0000
@@ -0,0 +1,319 @@
+module rqpg_recycle
+    import rqpg_pkg::*;
+(
+    input  logic                 clk,
+    input  logic                 rst_n,
+    input  logic                 scan_en,
+
+    input  logic [6:0]           current_slot,
+    output logic [NUM_PATHS-1:0] current_marks,
+    output logic [NUM_PATHS-1:0] current_marks_stored,
+    output logic                 recycle_hold,
+
+    input  logic                 seg_valid,
+    input  logic                 select_valid_1,
+    input  logic                 select_valid_2,
+    input  logic                 select_valid_3,
+
+    input  logic                 feedback_pending,
+    input  logic [2:0]           feedback_next_path,
+    input  logic [6:0]           feedback_next_slot,
+    input  logic                 feedback_next_flag,
+    input  logic                 feedback_head_valid,
+    input  logic                 feedback_write_enable,
+    input  logic [2:0]           feedback_write_path,
+    input  logic [6:0]           feedback_write_slot,
+    input  logic [15:0]          feedback_write_acked,
+    input  logic                 feedback_write_flag,
+    output logic                 feedback_hold,
+    output logic                 retest_due,
+    output logic [2:0]           retest_path,
+
+    input  logic                 table_start,
+    input  logic                 table_mark_clear,
+    input  logic [6:0]           table_slot,
+    input  logic [2:0]           table_path,
+    output logic                 recycle_busy,
+
+    output logic                 recycle_read,
+    output logic [6:0]           recycle_read_slot,
+    output logic [2:0]           recycle_read_path,
+    input  logic [15:0]          recycle_sent,
+    input  logic [15:0]          recycle_acked,
+    input  logic [31:0]          qp_entropy_offsets,
+
+    output logic [6:0]           recycle_slot,
+    output logic [2:0]           recycle_path,
+    output logic                 recycle_merge,
+    output logic                 recycle_bank_write,
+    output logic                 recycle_context_write,
+    output logic [3:0]           recycle_offset
+);
+
+    localparam int SLOTS = 128;
+    localparam int RETEST_DELAY = 4;
+
+    // marks, with the head's mark picked by path in every slot and then by slot
+    logic [NUM_PATHS-1:0] mark [SLOTS];
+    logic [NUM_PATHS-1:0] head_paths;
+    logic [SLOTS-1:0]     head_path_marks;
+    logic                 head_marked;
+    logic                 trigger;
+
+    always_comb begin
+        for (int p = 0; p < NUM_PATHS; p++) begin
+            head_paths[p] = feedback_write_path == 3'(p);
+        end
+        for (int s = 0; s < SLOTS; s++) begin
+            head_path_marks[s] = |(mark[s] & head_paths);
+        end
+    end
+
+    assign head_marked = head_path_marks[feedback_write_slot];
+
+    // every write to a path that is marked after it makes a drain test
+    assign trigger = feedback_head_valid & (feedback_write_flag | head_marked);
+
+    // retest line, entry i falls due i cycles after the next clock edge
+    logic [RETEST_DELAY-1:0] line_valid;
+    logic [6:0]              line_slot [RETEST_DELAY];
+    logic [2:0]              line_path [RETEST_DELAY];
+    logic                    select_busy;
+    logic                    arm;
+    logic                    immediate;
+
+    assign select_busy = seg_valid | select_valid_1 | select_valid_2 | select_valid_3;
+    assign retest_due = line_valid[0];
+    assign retest_path = line_path[0];
+
+    assign arm = feedback_write_enable & trigger & (select_busy | retest_due);
+    assign immediate = feedback_write_enable & trigger & ~select_busy & ~retest_due;
+
+    // no issue in the cycle after an arm, so that selection writes no bank in
+    // the retest cycle, and none in the cycle before the retest, whose read of
+    // the path word and QP context B takes both read ports
+    assign recycle_hold = arm | line_valid[2];
+
+    // the words of a test are read one cycle ahead: for a retest in its last
+    // cycle of waiting, otherwise for the next feedback head while no segment
+    // could be in cycles 0 to 3 in the next cycle and the table port is idle.
+    // Nothing is read before the first flag after the reset
+    logic flag_seen;
+    logic may_test;
+    logic lookahead;
+    logic ahead;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            flag_seen <= 1'b0;
+        else if (feedback_write_enable & feedback_write_flag)
+            flag_seen <= 1'b1;
+    end
+
+    assign may_test = feedback_next_flag | flag_seen | (feedback_write_enable & feedback_write_flag);
+    assign lookahead = feedback_pending & may_test & ~seg_valid & ~select_valid_1 & ~select_valid_2 & ~line_valid[1]
+                     & ~table_start & ~table_mark_clear;
+
+    assign recycle_read = line_valid[1] | lookahead;
+    assign recycle_read_slot = line_valid[1] ? line_slot[1] : feedback_next_slot;
+    assign recycle_read_path = line_valid[1] ? line_path[1] : feedback_next_path;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            ahead <= 1'b0;
+        else
+            ahead <= lookahead;
+    end
+
+    // once a flag has been seen, any head counts as one that may test, which
+    // keeps the mark select out of the queue's shift and the table start
+    logic head_may_test;
+
+    assign head_may_test = feedback_head_valid & (feedback_write_flag | flag_seen);
+
+    // a head that could test at once but missed its read behind a table
+    // access waits one cycle and is read then
+    assign feedback_hold = head_may_test & ~ahead & ~select_busy & ~retest_due;
+
+    // table accesses wait for armed retests and tests
+    assign recycle_busy = |line_valid | head_may_test;
+
+    // writes in the cycle of the read, which the read did not see. The
+    // write-back of sent is forwarded in the path select
+    logic        written_valid;
+    logic [6:0]  written_slot;
+    logic [2:0]  written_path;
+    logic [15:0] written_acked;
+    logic        recycled_valid;
+    logic [6:0]  recycled_slot;
+    logic [2:0]  recycled_path;
+    logic [3:0]  recycled_offset;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            written_valid <= 1'b0;
+            recycled_valid <= 1'b0;
+        end else begin
+            written_valid <= feedback_write_enable;
+            recycled_valid <= recycle_context_write;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        written_slot <= feedback_write_slot;
+        written_path <= feedback_write_path;
+        written_acked <= feedback_write_acked;
+        recycled_slot <= recycle_slot;
+        recycled_path <= recycle_path;
+        recycled_offset <= recycle_offset;
+    end
+
+    // drain test of the due retest, else of the feedback head
+    logic [15:0]          acked;
+    logic [3:0]           offset [NUM_PATHS];
+    logic [NUM_PATHS-1:0] offset_used;
+
+    assign recycle_slot = retest_due ? line_slot[0] : feedback_write_slot;
+    assign recycle_path = retest_due ? line_path[0] : feedback_write_path;
+
+    always_comb begin
+        if (written_valid & (written_slot == recycle_slot) & (written_path == recycle_path))
+            acked = written_acked;
+        else
+            acked = recycle_acked;
+    end
+
+    assign recycle_merge = immediate & (feedback_write_acked == recycle_sent);
+    assign recycle_bank_write = retest_due & (acked == recycle_sent);
+    assign recycle_context_write = recycle_merge | recycle_bank_write;
+
+    // new offset: the lowest value that no path of the slot holds, which lies
+    // at or below NUM_PATHS
+    always_comb begin
+        for (int q = 0; q < NUM_PATHS; q++) begin
+            if (recycled_valid & (recycled_slot == recycle_slot) & (recycled_path == 3'(q)))
+                offset[q] = recycled_offset;
+            else
+                offset[q] = qp_entropy_offsets[4*q +: 4];
+        end
+
+        for (int v = 0; v < NUM_PATHS; v++) begin
+            offset_used[v] = 1'b0;
+            for (int q = 0; q < NUM_PATHS; q++) begin
+                if (offset[q] == 4'(v))
+                    offset_used[v] = 1'b1;
+            end
+        end
+
+        recycle_offset = 4'(NUM_PATHS);
+        for (int v = NUM_PATHS - 1; v >= 0; v--) begin
+            if (!offset_used[v])
+                recycle_offset = 4'(v);
+        end
+    end
+
+    // a recycle cancels the retests armed for its path
+    logic [RETEST_DELAY-1:1] line_cancel;
+
+    always_comb begin
+        for (int i = 1; i < RETEST_DELAY; i++) begin
+            line_cancel[i] = recycle_context_write & (line_slot[i] == recycle_slot) & (line_path[i] == recycle_path);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            line_valid <= '0;
+        end else begin
+            for (int i = 0; i < RETEST_DELAY - 1; i++) begin
+                line_valid[i] <= line_valid[i + 1] & ~line_cancel[i + 1];
+            end
+            line_valid[RETEST_DELAY-1] <= arm;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        for (int i = 0; i < RETEST_DELAY - 1; i++) begin
+            line_slot[i] <= line_slot[i + 1];
+            line_path[i] <= line_path[i + 1];
+        end
+        line_slot[RETEST_DELAY-1] <= feedback_write_slot;
+        line_path[RETEST_DELAY-1] <= feedback_write_path;
+    end
+
+    // one mark update a cycle, a recycle or a register write of the path word
+    // clearing, else a flagged feedback write setting. A recycle at the
+    // feedback write clears the mark that the word's own flag would set, and
+    // flagged heads wait in a retest cycle, so no other updates meet
+    logic                 update_enable;
+    logic [6:0]           update_slot;
+    logic [2:0]           update_path;
+    logic                 update_value;
+    logic [NUM_PATHS-1:0] update_paths;
+    logic                 row_value;
+
+    always_comb begin
+        if (recycle_context_write) begin
+            update_enable = 1'b1;
+            update_slot = recycle_slot;
+            update_path = recycle_path;
+            update_value = 1'b0;
+        end else if (table_mark_clear) begin
+            update_enable = 1'b1;
+            update_slot = table_slot;
+            update_path = table_path;
+            update_value = 1'b0;
+        end else begin
+            update_enable = feedback_write_enable & feedback_write_flag;
+            update_slot = feedback_write_slot;
+            update_path = feedback_write_path;
+            update_value = 1'b1;
+        end
+    end
+
+    // the reset opens every row and writes zero to every path
+    always_comb begin
+        for (int p = 0; p < NUM_PATHS; p++) begin
+            update_paths[p] = ~rst_n | (update_path == 3'(p));
+        end
+    end
+
+    assign row_value = rst_n & update_value;
+
+    for (genvar s = 0; s < SLOTS; s++) begin : g_mark
+        logic                 row_clk;
+        logic [NUM_PATHS-1:0] row;
+
+        rqpg_clock_gate u_row_gate (
+            .clk         (clk),
+            .enable      (~rst_n | (update_enable & (update_slot == 7'(s)))),
+            .test_enable (scan_en),
+            .gated_clk   (row_clk)
+        );
+
+        always_ff @(posedge row_clk) begin
+            for (int p = 0; p < NUM_PATHS; p++) begin
+                if (update_paths[p])
+                    row[p] <= row_value;
+            end
+        end
+
+        assign mark[s] = row;
+    end
+
+    // marks of the segmenter's slot for its issue decision, with the mark that
+    // this cycle's feedback write sets, and as cycle 0 will read them
+    logic set_current;
+    logic update_current;
+
+    assign set_current = feedback_write_enable & feedback_write_flag & (feedback_write_slot == current_slot);
+    assign update_current = update_enable & (update_slot == current_slot);
+    assign current_marks = mark[current_slot] | ({NUM_PATHS{set_current}} & head_paths);
+
+    always_comb begin
+        current_marks_stored = mark[current_slot];
+        if (update_current)
+            current_marks_stored = (mark[current_slot] & ~update_paths) | ({NUM_PATHS{update_value}} & update_paths);
+    end
+
+endmodule
diff -ruN a/rtl/rqpg_segmenter.sv b/rtl/rqpg_segmenter.sv
--- a/rtl/rqpg_segmenter.sv	2026-12-25 08:01:57.765676981 +0000
+++ b/rtl/rqpg_segmenter.sv	2026-12-25 08:29:31.950656997 +0000
@@ -1,83 +1,101 @@
 module rqpg_segmenter
     import rqpg_pkg::*;
 (
-    input  logic         clk,
-    input  logic         rst_n,
-    input  logic         scan_en,
-
-    input  logic         intake_valid,
-    input  logic [127:0] intake_data,
-    output logic         intake_ready,
-
-    input  logic         clear_active,
-    input  logic [6:0]   clear_slot,
-
-    input  logic         tbl_req,
-    input  logic         tbl_we,
-    input  logic [11:0]  tbl_addr,
-    input  logic [31:0]  tbl_wdata,
-    input  logic         tbl_ack,
-
-    input  logic         hq_valid,
-    input  logic         hq_ready,
-
-    output logic         fd_valid,
-    input  logic         fd_ready,
-    output logic         fd_drop,
-    output logic [23:0]  fd_length,
-
-    output logic         seg_valid,
-    output logic [6:0]   seg_slot,
-    output logic         seg_opcode,
-    output logic         seg_first,
-    output logic         seg_last,
-    output logic [12:0]  seg_payload_length,
-    output logic [63:0]  seg_va,
-    output logic [31:0]  seg_rkey,
-    output logic [23:0]  seg_dma_length,
+    input  logic                 clk,
+    input  logic                 rst_n,
+    input  logic                 scan_en,
+
+    input  logic                 intake_valid,
+    input  logic [127:0]         intake_data,
+    output logic                 intake_ready,
+
+    input  logic                 clear_active,
+    input  logic [6:0]           clear_slot,
+
+    input  logic                 tbl_req,
+    input  logic                 tbl_we,
+    input  logic [11:0]          tbl_addr,
+    input  logic [31:0]          tbl_wdata,
+    input  logic                 tbl_ack,
+
+    input  logic                 hq_valid,
+    input  logic                 hq_ready,
+
+    output logic [6:0]           current_slot,
+    input  logic [NUM_PATHS-1:0] current_marks,
+    input  logic [NUM_PATHS-1:0] current_marks_stored,
+    input  logic                 recycle_hold,
+
+    output logic                 fd_valid,
+    input  logic                 fd_ready,
+    output logic                 fd_drop,
+    output logic [23:0]          fd_length,
+
+    output logic                 seg_valid,
+    output logic [6:0]           seg_slot,
+    output logic                 seg_opcode,
+    output logic                 seg_first,
+    output logic                 seg_last,
+    output logic [12:0]          seg_payload_length,
+    output logic [63:0]          seg_va,
+    output logic [31:0]          seg_rkey,
+    output logic [23:0]          seg_dma_length,
+    output logic [NUM_PATHS-1:0] seg_marks,
 
-    output logic         ev_wqe_discard
+    output logic                 ev_wqe_discard
 );
 
     localparam int SLOTS = 128;
     localparam int HEADER_QUEUE_DEPTH = 4;
 
-    // copy of each slot's mtu code and path enables
-    logic [2:0]       mtu_code_copy [SLOTS];
-    logic [SLOTS-1:0] path_enabled_copy;
-    logic             context_b_write;
+    // copy of each slot's mtu code and path enables, one clock gate a slot
+    logic [2:0]           mtu_code_copy [SLOTS];
+    logic [NUM_PATHS-1:0] path_enables_copy [SLOTS];
+    logic                 context_b_write;
+    logic [2:0]           copy_mtu_code;
+    logic [NUM_PATHS-1:0] copy_path_enables;
 
     assign context_b_write = tbl_ack & tbl_we & (tbl_addr[11:8] == 4'h5) & tbl_addr[0];
+    assign copy_mtu_code = clear_active ? 3'd0 : tbl_wdata[10:8];
+    assign copy_path_enables = clear_active ? '0 : tbl_wdata[NUM_PATHS-1:0];
 
-    always_ff @(posedge clk) begin
-        for (int s = 0; s < SLOTS; s++) begin
-            if (clear_active & (clear_slot == 7'(s))) begin
-                mtu_code_copy[s] <= '0;
-                path_enabled_copy[s] <= 1'b0;
-            end else if (context_b_write & (tbl_addr[7:1] == 7'(s))) begin
-                mtu_code_copy[s] <= tbl_wdata[10:8];
-                path_enabled_copy[s] <= |tbl_wdata[NUM_PATHS-1:0];
-            end
+    for (genvar s = 0; s < SLOTS; s++) begin : g_copy
+        logic                 copy_clk;
+        logic [2:0]           mtu_code;
+        logic [NUM_PATHS-1:0] path_enables;
+
+        rqpg_clock_gate u_copy_gate (
+            .clk         (clk),
+            .enable      ((clear_active & (clear_slot == 7'(s))) | (context_b_write & (tbl_addr[7:1] == 7'(s)))),
+            .test_enable (scan_en),
+            .gated_clk   (copy_clk)
+        );
+
+        always_ff @(posedge copy_clk) begin
+            mtu_code <= copy_mtu_code;
+            path_enables <= copy_path_enables;
         end
+
+        assign mtu_code_copy[s] = mtu_code;
+        assign path_enables_copy[s] = path_enables;
     end
 
     // current wqe
-    logic         take;
-    logic         current_valid;
-    logic         current_fresh;
-    logic         current_first;
-    logic [23:0]  current_remaining;
-    logic         current_enabled;
-    logic [4:0]   current_mtu;
-    logic         current_has_payload;
-    logic [6:0]   current_slot;
-    logic         current_opcode;
-    logic [23:0]  current_length;
-    logic [63:0]  current_va;
-    logic [31:0]  current_rkey;
-    logic [2:0]   lookup_code;
-    logic [4:0]   lookup_mtu;
-    logic         current_clk;
+    logic                 take;
+    logic                 current_valid;
+    logic                 current_fresh;
+    logic                 current_first;
+    logic [23:0]          current_remaining;
+    logic [4:0]           current_mtu;
+    logic                 current_has_payload;
+    logic [NUM_PATHS-1:0] current_enables;
+    logic                 current_opcode;
+    logic [23:0]          current_length;
+    logic [63:0]          current_va;
+    logic [31:0]          current_rkey;
+    logic [2:0]           lookup_code;
+    logic [4:0]           lookup_mtu;
+    logic                 current_clk;
 
     assign intake_ready = ~current_valid;
     assign take = intake_valid & ~current_valid;
@@ -102,7 +120,7 @@
         current_length <= intake_data[31:8];
         current_va <= intake_data[95:32];
         current_rkey <= intake_data[127:96];
-        current_enabled <= path_enabled_copy[intake_data[6:0]];
+        current_enables <= path_enables_copy[intake_data[6:0]];
         current_mtu <= lookup_mtu;
         current_has_payload <= |intake_data[31:8];
     end
@@ -114,7 +132,7 @@
     logic fd_push;
     logic discard_now;
 
-    assign discard = ~current_enabled | ~|current_mtu;
+    assign discard = ~|current_enables | ~|current_mtu;
     assign analysis_ok = ~current_has_payload | ~fd_valid;
     assign analyse = current_valid & current_fresh & analysis_ok;
     assign fd_push = analyse & current_has_payload;
@@ -140,14 +158,19 @@
 
     // issue
     logic [2:0] credit_count;
+    logic       path_free;
     logic       segment_ready;
     logic       issue_allowed;
     logic       issue;
     logic       issue_clk;
 
+    // an enabled path must be unmarked in the marks that cycle 0 will read,
+    // with the marks set by this cycle's feedback write already added
+    assign path_free = |(current_enables & ~current_marks);
+
     assign segment_ready = current_valid & (~current_fresh | (analysis_ok & ~discard));
-    assign issue_allowed = ~seg_valid & (credit_count != 3'd0) & ~tbl_req;
-    assign issue = segment_ready & issue_allowed;
+    assign issue_allowed = ~seg_valid & (credit_count != 3'd0) & ~tbl_req & ~recycle_hold;
+    assign issue = segment_ready & path_free & issue_allowed;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -192,6 +215,7 @@
         seg_va <= current_va;
         seg_rkey <= current_rkey;
         seg_dma_length <= current_length;
+        seg_marks <= current_marks_stored;
     end
 
     // a segment holds a credit from issue until its header leaves the header
