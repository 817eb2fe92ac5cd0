deliberate test bug: HIT_COUNT is read one edge early, as hit_count_q alone while a hit pulse is pending
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -111,7 +111,7 @@
       2'd0:    selected_count = job_count_q;
       2'd1:    selected_count = result_count_q;
       2'd2:    selected_count = fill_count_q;
-      default: selected_count = hit_taken ? hit_count_next_q : hit_count_q;
+      default: selected_count = hit_count_q;
     endcase
   end
 
