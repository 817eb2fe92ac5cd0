// ============================================================================
// tile_divide.sv : reciprocal seed, Goldschmidt step and quotients
// ============================================================================

module tile_divide (
  input  logic [16:10] stage_clock,
  input  logic         reciprocal_digit_clock,
  input  logic         reciprocal_load_high,
  input  logic         reciprocal_phase,
  input  logic         correction_digit_clock,
  input  logic         correction_load_high,
  input  logic         correction_phase,
  input  logic [23:0]  det_norm,
  input  logic [23:0]  weight_v_norm,
  input  logic [23:0]  weight_w_norm,
  input  logic [23:0]  depth_norm,
  output logic [25:0]  quotient,
  output logic [15:0]  bary_u,
  output logic [15:0]  bary_v
);

  logic [17:0] intercept;
  logic [16:0] slope;
  logic        offset_round;
  logic [10:0] offset;
  logic [26:0] seed_product;
  logic        seed_round;
  logic [17:0] reciprocal_next;
  logic [17:9] reciprocal_high;
  logic [9:0]  reciprocal_digit;
  logic [23:0] det_norm_s11;
  logic [23:0] weight_v_s11;
  logic [23:0] weight_w_s11;

  logic [27:9] error_high;
  logic [8:0]  error_low;
  logic [40:9] depth_high;
  logic [8:0]  depth_low;
  logic [40:9] weight_v_high;
  logic [8:0]  weight_v_low;
  logic [40:9] weight_w_high;
  logic [8:0]  weight_w_low;
  logic [27:0] error_product;
  logic [40:0] depth_product;
  logic [40:0] weight_v_product;
  logic [40:0] weight_w_product;
  logic        error_round;
  logic        depth_round;
  logic [13:0] error_next;
  logic [13:0] error;
  logic [7:0]  error_digit;
  logic [26:0] scaled_depth;
  logic [19:0] quotient_v;
  logic [19:0] quotient_w;

  logic [52:7] correction_high;
  logic [6:0]  correction_low;
  logic [52:0] correction_sum;
  logic        quotient_round;
  logic [14:0] error_negated;
  logic        delta_round;
  logic [5:0]  delta;
  logic [25:0] delta_product;
  logic [25:0] quotient_v_delta;
  logic [25:0] quotient_w_delta;
  logic [19:0] quotient_w_s15;

  // ==========================================================================
  // S10 seed table and chord slope times offset f = rne(m[16:0], 7)
  // ==========================================================================

  // m is held through S11, so S11 reads C0 from the table again.
  tile_seed_table u_seed_table (
    .segment   (det_norm[22:17]),
    .intercept (intercept),
    .slope     (slope)
  );

  assign offset_round = det_norm[6] & ((|det_norm[5:0]) | det_norm[7]);
  assign offset       = {1'b0, det_norm[16:7]} + 11'(offset_round);

  always_ff @(posedge stage_clock[10]) begin
    seed_product <= 27'(slope * offset);
  end

  // ==========================================================================
  // S11 seed r0 = C0 - rne(C1 f, 16), 17 fraction bits
  // ==========================================================================

  assign seed_round      = seed_product[15] & ((|seed_product[14:0]) | seed_product[16]);
  assign reciprocal_next = intercept - 18'(seed_product[26:16]) - 18'(seed_round);

  always_ff @(posedge stage_clock[11]) begin
    reciprocal_high <= reciprocal_next[17:9];
    det_norm_s11    <= det_norm;
    weight_v_s11    <= weight_v_norm;
    weight_w_s11    <= weight_w_norm;
  end

  // ==========================================================================
  // S12 and S13 products with r0, low then high digit of r0
  // ==========================================================================

  tile_digit #(.WIDTH(18), .LOW_WIDTH(9), .SIGNED(1'b0)) u_reciprocal_digit (
    .digit_clock (reciprocal_digit_clock),
    .load_high   (reciprocal_load_high),
    .low_next    (reciprocal_next[8:0]),
    .high        (reciprocal_high),
    .digit       (reciprocal_digit)
  );

  // Only the low 14 bits of e are kept, so only the low 28 bits of m r0 are
  // formed. e lies within 2^26 - 1114 and 2^26 + 4907 for every m in [2^23,
  // 2^24), so those bits hold e - 2^26 as a signed number.
  tile_product_sum #(
    .A_WIDTH   (24),
    .B_WIDTH   (18),
    .LOW_WIDTH (9),
    .SUM_WIDTH (28),
    .SIGNED    (1'b0)
  ) u_error (
    .low_clock    (stage_clock[12]),
    .high_phase   (reciprocal_phase),
    .multiplicand (det_norm_s11),
    .digit        (reciprocal_digit),
    .addend       (1'b0),
    .sum_high     (error_high),
    .sum_low      (error_low)
  );

  tile_product_sum #(
    .A_WIDTH   (24),
    .B_WIDTH   (18),
    .LOW_WIDTH (9),
    .SUM_WIDTH (41),
    .SIGNED    (1'b0)
  ) u_depth (
    .low_clock    (stage_clock[12]),
    .high_phase   (reciprocal_phase),
    .multiplicand (depth_norm),
    .digit        (reciprocal_digit),
    .addend       (1'b0),
    .sum_high     (depth_high),
    .sum_low      (depth_low)
  );

  tile_product_sum #(
    .A_WIDTH   (24),
    .B_WIDTH   (18),
    .LOW_WIDTH (9),
    .SUM_WIDTH (41),
    .SIGNED    (1'b0)
  ) u_weight_v (
    .low_clock    (stage_clock[12]),
    .high_phase   (reciprocal_phase),
    .multiplicand (weight_v_s11),
    .digit        (reciprocal_digit),
    .addend       (1'b0),
    .sum_high     (weight_v_high),
    .sum_low      (weight_v_low)
  );

  tile_product_sum #(
    .A_WIDTH   (24),
    .B_WIDTH   (18),
    .LOW_WIDTH (9),
    .SUM_WIDTH (41),
    .SIGNED    (1'b0)
  ) u_weight_w (
    .low_clock    (stage_clock[12]),
    .high_phase   (reciprocal_phase),
    .multiplicand (weight_w_s11),
    .digit        (reciprocal_digit),
    .addend       (1'b0),
    .sum_high     (weight_w_high),
    .sum_low      (weight_w_low)
  );

  assign error_product    = {error_high, error_low};
  assign depth_product    = {depth_high, depth_low};
  assign weight_v_product = {weight_v_high, weight_v_low};
  assign weight_w_product = {weight_w_high, weight_w_low};
  assign error_round      = error_product[13] & ((|error_product[12:0]) | error_product[14]);
  assign depth_round      = depth_product[13] & ((|depth_product[12:0]) | depth_product[14]);

  function automatic logic [19:0] round_weight(input logic [40:0] product);
    logic round_up;
    round_up = product[21] & ((|product[20:0]) | product[22]);
    return 20'(product[40:22]) + 20'(round_up);
  endfunction

  assign error_next = error_product[27:14] + 14'(error_round);

  always_ff @(posedge stage_clock[13]) begin
    error        <= error_next;
    scaled_depth <= depth_product[40:14] + 27'(depth_round);
    quotient_v   <= round_weight(weight_v_product);
    quotient_w   <= round_weight(weight_w_product);
  end

  // ==========================================================================
  // S14 and S15 s = rne(a 2^26 - a (e - 2^26), 27), low then high digit
  // ==========================================================================

  // g = 2^27 - e = 2^26 - (e - 2^26), so s needs only the product with the
  // 14-bit error. The sum is below 2^53, so it is formed modulo 2^53.
  tile_digit #(.WIDTH(14), .LOW_WIDTH(7)) u_error_digit (
    .digit_clock (correction_digit_clock),
    .load_high   (correction_load_high),
    .low_next    (error_next[6:0]),
    .high        (error[13:7]),
    .digit       (error_digit)
  );

  tile_product_sum #(
    .A_WIDTH      (28),
    .B_WIDTH      (14),
    .LOW_WIDTH    (7),
    .SUM_WIDTH    (53),
    .ADDEND_WIDTH (46),
    .SUBTRACT     (1'b1)
  ) u_correction (
    .low_clock    (stage_clock[14]),
    .high_phase   (correction_phase),
    .multiplicand ({1'b0, scaled_depth}),
    .digit        (error_digit),
    .addend       ({scaled_depth, 19'd0}),
    .sum_high     (correction_high),
    .sum_low      (correction_low)
  );

  assign correction_sum = {correction_high, correction_low};
  assign quotient_round = correction_sum[26] & ((|correction_sum[25:0]) | correction_sum[27]);

  always_ff @(posedge stage_clock[15]) begin
    quotient <= correction_sum[52:27] + 26'(quotient_round);
  end

  // ==========================================================================
  // S14 to S16 weights rne(q rne(g, 8), 20), u first, then v
  // ==========================================================================

  // rne(g, 8) = 2^18 + rne(2^26 - e, 8), and the second term lies between -19
  // and 4. One multiplier forms q times that term for u, then for v.
  assign error_negated = 15'(-$signed({error[13], error}));
  assign delta_round   = error_negated[7] & ((|error_negated[6:0]) | error_negated[8]);
  assign delta         = 6'($signed(error_negated[14:8]) + $signed({6'd0, delta_round}));
  assign delta_product = 26'($signed({1'b0, correction_phase ? quotient_w : quotient_v}) * $signed(delta));

  function automatic logic [15:0] weight(input logic [19:0] quotient_value, input logic [25:0] quotient_delta);
    logic [37:0] total;
    logic        round_up;
    logic [18:0] rounded;
    total    = {quotient_value, 18'd0} + 38'($signed(quotient_delta));
    round_up = total[19] & ((|total[18:0]) | total[20]);
    rounded  = total[37:20] + 19'(round_up);
    if (rounded[18:16] != 3'd0) begin
      return 16'hFFFF;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge stage_clock[14]) begin
    quotient_v_delta <= delta_product;
  end

  always_ff @(posedge stage_clock[15]) begin
    quotient_w_delta <= delta_product;
    quotient_w_s15   <= quotient_w;
    bary_u           <= weight(quotient_v, quotient_v_delta);
  end

  always_ff @(posedge stage_clock[16]) begin
    bary_v <= weight(quotient_w_s15, quotient_w_delta);
  end

endmodule
