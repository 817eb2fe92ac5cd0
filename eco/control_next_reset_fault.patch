deliberate test bug: hit_count_next_q resets to 0, so a read with the first hit pending after reset is one low
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -80,7 +80,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       hit_count_q      <= 32'd0;
-      hit_count_next_q <= 32'd1;
+      hit_count_next_q <= 32'd0;
     end else begin
       hit_count_q      <= hit_count_q + 32'(hit_taken);
       hit_count_next_q <= hit_count_next_q + 32'(hit_taken);
