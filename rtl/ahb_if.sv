// ============================================================================
// ahb_if.sv  AHB-Lite slave front end on hclk
// ============================================================================

module ahb_if (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        test_enable,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic        ahb_active,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_wdata_lsb,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic        request_write_bit,
  input  logic        acknowledge,
  input  logic        core_up,
  input  logic        settled,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    BUSY   = 2'd1,
    ERROR1 = 2'd2,
    ERROR2 = 2'd3
  } state_t;

  state_t state;

  logic selected;
  logic request_legal;
  logic finish;

  assign selected = ahb_sel & ahb_active;

  // --------------------------------------------------------------------------
  // Address phase capture
  // --------------------------------------------------------------------------

  // No reset here by design, and the gate is not forced open in reset. These
  // registers keep sampling while the domain is held in reset, so a transfer
  // started just after hrst_n rises is kept and performed once the reset
  // stretch ends. The bus holds ahb_ready high in reset, which settles them.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = ahb_ready & selected;

  clk_gate u_capture_gate (
    .clk         (hclk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_address <= ahb_addr[11:2];
    request_write   <= ahb_write;
    request_legal   <= (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);
  end

  // low from the address phase until the transfer is answered
  always_ff @(posedge hclk) begin
    if (ahb_ready) begin
      ahb_readyout <= !selected;
    end else if (finish) begin
      ahb_readyout <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic waiting;
  logic start;
  logic refuse;
  logic done;
  logic abandon;

  assign waiting = (state == IDLE) & !ahb_readyout & settled;
  assign start   = waiting & request_legal & core_up & !acknowledge;
  assign refuse  = waiting & (!request_legal | !core_up);
  assign done    = (state == BUSY) & acknowledge;
  assign abandon = (state == BUSY) & !acknowledge & !core_up;
  assign finish  = done | (state == ERROR1);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state    <= IDLE;
      request  <= 1'b0;
      ahb_resp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= BUSY;
            request <= 1'b1;
          end else if (refuse) begin
            state    <= ERROR1;
            ahb_resp <= 1'b1;
          end
        end
        BUSY: begin
          if (done) begin
            state   <= IDLE;
            request <= 1'b0;
          end else if (abandon) begin
            state    <= ERROR1;
            request  <= 1'b0;
            ahb_resp <= 1'b1;
          end
        end
        ERROR1: begin
          state <= ERROR2;
        end
        ERROR2: begin
          state    <= IDLE;
          ahb_resp <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write data and read data
  // --------------------------------------------------------------------------

  logic wdata_enable;
  logic rdata_enable;
  logic wdata_clk;
  logic rdata_clk;

  assign wdata_enable = !hrst_n | start;
  assign rdata_enable = !hrst_n | (done & !request_write);

  clk_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (wdata_enable),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  clk_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_enable),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!hrst_n) begin
      request_write_bit <= 1'b0;
    end else begin
      request_write_bit <= ahb_wdata_lsb;
    end
  end

  always_ff @(posedge rdata_clk) begin
    if (!hrst_n) begin
      ahb_rdata <= '0;
    end else begin
      ahb_rdata <= response_data;
    end
  end

endmodule
