// ============================================================================
// scan_shift_tb.sv : random pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  `include "expected.svh"

  logic              clk       = 1'b1;
  logic              pclk      = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic              reset_n   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode runs both clocks at 10 ns. They start high, so that no edge
  // shifts before the first bit is driven.
  always #5 clk  = ~clk;
  always #5 pclk = ~pclk;

  `include "instance.svh"

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // The chains start from X, so each output stays unknown until the first
  // bit shifted in reaches it, which measures the chain's length.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom_range(1, 0));
      end
      sent[cycle] = scan_in;
    end
    check();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int known = -1;
      int compared = 0;
      int wrong = 0;
      int flipped = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (known < 0 && !$isunknown(received[cycle][chain])) begin
          known = cycle;
        end
      end
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = sent[cycle - LENGTH[chain]][chain] ^ INVERTS[chain];
        compared++;
        if (received[cycle][chain] !== expected) begin
          wrong++;
        end
        if (received[cycle][chain] === ~expected) begin
          flipped++;
        end
      end
      $display("chain %2d: %5d flops expected, first known output after %5d shifts, %s, %0d of %0d bits wrong",
               chain, LENGTH[chain], known, INVERTS[chain] ? "inverting" : "non-inverting", wrong, compared);
      if (known != LENGTH[chain]) begin
        $display("violation: chain %0d shifts through %0d flops, not %0d", chain, known, LENGTH[chain]);
        failures++;
      end
      else if (flipped == compared) begin
        $display("violation: chain %0d has the opposite inversion", chain);
        failures++;
      end
      else if (wrong != 0) begin
        $display("violation: chain %0d returns %0d wrong bits", chain, wrong);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan shift FAILED: %0d of %0d chains", failures, CHAINS);
    end
    else begin
      $display("scan shift passed: %0d chains, %0d shifts each", CHAINS, CYCLES);
    end
  endtask

endmodule
