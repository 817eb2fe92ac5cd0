// ============================================================================
// block_buffer.sv : vertex block banks, leaf reads and fills
// ============================================================================

module block_buffer #(
  parameter int NUM_BANKS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ready_rst_n,

  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [7:0]                fill_addr,
  input  logic [511:0]              fill_data,
  output logic                      fill_accept,

  input  logic                      read_enable,
  input  logic [5:0]                read_slot,
  output logic [NUM_BANKS-1:0][511:0] bank_data
);

  // ==========================================================================
  // Fill port
  // ==========================================================================

  logic fill_taken;

  assign fill_taken = fill_valid & fill_ready;

  // Low for the cycle after each accepted fill, and cleared by the early reset
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= rst_n & ~fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_accept <= 1'b0;
    end else begin
      fill_accept <= fill_taken;
    end
  end

  // ==========================================================================
  // Fill buffer
  // ==========================================================================

  // One entry, which drives the write data of every SRAM directly. These are
  // the fill port's registers, so they stay on the ungated clock: behind a
  // clock gate they were clocked late against the port's budget and missed
  // hold at the fast corner.
  logic [7:0]   fill_addr_q;
  logic [511:0] fill_data_q;
  logic         fill_pending_q;

  always_ff @(posedge clk) begin
    if (fill_taken) begin
      fill_addr_q <= fill_addr;
      fill_data_q <= fill_data;
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  logic       leaf_read;
  logic       fill_write;
  logic [5:0] bank_address;

  // Leaf reads stop while the internal reset is asserted. A pending fill is
  // still written then, so every fill that was accepted reaches its bank.
  assign leaf_read    = read_enable & rst_n;
  assign fill_write   = fill_pending_q & ~leaf_read;
  assign bank_address = leaf_read ? read_slot : fill_addr_q[7:2];

  // A leaf read takes every bank at its edge, so the fill waits one cycle.
  // The next read is two cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending_q <= 1'b0;
    end else begin
      fill_pending_q <= fill_taken | (fill_pending_q & leaf_read);
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = fill_write && (fill_addr_q[1:0] == 2'(bank));

    block_ram u_ram_low (
      .clk          (clk),
      .chip_enable  (leaf_read | bank_write),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (fill_data_q[255:0]),
      .read_data    (bank_data[bank][255:0])
    );

    block_ram u_ram_high (
      .clk          (clk),
      .chip_enable  (leaf_read | bank_write),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (fill_data_q[511:256]),
      .read_data    (bank_data[bank][511:256])
    );
  end

endmodule
