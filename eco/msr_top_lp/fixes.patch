Release 1.5: the fixes of review findings FR-1 (a candidate slot lost when its entry leaves in the cycle that
the merge frees it) and FR-2 (a sent merge entry overwritten while the other way is empty).

--- a/rtl/lp/cand_mgr.sv
+++ b/rtl/lp/cand_mgr.sv
@@ -917,7 +917,8 @@
             job_due_q[e] <= 1'b0;
             frees_slot_q[e] <= 1'b0;
           end else begin
-            if (release_now[e]) begin
+            // An entry that a free hits stays one cycle more, so that its slot is released on the way out
+            if (release_now[e] && !free_hit[m][e]) begin
               valid_q[e] <= 1'b0;
             end
 
--- a/rtl/lp/merge_out.sv
+++ b/rtl/lp/merge_out.sv
@@ -336,9 +336,14 @@
             action_index <= copy_index ^ 8'd1;
           end else if (|way_match) begin
             action <= A_LATE;
-          end else if (!way_valid[0] || way_sent[0]) begin
+          end else if (!way_valid[0]) begin
             action <= A_ENTRY;
-          end else if (!way_valid[1] || way_sent[1]) begin
+          end else if (!way_valid[1]) begin
+            action <= A_ENTRY;
+            action_index <= copy_index ^ 8'd1;
+          end else if (way_sent[0]) begin
+            action <= A_ENTRY;
+          end else if (way_sent[1]) begin
             action <= A_ENTRY;
             action_index <= copy_index ^ 8'd1;
           end else begin
