// ============================================================================
// job_intake.sv : job register, conversion, credits and job table
// ============================================================================

module job_intake
  import intersector_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ready_rst_n,
  input  logic           test_enable,

  input  logic           job_valid,
  output logic           job_ready,
  input  logic [287:0]   job_data,

  input  logic           stall,
  input  logic [4:0]     queue_occupancy,
  input  logic           job_done,

  output logic           accept,
  output logic [5:0]     leaf_slot,
  output logic [1:0]     axis_kz,
  output logic           axis_swap,

  output logic           ray_valid,
  output ray_constants_t ray_constants,

  output logic           capture_valid,
  output logic           capture_any_hit,
  output logic           west_valid,
  output logic           west_any_hit,

  output logic [15:0]    head_ray_id,
  output logic           jobs_pending
);

  // ==========================================================================
  // Job fields
  // ==========================================================================

  typedef struct packed {
    logic        any_hit;
    logic [5:0]  leaf_scale;
    logic [5:0]  leaf_slot;
    logic        swap;
    logic [1:0]  kz;
    logic [31:0] tmax;
    logic [31:0] tmin;
    logic [31:0] shear_z;
    logic [31:0] shear_y;
    logic [31:0] shear_x;
    logic [31:0] org_z;
    logic [31:0] org_y;
    logic [31:0] org_x;
    logic [15:0] ray_id;
  } job_t;

  localparam int PIPE_STAGES   = 24;
  localparam int CAPTURE_STAGE = 21;
  localparam int TABLE_DEPTH   = 16;

  // ==========================================================================
  // Job register
  // ==========================================================================

  // job_data has little time left inside the block, so it goes straight to
  // the flops, and the gate is enabled by the ready register alone
  logic job_clk;
  job_t job_q;
  logic accept_q;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_ready),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_q <= job_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= job_valid & job_ready;
    end
  end

  assign accept    = accept_q;
  assign leaf_slot = job_q.leaf_slot;
  assign axis_kz   = job_q.kz;
  assign axis_swap = job_q.swap;

  // ==========================================================================
  // Slot phase and job_ready
  // ==========================================================================

  logic       slot_second_q;
  logic       any_hit_hold_q;
  logic       head_any_hit;
  logic [4:0] table_count_q;
  logic       hold_now;
  logic [5:0] credits_used;
  logic       credit_ok;
  logic       ready_next;

  // Reset leaves the slot in its second cycle, so the first cycle after the
  // release opens a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_second_q <= 1'b1;
    end else begin
      slot_second_q <= ~slot_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_hit_hold_q <= 1'b0;
    end else if (accept_q && job_q.any_hit) begin
      any_hit_hold_q <= 1'b1;
    end else if (job_done && head_any_hit) begin
      any_hit_hold_q <= 1'b0;
    end
  end

  // A job accepted at the last edge is not yet in the table
  assign hold_now     = any_hit_hold_q | (accept_q & job_q.any_hit);
  assign credits_used = 6'(table_count_q) + 6'(accept_q) + 6'(queue_occupancy);
  assign credit_ok    = credits_used < 6'd16;
  assign ready_next   = rst_n & slot_second_q & ~stall & ~hold_now & credit_ok;

  // Registered, and cleared by the early reset one cycle ahead of the logic
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Origin order
  // ==========================================================================

  logic [31:0] origin_kx;
  logic [31:0] origin_ky;
  logic [31:0] origin_kz;

  // kx = (kz + 1) mod 3 and ky = (kz + 2) mod 3, exchanged by swap
  always_comb begin
    unique case ({job_q.kz, job_q.swap})
      3'b000: {origin_kx, origin_ky, origin_kz} = {job_q.org_y, job_q.org_z, job_q.org_x};
      3'b001: {origin_kx, origin_ky, origin_kz} = {job_q.org_z, job_q.org_y, job_q.org_x};
      3'b010: {origin_kx, origin_ky, origin_kz} = {job_q.org_z, job_q.org_x, job_q.org_y};
      3'b011: {origin_kx, origin_ky, origin_kz} = {job_q.org_x, job_q.org_z, job_q.org_y};
      3'b100: {origin_kx, origin_ky, origin_kz} = {job_q.org_x, job_q.org_y, job_q.org_z};
      3'b101: {origin_kx, origin_ky, origin_kz} = {job_q.org_y, job_q.org_x, job_q.org_z};
      default: {origin_kx, origin_ky, origin_kz} = {job_q.org_x, job_q.org_y, job_q.org_z};
    endcase
  end

  // ==========================================================================
  // FP32 to fixed point
  // ==========================================================================

  // value * 2^(150 - base) rounded to nearest even, as a 21-bit (narrow) or
  // 22-bit signed result in the low bits. The right shift of the 24-bit
  // significand is base - exponent.
  function automatic logic [21:0] fixed_from_float(
    input logic [31:0] value,
    input logic [9:0]  base,
    input logic        narrow
  );
    logic        sign;
    logic [7:0]  exponent;
    logic [23:0] significand;
    logic [9:0]  shift;
    logic        not_a_number;
    logic        to_zero;
    logic        saturate;
    logic [47:0] shifted;
    logic [23:0] magnitude;
    logic        guard;
    logic        sticky;
    logic        increment;
    logic [23:0] rounded;
    logic [21:0] largest;
    logic [21:0] smallest;
    logic        overflow;

    sign        = value[31];
    exponent    = value[30:23];
    significand = {1'b1, value[22:0]};
    shift       = base - {2'b00, exponent};

    // NaN, zero and denormals read as zero
    not_a_number = (exponent == 8'hFF) && (value[22:0] != 23'd0);
    to_zero      = not_a_number || (exponent == 8'd0) || (!shift[9] && (shift[8:5] != 4'd0));

    // Shifts of 3 (narrow) or 2 and less give at least 2^20 or 2^21
    if (narrow) begin
      saturate = $signed(shift) <= $signed(10'd3);
    end else begin
      saturate = $signed(shift) <= $signed(10'd2);
    end

    shifted   = {significand, 24'd0} >> shift[4:0];
    magnitude = shifted[47:24];
    guard     = shifted[23];
    sticky    = shifted[22:0] != 23'd0;
    increment = guard & (sticky | magnitude[0]);

    // Negation folded into the rounding add: -(m + i) = ~m + !i
    rounded = (magnitude ^ {24{sign}}) + {23'd0, increment ^ sign};

    if (narrow) begin
      largest  = 22'h0F_FFFF;
      smallest = 22'h30_0000;
      overflow = !sign && (rounded[23:20] != 4'd0);
    end else begin
      largest  = 22'h1F_FFFF;
      smallest = 22'h20_0000;
      overflow = !sign && (rounded[23:21] != 3'd0);
    end

    if (to_zero) begin
      return 22'd0;
    end
    if (saturate) begin
      return sign ? smallest : largest;
    end
    if (overflow) begin
      return largest;
    end
    return rounded[21:0];
  endfunction

  // Denormals flush to zero of the same sign
  function automatic logic [31:0] flush_denormal(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return value;
  endfunction

  logic [9:0]  origin_base;
  logic [20:0] fixed_x;
  logic [20:0] fixed_y;
  logic [20:0] fixed_z;

  // Origin in leaf units with three fraction bits: base = 147 + leaf_scale
  assign origin_base = 10'd147 + {{4{job_q.leaf_scale[5]}}, job_q.leaf_scale};
  assign fixed_x     = 21'(fixed_from_float(origin_kx, origin_base, 1'b1));
  assign fixed_y     = 21'(fixed_from_float(origin_ky, origin_base, 1'b1));
  assign fixed_z     = 21'(fixed_from_float(origin_kz, origin_base, 1'b1));

  // ==========================================================================
  // Conversion register
  // ==========================================================================

  logic           convert_clk;
  ray_constants_t constants_next;

  always_comb begin
    constants_next.org_x   = fixed_x;
    constants_next.org_y   = fixed_y;
    constants_next.org_z   = fixed_z;
    constants_next.shear_x = fixed_from_float(job_q.shear_x, 10'd130, 1'b0);
    constants_next.shear_y = fixed_from_float(job_q.shear_y, 10'd130, 1'b0);
    constants_next.shear_z = flush_denormal(job_q.shear_z);
    constants_next.scale   = job_q.leaf_scale;
    constants_next.tmin    = flush_denormal(job_q.tmin);
    constants_next.tmax    = flush_denormal(job_q.tmax);
  end

  clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (accept_q),
    .test_enable (test_enable),
    .gated_clk   (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    ray_constants <= constants_next;
  end

  // ==========================================================================
  // Job pipeline
  // ==========================================================================

  // Stage k holds the job accepted k edges ago
  logic [PIPE_STAGES:1] stage_valid_q;
  logic [PIPE_STAGES:1] stage_any_hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q   <= '0;
      stage_any_hit_q <= '0;
    end else begin
      stage_valid_q   <= {stage_valid_q[PIPE_STAGES-1:1], accept_q};
      stage_any_hit_q <= {stage_any_hit_q[PIPE_STAGES-1:1], accept_q & job_q.any_hit};
    end
  end

  assign ray_valid       = stage_valid_q[1];
  assign capture_valid   = stage_valid_q[CAPTURE_STAGE];
  assign capture_any_hit = stage_any_hit_q[CAPTURE_STAGE];
  assign west_valid      = stage_valid_q[PIPE_STAGES];
  assign west_any_hit    = stage_any_hit_q[PIPE_STAGES];

  // ==========================================================================
  // Job table
  // ==========================================================================

  logic [3:0]  table_write_q;
  logic [3:0]  table_read_q;
  logic [TABLE_DEPTH-1:0][15:0] table_ray_id;
  logic [TABLE_DEPTH-1:0]       table_any_hit;

  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_table
    logic        entry_clk;
    logic [15:0] ray_id_q;
    logic        any_hit_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept_q && (table_write_q == 4'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ray_id_q  <= job_q.ray_id;
      any_hit_q <= job_q.any_hit;
    end

    assign table_ray_id[entry]  = ray_id_q;
    assign table_any_hit[entry] = any_hit_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_q <= 4'd0;
      table_read_q  <= 4'd0;
      table_count_q <= 5'd0;
    end else begin
      table_write_q <= table_write_q + 4'(accept_q);
      table_read_q  <= table_read_q + 4'(job_done);
      table_count_q <= table_count_q + 5'(accept_q) - 5'(job_done);
    end
  end

  assign head_ray_id  = table_ray_id[table_read_q];
  assign head_any_hit = table_any_hit[table_read_q];
  assign jobs_pending = accept_q | (table_count_q != 5'd0);

endmodule
