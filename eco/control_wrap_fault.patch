deliberate test bug: HIT_COUNT saturates at 0xFFFFFFFF instead of wrapping
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -82,7 +82,7 @@
       hit_count_q      <= 32'd0;
       hit_count_next_q <= 32'd1;
     end else begin
-      hit_count_q      <= hit_count_q + 32'(hit_taken);
+      hit_count_q      <= hit_count_q + 32'(hit_taken & ~&hit_count_q);
       hit_count_next_q <= hit_count_next_q + 32'(hit_taken);
     end
   end
