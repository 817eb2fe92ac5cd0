// ============================================================================
// tile_depth.sv : depth T and its 24-bit mantissa
// ============================================================================

module tile_depth (
  input  logic [11:8]        stage_clock,
  input  logic               digit_clock,
  input  logic               load_high,
  input  logic               high_phase,
  input  logic [42:0]        edge_u,
  input  logic [42:0]        edge_v,
  input  logic [42:0]        edge_w,
  input  logic [10:0]        relative_z0_low_next,
  input  logic [10:0]        relative_z1_low_next,
  input  logic [10:0]        relative_z2_low_next,
  input  logic [21:11]       relative_z0_high,
  input  logic [21:11]       relative_z1_high,
  input  logic [21:11]       relative_z2_high,
  output logic               depth_negative,
  output logic               depth_zero,
  output logic [6:0]         depth_lead,
  output logic [23:0]        depth_norm
);

  logic        [11:0]  digit_z0;
  logic        [11:0]  digit_z1;
  logic        [11:0]  digit_z2;
  logic        [65:11] depth_high;
  logic        [10:0]  depth_low;
  logic        [65:11] depth_s9;
  logic signed [65:0]  depth;
  logic        [65:0]  magnitude;
  logic        [6:0]   lead;
  logic        [6:0]   shift;
  logic        [65:0]  depth_magnitude;
  logic        [6:0]   depth_shift;
  logic        [65:0]  normalised;
  logic        [23:0]  window;
  logic                round_up;

  // ==========================================================================
  // S8 and S9 T = U z0 + V z1 + W z2, low then high digit of z
  // ==========================================================================

  tile_digit #(.WIDTH(22), .LOW_WIDTH(11)) u_digit_z0 (
    .digit_clock (digit_clock),
    .load_high   (load_high),
    .low_next    (relative_z0_low_next),
    .high        (relative_z0_high),
    .digit       (digit_z0)
  );

  tile_digit #(.WIDTH(22), .LOW_WIDTH(11)) u_digit_z1 (
    .digit_clock (digit_clock),
    .load_high   (load_high),
    .low_next    (relative_z1_low_next),
    .high        (relative_z1_high),
    .digit       (digit_z1)
  );

  tile_digit #(.WIDTH(22), .LOW_WIDTH(11)) u_digit_z2 (
    .digit_clock (digit_clock),
    .load_high   (load_high),
    .low_next    (relative_z2_low_next),
    .high        (relative_z2_high),
    .digit       (digit_z2)
  );

  tile_product_sum #(
    .TERMS     (3),
    .A_WIDTH   (43),
    .B_WIDTH   (22),
    .LOW_WIDTH (11),
    .SUM_WIDTH (66)
  ) u_depth (
    .low_clock    (stage_clock[8]),
    .high_phase   (high_phase),
    .multiplicand ({edge_w, edge_v, edge_u}),
    .digit        ({digit_z2, digit_z1, digit_z0}),
    .addend       (1'b0),
    .sum_high     (depth_high),
    .sum_low      (depth_low)
  );

  always_ff @(posedge stage_clock[9]) begin
    depth_s9 <= depth_high;
  end

  // ==========================================================================
  // S10 magnitude and leading one
  // ==========================================================================

  assign depth     = {depth_s9, depth_low};
  assign magnitude = depth[65] ? 66'(-depth) : depth;

  always_comb begin
    lead  = '0;
    shift = '0;
    for (int position = 0; position < 66; position++) begin
      if (magnitude[position]) begin
        lead  = 7'(position);
        shift = 7'(65 - position);
      end
    end
  end

  always_ff @(posedge stage_clock[10]) begin
    depth_magnitude <= magnitude;
    depth_shift     <= shift;
    depth_lead      <= lead;
    depth_negative  <= depth[65];
    depth_zero      <= depth == '0;
  end

  // ==========================================================================
  // S11 shift to bit 65, round at bit 42, saturate to 24 bits
  // ==========================================================================

  assign normalised = depth_magnitude << depth_shift;
  assign window     = normalised[65:42];
  assign round_up   = normalised[41] & ((|normalised[40:0]) | normalised[42]);

  always_ff @(posedge stage_clock[11]) begin
    depth_norm <= (&window) ? window : window + 24'(round_up);
  end

endmodule
