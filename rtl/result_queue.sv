// ============================================================================
// result_queue.sv : result assembly, queue and output register
// ============================================================================

module result_queue
  import intersector_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         record_write,
  input  hit_record_t  record,
  input  logic [15:0]  ray_id,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [111:0] res_data,

  output logic [4:0]   occupancy,
  output logic         queue_free,
  output logic         queue_empty,
  output logic         result_taken
);

  // The output register holds the oldest result and the FIFO the rest
  localparam int FIFO_DEPTH = 15;

  // ==========================================================================
  // Result assembly
  // ==========================================================================

  logic [111:0] result;

  always_comb begin
    if (record.found) begin
      result = {record.v,
                record.u,
                record.segment, record.tile[1:0],
                distance_value(record.key, record.negative_zero),
                ray_id};
    end else begin
      result = {16'd0,
                16'd0,
                32'hFFFF_FFFF,
                32'h7F80_0000,
                ray_id};
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Totals of writes and of results taken, so the occupancy depends on
  // res_ready only through a register
  logic [4:0] written_q;
  logic [4:0] taken_q;
  logic       pop;

  assign pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 5'd0;
      taken_q   <= 5'd0;
    end else begin
      written_q <= written_q + 5'(record_write);
      taken_q   <= taken_q + 5'(pop);
    end
  end

  assign occupancy   = written_q - taken_q;
  assign queue_free  = occupancy < 5'd16;
  assign queue_empty = occupancy == 5'd0;

  // Credits and the any-hit store keep every write within the 16 entries
  // Checked only once a reset has acted, since the state before it is
  // random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!record_write || queue_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= pop;
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [3:0]   fifo_write_q;
  logic [3:0]   fifo_read_q;
  logic [FIFO_DEPTH-1:0][111:0] fifo_entry;
  logic         fifo_empty;
  logic         output_free;
  logic         bypass;
  logic         fifo_push;
  logic         fifo_pull;

  // Each write lands in the FIFO entry under the write pointer, and the
  // pointer moves on only when the result did not go straight to the output
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic         entry_clk;
    logic [111:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record_write && (fifo_write_q == 4'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= result;
    end

    assign fifo_entry[entry] = entry_q;
  end

  assign fifo_empty  = occupancy == 5'(res_valid);
  assign output_free = ~res_valid | res_ready;
  assign bypass      = output_free & fifo_empty;
  assign fifo_push   = record_write & ~bypass;
  assign fifo_pull   = output_free & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 4'd0;
      fifo_read_q  <= 4'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= (fifo_write_q == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_write_q + 4'd1;
      end
      if (fifo_pull) begin
        fifo_read_q <= (fifo_read_q == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_read_q + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // res_ready only picks between holding and the precomputed next result
  logic [111:0] fifo_head;
  logic [111:0] next_result;

  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (fifo_read_q == 4'(entry)) begin
        fifo_head = fifo_entry[entry];
      end
    end
  end

  assign next_result = fifo_empty ? result : fifo_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= record_write | ~fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (record_write || !fifo_empty)) begin
      res_data <= next_result;
    end
  end

endmodule
