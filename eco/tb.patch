diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -141,6 +141,13 @@
 A reset of the compute domain drops the queued records once ``res_valid`` must
 be low. The bench never sends a job to a leaf slot that it has not filled.
 
+Each queued record is marked as a hit or not (a miss and an end record are
+not), and ``HIT_COUNT`` must count the hit records taken, at the edge of
+their transfer. The bench keeps the value of each counter after every edge.
+A counter read must match the kept value of some edge of the access, and a
+read made at rest, with every result taken, must match the current count
+exactly.
+
 3.2 Port Rules
 --------------
 
@@ -168,10 +175,13 @@
   ``apb_pslverr`` comes with ``apb_prdata`` of 0 for unmapped addresses,
   writes to read-only registers and counter reads that see the compute
   reset, and ``apb_pready`` is low from the fifth edge of an APB reset
-- ``apb_prdata`` and ``apb_pslverr`` are unchanged by every edge at which
-  ``apb_psel`` is low, once ``presetn`` has been high for eight edges
+- ``apb_prdata`` and ``apb_pslverr`` change only at an edge that raises
+  ``apb_pready`` in a transfer, so they hold between transfers and in the
+  wait states of a counter read, once ``presetn`` has been high for eight
+  edges
 - a counter read returns a value that the counter held at some edge during
-  the access
+  the access, and a read at rest returns the exact count, ``HIT_COUNT``
+  included
 
 3.3 Runs
 --------
@@ -194,7 +204,8 @@
    * - ``+test=anyhit +seed=2``
      - Any-hit jobs with 0, 1 and 16 hits (folded quads stacked across one
        axis) under stretches of up to 200 cycles of ``res_ready`` low, mixed
-       with nearest-hit jobs. Then 36 leaves that hold a searched case
+       with nearest-hit jobs, and ``HIT_COUNT`` read in that traffic and
+       checked at rest after it. Then 36 leaves that hold a searched case
        (section 2) at one triangle number of every block, with distinct
        segment indices and the vertices rotated from block to block, so every
        vertex of a case takes every place at every tile index, and an any-hit
@@ -204,7 +215,9 @@
        swaps between two versions that differ in both halves, so a job that
        saw half a fill fails. The run counts fills that meet a job at its
        own edge, and fills in the cycle before a job, and fails if either
-       count is 0
+       count is 0. Then nearest-hit jobs at full rate until 8,250 hits have
+       been taken, so bit 13 of ``HIT_COUNT`` is read as 1, with
+       ``HIT_COUNT`` read throughout
    * - ``+test=phases +seed=4``
      - Jobs offered on both phases after idle gaps of up to 40 cycles, with
        random and long stretches of result backpressure
@@ -220,16 +233,30 @@
        read-only register, counters in traffic and at rest, ``STALL`` set in
        traffic (jobs stop, jobs in flight finish, fills go on), ``STATUS``
        idle, stalled and in reset, counter reads in a compute reset, and the
-       stall held across a compute reset
+       stall held across a compute reset. Then 10 rounds in which 16 results
+       wait with ``res_ready`` low and leave one an edge while ``HIT_COUNT``
+       is read, with ``res_ready`` rising two cycles later in each round.
+       Nearest-hit jobs hit or miss at random, and any-hit jobs on a leaf
+       whose segment indices are all ones return hits with ``prim`` of all
+       ones. Writes to ``HIT_COUNT`` in this traffic must leave it unchanged.
+       Fails unless a hit and a miss left on back-to-back edges in both
+       orders and some read matched a count held for one edge only, which
+       places its sample at an edge that took a hit
    * - ``+test=reset_compute +seed=7``, random start
      - ``rst_n`` alone at 24 cycles from the random start, then ``presetn``
        alone, then 12 compute resets in traffic with a job, a fill and an APB
        access in the first cycle after each, a counter read across some, and
-       the stall held across one
+       the stall held across one. The reads in the first cycle and across
+       the reset take ``JOB_COUNT`` and ``HIT_COUNT`` in turn. Then 24
+       rounds in which one hit waits in the queue and is taken at a single
+       edge, one cycle later each round, during a ``HIT_COUNT`` read. The
+       read must return the count before or after that hit, and fails
+       unless both occur
    * - ``+test=reset_apb +seed=8``, random start
      - ``presetn`` alone at 20 ns from the random start, then ``rst_n``, then
        12 APB resets in traffic, some during a counter read or with the stall
