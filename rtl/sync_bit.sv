// ============================================================================
// sync_bit.sv : two-flop level synchronizer
// ============================================================================

module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  // No reset, so the output follows the source while the domain is in reset
  always_ff @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
