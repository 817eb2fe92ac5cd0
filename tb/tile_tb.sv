// ============================================================================
// tile_tb.sv : triangle tile bench against the reference model
// ============================================================================

`timescale 1ns/1ps

module tile_tb;

  import ci_model_pkg::*;
  import ci_bench_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int LATENCY      = 19;
  localparam int MAX_ERRORS   = 12;
  localparam int WATCHDOG_NS  = 2_000_000;

  string       test_name;
  int          seed;
  real         period_ns;

  // ==========================================================================
  // Clock, reset and tile ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;

  logic        tri_valid;
  logic [47:0] tri_p0;
  logic [47:0] tri_p1;
  logic [47:0] tri_p2;
  logic [1:0]  ray_kz;
  logic        ray_swap;
  logic [20:0] ray_org_x;
  logic [20:0] ray_org_y;
  logic [20:0] ray_org_z;
  logic [21:0] ray_shear_x;
  logic [21:0] ray_shear_y;
  logic [31:0] ray_shear_z;
  logic [5:0]  ray_scale;
  logic [31:0] ray_tmin;
  logic [31:0] ray_tmax;

  wire         hit_valid;
  wire         hit_found;
  wire  [31:0] hit_t;
  wire  [15:0] hit_u;
  wire  [15:0] hit_v;
  wire  [3:0]  scan_out;

  triangle_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .tri_valid   (tri_valid),
    .tri_p0      (tri_p0),
    .tri_p1      (tri_p1),
    .tri_p2      (tri_p2),
    .ray_kz      (ray_kz),
    .ray_swap    (ray_swap),
    .ray_org_x   (ray_org_x),
    .ray_org_y   (ray_org_y),
    .ray_org_z   (ray_org_z),
    .ray_shear_x (ray_shear_x),
    .ray_shear_y (ray_shear_y),
    .ray_shear_z (ray_shear_z),
    .ray_scale   (ray_scale),
    .ray_tmin    (ray_tmin),
    .ray_tmax    (ray_tmax),
    .hit_valid   (hit_valid),
    .hit_found   (hit_found),
    .hit_t       (hit_t),
    .hit_u       (hit_u),
    .hit_v       (hit_v)
  );

  // Whole picoseconds in each half, so the period is exact
  real         clk_high_ns;
  real         clk_low_ns;

  initial begin
    clk = 1'b0;
    #(1.0);
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(clk_low_ns) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Triangle items and the check queue
  // ==========================================================================

  localparam int EXPECT_ANY  = -1;
  localparam int EXPECT_MISS = 0;
  localparam int EXPECT_HIT  = 1;

  // Pair kinds: at least one of two found (shared edge), or the first nearer
  localparam int PAIR_NONE       = 0;
  localparam int PAIR_WATERTIGHT = 1;
  localparam int PAIR_ORDER      = 2;

  typedef struct {
    logic [47:0]  p0;
    logic [47:0]  p1;
    logic [47:0]  p2;
    ray_consts_t  ray;
    int           expect_found;
    int           pair_kind;
    int           pair_id;
    int           pair_rank;
    int           number;
    int           due;
    tile_result_t model;
  } item_t;

  item_t       pending [$];
  item_t       in_flight [$];
  int          items_made = 0;
  int          items_checked = 0;
  int          hits_seen = 0;
  int          hits_expected = 0;
  int          errors = 0;
  int          pair_found [int];
  int          pair_seen [int];
  logic [31:0] pair_t [int];
  int          next_pair = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void add_item(logic [47:0] p0, logic [47:0] p1, logic [47:0] p2, ray_consts_t ray,
                                   int expect_found, int pair_kind = PAIR_NONE, int pair_id = 0,
                                   int pair_rank = 0);
    item_t item;
    item.p0           = p0;
    item.p1           = p1;
    item.p2           = p2;
    item.ray          = ray;
    item.expect_found = expect_found;
    item.pair_kind    = pair_kind;
    item.pair_id      = pair_id;
    item.pair_rank    = pair_rank;
    item.number       = items_made;
    item.due          = 0;
    item.model        = triangle_test(p0, p1, p2, ray);
    items_made++;
    if (expect_found == EXPECT_HIT) hits_expected++;
    pending.push_back(item);
  endfunction

  // ==========================================================================
  // Driver and checker
  // ==========================================================================

  // Inputs outside their sampling edge carry random values, so a tile that
  // samples a group at the wrong edge fails.
  int          edge_count = 0;
  bit          issue_enable = 1'b0;
  int          gap_percent = 0;
  bit          constants_next = 1'b0;
  item_t       last_item;
  bit          judge = 1'b0;
  int          reset_edges = 0;

  function automatic void drive_vertex_noise();
    tri_p0   <= 48'({rand32(), rand32()});
    tri_p1   <= 48'({rand32(), rand32()});
    tri_p2   <= 48'({rand32(), rand32()});
    ray_kz   <= 2'(rand32());
    ray_swap <= 1'(rand32());
  endfunction

  function automatic void drive_constant_noise();
    ray_org_x   <= 21'(rand32());
    ray_org_y   <= 21'(rand32());
    ray_org_z   <= 21'(rand32());
    ray_shear_x <= 22'(rand32());
    ray_shear_y <= 22'(rand32());
    ray_shear_z <= rand32();
    ray_scale   <= 6'(rand32());
    ray_tmin    <= rand32();
    ray_tmax    <= rand32();
  endfunction

  function automatic void check_pair(item_t item, logic found, logic [31:0] t);
    int id;
    if (item.pair_kind == PAIR_NONE) return;
    id = item.pair_id;
    if (!pair_seen.exists(id)) begin
      pair_seen[id]  = 0;
      pair_found[id] = 0;
      pair_t[id]     = FP32_POS_INF;
    end
    pair_seen[id]++;
    pair_found[id] += found;
    if (item.pair_kind == PAIR_ORDER && found) begin
      if (item.pair_rank == 0) pair_t[id] = t;
      else if (pair_t[id] != FP32_POS_INF && !fp32_less(pair_t[id], t))
        report_error($sformatf("item %0d: far quad t %h not beyond near quad t %h", item.number, t, pair_t[id]));
    end
    if (pair_seen[id] == 2) begin
      if (item.pair_kind == PAIR_WATERTIGHT && pair_found[id] == 0)
        report_error($sformatf("item %0d: ray through a shared edge hit neither triangle", item.number));
      pair_seen.delete(id);
      pair_found.delete(id);
      pair_t.delete(id);
    end
  endfunction

  // Outputs are sampled half a cycle before the edge that checks them, so
  // the order of processes at the edge cannot matter
  logic        valid_seen;
  logic        found_seen;
  logic [31:0] t_seen;
  logic [15:0] u_seen;
  logic [15:0] v_seen;

  always @(negedge clk) begin
    valid_seen = hit_valid;
    found_seen = hit_found;
    t_seen     = hit_t;
    u_seen     = hit_u;
    v_seen     = hit_v;
  end

  function automatic void check_output();
    item_t head;
    bit    due_now;
    due_now = in_flight.size() > 0 && in_flight[0].due == edge_count;
    if (valid_seen !== due_now) begin
      report_error($sformatf("edge %0d: hit_valid %b, expected %b", edge_count, valid_seen, due_now));
    end
    if (!due_now) return;
    head = in_flight.pop_front();
    items_checked++;
    if (found_seen !== head.model.found || t_seen !== head.model.t || u_seen !== head.model.u ||
        v_seen !== head.model.v) begin
      // Joined as strings: Verilator reads a concatenated format as a number
      report_error({$sformatf("item %0d: seen found %b t %h u %h v %h, model found %b t %h u %h v %h\n",
                              head.number, found_seen, t_seen, u_seen, v_seen,
                              head.model.found, head.model.t, head.model.u, head.model.v),
                    $sformatf("  p0 %h p1 %h p2 %h kz %0d swap %b org %h %h %h shear %h %h %h scale %h tmin %h tmax %h",
                              head.p0, head.p1, head.p2, head.ray.kz, head.ray.swap,
                              head.ray.org_x, head.ray.org_y, head.ray.org_z,
                              head.ray.shear_x, head.ray.shear_y, head.ray.shear_z, head.ray.scale,
                              head.ray.tmin, head.ray.tmax)});
    end
    if (head.expect_found != EXPECT_ANY && head.model.found != head.expect_found[0]) begin
      report_error($sformatf("item %0d: model found %b where the case expects %0d",
                             head.number, head.model.found, head.expect_found));
    end
    hits_seen += found_seen;
    check_pair(head, found_seen, t_seen);
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;

    // Outputs as the previous edge left them
    if (judge) check_output();

    // Synchronous reset: nothing issued before it survives
    if (!rst_n) begin
      reset_edges++;
      in_flight.delete();
      if (reset_edges == 1) judge = 1'b1;
    end else begin
      reset_edges = 0;
    end

    // Next inputs, sampled at the following edge
    if (constants_next) begin
      ray_org_x      <= last_item.ray.org_x;
      ray_org_y      <= last_item.ray.org_y;
      ray_org_z      <= last_item.ray.org_z;
      ray_shear_x    <= last_item.ray.shear_x;
      ray_shear_y    <= last_item.ray.shear_y;
      ray_shear_z    <= last_item.ray.shear_z;
      ray_scale      <= last_item.ray.scale;
      ray_tmin       <= last_item.ray.tmin;
      ray_tmax       <= last_item.ray.tmax;
      tri_valid      <= 1'b0;
      drive_vertex_noise();
      constants_next = 1'b0;
    end else if (issue_enable && pending.size() > 0 && !chance(gap_percent)) begin
      last_item     = pending.pop_front();
      last_item.due = edge_count + 1 + LATENCY + 1;
      in_flight.push_back(last_item);
      tri_valid     <= 1'b1;
      tri_p0        <= last_item.p0;
      tri_p1        <= last_item.p1;
      tri_p2        <= last_item.p2;
      ray_kz        <= last_item.ray.kz;
      ray_swap      <= last_item.ray.swap;
      drive_constant_noise();
      constants_next = 1'b1;
    end else begin
      tri_valid <= 1'b0;
      drive_vertex_noise();
      drive_constant_noise();
    end
  end

  // ==========================================================================
  // Case generators
  // ==========================================================================

  // Ray aimed at barycentric point (w1, w2) of a triangle from about reach
  // leaf units away, with 2^scale world units to the leaf unit
  function automatic ray_consts_t aimed_ray(logic [47:0] p0, logic [47:0] p1, logic [47:0] p2,
                                            real w1, real w2, vec_t direction, real reach, int scale,
                                            logic [31:0] tmin, logic [31:0] tmax);
    vec_t point;
    for (int axis = 0; axis < 3; axis++) begin
      point[axis] = (1.0 - w1 - w2) * vertex_coord(p0, axis) + w1 * vertex_coord(p1, axis)
                  + w2 * vertex_coord(p2, axis);
    end
    return convert_job(job_towards(16'(rand32()), point, direction, reach, scale, tmin, tmax, 0, 1'b0));
  endfunction

  function automatic logic [47:0] random_vertex(int centre_x, int centre_y, int centre_z, int size);
    return pack_vertex(clamp16(centre_x + rand_range(-size, size)), clamp16(centre_y + rand_range(-size, size)),
                       clamp16(centre_z + rand_range(-size, size)));
  endfunction

  // Random triangles and rays, mostly aimed, some with raw random constants
  task automatic make_random(int count);
    logic [47:0] p [3];
    ray_consts_t ray;
    vec_t        direction;
    int          size;
    int          centre [3];
    real         w1;
    real         w2;
    logic [31:0] tmin;
    logic [31:0] tmax;
    for (int n = 0; n < count; n++) begin
      size = 1 << rand_range(2, 14);
      for (int axis = 0; axis < 3; axis++) centre[axis] = rand_range(-32768 + size / 2, 32767 - size / 2);
      for (int corner = 0; corner < 3; corner++) begin
        if (chance(3)) p[corner] = 48'({rand32(), rand32()});
        else p[corner] = random_vertex(centre[0], centre[1], centre[2], size / 2);
      end
      if (chance(20)) begin
        ray.org_x   = 21'(rand32());
        ray.org_y   = 21'(rand32());
        ray.org_z   = 21'(rand32());
        ray.shear_x = 22'(rand32());
        ray.shear_y = 22'(rand32());
        ray.shear_z = fp32_flush(rand32());
        ray.scale   = 6'(rand32());
        ray.tmin    = chance(50) ? fp32_flush(rand32()) : 32'hFF80_0000;
        ray.tmax    = chance(50) ? fp32_flush(rand32()) : FP32_POS_INF;
        ray.kz      = 2'(rand_range(0, 2));
        ray.swap    = 1'(rand32());
      end else begin
        direction = direction_on(rand_range(0, 2), chance(50), rand_range(-8, 8));
        w1        = rand_between(-0.2, 1.0);
        w2        = rand_between(-0.2, 1.0 - w1);
        tmin      = chance(70) ? 32'd0 : fp32_of(rand_between(-100.0, 100.0));
        tmax      = chance(70) ? FP32_POS_INF : fp32_of(rand_between(0.0, 1.0e6));
        ray       = aimed_ray(p[0], p[1], p[2], w1, w2, direction, rand_between(0.5, 60000.0),
                              rand_range(-12, 12), tmin, tmax);
      end
      add_item(p[0], p[1], p[2], ray, EXPECT_ANY);
    end
  endtask

  // Direction lengths 2^-8 to 2^8 on every signed major axis, aimed inside
  task automatic make_directions(int per_case);
    logic [47:0] p [3];
    ray_consts_t ray;
    vec_t        direction;
    int          centre [3];
    int          size;
    for (int length_log2 = -8; length_log2 <= 8; length_log2++) begin
      for (int major = 0; major < 3; major++) begin
        for (int negative = 0; negative < 2; negative++) begin
          for (int n = 0; n < per_case; n++) begin
            size = 1 << rand_range(4, 12);
            for (int axis = 0; axis < 3; axis++) centre[axis] = rand_range(-20000, 20000);
            p[0] = random_vertex(centre[0], centre[1], centre[2], size);
            p[1] = random_vertex(centre[0], centre[1], centre[2], size);
            p[2] = random_vertex(centre[0], centre[1], centre[2], size);
            direction = direction_on(major, negative != 0, length_log2);
            ray = aimed_ray(p[0], p[1], p[2], 1.0 / 3.0, 1.0 / 3.0, direction, rand_between(1.0, 40000.0),
                            rand_range(-8, 8), 32'd0, FP32_POS_INF);
            add_item(p[0], p[1], p[2], ray, EXPECT_ANY);
          end
        end
      end
    end
  endtask

  // Two quads one LSB apart in depth, the near one met first
  task automatic make_depth(int count);
    logic [47:0] near_quad [4];
    logic [47:0] far_quad [4];
    ray_consts_t ray;
    vec_t        direction;
    int          major;
    bit          negative;
    int          depth;
    int          half;
    int          tilt;
    int          centre_a;
    int          centre_b;
    int          pair;
    int          scale;
    real         w1;
    real         w2;
    for (int n = 0; n < count; n++) begin
      major    = rand_range(0, 2);
      negative = chance(50);
      half     = rand_range(8, 4000);
      tilt     = chance(50) ? 0 : rand_range(-half, half);
      depth    = rand_range(-12000, 12000);
      centre_a = rand_range(-12000, 12000);
      centre_b = rand_range(-12000, 12000);
      scale    = rand_range(-6, 6);
      make_quad(near_quad, major, negative ? depth + 1 : depth, centre_a, centre_b, half, tilt, 1'b0);
      make_quad(far_quad, major, negative ? depth : depth + 1, centre_a, centre_b, half, tilt, 1'b0);
      direction = direction_on(major, negative, rand_range(-8, 8));
      for (int triangle = 0; triangle < 2; triangle++) begin
        w1   = rand_between(0.05, 0.6);
        w2   = rand_between(0.05, 0.9 - w1);
        pair = next_pair++;
        ray  = aimed_ray(near_quad[0], near_quad[1 + triangle], near_quad[2 + triangle], w1, w2, direction,
                         rand_between(200.0, 30000.0), scale, 32'd0, FP32_POS_INF);
        add_item(near_quad[0], near_quad[1 + triangle], near_quad[2 + triangle], ray, EXPECT_HIT,
                 PAIR_ORDER, pair, 0);
        add_item(far_quad[0], far_quad[1 + triangle], far_quad[2 + triangle], ray, EXPECT_HIT,
                 PAIR_ORDER, pair, 1);
      end
    end
  endtask

  // Exact ray through a corner or an edge point of a quad, or a rounded
  // one near a point of the shared edge
  function automatic ray_consts_t exact_ray(int target [3], int major, bit negative, int scale);
    return convert_job(exact_job(16'(rand32()), target, major, negative, rand_range(-7, 7), rand_range(-7, 7),
                                 rand_range(-2, 2), 8 * rand_range(1, 1500), scale, 32'd0, FP32_POS_INF,
                                 0, 1'b0));
  endfunction

  // Rays through the shared edge and vertices of a quad's two triangles
  task automatic make_shared(int count);
    logic [47:0] corner [4];
    ray_consts_t ray;
    vec_t        direction;
    int          major;
    bit          negative;
    int          half;
    int          scale;
    int          pair;
    int          target [3];
    for (int n = 0; n < count; n++) begin
      major    = rand_range(0, 2);
      negative = chance(50);
      half     = 2 * rand_range(4, 2000);
      scale    = rand_range(-6, 6);
      make_quad(corner, major, rand_range(-12000, 12000), rand_range(-12000, 12000), rand_range(-12000, 12000),
                half, chance(50) ? 0 : 2 * rand_range(-half / 2, half / 2), 1'b0);

      // Rounded rays into the shared edge: at least one of the two triangles
      for (int k = 0; k < 3; k++) begin
        direction = direction_on(major, negative, rand_range(-8, 8));
        pair      = next_pair++;
        ray       = aimed_ray(corner[0], corner[1], corner[2], 0.0, rand_between(0.02, 0.98), direction,
                              rand_between(10.0, 30000.0), scale, 32'hFF80_0000, FP32_POS_INF);
        add_item(corner[0], corner[1], corner[2], ray, EXPECT_ANY, PAIR_WATERTIGHT, pair);
        add_item(corner[0], corner[2], corner[3], ray, EXPECT_ANY, PAIR_WATERTIGHT, pair);
      end

      // Exact rays through the shared vertices and the middle of the
      // shared edge: both triangles
      for (int k = 0; k < 3; k++) begin
        for (int axis = 0; axis < 3; axis++) begin
          case (k)
            0:       target[axis] = vertex_coord(corner[0], axis);
            1:       target[axis] = vertex_coord(corner[2], axis);
            default: target[axis] = (vertex_coord(corner[0], axis) + vertex_coord(corner[2], axis)) / 2;
          endcase
        end
        ray  = exact_ray(target, major, negative, scale);
        pair = next_pair++;
        add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT, PAIR_WATERTIGHT, pair);
        add_item(corner[0], corner[2], corner[3], ray, EXPECT_HIT, PAIR_WATERTIGHT, pair);
      end

      // Outer edges: middle of edge 0-1 and corner 1, triangle 0 alone
      for (int axis = 0; axis < 3; axis++)
        target[axis] = (vertex_coord(corner[0], axis) + vertex_coord(corner[1], axis)) / 2;
      ray = exact_ray(target, major, negative, scale);
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
      add_item(corner[0], corner[2], corner[3], ray, EXPECT_MISS);
    end
  endtask

  // Hits at each corner, and range ends at t itself: tmin exclusive, tmax
  // inclusive
  task automatic make_range(int count);
    logic [47:0]  corner [4];
    ray_consts_t  ray;
    ray_consts_t  base;
    vec_t         direction;
    tile_result_t reference;
    logic [31:0]  t;
    logic [31:0]  below;
    logic [31:0]  above;
    int           major;
    bit           negative;
    int           half;
    int           scale;
    int           target [3];
    for (int n = 0; n < count; n++) begin
      major    = rand_range(0, 2);
      negative = chance(50);
      half     = rand_range(16, 3000);
      scale    = rand_range(-4, 4);
      make_quad(corner, major, rand_range(-10000, 10000), rand_range(-10000, 10000), rand_range(-10000, 10000),
                half, rand_range(-half, half), 1'b0);

      // Each corner of triangle 0: the weight of P1 or P2 saturates
      for (int k = 0; k < 3; k++) begin
        for (int axis = 0; axis < 3; axis++) target[axis] = vertex_coord(corner[k], axis);
        add_item(corner[0], corner[1], corner[2], exact_ray(target, major, negative, scale), EXPECT_HIT);
      end

      direction = direction_on(major, chance(50), rand_range(-8, 8));
      base = aimed_ray(corner[0], corner[1], corner[2], 0.25, 0.25, direction,
                       chance(25) ? -rand_between(50.0, 20000.0) : rand_between(50.0, 20000.0),
                       scale, 32'hFF80_0000, FP32_POS_INF);
      reference = triangle_test(corner[0], corner[1], corner[2], base);
      add_item(corner[0], corner[1], corner[2], base, EXPECT_HIT);
      if (reference.found) begin
        t     = reference.t;
        below = t[31] ? t + 1 : t - 1;
        above = t[31] ? t - 1 : t + 1;
        ray = base; ray.tmax = t;                    add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
        ray = base; ray.tmin = t;                    add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmax = below;                add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmin = below;                add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
        ray = base; ray.tmin = below; ray.tmax = t;  add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
        ray = base; ray.tmin = t; ray.tmax = t;      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmin = t; ray.tmax = above;  add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmin = above; ray.tmax = below;
        add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmin = 32'h7FC0_0000;        add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmax = 32'h7FC0_0000;        add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmin = 32'hFFC0_0001; ray.tmax = 32'hFFC0_0001;
        add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        // A negative NaN tmin and a positive NaN tmax order as the lowest and
        // highest values, so only the NaN test makes these miss
        ray = base; ray.tmin = 32'hFFC0_0000;        add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmin = 32'hFF80_0001;        add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmax = 32'h7F80_0001;        add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
        ray = base; ray.tmax = FP32_MAX;             add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
        ray = base; ray.tmin = 32'hFF7F_FFFF;        add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
      end
    end
  endtask

  // Degenerate triangles, T = 0, kz = 3, special Sz and saturation
  task automatic make_special(int count);
    logic [47:0] corner [4];
    logic [47:0] p [3];
    ray_consts_t ray;
    ray_consts_t base;
    vec_t        direction;
    vec_t        origin;
    int          major;
    int          depth;
    int          half;
    int          scale;
    for (int n = 0; n < count; n++) begin
      major = rand_range(0, 2);
      depth = rand_range(-10000, 10000);
      half  = rand_range(16, 3000);
      scale = rand_range(-4, 4);
      make_quad(corner, major, depth, rand_range(-10000, 10000), rand_range(-10000, 10000), half,
                rand_range(-half, half), 1'b0);
      direction = direction_on(major, chance(50), rand_range(-8, 8));
      base = aimed_ray(corner[0], corner[1], corner[2], 0.3, 0.3, direction, rand_between(50.0, 20000.0),
                       scale, 32'hFF80_0000, FP32_POS_INF);
      add_item(corner[0], corner[1], corner[2], base, EXPECT_HIT);

      // det = 0: collinear and coincident corners, and a plane along the ray
      p[1] = pack_vertex(2 * vertex_coord(corner[1], 0) - vertex_coord(corner[0], 0),
                         2 * vertex_coord(corner[1], 1) - vertex_coord(corner[0], 1),
                         2 * vertex_coord(corner[1], 2) - vertex_coord(corner[0], 2));
      add_item(corner[0], corner[1], p[1], base, EXPECT_MISS);
      add_item(corner[1], corner[1], corner[1], base, EXPECT_MISS);
      for (int axis = 0; axis < 3; axis++) direction[axis] = (axis == major) ? 1.0 : 0.0;
      origin[major]           = 0.0;
      origin[(major + 1) % 3] = 100.0 * (2.0 ** scale);
      origin[(major + 2) % 3] = 0.0;
      ray  = convert_job(make_job(16'(rand32()), origin, direction, 32'hFF80_0000, FP32_POS_INF, scale, 0, 1'b0));
      p[0] = 48'd0;
      p[0][16 * ((major + 1) % 3) +: 16] = 16'd100;
      p[1] = p[0];
      p[1][16 * major +: 16] = 16'd500;
      p[2] = p[0];
      p[2][16 * ((major + 2) % 3) +: 16] = 16'd500;
      add_item(p[0], p[1], p[2], ray, EXPECT_MISS);

      // T = 0: origin in the plane of an axis-aligned quad, t = +0
      make_quad(corner, major, depth, 0, 0, half, 0, 1'b0);
      origin[major]           = depth * (2.0 ** scale);
      origin[(major + 1) % 3] = (half / 2) * (2.0 ** scale);
      origin[(major + 2) % 3] = -(half / 4) * (2.0 ** scale);
      direction = direction_on(major, chance(50), rand_range(-8, 8));
      ray = convert_job(make_job(16'(rand32()), origin, direction, 32'hBF80_0000, FP32_POS_INF, scale, 0, 1'b0));
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
      add_item(corner[0], corner[2], corner[3], ray, EXPECT_MISS);
      ray.tmin = 32'd0;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray.tmin = 32'h8000_0000;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray.tmin = 32'hBF80_0000;
      ray.tmax = 32'h8000_0000;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);
      ray.tmax = 32'd0;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_HIT);

      // kz = 3, and Sz zero, infinite or NaN
      ray    = base;
      ray.kz = 2'd3;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray = base;
      ray.shear_z = 32'h0000_0000;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray.shear_z = 32'h8000_0000;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray.shear_z = 32'h7F80_0000;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray.shear_z = 32'hFF80_0000;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray.shear_z = 32'h7FC0_0001;
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);
      ray.shear_z = {1'(rand32()), 8'hFF, 23'(rand32() | 1)};
      add_item(corner[0], corner[1], corner[2], ray, EXPECT_MISS);

      // Saturating origins and shears, corners at the coordinate limits
      p[0] = pack_vertex(rand_range(-32768, -32000), rand_range(-32768, 32767), rand_range(-32768, 32767));
      p[1] = pack_vertex(rand_range(32000, 32767), rand_range(-32768, 32767), rand_range(-32768, 32767));
      p[2] = pack_vertex(rand_range(-32768, 32767), rand_range(32000, 32767), rand_range(-32768, -32000));
      for (int variant = 0; variant < 4; variant++) begin
        logic [287:0] job;
        direction = direction_on(rand_range(0, 2), chance(50), rand_range(-8, 8));
        for (int axis = 0; axis < 3; axis++) begin
          case (variant)
            0:       origin[axis] = rand_between(-1.5, 1.5) * (2.0 ** (17 + scale));
            1:       origin[axis] = (chance(50) ? -1.0 : 1.0) * (2.0 ** (17 + scale));
            2:       origin[axis] = rand_between(-1.0e30, 1.0e30);
            default: origin[axis] = rand_between(-40000.0, 40000.0) * (2.0 ** scale);
          endcase
        end
        job = make_job(16'(rand32()), origin, direction, 32'hFF80_0000, FP32_POS_INF, scale, 0, 1'b0);
        if (variant == 2) job[47:16] = chance(50) ? 32'h7F80_0000 : 32'hFFC0_0000;
        if (variant == 3) begin
          job[143:112] = fp32_of(rand_between(-6.0, 6.0));
          job[175:144] = chance(50) ? 32'hFF80_0000 : fp32_of(rand_between(-2.5, 2.5));
        end
        add_item(p[0], p[1], p[2], convert_job(job), EXPECT_ANY);
        add_item(p[2], p[1], p[0], convert_job(job), EXPECT_ANY);
      end
    end
  endtask

  // ==========================================================================
  // Directed arithmetic corners
  // ==========================================================================

  // Edge functions, determinant and depth as the Specification (Triangle
  // Test) defines them, to check that a constructed case is what it claims
  function automatic void tile_terms(input logic [47:0] p0, input logic [47:0] p1, input logic [47:0] p2,
                                     input ray_consts_t ray, output wide_t edge_fn [3], output wide_t det,
                                     output wide_t depth);
    logic [47:0] vertex [3];
    wide_t       sheared_x [3];
    wide_t       sheared_y [3];
    wide_t       rel_z [3];
    int          kx;
    int          ky;
    vertex = '{p0, p1, p2};
    axes(ray.kz, ray.swap, kx, ky);
    for (int i = 0; i < 3; i++) begin
      rel_z[i]     = (vertex_axis(vertex[i], int'(ray.kz)) <<< 3) - wide_t'($signed(ray.org_z));
      sheared_x[i] = sat_signed(rne_shift((((vertex_axis(vertex[i], kx) <<< 3) - wide_t'($signed(ray.org_x))) <<< 20)
                                          - wide_t'($signed(ray.shear_x)) * rel_z[i], 20), 21);
      sheared_y[i] = sat_signed(rne_shift((((vertex_axis(vertex[i], ky) <<< 3) - wide_t'($signed(ray.org_y))) <<< 20)
                                          - wide_t'($signed(ray.shear_y)) * rel_z[i], 20), 21);
    end
    edge_fn[0] = sheared_x[2] * sheared_y[1] - sheared_y[2] * sheared_x[1];
    edge_fn[1] = sheared_x[0] * sheared_y[2] - sheared_y[0] * sheared_x[2];
    edge_fn[2] = sheared_x[1] * sheared_y[0] - sheared_y[1] * sheared_x[0];
    det        = edge_fn[0] + edge_fn[1] + edge_fn[2];
    depth      = edge_fn[0] * rel_z[0] + edge_fn[1] * rel_z[1] + edge_fn[2] * rel_z[2];
  endfunction

  function automatic bit edges_pass(wide_t edge_fn [3]);
    return (edge_fn[0] >= 0 && edge_fn[1] >= 0 && edge_fn[2] >= 0) ||
           (edge_fn[0] <= 0 && edge_fn[1] <= 0 && edge_fn[2] <= 0);
  endfunction

  function automatic wide_t magnitude(wide_t x);
    return (x < 0) ? -x : x;
  endfunction

  // Seed r0 of a normalised determinant m (Specification, Division)
  function automatic wide_t seed_of(wide_t norm);
    int index;
    index = int'(norm[22:17]);
    return wide_t'(seed_c0(index)) - rne_shift(wide_t'(seed_c1(index)) * rne_shift(wide_t'(norm[16:0]), 7), 16);
  endfunction

  // Distance quotient s (Specification, Division), 25 fraction bits
  function automatic wide_t distance_quotient(wide_t det_abs, wide_t depth_abs);
    wide_t norm;
    wide_t depth_norm;
    wide_t recip;
    wide_t correction;
    norm       = sat_unsigned(rne_shift(det_abs <<< (44 - lead_one(det_abs)), 21), 24);
    depth_norm = sat_unsigned(rne_shift(depth_abs <<< (65 - lead_one(depth_abs)), 42), 24);
    recip      = seed_of(norm);
    correction = (wide_t'(1) <<< 27) - rne_shift(norm * recip, 14);
    return rne_shift(rne_shift(depth_norm * recip, 14) * correction, 27);
  endfunction

  // Bits 22 to 0 of Vn r0 or Wn r0 are exactly 2^21, a tie that rounds down
  // to the even bit 22
  function automatic bit weight_tie(wide_t det_abs, wide_t edge_abs);
    wide_t norm;
    wide_t weight_norm;
    int    shift;
    shift       = 44 - lead_one(det_abs);
    norm        = sat_unsigned(rne_shift(det_abs <<< shift, 21), 24);
    weight_norm = sat_unsigned(rne_shift(edge_abs <<< shift, 21), 24);
    return ((weight_norm * seed_of(norm)) & ((wide_t'(1) <<< 23) - 1)) == (wide_t'(1) <<< 21);
  endfunction

  // Vertex from ray-axis coordinates (along kx, ky, kz)
  function automatic logic [47:0] ray_vertex(int x, int y, int z, logic [1:0] kz, logic swap);
    int position [3];
    int kx;
    int ky;
    axes(kz, swap, kx, ky);
    position[kx]      = x;
    position[ky]      = y;
    position[int'(kz)] = z;
    return pack_vertex(position[0], position[1], position[2]);
  endfunction

  function automatic ray_consts_t fixed_ray(int org_x, int org_y, int org_z, int shear_x, int shear_y,
                                            logic [31:0] shear_z);
    ray_consts_t ray;
    ray.kz      = 2'(rand_range(0, 2));
    ray.swap    = 1'(rand32());
    ray.org_x   = 21'(org_x);
    ray.org_y   = 21'(org_y);
    ray.org_z   = 21'(org_z);
    ray.shear_x = 22'(shear_x);
    ray.shear_y = 22'(shear_y);
    ray.shear_z = shear_z;
    ray.scale   = 6'(rand_range(-4, 4));
    ray.tmin    = 32'hFF80_0000;
    ray.tmax    = FP32_POS_INF;
    return ray;
  endfunction

  function automatic logic [31:0] random_sz();
    return {1'b0, 8'(127 + rand_range(-6, 6)), 23'(rand32())};
  endfunction

  // Last case built, hit in any vertex order and either winding
  ray_consts_t last_built;

  function automatic void add_built_hit(logic [47:0] p [3]);
    int order;
    order = rand_range(0, 2);
    if (chance(50)) add_item(p[order], p[(order + 1) % 3], p[(order + 2) % 3], last_built, EXPECT_HIT);
    else add_item(p[order], p[(order + 2) % 3], p[(order + 1) % 3], last_built, EXPECT_HIT);
  endfunction

  // |det| of 1 to 4095, below the 64 that integer corners give without a
  // shear. Sx = -1/8 and Sy = 1/64 map P0 + (0, 0, 1) to (1, 0) and P0 +
  // (-m, 0, 8m) to (0, -m) in eighths, so det = m, and an origin depth units
  // behind P0 puts P0 on the ray with T = m depth.
  function automatic bit small_det_case(int m, int depth, output logic [47:0] p [3]);
    wide_t edge_fn [3];
    wide_t det;
    wide_t depth_t;
    int    x0;
    int    y0;
    int    z0;
    x0 = rand_range(-30000 + m, 30000);
    y0 = rand_range(-30000, 30000);
    z0 = rand_range(-30000, 30000 - 8 * m);
    last_built = fixed_ray(8 * x0 + int'(rne_shift(wide_t'(depth), 3)), 8 * y0 - int'(rne_shift(wide_t'(depth), 6)),
                           8 * z0 - depth, -(1 << 17), 1 << 14, random_sz());
    p[0] = ray_vertex(x0, y0, z0, last_built.kz, last_built.swap);
    p[1] = ray_vertex(x0, y0, z0 + 1, last_built.kz, last_built.swap);
    p[2] = ray_vertex(x0 - m, y0, z0 + 8 * m, last_built.kz, last_built.swap);
    tile_terms(p[0], p[1], p[2], last_built, edge_fn, det, depth_t);
    return magnitude(det) == wide_t'(m) && edges_pass(edge_fn) && depth_t == det * depth;
  endfunction

  // Leading ones of |det| at bits 0 to 11 and of |T| at bits 0 to 29
  task automatic make_small_det();
    logic [47:0] p [3];
    int          m;
    int          depth;
    int          tries;
    for (int det_bit = 0; det_bit <= 11; det_bit++) begin
      for (int depth_bit = 0; depth_bit <= 18; depth_bit++) begin
        for (int k = 0; k < 2; k++) begin
          m = (det_bit == 1) ? 2 + k : rand_range(1 << det_bit, (2 << det_bit) - 1);
          tries = 0;
          do begin
            depth = rand_range(1 << depth_bit, (2 << depth_bit) - 1);
            tries++;
          end while (!small_det_case(m, depth, p) && tries < 64);
          if (tries == 64) report_error($sformatf("no small-det case for det %0d, depth bit %0d", m, depth_bit));
          else add_built_hit(p);
        end
      end
    end
  endtask

  // Right triangle of legs a and b across the ray axis, with no shear:
  // det = 64 a b and T = det depth wherever the ray meets it
  function automatic bit plane_case(int leg_a, int leg_b, int depth, logic [31:0] shear_z,
                                    output logic [47:0] p [3]);
    wide_t  edge_fn [3];
    wide_t  det;
    wide_t  depth_t;
    int     x0;
    int     y0;
    int     z;
    longint along_a;
    longint along_b;
    x0 = rand_range(-32768, 32767 - leg_a);
    y0 = rand_range(-32768, 32767 - leg_b);
    z  = rand_range(-30000, 30000);
    along_a = longint'(rand_range(0, 8 * leg_a));
    along_b = longint'(rand_range(0, int'(longint'(8 * leg_b) * (8 * leg_a - along_a) / (8 * leg_a))));
    last_built = fixed_ray(8 * x0 + int'(along_a), 8 * y0 + int'(along_b), 8 * z - depth, 0, 0, shear_z);
    p[0] = ray_vertex(x0, y0, z, last_built.kz, last_built.swap);
    p[1] = ray_vertex(x0 + leg_a, y0, z, last_built.kz, last_built.swap);
    p[2] = ray_vertex(x0, y0 + leg_b, z, last_built.kz, last_built.swap);
    tile_terms(p[0], p[1], p[2], last_built, edge_fn, det, depth_t);
    return edges_pass(edge_fn) && depth_t == det * depth && depth_t != 0;
  endfunction

  function automatic int random_bits(int bit_position);
    return rand_range(1 << bit_position, (2 << bit_position) - 1);
  endfunction

  // Leading ones of |det| at bits 6 to 37 and of |T| up to bit 56
  task automatic make_plane_leads();
    logic [47:0] p [3];
    int          bits_a;
    for (int det_bit = 0; det_bit <= 30; det_bit++) begin
      for (int depth_bit = 0; depth_bit <= 18; depth_bit++) begin
        bits_a = (det_bit > 15) ? det_bit - 15 + rand_range(0, 30 - det_bit) : rand_range(0, det_bit);
        if (!plane_case(random_bits(bits_a), random_bits(det_bit - bits_a), random_bits(depth_bit),
                        random_sz(), p))
          report_error($sformatf("no plane case for det bit %0d, depth bit %0d", det_bit, depth_bit));
        else add_built_hit(p);
      end
    end
  endtask

  // Exact rounding ties of the FP32 distance. P = s sz_m (Specification,
  // Distance in FP32) with its leading one at bit lead rounds at bit lead -
  // 24. Choosing sz_m so that P's bits below that are exactly one half, with
  // the kept LSB odd or even, tests ties to even in each of the three
  // normalisations.
  task automatic make_ties(int count);
    logic [47:0]  p [3];
    wide_t        edge_fn [3];
    wide_t        det;
    wide_t        depth;
    wide_t        s;
    wide_t        s_odd;
    wide_t        low;
    wide_t        high;
    wide_t        sz_m;
    wide_t        product;
    wide_t        kept;
    tile_result_t reference;
    int           zeros;
    int           round_bit;
    int           step_log2;
    int           bits_a;
    int           det_bit;
    int           made [3][2];
    made = '{'{0, 0}, '{0, 0}, '{0, 0}};
    for (int n = 0; n < count; n++) begin
      det_bit = rand_range(0, 30);
      bits_a  = (det_bit > 15) ? det_bit - 15 + rand_range(0, 30 - det_bit) : rand_range(0, det_bit);
      if (!plane_case(random_bits(bits_a), random_bits(det_bit - bits_a), random_bits(rand_range(2, 18)),
                      32'h3F80_0000, p)) continue;
      tile_terms(p[0], p[1], p[2], last_built, edge_fn, det, depth);
      s     = distance_quotient(magnitude(det), magnitude(depth));
      zeros = 0;
      while (s[zeros] == 1'b0) zeros++;
      s_odd = s >>> zeros;
      for (int lead = 47; lead <= 49; lead++) begin
        for (int odd = 0; odd < 2; odd++) begin
          // sz_m = 2^step_log2 times an odd k with s_odd k = 1 + 2 odd mod 4
          round_bit = lead - 24;
          step_log2 = round_bit - zeros;
          if (step_log2 < 0) continue;
          low  = (wide_t'(1) <<< lead) / s + 1;
          if (low < (wide_t'(1) <<< 23)) low = wide_t'(1) <<< 23;
          high = ((wide_t'(2) <<< lead) - 1) / s;
          if (high >= (wide_t'(1) <<< 24)) high = (wide_t'(1) <<< 24) - 1;
          low  = (low + (wide_t'(1) <<< step_log2) - 1) >>> step_log2;
          high = high >>> step_log2;
          if (high - low < 8) continue;
          sz_m = low + wide_t'(rand_range(0, int'((high - low - 4) > 1000 ? 1000 : high - low - 4)));
          while (sz_m[0] == 1'b0 || ((s_odd * sz_m) & 3) != wide_t'(1 + 2 * odd)) sz_m++;
          sz_m    = sz_m <<< step_log2;
          product = s * sz_m;
          last_built.shear_z = {1'b0, 8'(127 + rand_range(-4, 4)), sz_m[22:0]};
          reference = triangle_test(p[0], p[1], p[2], last_built);
          kept = (product >>> (round_bit + 1)) + wide_t'(odd);
          if (lead_one(product) != lead || product[round_bit] != 1'b1 ||
              (product & ((wide_t'(1) <<< round_bit) - 1)) != 0 || !reference.found ||
              reference.t[22:0] != kept[22:0])
            report_error($sformatf("tie case %0d: s %h sz_m %h product %h, model t %h", n, s, sz_m, product,
                                   reference.t));
          add_built_hit(p);
          made[lead - 47][odd]++;
        end
      end
    end
    for (int lead = 47; lead <= 49; lead++) begin
      for (int odd = 0; odd < 2; odd++) begin
        $display("ties with P's leading one at bit %0d, kept LSB %0d: %0d", lead, odd, made[lead - 47][odd]);
        if (made[lead - 47][odd] < count / 8) report_error("too few tie cases");
      end
    end
  endtask

  // Corners of triangles whose |det| has 25 or more leading ones: the
  // normalised determinant and the weight of the hit corner round up to
  // 2^24 and saturate to 0xFFFFFF
  task automatic make_saturating(int rounds);
    logic [47:0] p [3];
    wide_t       edge_fn [3];
    wide_t       det;
    wide_t       depth_t;
    int          corner;
    int          depth;
    int          leg_a;
    int          leg_b;
    int          x [3];
    int          y [3];
    int          z;
    for (int n = 0; n < rounds; n++) begin
      for (int bits_a = 12; bits_a <= 15; bits_a++) begin
        for (int bits_b = 25 - bits_a; bits_b <= 15; bits_b++) begin
          // Legs (2^a, 1) and (1, 2^b): det = 64 (2^(a+b) - 1)
          leg_a = 1 << bits_a;
          leg_b = 1 << bits_b;
          x[1]  = rand_range(-32768, 32767 - leg_a);
          y[1]  = rand_range(-32768, 32766 - leg_b);
          z     = rand_range(-30000, 30000);
          x[0]  = x[1] + leg_a;
          y[0]  = y[1] + 1;
          x[2]  = x[1] + 1;
          y[2]  = y[1] + leg_b;
          corner = n % 3;
          depth  = random_bits(rand_range(0, 18));
          last_built = fixed_ray(8 * x[corner], 8 * y[corner], 8 * z - depth, 0, 0, random_sz());
          for (int i = 0; i < 3; i++) p[i] = ray_vertex(x[i], y[i], z, last_built.kz, last_built.swap);
          tile_terms(p[0], p[1], p[2], last_built, edge_fn, det, depth_t);
          if (magnitude(det) != 64 * ((wide_t'(1) <<< (bits_a + bits_b)) - 1) || edge_fn[corner] != det)
            report_error($sformatf("saturating case %0d: det %0d, edge_fn %0d", n, det, edge_fn[corner]));
          add_built_hit(p);
        end
      end
    end
  endtask

  // Searched corners in all six vertex orders, from random axes, scales and
  // Sz. The tie vertex is P2, P1 and P0 in turn, so each weight path meets it.
  task automatic make_searched(int rounds);
    logic [47:0] p [3];
    wide_t       edge_fn [3];
    wide_t       det;
    wide_t       depth;
    int          vertex [3][3];
    int          origin [3];
    int          shear [2];
    bit          holds;
    for (int n = 0; n < rounds; n++) begin
      for (int which = 0; which < SEARCHED_CASES; which++) begin
        searched_case(which, vertex, origin, shear);
        last_built = fixed_ray(origin[0], origin[1], origin[2], shear[0], shear[1], random_sz());
        for (int i = 0; i < 3; i++)
          p[i] = ray_vertex(vertex[i][0], vertex[i][1], vertex[i][2], last_built.kz, last_built.swap);
        tile_terms(p[0], p[1], p[2], last_built, edge_fn, det, depth);
        if (which == 0) holds = magnitude(depth) == 1;
        else holds = weight_tie(magnitude(det), magnitude(edge_fn[2]));
        if (!edges_pass(edge_fn) || !holds)
          report_error($sformatf("searched case %0d: det %0d, T %0d", which, det, depth));
        for (int order = 0; order < 3; order++) begin
          add_item(p[order], p[(order + 1) % 3], p[(order + 2) % 3], last_built, EXPECT_HIT);
          add_item(p[order], p[(order + 2) % 3], p[(order + 1) % 3], last_built, EXPECT_HIT);
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_drained();
    while (pending.size() > 0 || in_flight.size() > 0 || constants_next) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // The reset changes at a falling edge, clear of the edges that sample it
  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_seed(seed);
    rst_n          = 1'b0;
    tri_valid      = 1'b0;
    $display("tile_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    issue_enable = 1'b1;

    case (test_name)
      "random": begin
        make_random(30000);
        wait_drained();
        gap_percent = 40;
        make_random(10000);
        wait_drained();
      end
      "directions": begin
        make_directions(100);
        wait_drained();
      end
      "depth": begin
        make_depth(3000);
        wait_drained();
      end
      "shared": begin
        make_shared(1200);
        wait_drained();
      end
      "range": begin
        make_range(800);
        wait_drained();
      end
      "special": begin
        make_special(600);
        wait_drained();
      end
      "corners": begin
        make_small_det();
        make_plane_leads();
        make_ties(150);
        make_saturating(6);
        make_searched(20);
        wait_drained();
      end
      "reset": begin
        // Resets of one to 40 cycles cut into full-rate traffic
        for (int round = 0; round < 40; round++) begin
          make_random(rand_range(10, 60));
          repeat (rand_range(1, 60)) @(posedge clk);
          issue_enable = 1'b0;
          apply_reset((round < 25) ? round + 1 : rand_range(1, 40));
          pending.delete();
          issue_enable = 1'b1;
        end
        make_random(2000);
        wait_drained();
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("hits %0d of %0d triangles checked (%0d cases expecting a hit)", hits_seen, items_checked,
             hits_expected);
    if (hits_seen == 0) report_error("no triangle was hit");
    if (items_checked == 0) report_error("no triangle was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run did not finish in %0d ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
