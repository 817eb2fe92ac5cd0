// ============================================================================
// ray_broadcast.sv : per-bank ray registers for the tiles
// ============================================================================

module ray_broadcast
  import intersector_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  input  logic                                accept,
  input  logic [1:0]                          axis_kz,
  input  logic                                axis_swap,
  input  logic                                ray_valid,
  input  ray_constants_t                      ray_constants,

  output logic           [NUM_BANKS-1:0]      vertex_valid,
  output logic           [NUM_BANKS-1:0][1:0] vertex_kz,
  output logic           [NUM_BANKS-1:0]      vertex_swap,
  output ray_constants_t [NUM_BANKS-1:0]      bank_constants
);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank

    // ========================================================================
    // Vertex group side bits
    // ========================================================================

    // Loaded at edge 1 from the job register, so the tiles sample them with
    // the vertices at edge 2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vertex_valid[bank] <= 1'b0;
      end else begin
        vertex_valid[bank] <= accept;
      end
    end

    always_ff @(posedge clk) begin
      vertex_kz[bank]   <= axis_kz;
      vertex_swap[bank] <= axis_swap;
    end

    // ========================================================================
    // Bank constant register
    // ========================================================================

    logic           constants_clk;
    ray_constants_t constants_q;

    clock_gate u_constants_gate (
      .clk         (clk),
      .enable      (ray_valid),
      .test_enable (test_enable),
      .gated_clk   (constants_clk)
    );

    always_ff @(posedge constants_clk) begin
      constants_q <= ray_constants;
    end

    assign bank_constants[bank] = constants_q;

  end

endmodule
