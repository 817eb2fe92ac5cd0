// ============================================================================
// reset_sync.sv : three-stage reset synchronizer
// ============================================================================

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic              early_reset_n,
  output logic [COPIES-1:0] reset_n
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the raw reset pass through the stages, so no flop of the
  // domain sees it asynchronously
  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
  end

  // Third stage, copied so that each group of loads has its own driver
  always_ff @(posedge clk) begin
    reset_n <= {COPIES{stage2_q}};
  end

  // Ready outputs fall one cycle ahead of the logic behind them
  assign early_reset_n = stage2_q;

endmodule
