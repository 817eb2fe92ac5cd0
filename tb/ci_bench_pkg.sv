// ============================================================================
// ci_bench_pkg.sv : random numbers, FP32 and job helpers for the benches
// ============================================================================

package ci_bench_pkg;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so a run repeats from its seed whatever the simulator does
  // with $urandom.
  logic [63:0] rng_state;

  function automatic void rng_seed(int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 64'h1;
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic real rand_unit();
    return real'(rand32()) / 4294967296.0;
  endfunction

  function automatic real rand_between(real low, real high);
    return low + (high - low) * rand_unit();
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // FP32
  // ==========================================================================

  typedef real vec_t [3];

  // Nearest even. Results below the normal range flush to zero, as every
  // FP32 input of the block does.
  function automatic logic [31:0] fp32_of(real value);
    logic [63:0] bits;
    logic        sign;
    int          exponent;
    logic [52:0] mantissa;
    logic [24:0] kept;
    logic [28:0] rest;
    bits     = $realtobits(value);
    sign     = bits[63];
    exponent = int'(bits[62:52]);
    if (exponent == 0) return {sign, 31'd0};
    if (exponent == 2047) return (bits[51:0] != 0) ? 32'h7FC0_0000 : {sign, 8'hFF, 23'd0};
    mantissa = {1'b1, bits[51:0]};
    kept     = {1'b0, mantissa[52:29]};
    rest     = mantissa[28:0];
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0])) kept = kept + 1;
    exponent = exponent - 1023 + 127;
    if (kept[24]) begin
      kept     = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) return {sign, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign, 31'd0};
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  // ==========================================================================
  // Vertices and blocks
  // ==========================================================================

  function automatic logic [47:0] pack_vertex(int x, int y, int z);
    return {16'(z), 16'(y), 16'(x)};
  endfunction

  function automatic int vertex_coord(logic [47:0] vertex, int axis);
    return int'($signed(vertex[16 * axis +: 16]));
  endfunction

  function automatic int clamp16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [47:0] block_vertex(logic [511:0] block, int number);
    return (number < 4) ? block[48 * number +: 48] : block[256 + 48 * (number - 4) +: 48];
  endfunction

  // Reserved bits carry random values, which the block must ignore
  function automatic logic [511:0] pack_block(logic [47:0] quad_a [4], logic [47:0] quad_b [4],
                                              logic [29:0] segment);
    logic [511:0] block;
    for (int word = 0; word < 16; word++) block[32 * word +: 32] = rand32();
    for (int k = 0; k < 4; k++) begin
      block[48 * k +: 48]       = quad_a[k];
      block[256 + 48 * k +: 48] = quad_b[k];
    end
    block[221:192] = segment;
    return block;
  endfunction

  // Quad across axis major at the given depth, corners 0 1 2 3 in order
  // round its centre. A tilt raises corners 1 and 2. A folded quad moves
  // corner 3 beside corner 1, so its two triangles overlap there.
  function automatic void make_quad(output logic [47:0] corner [4], input int major, input int depth,
                                    input int centre_a, input int centre_b, input int half,
                                    input int tilt, input bit folded);
    int a;
    int b;
    int offset_a [4];
    int offset_b [4];
    int position [3];
    a        = (major + 1) % 3;
    b        = (major + 2) % 3;
    offset_a = '{-half, half, half, -half};
    offset_b = '{-half, -half, half, half};
    if (folded) begin
      offset_a[3] = half;
      offset_b[3] = -half / 2;
    end
    for (int k = 0; k < 4; k++) begin
      position[a]     = clamp16(centre_a + offset_a[k]);
      position[b]     = clamp16(centre_b + offset_b[k]);
      position[major] = clamp16(depth + ((k == 1 || k == 2) ? tilt : 0));
      corner[k]       = pack_vertex(position[0], position[1], position[2]);
    end
  endfunction

  // ==========================================================================
  // Searched corners
  // ==========================================================================

  // Triangles and rays found by a search over the formulas of the
  // Specification (Triangle Test), given in ray axes: vertices in leaf units
  // along kx, ky and kz, the origin in eighths, and Sx and Sy with 20 fraction
  // bits. Case 0 has T = 1 with the ray inside the triangle. In cases 1 and 2,
  // Wn r0 is an exact tie at bit 21 with bit 22 clear, so the weight of P2
  // depends on rounding that tie to even.
  localparam int SEARCHED_CASES = 3;

  function automatic void searched_case(input int which, output int vertex [3][3], output int origin [3],
                                        output int shear [2]);
    case (which)
      0: begin
        vertex = '{'{-15, 2, 43}, '{27, 30, -111}, '{-10, -39, 69}};
        origin = '{70, 19, -229};
        shear  = '{-79771, -203975};
      end
      1: begin
        vertex = '{'{94, 15, 1000}, '{277, 103, 1000}, '{8, -189, 1000}};
        origin = '{578, -568, 7704};
        shear  = '{0, 0};
      end
      default: begin
        vertex = '{'{40, 79, 1000}, '{123, -133, 1000}, '{189, 299, 1000}};
        origin = '{989, 1292, 7704};
        shear  = '{0, 0};
      end
    endcase
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // Axes and constants of a direction, as the traversal unit forms them
  function automatic logic [287:0] make_job(logic [15:0] ray_id, vec_t origin, vec_t direction,
                                            logic [31:0] tmin, logic [31:0] tmax, int scale,
                                            int slot, bit any_hit);
    logic [287:0] job;
    int           kz;
    int           kx;
    int           ky;
    logic         swap;
    kz = 0;
    for (int axis = 1; axis < 3; axis++) begin
      if ((direction[axis] < 0 ? -direction[axis] : direction[axis]) >
          (direction[kz] < 0 ? -direction[kz] : direction[kz])) kz = axis;
    end
    swap = direction[kz] < 0;
    kx   = (kz + 1) % 3;
    ky   = (kz + 2) % 3;
    if (swap) begin
      int keep;
      keep = kx;
      kx   = ky;
      ky   = keep;
    end
    job          = '0;
    job[15:0]    = ray_id;
    job[47:16]   = fp32_of(origin[0]);
    job[79:48]   = fp32_of(origin[1]);
    job[111:80]  = fp32_of(origin[2]);
    job[143:112] = fp32_of(direction[kx] / direction[kz]);
    job[175:144] = fp32_of(direction[ky] / direction[kz]);
    job[207:176] = fp32_of(1.0 / direction[kz]);
    job[239:208] = tmin;
    job[271:240] = tmax;
    job[273:272] = 2'(kz);
    job[274]     = swap;
    job[280:275] = 6'(slot);
    job[286:281] = 6'(scale);
    job[287]     = any_hit;
    return job;
  endfunction

  // Unit direction on a signed major axis, the other components below
  // spread, times 2^length_log2
  function automatic vec_t direction_on(int major, bit negative, int length_log2, real spread = 0.999);
    vec_t direction;
    real  length;
    for (int axis = 0; axis < 3; axis++) direction[axis] = rand_between(-spread, spread);
    direction[major] = negative ? -1.0 : 1.0;
    length = $sqrt(direction[0] * direction[0] + direction[1] * direction[1] + direction[2] * direction[2]);
    for (int axis = 0; axis < 3; axis++) direction[axis] = direction[axis] / length * (2.0 ** length_log2);
    return direction;
  endfunction

  // Ray towards a point given in leaf units, starting reach leaf units
  // before it along the direction
  function automatic logic [287:0] job_towards(logic [15:0] ray_id, vec_t point, vec_t direction, real reach,
                                               int scale, logic [31:0] tmin, logic [31:0] tmax,
                                               int slot, bit any_hit);
    vec_t origin;
    real  length;
    real  unit;
    real  travel;
    unit   = 2.0 ** scale;
    length = $sqrt(direction[0] * direction[0] + direction[1] * direction[1] + direction[2] * direction[2]);
    travel = reach * unit / length;
    for (int axis = 0; axis < 3; axis++) origin[axis] = point[axis] * unit - travel * direction[axis];
    return make_job(ray_id, origin, direction, tmin, tmax, scale, slot, any_hit);
  endfunction

  // Ray through an integer point along (slope_a / 8, slope_b / 8, 1) on
  // axis major, from an integer origin travel leaf units back along the
  // major axis. Every sheared coordinate is then exact, so a ray through a
  // shared edge or vertex meets it exactly.
  function automatic logic [287:0] exact_job(logic [15:0] ray_id, int target [3], int major, bit negative,
                                             int slope_a, int slope_b, int step, int travel, int scale,
                                             logic [31:0] tmin, logic [31:0] tmax, int slot, bit any_hit);
    vec_t direction;
    vec_t origin;
    real  unit;
    int   sign;
    unit = 2.0 ** scale;
    sign = negative ? -1 : 1;
    for (int axis = 0; axis < 3; axis++) begin
      int numerator;
      if (axis == major) numerator = 8 * sign;
      else if (axis == (major + 1) % 3) numerator = slope_a;
      else numerator = slope_b;
      direction[axis] = numerator / 8.0 * (2.0 ** step);
      origin[axis]    = real'(target[axis] - travel * numerator / 8) * unit;
    end
    return make_job(ray_id, origin, direction, tmin, tmax, scale, slot, any_hit);
  endfunction

endpackage
