// ============================================================================
// tile_digit.sv : multiplier digit register for a two-cycle product
// ============================================================================

// Holds the low digit during the first cycle of a product and the high
// digit during the second, so that no select lies in front of the
// multipliers. The high digit is signed when SIGNED is set.

module tile_digit #(
  parameter  int WIDTH       = 22,
  parameter  int LOW_WIDTH   = 11,
  parameter  bit SIGNED      = 1'b1,
  localparam int HIGH_WIDTH  = WIDTH - LOW_WIDTH,
  localparam int DIGIT_WIDTH = SIGNED ? ((LOW_WIDTH + 1 > HIGH_WIDTH) ? LOW_WIDTH + 1 : HIGH_WIDTH)
                                      : ((LOW_WIDTH > HIGH_WIDTH) ? LOW_WIDTH : HIGH_WIDTH) + 1
) (
  input  logic                     digit_clock,
  input  logic                     load_high,
  input  logic [LOW_WIDTH-1:0]     low_next,
  input  logic [WIDTH-1:LOW_WIDTH] high,
  output logic [DIGIT_WIDTH-1:0]   digit
);

  if (SIGNED) begin : g_signed
    always_ff @(posedge digit_clock) begin
      digit <= load_high ? DIGIT_WIDTH'($signed(high)) : DIGIT_WIDTH'(low_next);
    end
  end else begin : g_unsigned
    logic [DIGIT_WIDTH-2:0] magnitude;

    // The sign bit of an unsigned digit is zero, so it is not registered.
    always_ff @(posedge digit_clock) begin
      magnitude <= load_high ? (DIGIT_WIDTH-1)'(high) : (DIGIT_WIDTH-1)'(low_next);
    end

    assign digit = {1'b0, magnitude};
  end

endmodule
