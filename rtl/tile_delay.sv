// ============================================================================
// tile_delay.sv : side data copied every second stage
// ============================================================================

// A stage register holds its triangle for two cycles, so side data is copied
// only at stages FIRST, FIRST + 2, up to LAST.

module tile_delay #(
  parameter int WIDTH = 1,
  parameter int FIRST = 3,
  parameter int LAST  = 5
) (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LAST:FIRST] stage_clock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  data_out
);

  localparam int COPIES = (LAST - FIRST) / 2 + 1;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [WIDTH-1:0] held;

    if (copy == 0) begin : g_first
      always_ff @(posedge stage_clock[FIRST]) begin
        held <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[FIRST+2*copy]) begin
        held <= g_copy[copy-1].held;
      end
    end
  end

  assign data_out = g_copy[COPIES-1].held;

endmodule
