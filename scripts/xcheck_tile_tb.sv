// ============================================================================
// xcheck_tile_tb.sv : tile control outputs known after reset
// ============================================================================

`timescale 1ps/1ps

module xcheck_tile_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int  CLK_HIGH_PS    = 455;
  localparam int  CLK_LOW_PS     = 454;
  localparam int  RESET_CYCLES   = 24;
  localparam int  CHECK_EDGES    = 1;
  localparam int  RUN_CYCLES     = 200;
  localparam int  TRIANGLES      = 12;

  logic         clk;
  logic         rst_n;
  logic         tri_valid;
  logic [47:0]  tri_p0;
  logic [47:0]  tri_p1;
  logic [47:0]  tri_p2;
  logic [1:0]   ray_kz;
  logic         ray_swap;
  logic [20:0]  ray_org_x;
  logic [20:0]  ray_org_y;
  logic [20:0]  ray_org_z;
  logic [21:0]  ray_shear_x;
  logic [21:0]  ray_shear_y;
  logic [31:0]  ray_shear_z;
  logic [5:0]   ray_scale;
  logic [31:0]  ray_tmin;
  logic [31:0]  ray_tmax;
  wire          hit_valid;
  wire          hit_found;
  wire  [31:0]  hit_t;
  wire  [15:0]  hit_u;
  wire  [15:0]  hit_v;
  wire  [3:0]   scan_out;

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

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_PS) clk = 1'b1;
      #(CLK_HIGH_PS) clk = 1'b0;
    end
  end

  int clk_edges;
  initial clk_edges = 0;
  always @(posedge clk) clk_edges++;

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------
  // The tile's reset is synchronous and reaches hit_valid and hit_found
  // directly, so both must be known from the first edge in reset. The hit
  // data may stay X until a triangle has passed.
  int unknown_count;
  initial unknown_count = 0;

  task automatic report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("violation: %s is %b at %0t ps", name, value, $time);
      end
    end
  endtask

  int results;
  initial results = 0;

  always @(negedge clk) begin
    if (clk_edges >= CHECK_EDGES) begin
      report_unknown("hit_valid", hit_valid);
      report_unknown("hit_found", hit_found);
    end
    if (hit_valid === 1'b1) begin
      results++;
      report_unknown("hit_t", ^hit_t);
      report_unknown("hit_u", ^hit_u);
      report_unknown("hit_v", ^hit_v);
    end
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The tile takes the top's internal reset, which is low for as long as
  // rst_n at the top (Interface, Reset).
  initial begin
    rst_n = 1'b0;
    wait (clk_edges == RESET_CYCLES);
    #200;
    rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Triangles
  // --------------------------------------------------------------------------
  // Each input group is known only at the edge that samples it, the vertex
  // group at edge T and the constant group at T + 1, and X in between, so
  // that no control output can lean on a stale operand.
  task automatic release_inputs(input bit vertex, input bit constant);
    if (vertex) begin
      {tri_p0, tri_p1, tri_p2, ray_kz, ray_swap} = 'x;
    end
    if (constant) begin
      {ray_org_x, ray_org_y, ray_org_z, ray_shear_x, ray_shear_y} = 'x;
      {ray_shear_z, ray_scale, ray_tmin, ray_tmax} = 'x;
    end
  endtask

  task automatic offer_triangle();
    tri_valid = 1'b1;
    tri_p0    = {$urandom(), 16'($urandom())};
    tri_p1    = {$urandom(), 16'($urandom())};
    tri_p2    = {$urandom(), 16'($urandom())};
    ray_kz    = 2'($urandom_range(2, 0));
    ray_swap  = 1'($urandom());
    @(posedge clk);
    #1;
    tri_valid   = 1'b0;
    release_inputs(1'b1, 1'b0);
    ray_org_x   = 21'($urandom());
    ray_org_y   = 21'($urandom());
    ray_org_z   = 21'($urandom());
    ray_shear_x = 22'($urandom());
    ray_shear_y = 22'($urandom());
    ray_shear_z = {1'b0, 8'($urandom_range(140, 110)), 23'($urandom())};
    ray_scale   = 6'($urandom_range(4, 0));
    ray_tmin    = 32'd0;
    ray_tmax    = 32'h7f80_0000;
    @(posedge clk);
    #1;
    release_inputs(1'b0, 1'b1);
  endtask

  initial begin
    tri_valid = 1'b0;
    release_inputs(1'b1, 1'b1);
    wait (rst_n === 1'b1);
    repeat (2) @(posedge clk);
    #1;
    for (int triangle = 0; triangle < TRIANGLES; triangle++) begin
      offer_triangle();
      repeat ($urandom_range(2, 0)) @(posedge clk);
      #1;
    end
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------
  initial begin
    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xcheck: %0d clk edges, %0d of %0d triangles returned, %0d unknown samples",
             clk_edges, results, TRIANGLES, unknown_count);
    if (results != TRIANGLES) begin
      $display("violation: %0d hit_valid pulses for %0d triangles", results, TRIANGLES);
    end
    if (unknown_count != 0 || results != TRIANGLES) begin
      $error("xcheck FAILED");
    end
    else begin
      $display("xcheck passed");
    end
    $finish;
  end

endmodule
