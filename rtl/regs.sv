// ============================================================================
// regs.sv  Control and status registers, core clock
// ============================================================================

module regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        access,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic        write_bit,
  output logic [31:0] read_data,

  output logic        hold,
  input  logic [2:0]  outstanding,
  input  logic        kc_valid,
  input  logic        kc_ready,
  input  logic        perr_valid,
  input  logic [7:0]  perr_flags,
  input  logic        committed
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDRESS_ID      = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL    = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS  = 10'h002;
  localparam logic [9:0]  ADDRESS_KSCOUNT = 10'h003;
  localparam logic [31:0] ID_VALUE        = 32'h534B_0001;

  // --------------------------------------------------------------------------
  // CTRL and STATUS, free clock
  // --------------------------------------------------------------------------

  // These stay on the free clock so that a flop beside them can hold a sticky
  // status bit that is set by an acknowledgement and cleared by a write.
  logic [2:0] status_outstanding;
  logic       status_commit_wait;
  logic [7:0] status_kperr_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold               <= 1'b0;
      status_outstanding <= 3'd0;
      status_commit_wait <= 1'b0;
      status_kperr_last  <= '0;
    end else begin
      if (access & write & (address == ADDRESS_CTRL)) begin
        hold <= write_bit;
      end
      status_outstanding <= outstanding;
      status_commit_wait <= kc_valid & !kc_ready;
      if (perr_valid) begin
        status_kperr_last <= perr_flags;
      end
    end
  end

  // --------------------------------------------------------------------------
  // KSCOUNT
  // --------------------------------------------------------------------------

  logic [31:0] kscount;
  logic        count_enable;
  logic        count_clk;

  assign count_enable = !rst_n | committed;

  clk_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      kscount <= '0;
    end else begin
      kscount <= kscount + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  always_comb begin
    case (address)
      ADDRESS_ID:      read_data = ID_VALUE;
      ADDRESS_CTRL:    read_data = {31'd0, hold};
      ADDRESS_STATUS:  read_data = {16'd0, status_kperr_last, 3'd0, status_commit_wait, status_outstanding, 1'b0};
      ADDRESS_KSCOUNT: read_data = kscount;
      default:         read_data = 32'd0;
    endcase
  end

endmodule
