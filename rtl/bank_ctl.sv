// ============================================================================
// bank_ctl.sv  Bank slot grant and SRAM port
// ============================================================================

module bank_ctl #(
  parameter logic BANK = 1'b0
) (
  input  logic        clk,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_set,

  input  logic        lookup_valid,
  input  logic        lookup_port,
  input  logic [47:0] lookup_request,
  output logic        lookup_grant,

  input  logic        kchg_request,
  input  logic [38:0] kchg_frame,
  input  logic [6:0]  kchg_byte,
  output logic        kchg_grant,

  input  logic        fill_request,
  input  logic [38:0] fill_frame,
  input  logic [6:0]  fill_byte,
  output logic        fill_done,
  output logic        castout_valid,
  output logic [45:0] castout,

  input  logic        drain_valid,
  input  logic [7:0]  drain_set,
  input  logic [1:0]  drain_way,
  input  logic        high_water,
  input  logic        merge_r,
  input  logic        merge_c,
  output logic        merge_retire,

  input  logic        r_valid,
  input  logic        r_lookup,
  input  logic [7:0]  r_set,

  input  logic        p_valid,
  input  logic        p_lookup,
  input  logic        p_kchg,
  input  logic        p_fill,
  input  logic        p_drain,
  input  logic [29:0] p_tag,
  input  logic [7:0]  p_set,
  input  logic        p_hit,
  input  logic        p_tag_error,
  input  logic [1:0]  p_way,
  input  logic [31:0] p_key_word,
  input  logic [63:0] p_tag_word,
  input  logic        p_victim_valid,

  output logic        issue_valid,
  output logic        issue_lookup,
  output logic        issue_kchg,
  output logic        issue_fill,
  output logic        issue_drain,
  output logic        issue_port,
  output logic [47:0] issue_request,
  output logic [1:0]  issue_way,

  output logic [63:0] tag_low_data,
  output logic [63:0] tag_high_data,
  output logic [31:0] key_data
);

  localparam logic [63:0] SWEEP_TAG = 64'h8000_0000_8000_0000;
  localparam logic [31:0] SWEEP_KEY = 32'h8080_8080;

  logic        write_slot;
  logic        rmw_in_read;
  logic        rmw_free;
  logic        fill_set_busy;
  logic        fill_ready;
  logic        drain_urgent;
  logic        drain_idle;
  logic [7:0]  issue_set;

  logic [3:0][7:0] old_word;
  logic [7:0]  old_byte;
  logic [6:0]  new_bits;
  logic        new_parity;
  logic [7:0]  new_byte;
  logic [3:0][7:0] key_write_word;
  logic [29:0] victim_tag;
  logic [31:0] fill_half;
  logic [63:0] tag_write_word;
  logic        kchg_write;

  logic        key_enable;
  logic        key_write;
  logic        tag_low_enable;
  logic        tag_low_write;
  logic        tag_high_enable;
  logic        tag_high_write;
  logic        read_tags;
  logic [7:0]  address;
  logic [31:0] key_wdata;
  logic [63:0] tag_wdata;

  // ---------------------------------------------------------------------------
  // Slot grant
  // ---------------------------------------------------------------------------
  // A read-modify-write reads in slot d, is in R in d+1 and writes from P in
  // d+2. Only one is in flight, and slot d+2 belongs to its write.
  assign write_slot  = p_valid & ~p_lookup;
  assign rmw_in_read = r_valid & ~r_lookup;
  assign rmw_free    = ~sweep_active & ~write_slot & ~rmw_in_read;

  // A fill reads only when no lookup to its set is left in R or P.
  assign fill_set_busy = (r_valid & r_lookup & (r_set == fill_frame[8:1]))
                       | (p_valid & p_lookup & (p_set == fill_frame[8:1]));
  assign fill_ready    = fill_request & ~fill_set_busy;

  assign kchg_grant   = rmw_free & kchg_request;
  assign fill_done    = p_valid & p_fill;
  assign drain_urgent = rmw_free & ~kchg_request & ~fill_ready & drain_valid & high_water;
  assign lookup_grant = ~sweep_active & ~write_slot & lookup_valid
                      & ~kchg_grant & ~(rmw_free & fill_ready) & ~drain_urgent;
  assign drain_idle   = rmw_free & ~kchg_request & ~fill_ready & drain_valid & ~lookup_valid;

  assign issue_lookup = lookup_grant;
  assign issue_kchg   = kchg_grant;
  assign issue_fill   = rmw_free & ~kchg_request & fill_ready;
  assign issue_drain  = drain_urgent | drain_idle;
  assign issue_valid  = issue_lookup | issue_kchg | issue_fill | issue_drain;
  assign issue_port   = lookup_port;
  assign issue_way    = drain_way;

  always_comb begin
    if (issue_kchg) begin
      issue_request = {9'd0, kchg_frame};
    end else if (issue_fill) begin
      issue_request = {9'd0, fill_frame};
    end else if (issue_drain) begin
      issue_request = {39'd0, drain_set, BANK};
    end else begin
      issue_request = lookup_request;
    end
  end

  assign issue_set = issue_request[8:1];

  // ---------------------------------------------------------------------------
  // Write data in slot d+2
  // ---------------------------------------------------------------------------
  assign old_word = p_key_word;
  assign old_byte = old_word[p_way];

  // A drain keeps the parity state of the byte to leave a bad byte detectable.
  always_comb begin
    if (p_drain) begin
      new_bits   = old_byte[6:0] | {5'd0, merge_r, merge_c};
      new_parity = old_byte[7] ^ (^old_byte[6:0]) ^ (^new_bits);
    end else if (p_fill) begin
      new_bits   = fill_byte;
      new_parity = ~^fill_byte;
    end else begin
      new_bits   = kchg_byte;
      new_parity = ~^kchg_byte;
    end
  end

  assign new_byte = {new_parity, new_bits};

  always_comb begin
    key_write_word        = old_word;
    key_write_word[p_way] = new_byte;
  end

  assign victim_tag     = p_way[0] ? p_tag_word[61:32] : p_tag_word[29:0];
  assign fill_half      = {~^{1'b1, p_tag}, 1'b1, p_tag};
  assign tag_write_word = p_way[0] ? {fill_half, p_tag_word[31:0]} : {p_tag_word[63:32], fill_half};

  assign kchg_write   = p_kchg & p_hit & ~p_tag_error;
  assign merge_retire = write_slot & (p_drain | p_fill | kchg_write);

  // ---------------------------------------------------------------------------
  // Castout of the victim
  // ---------------------------------------------------------------------------
  assign castout_valid = p_valid & p_fill & p_victim_valid;
  assign castout       = {old_byte[6:0] | {5'd0, merge_r, merge_c},
                          victim_tag, p_set, BANK};

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------
  assign read_tags = issue_valid & ~issue_drain;

  assign key_write      = sweep_active | (write_slot & (p_drain | p_fill | kchg_write));
  assign tag_low_write  = sweep_active | (write_slot & p_fill & ~p_way[1]);
  assign tag_high_write = sweep_active | (write_slot & p_fill & p_way[1]);

  assign key_enable      = key_write | issue_valid;
  assign tag_low_enable  = tag_low_write | read_tags;
  assign tag_high_enable = tag_high_write | read_tags;

  always_comb begin
    if (sweep_active) begin
      address = sweep_set;
    end else if (write_slot) begin
      address = p_set;
    end else begin
      address = issue_set;
    end
  end

  assign key_wdata = sweep_active ? SWEEP_KEY : key_write_word;
  assign tag_wdata = sweep_active ? SWEEP_TAG : tag_write_word;

  sram_tag u_tag_low (
    .clk        (clk),
    .enable     (tag_low_enable),
    .write      (tag_low_write),
    .address    (address),
    .write_data (tag_wdata),
    .read_data  (tag_low_data)
  );

  sram_tag u_tag_high (
    .clk        (clk),
    .enable     (tag_high_enable),
    .write      (tag_high_write),
    .address    (address),
    .write_data (tag_wdata),
    .read_data  (tag_high_data)
  );

  sram_key u_key (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write),
    .address    (address),
    .write_data (key_wdata),
    .read_data  (key_data)
  );

endmodule
