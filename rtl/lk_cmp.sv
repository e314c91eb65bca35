// ============================================================================
// lk_cmp.sv  Four-way tag compare, key select and victim choice
// ============================================================================

module lk_cmp (
  input  logic [63:0] tag_low,
  input  logic [63:0] tag_high,
  input  logic [31:0] key_word,
  input  logic [29:0] tag,
  input  logic [1:0]  next_victim,
  output logic [3:0]  hit_vector,
  output logic [1:0]  hit_way,
  output logic [6:0]  hit_byte,
  output logic        hit_byte_ok,
  output logic        tag_error,
  output logic [1:0]  victim_way,
  output logic        victim_valid,
  output logic [63:0] victim_word
);

  logic [3:0][31:0] way_word;
  logic [3:0][7:0]  way_byte;
  logic [3:0]       way_valid;
  logic [3:0]       way_parity_ok;
  logic [3:0]       byte_parity_ok;

  assign way_word = {tag_high, tag_low};
  assign way_byte = key_word;

  // ---------------------------------------------------------------------------
  // Per-way checks
  // ---------------------------------------------------------------------------
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_valid[w]      = way_word[w][30];
    assign way_parity_ok[w]  = ^way_word[w];
    assign hit_vector[w]     = way_valid[w] & (way_word[w][29:0] == tag);
    assign byte_parity_ok[w] = ^way_byte[w];
  end

  assign tag_error = ~&way_parity_ok;

  // ---------------------------------------------------------------------------
  // Key select
  // ---------------------------------------------------------------------------
  // The byte is selected by the one-hot hit vector and does not wait for the
  // encoded way.
  assign hit_byte = ({7{hit_vector[0]}} & way_byte[0][6:0])
                  | ({7{hit_vector[1]}} & way_byte[1][6:0])
                  | ({7{hit_vector[2]}} & way_byte[2][6:0])
                  | ({7{hit_vector[3]}} & way_byte[3][6:0]);

  assign hit_byte_ok = |(hit_vector & byte_parity_ok);

  assign hit_way[1] = hit_vector[3] | hit_vector[2];
  assign hit_way[0] = hit_vector[3] | hit_vector[1];

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!way_valid[0]) begin
      victim_way = 2'd0;
    end else if (!way_valid[1]) begin
      victim_way = 2'd1;
    end else if (!way_valid[2]) begin
      victim_way = 2'd2;
    end else if (!way_valid[3]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = next_victim;
    end
  end

  assign victim_valid = &way_valid;
  assign victim_word  = victim_way[1] ? tag_high : tag_low;

endmodule
