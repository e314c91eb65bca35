// ============================================================================
// miss_fill.sv  Miss queue, castouts and fill input
// ============================================================================

module miss_fill (
  input  logic             clk,
  input  logic             clk_input,
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             sweep_hold,

  output logic             miss_valid,
  input  logic             miss_ready,
  output logic [46:0]      miss,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [45:0]      fill,

  input  logic [1:0][38:0] lookup_frame,
  output logic [1:0]       miss_pending,
  output logic [1:0]       miss_room,
  input  logic [1:0]       miss_request,
  input  logic [1:0]       miss_allocate,

  output logic [1:0]       fill_request,
  output logic [38:0]      fill_frame,
  output logic [6:0]       fill_byte,
  output logic             fill_block,
  input  logic [1:0]       fill_done,
  input  logic [1:0]       castout_valid,
  input  logic [1:0][45:0] castout,

  input  logic             override_valid,
  input  logic [6:0]       override_byte,
  input  logic [3:0]       listed_valid,
  input  logic [3:0][38:0] listed_frame,
  input  logic             commit_valid,
  input  logic [38:0]      commit_frame,
  input  logic [6:0]       commit_byte,
  input  logic [38:0]      kchg_frame,
  output logic             kchg_castout_pending,

  output logic             holding,
  output logic             busy
);

  // miss entries
  logic [3:0]            entry_valid;
  logic [3:0][38:0]      entry_frame;
  logic [3:0]            entry_sent;
  logic [3:0]            entry_offered;
  logic [3:0]            entry_filled;
  logic [3:0]            entry_recorded;
  logic [3:0][6:0]       entry_record;
  logic [3:0][3:0]       request_older;

  // castout registers, one per entry
  logic [3:0]            castout_pending;
  logic [3:0]            castout_offered;
  logic [3:0][45:0]      castout_data;
  logic [3:0][38:0]      castout_frame;

  // fill input register
  logic                  fill_held;
  logic [45:0]           fill_data;

  // miss output register
  logic                  source_castout;
  logic [1:0]            source_index;

  logic [3:0]            entry_free;
  logic [2:0]            free_count;
  logic [3:0]            free_low;
  logic [3:0]            free_high;
  logic                  share_bank;
  logic [1:0][3:0]       allocate_at;
  logic [3:0]            allocate_any;

  logic [3:0]            fill_match;
  logic                  fill_hit;
  logic [1:0]            fill_index;
  logic                  fill_drop;
  logic                  fill_finish;
  logic                  fill_accept;
  logic                  fill_held_next;
  logic [45:0]           castout_in;
  logic                  castout_in_valid;

  logic [3:0]            castout_listed;
  logic [3:0]            castout_ready;
  logic [3:0]            castout_pick;
  logic [3:0]            request_ready;
  logic [3:0]            request_pick;
  logic                  miss_take;
  logic                  miss_load;
  logic [1:0]            castout_pick_index;
  logic [1:0]            request_pick_index;
  logic [3:0]            entry_retire;
  logic [3:0]            commit_match;

  // ---------------------------------------------------------------------------
  // Lookup side in P
  // ---------------------------------------------------------------------------
  assign entry_free = ~entry_valid;

  always_comb begin
    free_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      free_count = free_count + {2'd0, entry_free[i]};
    end
  end

  always_comb begin
    free_low  = 4'd0;
    free_high = 4'd0;
    if (entry_free[0]) begin
      free_low[0] = 1'b1;
    end else if (entry_free[1]) begin
      free_low[1] = 1'b1;
    end else if (entry_free[2]) begin
      free_low[2] = 1'b1;
    end else if (entry_free[3]) begin
      free_low[3] = 1'b1;
    end
    if (entry_free[3]) begin
      free_high[3] = 1'b1;
    end else if (entry_free[2]) begin
      free_high[2] = 1'b1;
    end else if (entry_free[1]) begin
      free_high[1] = 1'b1;
    end else if (entry_free[0]) begin
      free_high[0] = 1'b1;
    end
  end

  // When both banks miss with one entry free, they take turns at it.
  assign miss_room[0] = (free_count >= 3'd2) | ((free_count == 3'd1) & (~share_bank | ~miss_request[1]));
  assign miss_room[1] = (free_count >= 3'd2) | ((free_count == 3'd1) & (share_bank | ~miss_request[0]));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      miss_pending[b] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        miss_pending[b] = miss_pending[b]
                        | (entry_valid[i] & ~entry_filled[i] & (entry_frame[i] == lookup_frame[b]));
      end
    end
  end

  assign allocate_at[0] = {4{miss_allocate[0]}} & free_low;
  assign allocate_at[1] = {4{miss_allocate[1]}} & free_high;
  assign allocate_any   = allocate_at[0] | allocate_at[1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      share_bank <= 1'b0;
    end else begin
      share_bank <= share_bank ^ (miss_request[0] & miss_request[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill input register
  // ---------------------------------------------------------------------------
  assign fill_accept = fill_valid & fill_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fill_match[i] = entry_valid[i] & ~entry_filled[i] & (entry_frame[i] == fill_data[38:0]);
    end
  end

  assign fill_hit      = |fill_match;
  assign fill_index[1] = fill_match[3] | fill_match[2];
  assign fill_index[0] = fill_match[3] | fill_match[1];
  assign fill_drop     = fill_held & ~fill_hit;
  assign fill_finish   = |fill_done;

  assign fill_held_next = (fill_held & ~fill_drop & ~fill_finish) | fill_accept;

  always_ff @(posedge clk_input) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_held_next;
    end
  end

  always_ff @(posedge clk_input) begin
    if (fill_accept) begin
      fill_data <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~sweep_hold & ~fill_held_next;
    end
  end

  assign fill_request[0] = fill_held & fill_hit & ~fill_data[0];
  assign fill_request[1] = fill_held & fill_hit & fill_data[0];
  assign fill_frame      = fill_data[38:0];
  assign fill_block      = fill_held;

  // The installed byte is registered to keep the key list off the write path.
  // A change listed later than this register reads the frame back with its
  // own read-modify-write, which follows the fill's write in the bank.
  always_ff @(posedge clk_core) begin
    if (override_valid) begin
      fill_byte <= override_byte;
    end else if (entry_recorded[fill_index]) begin
      fill_byte <= entry_record[fill_index];
    end else begin
      fill_byte <= fill_data[45:39];
    end
  end

  assign castout_in_valid = |castout_valid;
  assign castout_in       = castout_valid[1] ? castout[1] : castout[0];

  // ---------------------------------------------------------------------------
  // Miss port
  // ---------------------------------------------------------------------------
  // A castout of a frame still on the key-change list waits for its commit.
  for (genvar i = 0; i < 4; i++) begin : g_castout
    assign castout_frame[i]  = castout_data[i][38:0];
    assign castout_listed[i] = (listed_valid[0] & (listed_frame[0] == castout_frame[i]))
                             | (listed_valid[1] & (listed_frame[1] == castout_frame[i]))
                             | (listed_valid[2] & (listed_frame[2] == castout_frame[i]))
                             | (listed_valid[3] & (listed_frame[3] == castout_frame[i]));
  end

  assign castout_ready = castout_pending & ~castout_offered & ~castout_listed;
  assign request_ready = entry_valid & ~entry_sent & ~entry_offered;

  // Castouts go in the age order of their miss entries, like miss requests.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      castout_pick[i] = castout_ready[i] & ~|(castout_ready & request_older[i]);
      request_pick[i] = request_ready[i] & ~|(request_ready & request_older[i]);
    end
  end

  assign castout_pick_index[1] = castout_pick[3] | castout_pick[2];
  assign castout_pick_index[0] = castout_pick[3] | castout_pick[1];
  assign request_pick_index[1] = request_pick[3] | request_pick[2];
  assign request_pick_index[0] = request_pick[3] | request_pick[1];

  assign miss_take = miss_valid & miss_ready;
  assign miss_load = ~miss_valid | miss_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (miss_load) begin
      miss_valid <= |castout_ready | |request_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (miss_load && (|castout_ready || |request_ready)) begin
      if (|castout_ready) begin
        miss           <= {1'b1, castout_data[castout_pick_index]};
        source_castout <= 1'b1;
        source_index   <= castout_pick_index;
      end else begin
        miss           <= {1'b0, 7'd0, entry_frame[request_pick_index]};
        source_castout <= 1'b0;
        source_index   <= request_pick_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_retire[i] = entry_valid[i] & entry_filled[i] & entry_sent[i] & ~castout_pending[i];
      commit_match[i] = commit_valid & entry_valid[i] & ~entry_filled[i]
                      & (entry_frame[i] == commit_frame);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_valid        <= 4'd0;
      entry_offered      <= 4'd0;
      castout_pending <= 4'd0;
      castout_offered    <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (allocate_any[i]) begin
          entry_valid[i]   <= 1'b1;
          entry_offered[i] <= 1'b0;
        end else begin
          if (entry_retire[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (miss_take && !source_castout && source_index == i[1:0]) begin
            entry_offered[i] <= 1'b0;
          end else if (miss_load && !(|castout_ready) && request_pick[i]) begin
            entry_offered[i] <= 1'b1;
          end
        end
        if (fill_finish && castout_in_valid && fill_index == i[1:0]) begin
          castout_pending[i] <= 1'b1;
        end else if (miss_take && source_castout && source_index == i[1:0]) begin
          castout_pending[i] <= 1'b0;
        end
        if (miss_take && source_castout && source_index == i[1:0]) begin
          castout_offered[i] <= 1'b0;
        end else if (miss_load && castout_pick[i]) begin
          castout_offered[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (allocate_any[i]) begin
        entry_frame[i]    <= allocate_at[0][i] ? lookup_frame[0] : lookup_frame[1];
        entry_sent[i]     <= 1'b0;
        entry_filled[i]   <= 1'b0;
        entry_recorded[i] <= 1'b0;
      end else begin
        if (miss_take && !source_castout && source_index == i[1:0]) begin
          entry_sent[i] <= 1'b1;
        end
        if (fill_finish && fill_index == i[1:0]) begin
          entry_filled[i] <= 1'b1;
        end
        if (commit_match[i]) begin
          entry_recorded[i] <= 1'b1;
          entry_record[i]   <= commit_byte;
        end
      end
      if (fill_finish && castout_in_valid && fill_index == i[1:0]) begin
        castout_data[i] <= castout_in;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------
  // Row i holds the entries older than entry i. Bank 0 counts as older when
  // both banks allocate in one cycle.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (allocate_at[0][i]) begin
        request_older[i] <= entry_valid;
      end else if (allocate_at[1][i]) begin
        request_older[i] <= entry_valid | allocate_at[0];
      end else begin
        request_older[i] <= request_older[i] & ~allocate_any;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Key-change side
  // ---------------------------------------------------------------------------
  assign kchg_castout_pending = (castout_pending[0] & (castout_frame[0] == kchg_frame))
                              | (castout_pending[1] & (castout_frame[1] == kchg_frame))
                              | (castout_pending[2] & (castout_frame[2] == kchg_frame))
                              | (castout_pending[3] & (castout_frame[3] == kchg_frame));

  assign holding = fill_held;
  assign busy    = miss_valid | |(entry_valid & (~entry_sent | entry_filled)) | |castout_pending;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // State is arbitrary until the first reset, so the checks arm there.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checks_armed && rst_n) begin
      assert (!(miss_allocate[0] && !miss_room[0]));
      assert (!(miss_allocate[1] && !miss_room[1]));
      assert (!(fill_finish && !fill_hit));
    end
  end

endmodule
