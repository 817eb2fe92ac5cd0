// ============================================================================
// control_wrap_tb.sv : unit test of the HIT_COUNT wrap and sample edge in control
// ============================================================================

`timescale 1ns/1ps

module control_wrap_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real        PERIOD_NS    = 0.909;
  localparam logic [1:0] SELECT_HITS  = 2'd3;
  localparam int         ACK_LIMIT    = 20;
  localparam int         WATCHDOG_NS  = 2000;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        result_taken = 1'b0;
  logic        hit_taken = 1'b0;
  logic        count_request = 1'b0;
  logic [1:0]  count_select = 2'd0;
  logic        stall;
  logic        idle;
  logic        compute_reset;
  logic        count_ack;
  logic [31:0] count_value;

  int          errors = 0;

  control dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .stall_request (1'b0),
    .stall         (stall),
    .job_accept    (1'b0),
    .result_taken  (result_taken),
    .hit_taken     (hit_taken),
    .fill_accept   (1'b0),
    .jobs_pending  (1'b0),
    .queue_empty   (1'b1),
    .idle          (idle),
    .compute_reset (compute_reset),
    .count_request (count_request),
    .count_select  (count_select),
    .count_ack     (count_ack),
    .count_value   (count_value)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Four-phase read of one counter. Inputs change at the falling edge. The
  // request passes two synchronizer stages, so the counter is sampled at the
  // third rising edge after it rises, where the acknowledge rises too. A
  // hit pulse can be placed at that edge.
  task automatic read_count(input logic [1:0] select, input bit hit_at_sample, output logic [31:0] value);
    int waited;
    @(negedge clk);
    count_select  = select;
    count_request = 1'b1;
    repeat (2) @(negedge clk);
    if (count_ack !== 1'b0) begin
      $display("ERROR: acknowledge before the sample edge");
      errors++;
    end
    result_taken = hit_at_sample;
    hit_taken    = hit_at_sample;
    @(negedge clk);
    result_taken = 1'b0;
    hit_taken    = 1'b0;
    if (count_ack !== 1'b1) begin
      $display("ERROR: no acknowledge at the sample edge for counter %0d", select);
      errors++;
    end
    value         = count_value;
    count_request = 1'b0;
    waited = 0;
    while (count_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic transfer(input bit hit);
    @(negedge clk);
    result_taken = 1'b1;
    hit_taken    = hit;
    @(negedge clk);
    result_taken = 1'b0;
    hit_taken    = 1'b0;
  endtask

  task automatic expect_hits(input logic [31:0] want, input string when, input bit hit_at_sample = 1'b0);
    logic [31:0] value;
    read_count(SELECT_HITS, hit_at_sample, value);
    if (value !== want) begin
      $display("ERROR: HIT_COUNT %h %s, expected %h", value, when, want);
      errors++;
    end
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_hits(32'h0000_0000, "after reset");

    // The first hit after reset, pending at the sample edge, is counted in
    // the value read: the value one above the count comes from reset too.
    expect_hits(32'h0000_0001, "sampled with the first hit after reset", 1'b1);
    expect_hits(32'h0000_0001, "after the first hit");

    // Counter one short of the wrap, and the value one above it that a read
    // takes while a hit pulse is pending. The deposit stands in for 2^32 - 1
    // hits.
    @(negedge clk);
    dut.hit_count_q      = 32'hFFFF_FFFF;
    dut.hit_count_next_q = 32'h0000_0000;
    expect_hits(32'hFFFF_FFFF, "after the deposit");

    // A miss leaves it
    transfer(1'b0);
    expect_hits(32'hFFFF_FFFF, "after a miss");

    // Wrap by a hit at the sample edge, then read at rest
    expect_hits(32'h0000_0000, "sampled with the hit at 0xFFFFFFFF", 1'b1);
    expect_hits(32'h0000_0000, "after the hit at 0xFFFFFFFF");

    // Counting goes on after the wrap
    transfer(1'b1);
    expect_hits(32'h0000_0001, "after the hit that follows the wrap");
    expect_hits(32'h0000_0002, "sampled with the next hit", 1'b1);
    expect_hits(32'h0000_0002, "after the next hit");

    if (errors != 0) begin
      $display("CONTROL WRAP FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("CONTROL WRAP PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("CONTROL WRAP FAIL (watchdog)");
    $fatal(1);
  end

endmodule
