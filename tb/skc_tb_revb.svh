// ============================================================================
// skc_tb_revb.svh  Protection override and sticky parity bit cases
// ============================================================================

`ifdef SKC_REVISION_B
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [9:0] captured_rsp   [8][2];
  longint     captured_count [8][2];

  // responses of the streamed copy
  bit         stream_watch;
  int         stream_copy;
  int         stream_opened;
  int         stream_refused;

  always @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (lk_rsp_valid[c][p]) begin
          captured_rsp[c][p] = lk_rsp[c][p];
          captured_count[c][p]++;
          if (stream_watch && c == stream_copy && lk_rsp[c][p][0]) begin
            if (!lk_rsp[c][p][1] && lk_rsp[c][p][9:6] == 4'd9) stream_opened++;
            if (lk_rsp[c][p][1]) stream_refused++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Set and clear cycles of STATUS.KPERR, from the ports

  // A completed change is loaded into STATUS one edge before its commit is
  // offered on kc_valid, which holds only while the commit queue is empty.
  function automatic longint completion_cycle(KeySet ks);
    if (ks == null) return -1;
    if (ks.offered < 0) return -1;
    return ks.offered - 1;
  endfunction

  // A write with the crossing idle is performed at E4 (Indigobird-SKC
  // Interface Specification, section 12.14).
  function automatic longint write_cycle();
    return ahb_data_start_cycle + 4;
  endfunction

  // ==========================================================================
  // Protection override
  // ==========================================================================

  // One lookup alone on the frame's bank port. The expected response is built
  // here from the held byte and the given verdict, not from the scoreboard.
  task automatic override_lookup(int c, frame_t frame, bit store, bit probe, logic [3:0] access_key, bit fpo, bit spo,
                                 bit allow, string what);
    kbyte_t     held;
    kbyte_t     shown;
    logic [9:0] expected;
    longint     earlier;
    int         p;

    if (!cached(c, frame)) begin
      sb.fail($sformatf("%s: frame %010h not cached in copy %0d", what, frame, c));
      return;
    end
    held  = held_byte(c, frame);
    shown = held;
    if (allow && !probe) begin
      shown[1] = 1'b1;
      shown[0] = held[0] | store;
    end
    expected = {shown, 1'b0, !allow, 1'b1};

    p       = frame[0];
    earlier = captured_count[c][p];
    push_lookup(c, p, make_request(frame, store, probe, access_key, fpo, spo, 1'b0));
    wait_idle(1 << c, 500);
    if (captured_count[c][p] != earlier + 1)
      sb.fail($sformatf("%s: copy %0d gave %0d responses to one lookup", what, c, captured_count[c][p] - earlier));
    else if (captured_rsp[c][p] !== expected)
      sb.fail($sformatf("%s: copy %0d answered %03h, expected %03h", what, c, captured_rsp[c][p], expected));
  endtask

  task automatic raw_lookup(int c, logic [47:0] request, logic [9:0] expected, string what);
    longint earlier;
    int     p;

    p       = request[0];
    earlier = captured_count[c][p];
    push_lookup(c, p, request);
    wait_idle(1 << c, 500);
    if (captured_count[c][p] != earlier + 1)
      sb.fail($sformatf("%s: copy %0d gave %0d responses to one lookup", what, c, captured_count[c][p] - earlier));
    else if (captured_rsp[c][p] !== expected)
      sb.fail($sformatf("%s: copy %0d answered %03h, expected %03h", what, c, captured_rsp[c][p], expected));
  endtask

  // Both ports stream spo stores and fetches by key 3 while the key changes.
  task automatic override_in_flight(int c, frame_t frame, kbyte_t value, int core, bit opened_before, bit opened_after);
    longint target;

    stream_copy    = c;
    stream_opened  = 0;
    stream_refused = 0;
    stream_watch   = 1;
    for (int k = 0; k < 100; k++) begin
      push_lookup(c, 0, make_request(frame, 1'(k % 2), 1'b0, 4'd3, 1'b0, 1'b1, 1'b0));
      push_lookup(c, 1, make_request(frame, 1'((k + 1) % 2), 1'b0, 4'd3, 1'b0, 1'b1, 1'b0));
    end
    wait_cycles(40);
    target = sb.commits + 1;
    key_set_now(core, frame, value);
    wait_commits(target, 400);
    wait_idle(1 << c, 1000);
    stream_watch = 0;
    if (!sb.txn) $display("key change to %s under spo traffic: %0d opened by key 9, %0d refused", byte_text(value), stream_opened, stream_refused);

    if (opened_before || opened_after) begin
      if (stream_opened == 0) sb.fail($sformatf("key change to %s under spo traffic: no access opened by key 9", byte_text(value)));
      if (stream_refused == 0) sb.fail($sformatf("key change to %s under spo traffic: no access refused", byte_text(value)));
    end else begin
      if (stream_opened != 0) sb.fail($sformatf("key change to %s under spo traffic: %0d accesses opened by key 9", byte_text(value), stream_opened));
      if (stream_refused == 0) sb.fail($sformatf("key change to %s under spo traffic: no access refused", byte_text(value)));
    end
  endtask

  task automatic test_override();
    int     c;
    frame_t nine;
    frame_t five;
    frame_t absent;
    kbyte_t near_keys [4];

    limit_cycles = 20000;
    c      = 3;
    nine   = make_frame(1700, 91, 0);
    five   = make_frame(1701, 92, 1);
    absent = make_frame(1702, 93, 0);
    sb.preset(nine, {4'd9, 1'b1, 1'b0, 1'b0});
    sb.preset(five, {4'd5, 1'b1, 1'b0, 1'b0});
    sb.preset(absent, {4'd9, 1'b0, 1'b0, 1'b0});
    bring_in(c, nine, 1'b0);
    bring_in(c, five, 1'b0);

    // key 9 with F set
    override_lookup(c, nine, 1'b0, 1'b1, 4'd3, 1'b0, 1'b1, REVISION_B, "probe with spo, key 9");
    override_lookup(c, nine, 1'b0, 1'b0, 4'd3, 1'b0, 1'b0, 1'b0, "fetch without spo, key 9 with F");
    override_lookup(c, nine, 1'b0, 1'b0, 4'd3, 1'b0, 1'b1, REVISION_B, "fetch with spo, key 9 with F");
    override_lookup(c, nine, 1'b1, 1'b0, 4'd3, 1'b0, 1'b0, 1'b0, "store without spo, key 9");
    override_lookup(c, nine, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, REVISION_B, "store with spo, key 9");
    override_lookup(c, nine, 1'b1, 1'b0, 4'd9, 1'b0, 1'b1, 1'b1, "store with spo by key 9");
    override_lookup(c, nine, 1'b0, 1'b0, 4'd3, 1'b1, 1'b1, 1'b1, "fetch with spo and fpo, key 9");
    override_lookup(c, nine, 1'b1, 1'b0, 4'd0, 1'b0, 1'b1, 1'b1, "store with spo by key 0");

    // another key, where spo changes nothing
    override_lookup(c, five, 1'b0, 1'b1, 4'd3, 1'b0, 1'b1, 1'b0, "probe with spo, key 5");
    override_lookup(c, five, 1'b0, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0, "fetch with spo, key 5 with F");
    override_lookup(c, five, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0, "store with spo, key 5");
    override_lookup(c, five, 1'b1, 1'b0, 4'd5, 1'b0, 1'b1, 1'b1, "store with spo by key 5");

    // keys one bit away from 9
    near_keys = '{{4'd1, 3'b000}, {4'd8, 3'b000}, {4'd11, 3'b000}, {4'd13, 3'b000}};
    foreach (near_keys[k]) begin
      frame_t near;
      near = make_frame(1710 + k, 94 + k, k % 2);
      sb.preset(near, near_keys[k]);
      bring_in(c, near, 1'b0);
      override_lookup(c, near, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0, $sformatf("store with spo, key %0d", near_keys[k][6:3]));
    end

    // request parity covers spo in both revisions
    raw_lookup(c, make_request(nine, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b1), 10'h004, "store with spo and bad parity");

    // a miss with spo allocates as usual and the fill's byte arrives untouched
    raw_lookup(c, make_request(absent, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0), 10'h000, "store with spo that misses");
    for (int waited = 0; waited < 300 && !cached(c, absent); waited++) @(posedge clk);
    if (!cached(c, absent)) sb.fail("frame of the spo miss never cached");
    else if (held_byte(c, absent) !== {4'd9, 1'b0, 1'b0, 1'b0}) sb.fail($sformatf("spo miss installed %s", byte_text(held_byte(c, absent))));
    override_lookup(c, absent, 1'b0, 1'b1, 4'd0, 1'b0, 1'b0, 1'b1, "probe after the spo miss's fill");
    override_lookup(c, absent, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, REVISION_B, "store with spo after the fill");

    // bad key parity answers the byte as read, override or not
    wait_cycles(40);
    sram_fault_pkg::key_flip_address = 8'd91;
    sram_fault_pkg::key_flip_mask    = 32'h8080_8080;
    sram_fault_pkg::key_flip_on      = 1'b1;
    sb.inject_key(1'b1, 8'd91, 7'h00);
    wait_cycles(4);
    raw_lookup(c, make_request(nine, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0), {held_byte(c, nine), 3'b101}, "store with spo, key 9 with bad parity");
    wait_cycles(4);
    sram_fault_pkg::key_flip_on = 1'b0;
    sb.inject_key(1'b0, 8'd91, 7'h00);
    wait_cycles(4);

    // key changes in flight, 9 to 4 and back
    override_in_flight(c, nine, {4'd4, 1'b1, 1'b0, 1'b0}, 5, REVISION_B, 1'b0);
    override_in_flight(c, nine, {4'd9, 1'b1, 1'b0, 1'b0}, 6, 1'b0, REVISION_B);
    override_lookup(c, nine, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, REVISION_B, "store with spo after the key returned to 9");
  endtask

  // ==========================================================================
  // Sticky parity bit STATUS.KPERR
  // ==========================================================================

  // A key change that reads bad key parity in the copies holding the frame.
  task automatic bad_parity_change(int copies_mask, frame_t frame, kbyte_t value, int core, bit hold_commit);
    longint target;
    KeySet  ks;

    sb.preset(frame, {4'd6, 1'b0, 1'b1, 1'b0});
    bring_in_copies(copies_mask, frame, 1'b0);
    wait_all(1000);
    wait_cycles(20);
    sram_fault_pkg::key_flip_address = frame[8:1];
    sram_fault_pkg::key_flip_mask    = 32'h8080_8080;
    sram_fault_pkg::key_flip_on      = 1'b1;
    sb.inject_key(1'b1, frame[8:1], 7'h00);
    wait_cycles(4);

    target = sb.commits + 1;
    if (hold_commit) kc_ready_force = 0;
    key_set_now(core, frame, value);
    ks = null;
    for (int waited = 0; waited < 300 && completion_cycle(ks) < 0; waited++) begin
      @(posedge clk);
      ks = last_key_set(frame);
    end
    if (completion_cycle(ks) < 0) sb.fail($sformatf("change of frame %010h never offered on kc_valid", frame));
    if (hold_commit) begin
      wait_cycles(10);
      kc_ready_force = -1;
    end
    wait_commits(target, 400);
    wait_cycles(10);
    sram_fault_pkg::key_flip_on = 1'b0;
    sb.inject_key(1'b0, frame[8:1], 7'h00);
    wait_cycles(4);
    ahb_expect(REG_STATUS, 32'h0000_FF00, {16'd0, 8'(copies_mask), 8'd0}, $sformatf("STATUS.KPERR_LAST after bad parity in copies %02h", copies_mask));
  endtask

  task automatic kperr_expect(bit expected, string what);
    ahb_expect(REG_STATUS, 32'h0000_0001, {31'd0, expected}, what);
  endtask

  // Hook for the parity checks of test_errors: the bit is checked and then
  // cleared, so the later STATUS checks hold in both revisions.
  task automatic kperr_check_and_clear(logic [31:0] status, string what);
    if (status[0] !== REVISION_B) sb.fail($sformatf("STATUS.KPERR %b %s", status[0], what));
    ahb_store(REG_STATUS, 32'd1);
    kperr_expect(1'b0, {"STATUS.KPERR cleared ", what});
  endtask

  // The write and the key change are launched so that the clear and the set
  // reach regs in the same cycle. The write always starts on an hclk edge,
  // because its crossing time depends on the phase, and the key set is moved
  // by the miss of the previous attempt until the two meet.
  task automatic kperr_same_cycle(int c, frame_t frame);
    longint start;
    longint ks_delay;
    longint ahb_delay;
    longint correction;
    longint set_cycle;
    longint clear_cycle;
    KeySet  previous;
    KeySet  ks;
    bit     met;

    bad_parity_change(1 << c, frame, {4'd7, 1'b0, 1'b0, 1'b0}, 2, 1'b0);
    sram_fault_pkg::key_flip_address = frame[8:1];
    sram_fault_pkg::key_flip_mask    = 32'h8080_8080;
    sram_fault_pkg::key_flip_on      = 1'b1;
    sb.inject_key(1'b1, frame[8:1], 7'h00);

    // each launch alone
    @(posedge hclk);
    @(posedge clk);
    start    = cycle;
    previous = last_key_set(frame);
    key_set_now(2, frame, {4'd8, 1'b0, 1'b0, 1'b0});
    wait_all(1000);
    ks = last_key_set(frame);
    if (ks == previous || completion_cycle(ks) < 0) sb.fail("same-cycle calibration: change never offered on kc_valid");
    ks_delay = completion_cycle(ks) - start;
    @(posedge hclk);
    @(posedge clk);
    start = cycle;
    ahb_store(REG_STATUS, 32'd1);
    ahb_delay = write_cycle() - start;
    kperr_expect(1'b0, "STATUS.KPERR cleared before the same-cycle attempts");

    // both, until they meet
    met        = 0;
    correction = 0;
    for (int attempt = 0; attempt < 8 && !met; attempt++) begin
      longint key_start;
      longint write_start;
      key_start     = ahb_delay - ks_delay + correction;
      write_start   = 0;
      if (key_start < 0) begin
        write_start = 2 * ((1 - key_start) / 2);
        key_start   = key_start + write_start;
      end
      previous      = last_key_set(frame);
      @(posedge hclk);
      @(posedge clk);
      fork
        begin
          wait_cycles(int'(write_start));
          ahb_store(REG_STATUS, 32'd1);
          clear_cycle = write_cycle();
        end
        begin
          wait_cycles(int'(key_start));
          key_set_now(2, frame, {4'(attempt % 2 ? 7 : 8), 1'b0, 1'b0, 1'b0});
        end
      join
      wait_all(1000);
      ks = last_key_set(frame);
      if (ks == previous || completion_cycle(ks) < 0) begin
        sb.fail($sformatf("same-cycle attempt %0d: change never offered on kc_valid", attempt));
        break;
      end
      set_cycle = completion_cycle(ks);
      if (!sb.txn) $display("same-cycle attempt %0d: set in cycle %0d, clear in cycle %0d", attempt, set_cycle, clear_cycle);
      met        = set_cycle == clear_cycle;
      correction = correction + clear_cycle - set_cycle;
      if (!met) begin
        ahb_store(REG_STATUS, 32'd1);
      end
    end
    if (!met) sb.fail("the set and the clear of STATUS.KPERR never met in one cycle");
    kperr_expect(REVISION_B, "STATUS.KPERR after a set and a clear in one cycle");

    wait_cycles(10);
    sram_fault_pkg::key_flip_on = 1'b0;
    sb.inject_key(1'b0, frame[8:1], 7'h00);
    wait_cycles(4);
  endtask

  task automatic test_kperr_sticky();
    logic [31:0] data;
    frame_t      frame;

    limit_cycles = 40000;
    kperr_expect(1'b0, "STATUS.KPERR after reset");

    // set by each copy alone, kept by a write of 0, cleared by a write of 1
    for (int c = 0; c < 8; c++) begin
      frame = make_frame(3500 + c, 250, c % 2);
      bad_parity_change(1 << c, frame, {4'(c), 1'b0, 1'b0, 1'b0}, (c + 1) % 8, 1'b0);
      ahb_read(REG_STATUS, data);
      if (data[0] !== REVISION_B) sb.fail($sformatf("STATUS.KPERR %b after a parity error in copy %0d", data[0], c));
      if (data[15:8] !== 8'(1 << c)) sb.fail($sformatf("STATUS.KPERR_LAST %08b after a parity error in copy %0d", data[15:8], c));
      ahb_store(REG_STATUS, 32'hFFFF_FFFE);
      kperr_expect(REVISION_B, $sformatf("STATUS.KPERR after writing 0, copy %0d", c));
      ahb_store(REG_STATUS, 32'd1);
      ahb_expect(REG_STATUS, 32'h0000_FF01, {16'd0, 8'(1 << c), 8'd0}, $sformatf("STATUS after writing 1, copy %0d", c));
    end

    // a clean change leaves the bit clear
    frame = make_frame(3510, 251, 0);
    sb.preset(frame, {4'd6, 1'b0, 1'b0, 1'b0});
    bring_in_copies(8'hFF, frame, 1'b0);
    key_set_now(4, frame, {4'd2, 1'b0, 1'b0, 1'b0});
    wait_all(1000);
    ahb_expect(REG_STATUS, 32'h0000_FF01, 32'd0, "STATUS after a clean key change");

    // errors in several copies at once
    bad_parity_change(8'hA5, make_frame(3520, 252, 1), {4'd3, 1'b0, 1'b0, 1'b0}, 0, 1'b0);
    ahb_expect(REG_STATUS, 32'h0000_FF01, {16'd0, 8'hA5, 7'd0, REVISION_B}, "STATUS after parity errors in copies 0, 2, 5 and 7");
    ahb_store(REG_STATUS, 32'd1);
    kperr_expect(1'b0, "STATUS.KPERR cleared after several copies");

    // set while the AHB side is idle, with the commit held back so KSCOUNT
    // does not count
    bad_parity_change(1 << 6, make_frame(3530, 253, 0), {4'd5, 1'b0, 1'b0, 1'b0}, 3, 1'b1);
    kperr_expect(REVISION_B, "STATUS.KPERR set while idle");

    // an AHB reset keeps the bit
    ahb_reset(8);
    wait_cycles(20);
    kperr_expect(REVISION_B, "STATUS.KPERR after an AHB reset");
    ahb_store(REG_STATUS, 32'd1);
    kperr_expect(1'b0, "STATUS.KPERR cleared after the AHB reset");

    // a set and a clear in one cycle leave the bit set
    kperr_same_cycle(1, make_frame(3540, 254, 1));

    // a core reset clears the bit
    if (REVISION_B) begin
      ahb_read(REG_STATUS, data);
      if (!data[0]) sb.fail("STATUS.KPERR clear before the core reset");
    end
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(20);
    rst_n <= 1'b1;
    wait_cycles(300);
    kperr_expect(1'b0, "STATUS.KPERR after a core reset");
  endtask

  // ==========================================================================
  // Revision cases in one run
  // ==========================================================================

  task automatic test_revision();
    test_override();
    next_case("kperr_sticky");
    test_kperr_sticky();
  endtask
