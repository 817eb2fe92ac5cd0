// ============================================================================
// tile_shear.sv : relative coordinates and shear of one vertex
// ============================================================================

module tile_shear (
  input  logic [4:1]  stage_clock,
  input  logic        high_phase,
  input  logic [15:0] vertex_x,
  input  logic [15:0] vertex_y,
  input  logic [15:0] vertex_z,
  input  logic [20:0] origin_x,
  input  logic [20:0] origin_y,
  input  logic [20:0] origin_z,
  input  logic [11:0] shear_x_digit,
  input  logic [11:0] shear_y_digit,
  output logic [20:0] sheared_x,
  output logic [20:0] sheared_y,
  output logic [20:0] sheared_y_next,
  output logic [21:0] relative_z
);

  logic signed [21:0]  relative_x;
  logic signed [21:0]  relative_y;
  logic        [43:11] sum_x_high;
  logic        [43:11] sum_y_high;
  logic        [10:0]  sum_x_low;
  logic        [10:0]  sum_y_low;
  logic        [43:11] sum_x_s3;
  logic        [43:11] sum_y_s3;

  // ==========================================================================
  // S1 relative coordinates, 3 fraction bits
  // ==========================================================================

  always_ff @(posedge stage_clock[1]) begin
    relative_x <= {{3{vertex_x[15]}}, vertex_x, 3'b000} - {origin_x[20], origin_x};
    relative_y <= {{3{vertex_y[15]}}, vertex_y, 3'b000} - {origin_y[20], origin_y};
    relative_z <= {{3{vertex_z[15]}}, vertex_z, 3'b000} - {origin_z[20], origin_z};
  end

  // ==========================================================================
  // S2 and S3 2^20 x - Sx z, low then high digit of Sx
  // ==========================================================================

  tile_product_sum #(
    .A_WIDTH      (22),
    .B_WIDTH      (22),
    .LOW_WIDTH    (11),
    .SUM_WIDTH    (44),
    .ADDEND_WIDTH (31),
    .SUBTRACT     (1'b1)
  ) u_sum_x (
    .low_clock    (stage_clock[2]),
    .high_phase   (high_phase),
    .multiplicand (relative_z),
    .digit        (shear_x_digit),
    .addend       ({relative_x, 9'd0}),
    .sum_high     (sum_x_high),
    .sum_low      (sum_x_low)
  );

  tile_product_sum #(
    .A_WIDTH      (22),
    .B_WIDTH      (22),
    .LOW_WIDTH    (11),
    .SUM_WIDTH    (44),
    .ADDEND_WIDTH (31),
    .SUBTRACT     (1'b1)
  ) u_sum_y (
    .low_clock    (stage_clock[2]),
    .high_phase   (high_phase),
    .multiplicand (relative_z),
    .digit        (shear_y_digit),
    .addend       ({relative_y, 9'd0}),
    .sum_high     (sum_y_high),
    .sum_low      (sum_y_low)
  );

  always_ff @(posedge stage_clock[3]) begin
    sum_x_s3 <= sum_x_high;
    sum_y_s3 <= sum_y_high;
  end

  // ==========================================================================
  // S4 round to nearest even, saturate to s17.3
  // ==========================================================================

  function automatic logic [20:0] round_saturate(input logic [43:0] value);
    logic        round_up;
    logic [24:0] rounded;
    logic        in_range;
    round_up = value[19] & ((|value[18:0]) | value[20]);
    rounded  = 25'($signed(value[43:20])) + 25'(round_up);
    in_range = (rounded[24:20] == 5'b00000) || (rounded[24:20] == 5'b11111);
    if (in_range) begin
      return rounded[20:0];
    end
    return {rounded[24], {20{~rounded[24]}}};
  endfunction

  // The edge products take their low digit from Y before it is registered.
  assign sheared_y_next = round_saturate({sum_y_s3, sum_y_low});

  always_ff @(posedge stage_clock[4]) begin
    sheared_x <= round_saturate({sum_x_s3, sum_x_low});
    sheared_y <= sheared_y_next;
  end

endmodule
