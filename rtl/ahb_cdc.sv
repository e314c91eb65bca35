// ============================================================================
// ahb_cdc.sv  Register access handshake between hclk and clk
// ============================================================================

module ahb_cdc (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic        request_write_bit,
  output logic        acknowledge,
  output logic        core_up,
  output logic        settled,
  output logic [31:0] response_data,

  output logic        access,
  output logic [9:0]  address,
  output logic        write,
  output logic        write_bit,
  input  logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_seen;
  logic armed;
  logic taken;
  logic acked;
  logic take;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // After a core reset the side arms only once the request is seen low, so a
  // transfer that straddled the reset is not performed after it. The AHB side
  // keeps its request up until it sees either the acknowledge or the core
  // down, and armed stays low for that whole time. The synchronizer shows its
  // own reset value until the second edge after the reset, so its output
  // counts only from then on.
  logic [1:0] sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 2'b00;
    end else begin
      sampled <= {sampled[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (sampled[1] & !request_seen) begin
      armed <= 1'b1;
    end
  end

  assign take   = armed & request_seen & !taken & !acked;
  assign access = taken & !acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      acked <= 1'b0;
    end else if (!request_seen) begin
      taken <= 1'b0;
      acked <= 1'b0;
    end else begin
      if (take) begin
        taken <= 1'b1;
      end
      if (access) begin
        acked <= 1'b1;
      end
    end
  end

  // held request, captured once it is seen
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = !rst_n | take;

  clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      address    <= '0;
      write      <= 1'b0;
      write_bit  <= 1'b0;
    end else begin
      address    <= request_address;
      write      <= request_write;
      write_bit  <= request_write_bit;
    end
  end

  // Read data has no reset. A read performed just before a core reset is still
  // answered OKAY with the value it read, so the reset must not clear it.
  logic response_enable;
  logic response_clk;

  assign response_enable = access & !write;

  clk_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
  end

  // --------------------------------------------------------------------------
  // AHB side
  // --------------------------------------------------------------------------

  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (acked),
    .q     (acknowledge)
  );

  sync_2ff u_core_up_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (armed),
    .q     (core_up)
  );

  // The core state reads low for two edges after an AHB reset whatever the
  // core is doing, so the front end waits for this before it decides.
  logic [1:0] settle;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

endmodule
