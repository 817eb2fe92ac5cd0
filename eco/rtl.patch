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
 
@@ -127,22 +129,31 @@
   assign error      = ~mapped | (apb_pwrite & ~writable) | (~apb_pwrite & counter_word & compute_reset_sync);
   assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;
 
+  // A counter read ends on the synchronized acknowledge, or on the compute
+  // domain's reset
+  logic count_done;
+
+  assign count_done = waiting_q & (compute_reset_sync | (count_request & ack_sync));
+
   always_ff @(posedge pclk) begin
     if (!ready_rst_n) begin
       apb_pready <= 1'b0;
     end else begin
-      apb_pready <= rst_n & ((immediate & ~waiting_q) | (waiting_q & (compute_reset_sync | (count_request & ack_sync))));
+      apb_pready <= rst_n & ((immediate & ~waiting_q) | count_done);
     end
   end
 
+  // count_value is read only at the edge that raises pready, where the
+  // synchronized acknowledge holds it still. Through the wait states the
+  // outputs keep the last transfer's values.
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       apb_pslverr <= 1'b0;
       apb_prdata  <= 32'd0;
-    end else if (waiting_q) begin
+    end else if (count_done) begin
       apb_pslverr <= compute_reset_sync;
       apb_prdata  <= compute_reset_sync ? 32'd0 : count_value;
-    end else if (immediate) begin
+    end else if (immediate & ~waiting_q) begin
       apb_pslverr <= error;
       apb_prdata  <= (error | apb_pwrite) ? 32'd0 : read_value;
     end
@@ -154,20 +165,31 @@
 
   // A request starts only when the acknowledge of the last one has fallen,
   // which also covers a handshake that a reset abandoned
+  logic count_start;
+
+  assign count_start = start & ~apb_pwrite & counter_word & ~compute_reset_sync;
+
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       waiting_q     <= 1'b0;
       count_request <= 1'b0;
-      count_select  <= 2'd0;
     end else if (waiting_q) begin
-      if (compute_reset_sync || (count_request && ack_sync)) begin
+      if (count_done) begin
         waiting_q     <= 1'b0;
         count_request <= 1'b0;
       end else if (!count_request && !ack_sync && ready_rst_n) begin
         count_request <= 1'b1;
       end
-    end else if (start && !apb_pwrite && counter_word && !compute_reset_sync) begin
-      waiting_q    <= 1'b1;
+    end else if (count_start) begin
+      waiting_q <= 1'b1;
+    end
+  end
+
+  // count_select has no reset. An APB reset that abandons a read leaves it
+  // as it was, since the clk side may still sample under the request that
+  // the reset cleared.
+  always_ff @(posedge pclk) begin
+    if (rst_n && !waiting_q && count_start) begin
       count_select <= 2'(word - WORD_JOB_COUNT);
     end
   end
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
@@ -69,12 +71,31 @@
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
 
   // Four-phase: the selected counter is sampled at the edge that raises the
-  // acknowledge, and held until the next request
+  // acknowledge, and held until the next request. A compute reset drops the
+  // acknowledge before the pclk side sees it fall, so neither the sample nor
+  // the acknowledge moves while compute_reset is 1, and a read that ends on
+  // the stale acknowledge takes a value that stands still.
   logic        request;
   logic        sample;
   logic        hold_clk;
@@ -86,13 +107,14 @@
     .data_out (request)
   );
 
-  assign sample = request & ~count_ack;
+  assign sample = request & ~count_ack & ~compute_reset;
 
   always_comb begin
     unique case (count_select)
       2'd0:    selected_count = job_count_q;
       2'd1:    selected_count = result_count_q;
-      default: selected_count = fill_count_q;
+      2'd2:    selected_count = fill_count_q;
+      default: selected_count = hit_taken ? hit_count_next_q : hit_count_q;
     endcase
   end
 
@@ -111,7 +133,7 @@
     if (!rst_n) begin
       count_ack <= 1'b0;
     end else begin
-      count_ack <= request;
+      count_ack <= request & ~compute_reset;
     end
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
