diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -38,8 +38,9 @@
   localparam logic [9:0]  WORD_JOB_COUNT    = 10'h004;
   localparam logic [9:0]  WORD_RESULT_COUNT = 10'h005;
   localparam logic [9:0]  WORD_FILL_COUNT   = 10'h006;
+  localparam logic [9:0]  WORD_HIT_COUNT    = 10'h007;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4349_5501;
+  localparam logic [31:0] ID_VALUE          = 32'h4349_5502;
 
   // ==========================================================================
   // Synchronizers
@@ -97,7 +98,8 @@
   // rises completes
   assign late_access  = apb_psel & apb_penable & ~apb_pready & ~waiting_q;
   assign start        = setup | late_access;
-  assign counter_word = (word == WORD_JOB_COUNT) | (word == WORD_RESULT_COUNT) | (word == WORD_FILL_COUNT);
+  assign counter_word = (word == WORD_JOB_COUNT) | (word == WORD_RESULT_COUNT) | (word == WORD_FILL_COUNT) |
+                        (word == WORD_HIT_COUNT);
   assign mapped       = (word == WORD_ID) | (word == WORD_CTRL) | (word == WORD_STATUS) | counter_word;
   assign writable     = word == WORD_CTRL;
 
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -12,6 +12,7 @@
 
   input  logic        job_accept,
   input  logic        result_taken,
+  input  logic        hit_taken,
   input  logic        fill_accept,
   input  logic        jobs_pending,
   input  logic        queue_empty,
@@ -56,6 +57,7 @@
   logic [31:0] job_count_q;
   logic [31:0] result_count_q;
   logic [31:0] fill_count_q;
+  logic [31:0] hit_count_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -69,6 +71,22 @@
     end
   end
 
+  // HIT_COUNT moves at the edge that transfers a hit, but hit_taken arrives
+  // one edge later, registered like result_taken. hit_count_q counts the
+  // pulses and hit_count_next_q stays one above it, so the value read is
+  // hit_count_next_q while a pulse is pending and hit_count_q otherwise.
+  logic [31:0] hit_count_next_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hit_count_q      <= 32'd0;
+      hit_count_next_q <= 32'd1;
+    end else begin
+      hit_count_q      <= hit_count_q + 32'(hit_taken);
+      hit_count_next_q <= hit_count_next_q + 32'(hit_taken);
+    end
+  end
+
   // ==========================================================================
   // Counter read handshake
   // ==========================================================================
@@ -92,7 +110,8 @@
     unique case (count_select)
       2'd0:    selected_count = job_count_q;
       2'd1:    selected_count = result_count_q;
-      default: selected_count = fill_count_q;
+      2'd2:    selected_count = fill_count_q;
+      default: selected_count = hit_taken ? hit_count_next_q : hit_count_q;
     endcase
   end
 
diff -ruN a/rtl/curve_intersector.sv b/rtl/curve_intersector.sv
--- a/rtl/curve_intersector.sv
+++ b/rtl/curve_intersector.sv
@@ -719,6 +719,7 @@
 
   logic queue_empty;
   logic result_taken;
+  logic hit_taken;
 
   result_queue u_result_queue (
     .clk          (clk),
@@ -733,7 +734,8 @@
     .occupancy    (queue_occupancy),
     .queue_free   (queue_free),
     .queue_empty  (queue_empty),
-    .result_taken (result_taken)
+    .result_taken (result_taken),
+    .hit_taken    (hit_taken)
   );
 
   // ==========================================================================
@@ -756,6 +758,7 @@
     .stall         (stall),
     .job_accept    (accept),
     .result_taken  (result_taken),
+    .hit_taken     (hit_taken),
     .fill_accept   (fill_accept),
     .jobs_pending  (jobs_pending),
     .queue_empty   (queue_empty),
diff -ruN a/rtl/result_queue.sv b/rtl/result_queue.sv
--- a/rtl/result_queue.sv
+++ b/rtl/result_queue.sv
@@ -20,7 +20,8 @@
   output logic [4:0]   occupancy,
   output logic         queue_free,
   output logic         queue_empty,
-  output logic         result_taken
+  output logic         result_taken,
+  output logic         hit_taken
 );
 
   // The output register holds the oldest result and the FIFO the rest
@@ -102,6 +103,7 @@
   logic [3:0]   fifo_write_q;
   logic [3:0]   fifo_read_q;
   logic [FIFO_DEPTH-1:0][111:0] fifo_entry;
+  logic [FIFO_DEPTH-1:0]        fifo_found;
   logic         fifo_empty;
   logic         output_free;
   logic         bypass;
@@ -113,6 +115,7 @@
   for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
     logic         entry_clk;
     logic [111:0] entry_q;
+    logic         found_q;
 
     clock_gate u_entry_gate (
       .clk         (clk),
@@ -123,9 +126,11 @@
 
     always_ff @(posedge entry_clk) begin
       entry_q <= result;
+      found_q <= record.found;
     end
 
     assign fifo_entry[entry] = entry_q;
+    assign fifo_found[entry] = found_q;
   end
 
   assign fifo_empty  = occupancy == 5'(res_valid);
@@ -155,17 +160,23 @@
   // res_ready only picks between holding and the precomputed next result
   logic [111:0] fifo_head;
   logic [111:0] next_result;
+  logic         head_found;
+  logic         next_found;
+  logic         res_found;
 
   always_comb begin
-    fifo_head = '0;
+    fifo_head  = '0;
+    head_found = 1'b0;
     for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
       if (fifo_read_q == 4'(entry)) begin
-        fifo_head = fifo_entry[entry];
+        fifo_head  = fifo_entry[entry];
+        head_found = fifo_found[entry];
       end
     end
   end
 
   assign next_result = fifo_empty ? result : fifo_head;
+  assign next_found  = fifo_empty ? record.found : head_found;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -177,8 +188,20 @@
 
   always_ff @(posedge clk) begin
     if (output_free && (record_write || !fifo_empty)) begin
-      res_data <= next_result;
+      res_data  <= next_result;
+      res_found <= next_found;
     end
   end
 
+  // A hit is counted from the pulse of its transfer, as a result is from
+  // result_taken, so res_ready loads no more than this one register
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hit_taken <= 1'b0;
+    end else begin
+      hit_taken <= pop & res_found;
+    end
+  end
+
+
 endmodule
