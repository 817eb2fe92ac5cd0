// ============================================================================
// tile_normalise.sv : determinant and weights normalised to 24 bits
// ============================================================================

module tile_normalise (
  input  logic [9:8]         stage_clock,
  input  logic signed [42:0] edge_v,
  input  logic signed [42:0] edge_w,
  input  logic signed [44:0] determinant,
  output logic               det_negative,
  output logic               det_zero,
  output logic [5:0]         det_lead,
  output logic [23:0]        det_norm,
  output logic [23:0]        weight_v_norm,
  output logic [23:0]        weight_w_norm
);

  logic [44:0] magnitude;
  logic [5:0]  lead;
  logic [5:0]  shift;
  logic [44:0] det_magnitude;
  logic [42:0] weight_v_magnitude;
  logic [42:0] weight_w_magnitude;
  logic [5:0]  det_shift;

  // ==========================================================================
  // S8 magnitudes and leading one
  // ==========================================================================

  assign magnitude = determinant[44] ? 45'(-determinant) : determinant;

  always_comb begin
    lead  = '0;
    shift = '0;
    for (int position = 0; position < 45; position++) begin
      if (magnitude[position]) begin
        lead  = 6'(position);
        shift = 6'(44 - position);
      end
    end
  end

  always_ff @(posedge stage_clock[8]) begin
    det_magnitude      <= magnitude;
    det_shift          <= shift;
    det_lead           <= lead;
    det_negative       <= determinant[44];
    det_zero           <= determinant == '0;
    weight_v_magnitude <= edge_v[42] ? 43'(-edge_v) : edge_v;
    weight_w_magnitude <= edge_w[42] ? 43'(-edge_w) : edge_w;
  end

  // ==========================================================================
  // S9 shift to bit 44, round at bit 21, saturate to 24 bits
  // ==========================================================================

  // Weights of a hit are at most the determinant, so their shifted values fit
  // 45 bits. Bits lost here belong to triangles that miss.
  function automatic logic [23:0] round_saturate(input logic [44:0] normalised);
    logic round_up;
    round_up = normalised[20] & ((|normalised[19:0]) | normalised[21]);
    if (&normalised[44:21]) begin
      return normalised[44:21];
    end
    return normalised[44:21] + 24'(round_up);
  endfunction

  always_ff @(posedge stage_clock[9]) begin
    det_norm      <= round_saturate(det_magnitude << det_shift);
    weight_v_norm <= round_saturate({2'b00, weight_v_magnitude} << det_shift);
    weight_w_norm <= round_saturate({2'b00, weight_w_magnitude} << det_shift);
  end

endmodule
