// ============================================================================
// triangle_tile.sv : watertight ray and triangle test, 18 stages
// ============================================================================

module triangle_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic        tri_valid,
  input  logic [47:0] tri_p0,
  input  logic [47:0] tri_p1,
  input  logic [47:0] tri_p2,
  input  logic [1:0]  ray_kz,
  input  logic        ray_swap,
  input  logic [20:0] ray_org_x,
  input  logic [20:0] ray_org_y,
  input  logic [20:0] ray_org_z,
  input  logic [21:0] ray_shear_x,
  input  logic [21:0] ray_shear_y,
  input  logic [31:0] ray_shear_z,
  input  logic [5:0]  ray_scale,
  input  logic [31:0] ray_tmin,
  input  logic [31:0] ray_tmax,
  output logic        hit_valid,
  output logic        hit_found,
  output logic [31:0] hit_t,
  output logic [15:0] hit_u,
  output logic [15:0] hit_v
);

  logic        vertex_valid;
  logic        constant_valid;
  logic [18:1] stage_valid;
  logic [18:1] stage_enable;
  logic        vertex_clock;
  logic        constant_clock;
  logic [18:1] stage_clock;
  logic        shear_digit_clock;
  logic        edge_digit_clock;
  logic        depth_digit_clock;
  logic        reciprocal_digit_clock;
  logic        correction_digit_clock;
  logic        scale_digit_clock;

  logic [47:0] vertex_p0;
  logic [47:0] vertex_p1;
  logic [47:0] vertex_p2;
  logic [1:0]  vertex_kz;
  logic        vertex_swap;
  logic [15:0] axis_x [3];
  logic [15:0] axis_y [3];
  logic [15:0] axis_z [3];

  logic [20:0] org_x;
  logic [20:0] org_y;
  logic [20:0] org_z;
  logic [21:0] shear_x;
  logic [21:0] shear_y;
  logic [31:0] shear_z;
  logic [5:0]  scale;
  logic [31:0] tmin;
  logic [31:0] tmax;

  logic        shear_z_usable;
  logic        range_usable;
  logic [11:0] shear_x_digit;
  logic [11:0] shear_y_digit;
  logic        alive_s1;
  logic        shear_z_sign_s1;
  logic [22:0] shear_z_mantissa_s1;
  logic [9:0]  exponent_offset_s1;
  logic [31:0] key_min_s1;
  logic [31:0] key_max_s1;

  logic [20:0]  sheared_x [3];
  logic [20:0]  sheared_y [3];
  logic [20:0]  sheared_y_next [3];
  logic [21:0]  relative_z [3];
  logic [21:0]  relative_z_s5 [3];
  logic [21:11] relative_z_high_s7 [3];

  logic [42:0] edge_u;
  logic [42:0] edge_v;
  logic [42:0] edge_w;
  logic [44:0] determinant;
  logic        in_triangle;

  logic        det_negative;
  logic        det_zero;
  logic [5:0]  det_lead;
  logic [23:0] det_norm;
  logic [23:0] weight_v_norm;
  logic [23:0] weight_w_norm;
  logic        depth_negative;
  logic        depth_zero;
  logic [6:0]  depth_lead;
  logic [23:0] depth_norm;

  logic         alive_s7;
  logic         shear_z_sign_s9;
  logic [9:0]   exponent_offset_s9;
  logic         candidate_s9;
  logic [9:0]   exponent_partial_s10;
  logic         sign_partial_s10;
  logic [9:0]   exponent_base_s11;
  logic         sign_s11;
  logic         depth_zero_s11;
  logic         candidate_s17;
  logic         depth_zero_s17;
  logic         sign_s17;
  logic [9:0]   exponent_base_s17;
  logic [31:0]  key_min_s17;
  logic [31:0]  key_max_s17;
  logic [22:0]  shear_z_mantissa_s13;
  logic [22:12] shear_z_mantissa_high_s15;

  logic [25:0] quotient;
  logic [15:0] bary_u;
  logic [15:0] bary_v;

  assign scan_out  = 4'd0;
  assign hit_valid = stage_valid[18];

  // ==========================================================================
  // Valid bits and stage clocks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_valid   <= 1'b0;
      constant_valid <= 1'b0;
      stage_valid    <= '0;
    end else begin
      vertex_valid   <= tri_valid;
      constant_valid <= vertex_valid;
      stage_valid    <= {stage_valid[17:1], constant_valid};
    end
  end

  // Registers load only while their stage holds a triangle and keep it for
  // the next cycle. Later stages read them in both cycles, so triangles must
  // be at least two cycles apart, and the gates are part of the function.
  // Checked only once a reset has acted, since the state before it is
  // random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(tri_valid && vertex_valid));
    end
  end

  assign stage_enable = {stage_valid[17:1], constant_valid};

  clock_gate u_vertex_gate (
    .clk         (clk),
    .enable      (tri_valid),
    .test_enable (scan_en),
    .gated_clk   (vertex_clock)
  );

  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (vertex_valid),
    .test_enable (scan_en),
    .gated_clk   (constant_clock)
  );

  for (genvar stage = 1; stage <= 18; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Digit registers of the two-cycle products load at the end of the stage
  // before the first cycle and at the end of the first cycle.
  clock_gate u_shear_digit_gate (
    .clk         (clk),
    .enable      (constant_valid || stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (shear_digit_clock)
  );

  clock_gate u_edge_digit_gate (
    .clk         (clk),
    .enable      (stage_valid[3] || stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (edge_digit_clock)
  );

  clock_gate u_depth_digit_gate (
    .clk         (clk),
    .enable      (stage_valid[6] || stage_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (depth_digit_clock)
  );

  clock_gate u_reciprocal_digit_gate (
    .clk         (clk),
    .enable      (stage_valid[10] || stage_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_digit_clock)
  );

  clock_gate u_correction_digit_gate (
    .clk         (clk),
    .enable      (stage_valid[12] || stage_valid[13]),
    .test_enable (scan_en),
    .gated_clk   (correction_digit_clock)
  );

  clock_gate u_scale_digit_gate (
    .clk         (clk),
    .enable      (stage_valid[14] || stage_valid[15]),
    .test_enable (scan_en),
    .gated_clk   (scale_digit_clock)
  );

  // ==========================================================================
  // Vertex register (edge T) and constant register (edge T + 1)
  // ==========================================================================

  always_ff @(posedge vertex_clock) begin
    vertex_p0   <= tri_p0;
    vertex_p1   <= tri_p1;
    vertex_p2   <= tri_p2;
    vertex_kz   <= ray_kz;
    vertex_swap <= ray_swap;
  end

  always_ff @(posedge constant_clock) begin
    org_x   <= ray_org_x;
    org_y   <= ray_org_y;
    org_z   <= ray_org_z;
    shear_x <= ray_shear_x;
    shear_y <= ray_shear_y;
    shear_z <= ray_shear_z;
    scale   <= ray_scale;
    tmin    <= ray_tmin;
    tmax    <= ray_tmax;
  end

  // ==========================================================================
  // S1 ray terms for the late stages
  // ==========================================================================

  function automatic logic is_nan(input logic [30:0] magnitude);
    return magnitude[30:23] == 8'hFF && magnitude[22:0] != 23'd0;
  endfunction

  // Compare key: a larger key is a larger real value, denormals read as zero
  // and -0 equals +0.
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return 32'h8000_0000;
    end
    if (value[31]) begin
      return ~value;
    end
    return {1'b1, value[30:0]};
  endfunction

  assign shear_z_usable = shear_z[30:23] != 8'd0 && shear_z[30:23] != 8'hFF;
  assign range_usable   = !is_nan(tmin[30:0]) && !is_nan(tmax[30:0]);

  always_ff @(posedge stage_clock[1]) begin
    alive_s1            <= vertex_kz != 2'd3 && shear_z_usable && range_usable;
    shear_z_sign_s1     <= shear_z[31];
    shear_z_mantissa_s1 <= shear_z[22:0];
    exponent_offset_s1  <= 10'(shear_z[30:23]) + 10'($signed(scale)) - 10'd3;
    key_min_s1          <= order_key(tmin);
    key_max_s1          <= order_key(tmax);
  end

  // ==========================================================================
  // S1 to S4 axis permutation, relative coordinates and shear
  // ==========================================================================

  tile_digit #(.WIDTH(22), .LOW_WIDTH(11)) u_shear_x_digit (
    .digit_clock (shear_digit_clock),
    .load_high   (stage_valid[1]),
    .low_next    (shear_x[10:0]),
    .high        (shear_x[21:11]),
    .digit       (shear_x_digit)
  );

  tile_digit #(.WIDTH(22), .LOW_WIDTH(11)) u_shear_y_digit (
    .digit_clock (shear_digit_clock),
    .load_high   (stage_valid[1]),
    .low_next    (shear_y[10:0]),
    .high        (shear_y[21:11]),
    .digit       (shear_y_digit)
  );

  tile_permute u_permute_0 (
    .vertex (vertex_p0),
    .kz     (vertex_kz),
    .swap   (vertex_swap),
    .axis_x (axis_x[0]),
    .axis_y (axis_y[0]),
    .axis_z (axis_z[0])
  );

  tile_permute u_permute_1 (
    .vertex (vertex_p1),
    .kz     (vertex_kz),
    .swap   (vertex_swap),
    .axis_x (axis_x[1]),
    .axis_y (axis_y[1]),
    .axis_z (axis_z[1])
  );

  tile_permute u_permute_2 (
    .vertex (vertex_p2),
    .kz     (vertex_kz),
    .swap   (vertex_swap),
    .axis_x (axis_x[2]),
    .axis_y (axis_y[2]),
    .axis_z (axis_z[2])
  );

  for (genvar corner = 0; corner < 3; corner++) begin : g_shear
    tile_shear u_shear (
      .stage_clock    (stage_clock[4:1]),
      .high_phase     (stage_valid[2]),
      .vertex_x       (axis_x[corner]),
      .vertex_y       (axis_y[corner]),
      .vertex_z       (axis_z[corner]),
      .origin_x       (org_x),
      .origin_y       (org_y),
      .origin_z       (org_z),
      .shear_x_digit  (shear_x_digit),
      .shear_y_digit  (shear_y_digit),
      .sheared_x      (sheared_x[corner]),
      .sheared_y      (sheared_y[corner]),
      .sheared_y_next (sheared_y_next[corner]),
      .relative_z     (relative_z[corner])
    );

    tile_delay #(.WIDTH(22), .FIRST(3), .LAST(5)) u_relative_z_delay (
      .stage_clock (stage_clock[5:3]),
      .data_in     (relative_z[corner]),
      .data_out    (relative_z_s5[corner])
    );

    tile_delay #(.WIDTH(11), .FIRST(7), .LAST(7)) u_relative_z_high_delay (
      .stage_clock (stage_clock[7:7]),
      .data_in     (relative_z_s5[corner][21:11]),
      .data_out    (relative_z_high_s7[corner])
    );
  end

  // ==========================================================================
  // S5 to S7 edge functions and determinant
  // ==========================================================================

  tile_edge u_edge (
    .stage_clock         (stage_clock[7:5]),
    .digit_clock         (edge_digit_clock),
    .load_high           (stage_valid[4]),
    .high_phase          (stage_valid[5]),
    .sheared_x0          (sheared_x[0]),
    .sheared_x1          (sheared_x[1]),
    .sheared_x2          (sheared_x[2]),
    .sheared_y0_high     (sheared_y[0][20:10]),
    .sheared_y1_high     (sheared_y[1][20:10]),
    .sheared_y2_high     (sheared_y[2][20:10]),
    .sheared_y0_low_next (sheared_y_next[0][9:0]),
    .sheared_y1_low_next (sheared_y_next[1][9:0]),
    .sheared_y2_low_next (sheared_y_next[2][9:0]),
    .edge_u              (edge_u),
    .edge_v              (edge_v),
    .edge_w              (edge_w),
    .determinant         (determinant),
    .in_triangle         (in_triangle)
  );

  // ==========================================================================
  // S8 to S11 normalisation of det, weights and depth
  // ==========================================================================

  tile_normalise u_normalise (
    .stage_clock   (stage_clock[9:8]),
    .edge_v        (edge_v),
    .edge_w        (edge_w),
    .determinant   (determinant),
    .det_negative  (det_negative),
    .det_zero      (det_zero),
    .det_lead      (det_lead),
    .det_norm      (det_norm),
    .weight_v_norm (weight_v_norm),
    .weight_w_norm (weight_w_norm)
  );

  tile_depth u_depth (
    .stage_clock          (stage_clock[11:8]),
    .digit_clock          (depth_digit_clock),
    .load_high            (stage_valid[7]),
    .high_phase           (stage_valid[8]),
    .edge_u               (edge_u),
    .edge_v               (edge_v),
    .edge_w               (edge_w),
    .relative_z0_low_next (relative_z_s5[0][10:0]),
    .relative_z1_low_next (relative_z_s5[1][10:0]),
    .relative_z2_low_next (relative_z_s5[2][10:0]),
    .relative_z0_high     (relative_z_high_s7[0]),
    .relative_z1_high     (relative_z_high_s7[1]),
    .relative_z2_high     (relative_z_high_s7[2]),
    .depth_negative       (depth_negative),
    .depth_zero           (depth_zero),
    .depth_lead           (depth_lead),
    .depth_norm           (depth_norm)
  );

  // ==========================================================================
  // S10 to S16 reciprocal and quotients
  // ==========================================================================

  tile_divide u_divide (
    .stage_clock            (stage_clock[16:10]),
    .reciprocal_digit_clock (reciprocal_digit_clock),
    .reciprocal_load_high   (stage_valid[11]),
    .reciprocal_phase       (stage_valid[12]),
    .correction_digit_clock (correction_digit_clock),
    .correction_load_high   (stage_valid[13]),
    .correction_phase       (stage_valid[14]),
    .det_norm               (det_norm),
    .weight_v_norm          (weight_v_norm),
    .weight_w_norm          (weight_w_norm),
    .depth_norm             (depth_norm),
    .quotient               (quotient),
    .bary_u                 (bary_u),
    .bary_v                 (bary_v)
  );

  // ==========================================================================
  // Side data to the distance stages
  // ==========================================================================

  tile_delay #(.WIDTH(1), .FIRST(3), .LAST(7)) u_alive_delay (
    .stage_clock (stage_clock[7:3]),
    .data_in     (alive_s1),
    .data_out    (alive_s7)
  );

  tile_delay #(.WIDTH(11), .FIRST(3), .LAST(9)) u_exponent_delay (
    .stage_clock (stage_clock[9:3]),
    .data_in     ({shear_z_sign_s1, exponent_offset_s1}),
    .data_out    ({shear_z_sign_s9, exponent_offset_s9})
  );

  tile_delay #(.WIDTH(23), .FIRST(3), .LAST(13)) u_mantissa_delay (
    .stage_clock (stage_clock[13:3]),
    .data_in     (shear_z_mantissa_s1),
    .data_out    (shear_z_mantissa_s13)
  );

  tile_delay #(.WIDTH(11), .FIRST(15), .LAST(15)) u_mantissa_high_delay (
    .stage_clock (stage_clock[15:15]),
    .data_in     (shear_z_mantissa_s13[22:12]),
    .data_out    (shear_z_mantissa_high_s15)
  );

  tile_delay #(.WIDTH(64), .FIRST(3), .LAST(17)) u_range_delay (
    .stage_clock (stage_clock[17:3]),
    .data_in     ({key_min_s1, key_max_s1}),
    .data_out    ({key_min_s17, key_max_s17})
  );

  always_ff @(posedge stage_clock[9]) begin
    candidate_s9 <= alive_s7 && in_triangle && !det_zero;
  end

  // Exponent of t before the shift of P: sz_e + leaf_scale - 3 + q - p
  always_ff @(posedge stage_clock[10]) begin
    exponent_partial_s10 <= exponent_offset_s9 - 10'(det_lead);
    sign_partial_s10     <= shear_z_sign_s9 ^ det_negative;
  end

  always_ff @(posedge stage_clock[11]) begin
    exponent_base_s11 <= exponent_partial_s10 + 10'(depth_lead);
    sign_s11          <= sign_partial_s10 ^ depth_negative;
    depth_zero_s11    <= depth_zero;
  end

  tile_delay #(.WIDTH(1), .FIRST(11), .LAST(17)) u_candidate_delay (
    .stage_clock (stage_clock[17:11]),
    .data_in     (candidate_s9),
    .data_out    (candidate_s17)
  );

  tile_delay #(.WIDTH(12), .FIRST(13), .LAST(17)) u_distance_delay (
    .stage_clock (stage_clock[17:13]),
    .data_in     ({depth_zero_s11, sign_s11, exponent_base_s11}),
    .data_out    ({depth_zero_s17, sign_s17, exponent_base_s17})
  );

  // ==========================================================================
  // S16 to S18 distance in FP32 and outputs
  // ==========================================================================

  tile_distance u_distance (
    .clk               (clk),
    .rst_n             (rst_n),
    .stage_clock       (stage_clock[18:16]),
    .digit_clock       (scale_digit_clock),
    .load_high         (stage_valid[15]),
    .high_phase        (stage_valid[16]),
    .valid_s17         (stage_valid[17]),
    .quotient          (quotient),
    .mantissa_low_next (shear_z_mantissa_s13[11:0]),
    .mantissa_high     (shear_z_mantissa_high_s15),
    .exponent_base     (exponent_base_s17),
    .sign              (sign_s17),
    .depth_zero        (depth_zero_s17),
    .candidate         (candidate_s17),
    .key_min           (key_min_s17),
    .key_max           (key_max_s17),
    .bary_u            (bary_u),
    .bary_v            (bary_v),
    .hit_found         (hit_found),
    .hit_t             (hit_t),
    .hit_u             (hit_u),
    .hit_v             (hit_v)
  );

endmodule
