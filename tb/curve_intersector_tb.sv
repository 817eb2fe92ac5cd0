// ============================================================================
// curve_intersector_tb.sv : block bench with a scoreboard on the model
// ============================================================================

`timescale 1ns/1ps

module curve_intersector_tb;

  import ci_model_pkg::*;
  import ci_bench_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         PCLK_PERIOD_NS       = 5.0;
  localparam int          QUEUE_DEPTH          = 16;
  localparam int          NEAREST_LATENCY      = 25;
  localparam int          COMPUTE_RESET_CYCLES = 24;
  localparam int          COMPUTE_RESET_PCLKS  = 4;
  localparam int          APB_RESET_PCLKS      = 4;
  localparam int          APB_RESET_CYCLES     = 8;
  localparam int          APB_SETTLE_PCLKS     = 8;
  localparam int          RESET_SETTLE         = 5;
  localparam int          RELEASE_LIMIT        = 5;
  localparam int          FIRST_SLOT_EDGE      = 4;
  localparam int          STALL_CYCLES         = 4;
  localparam int          COUNTER_WAIT_LIMIT   = 12;
  localparam int          FIRST_ACCESS_LIMIT   = 8;
  localparam int          RESULT_TIMEOUT       = 400;
  localparam int          HISTORY              = 4096;
  localparam int          MAX_ERRORS           = 25;
  localparam int          WATCHDOG_NS          = 400_000;
  localparam real         DRIVE_SKEW_NS        = 0.1;
  localparam real         EDGE_CLEARANCE_NS    = 0.04;

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_JOB_COUNT        = 12'h010;
  localparam logic [11:0] REG_RESULT_COUNT     = 12'h014;
  localparam logic [11:0] REG_FILL_COUNT       = 12'h018;
  localparam logic [31:0] ID_VALUE             = 32'h4349_5501;

  localparam int          STATUS_IDLE          = 1;
  localparam int          STATUS_STALLED       = 2;
  localparam int          STATUS_RESET         = 4;

  string       test_name;
  int          seed;
  real         period_ns;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          job_valid;
  wire           job_ready;
  logic [287:0]  job_data;
  logic          fill_valid;
  wire           fill_ready;
  logic [7:0]    fill_addr;
  logic [511:0]  fill_data;
  wire           res_valid;
  logic          res_ready;
  wire  [111:0]  res_data;
  logic          pclk;
  logic          presetn;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [2:0]    apb_pprot;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  curve_intersector dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_data    (job_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Whole picoseconds in each half, so the period is exact. pclk starts at
  // a phase drawn from the seed.
  real         clk_high_ns;
  real         clk_low_ns;
  real         pclk_phase_ns;

  initial begin
    clk = 1'b0;
    #(1.0);
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(clk_low_ns) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(1.0);
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int          errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    logic [111:0] data;
    int           job;
    longint       accepted;
    longint       offered;
    bit           any_hit;
    bit           last;
    bit           wild;
    bit           timed;
  } record_t;

  record_t       expected [$];
  logic [511:0]  buffer [256];
  bit            known [256];
  logic [511:0]  intended [256];

  longint        cycle = 0;
  bit            judge_clk = 1'b0;
  bit            judge_apb = 1'b0;
  bit            stall_known = 1'b0;
  int            rst_low_edges = 0;
  longint        release_edge = 0;
  int            reset_count = 0;
  int            slot_parity = -1;

  int            jobs_accepted = 0;
  int            results_taken = 0;
  int            fills_accepted = 0;
  int            job_history [HISTORY];
  int            result_history [HISTORY];
  int            fill_history [HISTORY];
  bit            zero_history [HISTORY];

  int            jobs_total = 0;
  int            results_total = 0;
  int            hits_total = 0;
  int            anyhit_jobs = 0;
  int            anyhit_records = 0;
  int            tie_jobs = 0;
  int            fill_same_edge = 0;
  int            fill_edge_before = 0;
  int            job_phase_seen [2] = '{0, 0};
  int            max_latency = 0;
  bit            timing_window = 1'b0;
  bit            check_latency = 1'b0;
  longint        timed_accepts [$];

  logic          job_ready_last = 1'b0;
  logic          fill_ready_last = 1'b0;
  logic          res_valid_last = 1'b0;
  logic          res_ready_last = 1'b0;
  logic [111:0]  res_data_last = '0;
  bit            fill_taken_last = 1'b0;
  bit            job_allowed_last = 1'b0;
  bit            fill_allowed_last = 1'b0;
  int            stuck_edges = 0;

  typedef struct {
    int           job;
    bit           clean;
    longint       next_accept;
  } anyhit_t;

  anyhit_t       anyhit_open [$];
  int            rate_job = -1;
  int            rate_edges = 0;

  bit            stall_on = 1'b0;
  real           stall_deadline = 0.0;
  real           stall_clear_time = 0.0;

  real           rst_fall_time [$];
  real           rst_rise_time [$];

  int            next_ray_id = 0;
  int            job_number = 0;

  // ==========================================================================
  // Drivers' queues
  // ==========================================================================

  typedef struct {
    logic [287:0] data;
    int           gap;
  } job_item_t;

  typedef struct {
    logic [7:0]   addr;
    logic [511:0] data;
    int           gap;
  } fill_item_t;

  localparam int RES_ALWAYS  = 0;
  localparam int RES_RANDOM  = 1;
  localparam int RES_STRETCH = 2;
  localparam int RES_NEVER   = 3;

  job_item_t     job_queue [$];
  fill_item_t    fill_queue [$];
  bit            job_presenting = 1'b0;
  bit            fill_presenting = 1'b0;
  int            job_head_wait = 0;
  int            fill_head_wait = 0;
  longint        job_present_edge = 0;
  longint        fill_present_edge = 0;
  int            res_mode = RES_NEVER;
  int            res_percent = 50;
  int            res_stretch_left = 0;
  int            res_low_max = 100;
  int            res_high_max = 50;

  // ==========================================================================
  // Expected results of a job
  // ==========================================================================

  class scoreboard;

    // One call site for the model's triangle test keeps the build small
    static function tile_result_t triangle_result(logic [511:0] block, int triangle, ray_consts_t ray);
      return leaf_triangle(block, triangle, ray);
    endfunction

    static function void expect_job(logic [287:0] job, longint accepted);
      ray_consts_t  ray;
      tile_result_t result [16];
      logic [31:0]  segment [4];
      int           slot;
      int           order [$];
      int           best;
      int           hits;
      bit           leaf_known;
      record_t      record;

      ray        = convert_job(job);
      slot       = int'(job[280:275]);
      leaf_known = 1'b1;
      for (int block = 0; block < 4; block++) begin
        leaf_known &= known[4 * slot + block];
        segment[block] = {buffer[4 * slot + block][221:192], 2'b00};
        for (int triangle = 0; triangle < 4; triangle++)
          result[4 * block + triangle] = triangle_result(buffer[4 * slot + block], triangle, ray);
      end

      record.job      = job_number;
      record.accepted = accepted;
      record.offered  = -1;
      record.any_hit  = job[287];
      record.wild     = !leaf_known;
      record.timed    = timing_window;
      if (!leaf_known) report_error($sformatf("job %0d reads leaf slot %0d, which was never filled", job_number, slot));

      // Hits in (t, tile index) order
      for (int index = 0; index < 16; index++) begin
        int place;
        if (!result[index].found) continue;
        place = order.size();
        while (place > 0 && hit_before(result[index].t, index, result[order[place - 1]].t, order[place - 1]))
          place--;
        order.insert(place, index);
      end
      hits = order.size();
      hits_total += hits;
      for (int k = 1; k < hits; k++) begin
        if (!fp32_less(result[order[k - 1]].t, result[order[k]].t)) begin
          tie_jobs++;
          break;
        end
      end

      if (!job[287]) begin
        record.last = 1'b1;
        if (hits == 0) begin
          record.data = miss_record(job[15:0]);
        end else begin
          best        = order[0];
          record.data = result_record(job[15:0], result[best].t, segment[best / 4] | (best % 4), result[best].u,
                                      result[best].v);
        end
        expected.push_back(record);
      end else begin
        anyhit_jobs++;
        record.last = 1'b0;
        for (int k = 0; k < hits; k++) begin
          best        = order[k];
          record.data = result_record(job[15:0], result[best].t, segment[best / 4] | (best % 4), result[best].u,
                                      result[best].v);
          expected.push_back(record);
        end
        record.last = 1'b1;
        record.data = miss_record(job[15:0]);
        expected.push_back(record);
      end
    endfunction

    static function void take_result(logic [111:0] data);
      record_t head;
      if (expected.size() == 0) begin
        report_error($sformatf("result with nothing expected: %s", describe(data)));
        return;
      end
      head = expected[0];
      if (head.wild) begin
        if (data[15:0] != head.data[15:0])
          report_error($sformatf("result %s, expected ray %h", describe(data), head.data[15:0]));
        if (!head.any_hit || data == miss_record(data[15:0])) void'(expected.pop_front());
        return;
      end
      void'(expected.pop_front());
      results_total++;
      if (data !== head.data) begin
        report_error($sformatf("job %0d result\n  seen     %s\n  expected %s", head.job, describe(data),
                               describe(head.data)));
      end
      if (head.timed && !head.any_hit) begin
        int latency;
        latency = int'(head.offered - head.accepted);
        if (latency > max_latency) max_latency = latency;
        if (check_latency && latency != NEAREST_LATENCY)
          report_error($sformatf("job %0d offered %0d cycles after acceptance, expected %0d", head.job, latency,
                                 NEAREST_LATENCY));
      end
    endfunction

    // The value must be the count after some edge inside the access
    static function bit counter_value_seen(logic [11:0] address, logic [31:0] value, longint first_edge,
                                              longint last_edge);
      logic [11:0] word;
      int          count;
      word = {address[11:2], 2'b00};
      for (longint e = first_edge - 2; e <= last_edge; e++) begin
        if (e < 0) continue;
        case (word)
          REG_JOB_COUNT:    count = job_history[e % HISTORY];
          REG_RESULT_COUNT: count = result_history[e % HISTORY];
          default:          count = fill_history[e % HISTORY];
        endcase
        if (value == 32'(count)) return 1'b1;
        if (value == 0 && zero_history[e % HISTORY]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // How the pclk side may see the compute reset during [start, finish]:
    // 0 never, 2 surely at some edge, 1 either
    static function int reset_view(real start, real finish);
      int view;
      real settle_in;
      real settle_out;
      view       = 0;
      settle_in  = 4.0 * period_ns + 4.0 * PCLK_PERIOD_NS;
      settle_out = 4.0 * period_ns + 4.0 * PCLK_PERIOD_NS + 1.0;
      for (int k = 0; k < rst_fall_time.size(); k++) begin
        real fall;
        real rise;
        fall = rst_fall_time[k];
        rise = (k < rst_rise_time.size()) ? rst_rise_time[k] : 1.0e30;
        if (finish < fall || start > rise + settle_out) continue;
        if ((finish < rise ? finish : rise) - (start > fall + settle_in ? start : fall + settle_in)
            > PCLK_PERIOD_NS + 0.01) return 2;
        view = 1;
      end
      return view;
    endfunction

  endclass

  function automatic string describe(logic [111:0] data);
    return $sformatf("ray %h t %h prim %h u %h v %h", data[15:0], data[47:16], data[79:48], data[95:80],
                     data[111:96]);
  endfunction

  // ==========================================================================
  // Port rules
  // ==========================================================================

  function automatic bit stall_possible();
    return !stall_known || stall_on || $realtime < stall_clear_time + 6.0 * period_ns;
  endfunction

  // Edges at which job_ready must follow the slot: nothing in the rules of
  // the Interface (Job Port) holds it low
  function automatic bit job_allowed();
    if (!judge_clk || rst_low_edges != 0 || cycle < release_edge + RELEASE_LIMIT) return 1'b0;
    if (stall_possible() || anyhit_open.size() != 0) return 1'b0;
    return expected.size() <= QUEUE_DEPTH - 4;
  endfunction

  function automatic bit fill_allowed();
    return judge_clk && rst_low_edges == 0 && cycle >= release_edge + RELEASE_LIMIT;
  endfunction

  // ==========================================================================
  // clk domain: monitor, scoreboard and drivers
  // ==========================================================================

  // Outputs are sampled half a cycle before the edge that takes them, so the
  // order of processes at the edge cannot matter
  logic          job_ready_seen  = 1'b0;
  logic          fill_ready_seen = 1'b0;
  logic          res_valid_seen  = 1'b0;
  logic [111:0]  res_data_seen   = '0;

  always @(negedge clk) begin
    job_ready_seen  = job_ready;
    fill_ready_seen = fill_ready;
    res_valid_seen  = res_valid;
    res_data_seen   = res_data;
  end

  always @(posedge clk) begin
    logic          job_valid_now;
    logic          job_ready_now;
    logic [287:0]  job_data_now;
    logic          fill_valid_now;
    logic          fill_ready_now;
    logic [7:0]    fill_addr_now;
    logic [511:0]  fill_data_now;
    logic          res_valid_now;
    logic          res_ready_now;
    logic [111:0]  res_data_now;
    logic          rst_now;
    bit            job_taken;
    bit            fill_taken;
    bit            result_taken;
    bit            allowed_job;
    bit            allowed_fill;
    int            outstanding;
    int            slot;

    // Values before this edge
    job_valid_now  = job_valid;
    job_ready_now  = job_ready_seen;
    job_data_now   = job_data;
    fill_valid_now = fill_valid;
    fill_ready_now = fill_ready_seen;
    fill_addr_now  = fill_addr;
    fill_data_now  = fill_data;
    res_valid_now  = res_valid_seen;
    res_ready_now  = res_ready;
    res_data_now   = res_data_seen;
    rst_now        = rst_n;
    cycle          = cycle + 1;

    // Reset: results may transfer until the internal reset asserts, then
    // everything in flight is gone
    if (!rst_now) begin
      rst_low_edges++;
      if (rst_low_edges == RESET_SETTLE) begin
        expected.delete();
        jobs_accepted  = 0;
        results_taken  = 0;
        fills_accepted = 0;
        slot_parity    = -1;
        anyhit_open.delete();
        rate_job       = -1;
        stuck_edges    = 0;
        judge_clk      = 1'b1;
      end
    end else if (rst_low_edges != 0) begin
      release_edge  = cycle;
      rst_low_edges = 0;
    end

    job_taken    = job_valid_now && job_ready_now;
    fill_taken   = fill_valid_now && fill_ready_now;
    result_taken = res_valid_now && res_ready_now;
    allowed_job  = job_allowed();
    allowed_fill = fill_allowed();
    outstanding  = expected.size();

    if (judge_clk) begin
      if (rst_low_edges >= RESET_SETTLE) begin
        if (job_ready_now !== 1'b0) report_error("job_ready high in reset");
        if (fill_ready_now !== 1'b0) report_error("fill_ready high in reset");
        if (res_valid_now !== 1'b0) report_error("res_valid high in reset");
      end else begin
        // Job slot
        if (job_ready_now === 1'b1 && job_ready_last === 1'b1)
          report_error("job_ready high in two cycles running");
        if (job_ready_now === 1'b1 && rst_low_edges == 0) begin
          if (slot_parity < 0) slot_parity = int'(cycle % 2);
          else if (slot_parity != int'(cycle % 2)) report_error("job_ready high outside the slot's first cycle");
        end
        if (allowed_job && job_allowed_last && job_ready_last === 1'b0 && job_ready_now !== 1'b1)
          report_error("job_ready low in a slot with nothing to hold it");

        // First slot: the second cycle after the internal reset releases,
        // three edges after the pin (Interface, Reset)
        if (rst_low_edges == 0 && cycle == release_edge + FIRST_SLOT_EDGE - 1) begin
          if (job_ready_now !== 1'b0) report_error("job_ready high in the first cycle after the reset");
          if (fill_ready_now !== 1'b0) report_error("fill_ready high in the first cycle after the reset");
        end
        if (rst_low_edges == 0 && cycle == release_edge + FIRST_SLOT_EDGE) begin
          if (fill_ready_now !== 1'b1) report_error("fill_ready low in the second cycle after the reset");
          if (!stall_possible() && job_ready_now !== 1'b1)
            report_error("job_ready low in the second cycle after the reset");
        end

        // Fill port
        if (fill_taken_last && fill_ready_now !== 1'b0) report_error("fill_ready high in the cycle after a fill");
        if (allowed_fill && fill_allowed_last && !fill_taken_last && fill_ready_now !== 1'b1)
          report_error("fill_ready low with no fill in the cycle before");

        // Result port: the offer holds until taken
        if (rst_low_edges == 0 && res_valid_last === 1'b1 && res_ready_last === 1'b0) begin
          if (res_valid_now !== 1'b1) report_error("res_valid fell before the result was taken");
          else if (res_data_now !== res_data_last) report_error("res_data changed before the result was taken");
        end
        if (res_valid_now === 1'b1 && outstanding == 0) report_error("res_valid high with no result expected");
        if (res_valid_now === 1'b1 && outstanding > 0 && expected[0].offered < 0) expected[0].offered = cycle - 1;
      end

      // Job transfer
      if (job_taken) begin
        if (rst_low_edges >= RESET_SETTLE) report_error("job accepted in reset");
        if (outstanding > QUEUE_DEPTH - 1)
          report_error($sformatf("job accepted with %0d results still owed", outstanding));
        if (stall_known && stall_on && $realtime > stall_deadline) report_error("job accepted while stalled");
        foreach (anyhit_open[k]) if (anyhit_open[k].next_accept < 0) anyhit_open[k].next_accept = cycle;
        job_phase_seen[job_present_edge % 2]++;
      end

      // Result transfer
      if (result_taken) begin
        stuck_edges = 0;
        if (outstanding > 0 && expected[0].any_hit && !expected[0].wild) begin
          rate_job   = expected[0].last ? -1 : expected[0].job;
          rate_edges = 0;
          if (expected[0].last && anyhit_open.size() > 0) begin
            if (anyhit_open[0].clean && anyhit_open[0].next_accept >= 0 && anyhit_open[0].next_accept < cycle - 4)
              report_error($sformatf("job accepted at edge %0d, before the end record of any-hit job %0d was queued",
                                     anyhit_open[0].next_accept, expected[0].job));
            void'(anyhit_open.pop_front());
          end
          anyhit_records++;
        end
        scoreboard::take_result(res_data_now);
        results_taken++;
      end else if (res_ready_now === 1'b1 && outstanding > 0 && rst_low_edges == 0) begin
        if (rate_job >= 0 && expected[0].job == rate_job) begin
          rate_edges++;
          if (rate_edges >= 2)
            report_error($sformatf("any-hit job %0d: no record for two cycles with res_ready high", rate_job));
        end
        stuck_edges++;
        if (stuck_edges == RESULT_TIMEOUT) report_error("no result for a long time with res_ready high");
      end
      if (res_ready_now !== 1'b1) foreach (anyhit_open[k]) anyhit_open[k].clean = 1'b0;

      // New job's results, then the fill: a job sees fills accepted before
      // its own edge only
      if (job_taken) begin
        if (job_data_now[287]) begin
          anyhit_t entry;
          entry.job         = job_number;
          entry.clean       = (outstanding == 0) && (res_ready_now === 1'b1);
          entry.next_accept = -1;
          anyhit_open.push_back(entry);
        end
        scoreboard::expect_job(job_data_now, cycle);
        if (timing_window && !job_data_now[287]) timed_accepts.push_back(cycle);
        job_number++;
        jobs_accepted++;
        jobs_total++;
      end
      if (fill_taken) begin
        slot = int'(fill_addr_now[7:2]);
        if (job_taken && int'(job_data_now[280:275]) == slot) fill_same_edge++;
        buffer[fill_addr_now] = fill_data_now;
        known[fill_addr_now]  = 1'b1;
        fills_accepted++;
      end
      if (job_taken && fill_taken_last) fill_edge_before++;
    end

    // A job or fill offered over the release is taken in time
    if (judge_clk && rst_now && cycle == release_edge + RELEASE_LIMIT) begin
      if (job_presenting && !job_taken && job_present_edge <= release_edge && !stall_possible())
        report_error("job offered over the end of a compute reset was not accepted in time");
      if (fill_presenting && !fill_taken && fill_present_edge <= release_edge)
        report_error("fill offered over the end of a compute reset was not accepted in time");
    end

    // Counter values after this edge, for the APB reads
    job_history[cycle % HISTORY]    = jobs_accepted;
    result_history[cycle % HISTORY] = results_taken;
    fill_history[cycle % HISTORY]   = fills_accepted;
    zero_history[cycle % HISTORY]   = !rst_now || cycle < release_edge + RELEASE_LIMIT;

    job_ready_last    = job_ready_now;
    fill_ready_last   = fill_ready_now;
    res_valid_last    = res_valid_now;
    res_ready_last    = res_ready_now;
    res_data_last     = res_data_now;
    fill_taken_last   = judge_clk && fill_taken;
    job_allowed_last  = allowed_job;
    fill_allowed_last = allowed_fill;

    // Job driver
    if (job_presenting && job_ready_now === 1'b1) begin
      void'(job_queue.pop_front());
      job_presenting = 1'b0;
      job_head_wait  = 0;
    end
    if (!job_presenting && job_queue.size() > 0 && judge_clk) begin
      if (job_head_wait >= job_queue[0].gap) begin
        job_presenting   = 1'b1;
        job_present_edge = cycle + 1;
      end else begin
        job_head_wait++;
      end
    end
    job_valid <= job_presenting;
    job_data  <= job_presenting ? job_queue[0].data : {9{rand32()}};

    // Fill driver
    if (fill_presenting && fill_ready_now === 1'b1) begin
      void'(fill_queue.pop_front());
      fill_presenting = 1'b0;
      fill_head_wait  = 0;
    end
    if (!fill_presenting && fill_queue.size() > 0 && judge_clk) begin
      if (fill_head_wait >= fill_queue[0].gap) begin
        fill_presenting   = 1'b1;
        fill_present_edge = cycle + 1;
      end else begin
        fill_head_wait++;
      end
    end
    fill_valid <= fill_presenting;
    fill_addr  <= fill_presenting ? fill_queue[0].addr : 8'(rand32());
    fill_data  <= fill_presenting ? fill_queue[0].data : {16{rand32()}};

    // Result backpressure
    case (res_mode)
      RES_ALWAYS: res_ready <= 1'b1;
      RES_NEVER:  res_ready <= 1'b0;
      RES_RANDOM: res_ready <= chance(res_percent);
      default: begin
        if (res_stretch_left <= 0) begin
          res_ready        <= !res_ready;
          res_stretch_left = res_ready ? rand_range(1, res_low_max) : rand_range(1, res_high_max);
        end else begin
          res_stretch_left--;
        end
      end
    endcase
  end

  // ==========================================================================
  // APB master and register checks
  // ==========================================================================

  logic          apb_pready_seen  = 1'b0;
  logic          apb_pslverr_seen = 1'b0;
  logic [31:0]   apb_prdata_seen  = '0;
  logic [31:0]   ctrl_value = 0;
  bit            apb_busy = 1'b0;
  bit            first_after_presetn = 1'b0;
  int            apb_low_edges = 0;
  int            apb_accesses = 0;

  function automatic bit mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word inside {REG_ID, REG_CTRL, REG_STATUS, REG_JOB_COUNT, REG_RESULT_COUNT, REG_FILL_COUNT};
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word inside {REG_JOB_COUNT, REG_RESULT_COUNT, REG_FILL_COUNT};
  endfunction

  // One access, starting at the next pclk edge. Checks the transfer rules of
  // the Interface (Registers) and returns the read data. Inputs change
  // DRIVE_SKEW_NS after an edge, never at it, so no simulator can let the
  // block see them at the edge that launched them.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                            output bit done);
    real    start_time;
    longint start_edge;
    int     waits;
    int     view;
    bit     first;
    bit     expect_error;
    int     wait_limit;

    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #(DRIVE_SKEW_NS);
    first       = first_after_presetn;
    start_time  = $realtime;
    start_edge  = cycle;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = {address[11:2], 2'(rand32())};
    apb_pwdata  = wdata;
    apb_pstrb   = strobe;
    apb_pprot   = 3'(rand32());
    done  = 1'b0;
    rdata = '0;
    error = 1'b0;
    waits = 0;
    @(posedge pclk);
    #(DRIVE_SKEW_NS);
    if (presetn) begin
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (apb_pready_seen === 1'b1) begin
          done = 1'b1;
          break;
        end
        waits++;
        if (waits > 60) begin
          report_error($sformatf("APB access to %h never completed", address));
          break;
        end
      end
    end
    if (done) begin
      rdata = apb_prdata_seen;
      error = apb_pslverr_seen;
    end
    #(DRIVE_SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'(rand32());
    apb_paddr   = 12'(rand32());
    apb_pwdata  = rand32();
    apb_pstrb   = 4'(rand32());
    apb_busy    = 1'b0;
    if (!done) return;

    apb_accesses++;
    first_after_presetn = 1'b0;
    if (!judge_apb) return;

    // Wait states and errors
    view = scoreboard::reset_view(start_time, $realtime);
    if (is_counter(address) && !write) wait_limit = COUNTER_WAIT_LIMIT;
    else wait_limit = 0;
    if (first) wait_limit += FIRST_ACCESS_LIMIT;
    if (waits > wait_limit)
      report_error($sformatf("APB %s of %h took %0d wait states", write ? "write" : "read", address, waits));
    expect_error = !mapped(address) || (write && address[11:2] != REG_CTRL[11:2]);
    if (is_counter(address) && !write && view == 2) expect_error = 1'b1;
    if (is_counter(address) && !write && view == 1) begin
      if (error === 1'b1 && rdata !== 32'd0) report_error($sformatf("counter read error with prdata %h", rdata));
      if (error !== 1'b1 && !scoreboard::counter_value_seen(address, rdata, start_edge, cycle))
        report_error($sformatf("counter %h read %0d, no count near the reset", address, rdata));
      return;
    end
    if (error !== expect_error) begin
      report_error($sformatf("APB %s of %h: pslverr %b, expected %b", write ? "write" : "read", address, error,
                             expect_error));
      return;
    end
    if (error) begin
      if (rdata !== 32'd0) report_error($sformatf("APB error on %h with prdata %h", address, rdata));
      return;
    end

    // Data and effects
    if (write) begin
      if (strobe[0]) begin
        ctrl_value = {31'd0, wdata[0]};
        if (wdata[0] && !stall_on) begin
          stall_on       = 1'b1;
          stall_deadline = $realtime + STALL_CYCLES * period_ns + 0.01;
        end else if (!wdata[0] && stall_on) begin
          stall_on         = 1'b0;
          stall_clear_time = $realtime;
        end
      end
      return;
    end
    case ({address[11:2], 2'b00})
      REG_ID: if (rdata !== ID_VALUE) report_error($sformatf("ID read %h", rdata));
      REG_CTRL: if (rdata !== ctrl_value) report_error($sformatf("CTRL read %h, expected %h", rdata, ctrl_value));
      REG_STATUS: if (rdata[31:3] !== 0) report_error($sformatf("STATUS read %h, unlisted bits set", rdata));
      default: if (!scoreboard::counter_value_seen(address, rdata, start_edge, cycle))
        report_error($sformatf("counter %h read %0d, which it never held during the read", address, rdata));
    endcase
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    bit   done;
    apb_access(1'b0, address, 32'(rand32()), 4'(rand32()), rdata, error, done);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb_access(1'b1, address, wdata, strobe, rdata, error, done);
  endtask

  task automatic check_status(input logic [31:0] expect_value);
    logic [31:0] rdata;
    apb_read(REG_STATUS, rdata);
    if (rdata !== expect_value) report_error($sformatf("STATUS read %h, expected %h", rdata, expect_value));
  endtask

  task automatic set_stall(input bit value);
    apb_write(REG_CTRL, {31'(rand32()), value}, 4'h1 | 4'(rand32()));
  endtask

  // Read data and error hold between transfers: an edge at which apb_psel
  // is low leaves them as they were. The count of settled edges skips the
  // APB reset, which clears them whatever apb_psel does.
  logic          apb_psel_seen = 1'b0;
  int            apb_settled_edges = 0;

  always @(negedge pclk) begin
    if (judge_apb && apb_settled_edges >= APB_SETTLE_PCLKS && apb_psel_seen === 1'b0 &&
        (apb_prdata !== apb_prdata_seen || apb_pslverr !== apb_pslverr_seen))
      report_error($sformatf("apb_prdata %h and apb_pslverr %b changed between transfers, from %h and %b",
                             apb_prdata, apb_pslverr, apb_prdata_seen, apb_pslverr_seen));
    apb_settled_edges = presetn ? apb_settled_edges + 1 : 0;
    apb_psel_seen     = apb_psel;
    apb_pready_seen   = apb_pready;
    apb_pslverr_seen  = apb_pslverr;
    apb_prdata_seen   = apb_prdata;
  end

  // The APB domain's ready output is low from the fourth edge of a reset
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      if (apb_low_edges >= APB_RESET_PCLKS + 1 && judge_apb && apb_pready_seen !== 1'b0)
        report_error("apb_pready high in reset");
      if (apb_low_edges == APB_RESET_PCLKS) judge_apb = 1'b1;
    end else begin
      apb_low_edges = 0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real compute_reset_ns();
    real length;
    length = COMPUTE_RESET_CYCLES * period_ns;
    if (length < COMPUTE_RESET_PCLKS * PCLK_PERIOD_NS) length = COMPUTE_RESET_PCLKS * PCLK_PERIOD_NS;
    return length;
  endfunction

  function automatic real apb_reset_ns();
    real length;
    length = APB_RESET_PCLKS * PCLK_PERIOD_NS;
    if (length < APB_RESET_CYCLES * period_ns) length = APB_RESET_CYCLES * period_ns;
    return length;
  endfunction

  // Reset pins change at least EDGE_CLEARANCE_NS from any clock edge, so the
  // bench and the synchronizers see them at the same edge
  real           clk_rise_time  = 0.0;
  real           pclk_rise_time = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge pclk) pclk_rise_time = $realtime;

  task automatic clear_of_edges();
    real since_clk;
    real since_pclk;
    for (int k = 0; k < 4; k++) begin
      since_clk  = $realtime - clk_rise_time;
      since_pclk = $realtime - pclk_rise_time;
      if (since_clk > EDGE_CLEARANCE_NS && since_clk < period_ns - EDGE_CLEARANCE_NS &&
          since_pclk > EDGE_CLEARANCE_NS && since_pclk < PCLK_PERIOD_NS - EDGE_CLEARANCE_NS) return;
      #(2.0 * EDGE_CLEARANCE_NS);
    end
  endtask

  task automatic compute_reset_begin();
    clear_of_edges();
    rst_n = 1'b0;
    rst_fall_time.push_back($realtime);
    reset_count++;
  endtask

  task automatic compute_reset_end();
    clear_of_edges();
    rst_n = 1'b1;
    rst_rise_time.push_back($realtime);
  endtask

  task automatic apb_reset_begin();
    clear_of_edges();
    presetn          = 1'b0;
    stall_on         = 1'b0;
    stall_clear_time = $realtime + (APB_RESET_PCLKS + 1) * PCLK_PERIOD_NS;
    ctrl_value       = 0;
  endtask

  task automatic apb_reset_end();
    clear_of_edges();
    presetn             = 1'b1;
    first_after_presetn = 1'b1;
    stall_known         = 1'b1;
  endtask

  task automatic pulse_compute_reset(real length_ns);
    compute_reset_begin();
    #(length_ns);
    compute_reset_end();
  endtask

  task automatic pulse_apb_reset(real length_ns);
    apb_reset_begin();
    #(length_ns);
    apb_reset_end();
  endtask

  task automatic pulse_both_resets(real offset_ns = 0.0);
    fork
      pulse_compute_reset(compute_reset_ns());
      begin
        #(offset_ns);
        pulse_apb_reset(apb_reset_ns());
      end
    join
  endtask

  // ==========================================================================
  // Leaves and jobs
  // ==========================================================================

  int          leaf_axis [64];
  real         leaf_spread [64];
  real         leaf_reach [64];
  int          leaf_kind [64];
  int          leaf_target [64][3];
  int          leaf_depth_low [64];
  int          leaf_depth_high [64];
  int          strand_along [64];
  int          strand_across [64];
  int          strand_position [64][5];
  int          strand_edge [64][2];
  int          strand_depth [64];
  int          strand_width [64];
  int          near_point [64][4][3];
  int          near_half [64];

  localparam int LEAF_SCATTER = 0;
  localparam int LEAF_STACK   = 1;
  localparam int LEAF_STRAND  = 2;
  localparam int LEAF_NEAR    = 3;
  localparam int LEAF_TINY    = 4;

  class stimulus;

    static function void queue_fill(int address, logic [511:0] data, int gap = 0);
      fill_item_t item;
      item.addr = 8'(address);
      item.data = data;
      item.gap  = gap;
      intended[address] = data;
      fill_queue.push_back(item);
    endfunction

    // Eight quads in random places, sizes and orientations
    static function void build_scatter(int slot);
      logic [47:0] quad_a [4];
      logic [47:0] quad_b [4];
      for (int block = 0; block < 4; block++) begin
        int half;
        half = rand_range(16, 3000);
        make_quad(quad_a, rand_range(0, 2), rand_range(-16000, 16000), rand_range(-16000, 16000),
                  rand_range(-16000, 16000), half, rand_range(-half, half), chance(20));
        half = rand_range(16, 3000);
        make_quad(quad_b, rand_range(0, 2), rand_range(-16000, 16000), rand_range(-16000, 16000),
                  rand_range(-16000, 16000), half, rand_range(-half, half), chance(20));
        stimulus::queue_fill(4 * slot + block, pack_block(quad_a, quad_b, 30'(rand32())));
      end
      leaf_kind[slot]   = LEAF_SCATTER;
      leaf_axis[slot]   = -1;
      leaf_spread[slot] = 0.999;
      leaf_reach[slot]  = 10.0;
    endfunction

    // Eight parallel quads stacked across one axis, in shuffled depth order.
    // Folded quads let a ray through (0.5, -0.1) of the half size hit all 16
    // triangles. A copy of block 0 in block 1 gives equal distances.
    static function void build_stack(int slot, bit folded, bit copy, int spacing_max, int version = 0);
      logic [47:0] quad [8][4];
      logic [47:0] quad_a [4];
      logic [47:0] quad_b [4];
      int          axis;
      int          centre_a;
      int          centre_b;
      int          half;
      int          base;
      int          spacing;
      int          depth [8];
      logic [29:0] segment [4];
      if (version == 0) begin
        axis     = rand_range(0, 2);
        centre_a = rand_range(-8000, 8000);
        centre_b = rand_range(-8000, 8000);
        half     = rand_range(400, 3000);
        base     = rand_range(-8000, 8000);
        leaf_axis[slot]       = axis;
        leaf_target[slot][0]  = centre_a;
        leaf_target[slot][1]  = centre_b;
        leaf_target[slot][2]  = half;
        leaf_depth_low[slot]  = base;
      end else begin
        axis     = leaf_axis[slot];
        centre_a = leaf_target[slot][0];
        centre_b = leaf_target[slot][1];
        half     = leaf_target[slot][2];
        base     = leaf_depth_low[slot];
      end
      spacing = rand_range(1, spacing_max);
      for (int q = 0; q < 8; q++) depth[q] = base + q * spacing;
      for (int q = 7; q > 0; q--) begin
        int other;
        int keep;
        other        = rand_range(0, q);
        keep         = depth[q];
        depth[q]     = depth[other];
        depth[other] = keep;
      end
      if (chance(30)) depth[rand_range(0, 7)] = depth[rand_range(0, 7)];
      for (int q = 0; q < 8; q++) begin
        make_quad(quad[q], axis, depth[q], centre_a, centre_b, half, 0, folded);
        if (copy && q >= 2 && q < 4) quad[q] = quad[q - 2];
      end
      for (int block = 0; block < 4; block++) begin
        segment[block] = 30'(rand32());
        quad_a = quad[2 * block];
        quad_b = quad[2 * block + 1];
        stimulus::queue_fill(4 * slot + block, pack_block(quad_a, quad_b, segment[block]));
      end
      leaf_kind[slot]       = LEAF_STACK;
      leaf_spread[slot]     = 0.01;
      leaf_reach[slot]      = 8.0 * spacing_max + 100.0;
      leaf_depth_high[slot] = base + 7 * spacing;
    endfunction

    // A ribbon of four segments: quad A of block k runs from position k to
    // k + 1 and shares its end corners and edge with block k + 1. Quad B
    // stands across quad A along the ribbon's middle line.
    static function void build_strand(int slot);
      logic [47:0] quad_a [4];
      logic [47:0] quad_b [4];
      int          normal;
      int          along;
      int          across;
      int          length;
      int          low;
      int          high;
      int          middle;
      int          depth;
      int          reach;
      int          point [3];
      normal = rand_range(0, 2);
      along  = (normal + (chance(50) ? 1 : 2)) % 3;
      across = 3 - normal - along;
      length = 2 * rand_range(50, 1500);
      low    = 2 * rand_range(-4000, 4000);
      high   = low + 2 * rand_range(20, 1000);
      middle = (low + high) / 2;
      depth  = 2 * rand_range(-4000, 4000);
      reach  = 2 * rand_range(20, 1000);
      strand_position[slot][0] = 2 * rand_range(-7000, 1000);
      for (int k = 1; k < 5; k++) strand_position[slot][k] = strand_position[slot][k - 1] + length;
      for (int block = 0; block < 4; block++) begin
        int corner_along [4];
        int corner_across [4];
        corner_along  = '{strand_position[slot][block], strand_position[slot][block + 1],
                          strand_position[slot][block + 1], strand_position[slot][block]};
        corner_across = '{low, low, high, high};
        for (int k = 0; k < 4; k++) begin
          point[along]  = corner_along[k];
          point[across] = corner_across[k];
          point[normal] = depth;
          quad_a[k]     = pack_vertex(point[0], point[1], point[2]);
          point[across] = middle;
          point[normal] = depth + ((k < 2) ? -reach : reach);
          quad_b[k]     = pack_vertex(point[0], point[1], point[2]);
        end
        stimulus::queue_fill(4 * slot + block, pack_block(quad_a, quad_b, 30'(rand32())));
      end
      leaf_kind[slot]          = LEAF_STRAND;
      leaf_axis[slot]          = normal;
      leaf_spread[slot]        = 0.5;
      leaf_reach[slot]         = 2.0 * reach + 10.0;
      strand_along[slot]       = along;
      strand_across[slot]      = across;
      strand_edge[slot][0]     = low;
      strand_edge[slot][1]     = high;
      strand_depth[slot]       = depth;
      strand_width[slot]       = reach;
    endfunction

    // Per block, quad B one unit behind or ahead of quad A, the blocks side
    // by side. An axial ray from D units away gives distances D and D + 1,
    // which differ only in the low bits of the mantissa.
    static function void build_near(int slot);
      logic [47:0] quad_a [4];
      logic [47:0] quad_b [4];
      int          axis;
      int          half;
      int          base_a;
      int          base_b;
      axis   = rand_range(0, 2);
      half   = rand_range(40, 400);
      base_a = rand_range(-12000, 4000);
      base_b = rand_range(-12000, 12000);
      for (int block = 0; block < 4; block++) begin
        int depth;
        depth = rand_range(-6000, 6000);
        near_point[slot][block][axis]           = depth;
        near_point[slot][block][(axis + 1) % 3] = base_a + block * (2 * half + 50);
        near_point[slot][block][(axis + 2) % 3] = base_b;
        make_quad(quad_a, axis, depth, near_point[slot][block][(axis + 1) % 3], base_b, half, 0, 1'b0);
        make_quad(quad_b, axis, depth + (chance(50) ? 1 : -1), near_point[slot][block][(axis + 1) % 3], base_b, half,
                  0, 1'b0);
        stimulus::queue_fill(4 * slot + block, pack_block(quad_a, quad_b, 30'(rand32())));
      end
      leaf_kind[slot]   = LEAF_NEAR;
      leaf_axis[slot]   = axis;
      leaf_spread[slot] = 0.001;
      leaf_reach[slot]  = 10.0;
      near_half[slot]   = half;
    endfunction

    // Triangles a few units across in random orientations, met from close by
    static function void build_tiny(int slot);
      logic [47:0] quad_a [4];
      logic [47:0] quad_b [4];
      for (int block = 0; block < 4; block++) begin
        int centre [3];
        for (int a = 0; a < 3; a++) centre[a] = rand_range(-8000, 8000);
        for (int k = 0; k < 4; k++) begin
          quad_a[k] = pack_vertex(centre[0] + rand_range(-3, 3), centre[1] + rand_range(-3, 3),
                                  centre[2] + rand_range(-3, 3));
          quad_b[k] = pack_vertex(centre[0] + rand_range(-3, 3), centre[1] + rand_range(-3, 3),
                                  centre[2] + rand_range(-3, 3));
        end
        stimulus::queue_fill(4 * slot + block, pack_block(quad_a, quad_b, 30'(rand32())));
      end
      leaf_kind[slot]   = LEAF_TINY;
      leaf_axis[slot]   = -1;
      leaf_spread[slot] = 0.999;
      leaf_reach[slot]  = 0.02;
    endfunction

    static function logic [15:0] new_ray_id();
      next_ray_id++;
      return 16'(next_ray_id);
    endfunction

    static function void queue_job(logic [287:0] job, int gap = 0);
      job_item_t item;
      item.data = job;
      item.gap  = gap;
      job_queue.push_back(item);
    endfunction

    static function logic [31:0] random_tmax();
      if (chance(85)) return FP32_POS_INF;
      return fp32_of(rand_between(0.0, 4.0e4));
    endfunction

    // Ray aimed at a point of one triangle of the leaf as it was generated
    static function logic [287:0] aimed_job(int slot, bit any_hit);
      logic [511:0] block;
      logic [47:0]  corner [3];
      vec_t         point;
      vec_t         direction;
      real          w1;
      real          w2;
      real          reach;
      int           triangle;
      int           axis;
      logic [31:0]  tmin;
      logic [31:0]  tmax;
      block    = intended[4 * slot + rand_range(0, 3)];
      triangle = rand_range(0, 3);
      for (int c = 0; c < 3; c++) corner[c] = block_vertex(block, triangle_vertex(triangle, c));
      if (chance(90)) begin
        w1 = rand_between(0.02, 0.9);
        w2 = rand_between(0.02, 0.98 - w1);
      end else begin
        w1 = rand_between(-0.5, 1.5);
        w2 = rand_between(-0.5, 1.5);
      end
      for (int a = 0; a < 3; a++)
        point[a] = (1.0 - w1 - w2) * vertex_coord(corner[0], a) + w1 * vertex_coord(corner[1], a)
                 + w2 * vertex_coord(corner[2], a);
      axis      = (leaf_axis[slot] >= 0) ? leaf_axis[slot] : rand_range(0, 2);
      direction = direction_on(axis, chance(50), rand_range(-8, 8), leaf_spread[slot]);
      tmin      = chance(90) ? 32'd0 : (chance(50) ? 32'hFF80_0000 : fp32_of(rand_between(-10.0, 100.0)));
      tmax      = stimulus::random_tmax();
      if (chance(2)) tmin = 32'h7FC0_0000;
      if (chance(2)) tmax = 32'hFFC0_0000;
      reach     = (leaf_kind[slot] == LEAF_TINY) ? rand_between(0.02, 8.0)
                                                 : rand_between(leaf_reach[slot], leaf_reach[slot] + 20000.0);
      return job_towards(stimulus::new_ray_id(), point, direction, reach, rand_range(-6, 6), tmin, tmax, slot, any_hit);
    endfunction

    // Ray through the overlap of a folded stack, before every quad
    static function logic [287:0] stack_job(int slot, bit any_hit);
      vec_t point;
      vec_t direction;
      bit   negative;
      int   axis;
      int   half;
      axis     = leaf_axis[slot];
      half     = leaf_target[slot][2];
      negative = chance(50);
      point[(axis + 1) % 3] = leaf_target[slot][0] + half * rand_between(0.4, 0.6);
      point[(axis + 2) % 3] = leaf_target[slot][1] + half * rand_between(-0.15, -0.05);
      point[axis]           = negative ? leaf_depth_high[slot] + 200.0 : leaf_depth_low[slot] - 200.0;
      direction = direction_on(axis, negative, rand_range(-8, 8), 0.01);
      return job_towards(stimulus::new_ray_id(), point, direction, rand_between(10.0, 20000.0), rand_range(-6, 6), 32'd0,
                         FP32_POS_INF, slot, any_hit);
    endfunction

    // Exact ray through a corner or edge of a strand: shared corners and
    // edges between blocks and within quads
    static function logic [287:0] strand_job(int slot, bit any_hit);
      int target [3];
      int normal;
      int along;
      int across;
      int position;
      int axis;
      normal   = leaf_axis[slot];
      along    = strand_along[slot];
      across   = strand_across[slot];
      position = rand_range(0, 8);
      if (position % 2 == 0) target[along] = strand_position[slot][position / 2];
      else target[along] = (strand_position[slot][position / 2] + strand_position[slot][position / 2 + 1]) / 2;
      axis = normal;
      case (rand_range(0, 4))
        0: begin
          target[across] = strand_edge[slot][0];
          target[normal] = strand_depth[slot];
        end
        1: begin
          target[across] = strand_edge[slot][1];
          target[normal] = strand_depth[slot];
        end
        2: begin
          target[across] = (strand_edge[slot][0] + strand_edge[slot][1]) / 2;
          target[normal] = strand_depth[slot];
        end
        default: begin
          target[across] = (strand_edge[slot][0] + strand_edge[slot][1]) / 2;
          target[normal] = strand_depth[slot] + (chance(50) ? -1 : 1) * strand_width[slot] * rand_range(0, 1);
          axis           = across;
        end
      endcase
      return exact_job(stimulus::new_ray_id(), target, axis, chance(50), chance(50) ? 0 : rand_range(-7, 7),
                       chance(50) ? 0 : rand_range(-7, 7), rand_range(-3, 3), 8 * rand_range(1, 1000),
                       rand_range(-5, 5), chance(80) ? 32'd0 : 32'hFF80_0000, FP32_POS_INF, slot, any_hit);
    endfunction

    // Axial ray at one block of a near leaf, from 256 to 4095 units before
    // quad A, or as far past it with tmin at minus infinity
    static function logic [287:0] near_job(int slot, bit any_hit);
      int target [3];
      int axis;
      int block;
      int half;
      int distance;
      bit behind;
      axis     = leaf_axis[slot];
      block    = rand_range(0, 3);
      half     = near_half[slot];
      target   = near_point[slot][block];
      target[(axis + 1) % 3] += rand_range(-half + 4, half - 4);
      target[(axis + 2) % 3] += rand_range(-half + 4, half - 4);
      distance = rand_range(256, 4095);
      behind   = chance(60);
      return exact_job(stimulus::new_ray_id(), target, axis, chance(50), chance(70) ? 0 : rand_range(-1, 1),
                       chance(70) ? 0 : rand_range(-1, 1), rand_range(-3, 3), behind ? -distance : distance,
                       rand_range(-4, 4), behind ? 32'hFF80_0000 : 32'd0, FP32_POS_INF, slot, any_hit);
    endfunction

    static function int count_hits(logic [287:0] job);
      ray_consts_t ray;
      int          slot;
      int          hits;
      ray  = convert_job(job);
      slot = int'(job[280:275]);
      hits = 0;
      for (int block = 0; block < 4; block++)
        for (int triangle = 0; triangle < 4; triangle++)
          hits += scoreboard::triangle_result(intended[4 * slot + block], triangle, ray).found;
      return hits;
    endfunction

    static function logic [287:0] any_job(int slot, bit any_hit);
      case (leaf_kind[slot])
        LEAF_STACK:  return chance(40) ? stimulus::stack_job(slot, any_hit) : stimulus::aimed_job(slot, any_hit);
        LEAF_STRAND: return chance(70) ? stimulus::strand_job(slot, any_hit) : stimulus::aimed_job(slot, any_hit);
        LEAF_NEAR:   return stimulus::near_job(slot, any_hit);
        default:     return stimulus::aimed_job(slot, any_hit);
      endcase
    endfunction

    // Any-hit job with 0, 1 or 16 hits on the generated leaf, as near as the
    // tries allow
    static function logic [287:0] job_with_hits(int slot, int want);
      logic [287:0] job;
      for (int attempt = 0; attempt < 80; attempt++) begin
        if (want == 16 && leaf_kind[slot] == LEAF_STACK) job = stimulus::stack_job(slot, 1'b1);
        else job = stimulus::aimed_job(slot, 1'b1);
        if (want == 0 && chance(50)) job[271:240] = fp32_of(rand_between(-5.0, 0.0));
        if (stimulus::count_hits(job) == want) return job;
      end
      return job;
    endfunction

    // Block whose triangle number triangle is (corner[0], corner[1],
    // corner[2]). The other three triangles repeat a vertex, so they have
    // det = 0 and miss.
    static function logic [511:0] corner_block(logic [47:0] corner [3], int triangle, logic [29:0] segment);
      logic [47:0] quad [2][4];
      for (int q = 0; q < 2; q++)
        for (int k = 0; k < 4; k++) quad[q][k] = corner[0];
      quad[triangle / 2][1 + triangle % 2] = corner[1];
      quad[triangle / 2][2 + triangle % 2] = corner[2];
      return pack_block(quad[0], quad[1], segment);
    endfunction

    // Searched case at one triangle number of all four blocks, its vertices
    // rotated by the block number plus rotation, and an any-hit job along
    // the case's ray in random axes. Over three rotations every vertex takes
    // every place at every tile index.
    static function logic [287:0] searched_leaf(int slot, int which, int triangle, int rotation);
      int          vertex [3][3];
      int          origin [3];
      int          shear [2];
      int          axis [3];
      int          position [3];
      int          kz;
      int          step;
      int          scale;
      logic [47:0] corner [3];
      logic [47:0] turned [3];
      vec_t        start;
      vec_t        direction;
      searched_case(which, vertex, origin, shear);
      kz   = rand_range(0, 2);
      axis = '{(kz + 1) % 3, (kz + 2) % 3, kz};
      for (int i = 0; i < 3; i++) begin
        for (int a = 0; a < 3; a++) position[axis[a]] = vertex[i][a];
        corner[i] = pack_vertex(position[0], position[1], position[2]);
      end
      for (int block = 0; block < 4; block++) begin
        for (int i = 0; i < 3; i++) turned[i] = corner[(i + block + rotation) % 3];
        stimulus::queue_fill(4 * slot + block, stimulus::corner_block(turned, triangle, 30'(rand32())));
      end
      step  = rand_range(-3, 3);
      scale = rand_range(-4, 4);
      for (int a = 0; a < 3; a++) start[axis[a]] = origin[a] / 8.0 * (2.0 ** scale);
      direction[axis[0]] = shear[0] / 1048576.0 * (2.0 ** step);
      direction[axis[1]] = shear[1] / 1048576.0 * (2.0 ** step);
      direction[axis[2]] = 2.0 ** step;
      return make_job(stimulus::new_ray_id(), start, direction, 32'hFF80_0000, FP32_POS_INF, scale, slot, 1'b1);
    endfunction

    // Forget what waits behind the job and fill being offered
    static function void drop_waiting();
      while (job_queue.size() > (job_presenting ? 1 : 0)) void'(job_queue.pop_back());
      while (fill_queue.size() > (fill_presenting ? 1 : 0)) void'(fill_queue.pop_back());
    endfunction

  endclass

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ports_empty(int limit = 200000);
    int waited;
    waited = 0;
    while (job_queue.size() > 0 || fill_queue.size() > 0 || job_presenting || fill_presenting) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        report_error("jobs or fills were never taken");
        job_queue.delete();
        fill_queue.delete();
        return;
      end
    end
  endtask

  // Every port empty and every result taken, with res_ready high
  task automatic wait_idle(int settle = 40);
    int waited;
    wait_ports_empty();
    res_mode = RES_ALWAYS;
    waited   = 0;
    while (expected.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        report_error($sformatf("%0d results never arrived", expected.size()));
        expected.delete();
      end
    end
    wait_cycles(settle);
  endtask

  task automatic check_counters_exact();
    logic [31:0] value;
    apb_read(REG_JOB_COUNT, value);
    if (value !== 32'(jobs_accepted)) report_error($sformatf("JOB_COUNT %0d, expected %0d", value, jobs_accepted));
    apb_read(REG_RESULT_COUNT, value);
    if (value !== 32'(results_taken))
      report_error($sformatf("RESULT_COUNT %0d, expected %0d", value, results_taken));
    apb_read(REG_FILL_COUNT, value);
    if (value !== 32'(fills_accepted))
      report_error($sformatf("FILL_COUNT %0d, expected %0d", value, fills_accepted));
  endtask

  task automatic check_one_counter(int which);
    logic [31:0] value;
    int          count;
    case (which)
      0: begin
        apb_read(REG_JOB_COUNT, value);
        count = jobs_accepted;
      end
      1: begin
        apb_read(REG_RESULT_COUNT, value);
        count = results_taken;
      end
      default: begin
        apb_read(REG_FILL_COUNT, value);
        count = fills_accepted;
      end
    endcase
    if (value !== 32'(count)) report_error($sformatf("counter %0d read %0d, expected %0d", which, value, count));
  endtask

  task automatic check_idle_status();
    check_status(STATUS_IDLE | (ctrl_value[0] ? STATUS_STALLED : 0));
  endtask

  // Random leaves of every kind in the given slots
  task automatic fill_leaves(int first, int count);
    for (int slot = first; slot < first + count; slot++) begin
      case (slot % 4)
        0:       stimulus::build_scatter(slot);
        1:       stimulus::build_stack(slot, 1'b1, chance(30), 200);
        2:       stimulus::build_stack(slot, 1'b0, chance(30), 50);
        default: stimulus::build_strand(slot);
      endcase
    end
  endtask

  task automatic random_jobs(int count, int first, int slots, int anyhit_percent, int gap_max);
    for (int n = 0; n < count; n++)
      stimulus::queue_job(stimulus::any_job(first + rand_range(0, slots - 1), chance(anyhit_percent)),
                chance(70) ? 0 : rand_range(0, gap_max));
  endtask

  // The minimum lengths count from the first edge of each clock, because
  // a domain's clock must run during its reset
  task automatic power_up_compute();
    @(posedge clk);
    #(compute_reset_ns() + rand_between(0.0, 5.0));
    compute_reset_end();
  endtask

  task automatic power_up_apb();
    @(posedge pclk);
    #(apb_reset_ns() + rand_between(0.0, 5.0));
    apb_reset_end();
  endtask

  task automatic power_up_both();
    compute_reset_begin();
    apb_reset_begin();
    fork
      power_up_compute();
      power_up_apb();
    join
    wait_cycles(10);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Full-rate nearest-hit jobs with res_ready high and no fills
  task automatic test_workload();
    int          jobs;
    int          start;
    fill_leaves(0, 16);
    wait_idle();
    res_mode = RES_ALWAYS;
    jobs     = 1200;
    timing_window = 1'b1;
    check_latency = 1'b1;
    for (int n = 0; n < jobs; n++) stimulus::queue_job(stimulus::any_job(rand_range(0, 15), 1'b0));
    wait_idle();
    timing_window = 1'b0;
    check_latency = 1'b0;
    start = 100;
    if (timed_accepts.size() >= start + 1001) begin
      $display("FIGURE cycles_per_kleaf %0d", timed_accepts[start + 1000] - timed_accepts[start]);
    end else begin
      report_error($sformatf("only %0d jobs timed", timed_accepts.size()));
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    check_counters_exact();
    check_idle_status();
  endtask

  // Any-hit jobs with 0, 1 and 16 hits under long stretches of res_ready low,
  // then searched corners of the tile arithmetic at every tile index
  task automatic test_anyhit();
    logic [287:0] searched [$];
    int           want;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < 4) stimulus::build_stack(slot, 1'b1, slot == 1, 100);
      else if (slot < 6) stimulus::build_scatter(slot);
      else stimulus::build_strand(slot);
    end
    wait_idle();
    res_mode         = RES_STRETCH;
    res_low_max      = 200;
    res_high_max     = 60;
    res_stretch_left = 0;
    for (int n = 0; n < 160; n++) begin
      int slot;
      case (n % 4)
        0: want = 0;
        1: want = 1;
        2: want = 16;
        default: want = -1;
      endcase
      slot = (want == 16) ? rand_range(0, 3) : rand_range(0, 7);
      if (want >= 0) stimulus::queue_job(stimulus::job_with_hits(slot, want), chance(50) ? 0 : rand_range(0, 30));
      else stimulus::queue_job(stimulus::any_job(slot, chance(30)), chance(50) ? 0 : rand_range(0, 30));
    end
    wait_ports_empty();
    res_mode = RES_RANDOM;
    res_percent = 50;
    random_jobs(120, 0, 8, 50, 4);
    wait_idle();

    // Searched corners at every tile index, four hits a job
    for (int which = 0; which < SEARCHED_CASES; which++)
      for (int triangle = 0; triangle < 4; triangle++)
        for (int rotation = 0; rotation < 3; rotation++)
          searched.push_back(stimulus::searched_leaf(8 + searched.size(), which, triangle, rotation));
    wait_idle();
    res_mode = RES_RANDOM;
    foreach (searched[k]) begin
      if (stimulus::count_hits(searched[k]) != 4)
        report_error($sformatf("searched leaf %0d has %0d hits, not 4", k, stimulus::count_hits(searched[k])));
      stimulus::queue_job(searched[k], chance(50) ? 0 : rand_range(0, 30));
    end
    wait_idle();
    check_counters_exact();
  endtask

  // Fills at full rate to the slots that full-rate jobs read. Each block
  // swaps between two versions, which differ in both halves. A gap of two
  // cycles moves the fills to the other phase of the job slot.
  task automatic test_fills();
    logic [511:0] version [32][2];
    for (int slot = 0; slot < 8; slot++) stimulus::build_stack(slot, slot % 2 == 0, 1'b0, 100);
    wait_ports_empty();
    for (int slot = 0; slot < 8; slot++) begin
      for (int block = 0; block < 4; block++) version[4 * slot + block][0] = intended[4 * slot + block];
      stimulus::build_stack(slot, slot % 2 == 0, 1'b0, 100, 1);
      for (int block = 0; block < 4; block++) version[4 * slot + block][1] = intended[4 * slot + block];
    end
    wait_idle();
    for (int round = 0; round < 6; round++) begin
      res_mode    = (round < 3) ? RES_ALWAYS : RES_RANDOM;
      res_percent = 70;
      for (int n = 0; n < 500; n++) begin
        int address;
        address = rand_range(0, 31);
        stimulus::queue_fill(address, version[address][rand_range(0, 1)], chance(8) ? 2 : 0);
        stimulus::queue_job(stimulus::any_job(rand_range(0, 7), chance(round == 5 ? 20 : 3)), chance(5) ? 1 : 0);
      end
      wait_idle();
    end
    $display("fills at a job's edge to its slot %0d, fills just before a job %0d", fill_same_edge,
             fill_edge_before);
    if (fill_same_edge == 0) report_error("no fill met a job to its slot at the same edge");
    if (fill_edge_before == 0) report_error("no fill came in the cycle before a job");
    check_counters_exact();
  endtask

  // Jobs arriving on both phases after idle gaps, with result backpressure
  task automatic test_phases();
    fill_leaves(0, 12);
    wait_idle();
    for (int round = 0; round < 8; round++) begin
      res_mode         = (round % 2 == 0) ? RES_RANDOM : RES_STRETCH;
      res_percent      = 20 + 10 * round;
      res_low_max      = 80;
      res_high_max     = 40;
      for (int n = 0; n < 150; n++) begin
        stimulus::queue_job(stimulus::any_job(rand_range(0, 11), chance(5)), chance(40) ? rand_range(1, 40) : 0);
      end
      wait_ports_empty();
      if (round == 3) wait_idle();
    end
    wait_idle();
    $display("jobs offered on even edges %0d, on odd edges %0d", job_phase_seen[0], job_phase_seen[1]);
    if (job_phase_seen[0] == 0 || job_phase_seen[1] == 0) report_error("jobs did not arrive on both phases");
    check_counters_exact();
    check_idle_status();
  endtask

  // Shared corners and edges between blocks and within quads, and copies
  // that tie, nearest-hit and any-hit
  task automatic test_shared();
    for (int slot = 0; slot < 12; slot++) begin
      if (slot < 8) stimulus::build_strand(slot);
      else stimulus::build_stack(slot, slot % 2 == 0, 1'b1, 20);
    end
    wait_idle();
    res_mode    = RES_RANDOM;
    res_percent = 80;
    for (int n = 0; n < 800; n++) begin
      int slot;
      slot = rand_range(0, 11);
      stimulus::queue_job((slot < 8) ? stimulus::strand_job(slot, chance(40)) : stimulus::any_job(slot, chance(40)), 0);
    end
    wait_idle();

    // Distances one unit apart, behind the origin and ahead, and tiny
    // triangles met from close by
    stimulus::build_near(12);
    stimulus::build_near(13);
    stimulus::build_tiny(14);
    stimulus::build_tiny(15);
    wait_idle();
    for (int n = 0; n < 320; n++) begin
      int slot;
      slot = rand_range(12, 15);
      stimulus::queue_job(stimulus::any_job(slot, chance(50)), chance(80) ? 0 : rand_range(1, 6));
    end
    wait_idle();
    $display("jobs with equal distances %0d", tie_jobs);
    if (tie_jobs == 0) report_error("no job had equal distances");
    check_counters_exact();
  endtask

  // Registers, errors, counters and the stall
  task automatic test_apb();
    logic [31:0] value;
    logic        error;
    bit          done;
    int          fills_before;
    fill_leaves(0, 8);
    wait_idle();

    // Identity, CTRL strobes and unlisted bits
    for (int n = 0; n < 3; n++) apb_read(REG_ID, value);
    apb_write(REG_CTRL, 32'h1, 4'h1);
    apb_read(REG_CTRL, value);
    apb_write(REG_CTRL, 32'h0, 4'hE);
    apb_read(REG_CTRL, value);
    apb_write(REG_CTRL, 32'hFFFF_FFFE, 4'hF);
    apb_read(REG_CTRL, value);
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1);
    apb_read(REG_CTRL, value);
    apb_write(REG_CTRL, 32'h0, 4'hF);
    apb_read(REG_CTRL, value);
    wait_cycles(20);
    check_idle_status();

    // Unmapped addresses and writes to read-only registers
    for (int k = 0; k < 12; k++) begin
      logic [11:0] address;
      case (k)
        0:       address = 12'h00C;
        1:       address = 12'h01C;
        2:       address = 12'h020;
        3:       address = 12'h100;
        4:       address = 12'hFFC;
        default: begin
          address = 12'(rand32());
          while (mapped(address)) address = 12'(rand32());
        end
      endcase
      apb_access(1'b0, address, rand32(), 4'hF, value, error, done);
      apb_access(1'b1, address, rand32(), 4'hF, value, error, done);
    end
    apb_write(REG_ID, rand32());
    apb_write(REG_STATUS, rand32());
    apb_write(REG_JOB_COUNT, rand32());
    apb_write(REG_RESULT_COUNT, rand32());
    apb_write(REG_FILL_COUNT, rand32());
    apb_read(REG_ID, value);
    check_counters_exact();

    // Counters read while traffic runs
    res_mode    = RES_RANDOM;
    res_percent = 60;
    random_jobs(600, 0, 8, 10, 3);
    for (int n = 0; n < 200; n++) stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)], rand_range(0, 6));
    for (int n = 0; n < 40; n++) begin
      case (n % 4)
        0: apb_read(REG_JOB_COUNT, value);
        1: apb_read(REG_RESULT_COUNT, value);
        2: apb_read(REG_FILL_COUNT, value);
        default: apb_read(REG_STATUS, value);
      endcase
    end
    wait_idle();
    check_counters_exact();

    // STALL set mid-traffic: new jobs stop, jobs in flight finish, fills go on
    res_mode = RES_ALWAYS;
    random_jobs(400, 0, 8, 5, 0);
    for (int n = 0; n < 300; n++) stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)], 0);
    wait_cycles(150);
    set_stall(1'b1);
    fills_before = fills_accepted;
    wait_cycles(400);
    if (fills_accepted - fills_before < 100) report_error("fills stopped while stalled");
    if (expected.size() != 0) report_error("jobs in flight did not finish while stalled");
    check_status(STATUS_STALLED | STATUS_IDLE);
    apb_read(REG_CTRL, value);
    set_stall(1'b0);
    wait_idle();
    check_idle_status();
    check_counters_exact();

    // Counters during a long compute reset, which keeps CTRL and the stall
    set_stall(1'b1);
    wait_cycles(10);
    @(negedge clk);
    #(0.3 * period_ns);
    compute_reset_begin();
    #(300.0);
    check_status(STATUS_RESET);
    apb_read(REG_JOB_COUNT, value);
    apb_read(REG_FILL_COUNT, value);
    apb_read(REG_CTRL, value);
    apb_write(REG_CTRL, 32'h1, 4'h1);
    compute_reset_end();
    stimulus::queue_job(stimulus::any_job(rand_range(0, 7), 1'b0));
    wait_cycles(60);
    if (jobs_accepted != 0) report_error("job accepted after a compute reset with STALL set");
    check_status(STATUS_STALLED | STATUS_IDLE);
    set_stall(1'b0);
    wait_idle();
    check_counters_exact();
    check_idle_status();
  endtask

  // One compute reset in mid-traffic at its minimum length, with a job, a
  // fill and an APB access in the first cycle after it
  task automatic compute_reset_in_traffic(int round);
    logic [31:0] value;
    random_jobs(rand_range(10, 60), 0, 8, 15, 3);
    for (int n = 0; n < 40; n++) stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)], rand_range(0, 3));
    res_mode    = RES_RANDOM;
    res_percent = 70;
    wait_cycles(rand_range(5, 80));
    if (round % 3 == 2) begin
      @(posedge pclk);
      fork
        apb_read(REG_JOB_COUNT, value);
        begin
          #(rand_between(0.0, 20.0));
          pulse_compute_reset(compute_reset_ns());
        end
      join
    end else begin
      #(rand_between(0.0, period_ns));
      pulse_compute_reset(compute_reset_ns());
    end
    stimulus::drop_waiting();
    fork
      begin
        @(posedge clk);
        stimulus::queue_job(stimulus::any_job(rand_range(0, 7), chance(30)));
        stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)]);
      end
      begin
        case (round % 4)
          0: apb_read(REG_ID, value);
          1: apb_read(REG_JOB_COUNT, value);
          2: apb_write(REG_CTRL, 32'h0);
          default: apb_read(REG_STATUS, value);
        endcase
      end
    join
    wait_idle();
    check_counters_exact();
  endtask

  task automatic apb_reset_in_traffic(int round);
    logic [31:0] value;
    random_jobs(rand_range(20, 80), 0, 8, 15, 3);
    for (int n = 0; n < 20; n++) stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)], rand_range(0, 3));
    res_mode    = RES_RANDOM;
    res_percent = 70;
    if (round % 2 == 1) begin
      set_stall(1'b1);
    end
    wait_cycles(rand_range(5, 80));
    if (round % 3 == 0) begin
      @(posedge pclk);
      fork
        apb_read(REG_RESULT_COUNT, value);
        begin
          #(rand_between(0.0, 25.0));
          pulse_apb_reset(apb_reset_ns());
        end
      join
    end else begin
      #(rand_between(0.0, PCLK_PERIOD_NS));
      pulse_apb_reset(apb_reset_ns());
    end
    case (round % 4)
      0: apb_read(REG_FILL_COUNT, value);
      1: apb_read(REG_ID, value);
      2: apb_write(REG_CTRL, 32'h0);
      default: begin
        apb_read(REG_STATUS, value);
        if (value[2] !== 1'b0) report_error("STATUS shows a compute reset after an APB reset");
      end
    endcase
    apb_read(REG_CTRL, value);
    wait_idle();
    check_counters_exact();
    check_idle_status();
  endtask

  task automatic both_resets_in_traffic(int round);
    logic [31:0] value;
    random_jobs(rand_range(20, 80), 0, 8, 15, 3);
    for (int n = 0; n < 20; n++) stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)], rand_range(0, 3));
    res_mode    = RES_RANDOM;
    res_percent = 70;
    if (round % 2 == 1) begin
      set_stall(1'b1);
    end
    wait_cycles(rand_range(5, 80));
    #(rand_between(0.0, PCLK_PERIOD_NS));
    pulse_both_resets((round % 3 == 0) ? 0.0 : rand_between(0.0, 15.0));
    stimulus::drop_waiting();
    fork
      begin
        @(posedge clk);
        stimulus::queue_job(stimulus::any_job(rand_range(0, 7), chance(30)));
        stimulus::queue_fill(rand_range(0, 31), intended[rand_range(0, 31)]);
      end
      begin
        case (round % 3)
          0: apb_read(REG_ID, value);
          1: apb_read(REG_FILL_COUNT, value);
          default: apb_write(REG_CTRL, 32'h0);
        endcase
      end
    join
    wait_idle();
    check_counters_exact();
    check_idle_status();
  endtask

  // rst_n alone from a random start, then presetn alone, then in traffic
  task automatic test_reset_compute();
    presetn = 1'b1;
    compute_reset_begin();
    power_up_compute();
    res_mode = RES_ALWAYS;
    wait_cycles(20);
    fill_leaves(0, 8);
    wait_ports_empty();
    wait_cycles(10);
    pulse_apb_reset(apb_reset_ns());
    wait_cycles(10);
    set_stall(1'b0);
    wait_idle();
    check_counters_exact();
    for (int round = 0; round < 12; round++) compute_reset_in_traffic(round);

    // STALL holds across a compute reset
    set_stall(1'b1);
    wait_cycles(10);
    pulse_compute_reset(compute_reset_ns());
    stimulus::queue_job(stimulus::any_job(0, 1'b0));
    wait_cycles(80);
    if (jobs_accepted != 0) report_error("job accepted after a compute reset with STALL set");
    set_stall(1'b0);
    wait_idle();
    check_counters_exact();
  endtask

  // presetn alone from a random start, then rst_n alone, then in traffic
  task automatic test_reset_apb();
    logic [31:0] value;
    rst_n    = 1'b1;
    res_mode = RES_ALWAYS;
    apb_reset_begin();
    power_up_apb();
    apb_read(REG_ID, value);
    apb_write(REG_CTRL, 32'h0);
    apb_read(REG_CTRL, value);
    wait_cycles(10);
    #(rand_between(0.0, period_ns));
    pulse_compute_reset(compute_reset_ns());
    wait_cycles(10);
    fill_leaves(0, 8);
    wait_idle();
    check_counters_exact();
    check_idle_status();
    for (int round = 0; round < 12; round++) apb_reset_in_traffic(round);
  endtask

  // Both together from a random start, then in traffic
  task automatic test_reset_both();
    power_up_both();
    fill_leaves(0, 8);
    wait_idle();
    check_counters_exact();
    check_idle_status();
    for (int round = 0; round < 10; round++) both_resets_in_traffic(round);
  endtask

  // Resets at each clk cycle of a counter read and of a STALL write. The
  // access phase starts two pclk cycles after the edge that the loop waits
  // for, and a write completes one cycle later, so the steps start there.
  task automatic test_crossing();
    logic [31:0] value;
    power_up_both();
    fill_leaves(0, 4);
    wait_idle();
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 30; step++) begin
        res_mode = RES_RANDOM;
        random_jobs(rand_range(0, 6), 0, 4, 10, 2);
        stimulus::queue_fill(rand_range(0, 15), intended[rand_range(0, 15)]);
        @(posedge pclk);
        fork
          apb_read((step % 3 == 0) ? REG_JOB_COUNT : (step % 3 == 1) ? REG_RESULT_COUNT : REG_FILL_COUNT, value);
          begin
            #(2.0 * PCLK_PERIOD_NS + (step - 2 + 0.3) * period_ns);
            case (kind)
              0:       pulse_compute_reset(compute_reset_ns());
              1:       pulse_apb_reset(apb_reset_ns());
              default: pulse_both_resets();
            endcase
          end
        join
        wait_idle(10);
        check_one_counter(step % 3);
      end
    end

    // STALL written, then a reset at each cycle of its crossing
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 12; step++) begin
        @(posedge pclk);
        fork
          set_stall(1'b1);
          begin
            #(3.0 * PCLK_PERIOD_NS + (step - 2 + 0.3) * period_ns);
            if (kind == 0) pulse_compute_reset(compute_reset_ns());
            else pulse_apb_reset(apb_reset_ns());
          end
        join
        wait_cycles(12);
        apb_read(REG_CTRL, value);
        stimulus::queue_job(stimulus::any_job(rand_range(0, 3), 1'b0));
        wait_cycles(40);
        if (kind == 0 && ctrl_value[0] && job_queue.size() == 0)
          report_error("job accepted after a compute reset with STALL set");
        set_stall(1'b0);
        wait_idle(10);
        check_one_counter(step % 3);
      end
    end
  endtask

  // Everything at random
  task automatic test_mixed();
    logic [31:0] value;
    fill_leaves(0, 16);
    wait_idle();
    for (int round = 0; round < 14; round++) begin
      res_mode         = rand_range(0, 2);
      res_percent      = rand_range(20, 90);
      res_low_max      = rand_range(5, 200);
      res_high_max     = rand_range(5, 100);
      random_jobs(rand_range(20, 200), 0, 16, rand_range(0, 40), rand_range(0, 8));
      for (int n = rand_range(0, 80); n > 0; n--) begin
        int slot;
        slot = rand_range(0, 15);
        if (chance(10)) begin
          case (slot % 4)
            0:       stimulus::build_scatter(slot);
            1:       stimulus::build_stack(slot, 1'b1, chance(30), 200);
            2:       stimulus::build_stack(slot, 1'b0, chance(30), 50);
            default: stimulus::build_strand(slot);
          endcase
        end else begin
          stimulus::queue_fill(rand_range(0, 63), intended[rand_range(0, 63)], rand_range(0, 4));
        end
      end
      wait_cycles(rand_range(20, 300));
      case (rand_range(0, 9))
        0: begin
          #(rand_between(0.0, period_ns));
          pulse_compute_reset(compute_reset_ns());
        end
        1: pulse_apb_reset(apb_reset_ns());
        2: begin
          set_stall(1'b1);
          wait_cycles(rand_range(10, 200));
          set_stall(1'b0);
        end
        3, 4: begin
          apb_read(12'h010 + 12'(4 * rand_range(0, 2)), value);
          apb_read(REG_STATUS, value);
        end
        default: ;
      endcase
      wait_ports_empty();
      if (round % 6 == 5) begin
        wait_idle();
        check_counters_exact();
        check_idle_status();
      end
    end
    wait_idle();
    check_counters_exact();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Every variable of the bench has a declared start value, because a run
  // may start from random values. Arrays are cleared here.
  initial begin
    for (int k = 0; k < 256; k++) known[k] = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      job_history[k]    = 0;
      result_history[k] = 0;
      fill_history[k]   = 0;
      zero_history[k]   = 1'b1;
    end
    for (int slot = 0; slot < 64; slot++) begin
      leaf_axis[slot]   = -1;
      leaf_spread[slot] = 0.999;
      leaf_reach[slot]  = 10.0;
      leaf_kind[slot]   = LEAF_SCATTER;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_seed(seed);
    pclk_phase_ns = 0.137 + real'((seed * 7919) % 4700) / 1000.0;

    // Ports
    rst_n       = 1'b0;
    presetn     = 1'b0;
    job_valid   = 1'b0;
    job_data    = '0;
    fill_valid  = 1'b0;
    fill_addr   = '0;
    fill_data   = '0;
    res_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
    $display("curve_intersector_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed,
             period_ns, PCLK_PERIOD_NS, pclk_phase_ns + 1.0);

    case (test_name)
      "reset_compute": test_reset_compute();
      "reset_apb":     test_reset_apb();
      "reset_both":    test_reset_both();
      "crossing":      test_crossing();
      default: begin
        power_up_both();
        case (test_name)
          "workload": test_workload();
          "anyhit":   test_anyhit();
          "fills":    test_fills();
          "phases":   test_phases();
          "shared":   test_shared();
          "apb":      test_apb();
          "mixed":    test_mixed();
          default:    report_error($sformatf("unknown test %s", test_name));
        endcase
      end
    endcase

    $display("jobs %0d, results %0d (any-hit jobs %0d, records %0d), hits %0d, resets %0d, APB accesses %0d",
             jobs_total, results_total, anyhit_jobs, anyhit_records, hits_total, reset_count, apb_accesses);
    if (jobs_total == 0) report_error("no job was accepted");
    if (hits_total == 0) report_error("no job hit a triangle");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run did not finish in %0d ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
