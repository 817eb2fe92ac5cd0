// ============================================================================
// ci_model_pkg.sv : bit-exact reference model of the intersector
// ============================================================================

package ci_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef logic signed [127:0] wide_t;

  typedef struct packed {
    logic        found;
    logic [31:0] t;
    logic [15:0] u;
    logic [15:0] v;
  } tile_result_t;

  typedef struct packed {
    logic [20:0] org_x;
    logic [20:0] org_y;
    logic [20:0] org_z;
    logic [21:0] shear_x;
    logic [21:0] shear_y;
    logic [31:0] shear_z;
    logic [5:0]  scale;
    logic [31:0] tmin;
    logic [31:0] tmax;
    logic [1:0]  kz;
    logic        swap;
  } ray_consts_t;

  localparam logic [31:0] FP32_POS_INF = 32'h7F80_0000;
  localparam logic [31:0] FP32_MAX     = 32'h7F7F_FFFF;

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  // Divide by 2^k, round to nearest, ties to even. Floor shift first, so
  // negative values round the same way as positive ones.
  function automatic wide_t rne_shift(wide_t x, int k);
    wide_t q;
    wide_t r;
    wide_t half;
    if (k <= 0) return x <<< (-k);
    q    = x >>> k;
    r    = x - (q <<< k);
    half = wide_t'(1) <<< (k - 1);
    if (r > half || (r == half && q[0])) q = q + 1;
    return q;
  endfunction

  function automatic wide_t rne_div(wide_t a, wide_t b);
    wide_t q;
    wide_t r;
    q = a / b;
    r = a - q * b;
    if (2 * r > b || (2 * r == b && q[0])) q = q + 1;
    return q;
  endfunction

  function automatic wide_t sat_signed(wide_t x, int width);
    wide_t hi;
    wide_t lo;
    hi = (wide_t'(1) <<< (width - 1)) - 1;
    lo = -(wide_t'(1) <<< (width - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  function automatic wide_t sat_unsigned(wide_t x, int width);
    wide_t hi;
    hi = (wide_t'(1) <<< width) - 1;
    if (x > hi) return hi;
    if (x < 0) return 0;
    return x;
  endfunction

  function automatic int lead_one(wide_t x);
    for (int i = 126; i >= 0; i--) begin
      if (x[i]) return i;
    end
    return -1;
  endfunction

  // ==========================================================================
  // FP32 helpers
  // ==========================================================================

  function automatic logic [31:0] fp32_flush(logic [31:0] bits);
    if (bits[30:23] == 8'd0) return {bits[31], 31'd0};
    return bits;
  endfunction

  function automatic logic fp32_is_nan(logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 0;
  endfunction

  // Ordering key: a larger key is a larger real value, and -0 equals +0.
  // NaN never reaches a compare through this function.
  function automatic logic [31:0] fp32_key(logic [31:0] bits);
    logic [31:0] flushed;
    flushed = fp32_flush(bits);
    if (flushed[30:0] == 0) return 32'h8000_0000;
    if (flushed[31]) return ~flushed;
    return {1'b1, flushed[30:0]};
  endfunction

  // a < b as real numbers, after flushing; false when either is NaN
  function automatic logic fp32_less(logic [31:0] a, logic [31:0] b);
    if (fp32_is_nan(a) || fp32_is_nan(b)) return 1'b0;
    return fp32_key(a) < fp32_key(b);
  endfunction

  // Value * 2^shift, rounded to nearest even and saturated to a signed width.
  // Denormals and NaN give 0, infinities saturate.
  function automatic logic [31:0] fp32_to_fixed(logic [31:0] bits, int shift, int width);
    logic        sign;
    int          exponent;
    wide_t       mantissa;
    wide_t       value;
    int          amount;
    sign     = bits[31];
    exponent = int'(bits[30:23]);
    if (exponent == 0) return 0;
    if (exponent == 255) begin
      if (bits[22:0] != 0) return 0;
      return 32'(sat_signed(sign ? -(wide_t'(1) <<< 100) : (wide_t'(1) <<< 100), width));
    end
    mantissa = wide_t'({1'b1, bits[22:0]});
    amount   = exponent - 127 - 23 + shift;
    if (amount >= 60) value = wide_t'(1) <<< 100;
    else if (amount >= 0) value = mantissa <<< amount;
    else if (amount > -60) value = rne_shift(mantissa, -amount);
    else value = 0;
    if (sign) value = -value;
    return 32'(sat_signed(value, width));
  endfunction

  // ==========================================================================
  // Job conversion
  // ==========================================================================

  function automatic void axes(input logic [1:0] kz, input logic swap, output int kx, output int ky);
    kx = (int'(kz) + 1) % 3;
    ky = (int'(kz) + 2) % 3;
    if (swap) begin
      int keep;
      keep = kx;
      kx   = ky;
      ky   = keep;
    end
  endfunction

  function automatic ray_consts_t convert_job(logic [287:0] job);
    ray_consts_t ray;
    logic [31:0] origin [3];
    logic [20:0] fixed [3];
    int          scale;
    int          kx;
    int          ky;
    origin[0] = job[47:16];
    origin[1] = job[79:48];
    origin[2] = job[111:80];
    ray.kz    = job[273:272];
    ray.swap  = job[274];
    ray.scale = job[286:281];
    scale     = int'($signed(job[286:281]));
    for (int axis = 0; axis < 3; axis++) begin
      fixed[axis] = 21'(fp32_to_fixed(origin[axis], 3 - scale, 21));
    end
    if (ray.kz == 2'd3) begin
      ray.org_x = fixed[0];
      ray.org_y = fixed[1];
      ray.org_z = fixed[2];
    end else begin
      axes(ray.kz, ray.swap, kx, ky);
      ray.org_x = fixed[kx];
      ray.org_y = fixed[ky];
      ray.org_z = fixed[int'(ray.kz)];
    end
    ray.shear_x = 22'(fp32_to_fixed(job[143:112], 20, 22));
    ray.shear_y = 22'(fp32_to_fixed(job[175:144], 20, 22));
    ray.shear_z = fp32_flush(job[207:176]);
    ray.tmin    = fp32_flush(job[239:208]);
    ray.tmax    = fp32_flush(job[271:240]);
    return ray;
  endfunction

  // ==========================================================================
  // Reciprocal seed table
  // ==========================================================================

  // Chord of 1/x over [1 + i/64, 1 + (i+1)/64]: C0 is 1/x0 and C1 the chord's
  // slope 1/(x0 x1), both with 17 fraction bits.
  function automatic int seed_c0(int index);
    return int'(rne_div(wide_t'(1) <<< 23, wide_t'(64 + index)));
  endfunction

  function automatic int seed_c1(int index);
    return int'(rne_div(wide_t'(1) <<< 29, wide_t'((64 + index) * (65 + index))));
  endfunction

  // ==========================================================================
  // Triangle test
  // ==========================================================================

  function automatic wide_t vertex_axis(logic [47:0] vertex, int axis);
    return wide_t'($signed(vertex[16 * axis +: 16]));
  endfunction

  function automatic tile_result_t triangle_test(logic [47:0] p0, logic [47:0] p1, logic [47:0] p2,
                                                 ray_consts_t ray);
    tile_result_t result;
    logic [47:0]  vertex [3];
    wide_t        rel_x [3];
    wide_t        rel_y [3];
    wide_t        rel_z [3];
    wide_t        sheared_x [3];
    wide_t        sheared_y [3];
    wide_t        org_x;
    wide_t        org_y;
    wide_t        org_z;
    wide_t        shear_x;
    wide_t        shear_y;
    wide_t        edge_u;
    wide_t        edge_v;
    wide_t        edge_w;
    wide_t        det;
    wide_t        depth;
    wide_t        det_abs;
    wide_t        depth_abs;
    int           det_lead;
    int           depth_lead;
    wide_t        det_norm;
    wide_t        u_norm;
    wide_t        v_norm;
    wide_t        depth_norm;
    int           seed_index;
    wide_t        seed_offset;
    wide_t        recip;
    wide_t        error;
    wide_t        correction;
    wide_t        correction_uv;
    wide_t        quotient;
    wide_t        product;
    int           product_lead;
    int           exponent;
    wide_t        mantissa;
    logic         sign;
    logic [31:0]  t_bits;
    logic [15:0]  u_bits;
    logic [15:0]  v_bits;
    int           kx;
    int           ky;
    int           kz;
    logic         in_triangle;

    result.found = 1'b0;
    result.t     = FP32_POS_INF;
    result.u     = 16'd0;
    result.v     = 16'd0;

    if (ray.kz == 2'd3) return result;
    if (ray.shear_z[30:23] == 8'd0 || ray.shear_z[30:23] == 8'hFF) return result;

    // Relative coordinates, 3 fraction bits
    axes(ray.kz, ray.swap, kx, ky);
    kz        = int'(ray.kz);
    vertex[0] = p0;
    vertex[1] = p1;
    vertex[2] = p2;
    org_x     = wide_t'($signed(ray.org_x));
    org_y     = wide_t'($signed(ray.org_y));
    org_z     = wide_t'($signed(ray.org_z));
    shear_x   = wide_t'($signed(ray.shear_x));
    shear_y   = wide_t'($signed(ray.shear_y));
    for (int i = 0; i < 3; i++) begin
      rel_x[i] = (vertex_axis(vertex[i], kx) <<< 3) - org_x;
      rel_y[i] = (vertex_axis(vertex[i], ky) <<< 3) - org_y;
      rel_z[i] = (vertex_axis(vertex[i], kz) <<< 3) - org_z;
    end

    // Shear, rounded once per vertex to 21 bits
    for (int i = 0; i < 3; i++) begin
      sheared_x[i] = sat_signed(rne_shift((rel_x[i] <<< 20) - shear_x * rel_z[i], 20), 21);
      sheared_y[i] = sat_signed(rne_shift((rel_y[i] <<< 20) - shear_y * rel_z[i], 20), 21);
    end

    // Edge functions and determinant, exact
    edge_u = sheared_x[2] * sheared_y[1] - sheared_y[2] * sheared_x[1];
    edge_v = sheared_x[0] * sheared_y[2] - sheared_y[0] * sheared_x[2];
    edge_w = sheared_x[1] * sheared_y[0] - sheared_y[1] * sheared_x[0];
    det    = edge_u + edge_v + edge_w;
    in_triangle = (edge_u >= 0 && edge_v >= 0 && edge_w >= 0) || (edge_u <= 0 && edge_v <= 0 && edge_w <= 0);
    if (det == 0 || !in_triangle) return result;

    // Depth from unsheared z, exact
    depth = edge_u * rel_z[0] + edge_v * rel_z[1] + edge_w * rel_z[2];

    // Normalise the determinant and the barycentric numerators
    det_abs    = (det < 0) ? -det : det;
    det_lead   = lead_one(det_abs);
    det_norm   = sat_unsigned(rne_shift(det_abs <<< (44 - det_lead), 21), 24);
    u_norm     = sat_unsigned(rne_shift(((edge_v < 0) ? -edge_v : edge_v) <<< (44 - det_lead), 21), 24);
    v_norm     = sat_unsigned(rne_shift(((edge_w < 0) ? -edge_w : edge_w) <<< (44 - det_lead), 21), 24);

    // Reciprocal seed, 17 fraction bits
    seed_index  = int'(det_norm[22:17]);
    seed_offset = rne_shift(wide_t'(det_norm[16:0]), 7);
    recip       = wide_t'(seed_c0(seed_index)) - rne_shift(wide_t'(seed_c1(seed_index)) * seed_offset, 16);

    // One Goldschmidt step: error and correction factor, 26 fraction bits
    error      = rne_shift(det_norm * recip, 14);
    correction = (wide_t'(1) <<< 27) - error;

    // Barycentrics, 16 fraction bits
    correction_uv = rne_shift(correction, 8);
    quotient      = rne_shift(u_norm * recip, 22);
    u_bits        = 16'(sat_unsigned(rne_shift(quotient * correction_uv, 20), 16));
    quotient      = rne_shift(v_norm * recip, 22);
    v_bits        = 16'(sat_unsigned(rne_shift(quotient * correction_uv, 20), 16));

    // Distance
    if (depth == 0) begin
      t_bits = 32'd0;
    end else begin
      depth_abs    = (depth < 0) ? -depth : depth;
      depth_lead   = lead_one(depth_abs);
      depth_norm   = sat_unsigned(rne_shift(depth_abs <<< (65 - depth_lead), 42), 24);
      quotient     = rne_shift(depth_norm * recip, 14);
      quotient     = rne_shift(quotient * correction, 27);
      product      = quotient * wide_t'({1'b1, ray.shear_z[22:0]});
      product_lead = lead_one(product) - 48;
      exponent     = int'(ray.shear_z[30:23]) + int'($signed(ray.scale)) - 3
                   + depth_lead - det_lead + product_lead;
      mantissa     = rne_shift(product, 48 + product_lead - 23);
      if (mantissa == (wide_t'(1) <<< 24)) begin
        mantissa = mantissa >>> 1;
        exponent = exponent + 1;
      end
      sign = (depth < 0) ^ (det < 0) ^ ray.shear_z[31];
      if (exponent >= 255) t_bits = {sign, FP32_MAX[30:0]};
      else if (exponent <= 0) t_bits = {sign, 31'd0};
      else t_bits = {sign, 8'(exponent), mantissa[22:0]};
    end

    // Range: tmin < t <= tmax
    if (fp32_less(ray.tmin, t_bits) && !fp32_less(ray.tmax, t_bits) && !fp32_is_nan(ray.tmax)) begin
      result.found = 1'b1;
      result.t     = t_bits;
      result.u     = u_bits;
      result.v     = v_bits;
    end
    return result;
  endfunction

  // ==========================================================================
  // Leaf
  // ==========================================================================

  // Vertex numbers (P0, P1, P2) of each triangle of a block
  function automatic int triangle_vertex(int triangle, int corner);
    int base;
    base = (triangle >= 2) ? 4 : 0;
    case (corner)
      0:       return base;
      1:       return base + ((triangle % 2 == 0) ? 1 : 2);
      default: return base + ((triangle % 2 == 0) ? 2 : 3);
    endcase
  endfunction

  function automatic tile_result_t leaf_triangle(logic [511:0] block, int triangle, ray_consts_t ray);
    logic [47:0] corner [3];
    int          number;
    for (int c = 0; c < 3; c++) begin
      number    = triangle_vertex(triangle, c);
      corner[c] = (number < 4) ? block[48 * number +: 48] : block[256 + 48 * (number - 4) +: 48];
    end
    return triangle_test(corner[0], corner[1], corner[2], ray);
  endfunction

  // Hit a is ahead of hit b: smaller t, or equal t and a lower tile index
  function automatic logic hit_before(logic [31:0] t_a, int index_a, logic [31:0] t_b, int index_b);
    if (fp32_less(t_a, t_b)) return 1'b1;
    if (fp32_less(t_b, t_a)) return 1'b0;
    return index_a < index_b;
  endfunction

  function automatic logic [111:0] result_record(logic [15:0] ray_id, logic [31:0] t, logic [31:0] prim,
                                                 logic [15:0] u, logic [15:0] v);
    return {v, u, prim, t, ray_id};
  endfunction

  function automatic logic [111:0] miss_record(logic [15:0] ray_id);
    return result_record(ray_id, FP32_POS_INF, 32'hFFFF_FFFF, 16'd0, 16'd0);
  endfunction

endpackage
