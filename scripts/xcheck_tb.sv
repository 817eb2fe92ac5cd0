// ============================================================================
// xcheck_tb.sv : control outputs known after minimum-length resets
// ============================================================================

`timescale 1ps/1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int  CLK_HIGH_PS    = 455;
  localparam int  CLK_LOW_PS     = 454;
  localparam int  PCLK_HALF_PS   = 2500;
  localparam int  PCLK_PHASE_PS  = 1317;
  localparam int  RESET_CYCLES   = 24;
  localparam int  PRESET_CYCLES  = 4;
  localparam int  SYNC_EDGES     = 4;
  localparam int  RUN_CYCLES     = 400;
  localparam int  JOBS           = 6;
  localparam int  WAIT_LIMIT     = 100;

  logic         clk;
  logic         rst_n;
  logic         job_valid;
  wire          job_ready;
  logic [287:0] job_data;
  logic         fill_valid;
  wire          fill_ready;
  logic [7:0]   fill_addr;
  logic [511:0] fill_data;
  wire          res_valid;
  logic         res_ready;
  wire  [111:0] res_data;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [71:0]  scan_out;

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
    .scan_in     (72'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The APB clock starts at an odd phase, since the two are asynchronous.
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_PS) clk = 1'b1;
      #(CLK_HIGH_PS) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_PS);
    forever #(PCLK_HALF_PS) pclk = ~pclk;
  end

  int clk_edges;
  int pclk_edges;
  initial clk_edges = 0;
  initial pclk_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------
  // Both resets assert at time 0, so each domain's outputs must be known from
  // the edge after its synchronizer has passed the reset (Interface, Reset).
  int unknown_count;
  initial unknown_count = 0;

  task automatic report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("violation: %s is %b at %0t ps", name, value, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= SYNC_EDGES) begin
      report_unknown("job_ready", job_ready);
      report_unknown("fill_ready", fill_ready);
      report_unknown("res_valid", res_valid);
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= SYNC_EDGES) begin
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each reset is held for its minimum length and released between edges.
  initial begin
    rst_n = 1'b0;
    wait (clk_edges == RESET_CYCLES);
    #200;
    rst_n = 1'b1;
  end

  initial begin
    presetn = 1'b0;
    wait (pclk_edges == PRESET_CYCLES);
    #700;
    presetn = 1'b1;
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  int stalls;
  initial stalls = 0;

  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      $display("violation: APB read of 0x%03x never completes", address);
      stalls++;
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = 4'hf;
    apb_pprot   = '0;
    wait (presetn === 1'b1);
    apb_read(12'h000);
    apb_read(12'h008);
    wait (rst_n === 1'b1);
    repeat (10) @(posedge pclk);
    apb_read(12'h008);
    apb_read(12'h010);
    apb_read(12'h018);
  end

  // --------------------------------------------------------------------------
  // Fills, jobs and results
  // --------------------------------------------------------------------------
  // Leaf slot 0 is filled first, so the jobs read known vertex data.
  int results;
  initial results = 0;
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
    end
  end

  always @(posedge clk) begin
    #1;
    res_ready = 1'($urandom_range(3, 0) != 0);
  end

  task automatic transfer(input bit is_job);
    int waited = 0;
    logic ready;
    if (is_job) job_valid = 1'b1;
    else fill_valid = 1'b1;
    do begin
      @(posedge clk);
      ready = is_job ? job_ready : fill_ready;
      waited++;
    end while (ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      $display("violation: %s never accepted", is_job ? "job" : "fill");
      stalls++;
    end
    #1;
    job_valid  = 1'b0;
    fill_valid = 1'b0;
  endtask

  initial begin
    job_valid  = 1'b0;
    job_data   = '0;
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    wait (rst_n === 1'b1);
    repeat (4) @(posedge clk);
    #1;
    for (int block = 0; block < 4; block++) begin
      fill_addr = 8'(block);
      for (int word = 0; word < 16; word++) begin
        fill_data[word * 32 +: 32] = $urandom();
      end
      transfer(1'b0);
    end
    repeat (4) @(posedge clk);
    #1;
    for (int job = 0; job < JOBS; job++) begin
      for (int word = 0; word < 9; word++) begin
        job_data[word * 32 +: 32] = $urandom();
      end
      job_data[15:0]    = 16'(job);
      job_data[273:272] = 2'($urandom_range(2, 0));
      job_data[280:275] = 6'd0;
      job_data[287]     = 1'b0;
      transfer(1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------
  initial begin
    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xcheck: %0d clk and %0d pclk edges, %0d results of %0d jobs, %0d unknown samples",
             clk_edges, pclk_edges, results, JOBS, unknown_count);
    if (results != JOBS) begin
      $display("violation: %0d results returned for %0d nearest-hit jobs", results, JOBS);
    end
    if (unknown_count != 0 || stalls != 0 || results != JOBS) begin
      $error("xcheck FAILED");
    end
    else begin
      $display("xcheck passed");
    end
    $finish;
  end

endmodule
