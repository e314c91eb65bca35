// ============================================================================
// lk_prot.sv  Protection check and lookup outcome
// ============================================================================

module lk_prot (
  input  logic [47:0] request,
  input  logic        tag_error,
  input  logic        hit,
  input  logic [6:0]  key_byte,
  input  logic        key_ok,
  input  logic        merge_r,
  input  logic        merge_c,
  input  logic        miss_pending,
  input  logic        miss_room,
  output logic [9:0]  response,
  output logic        rc_update,
  output logic        byte_update,
  output logic        set_r,
  output logic        set_c,
  output logic        miss_request,
  output logic        miss_allocate
);

  logic       request_error;
  logic       checked;
  logic [3:0] access_key;
  logic       store;
  logic       probe;
  logic       fetch_override;
  logic [3:0] key;
  logic       fetch_protect;
  logic       held_r;
  logic       held_c;
  logic       allow;
  logic       new_r;
  logic       new_c;
  logic       miss;

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------
  // The override flag request[45] is only covered by the parity check here.
  assign request_error  = ~^request;
  assign fetch_override = request[46];
  assign probe          = request[44];
  assign store          = request[43];
  assign access_key     = request[42:39];

  assign key           = key_byte[6:3];
  assign fetch_protect = key_byte[2];
  assign held_r        = key_byte[1] | merge_r;
  assign held_c        = key_byte[0] | merge_c;

  // ---------------------------------------------------------------------------
  // Allow term
  // ---------------------------------------------------------------------------
  // Keep this cone shallow. The second stepping adds one more OR term here
  // in spare gates, and the endpoint must keep slack for it.
  assign allow = (access_key == 4'd0)
               | (access_key == key)
               | (~store & (~fetch_protect | fetch_override));

  // ---------------------------------------------------------------------------
  // Reference and change update
  // ---------------------------------------------------------------------------
  assign checked = ~request_error & ~tag_error;
  assign set_r   = ~probe;
  assign set_c   = ~probe & store;
  assign new_r   = held_r | (allow & set_r);
  assign new_c   = held_c | (allow & set_c);

  assign rc_update = checked & hit & key_ok & allow
                   & ((set_r & ~held_r) | (set_c & ~held_c));

  // The same decision on the SRAM byte alone. It equals rc_update whenever no
  // merge entry matches, so the merge buffer allocates on it and keeps its
  // own way match off the allocation path.
  assign byte_update = checked & hit & key_ok & allow
                     & ((set_r & ~key_byte[1]) | (set_c & ~key_byte[0]));

  // ---------------------------------------------------------------------------
  // Miss
  // ---------------------------------------------------------------------------
  assign miss          = checked & ~hit;
  assign miss_request  = miss & ~miss_pending;
  assign miss_allocate = miss_request & miss_room;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!checked) begin
      response = {7'd0, 3'b100};
    end else if (hit && !key_ok) begin
      response = {key_byte, 3'b101};
    end else if (hit) begin
      response = {key, fetch_protect, new_r, new_c, 1'b0, ~allow, 1'b1};
    end else if (miss_pending || miss_room) begin
      response = 10'd0;
    end else begin
      response = {7'h7f, 3'b000};
    end
  end

endmodule
