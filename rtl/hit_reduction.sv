// ============================================================================
// hit_reduction.sv : bank nodes, reduction chain and west node
// ============================================================================

module hit_reduction
  import intersector_pkg::*;
#(
  parameter int NUM_TILES = 16,
  parameter int NUM_BANKS = NUM_TILES / 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic [NUM_TILES-1:0]        hit_valid,
  input  logic [NUM_TILES-1:0]        hit_found,
  input  logic [NUM_TILES-1:0][31:0]  hit_t,
  input  logic [NUM_TILES-1:0][15:0]  hit_u,
  input  logic [NUM_TILES-1:0][15:0]  hit_v,

  input  logic                        segment_write,
  input  logic [NUM_BANKS-1:0][29:0]  segment,

  input  logic                        capture_valid,
  input  logic                        capture_any_hit,
  input  logic                        west_valid,
  input  logic                        west_any_hit,

  input  logic                        queue_free,
  output logic                        record_write,
  output hit_record_t                 record,
  output logic                        job_done
);

  // ==========================================================================
  // Bank nodes
  // ==========================================================================

  logic        [NUM_BANKS-1:0] node_loaded;
  hit_record_t                 node [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    bank_node #(
      .BANK      (bank),
      .LATE      (bank == 0 ? 1 : 0),
      .NUM_TILES (NUM_TILES)
    ) u_node (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .hit_found       (hit_found[bank*4 +: 4]),
      .hit_t           (hit_t[bank*4 +: 4]),
      .hit_u           (hit_u[bank*4 +: 4]),
      .hit_v           (hit_v[bank*4 +: 4]),
      .segment_write   (segment_write),
      .segment_in      (segment[bank]),
      .capture_valid   (capture_valid),
      .capture_any_hit (capture_any_hit),
      .node_loaded     (node_loaded[bank]),
      .node            (node[bank])
    );
  end

  // ==========================================================================
  // Chain
  // ==========================================================================

  // Two hops a cycle: bank 3 and bank 2 merge into the register at bank 1,
  // which merges with bank 0 into the west register
  hit_record_t upper_merge;
  hit_record_t chain_next;
  hit_record_t chain_q;
  logic        chain_valid_q;
  logic        chain_clk;
  hit_record_t west_next;
  hit_record_t west_q;
  logic        west_clk;

  if (NUM_BANKS > 3) begin : g_upper
    assign upper_merge = nearer_record(node[2], node[3]);
  end else begin : g_no_upper
    assign upper_merge = node[2];
  end

  assign chain_next = nearer_record(node[1], upper_merge);

  logic chain_load;

  // Every node but the late one loads at the same edges
  assign chain_load = |node_loaded[NUM_BANKS-1:1];

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_load),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_q <= chain_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid_q <= 1'b0;
    end else begin
      chain_valid_q <= chain_load;
    end
  end

  assign west_next = nearer_record(node[0], chain_q);

  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (chain_valid_q),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_q <= west_next;
  end

  // ==========================================================================
  // West node
  // ==========================================================================

  typedef enum logic [1:0] {
    WEST_NEAREST = 2'd0,
    WEST_COLLECT = 2'd1,
    WEST_EMIT    = 2'd2
  } west_state_t;

  west_state_t west_state_q;
  logic [3:0]  collect_step_q;
  logic        store_insert;
  logic        store_pop;
  logic        store_head_valid;
  hit_record_t store_head;
  logic        nearest_write;
  logic        end_write;

  // An any-hit job holds every later job, so the west node serves it alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_state_q   <= WEST_NEAREST;
      collect_step_q <= 4'd0;
    end else begin
      unique case (west_state_q)
        WEST_NEAREST: begin
          if (west_valid && west_any_hit) begin
            west_state_q   <= WEST_COLLECT;
            collect_step_q <= 4'd0;
          end
        end
        WEST_COLLECT: begin
          collect_step_q <= collect_step_q + 4'd1;
          if (collect_step_q == 4'(NUM_TILES - 1)) begin
            west_state_q <= WEST_EMIT;
          end
        end
        WEST_EMIT: begin
          if (end_write) begin
            west_state_q <= WEST_NEAREST;
          end
        end
        default: begin
          west_state_q <= WEST_NEAREST;
        end
      endcase
    end
  end

  // Collect step s holds tile s of the leaf in the west register
  assign store_insert = west_state_q == WEST_COLLECT;

  // One record a cycle while the result queue has room, then the end record
  assign store_pop     = (west_state_q == WEST_EMIT) & store_head_valid & queue_free;
  assign end_write     = (west_state_q == WEST_EMIT) & ~store_head_valid & queue_free;
  assign nearest_write = (west_state_q == WEST_NEAREST) & west_valid & ~west_any_hit;

  any_hit_store #(
    .DEPTH (NUM_TILES)
  ) u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .insert        (store_insert),
    .insert_record (west_q),
    .pop           (store_pop),
    .clear         (end_write),
    .head_valid    (store_head_valid),
    .head          (store_head)
  );

  // ==========================================================================
  // Queue write
  // ==========================================================================

  assign record_write = nearest_write | store_pop | end_write;
  assign job_done     = nearest_write | end_write;

  always_comb begin
    if (west_state_q == WEST_NEAREST) begin
      record = west_q;
    end else if (store_head_valid) begin
      record = store_head;
    end else begin
      record = EMPTY_RECORD;
    end
  end

endmodule
