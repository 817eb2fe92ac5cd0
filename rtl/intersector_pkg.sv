// ============================================================================
// intersector_pkg.sv : record types and distance ordering
// ============================================================================

package intersector_pkg;

  // ==========================================================================
  // Ray constants
  // ==========================================================================

  // Constant group of the tiles, in the order of the tile ports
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
  } ray_constants_t;

  // ==========================================================================
  // Hit record
  // ==========================================================================

  // The distance travels as an ordered key, so each merge is one unsigned
  // compare. The sign of a zero distance is kept apart to restore it exactly.
  typedef struct packed {
    logic        found;
    logic [31:0] key;
    logic        negative_zero;
    logic [3:0]  tile;
    logic [29:0] segment;
    logic [15:0] u;
    logic [15:0] v;
  } hit_record_t;

  localparam hit_record_t EMPTY_RECORD = '0;

  // ==========================================================================
  // Distance ordering
  // ==========================================================================

  // Unsigned order of the key is the real order of the FP32 value, -0 == +0
  function automatic logic [31:0] distance_key(input logic [31:0] t);
    logic zero;
    zero = (t[30:0] == 31'd0);
    if (t[31] && !zero) begin
      return {1'b0, ~t[30:0]};
    end
    return {1'b1, t[30:0]};
  endfunction

  function automatic logic distance_negative_zero(input logic [31:0] t);
    return t == 32'h8000_0000;
  endfunction

  function automatic logic [31:0] distance_value(input logic [31:0] key, input logic negative_zero);
    if (negative_zero) begin
      return 32'h8000_0000;
    end
    if (key[31]) begin
      return {1'b0, key[30:0]};
    end
    return {1'b1, ~key[30:0]};
  endfunction

  // A miss ranks after every hit
  function automatic logic [32:0] record_rank(input logic found, input logic [31:0] key);
    return {~found, key};
  endfunction

  // The first argument holds the lower tile indexes and wins a tie
  function automatic hit_record_t nearer_record(input hit_record_t lower, input hit_record_t upper);
    if (record_rank(lower.found, lower.key) <= record_rank(upper.found, upper.key)) begin
      return lower;
    end
    return upper;
  endfunction

endpackage
