// ============================================================================
// tile_seed_table.sv : reciprocal chord constants C0 and C1
// ============================================================================

// Segment i covers [1 + i/64, 1 + (i + 1)/64). C0 = rne(2^23 / (64 + i)) and
// C1 = rne(2^29 / ((64 + i)(65 + i))), both with 17 fraction bits.

module tile_seed_table (
  input  logic [5:0]  segment,
  output logic [17:0] intercept,
  output logic [16:0] slope
);

  logic [34:0] seed;

  always_comb begin
    case (segment)
      6'd0 : seed = {18'h20000, 17'h1F820};
      6'd1 : seed = {18'h1F820, 17'h1E8D9};
      6'd2 : seed = {18'h1F07C, 17'h1DA41};
      6'd3 : seed = {18'h1E913, 17'h1CC4E};
      6'd4 : seed = {18'h1E1E2, 17'h1BEF7};
      6'd5 : seed = {18'h1DAE6, 17'h1B231};
      6'd6 : seed = {18'h1D41D, 17'h1A5F6};
      6'd7 : seed = {18'h1CD85, 17'h19A3E};
      6'd8 : seed = {18'h1C71C, 17'h18F00};
      6'd9 : seed = {18'h1C0E0, 17'h18438};
      6'd10: seed = {18'h1BAD0, 17'h179DD};
      6'd11: seed = {18'h1B4E8, 17'h16FEC};
      6'd12: seed = {18'h1AF28, 17'h1665D};
      6'd13: seed = {18'h1A98F, 17'h15D2D};
      6'd14: seed = {18'h1A41A, 17'h15456};
      6'd15: seed = {18'h19EC9, 17'h14BD4};
      6'd16: seed = {18'h1999A, 17'h143A2};
      6'd17: seed = {18'h1948B, 17'h13BBE};
      6'd18: seed = {18'h18F9C, 17'h13422};
      6'd19: seed = {18'h18ACC, 17'h12CCC};
      6'd20: seed = {18'h18618, 17'h125B8};
      6'd21: seed = {18'h18182, 17'h11EE3};
      6'd22: seed = {18'h17D06, 17'h1184B};
      6'd23: seed = {18'h178A5, 17'h111EC};
      6'd24: seed = {18'h1745D, 17'h10BC4};
      6'd25: seed = {18'h1702E, 17'h105D1};
      6'd26: seed = {18'h16C17, 17'h10010};
      6'd27: seed = {18'h16817, 17'h0FA7F};
      6'd28: seed = {18'h1642D, 17'h0F51C};
      6'd29: seed = {18'h16058, 17'h0EFE5};
      6'd30: seed = {18'h15C99, 17'h0EAD8};
      6'd31: seed = {18'h158ED, 17'h0E5F3};
      6'd32: seed = {18'h15555, 17'h0E136};
      6'd33: seed = {18'h151D0, 17'h0DC9D};
      6'd34: seed = {18'h14E5E, 17'h0D828};
      6'd35: seed = {18'h14AFD, 17'h0D3D5};
      6'd36: seed = {18'h147AE, 17'h0CFA4};
      6'd37: seed = {18'h14470, 17'h0CB91};
      6'd38: seed = {18'h14141, 17'h0C79D};
      6'd39: seed = {18'h13E23, 17'h0C3C7};
      6'd40: seed = {18'h13B14, 17'h0C00C};
      6'd41: seed = {18'h13814, 17'h0BC6C};
      6'd42: seed = {18'h13522, 17'h0B8E7};
      6'd43: seed = {18'h1323E, 17'h0B57A};
      6'd44: seed = {18'h12F68, 17'h0B226};
      6'd45: seed = {18'h12CA0, 17'h0AEE9};
      6'd46: seed = {18'h129E4, 17'h0ABC2};
      6'd47: seed = {18'h12735, 17'h0A8B1};
      6'd48: seed = {18'h12492, 17'h0A5B4};
      6'd49: seed = {18'h121FB, 17'h0A2CC};
      6'd50: seed = {18'h11F70, 17'h09FF7};
      6'd51: seed = {18'h11CF0, 17'h09D35};
      6'd52: seed = {18'h11A7C, 17'h09A85};
      6'd53: seed = {18'h11812, 17'h097E7};
      6'd54: seed = {18'h115B2, 17'h09559};
      6'd55: seed = {18'h1135D, 17'h092DC};
      6'd56: seed = {18'h11111, 17'h0906F};
      6'd57: seed = {18'h10ECF, 17'h08E10};
      6'd58: seed = {18'h10C97, 17'h08BC1};
      6'd59: seed = {18'h10A68, 17'h08980};
      6'd60: seed = {18'h10842, 17'h0874D};
      6'd61: seed = {18'h10625, 17'h08527};
      6'd62: seed = {18'h10410, 17'h0830E};
      6'd63: seed = {18'h10204, 17'h08102};
    endcase
  end

  assign intercept = seed[34:17];
  assign slope     = seed[16:0];

endmodule