-       set, with an access in the first cycle after each
+       set, with an access in the first cycle after each. The counter reads
+       take ``HIT_COUNT`` in turn with the others
    * - ``+test=reset_both +seed=9``, random start
      - Both resets together at their minimum lengths, from the random start
        and 10 times in traffic, at the same instant or apart, with accesses in
@@ -238,10 +265,15 @@
      - A counter read with a reset asserted at each of 30 ``clk`` cycles
        from the start of its access phase, for ``rst_n``, ``presetn`` and
        both, then a ``STALL`` write with a reset at each of 12 cycles around
-       its completion
+       its completion. The four counters take the steps in turn. Then
+       ``JOB_COUNT`` is read after a few jobs, with ``rst_n`` at its minimum
+       length asserted at each ``clk`` cycle from the read's setup phase
+       until the read completes ahead of it. Each read follows a read of
+       ``FILL_COUNT`` with another value, and must end with ``apb_pslverr``
+       and 0 or with the count from before the reset
    * - ``+test=mixed +seed=11``, ``+test=mixed +seed=12``
      - Random jobs, fills, leaves rebuilt in traffic, backpressure, stalls,
-       resets and register reads
+       resets, register reads and writes to ``HIT_COUNT``
 
 3.4 Figures
 -----------
@@ -278,7 +310,7 @@
      +verilator+rand+reset+2 +verilator+seed+10 +period_ns=0.909
 
 The block bench takes a few minutes to build and its twelve runs about
-25 seconds. The commands of the team's own simulator are kept with the
+30 seconds. The commands of the team's own simulator are kept with the
 other tool commands (see ``tools/README.rst``).
 
 5. Limits
@@ -309,3 +341,16 @@
        edges after the release, so it too sees the pointer at 0. The pointer
        is read only behind a write, and in test mode every entry loads on
        every cycle.
+   * - ``HIT_COUNT`` (``hit_count_q`` or ``hit_count_next_q`` of the control
+       block) with one of bits 14 to 31 stuck at 0
+     - The bit is first set by the 16,384th hit after a reset. Hits leave at
+       most once every two cycles at full rate, so the runs would pass their
+       40-second limit. A separate unit test of the control block loads the
+       counter with all ones, reads it back and checks the wrap to 0.
+   * - The control block's pending-hit select (``hit_taken`` in the
+       ``HIT_COUNT`` read path) stuck at 0, or ``hit_count_next_q`` reset to
+       0 instead of 1
+     - A read then returns the count without the hit transferred at the
+       edge before its sample edge, as if the sample were one edge earlier.
+       That edge also lies inside the access, and the sample edge is not
+       visible at the ports, so the value is one that the Interface allows.
diff -ruN a/tb/curve_intersector_tb.sv b/tb/curve_intersector_tb.sv
--- a/tb/curve_intersector_tb.sv
+++ b/tb/curve_intersector_tb.sv
@@ -29,6 +29,7 @@
   localparam int          FIRST_ACCESS_LIMIT   = 8;
   localparam int          RESULT_TIMEOUT       = 400;
   localparam int          HISTORY              = 4096;
+  localparam int          HIT_TARGET           = 8250;
   localparam int          MAX_ERRORS           = 25;
   localparam int          WATCHDOG_NS          = 400_000;
   localparam real         DRIVE_SKEW_NS        = 0.1;
@@ -40,7 +41,8 @@
   localparam logic [11:0] REG_JOB_COUNT        = 12'h010;
   localparam logic [11:0] REG_RESULT_COUNT     = 12'h014;
   localparam logic [11:0] REG_FILL_COUNT       = 12'h018;
-  localparam logic [31:0] ID_VALUE             = 32'h4349_5501;
+  localparam logic [11:0] REG_HIT_COUNT        = 12'h01C;
+  localparam logic [31:0] ID_VALUE             = 32'h4349_5502;
 
   localparam int          STATUS_IDLE          = 1;
   localparam int          STATUS_STALLED       = 2;
@@ -163,6 +165,7 @@
     longint       offered;
     bit           any_hit;
     bit           last;
+    bit           hit;
     bit           wild;
     bit           timed;
   } record_t;
@@ -184,10 +187,13 @@
   int            jobs_accepted = 0;
   int            results_taken = 0;
   int            fills_accepted = 0;
+  int            hits_taken = 0;
   int            job_history [HISTORY];
   int            result_history [HISTORY];
   int            fill_history [HISTORY];
