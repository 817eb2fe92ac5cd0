// ============================================================================
// tile_product_sum.sv : sum of products over two cycles
// ============================================================================

// Sum of (+/-) multiplicand[i] * multiplier[i] and addend * 2^LOW_WIDTH,
// modulo 2^SUM_WIDTH. One multiplier per term serves both cycles of a
// triangle: the low digits in the first, the high digits and the registered
// partial sum in the second. The multiplicands must be held for both cycles.

module tile_product_sum #(
  parameter  int             TERMS        = 1,
  parameter  int             A_WIDTH      = 22,
  parameter  int             B_WIDTH      = 22,
  parameter  int             LOW_WIDTH    = 11,
  parameter  int             SUM_WIDTH    = 44,
  parameter  int             ADDEND_WIDTH = 1,
  parameter  bit             SIGNED       = 1'b1,
  parameter  bit [TERMS-1:0] SUBTRACT     = '0,
  localparam int             HIGH_DIGIT   = B_WIDTH - LOW_WIDTH,
  localparam int             DIGIT_WIDTH  = SIGNED ? ((LOW_WIDTH + 1 > HIGH_DIGIT) ? LOW_WIDTH + 1 : HIGH_DIGIT)
                                                   : ((LOW_WIDTH > HIGH_DIGIT) ? LOW_WIDTH : HIGH_DIGIT) + 1
) (
  input  logic                              low_clock,
  input  logic                              high_phase,
  input  logic [TERMS-1:0][A_WIDTH-1:0]     multiplicand,
  input  logic [TERMS-1:0][DIGIT_WIDTH-1:0] digit,
  input  logic [ADDEND_WIDTH-1:0]           addend,
  output logic [SUM_WIDTH-1:LOW_WIDTH]      sum_high,
  output logic [LOW_WIDTH-1:0]              sum_low
);

  localparam int HIGH_WIDTH    = SUM_WIDTH - LOW_WIDTH;
  localparam int OPERAND_WIDTH = SIGNED ? A_WIDTH : A_WIDTH + 1;
  localparam int LOW_EXACT     = OPERAND_WIDTH + LOW_WIDTH + $clog2(TERMS);
  localparam int LOW_REGISTER  = (LOW_EXACT < SUM_WIDTH) ? LOW_EXACT : SUM_WIDTH;
  localparam int MAC_WIDTH     = (LOW_REGISTER > HIGH_WIDTH) ? LOW_REGISTER : HIGH_WIDTH;

  logic        [TERMS-1:0][OPERAND_WIDTH-1:0] operand;
  logic signed [MAC_WIDTH-1:0]                carried;
  logic signed [MAC_WIDTH-1:0]                total;
  logic        [LOW_REGISTER-1:0]             partial;

  // ==========================================================================
  // Sum of this cycle
  // ==========================================================================

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    if (SIGNED) begin : g_signed
      assign operand[term] = multiplicand[term];
    end else begin : g_unsigned
      assign operand[term] = {1'b0, multiplicand[term]};
    end
  end

  if (SIGNED) begin : g_carry_signed
    assign carried = MAC_WIDTH'($signed(partial[LOW_REGISTER-1:LOW_WIDTH])) + MAC_WIDTH'($signed(addend));
  end else begin : g_carry_unsigned
    assign carried = MAC_WIDTH'(partial[LOW_REGISTER-1:LOW_WIDTH]) + MAC_WIDTH'($signed(addend));
  end

  always_comb begin
    total = high_phase ? carried : '0;
    for (int term = 0; term < TERMS; term++) begin
      if (SUBTRACT[term]) begin
        total = total - MAC_WIDTH'($signed(operand[term])) * MAC_WIDTH'($signed(digit[term]));
      end else begin
        total = total + MAC_WIDTH'($signed(operand[term])) * MAC_WIDTH'($signed(digit[term]));
      end
    end
  end

  // ==========================================================================
  // Partial sum of the first cycle
  // ==========================================================================

  always_ff @(posedge low_clock) begin
    partial <= total[LOW_REGISTER-1:0];
  end

  assign sum_high = total[HIGH_WIDTH-1:0];
  assign sum_low  = partial[LOW_WIDTH-1:0];

endmodule
