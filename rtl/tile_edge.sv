// ============================================================================
// tile_edge.sv : edge functions U, V, W and the determinant
// ============================================================================

module tile_edge (
  input  logic [7:5]         stage_clock,
  input  logic               digit_clock,
  input  logic               load_high,
  input  logic               high_phase,
  input  logic [20:0]        sheared_x0,
  input  logic [20:0]        sheared_x1,
  input  logic [20:0]        sheared_x2,
  input  logic [20:10]       sheared_y0_high,
  input  logic [20:10]       sheared_y1_high,
  input  logic [20:10]       sheared_y2_high,
  input  logic [9:0]         sheared_y0_low_next,
  input  logic [9:0]         sheared_y1_low_next,
  input  logic [9:0]         sheared_y2_low_next,
  output logic signed [42:0] edge_u,
  output logic signed [42:0] edge_v,
  output logic signed [42:0] edge_w,
  output logic signed [44:0] determinant,
  output logic               in_triangle
);

  logic        [10:0]  digit_y0;
  logic        [10:0]  digit_y1;
  logic        [10:0]  digit_y2;
  logic        [42:10] sum_u_high;
  logic        [42:10] sum_v_high;
  logic        [42:10] sum_w_high;
  logic        [9:0]   sum_u_low;
  logic        [9:0]   sum_v_low;
  logic        [9:0]   sum_w_low;
  logic        [42:10] sum_u_s6;
  logic        [42:10] sum_v_s6;
  logic        [42:10] sum_w_s6;
  logic signed [42:0]  sum_u;
  logic signed [42:0]  sum_v;
  logic signed [42:0]  sum_w;
  logic                all_nonnegative;
  logic                all_nonpositive;

  // ==========================================================================
  // S5 and S6 U = X2 Y1 - X1 Y2, V = X0 Y2 - X2 Y0, W = X1 Y0 - X0 Y1
  // ==========================================================================

  tile_digit #(.WIDTH(21), .LOW_WIDTH(10)) u_digit_y0 (
    .digit_clock (digit_clock),
    .load_high   (load_high),
    .low_next    (sheared_y0_low_next),
    .high        (sheared_y0_high),
    .digit       (digit_y0)
  );

  tile_digit #(.WIDTH(21), .LOW_WIDTH(10)) u_digit_y1 (
    .digit_clock (digit_clock),
    .load_high   (load_high),
    .low_next    (sheared_y1_low_next),
    .high        (sheared_y1_high),
    .digit       (digit_y1)
  );

  tile_digit #(.WIDTH(21), .LOW_WIDTH(10)) u_digit_y2 (
    .digit_clock (digit_clock),
    .load_high   (load_high),
    .low_next    (sheared_y2_low_next),
    .high        (sheared_y2_high),
    .digit       (digit_y2)
  );

  tile_product_sum #(
    .TERMS     (2),
    .A_WIDTH   (21),
    .B_WIDTH   (21),
    .LOW_WIDTH (10),
    .SUM_WIDTH (43),
    .SUBTRACT  (2'b10)
  ) u_sum_u (
    .low_clock    (stage_clock[5]),
    .high_phase   (high_phase),
    .multiplicand ({sheared_x1, sheared_x2}),
    .digit        ({digit_y2, digit_y1}),
    .addend       (1'b0),
    .sum_high     (sum_u_high),
    .sum_low      (sum_u_low)
  );

  tile_product_sum #(
    .TERMS     (2),
    .A_WIDTH   (21),
    .B_WIDTH   (21),
    .LOW_WIDTH (10),
    .SUM_WIDTH (43),
    .SUBTRACT  (2'b10)
  ) u_sum_v (
    .low_clock    (stage_clock[5]),
    .high_phase   (high_phase),
    .multiplicand ({sheared_x2, sheared_x0}),
    .digit        ({digit_y0, digit_y2}),
    .addend       (1'b0),
    .sum_high     (sum_v_high),
    .sum_low      (sum_v_low)
  );

  tile_product_sum #(
    .TERMS     (2),
    .A_WIDTH   (21),
    .B_WIDTH   (21),
    .LOW_WIDTH (10),
    .SUM_WIDTH (43),
    .SUBTRACT  (2'b10)
  ) u_sum_w (
    .low_clock    (stage_clock[5]),
    .high_phase   (high_phase),
    .multiplicand ({sheared_x0, sheared_x1}),
    .digit        ({digit_y1, digit_y0}),
    .addend       (1'b0),
    .sum_high     (sum_w_high),
    .sum_low      (sum_w_low)
  );

  always_ff @(posedge stage_clock[6]) begin
    sum_u_s6 <= sum_u_high;
    sum_v_s6 <= sum_v_high;
    sum_w_s6 <= sum_w_high;
  end

  // ==========================================================================
  // S7 determinant and edge test
  // ==========================================================================

  assign sum_u = {sum_u_s6, sum_u_low};
  assign sum_v = {sum_v_s6, sum_v_low};
  assign sum_w = {sum_w_s6, sum_w_low};

  // Zero counts for both windings, so a ray through an edge or a vertex
  // passes every triangle that shares it.
  assign all_nonnegative = !sum_u[42] && !sum_v[42] && !sum_w[42];
  assign all_nonpositive = (sum_u[42] || sum_u == '0) && (sum_v[42] || sum_v == '0) && (sum_w[42] || sum_w == '0);

  always_ff @(posedge stage_clock[7]) begin
    edge_u      <= sum_u;
    edge_v      <= sum_v;
    edge_w      <= sum_w;
    determinant <= 45'(sum_u) + 45'(sum_v) + 45'(sum_w);
    in_triangle <= all_nonnegative || all_nonpositive;
  end

endmodule
