// ============================================================================
// any_hit_store.sv : hits of one any-hit job, emitted by distance
// ============================================================================

module any_hit_store
  import intersector_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        insert,
  input  hit_record_t insert_record,

  input  logic        pop,
  input  logic        clear,
  output logic        head_valid,
  output hit_record_t head
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [31:0] key;
    logic        negative_zero;
    logic [1:0]  triangle;
    logic [29:0] segment;
    logic [15:0] u;
    logic [15:0] v;
  } stored_hit_t;

  // ==========================================================================
  // Counts
  // ==========================================================================

  logic [COUNT_BITS-1:0] stored_q;
  logic [COUNT_BITS-1:0] emitted_q;
  logic [DEPTH-1:0]      entry_valid;
  logic                  store;

  // Records without a hit are dropped
  assign store = insert & insert_record.found;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stored_q  <= '0;
      emitted_q <= '0;
    end else begin
      stored_q  <= stored_q + COUNT_BITS'(store);
      emitted_q <= emitted_q + COUNT_BITS'(pop);
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_valid[entry] = COUNT_BITS'(entry) < stored_q;
    end
  end

  // ==========================================================================
  // Ranks
  // ==========================================================================

  // Records stay where they were written. Each entry keeps its rank, the
  // number of entries that leave before it. Records arrive in tile order,
  // so a new record ranks behind every entry of equal distance.
  logic [INDEX_BITS-1:0] rank_q [DEPTH];
  logic [DEPTH-1:0]      later;
  logic [INDEX_BITS-1:0] insert_rank;
  stored_hit_t           entry_q [DEPTH];

  always_comb begin
    insert_rank = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      later[entry] = entry_valid[entry] && (entry_q[entry].key > insert_record.key);
      insert_rank  = insert_rank + INDEX_BITS'(entry_valid[entry] && !later[entry]);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (store) begin
        if (COUNT_BITS'(entry) == stored_q) begin
          rank_q[entry] <= insert_rank;
        end else if (later[entry]) begin
          rank_q[entry] <= rank_q[entry] + INDEX_BITS'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  stored_hit_t insert_entry;

  assign insert_entry.key           = insert_record.key;
  assign insert_entry.negative_zero = insert_record.negative_zero;
  assign insert_entry.triangle      = insert_record.tile[1:0];
  assign insert_entry.segment       = insert_record.segment;
  assign insert_entry.u             = insert_record.u;
  assign insert_entry.v             = insert_record.v;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    stored_hit_t record_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && (stored_q == COUNT_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record_q <= insert_entry;
    end

    assign entry_q[entry] = record_q;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // The head is the entry whose rank equals the number already emitted.
  // Only the triangle number of the tile is kept, as the result needs no more.
  stored_hit_t head_entry;

  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && (COUNT_BITS'(rank_q[entry]) == emitted_q)) begin
        head_entry = head_entry | entry_q[entry];
      end
    end
  end

  assign head_valid         = emitted_q < stored_q;
  assign head.found         = head_valid;
  assign head.key           = head_entry.key;
  assign head.negative_zero = head_entry.negative_zero;
  assign head.tile          = {2'b00, head_entry.triangle};
  assign head.segment       = head_entry.segment;
  assign head.u             = head_entry.u;
  assign head.v             = head_entry.v;

endmodule
