// ============================================================================
// apb_regs.sv : APB4 register file on pclk
// ============================================================================

module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        ready_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        stall_request,
  output logic        count_request,
  output logic [1:0]  count_select,
  input  logic        count_ack,
  input  logic [31:0] count_value,

  input  logic        idle,
  input  logic        stalled,
  input  logic        compute_reset
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_CTRL         = 10'h001;
  localparam logic [9:0]  WORD_STATUS       = 10'h002;
  localparam logic [9:0]  WORD_JOB_COUNT    = 10'h004;
  localparam logic [9:0]  WORD_RESULT_COUNT = 10'h005;
  localparam logic [9:0]  WORD_FILL_COUNT   = 10'h006;

  localparam logic [31:0] ID_VALUE          = 32'h4349_5501;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic idle_sync;
  logic stalled_sync;
  logic compute_reset_sync;
  logic ack_sync;

  sync_bit u_idle_sync (
    .clk      (pclk),
    .data_in  (idle),
    .data_out (idle_sync)
  );

  sync_bit u_stalled_sync (
    .clk      (pclk),
    .data_in  (stalled),
    .data_out (stalled_sync)
  );

  sync_bit u_reset_sync (
    .clk      (pclk),
    .data_in  (compute_reset),
    .data_out (compute_reset_sync)
  );

  sync_bit u_ack_sync (
    .clk      (pclk),
    .data_in  (count_ack),
    .data_out (ack_sync)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [9:0]  word;
  logic        setup;
  logic        late_access;
  logic        waiting_q;
  logic        start;
  logic        counter_word;
  logic        mapped;
  logic        writable;
  logic [31:0] status;
  logic [31:0] read_value;

  assign word         = apb_paddr[11:2];
  assign setup        = apb_psel & ~apb_penable;

  // An access whose setup phase fell inside the reset is answered from its
  // access phase, one wait state late, so the first transfer after presetn
  // rises completes
  assign late_access  = apb_psel & apb_penable & ~apb_pready & ~waiting_q;
  assign start        = setup | late_access;
  assign counter_word = (word == WORD_JOB_COUNT) | (word == WORD_RESULT_COUNT) | (word == WORD_FILL_COUNT);
  assign mapped       = (word == WORD_ID) | (word == WORD_CTRL) | (word == WORD_STATUS) | counter_word;
  assign writable     = word == WORD_CTRL;

  // Bits 0 and 1 read 0 while the compute domain is in reset
  assign status = {29'd0, compute_reset_sync, stalled_sync & ~compute_reset_sync, idle_sync & ~compute_reset_sync};

  always_comb begin
    unique case (word)
      WORD_ID:     read_value = ID_VALUE;
      WORD_CTRL:   read_value = {31'd0, stall_request};
      WORD_STATUS: read_value = status;
      default:     read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // pready comes from a register. It rises in the access phase of every
  // transfer but a counter read, which waits for the clk domain.
  logic immediate;
  logic error;
  logic write_done;

  assign immediate  = start & ~(~apb_pwrite & counter_word & ~compute_reset_sync);
  assign error      = ~mapped | (apb_pwrite & ~writable) | (~apb_pwrite & counter_word & compute_reset_sync);
  assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;

  always_ff @(posedge pclk) begin
    if (!ready_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= rst_n & ((immediate & ~waiting_q) | (waiting_q & (compute_reset_sync | (count_request & ack_sync))));
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (waiting_q) begin
      apb_pslverr <= compute_reset_sync;
      apb_prdata  <= compute_reset_sync ? 32'd0 : count_value;
    end else if (immediate) begin
      apb_pslverr <= error;
      apb_prdata  <= (error | apb_pwrite) ? 32'd0 : read_value;
    end
  end

  // ==========================================================================
  // Counter read
  // ==========================================================================

  // A request starts only when the acknowledge of the last one has fallen,
  // which also covers a handshake that a reset abandoned
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting_q     <= 1'b0;
      count_request <= 1'b0;
      count_select  <= 2'd0;
    end else if (waiting_q) begin
      if (compute_reset_sync || (count_request && ack_sync)) begin
        waiting_q     <= 1'b0;
        count_request <= 1'b0;
      end else if (!count_request && !ack_sync && ready_rst_n) begin
        count_request <= 1'b1;
      end
    end else if (start && !apb_pwrite && counter_word && !compute_reset_sync) begin
      waiting_q    <= 1'b1;
      count_select <= 2'(word - WORD_JOB_COUNT);
    end
  end

  // ==========================================================================
  // CTRL
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      stall_request <= 1'b0;
    end else if (write_done && apb_pstrb[0]) begin
      stall_request <= apb_pwdata[0];
    end
  end

endmodule
