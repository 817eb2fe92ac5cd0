// ============================================================================
// tile_permute.sv : vertex axes reordered to kx, ky and kz
// ============================================================================

module tile_permute (
  input  logic [47:0] vertex,
  input  logic [1:0]  kz,
  input  logic        swap,
  output logic [15:0] axis_x,
  output logic [15:0] axis_y,
  output logic [15:0] axis_z
);

  logic [15:0] coordinate_x;
  logic [15:0] coordinate_y;
  logic [15:0] coordinate_z;
  logic [15:0] first;
  logic [15:0] second;

  assign coordinate_x = vertex[15:0];
  assign coordinate_y = vertex[31:16];
  assign coordinate_z = vertex[47:32];

  // kx = kz + 1 and ky = kz + 2 (mod 3) before the swap. A kz of 3 misses, so
  // it takes the axes of kz = 2.
  always_comb begin
    case (kz)
      2'd0: begin
        axis_z = coordinate_x;
        first  = coordinate_y;
        second = coordinate_z;
      end
      2'd1: begin
        axis_z = coordinate_y;
        first  = coordinate_z;
        second = coordinate_x;
      end
      default: begin
        axis_z = coordinate_z;
        first  = coordinate_x;
        second = coordinate_y;
      end
    endcase
  end

  assign axis_x = swap ? second : first;
  assign axis_y = swap ? first : second;

endmodule
