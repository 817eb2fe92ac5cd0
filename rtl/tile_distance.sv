// ============================================================================
// tile_distance.sv : distance in FP32, range test and hit outputs
// ============================================================================

module tile_distance (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [18:16]      stage_clock,
  input  logic              digit_clock,
  input  logic              load_high,
  input  logic              high_phase,
  input  logic              valid_s17,
  input  logic [25:0]       quotient,
  input  logic [11:0]       mantissa_low_next,
  input  logic [22:12]      mantissa_high,
  input  logic signed [9:0] exponent_base,
  input  logic              sign,
  input  logic              depth_zero,
  input  logic              candidate,
  input  logic [31:0]       key_min,
  input  logic [31:0]       key_max,
  input  logic [15:0]       bary_u,
  input  logic [15:0]       bary_v,
  output logic              hit_found,
  output logic [31:0]       hit_t,
  output logic [15:0]       hit_u,
  output logic [15:0]       hit_v
);

  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;
  localparam logic [30:0] LARGEST_FINITE    = 31'h7F7F_FFFF;

  logic        [12:0]  mantissa_digit;
  logic        [49:12] product_high;
  logic        [11:0]  product_low;
  logic        [49:12] product_s17;
  logic        [15:0]  bary_u_s17;
  logic        [49:0]  product;
  logic        [22:0]  fraction;
  logic                round_bit;
  logic                sticky;
  logic                round_up;
  logic signed [9:0]   exponent_shift;
  logic                carry;
  logic        [22:0]  mantissa;
  logic signed [9:0]   exponent;
  logic        [31:0]  distance;
  logic        [31:0]  key;
  logic                found;

  // ==========================================================================
  // S16 and S17 P = s sz_m, low then high digit of the mantissa
  // ==========================================================================

  tile_digit #(.WIDTH(24), .LOW_WIDTH(12), .SIGNED(1'b0)) u_mantissa_digit (
    .digit_clock (digit_clock),
    .load_high   (load_high),
    .low_next    (mantissa_low_next),
    .high        ({1'b1, mantissa_high}),
    .digit       (mantissa_digit)
  );

  tile_product_sum #(
    .A_WIDTH   (26),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SUM_WIDTH (50),
    .SIGNED    (1'b0)
  ) u_scale (
    .low_clock    (stage_clock[16]),
    .high_phase   (high_phase),
    .multiplicand (quotient),
    .digit        (mantissa_digit),
    .addend       (1'b0),
    .sum_high     (product_high),
    .sum_low      (product_low)
  );

  always_ff @(posedge stage_clock[17]) begin
    product_s17 <= product_high;
    bary_u_s17  <= bary_u;
  end

  // ==========================================================================
  // S18 round to 24 bits, exponent, saturation
  // ==========================================================================

  // P has 48 fraction bits and lies in [0.5, 4), so its leading one is bit
  // 47, 48 or 49. The fraction is the 23 bits below it.
  assign product = {product_s17, product_low};

  always_comb begin
    if (product[49]) begin
      fraction       = product[48:26];
      round_bit      = product[25];
      sticky         = |product[24:0];
      exponent_shift = 10'sd1;
    end else if (product[48]) begin
      fraction       = product[47:25];
      round_bit      = product[24];
      sticky         = |product[23:0];
      exponent_shift = 10'sd0;
    end else begin
      fraction       = product[46:24];
      round_bit      = product[23];
      sticky         = |product[22:0];
      exponent_shift = -10'sd1;
    end
  end

  // A carry out of the fraction leaves it zero, which is also the fraction of
  // the halved mantissa.
  assign round_up          = round_bit & (sticky | fraction[0]);
  assign {carry, mantissa} = {1'b0, fraction} + 24'(round_up);
  assign exponent          = exponent_base + exponent_shift + 10'($signed({1'b0, carry}));

  always_comb begin
    if (depth_zero) begin
      distance = 32'd0;
    end else if (exponent >= 10'sd255) begin
      distance = {sign, LARGEST_FINITE};
    end else if (exponent <= 10'sd0) begin
      distance = {sign, 31'd0};
    end else begin
      distance = {sign, exponent[7:0], mantissa};
    end
  end

  // ==========================================================================
  // S18 range test tmin < t <= tmax, outputs
  // ==========================================================================

  // Keys order FP32 values as real numbers, with -0 equal to +0.
  always_comb begin
    if (distance[30:0] == 31'd0) begin
      key = 32'h8000_0000;
    end else if (distance[31]) begin
      key = ~distance;
    end else begin
      key = {1'b1, distance[30:0]};
    end
  end

  assign found = candidate && (key_min < key) && (key <= key_max);

  // hit_found is reset and follows the valid bit, so it is never high
  // without hit_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_found <= 1'b0;
    end else begin
      hit_found <= valid_s17 && found;
    end
  end

  always_ff @(posedge stage_clock[18]) begin
    hit_t <= found ? distance : POSITIVE_INFINITY;
    hit_u <= found ? bary_u_s17 : 16'd0;
    hit_v <= found ? bary_v : 16'd0;
  end

endmodule
