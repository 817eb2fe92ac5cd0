// ============================================================================
// bank_node.sv : nearest hit of one bank and its any-hit drain
// ============================================================================

module bank_node
  import intersector_pkg::*;
#(
  parameter int BANK      = 0,
  parameter int LATE      = 0,
  parameter int NUM_TILES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [3:0]           hit_found,
  input  logic [3:0][31:0]     hit_t,
  input  logic [3:0][15:0]     hit_u,
  input  logic [3:0][15:0]     hit_v,

  input  logic                 segment_write,
  input  logic [29:0]          segment_in,

  input  logic                 capture_valid,
  input  logic                 capture_any_hit,

  output logic                 node_loaded,
  output hit_record_t          node
);

  localparam int SEGMENT_DEPTH = 10;

  // ==========================================================================
  // Segment FIFO
  // ==========================================================================

  // Written at edge 2 and read at edge 22. Jobs are at least two cycles
  // apart, so ten entries hold every job between the two.
  logic [3:0]  segment_write_q;
  logic [3:0]  segment_read_q;
  logic [SEGMENT_DEPTH-1:0][29:0] segment_entry;
  logic [29:0] segment;

  for (genvar entry = 0; entry < SEGMENT_DEPTH; entry++) begin : g_segment
    logic        entry_clk;
    logic [29:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (segment_write && (segment_write_q == 4'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= segment_in;
    end

    assign segment_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_write_q <= 4'd0;
    end else if (segment_write) begin
      segment_write_q <= (segment_write_q == 4'(SEGMENT_DEPTH - 1)) ? 4'd0 : segment_write_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_read_q <= 4'd0;
    end else if (capture_valid) begin
      segment_read_q <= (segment_read_q == 4'(SEGMENT_DEPTH - 1)) ? 4'd0 : segment_read_q + 4'd1;
    end
  end

  // AND-OR read mux, as the depth is not a power of two
  always_comb begin
    segment = '0;
    for (int entry = 0; entry < SEGMENT_DEPTH; entry++) begin
      if (segment_read_q == 4'(entry)) begin
        segment = segment_entry[entry];
      end
    end
  end

  // ==========================================================================
  // Tile records
  // ==========================================================================

  hit_record_t tile_record [4];

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      tile_record[tile].found         = hit_found[tile];
      tile_record[tile].key           = distance_key(hit_t[tile]);
      tile_record[tile].negative_zero = distance_negative_zero(hit_t[tile]);
      tile_record[tile].tile          = 4'(BANK * 4 + tile);
      tile_record[tile].segment       = segment;
      tile_record[tile].u             = hit_u[tile];
      tile_record[tile].v             = hit_v[tile];
    end
  end

  // ==========================================================================
  // Nearest of four
  // ==========================================================================

  // All six compares in parallel, the lower tile index winning a tie
  logic [32:0] tile_rank [4];
  logic        wins_01;
  logic        wins_02;
  logic        wins_03;
  logic        wins_12;
  logic        wins_13;
  logic        wins_23;
  logic [3:0]  nearest_select;
  hit_record_t nearest;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      tile_rank[tile] = record_rank(tile_record[tile].found, tile_record[tile].key);
    end
  end

  assign wins_01 = tile_rank[0] <= tile_rank[1];
  assign wins_02 = tile_rank[0] <= tile_rank[2];
  assign wins_03 = tile_rank[0] <= tile_rank[3];
  assign wins_12 = tile_rank[1] <= tile_rank[2];
  assign wins_13 = tile_rank[1] <= tile_rank[3];
  assign wins_23 = tile_rank[2] <= tile_rank[3];

  assign nearest_select[0] = wins_01 & wins_02 & wins_03;
  assign nearest_select[1] = ~wins_01 & wins_12 & wins_13;
  assign nearest_select[2] = ~wins_02 & ~wins_12 & wins_23;
  assign nearest_select[3] = ~wins_03 & ~wins_13 & ~wins_23;

  always_comb begin
    nearest = '0;
    for (int tile = 0; tile < 4; tile++) begin
      nearest = nearest | (tile_record[tile] & {$bits(hit_record_t){nearest_select[tile]}});
    end
  end

  // ==========================================================================
  // Any-hit capture
  // ==========================================================================

  logic        capture_clk;
  logic        capture;
  logic [3:0]  capture_found_q;
  logic [31:0] capture_key_q [4];
  logic [3:0]  capture_negative_zero_q;
  logic [15:0] capture_u_q [4];
  logic [15:0] capture_v_q [4];
  logic [29:0] capture_segment_q;

  assign capture = capture_valid & capture_any_hit;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      capture_found_q[tile]         <= tile_record[tile].found;
      capture_key_q[tile]           <= tile_record[tile].key;
      capture_negative_zero_q[tile] <= tile_record[tile].negative_zero;
      capture_u_q[tile]             <= tile_record[tile].u;
      capture_v_q[tile]             <= tile_record[tile].v;
    end
    capture_segment_q <= segment;
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // Drain step s loads tile s of the leaf into its node while every other
  // node offers no hit, so one record at a time travels down the chain.
  // The west register merges node 0 one cycle after the chain register
  // merges the others, so node 0 drains one cycle late.
  logic       drain_start;
  logic       drain_active_q;
  logic [3:0] drain_step_q;

  if (LATE != 0) begin : g_late
    logic start_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_q <= 1'b0;
      end else begin
        start_q <= capture;
      end
    end

    assign drain_start = start_q;
  end else begin : g_early
    assign drain_start = capture;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_step_q   <= 4'd0;
    end else if (drain_start) begin
      drain_active_q <= 1'b1;
      drain_step_q   <= 4'd0;
    end else if (drain_active_q) begin
      drain_active_q <= drain_step_q != 4'(NUM_TILES - 1);
      drain_step_q   <= drain_step_q + 4'd1;
    end
  end

  logic        drain_own;
  logic [1:0]  drain_tile;
  hit_record_t drain_record;

  assign drain_own  = drain_step_q[3:2] == 2'(BANK);
  assign drain_tile = drain_step_q[1:0];

  always_comb begin
    drain_record.found         = drain_own & capture_found_q[drain_tile];
    drain_record.key           = capture_key_q[drain_tile];
    drain_record.negative_zero = capture_negative_zero_q[drain_tile];
    drain_record.tile          = {2'(BANK), drain_tile};
    drain_record.segment       = capture_segment_q;
    drain_record.u             = capture_u_q[drain_tile];
    drain_record.v             = capture_v_q[drain_tile];
  end

  // ==========================================================================
  // Node register
  // ==========================================================================

  logic node_load;
  logic node_clk;

  assign node_load = capture_valid | drain_active_q;

  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_load),
    .test_enable (test_enable),
    .gated_clk   (node_clk)
  );

  // The block number of the tile is a constant of the node, so only the
  // triangle number is stored
  hit_record_t node_next;
  logic        node_found_q;
  logic [31:0] node_key_q;
  logic        node_negative_zero_q;
  logic [1:0]  node_triangle_q;
  logic [29:0] node_segment_q;
  logic [15:0] node_u_q;
  logic [15:0] node_v_q;

  assign node_next = drain_active_q ? drain_record : nearest;

  always_ff @(posedge node_clk) begin
    node_found_q         <= node_next.found;
    node_key_q           <= node_next.key;
    node_negative_zero_q <= node_next.negative_zero;
    node_triangle_q      <= node_next.tile[1:0];
    node_segment_q       <= node_next.segment;
    node_u_q             <= node_next.u;
    node_v_q             <= node_next.v;
  end

  assign node.found         = node_found_q;
  assign node.key           = node_key_q;
  assign node.negative_zero = node_negative_zero_q;
  assign node.tile          = {2'(BANK), node_triangle_q};
  assign node.segment       = node_segment_q;
  assign node.u             = node_u_q;
  assign node.v             = node_v_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_loaded <= 1'b0;
    end else begin
      node_loaded <= node_load;
    end
  end

endmodule