+  int            hit_history [HISTORY];
   bit            zero_history [HISTORY];
+  bit            taken_history [HISTORY];
 
   int            jobs_total = 0;
   int            results_total = 0;
@@ -197,6 +203,11 @@
   int            tie_jobs = 0;
   int            fill_same_edge = 0;
   int            fill_edge_before = 0;
+  int            hit_then_miss = 0;
+  int            miss_then_hit = 0;
+  int            reads_on_transfer = 0;
+  bit            last_taken_hit = 1'b0;
+  longint        last_taken_edge = -2;
   int            job_phase_seen [2] = '{0, 0};
   int            max_latency = 0;
   bit            timing_window = 1'b0;
@@ -327,6 +338,7 @@
 
       if (!job[287]) begin
         record.last = 1'b1;
+        record.hit  = hits != 0;
         if (hits == 0) begin
           record.data = miss_record(job[15:0]);
         end else begin
@@ -338,6 +350,7 @@
       end else begin
         anyhit_jobs++;
         record.last = 1'b0;
+        record.hit  = 1'b1;
         for (int k = 0; k < hits; k++) begin
           best        = order[k];
           record.data = result_record(job[15:0], result[best].t, segment[best / 4] | (best % 4), result[best].u,
@@ -345,6 +358,7 @@
           expected.push_back(record);
         end
         record.last = 1'b1;
+        record.hit  = 1'b0;
         record.data = miss_record(job[15:0]);
         expected.push_back(record);
       end
@@ -390,6 +404,7 @@
         case (word)
           REG_JOB_COUNT:    count = job_history[e % HISTORY];
           REG_RESULT_COUNT: count = result_history[e % HISTORY];
+          REG_HIT_COUNT:    count = hit_history[e % HISTORY];
           default:          count = fill_history[e % HISTORY];
         endcase
         if (value == 32'(count)) return 1'b1;
@@ -398,6 +413,20 @@
       return 1'b0;
     endfunction
 
+    // A hit count that the counter held at one edge only: hits left at that
+    // edge and at the next, so the read was sampled at an edge that
+    // transferred a hit
+    static function bit sampled_on_hit(logic [31:0] value, longint first_edge, longint last_edge);
+      for (longint e = first_edge - 1; e < last_edge; e++) begin
+        if (e < 1) continue;
+        if (value == 32'(hit_history[e % HISTORY]) && taken_history[e % HISTORY] && taken_history[(e + 1) % HISTORY]
+            && hit_history[(e - 1) % HISTORY] != hit_history[e % HISTORY]
+            && hit_history[(e + 1) % HISTORY] != hit_history[e % HISTORY])
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
     // How the pclk side may see the compute reset during [start, finish]:
     // 0 never, 2 surely at some edge, 1 either
     static function int reset_view(real start, real finish);
@@ -480,6 +509,7 @@
     bit            job_taken;
     bit            fill_taken;
     bit            result_taken;
+    bit            hit_taken;
     bit            allowed_job;
     bit            allowed_fill;
     int            outstanding;
@@ -508,6 +538,7 @@
         jobs_accepted  = 0;
         results_taken  = 0;
         fills_accepted = 0;
+        hits_taken     = 0;
         slot_parity    = -1;
         anyhit_open.delete();
         rate_job       = -1;
@@ -592,8 +623,20 @@
           end
           anyhit_records++;
         end
+
+        // Hit records, and hits next to misses on back-to-back edges
+        if (outstanding > 0 && !expected[0].wild) hit_taken = expected[0].hit;
+        else hit_taken = res_data_now[47:16] !== FP32_POS_INF;
+        if (last_taken_edge == cycle - 1) begin
+          if (last_taken_hit && !hit_taken) hit_then_miss++;
+          if (!last_taken_hit && hit_taken) miss_then_hit++;
+        end
+        last_taken_edge = cycle;
+        last_taken_hit  = hit_taken;
+
         scoreboard::take_result(res_data_now);
         results_taken++;
+        if (hit_taken) hits_taken++;
       end else if (res_ready_now === 1'b1 && outstanding > 0 && rst_low_edges == 0) begin
         if (rate_job >= 0 && expected[0].job == rate_job) begin
           rate_edges++;
@@ -643,7 +686,9 @@
     job_history[cycle % HISTORY]    = jobs_accepted;
     result_history[cycle % HISTORY] = results_taken;
     fill_history[cycle % HISTORY]   = fills_accepted;
+    hit_history[cycle % HISTORY]    = hits_taken;
     zero_history[cycle % HISTORY]   = !rst_now || cycle < release_edge + RELEASE_LIMIT;
+    taken_history[cycle % HISTORY]  = judge_clk && result_taken;
 
     job_ready_last    = job_ready_now;
     fill_ready_last   = fill_ready_now;
@@ -721,13 +766,13 @@
   function automatic bit mapped(logic [11:0] address);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
-    return word inside {REG_ID, REG_CTRL, REG_STATUS, REG_JOB_COUNT, REG_RESULT_COUNT, REG_FILL_COUNT};
+    return word inside {REG_ID, REG_CTRL, REG_STATUS, REG_JOB_COUNT, REG_RESULT_COUNT, REG_FILL_COUNT, REG_HIT_COUNT};
   endfunction
 
   function automatic bit is_counter(logic [11:0] address);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
-    return word inside {REG_JOB_COUNT, REG_RESULT_COUNT, REG_FILL_COUNT};
+    return word inside {REG_JOB_COUNT, REG_RESULT_COUNT, REG_FILL_COUNT, REG_HIT_COUNT};
   endfunction
 
   // One access, starting at the next pclk edge. Checks the transfer rules of
@@ -842,8 +887,12 @@
       REG_ID: if (rdata !== ID_VALUE) report_error($sformatf("ID read %h", rdata));
       REG_CTRL: if (rdata !== ctrl_value) report_error($sformatf("CTRL read %h, expected %h", rdata, ctrl_value));
       REG_STATUS: if (rdata[31:3] !== 0) report_error($sformatf("STATUS read %h, unlisted bits set", rdata));
-      default: if (!scoreboard::counter_value_seen(address, rdata, start_edge, cycle))
-        report_error($sformatf("counter %h read %0d, which it never held during the read", address, rdata));
+      default: begin
+        if (!scoreboard::counter_value_seen(address, rdata, start_edge, cycle))
+          report_error($sformatf("counter %h read %0d, which it never held during the read", address, rdata));
+        else if ({address[11:2], 2'b00} == REG_HIT_COUNT && scoreboard::sampled_on_hit(rdata, start_edge, cycle))
+          reads_on_transfer++;
+      end
     endcase
   endtask
 
@@ -870,17 +919,24 @@
     apb_write(REG_CTRL, {31'(rand32()), value}, 4'h1 | 4'(rand32()));
   endtask
 
-  // Read data and error hold between transfers: an edge at which apb_psel
-  // is low leaves them as they were. The count of settled edges skips the
-  // APB reset, which clears them whatever apb_psel does.
+  // Read data and error change only at the edge that raises apb_pready, so
+  // they hold the last completed transfer's values between transfers and in
+  // the wait states of a counter read. The count of settled edges skips the
+  // APB reset, which clears them whatever the port does.
   logic          apb_psel_seen = 1'b0;
   int            apb_settled_edges = 0;
 
   always @(negedge pclk) begin
-    if (judge_apb && apb_settled_edges >= APB_SETTLE_PCLKS && apb_psel_seen === 1'b0 &&
-        (apb_prdata !== apb_prdata_seen || apb_pslverr !== apb_pslverr_seen))
-      report_error($sformatf("apb_prdata %h and apb_pslverr %b changed between transfers, from %h and %b",
-                             apb_prdata, apb_pslverr, apb_prdata_seen, apb_pslverr_seen));
+    if (judge_apb && apb_settled_edges >= APB_SETTLE_PCLKS &&
+        (apb_prdata !== apb_prdata_seen || apb_pslverr !== apb_pslverr_seen)) begin
+      if (apb_psel_seen !== 1'b1)
+        report_error($sformatf("apb_prdata %h and apb_pslverr %b changed between transfers, from %h and %b",
+                               apb_prdata, apb_pslverr, apb_prdata_seen, apb_pslverr_seen));
+      else if (apb_pready_seen !== 1'b0 || apb_pready !== 1'b1)
+        report_error($sformatf("apb_prdata %h and apb_pslverr %b changed with apb_pready %b to %b, from %h and %b",
+                               apb_prdata, apb_pslverr, apb_pready_seen, apb_pready, apb_prdata_seen,
+                               apb_pslverr_seen));
+    end
     apb_settled_edges = presetn ? apb_settled_edges + 1 : 0;
     apb_psel_seen     = apb_psel;
     apb_pready_seen   = apb_pready;
@@ -1490,6 +1546,8 @@
     apb_read(REG_FILL_COUNT, value);
     if (value !== 32'(fills_accepted))
       report_error($sformatf("FILL_COUNT %0d, expected %0d", value, fills_accepted));
+    apb_read(REG_HIT_COUNT, value);
+    if (value !== 32'(hits_taken)) report_error($sformatf("HIT_COUNT %0d, expected %0d", value, hits_taken));
   endtask
 
   task automatic check_one_counter(int which);
@@ -1504,10 +1562,14 @@
         apb_read(REG_RESULT_COUNT, value);
         count = results_taken;
       end
-      default: begin
+      2: begin
         apb_read(REG_FILL_COUNT, value);
         count = fills_accepted;
       end
+      default: begin
+        apb_read(REG_HIT_COUNT, value);
+        count = hits_taken;
+      end
     endcase
     if (value !== 32'(count)) report_error($sformatf("counter %0d read %0d, expected %0d", which, value, count));
   endtask
@@ -1591,6 +1653,7 @@
   // then searched corners of the tile arithmetic at every tile index
   task automatic test_anyhit();
     logic [287:0] searched [$];
+    logic [31:0]  value;
     int           want;
     for (int slot = 0; slot < 8; slot++) begin
       if (slot < 4) stimulus::build_stack(slot, 1'b1, slot == 1, 100);
@@ -1618,7 +1681,9 @@
     res_mode = RES_RANDOM;
     res_percent = 50;
     random_jobs(120, 0, 8, 50, 4);
+    for (int n = 0; n < 6; n++) apb_read(REG_HIT_COUNT, value);
     wait_idle();
+    check_counters_exact();
 
     // Searched corners at every tile index, four hits a job
     for (int which = 0; which < SEARCHED_CASES; which++)
@@ -1641,6 +1706,8 @@
   // cycles moves the fills to the other phase of the job slot.
   task automatic test_fills();
     logic [511:0] version [32][2];
+    logic [31:0]  value;
+    bit           burst_done;
     for (int slot = 0; slot < 8; slot++) stimulus::build_stack(slot, slot % 2 == 0, 1'b0, 100);
     wait_ports_empty();
     for (int slot = 0; slot < 8; slot++) begin
@@ -1660,6 +1727,24 @@
       end
       wait_idle();
     end
+
+    // Nearest-hit jobs at full rate until HIT_COUNT has passed 2^13, and
+    // HIT_COUNT read all the while
+    res_mode   = RES_ALWAYS;
+    burst_done = 1'b0;
+    fork
+      begin
+        for (int batch = 0; batch < 400 && hits_taken < HIT_TARGET; batch++) begin
+          for (int n = 0; n < 20; n++) stimulus::queue_job(stimulus::any_job(rand_range(0, 7), 1'b0));
+          wait_ports_empty();
+        end
+        burst_done = 1'b1;
+      end
+      while (!burst_done) apb_read(REG_HIT_COUNT, value);
+    join
+    wait_idle();
+    if (hits_taken < HIT_TARGET) report_error($sformatf("only %0d hits taken, not %0d", hits_taken, HIT_TARGET));
+
     $display("fills at a job's edge to its slot %0d, fills just before a job %0d", fill_same_edge,
              fill_edge_before);
     if (fill_same_edge == 0) report_error("no fill met a job to its slot at the same edge");
@@ -1724,6 +1809,65 @@
     check_counters_exact();
   endtask
 
+  // HIT_COUNT while results leave on every edge. Results are held back
+  // until the queue is full, then res_ready rises at a later cycle each
+  // round, so the counter's sample edge falls inside the drain. Nearest-hit
+  // jobs that hit or miss at random put hits and misses on back-to-back
+  // edges. Leaf slot 8 has the segment index 0x3FFFFFFF in every block, so
+  // its any-hit jobs return hits on triangle 3 whose prim is all ones, as a
+  // miss's is.
+  task automatic hit_count_reads();
+    logic [31:0]  value;
+    logic [287:0] job;
+    stimulus::build_stack(8, 1'b1, 1'b0, 100);
+    for (int k = fill_queue.size() - 4; k < fill_queue.size(); k++) begin
+      fill_queue[k].data[221:192] = '1;
+      intended[fill_queue[k].addr] = fill_queue[k].data;
+    end
+    wait_idle();
+    job = stimulus::job_with_hits(8, 16);
+    if (stimulus::count_hits(job) != 16) report_error("any-hit job on slot 8 does not hit all 16 triangles");
+    hit_then_miss     = 0;
+    miss_then_hit     = 0;
+    reads_on_transfer = 0;
+
+    for (int round = 0; round < 10; round++) begin
+      res_mode = RES_NEVER;
+      for (int n = 0; n < 24; n++) begin
+        if (n % 8 == 3) begin
+          job = stimulus::job_with_hits(8, 16);
+        end else if (chance(50)) begin
+          job = stimulus::aimed_job(rand_range(0, 7), 1'b0);
+          for (int attempt = 0; attempt < 20 && stimulus::count_hits(job) == 0; attempt++)
+            job = stimulus::aimed_job(rand_range(0, 7), 1'b0);
+        end else begin
+          job = stimulus::aimed_job(rand_range(0, 7), 1'b0);
+          job[271:208] = '0;
+        end
+        stimulus::queue_job(job);
+      end
+      wait_cycles(80);
+      @(posedge pclk);
+      fork
+        apb_read(REG_HIT_COUNT, value);
+        begin
+          #(DRIVE_SKEW_NS + 2.0 * round * period_ns);
+          res_mode = RES_ALWAYS;
+        end
+      join
+      if (round == 4) begin
+        apb_write(REG_HIT_COUNT, 32'hFFFF_FFFF);
+        apb_write(REG_HIT_COUNT, 32'h0);
+      end
+      wait_idle();
+      check_counters_exact();
+    end
+    $display("hits then misses on back-to-back edges %0d, misses then hits %0d, HIT_COUNT sampled on a hit %0d",
+             hit_then_miss, miss_then_hit, reads_on_transfer);
+    if (hit_then_miss == 0 || miss_then_hit == 0) report_error("no hit and miss left on back-to-back edges");
+    if (reads_on_transfer == 0) report_error("no HIT_COUNT read was sampled at an edge that took a hit");
+  endtask
+
   // Registers, errors, counters and the stall
   task automatic test_apb();
     logic [31:0] value;
@@ -1753,7 +1897,7 @@
       logic [11:0] address;
       case (k)
         0:       address = 12'h00C;
-        1:       address = 12'h01C;
+        1:       address = 12'h024;
         2:       address = 12'h020;
         3:       address = 12'h100;
         4:       address = 12'hFFC;
@@ -1770,6 +1914,7 @@
     apb_write(REG_JOB_COUNT, rand32());
     apb_write(REG_RESULT_COUNT, rand32());
     apb_write(REG_FILL_COUNT, rand32());
+    apb_write(REG_HIT_COUNT, rand32());
     apb_read(REG_ID, value);
     check_counters_exact();
 
@@ -1778,17 +1923,20 @@
     res_percent = 60;
     random_jobs(600, 0, 8, 10, 3);
     for (int n = 0; n < 200; n++) stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)], rand_range(0, 6));
-    for (int n = 0; n < 40; n++) begin
-      case (n % 4)
+    for (int n = 0; n < 50; n++) begin
+      case (n % 5)
         0: apb_read(REG_JOB_COUNT, value);
         1: apb_read(REG_RESULT_COUNT, value);
         2: apb_read(REG_FILL_COUNT, value);
+        3: apb_read(REG_HIT_COUNT, value);
         default: apb_read(REG_STATUS, value);
       endcase
     end
     wait_idle();
     check_counters_exact();
 
+    hit_count_reads();
+
     // STALL set mid-traffic: new jobs stop, jobs in flight finish, fills go on
     res_mode = RES_ALWAYS;
     random_jobs(400, 0, 8, 5, 0);
@@ -1816,6 +1964,7 @@
     check_status(STATUS_RESET);
     apb_read(REG_JOB_COUNT, value);
     apb_read(REG_FILL_COUNT, value);
+    apb_read(REG_HIT_COUNT, value);
     apb_read(REG_CTRL, value);
     apb_write(REG_CTRL, 32'h1, 4'h1);
     compute_reset_end();
@@ -1841,7 +1990,7 @@
     if (round % 3 == 2) begin
       @(posedge pclk);
       fork
-        apb_read(REG_JOB_COUNT, value);
+        apb_read((round % 6 == 2) ? REG_JOB_COUNT : REG_HIT_COUNT, value);
         begin
           #(rand_between(0.0, 20.0));
           pulse_compute_reset(compute_reset_ns());
@@ -1861,7 +2010,7 @@
       begin
         case (round % 4)
           0: apb_read(REG_ID, value);
-          1: apb_read(REG_JOB_COUNT, value);
+          1: apb_read((round % 8 == 1) ? REG_JOB_COUNT : REG_HIT_COUNT, value);
           2: apb_write(REG_CTRL, 32'h0);
           default: apb_read(REG_STATUS, value);
         endcase
@@ -1884,7 +2033,7 @@
     if (round % 3 == 0) begin
       @(posedge pclk);
       fork
-        apb_read(REG_RESULT_COUNT, value);
+        apb_read((round % 6 == 0) ? REG_RESULT_COUNT : REG_HIT_COUNT, value);
         begin
           #(rand_between(0.0, 25.0));
           pulse_apb_reset(apb_reset_ns());
@@ -1895,7 +2044,7 @@
       pulse_apb_reset(apb_reset_ns());
     end
     case (round % 4)
-      0: apb_read(REG_FILL_COUNT, value);
+      0: apb_read((round % 8 == 0) ? REG_FILL_COUNT : REG_HIT_COUNT, value);
       1: apb_read(REG_ID, value);
       2: apb_write(REG_CTRL, 32'h0);
       default: begin
@@ -1931,7 +2080,7 @@
       begin
         case (round % 3)
           0: apb_read(REG_ID, value);
-          1: apb_read(REG_FILL_COUNT, value);
+          1: apb_read((round % 6 == 1) ? REG_FILL_COUNT : REG_HIT_COUNT, value);
           default: apb_write(REG_CTRL, 32'h0);
         endcase
       end
@@ -1941,6 +2090,46 @@
     check_idle_status();
   endtask
 
+  // One hit waits in the queue and is taken at a single edge, one cycle
+  // later in each round, while HIT_COUNT is read. With no other hit near the
+  // read, it must return the count before that hit or the count after it.
+  // The rounds must see both, so the hit passes the read's sample edge.
+  task automatic single_hit_reads(int rounds);
+    logic [31:0]  value;
+    logic [287:0] job;
+    int           hits_before;
+    int           seen_before;
+    int           seen_after;
+    seen_before = 0;
+    seen_after  = 0;
+    for (int round = 0; round < rounds; round++) begin
+      job = stimulus::aimed_job(rand_range(0, 7), 1'b0);
+      for (int attempt = 0; attempt < 20 && stimulus::count_hits(job) == 0; attempt++)
+        job = stimulus::aimed_job(rand_range(0, 7), 1'b0);
+      res_mode = RES_NEVER;
+      stimulus::queue_job(job);
+      wait_ports_empty();
+      wait_cycles(NEAREST_LATENCY + 10);
+      hits_before = hits_taken;
+      @(posedge pclk);
+      fork
+        apb_read(REG_HIT_COUNT, value);
+        begin
+          #(DRIVE_SKEW_NS + round * period_ns);
+          res_mode = RES_ALWAYS;
+          @(posedge clk);
+          #(DRIVE_SKEW_NS);
+          res_mode = RES_NEVER;
+        end
+      join
+      if (value == 32'(hits_before)) seen_before++;
+      else if (value == 32'(hits_before + 1)) seen_after++;
+      wait_idle(10);
+    end
+    $display("single hits taken after the HIT_COUNT sample %0d, before it %0d", seen_before, seen_after);
+    if (seen_before == 0 || seen_after == 0) report_error("no single hit was taken on both sides of a sample edge");
+  endtask
+
   // rst_n alone from a random start, then presetn alone, then in traffic
   task automatic test_reset_compute();
     presetn = 1'b1;
@@ -1957,6 +2146,7 @@
     wait_idle();
     check_counters_exact();
     for (int round = 0; round < 12; round++) compute_reset_in_traffic(round);
+    single_hit_reads(24);
 
     // STALL holds across a compute reset
     set_stall(1'b1);
@@ -2001,6 +2191,73 @@
     for (int round = 0; round < 10; round++) both_resets_in_traffic(round);
   endtask
 
+  // JOB_COUNT read over a compute reset of the minimum length, asserted one
+  // clk cycle later at each step from the setup phase until the read
+  // completes ahead of it. The read must end with an error and 0, or with
+  // the count from before the reset. FILL_COUNT is read just before with
+  // another value, so read data that moves in a wait state shows.
+  task automatic count_read_over_reset();
+    logic [31:0] rdata;
+    logic        error;
+    bit          done;
+    int          jobs;
+    int          count;
+    int          steps;
+    int          with_error;
+    int          with_count;
+    real         read_end;
+    real         reset_start;
+    steps       = 0;
+    with_error  = 0;
+    with_count  = 0;
+    read_end    = 0.0;
+    reset_start = 0.0;
+    for (int step = 0; step <= int'((COUNTER_WAIT_LIMIT + 2) * PCLK_PERIOD_NS / period_ns); step++) begin
+      steps++;
+      jobs = rand_range(1, 4);
+      for (int n = 0; n < jobs; n++) stimulus::queue_job(stimulus::any_job(rand_range(0, 3), 1'b0));
+      for (int n = jobs + rand_range(1, 3); n > 0; n--)
+        stimulus::queue_fill(rand_range(0, 15), intended[rand_range(0, 15)]);
+      wait_idle(10);
+      check_one_counter(2);
+      count = jobs_accepted;
+
+      @(posedge pclk);
+      fork
+        begin
+          apb_access(1'b0, REG_JOB_COUNT, 32'(rand32()), 4'(rand32()), rdata, error, done);
+          read_end = $realtime;
+        end
+        begin
+          #(PCLK_PERIOD_NS + DRIVE_SKEW_NS + (step + 0.3) * period_ns);
+          compute_reset_begin();
+          reset_start = $realtime;
+          #(compute_reset_ns());
+          compute_reset_end();
+        end
+      join
+
+      if (!done) begin
+        report_error($sformatf("JOB_COUNT read with a compute reset %0d cycles in did not complete", step));
+      end else if (error === 1'b1) begin
+        with_error++;
+        if (rdata !== 32'd0)
+          report_error($sformatf("JOB_COUNT read error with prdata %h, compute reset %0d cycles in", rdata, step));
+      end else if (rdata !== 32'(count)) begin
+        report_error($sformatf("JOB_COUNT read %0d with a compute reset %0d cycles in, expected %0d or an error",
+                               rdata, step, count));
+      end else begin
+        with_count++;
+      end
+      wait_idle(10);
+      check_one_counter(0);
+      if (reset_start > read_end) break;
+    end
+    $display("JOB_COUNT over a compute reset at %0d steps: %0d errors, %0d counts from before the reset", steps,
+             with_error, with_count);
+    if (reset_start < read_end) report_error("no JOB_COUNT read completed ahead of its compute reset");
+  endtask
+
   // Resets at each clk cycle of a counter read and of a STALL write. The
   // access phase starts two pclk cycles after the edge that the loop waits
   // for, and a write completes one cycle later, so the steps start there.
@@ -2016,7 +2273,7 @@
         stimulus::queue_fill(rand_range(0, 15), intended[rand_range(0, 15)]);
         @(posedge pclk);
         fork
-          apb_read((step % 3 == 0) ? REG_JOB_COUNT : (step % 3 == 1) ? REG_RESULT_COUNT : REG_FILL_COUNT, value);
+          apb_read(REG_JOB_COUNT + 12'(4 * ((step + kind) % 4)), value);
           begin
             #(2.0 * PCLK_PERIOD_NS + (step - 2 + 0.3) * period_ns);
             case (kind)
@@ -2027,7 +2284,7 @@
           end
         join
         wait_idle(10);
-        check_one_counter(step % 3);
+        check_one_counter((step + kind) % 4);
       end
     end
 
@@ -2051,9 +2308,11 @@
           report_error("job accepted after a compute reset with STALL set");
         set_stall(1'b0);
         wait_idle(10);
-        check_one_counter(step % 3);
+        check_one_counter(step % 4);
       end
     end
+
+    count_read_over_reset();
   endtask
 
   // Everything at random
@@ -2094,9 +2353,10 @@
           set_stall(1'b0);
         end
         3, 4: begin
-          apb_read(12'h010 + 12'(4 * rand_range(0, 2)), value);
+          apb_read(REG_JOB_COUNT + 12'(4 * rand_range(0, 3)), value);
           apb_read(REG_STATUS, value);
         end
+        5: apb_write(REG_HIT_COUNT, rand32());
         default: ;
       endcase
       wait_ports_empty();
@@ -2122,7 +2382,9 @@
       job_history[k]    = 0;
       result_history[k] = 0;
       fill_history[k]   = 0;
+      hit_history[k]    = 0;
       zero_history[k]   = 1'b1;
+      taken_history[k]  = 1'b0;
     end
     for (int slot = 0; slot < 64; slot++) begin
       leaf_axis[slot]   = -1;
