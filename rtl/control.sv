// ============================================================================
// control.sv : stall, status and event counters in the clk domain
// ============================================================================

module control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        stall_request,
  output logic        stall,

  input  logic        job_accept,
  input  logic        result_taken,
  input  logic        fill_accept,
  input  logic        jobs_pending,
  input  logic        queue_empty,
  output logic        idle,
  output logic        compute_reset,

  input  logic        count_request,
  input  logic [1:0]  count_select,
  output logic        count_ack,
  output logic [31:0] count_value
);

  // ==========================================================================
  // Stall
  // ==========================================================================

  sync_bit u_stall_sync (
    .clk      (clk),
    .data_in  (stall_request),
    .data_out (stall)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  // Both read 1 and 0 while the domain is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle          <= 1'b0;
      compute_reset <= 1'b1;
    end else begin
      idle          <= ~jobs_pending & queue_empty;
      compute_reset <= 1'b0;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] job_count_q;
  logic [31:0] result_count_q;
  logic [31:0] fill_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count_q    <= 32'd0;
      result_count_q <= 32'd0;
      fill_count_q   <= 32'd0;
    end else begin
      job_count_q    <= job_count_q + 32'(job_accept);
      result_count_q <= result_count_q + 32'(result_taken);
      fill_count_q   <= fill_count_q + 32'(fill_accept);
    end
  end

  // ==========================================================================
  // Counter read handshake
  // ==========================================================================

  // Four-phase: the selected counter is sampled at the edge that raises the
  // acknowledge, and held until the next request
  logic        request;
  logic        sample;
  logic        hold_clk;
  logic [31:0] selected_count;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (count_request),
    .data_out (request)
  );

  assign sample = request & ~count_ack;

  always_comb begin
    unique case (count_select)
      2'd0:    selected_count = job_count_q;
      2'd1:    selected_count = result_count_q;
      default: selected_count = fill_count_q;
    endcase
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    count_value <= selected_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= request;
    end
  end

endmodule
