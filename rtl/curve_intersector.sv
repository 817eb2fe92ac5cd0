// ============================================================================
// curve_intersector.sv : curve intersector top level
// ============================================================================

module curve_intersector
  import intersector_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [287:0] job_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [7:0]   fill_addr,
  input  logic [511:0] fill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [111:0] res_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  localparam int NUM_BANKS = NUM_TILES / 4;
  localparam int MAX_TILES = 16;

  // Third-stage reset copies: one for each unit, then one for each tile
  localparam int RESET_INTAKE    = 0;
  localparam int RESET_BUFFER    = 1;
  localparam int RESET_BROADCAST = 2;
  localparam int RESET_REDUCTION = 3;
  localparam int RESET_QUEUE     = 4;
  localparam int RESET_CONTROL   = 5;
  localparam int RESET_TILE      = 6;
  localparam int RESET_COPIES    = RESET_TILE + NUM_TILES;

  // ==========================================================================
  // Clocks, resets and test
  // ==========================================================================

  logic                    ready_rst_n;
  logic [RESET_COPIES-1:0] unit_rst_n;
  logic [NUM_TILES-1:0]    tile_rst_n;
  logic                    apb_ready_rst_n;
  logic [0:0]              apb_rst_n;
  logic                    test_enable;

  reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_reset_sync (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .early_reset_n (ready_rst_n),
    .reset_n       (unit_rst_n)
  );

  reset_sync #(
    .COPIES (1)
  ) u_apb_reset_sync (
    .clk           (pclk),
    .reset_in_n    (presetn),
    .early_reset_n (apb_ready_rst_n),
    .reset_n       (apb_rst_n)
  );

  assign tile_rst_n  = unit_rst_n[RESET_TILE +: NUM_TILES];

  // Clock gates pass the clock in every test cycle, shift and capture alike
  assign test_enable = scan_en | test_mode;

  // ==========================================================================
  // Job intake
  // ==========================================================================

  logic           stall;
  logic [4:0]     queue_occupancy;
  logic           job_done;
  logic           accept;
  logic [5:0]     leaf_slot;
  logic [1:0]     axis_kz;
  logic           axis_swap;
  logic           ray_valid;
  ray_constants_t ray_constants;
  logic           capture_valid;
  logic           capture_any_hit;
  logic           west_valid;
  logic           west_any_hit;
  logic [15:0]    head_ray_id;
  logic           jobs_pending;

  job_intake u_job_intake (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_INTAKE]),
    .ready_rst_n     (ready_rst_n),
    .test_enable     (test_enable),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_data        (job_data),
    .stall           (stall),
    .queue_occupancy (queue_occupancy),
    .job_done        (job_done),
    .accept          (accept),
    .leaf_slot       (leaf_slot),
    .axis_kz         (axis_kz),
    .axis_swap       (axis_swap),
    .ray_valid       (ray_valid),
    .ray_constants   (ray_constants),
    .capture_valid   (capture_valid),
    .capture_any_hit (capture_any_hit),
    .west_valid      (west_valid),
    .west_any_hit    (west_any_hit),
    .head_ray_id     (head_ray_id),
    .jobs_pending    (jobs_pending)
  );

  // ==========================================================================
  // Block buffer
  // ==========================================================================

  logic                        fill_accept;
  logic [NUM_BANKS-1:0][511:0] bank_data;

  block_buffer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_block_buffer (
    .clk         (clk),
    .rst_n       (unit_rst_n[RESET_BUFFER]),
    .ready_rst_n (ready_rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_accept (fill_accept),
    .read_enable (accept),
    .read_slot   (leaf_slot),
    .bank_data   (bank_data)
  );

  // ==========================================================================
  // Ray broadcast
  // ==========================================================================

  logic           [NUM_BANKS-1:0]      vertex_valid;
  logic           [NUM_BANKS-1:0][1:0] vertex_kz;
  logic           [NUM_BANKS-1:0]      vertex_swap;
  ray_constants_t [NUM_BANKS-1:0]      bank_constants;

  ray_broadcast #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ray_broadcast (
    .clk            (clk),
    .rst_n          (unit_rst_n[RESET_BROADCAST]),
    .test_enable    (test_enable),
    .accept         (accept),
    .axis_kz        (axis_kz),
    .axis_swap      (axis_swap),
    .ray_valid      (ray_valid),
    .ray_constants  (ray_constants),
    .vertex_valid   (vertex_valid),
    .vertex_kz      (vertex_kz),
    .vertex_swap    (vertex_swap),
    .bank_constants (bank_constants)
  );

  // ==========================================================================
  // Tile vertices
  // ==========================================================================

  // Tile i tests triangle i mod 4 of block i / 4. Triangles 0 and 1 take
  // quad A from the low SRAM, triangles 2 and 3 quad B from the high one.
  logic [MAX_TILES-1:0][47:0] tile_p0;
  logic [MAX_TILES-1:0][47:0] tile_p1;
  logic [MAX_TILES-1:0][47:0] tile_p2;
  logic [NUM_BANKS-1:0][29:0] segment;

  for (genvar tile = 0; tile < MAX_TILES; tile++) begin : g_vertex
    localparam int BANK    = (tile < NUM_TILES) ? tile / 4 : 0;
    localparam int QUAD    = (tile % 4) / 2;
    localparam int SECOND  = tile % 2;

    logic [191:0] quad;

    assign quad = bank_data[BANK][QUAD*256 +: 192];

    assign tile_p0[tile] = quad[47:0];
    assign tile_p1[tile] = (SECOND != 0) ? quad[143:96] : quad[95:48];
    assign tile_p2[tile] = (SECOND != 0) ? quad[191:144] : quad[143:96];
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_segment
    assign segment[bank] = bank_data[bank][221:192];
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [MAX_TILES-1:0]       hit_valid;
  logic [MAX_TILES-1:0]       hit_found;
  logic [MAX_TILES-1:0][31:0] hit_t;
  logic [MAX_TILES-1:0][15:0] hit_u;
  logic [MAX_TILES-1:0][15:0] hit_v;
  logic                       bank_3_valid;
  logic [1:0]                 bank_3_kz;
  logic                       bank_3_swap;
  ray_constants_t             bank_3_constants;

  assign bank_3_valid     = (NUM_BANKS == 4) && vertex_valid[NUM_BANKS-1];
  assign bank_3_kz        = vertex_kz[NUM_BANKS-1];
  assign bank_3_swap      = vertex_swap[NUM_BANKS-1];
  assign bank_3_constants = bank_constants[NUM_BANKS-1];

  triangle_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .tri_valid   (vertex_valid[0]),
    .tri_p0      (tile_p0[0]),
    .tri_p1      (tile_p1[0]),
    .tri_p2      (tile_p2[0]),
    .ray_kz      (vertex_kz[0]),
    .ray_swap    (vertex_swap[0]),
    .ray_org_x   (bank_constants[0].org_x),
    .ray_org_y   (bank_constants[0].org_y),
    .ray_org_z   (bank_constants[0].org_z),
    .ray_shear_x (bank_constants[0].shear_x),
    .ray_shear_y (bank_constants[0].shear_y),
    .ray_shear_z (bank_constants[0].shear_z),
    .ray_scale   (bank_constants[0].scale),
    .ray_tmin    (bank_constants[0].tmin),
    .ray_tmax    (bank_constants[0].tmax),
    .hit_valid   (hit_valid[0]),
    .hit_found   (hit_found[0]),
    .hit_t       (hit_t[0]),
    .hit_u       (hit_u[0]),
    .hit_v       (hit_v[0])
  );

  triangle_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .tri_valid   (vertex_valid[0]),
    .tri_p0      (tile_p0[1]),
    .tri_p1      (tile_p1[1]),
    .tri_p2      (tile_p2[1]),
    .ray_kz      (vertex_kz[0]),
    .ray_swap    (vertex_swap[0]),
    .ray_org_x   (bank_constants[0].org_x),
    .ray_org_y   (bank_constants[0].org_y),
    .ray_org_z   (bank_constants[0].org_z),
    .ray_shear_x (bank_constants[0].shear_x),
    .ray_shear_y (bank_constants[0].shear_y),
    .ray_shear_z (bank_constants[0].shear_z),
    .ray_scale   (bank_constants[0].scale),
    .ray_tmin    (bank_constants[0].tmin),
    .ray_tmax    (bank_constants[0].tmax),
    .hit_valid   (hit_valid[1]),
    .hit_found   (hit_found[1]),
    .hit_t       (hit_t[1]),
    .hit_u       (hit_u[1]),
    .hit_v       (hit_v[1])
  );

  triangle_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .tri_valid   (vertex_valid[0]),
    .tri_p0      (tile_p0[2]),
    .tri_p1      (tile_p1[2]),
    .tri_p2      (tile_p2[2]),
    .ray_kz      (vertex_kz[0]),
    .ray_swap    (vertex_swap[0]),
    .ray_org_x   (bank_constants[0].org_x),
    .ray_org_y   (bank_constants[0].org_y),
    .ray_org_z   (bank_constants[0].org_z),
    .ray_shear_x (bank_constants[0].shear_x),
    .ray_shear_y (bank_constants[0].shear_y),
    .ray_shear_z (bank_constants[0].shear_z),
    .ray_scale   (bank_constants[0].scale),
    .ray_tmin    (bank_constants[0].tmin),
    .ray_tmax    (bank_constants[0].tmax),
    .hit_valid   (hit_valid[2]),
    .hit_found   (hit_found[2]),
    .hit_t       (hit_t[2]),
    .hit_u       (hit_u[2]),
    .hit_v       (hit_v[2])
  );

  triangle_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .tri_valid   (vertex_valid[0]),
    .tri_p0      (tile_p0[3]),
    .tri_p1      (tile_p1[3]),
    .tri_p2      (tile_p2[3]),
    .ray_kz      (vertex_kz[0]),
    .ray_swap    (vertex_swap[0]),
    .ray_org_x   (bank_constants[0].org_x),
    .ray_org_y   (bank_constants[0].org_y),
    .ray_org_z   (bank_constants[0].org_z),
    .ray_shear_x (bank_constants[0].shear_x),
    .ray_shear_y (bank_constants[0].shear_y),
    .ray_shear_z (bank_constants[0].shear_z),
    .ray_scale   (bank_constants[0].scale),
    .ray_tmin    (bank_constants[0].tmin),
    .ray_tmax    (bank_constants[0].tmax),
    .hit_valid   (hit_valid[3]),
    .hit_found   (hit_found[3]),
    .hit_t       (hit_t[3]),
    .hit_u       (hit_u[3]),
    .hit_v       (hit_v[3])
  );

  triangle_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .tri_valid   (vertex_valid[1]),
    .tri_p0      (tile_p0[4]),
    .tri_p1      (tile_p1[4]),
    .tri_p2      (tile_p2[4]),
    .ray_kz      (vertex_kz[1]),
    .ray_swap    (vertex_swap[1]),
    .ray_org_x   (bank_constants[1].org_x),
    .ray_org_y   (bank_constants[1].org_y),
    .ray_org_z   (bank_constants[1].org_z),
    .ray_shear_x (bank_constants[1].shear_x),
    .ray_shear_y (bank_constants[1].shear_y),
    .ray_shear_z (bank_constants[1].shear_z),
    .ray_scale   (bank_constants[1].scale),
    .ray_tmin    (bank_constants[1].tmin),
    .ray_tmax    (bank_constants[1].tmax),
    .hit_valid   (hit_valid[4]),
    .hit_found   (hit_found[4]),
    .hit_t       (hit_t[4]),
    .hit_u       (hit_u[4]),
    .hit_v       (hit_v[4])
  );

  triangle_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .tri_valid   (vertex_valid[1]),
    .tri_p0      (tile_p0[5]),
    .tri_p1      (tile_p1[5]),
    .tri_p2      (tile_p2[5]),
    .ray_kz      (vertex_kz[1]),
    .ray_swap    (vertex_swap[1]),
    .ray_org_x   (bank_constants[1].org_x),
    .ray_org_y   (bank_constants[1].org_y),
    .ray_org_z   (bank_constants[1].org_z),
    .ray_shear_x (bank_constants[1].shear_x),
    .ray_shear_y (bank_constants[1].shear_y),
    .ray_shear_z (bank_constants[1].shear_z),
    .ray_scale   (bank_constants[1].scale),
    .ray_tmin    (bank_constants[1].tmin),
    .ray_tmax    (bank_constants[1].tmax),
    .hit_valid   (hit_valid[5]),
    .hit_found   (hit_found[5]),
    .hit_t       (hit_t[5]),
    .hit_u       (hit_u[5]),
    .hit_v       (hit_v[5])
  );

  triangle_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .tri_valid   (vertex_valid[1]),
    .tri_p0      (tile_p0[6]),
    .tri_p1      (tile_p1[6]),
    .tri_p2      (tile_p2[6]),
    .ray_kz      (vertex_kz[1]),
    .ray_swap    (vertex_swap[1]),
    .ray_org_x   (bank_constants[1].org_x),
    .ray_org_y   (bank_constants[1].org_y),
    .ray_org_z   (bank_constants[1].org_z),
    .ray_shear_x (bank_constants[1].shear_x),
    .ray_shear_y (bank_constants[1].shear_y),
    .ray_shear_z (bank_constants[1].shear_z),
    .ray_scale   (bank_constants[1].scale),
    .ray_tmin    (bank_constants[1].tmin),
    .ray_tmax    (bank_constants[1].tmax),
    .hit_valid   (hit_valid[6]),
    .hit_found   (hit_found[6]),
    .hit_t       (hit_t[6]),
    .hit_u       (hit_u[6]),
    .hit_v       (hit_v[6])
  );

  triangle_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .tri_valid   (vertex_valid[1]),
    .tri_p0      (tile_p0[7]),
    .tri_p1      (tile_p1[7]),
    .tri_p2      (tile_p2[7]),
    .ray_kz      (vertex_kz[1]),
    .ray_swap    (vertex_swap[1]),
    .ray_org_x   (bank_constants[1].org_x),
    .ray_org_y   (bank_constants[1].org_y),
    .ray_org_z   (bank_constants[1].org_z),
    .ray_shear_x (bank_constants[1].shear_x),
    .ray_shear_y (bank_constants[1].shear_y),
    .ray_shear_z (bank_constants[1].shear_z),
    .ray_scale   (bank_constants[1].scale),
    .ray_tmin    (bank_constants[1].tmin),
    .ray_tmax    (bank_constants[1].tmax),
    .hit_valid   (hit_valid[7]),
    .hit_found   (hit_found[7]),
    .hit_t       (hit_t[7]),
    .hit_u       (hit_u[7]),
    .hit_v       (hit_v[7])
  );

  triangle_tile u_tile_8 (
    .clk         (clk),
    .rst_n       (tile_rst_n[8]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:32]),
    .scan_out    (scan_out[35:32]),
    .tri_valid   (vertex_valid[2]),
    .tri_p0      (tile_p0[8]),
    .tri_p1      (tile_p1[8]),
    .tri_p2      (tile_p2[8]),
    .ray_kz      (vertex_kz[2]),
    .ray_swap    (vertex_swap[2]),
    .ray_org_x   (bank_constants[2].org_x),
    .ray_org_y   (bank_constants[2].org_y),
    .ray_org_z   (bank_constants[2].org_z),
    .ray_shear_x (bank_constants[2].shear_x),
    .ray_shear_y (bank_constants[2].shear_y),
    .ray_shear_z (bank_constants[2].shear_z),
    .ray_scale   (bank_constants[2].scale),
    .ray_tmin    (bank_constants[2].tmin),
    .ray_tmax    (bank_constants[2].tmax),
    .hit_valid   (hit_valid[8]),
    .hit_found   (hit_found[8]),
    .hit_t       (hit_t[8]),
    .hit_u       (hit_u[8]),
    .hit_v       (hit_v[8])
  );

  triangle_tile u_tile_9 (
    .clk         (clk),
    .rst_n       (tile_rst_n[9]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:36]),
    .scan_out    (scan_out[39:36]),
    .tri_valid   (vertex_valid[2]),
    .tri_p0      (tile_p0[9]),
    .tri_p1      (tile_p1[9]),
    .tri_p2      (tile_p2[9]),
    .ray_kz      (vertex_kz[2]),
    .ray_swap    (vertex_swap[2]),
    .ray_org_x   (bank_constants[2].org_x),
    .ray_org_y   (bank_constants[2].org_y),
    .ray_org_z   (bank_constants[2].org_z),
    .ray_shear_x (bank_constants[2].shear_x),
    .ray_shear_y (bank_constants[2].shear_y),
    .ray_shear_z (bank_constants[2].shear_z),
    .ray_scale   (bank_constants[2].scale),
    .ray_tmin    (bank_constants[2].tmin),
    .ray_tmax    (bank_constants[2].tmax),
    .hit_valid   (hit_valid[9]),
    .hit_found   (hit_found[9]),
    .hit_t       (hit_t[9]),
    .hit_u       (hit_u[9]),
    .hit_v       (hit_v[9])
  );

  triangle_tile u_tile_10 (
    .clk         (clk),
    .rst_n       (tile_rst_n[10]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[43:40]),
    .scan_out    (scan_out[43:40]),
    .tri_valid   (vertex_valid[2]),
    .tri_p0      (tile_p0[10]),
    .tri_p1      (tile_p1[10]),
    .tri_p2      (tile_p2[10]),
    .ray_kz      (vertex_kz[2]),
    .ray_swap    (vertex_swap[2]),
    .ray_org_x   (bank_constants[2].org_x),
    .ray_org_y   (bank_constants[2].org_y),
    .ray_org_z   (bank_constants[2].org_z),
    .ray_shear_x (bank_constants[2].shear_x),
    .ray_shear_y (bank_constants[2].shear_y),
    .ray_shear_z (bank_constants[2].shear_z),
    .ray_scale   (bank_constants[2].scale),
    .ray_tmin    (bank_constants[2].tmin),
    .ray_tmax    (bank_constants[2].tmax),
    .hit_valid   (hit_valid[10]),
    .hit_found   (hit_found[10]),
    .hit_t       (hit_t[10]),
    .hit_u       (hit_u[10]),
    .hit_v       (hit_v[10])
  );

  triangle_tile u_tile_11 (
    .clk         (clk),
    .rst_n       (tile_rst_n[11]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:44]),
    .scan_out    (scan_out[47:44]),
    .tri_valid   (vertex_valid[2]),
    .tri_p0      (tile_p0[11]),
    .tri_p1      (tile_p1[11]),
    .tri_p2      (tile_p2[11]),
    .ray_kz      (vertex_kz[2]),
    .ray_swap    (vertex_swap[2]),
    .ray_org_x   (bank_constants[2].org_x),
    .ray_org_y   (bank_constants[2].org_y),
    .ray_org_z   (bank_constants[2].org_z),
    .ray_shear_x (bank_constants[2].shear_x),
    .ray_shear_y (bank_constants[2].shear_y),
    .ray_shear_z (bank_constants[2].shear_z),
    .ray_scale   (bank_constants[2].scale),
    .ray_tmin    (bank_constants[2].tmin),
    .ray_tmax    (bank_constants[2].tmax),
    .hit_valid   (hit_valid[11]),
    .hit_found   (hit_found[11]),
    .hit_t       (hit_t[11]),
    .hit_u       (hit_u[11]),
    .hit_v       (hit_v[11])
  );
  // Bank 3 idles in the 12-tile build, whose leaves have three blocks
  triangle_tile u_tile_12 (
    .clk         (clk),
    .rst_n       (tile_rst_n[12 % NUM_TILES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[51:48]),
    .scan_out    (scan_out[51:48]),
    .tri_valid   (bank_3_valid),
    .tri_p0      (tile_p0[12]),
    .tri_p1      (tile_p1[12]),
    .tri_p2      (tile_p2[12]),
    .ray_kz      (bank_3_kz),
    .ray_swap    (bank_3_swap),
    .ray_org_x   (bank_3_constants.org_x),
    .ray_org_y   (bank_3_constants.org_y),
    .ray_org_z   (bank_3_constants.org_z),
    .ray_shear_x (bank_3_constants.shear_x),
    .ray_shear_y (bank_3_constants.shear_y),
    .ray_shear_z (bank_3_constants.shear_z),
    .ray_scale   (bank_3_constants.scale),
    .ray_tmin    (bank_3_constants.tmin),
    .ray_tmax    (bank_3_constants.tmax),
    .hit_valid   (hit_valid[12]),
    .hit_found   (hit_found[12]),
    .hit_t       (hit_t[12]),
    .hit_u       (hit_u[12]),
    .hit_v       (hit_v[12])
  );

  triangle_tile u_tile_13 (
    .clk         (clk),
    .rst_n       (tile_rst_n[13 % NUM_TILES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[55:52]),
    .scan_out    (scan_out[55:52]),
    .tri_valid   (bank_3_valid),
    .tri_p0      (tile_p0[13]),
    .tri_p1      (tile_p1[13]),
    .tri_p2      (tile_p2[13]),
    .ray_kz      (bank_3_kz),
    .ray_swap    (bank_3_swap),
    .ray_org_x   (bank_3_constants.org_x),
    .ray_org_y   (bank_3_constants.org_y),
    .ray_org_z   (bank_3_constants.org_z),
    .ray_shear_x (bank_3_constants.shear_x),
    .ray_shear_y (bank_3_constants.shear_y),
    .ray_shear_z (bank_3_constants.shear_z),
    .ray_scale   (bank_3_constants.scale),
    .ray_tmin    (bank_3_constants.tmin),
    .ray_tmax    (bank_3_constants.tmax),
    .hit_valid   (hit_valid[13]),
    .hit_found   (hit_found[13]),
    .hit_t       (hit_t[13]),
    .hit_u       (hit_u[13]),
    .hit_v       (hit_v[13])
  );

  triangle_tile u_tile_14 (
    .clk         (clk),
    .rst_n       (tile_rst_n[14 % NUM_TILES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:56]),
    .scan_out    (scan_out[59:56]),
    .tri_valid   (bank_3_valid),
    .tri_p0      (tile_p0[14]),
    .tri_p1      (tile_p1[14]),
    .tri_p2      (tile_p2[14]),
    .ray_kz      (bank_3_kz),
    .ray_swap    (bank_3_swap),
    .ray_org_x   (bank_3_constants.org_x),
    .ray_org_y   (bank_3_constants.org_y),
    .ray_org_z   (bank_3_constants.org_z),
    .ray_shear_x (bank_3_constants.shear_x),
    .ray_shear_y (bank_3_constants.shear_y),
    .ray_shear_z (bank_3_constants.shear_z),
    .ray_scale   (bank_3_constants.scale),
    .ray_tmin    (bank_3_constants.tmin),
    .ray_tmax    (bank_3_constants.tmax),
    .hit_valid   (hit_valid[14]),
    .hit_found   (hit_found[14]),
    .hit_t       (hit_t[14]),
    .hit_u       (hit_u[14]),
    .hit_v       (hit_v[14])
  );

  triangle_tile u_tile_15 (
    .clk         (clk),
    .rst_n       (tile_rst_n[15 % NUM_TILES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:60]),
    .scan_out    (scan_out[63:60]),
    .tri_valid   (bank_3_valid),
    .tri_p0      (tile_p0[15]),
    .tri_p1      (tile_p1[15]),
    .tri_p2      (tile_p2[15]),
    .ray_kz      (bank_3_kz),
    .ray_swap    (bank_3_swap),
    .ray_org_x   (bank_3_constants.org_x),
    .ray_org_y   (bank_3_constants.org_y),
    .ray_org_z   (bank_3_constants.org_z),
    .ray_shear_x (bank_3_constants.shear_x),
    .ray_shear_y (bank_3_constants.shear_y),
    .ray_shear_z (bank_3_constants.shear_z),
    .ray_scale   (bank_3_constants.scale),
    .ray_tmin    (bank_3_constants.tmin),
    .ray_tmax    (bank_3_constants.tmax),
    .hit_valid   (hit_valid[15]),
    .hit_found   (hit_found[15]),
    .hit_t       (hit_t[15]),
    .hit_u       (hit_u[15]),
    .hit_v       (hit_v[15])
  );

  // Chains of the top's own flops are stitched in layout
  assign scan_out[71:64] = '0;

  // ==========================================================================
  // Hit reduction
  // ==========================================================================

  logic        queue_free;
  logic        record_write;
  hit_record_t record;

  hit_reduction #(
    .NUM_TILES (NUM_TILES)
  ) u_hit_reduction (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_REDUCTION]),
    .test_enable     (test_enable),
    .hit_valid       (hit_valid[NUM_TILES-1:0]),
    .hit_found       (hit_found[NUM_TILES-1:0]),
    .hit_t           (hit_t[NUM_TILES-1:0]),
    .hit_u           (hit_u[NUM_TILES-1:0]),
    .hit_v           (hit_v[NUM_TILES-1:0]),
    .segment_write   (ray_valid),
    .segment         (segment),
    .capture_valid   (capture_valid),
    .capture_any_hit (capture_any_hit),
    .west_valid      (west_valid),
    .west_any_hit    (west_any_hit),
    .queue_free      (queue_free),
    .record_write    (record_write),
    .record          (record),
    .job_done        (job_done)
  );

  // ==========================================================================
  // Result queue
  // ==========================================================================

  logic queue_empty;
  logic result_taken;

  result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_QUEUE]),
    .test_enable  (test_enable),
    .record_write (record_write),
    .record       (record),
    .ray_id       (head_ray_id),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .occupancy    (queue_occupancy),
    .queue_free   (queue_free),
    .queue_empty  (queue_empty),
    .result_taken (result_taken)
  );

  // ==========================================================================
  // Control and registers
  // ==========================================================================

  logic        stall_request;
  logic        idle;
  logic        compute_reset;
  logic        count_request;
  logic [1:0]  count_select;
  logic        count_ack;
  logic [31:0] count_value;

  control u_control (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_CONTROL]),
    .test_enable   (test_enable),
    .stall_request (stall_request),
    .stall         (stall),
    .job_accept    (accept),
    .result_taken  (result_taken),
    .fill_accept   (fill_accept),
    .jobs_pending  (jobs_pending),
    .queue_empty   (queue_empty),
    .idle          (idle),
    .compute_reset (compute_reset),
    .count_request (count_request),
    .count_select  (count_select),
    .count_ack     (count_ack),
    .count_value   (count_value)
  );

  apb_regs u_apb_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n[0]),
    .ready_rst_n   (apb_ready_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .stall_request (stall_request),
    .count_request (count_request),
    .count_select  (count_select),
    .count_ack     (count_ack),
    .count_value   (count_value),
    .idle          (idle),
    .stalled       (stall),
    .compute_reset (compute_reset)
  );

endmodule
