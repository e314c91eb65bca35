// ============================================================================
// skc_tb_tests.svh  Test sequences of the top bench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  function automatic kbyte_t clean_byte(int key);
    return {4'(key), 1'b0, 1'b0, 1'b0};
  endfunction

  // frames in one set of one copy, each cached with a chosen byte
  task automatic fill_set(int c, int set, int bank, int tag_base, int count, bit fetch);
    for (int k = 0; k < count; k++) begin
      frame_t frame;
      frame = make_frame(tag_base + k, set, bank);
      sb.preset(frame, {4'(k + 3), 1'b0, 1'b0, 1'b0});
      bring_in(c, frame, fetch);
    end
  endtask

  task automatic key_set_now(int core, frame_t frame, kbyte_t value);
    key_queue[core].items.push_back({value, frame});
  endtask

  task automatic wait_commits(longint target, int max_cycles);
    int waited;
    waited = 0;
    while (sb.commits < target && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (sb.commits < target) sb.fail($sformatf("cycle %0d: only %0d of %0d commits", cycle, sb.commits, target));
  endtask

  task automatic wait_offered(int max_cycles);
    int waited;
    waited = 0;
    while (sb.offered_set == null && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (sb.offered_set == null) sb.fail($sformatf("cycle %0d: no commit offered within %0d cycles", cycle, max_cycles));
  endtask

  task automatic wait_sent(int c, frame_t frame, int max_cycles);
    for (int waited = 0; waited < max_cycles; waited++) begin
      foreach (sb.copies[c].entries[i]) if (sb.copies[c].entries[i].frame == frame && sb.copies[c].entries[i].sent) return;
      @(posedge clk);
    end
    sb.fail($sformatf("copy %0d: miss of frame %010h not sent within %0d cycles", c, frame, max_cycles));
  endtask

  task automatic check_latency(int c, int p, int expected, string what);
    if (sb.copies[c].last_latency[p] != expected)
      sb.fail($sformatf("%s: copy %0d port %0d answered after %0d cycles, expected %0d", what, c, p, sb.copies[c].last_latency[p], expected));
  endtask

  task automatic push_copies(int copies_mask, int p, logic [47:0] request);
    for (int c = 0; c < 8; c++) if (copies_mask[c]) push_lookup(c, p, request);
  endtask

  task automatic bring_in_copies(int copies_mask, frame_t frame, bit fetch);
    for (int tries = 0; tries < 12; tries++) begin
      int missing;
      missing = 0;
      for (int c = 0; c < 8; c++) begin
        if (!copies_mask[c] || (cached(c, frame) && (!fetch || held_referenced(c, frame)))) continue;
        missing = missing | (1 << c);
        push_lookup(c, frame[0], simple_request(frame, 1'b0, !fetch, 4'd0));
      end
      if (missing == 0) return;
      wait_idle(missing, 2000);
    end
    sb.fail($sformatf("frame %010h could not be brought into copies %02h", frame, copies_mask));
  endtask

  // one probe in each copy of the mask, expected to hit or to miss
  task automatic probe_expect(int copies_mask, frame_t frame, bit hit, string what);
    longint start;
    int     p;
    string  outcome;
    outcome = hit ? "hit" : "miss";
    p       = frame[0];
    start = cycle;
    push_copies(copies_mask, p, simple_request(frame, 1'b0, 1'b1, 4'd0));
    wait_idle(copies_mask, 2000);
    for (int c = 0; c < 8; c++) begin
      if (!copies_mask[c]) continue;
      if (sb.copies[c].last_response[p] <= start) sb.fail($sformatf("%s: copy %0d gave no response to a probe of %010h", what, c, frame));
      else if (sb.copies[c].last_rsp[p][0] != hit)
        sb.fail($sformatf("%s: copy %0d answered a probe of %010h with %03h, expected a %s", what, c, frame, sb.copies[c].last_rsp[p], outcome));
    end
  endtask

  // both ports of each copy in the mask look the frames up in every cycle
  task automatic stream_on(int copies_mask, FrameList frames);
    for (int c = 0; c < 8; c++) begin
      if (!copies_mask[c]) continue;
      pool[c][0].items = frames.items;
      pool[c][1].items = frames.items;
      split[c]      = 0;
      rate[c]       = 100;
      store_pct[c]  = 0;
      probe_pct[c]  = 50;
      traffic_on[c] = 1;
    end
  endtask

  task automatic stream_off(int copies_mask);
    for (int c = 0; c < 8; c++) begin
      if (!copies_mask[c]) continue;
      traffic_on[c] = 0;
      store_pct[c]  = 25;
      probe_pct[c]  = 20;
    end
    wait_idle(copies_mask, 2000);
  endtask

  // a fill already scheduled is sent from the given cycle on
  function automatic void release_fill(int c, frame_t frame, longint at);
    foreach (fills[c].frame[i]) if (fills[c].frame[i] == frame) fills[c].due[i] = at;
  endfunction

  task automatic hold_fills(int cycles);
    for (int c = 0; c < 8; c++) begin
      fill_min[c] = cycles;
      fill_max[c] = cycles;
    end
  endtask

  task automatic normal_fills();
    for (int c = 0; c < 8; c++) begin
      fill_min[c] = 8;
      fill_max[c] = 40;
    end
  endtask

  function automatic KeySet last_key_set(frame_t frame);
    for (int i = sb.all_sets.size() - 1; i >= 0; i--) if (sb.all_sets[i].frame == frame) return sb.all_sets[i];
    return null;
  endfunction

  // Contention may delay a copy's kack by at most four cycles, so a commit is
  // offered at most four cycles later than with every copy idle.
  longint idle_commit_latency = -1;

  task automatic check_commit_latency(frame_t frame, string what);
    KeySet ks;
    ks = last_key_set(frame);
    if (ks == null || ks.offered < 0) sb.fail($sformatf("%s: key set of %010h never offered on kc_valid", what, frame));
    else if (idle_commit_latency < 0) sb.fail($sformatf("%s: no idle commit latency measured", what));
    else if (ks.offered - ks.granted > idle_commit_latency + 4)
      sb.fail($sformatf("%s: commit offered %0d cycles after the grant, %0d with every copy idle", what, ks.offered - ks.granted, idle_commit_latency));
  endtask

  // cycles from each copy's fill acceptance to fill_ready high again
  task automatic fill_busy_cycles(int copies_mask, int max_cycles, output int busy [8]);
    longint accepted [8];
    for (int c = 0; c < 8; c++) begin
      accepted[c] = -1;
      busy[c]     = -1;
    end
    for (int waited = 0; waited < max_cycles; waited++) begin
      bit open;
      @(posedge clk);
      open = 0;
      for (int c = 0; c < 8; c++) begin
        if (!copies_mask[c] || busy[c] >= 0) continue;
        if (accepted[c] >= 0 && fill_ready[c]) busy[c] = int'(cycle - accepted[c]);
        else if (accepted[c] < 0 && fill_valid[c] && fill_ready[c]) accepted[c] = cycle;
        if (busy[c] < 0) open = 1;
      end
      if (!open) break;
    end
  endtask

  // probe every frame of a list in every copy, which checks keys against memory
  task automatic probe_all(FrameList list, int copies_mask);
    for (int c = 0; c < 8; c++) begin
      if (!copies_mask[c]) continue;
      foreach (list.items[i]) push_lookup(c, list.items[i][0], simple_request(list.items[i], 1'b0, 1'b1, 4'd0));
    end
    wait_idle(copies_mask, 3000);
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    longint start;
    longint accepted_before [8];
    longint window;
    int     lookups_figure;
    int     commit_start;
    int     interval_figure;
    FrameList fresh;

    limit_cycles = 20000;
    build_pools(32, 40, 4);
    for (int c = 0; c < 8; c++) begin
      traffic_on[c] = 1;
      split[c]      = 1;
      store_pct[c]  = 25;
      probe_pct[c]  = 25;
      bad_pmil[c]   = 2;
      fill_min[c]   = 10;
      fill_max[c]   = 40;
    end

    // warm-up and mixed traffic with key sets
    wait_cycles(1500);
    key_on  = 1;
    key_pct = 8;
    wait_cycles(4500);

    // let fills and merge entries drain
    stop_traffic();
    wait_all(3000);
    wait_cycles(100);

    // peak rate: fetches and probes to referenced frames, one bank per port
    build_hot();
    peak_mode = 1;
    for (int c = 0; c < 8; c++) traffic_on[c] = 1;
    wait_cycles(20);
    for (int c = 0; c < 8; c++) accepted_before[c] = sb.copies[c].accepted_count;
    sb.latency_max = 0;
    sb.measure     = 1;
    start          = cycle;
    wait_cycles(2000);
    window         = cycle - start;
    sb.measure     = 0;
    lookups_figure = 100000;
    for (int c = 0; c < 8; c++) begin
      int figure;
      figure = int'((sb.copies[c].accepted_count - accepted_before[c]) * 1000 / window);
      if (figure < lookups_figure) lookups_figure = figure;
    end

    // every core sets keys while lookups go on
    fresh = new();
    commit_start = sb.commit_cycles.size();
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 8; c++) begin
        frame_t frame;
        frame = make_frame(3000 + c * 10 + k, (k * 13 + c * 3) % 200, (c + k) % 2);
        fresh.items.push_back(frame);
        key_set_now(c, frame, {4'($urandom_range(15)), 1'b0, 1'b0, 1'b0});
      end
    end
    wait_commits(sb.commits + 48, 2000);
    interval_figure = 0;
    for (int i = commit_start + 9; i < sb.commit_cycles.size(); i++) begin
      int gap;
      gap = int'(sb.commit_cycles[i] - sb.commit_cycles[i - 1]);
      if (gap > interval_figure) interval_figure = gap;
    end

    // mixed traffic again
    peak_mode = 0;
    key_on    = 1;
    wait_cycles(1500);
    stop_traffic();
    wait_all(3000);
    probe_all(fresh, 8'h0F);

    $display("FIGURE lookups_per_kcycle %0d", lookups_figure);
    $display("FIGURE lookup_latency_cycles %0d", sb.latency_max);
    $display("FIGURE keyset_interval_cycles %0d", interval_figure);
    if (lookups_figure < 2000) sb.fail($sformatf("peak rate %0d lookups per 1000 cycles, expected 2000", lookups_figure));
    if (sb.latency_max != LATENCY) sb.fail($sformatf("latency without bank conflict %0d cycles", sb.latency_max));
    if (interval_figure > 8) sb.fail($sformatf("key-set interval %0d cycles with every core requesting", interval_figure));
  endtask

  // ==========================================================================
  // Core reset alone in mid-traffic
  // ==========================================================================

  longint ahb_start [$];
  longint ahb_end   [$];
  bit     ahb_error [$];
  bit     ahb_loop;

  task automatic ahb_reader();
    while (ahb_loop) begin
      logic [31:0] data;
      bit          error;
      longint      first;
      first = cycle;
      ahb_transfer(1'b0, REG_ID, 3'b010, 32'd0, data, error);
      ahb_start.push_back(first);
      ahb_end.push_back(cycle);
      ahb_error.push_back(error);
      if (!error && data !== 32'h534B_0001) sb.fail($sformatf("cycle %0d: ID read started in cycle %0d answered OKAY with %08h", cycle, first, data));
    end
  endtask

  // A key set broadcast during the sweep is acknowledged without a read and
  // committed. Once it is committed nothing of it may remain in copy 0, so a
  // later refill of its frame installs memory's byte, including the R bit
  // that copy 0's own castout returned to memory.
  task automatic sweep_change_refill();
    frame_t frame;
    longint rise;
    longint target;
    KeySet  ks;
    kbyte_t stored;

    stop_traffic();
    wait_all(3000);
    frame = make_frame(3400, 250, 0);
    rst_n <= 1'b0;
    wait_cycles(4);
    rst_n <= 1'b1;
    @(posedge clk);
    rise   = cycle;
    target = sb.commits + 1;
    key_set_now(0, frame, clean_byte(5));
    wait_commits(target, 200);
    ks = last_key_set(frame);
    if (ks == null || ks.granted < 0 || ks.granted > rise + 200)
      sb.fail("key set after a core reset not granted during the sweep");
    while (cycle < rise + 300) @(posedge clk);

    bring_in(0, frame, 1'b1);
    stored = sb.mem_get(frame);
    for (int k = 0; k < 8 && !stored[1]; k++) begin
      bring_in(0, make_frame(3401 + k, 250, 0), 1'b0);
      wait_idle(8'h01, 1000);
      stored = sb.mem_get(frame);
    end
    if (!stored[1]) sb.fail($sformatf("frame %010h not cast out with its R bit after a key set in the sweep", frame));
    bring_in(0, frame, 1'b0);
    probe_expect(8'h01, frame, 1'b1, "refill after a key set committed in the sweep");
  endtask

  // Frames in the first and last two sets of each bank and the two either
  // side of the middle, cached in every copy, must miss after a core reset
  // and its sweep. The pools use none of sets 7f, 80, fe and ff, so these
  // frames show that the sweep clears every set of the 256, up to the last.
  task automatic sweep_clears_every_set();
    FrameList edge_list;
    int       edge_sets[6] = '{8'h00, 8'h01, 8'h7f, 8'h80, 8'hfe, 8'hff};

    stop_traffic();
    wait_all(3000);
    edge_list = new();
    foreach (edge_sets[s]) for (int b = 0; b < 2; b++) edge_list.items.push_back(make_frame(3000 + s, edge_sets[s], b));
    foreach (edge_list.items[i]) bring_in_copies(8'hFF, edge_list.items[i], 1'b0);
    foreach (edge_list.items[i])
      for (int c = 0; c < 8; c++)
        if (!cached(c, edge_list.items[i])) sb.fail($sformatf("copy %0d: frame %010h not cached before the core reset", c, edge_list.items[i]));

    rst_n <= 1'b0;
    wait_cycles(16);
    rst_n <= 1'b1;
    @(posedge clk);
    foreach (edge_list.items[i]) probe_expect(8'hFF, edge_list.items[i], 1'b0, "frame cached before the core reset, probed after the sweep");
  endtask

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // With the block idle every clock gate must stay closed. A core reset must
  // then open every gate on the core clock, because the registers behind a
  // gate are reset only through it. Gates on hclk are told apart by their
  // clock's period, since they do not see the core reset. The gate watches
  // are bound only by the clock gate check's build (tb/gate_watch.sv), so in
  // sign-off's bench this test fails.
  task automatic test_clock_gates();
    int earlier [string];
    int core_gates;

    limit_cycles = 4000;
    if (gate_edges.size() == 0) sb.fail("no clock gate is watched");
    wait_all(1000);

    // closed while idle
    earlier = gate_edges;
    wait_cycles(64);
    foreach (gate_edges[name]) begin
      if (gate_edges[name] != earlier[name])
        sb.fail($sformatf("cycle %0d: %s opened %0d times in 64 idle cycles", cycle, name, gate_edges[name] - earlier[name]));
    end

    // opened by a core reset
    earlier = gate_edges;
    rst_n <= 1'b0;
    wait_cycles(16);
    rst_n <= 1'b1;
    core_gates = 0;
    foreach (gate_edges[name]) begin
      if (gate_period[name] < 0.99 * clk_period || gate_period[name] > 1.01 * clk_period) continue;
      // The read data of the AHB bridge has no reset, so its gate opens
      // only for a read.
      if (has_text(name, "u_ahb_cdc.u_response_gate")) continue;
      core_gates++;
      if (gate_edges[name] == earlier[name]) sb.fail($sformatf("cycle %0d: %s stayed closed through a core reset", cycle, name));
    end
    if (core_gates == 0) sb.fail("no clock gate on the core clock");
    $display("clock gates: %0d watched, %0d of them on the core clock", gate_edges.size(), core_gates);
    wait_cycles(300);
  endtask

  task automatic test_reset_core();
    longint fall;
    longint rise;
    int     errors_in_reset;
    logic [31:0] data;
    bit     error;
    FrameList probe_list;

    limit_cycles = 9000;
    build_pools(16, 16, 1);
    for (int c = 0; c < 8; c++) begin
      traffic_on[c] = 1;
      rate[c]       = 70;
    end
    key_on  = 1;
    key_pct = 30;
    wait_cycles(900);

    // remember cached frames, to show the sweep cleared them
    probe_list = new();
    foreach (pool[0][0].items[i]) if (cached(0, pool[0][0].items[i])) probe_list.items.push_back(pool[0][0].items[i]);

    ahb_loop = 1;
    fork
      ahb_reader();
    join_none
    wait_cycles(40);

    // reset in mid-traffic, with AHB reads running
    rst_n <= 1'b0;
    @(posedge clk);
    fall = cycle;
    wait_cycles(40);
    rst_n <= 1'b1;
    @(posedge clk);
    rise = cycle;

    // accesses in the first cycle after reset: lookups on every port and an AHB write
    for (int c = 0; c < 8; c++) begin
      traffic_on[c] = 0;
      push_lookup(c, 0, simple_request(make_frame(77, 9, 0), 1'b0, 1'b0, 4'd0));
      push_lookup(c, 1, simple_request(make_frame(77, 9, 1), 1'b1, 1'b0, 4'd0));
    end
    key_on = 0;
    wait_cycles(300);
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (sb.copies[c].last_accept[p] < rise + 256 || sb.copies[c].last_accept[p] > rise + 271)
          sb.fail($sformatf("copy %0d port %0d: first lookup after reset accepted in cycle %0d, reset ended in cycle %0d", c, p, sb.copies[c].last_accept[p], rise));
      end
    end
    ahb_loop = 0;
    wait_cycles(60);

    // ERROR for every read wholly inside the reset, OKAY well after it
    errors_in_reset = 0;
    foreach (ahb_start[i]) begin
      if (ahb_start[i] >= fall + 8 && ahb_end[i] <= rise) begin
        errors_in_reset++;
        if (!ahb_error[i]) sb.fail($sformatf("AHB read in cycles %0d to %0d, during core reset, answered OKAY", ahb_start[i], ahb_end[i]));
      end
      if (ahb_start[i] >= rise + 22 && ahb_error[i]) sb.fail($sformatf("AHB read in cycles %0d to %0d, after core reset, answered ERROR", ahb_start[i], ahb_end[i]));
    end
    if (errors_in_reset == 0) sb.fail("no AHB read fell inside the core reset");

    // registers of the core domain are back at their reset values
    ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after core reset");
    ahb_expect(REG_KSCOUNT, 32'hFFFF_FFFF, 32'(sb.commits), "KSCOUNT after core reset");

    // previously cached frames miss after the sweep
    foreach (probe_list.items[i]) push_lookup(0, probe_list.items[i][0], simple_request(probe_list.items[i], 1'b0, 1'b1, 4'd0));
    wait_idle(8'h01, 2000);

    // traffic again, and a core reset with an AHB access in the first cycle after
    for (int c = 0; c < 8; c++) traffic_on[c] = 1;
    key_on = 1;
    wait_cycles(600);
    @(posedge hclk);
    rst_n <= 1'b0;
    repeat (6) @(posedge hclk);
    rst_n <= 1'b1;
    ahb_transfer(1'b1, REG_CTRL, 3'b010, 32'd1, data, error);
    if (!error) begin
      sb.hold       = 1;
      sb.hold_since = cycle;
      ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL written in the first cycle after core reset");
      set_hold(1'b0);
    end
    wait_cycles(800);

    // A core reset at every offset from a read's address phase. A read
    // captured after rst_n fell cannot have been performed before the reset,
    // so it must end in ERROR. A later one may end either way, and none may
    // stall the bus.
    stop_traffic();
    wait_all(3000);
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] result;
      bit          refused;
      core_reset_delay = offset;
      ahb_transfer(1'b0, REG_ID, 3'b010, 32'd0, result, refused);
      while (core_reset_hcycle >= 0 || core_reset_left > 0) @(posedge hclk);
      if (offset <= 1 && !refused) sb.fail($sformatf("ID read captured as rst_n fell (offset %0d) answered OKAY", offset));
      if (!refused && result !== 32'h534B_0001) sb.fail($sformatf("ID read across a core reset at offset %0d answered OKAY with %08h", offset, result));
      wait_cycles(30);
      ahb_transfer(1'b0, REG_ID, 3'b010, 32'd0, result, refused);
      if (refused) sb.fail($sformatf("ID read 30 cycles after a core reset at offset %0d answered ERROR", offset));
      else if (result !== 32'h534B_0001) sb.fail($sformatf("ID read after a core reset at offset %0d answered OKAY with %08h", offset, result));
    end
    wait_cycles(300);
    sweep_change_refill();
    sweep_clears_every_set();
  endtask

  // ==========================================================================
  // AHB reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_ahb();
    logic [31:0] data;
    bit error;
    longint commits_before;

    limit_cycles = 8000;
    build_pools(16, 24, 2);
    for (int c = 0; c < 8; c++) begin
      traffic_on[c] = 1;
      rate[c]       = 80;
    end
    key_on  = 1;
    key_pct = 25;
    wait_cycles(700);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h534B_0001, "ID");

    // AHB reset while lookups and key sets go on
    commits_before = sb.commits;

    // write queued behind the reset, so it goes out in the first cycle after
    // hrst_n rises, with HREADY high
    fork
      ahb_reset(8);
    join_none
    @(posedge hclk);
    ahb_transfer(1'b1, REG_CTRL, 3'b010, 32'd1, data, error);
    if (error) sb.fail("AHB write in the first cycle after hrst_n rose answered ERROR");
    sb.hold       = 1;
    sb.hold_since = cycle;
    ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL written in the first cycle after AHB reset");
    set_hold(1'b0);
    wait_cycles(600);
    if (sb.commits == commits_before) sb.fail("no key set committed across the AHB reset");

    // a second AHB reset, with an idle first cycle and then a read
    ahb_reset(5);
    repeat (3) @(posedge hclk);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h534B_0001, "ID after AHB reset");
    wait_cycles(600);
    stop_traffic();
    wait_all(3000);
    ahb_expect(REG_KSCOUNT, 32'hFFFF_FFFF, 32'(sb.commits), "KSCOUNT");

    // Test mode with scan_en low bypasses both reset synchronizers, so the
    // reset pins control their domains directly. It is entered with both
    // domains in reset, and each reset is then applied alone. Only reset
    // behaviour is judged, because every clock gate is open in test mode.
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge hclk);
    hrst_n <= 1'b0;
    repeat (2) @(posedge hclk);
    test_mode = 1'b1;
    repeat (6) @(posedge hclk);
    hrst_n <= 1'b1;
    repeat (4) @(posedge hclk);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(30);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h534B_0001, "ID in test mode");
    wait_cycles(280);
    ahb_reset(4);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h534B_0001, "ID after an AHB reset in test mode");
    rst_n <= 1'b0;
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(30);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h534B_0001, "ID after a core reset in test mode");
    wait_cycles(300);
  endtask

  // ==========================================================================
  // Design-review cases
  // ==========================================================================

  // DR-6: idle copies answer in five cycles, and key changes take eight
  task automatic review_idle();
    frame_t frame;
    longint first_grant;
    KeySet  sets [$];
    int     base;

    for (int c = 0; c < 8; c++) bring_in(c, make_frame(400, 30, 0), 1'b1);
    wait_all(2000);
    wait_cycles(20);
    for (int c = 0; c < 8; c++) push_lookup(c, 0, simple_request(make_frame(400, 30, 0), 1'b0, 1'b0, 4'd0));
    wait_cycles(12);
    for (int c = 0; c < 8; c++) check_latency(c, 0, LATENCY, "hit after 20 idle cycles");
    wait_cycles(20);
    for (int c = 0; c < 8; c++) push_lookup(c, 1, simple_request(make_frame(401 + c, 31, 1), 1'b0, 1'b0, 4'd0));
    wait_cycles(12);
    for (int c = 0; c < 8; c++) check_latency(c, 1, LATENCY, "miss after 20 idle cycles");
    wait_all(2000);
    wait_cycles(20);

    // both ports on one bank in one cycle: port 0 first after reset, then the
    // loser, with a pointer of its own in each bank
    for (int round = 0; round < 6; round++) begin
      int bank;
      bank = round / 3;
      for (int c = 0; c < 8; c++) begin
        push_lookup(c, 0, simple_request(bank == 0 ? make_frame(400, 30, 0) : make_frame(401 + c, 31, 1), 1'b0, 1'b1, 4'd0));
        push_lookup(c, 1, simple_request(make_frame(430 + round, 30 + round, bank), 1'b0, 1'b1, 4'd0));
      end
      wait_cycles(14);
      for (int c = 0; c < 8; c++) begin
        check_latency(c, round % 3 % 2, LATENCY, "winner of a bank conflict");
        check_latency(c, 1 - round % 3 % 2, LATENCY + 1, "loser of a bank conflict");
      end
      wait_all(2000);
      wait_cycles(10);
    end

    // one key set per core with every copy idle
    base = sb.all_sets.size();
    for (int c = 0; c < 8; c++) key_set_now(c, make_frame(420 + c, 32 + c, c % 2), clean_byte(c));
    wait_all(2000);
    for (int i = base; i < sb.all_sets.size(); i++) sets.push_back(sb.all_sets[i]);
    sets.sort() with (item.granted);
    for (int i = 1; i < sets.size(); i++) begin
      if (sets[i].granted - sets[i - 1].granted != 8)
        sb.fail($sformatf("idle key sets granted %0d cycles apart, expected 8", sets[i].granted - sets[i - 1].granted));
      if (sets[i].committed - sets[i - 1].committed != 8)
        sb.fail($sformatf("idle key sets committed %0d cycles apart, expected 8", sets[i].committed - sets[i - 1].committed));
    end
    foreach (sets[i]) begin
      if (idle_commit_latency < 0 || sets[i].offered - sets[i].granted < idle_commit_latency) idle_commit_latency = sets[i].offered - sets[i].granted;
    end
  endtask

  // DR-1: stores to a full set under bank-saturating traffic, then evictions
  task automatic review_store_evict(int c);
    FrameList busy;
    busy = new();
    for (int k = 0; k < 8; k++) begin
      frame_t frame;
      frame = make_frame(600 + k, 100 + k, 0);
      busy.items.push_back(frame);
      bring_in(c, frame, 1'b1);
    end
    fill_set(c, 5, 0, 700, 4, 1'b0);

    // both ports stream fetches into bank 0
    pool[c][0].items = busy.items;
    pool[c][1].items = busy.items;
    store_pct[c]  = 0;
    probe_pct[c]  = 50;
    traffic_on[c] = 1;
    wait_cycles(30);
    for (int k = 0; k < 4; k++) push_lookup(c, k % 2, simple_request(make_frame(700 + k, 5, 0), 1'b1, 1'b0, 4'd0));
    wait_cycles(10);
    for (int k = 0; k < 3; k++) begin
      push_lookup(c, 0, simple_request(make_frame(800 + k, 5, 0), 1'b0, 1'b0, 4'd0));
      wait_cycles(120);
    end
    traffic_on[c] = 0;
    store_pct[c]  = 25;
    probe_pct[c]  = 20;
    wait_idle(1 << c, 2000);
    for (int k = 0; k < 4; k++) bring_in(c, make_frame(810 + k, 5, 0), 1'b0);
    wait_idle(1 << c, 2000);
    for (int k = 0; k < 4; k++) begin
      kbyte_t stored;
      stored = sb.mem_get(make_frame(700 + k, 5, 0));
      if (!stored[0]) sb.fail($sformatf("frame %010h: change bit of a store lost on eviction", make_frame(700 + k, 5, 0)));
    end
  endtask

  // DR-2: lookups and probes at offsets 0 to 5 around a drain and a fill
  task automatic review_offsets(int c);
    for (int k = 0; k <= 5; k++) begin
      frame_t frame;
      frame = make_frame(900 + k, 20 + k, 1);
      sb.preset(frame, {4'd5, 1'b0, 1'b1, 1'b0});
      bring_in(c, frame, 1'b0);
      wait_idle(1 << c, 500);
      push_lookup(c, 1, simple_request(frame, 1'b1, 1'b0, 4'd0));
      wait_cycles(k + 1);
      push_lookup(c, 0, simple_request(frame, 1'b0, 1'b1, 4'd0));
      push_lookup(c, 1, simple_request(frame, 1'b0, 1'b0, 4'd5));
      wait_idle(1 << c, 500);
    end
    fill_min[c] = 20;
    fill_max[c] = 20;
    for (int k = 0; k <= 5; k++) begin
      frame_t frame;
      frame = make_frame(950 + k, 40 + k, 1);
      push_lookup(c, 1, simple_request(frame, 1'b0, 1'b0, 4'd0));
      wait_sent(c, frame, 200);
      wait_cycles(18 + k);
      push_lookup(c, 0, simple_request(frame, 1'b0, 1'b1, 4'd0));
      push_lookup(c, 1, simple_request(frame, 1'b1, 1'b0, 4'd0));
      wait_cycles(1);
      push_lookup(c, 0, simple_request(frame, 1'b0, 1'b0, 4'd0));
      wait_idle(1 << c, 500);
    end
    fill_min[c] = 8;
    fill_max[c] = 40;
  endtask

  // DR-3: 500 cycles of one-bank traffic with a key change and a fill into it
  task automatic review_one_bank(int c);
    frame_t target;
    longint commits_before;
    longint count [2];
    target = make_frame(1200, 60, 0);
    bring_in(c, target, 1'b1);
    bring_in(c, make_frame(1201, 61, 0), 1'b1);
    pool[c][0].items.delete();
    pool[c][0].items.push_back(target);
    pool[c][0].items.push_back(make_frame(1201, 61, 0));
    pool[c][1].items = pool[c][0].items;
    store_pct[c]  = 30;
    probe_pct[c]  = 20;
    traffic_on[c] = 1;
    count[0] = sb.copies[c].accepted_port[0];
    count[1] = sb.copies[c].accepted_port[1];
    wait_cycles(100);
    commits_before = sb.commits;
    key_set_now(3, target, {4'd7, 1'b0, 1'b0, 1'b0});
    wait_cycles(100);
    push_lookup(c, 0, simple_request(make_frame(1202, 62, 0), 1'b0, 1'b0, 4'd0));
    wait_cycles(100);
    if (sb.commits == commits_before) sb.fail("key change into a one-bank stream not committed within 200 cycles");
    wait_cycles(200);
    traffic_on[c] = 0;
    store_pct[c]  = 25;
    count[0] = sb.copies[c].accepted_port[0] - count[0];
    count[1] = sb.copies[c].accepted_port[1] - count[1];

    // two ports on one bank share it, one lookup a cycle in alternation
    if (count[0] + count[1] < 400 || count[0] < 180 || count[1] < 180)
      sb.fail($sformatf("one-bank stream on copy %0d: %0d and %0d lookups accepted in 500 cycles", c, count[0], count[1]));
    wait_idle(1 << c, 2000);
  endtask

  // DR-4: stores at peak rate to 40 clean frames, then every change bit in memory
  task automatic review_peak_stores(int copies_mask);
    FrameList clean;
    clean = new();
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 5; s++) begin
        for (int w = 0; w < 4; w++) begin
          frame_t frame;
          frame = make_frame(1300 + w, 120 + s, b);
          sb.preset(frame, {4'(w + 1), 1'b0, 1'b1, 1'b0});
          clean.items.push_back(frame);
          push_copies(copies_mask, b, simple_request(frame, 1'b0, 1'b1, 4'd0));
        end
      end
    end
    wait_idle(copies_mask, 3000);
    foreach (clean.items[i]) bring_in_copies(copies_mask, clean.items[i], 1'b0);
    // stores on one port and, a cycle behind, probes of the same frames on the
    // other, so that probes meet stores held back by the merge buffer
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i <= clean.items.size(); i++) begin
        if (i < clean.items.size()) push_copies(copies_mask, round, simple_request(clean.items[i], 1'b1, 1'b0, 4'd0));
        if (i > 0) push_copies(copies_mask, 1 - round, simple_request(clean.items[i - 1], 1'b0, 1'b1, 4'd0));
        wait_cycles(1);
      end
      wait_idle(copies_mask, 3000);
    end
    wait_idle(copies_mask, 3000);
    foreach (clean.items[i]) push_copies(copies_mask, clean.items[i][0], simple_request(clean.items[i], 1'b0, 1'b1, 4'd0));
    wait_idle(copies_mask, 3000);

    // evict all forty, so that their change bits travel to memory
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 5; s++) begin
        for (int w = 0; w < 4; w++) push_copies(copies_mask, b, simple_request(make_frame(1350 + w, 120 + s, b), 1'b0, 1'b1, 4'd0));
      end
    end
    wait_idle(copies_mask, 3000);
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 5; s++) begin
          for (int w = 0; w < 4; w++) begin
            frame_t frame;
            frame = make_frame(1350 + w, 120 + s, b);
            for (int c = 0; c < 8; c++) if (copies_mask[c] && !cached(c, frame)) push_lookup(c, b, simple_request(frame, 1'b0, 1'b1, 4'd0));
          end
        end
      end
      wait_idle(copies_mask, 3000);
    end
    foreach (clean.items[i]) begin
      kbyte_t stored;
      stored = sb.mem_get(clean.items[i]);
      for (int c = 0; c < 8; c++) begin
        if (copies_mask[c] && !stored[0] && !cached(c, clean.items[i]))
          sb.fail($sformatf("frame %010h: change bit of a peak-rate store in copy %0d never reached memory", clean.items[i], c));
      end
    end
  endtask

  // Stores at full rate on both ports to clean frames of one bank, so that
  // the bank's own merge entries pass the high-water mark and reach the stop
  // point. Every change bit must show in later probes and reach memory.
  task automatic review_bank_stores(int bank);
    FrameList clean;
    clean = new();
    for (int s = 0; s < 12; s++) begin
      for (int w = 0; w < 4; w++) begin
        frame_t frame;
        frame = make_frame(6000 + w, 130 + s, bank);
        sb.preset(frame, {4'(w + 1), 1'b0, 1'b1, 1'b0});
        clean.items.push_back(frame);
        push_copies(8'hFF, w % 2, simple_request(frame, 1'b0, 1'b1, 4'd0));
      end
      wait_idle(8'hFF, 1000);
    end
    foreach (clean.items[i]) bring_in_copies(8'hFF, clean.items[i], 1'b0);
    wait_cycles(20);

    foreach (clean.items[i]) push_copies(8'hFF, i % 2, simple_request(clean.items[i], 1'b1, 1'b0, 4'd0));
    wait_idle(8'hFF, 3000);
    foreach (clean.items[i]) push_copies(8'hFF, i % 2, simple_request(clean.items[i], 1'b0, 1'b1, 4'd0));
    wait_idle(8'hFF, 3000);

    for (int s = 0; s < 12; s++) begin
      for (int w = 0; w < 4; w++) push_copies(8'hFF, w % 2, simple_request(make_frame(6100 + w, 130 + s, bank), 1'b0, 1'b1, 4'd0));
      wait_idle(8'hFF, 2000);
    end
    foreach (clean.items[i]) begin
      kbyte_t stored;
      stored = sb.mem_get(clean.items[i]);
      if (!stored[0]) sb.fail($sformatf("frame %010h: change bit of a full-rate store never reached memory", clean.items[i]));
    end
  endtask

  // DR-5: kc_ready low for 200 cycles while every core sets a key
  task automatic review_commit_stall(int miss_copy);
    FrameList keyed;
    longint start;
    frame_t first;
    logic [31:0] status;
    keyed = new();
    for (int c = 0; c < 8; c++) keyed.items.push_back(make_frame(1500 + c, 70 + c, c % 2));
    foreach (keyed.items[i]) begin
      for (int c = 0; c < 3; c++) if (c != miss_copy) bring_in(c, keyed.items[i], 1'b1);
    end
    wait_all(2000);

    kc_ready_force = 0;
    start = cycle;
    for (int c = 0; c < 8; c++) key_set_now(c, keyed.items[c], {4'(c + 8), 1'b1, 1'b0, 1'b0});
    wait_offered(100);
    first = sb.offered_set.frame;
    push_lookup(miss_copy, first[0], simple_request(first, 1'b0, 1'b0, 4'd0));
    wait_idle(1 << miss_copy, 300);
    push_lookup(miss_copy, first[0], simple_request(first, 1'b0, 1'b1, 4'd0));

    // with the list full, misses on the three newer changes install them too
    while (sb.granted.size() < 3 && cycle - start < 140) @(posedge clk);
    if (sb.granted.size() != 3) sb.fail($sformatf("%0d key sets granted behind the stalled commit, expected 3", sb.granted.size()));
    wait_cycles(12);
    for (int i = 0; i < sb.granted.size(); i++) push_lookup(miss_copy, sb.granted[i].frame[0], simple_request(sb.granted[i].frame, 1'b0, 1'b0, 4'd0));
    wait_idle(1 << miss_copy, 300);
    for (int i = 0; i < sb.granted.size(); i++) push_lookup(miss_copy, sb.granted[i].frame[0], simple_request(sb.granted[i].frame, 1'b0, 1'b1, 4'd0));
    wait_idle(1 << miss_copy, 300);
    while (cycle - start < 150) @(posedge clk);
    ahb_read(REG_STATUS, status);
    if (status[3:1] != 3'd4) sb.fail($sformatf("STATUS.OUTSTANDING %0d with commits stalled, expected 4", status[3:1]));
    if (!status[4]) sb.fail("STATUS.COMMIT_WAIT clear while kc_ready is low");
    while (cycle - start < 200) @(posedge clk);
    kc_ready_force = -1;
    wait_all(2000);
    probe_all(keyed, 8'h0F);
  endtask

  // DR-8 in revision A: spo only enters the parity check
  task automatic review_spo(int c);
    frame_t frame;
    frame = make_frame(1600, 90, 0);
    sb.preset(frame, {4'd9, 1'b1, 1'b1, 1'b0});
    bring_in(c, frame, 1'b0);
    wait_idle(1 << c, 500);
    wait_cycles(20);
    push_lookup(c, 0, make_request(frame, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0));
    wait_cycles(10);
    push_lookup(c, 0, make_request(frame, 1'b0, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0));
    push_lookup(c, 1, make_request(frame, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b0));
    push_lookup(c, 0, make_request(frame, 1'b0, 1'b0, 4'd3, 1'b1, 1'b1, 1'b0));
    push_lookup(c, 1, make_request(frame, 1'b1, 1'b0, 4'd3, 1'b0, 1'b1, 1'b1));
    wait_idle(1 << c, 500);
  endtask

  // Four misses into a full set take four different ways, because the victim
  // pointer is round-robin per bank, so the four frames there are evicted.
  // The first of them has its key changed under a lookup stream on the way,
  // and its castout and refill carry the change bit that a store set after.
  task automatic review_victims(int set, int bank);
    frame_t   resident [4];
    frame_t   incoming [4];
    FrameList stream;
    longint   target;
    kbyte_t   stored;

    for (int k = 0; k < 4; k++) begin
      resident[k] = make_frame(5000 + k, set, bank);
      incoming[k] = make_frame(5100 + k, set, bank);
      sb.preset(resident[k], clean_byte(k + 3));
      bring_in_copies(8'hFF, resident[k], 1'b1);
    end

    // CE-7: a key set while both ports of every copy look the frame up
    stream = new();
    stream.items.push_back(resident[0]);
    stream_on(8'hFF, stream);
    wait_cycles(20);
    target = sb.commits + 1;
    key_set_now(1, resident[0], clean_byte(11));
    wait_commits(target, 300);
    stream_off(8'hFF);
    check_commit_latency(resident[0], "key set under a lookup stream to its frame");

    // store, then four misses
    push_copies(8'hFF, bank, simple_request(resident[0], 1'b1, 1'b0, 4'd0));
    wait_idle(8'hFF, 500);
    for (int k = 0; k < 4; k++) begin
      push_copies(8'hFF, bank, simple_request(incoming[k], 1'b0, 1'b0, 4'd0));
      wait_idle(8'hFF, 2000);
    end
    for (int k = 0; k < 4; k++) probe_expect(8'hFF, incoming[k], 1'b1, "frame filled into a full set");

    // the refill carries memory's byte, change bit included
    stored = sb.mem_get(resident[0]);
    if (!stored[0]) sb.fail($sformatf("frame %010h: change bit of a store after its key change lost on eviction", resident[0]));
    push_copies(8'hFF, bank, simple_request(resident[0], 1'b0, 1'b0, 4'd0));
    wait_idle(8'hFF, 2000);
    push_copies(8'hFF, bank, simple_request(resident[0], 1'b0, 1'b1, 4'd0));
    wait_idle(8'hFF, 2000);
  endtask

  // CE-5 and CE-6: a fetch starts a merge entry and its drain. Probes of the
  // other port follow it at every offset, or a store joins the entry at every
  // offset with a probe behind it. Every probe must show the bits set before
  // it, and the castouts must carry the change bits.
  task automatic review_drain_offsets(int bank);
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int port = 0; port < 2; port++) begin
        for (int k = 0; k <= 6; k++) begin
          frame_t frame;
          frame = make_frame(5200 + pattern * 32 + port * 16 + k, 8'hF8 + k, bank);
          sb.preset(frame, clean_byte(5));
          bring_in_copies(8'hFF, frame, 1'b0);
          push_copies(8'hFF, port, simple_request(frame, 1'b0, 1'b0, 4'd0));
          wait_cycles(k + 1);
          if (pattern == 1) begin
            push_copies(8'hFF, port, simple_request(frame, 1'b1, 1'b0, 4'd0));
            wait_cycles(1);
          end
          push_copies(8'hFF, 1 - port, simple_request(frame, 1'b0, 1'b1, 4'd0));
          wait_cycles(1);
          push_copies(8'hFF, 1 - port, simple_request(frame, 1'b0, 1'b1, 4'd0));
          wait_idle(8'hFF, 500);
        end
      end
    end

    // four misses into each set evict every frame above
    for (int k = 0; k <= 6; k++) begin
      for (int w = 0; w < 4; w++) push_copies(8'hFF, w % 2, simple_request(make_frame(5300 + w, 8'hF8 + k, bank), 1'b0, 1'b1, 4'd0));
      wait_idle(8'hFF, 2000);
    end
    for (int port = 0; port < 2; port++) begin
      for (int k = 0; k <= 6; k++) begin
        kbyte_t stored;
        stored = sb.mem_get(make_frame(5200 + 32 + port * 16 + k, 8'hF8 + k, bank));
        if (!stored[0]) sb.fail($sformatf("frame %010h: change bit of a store during a drain never reached memory", make_frame(5200 + 32 + port * 16 + k, 8'hF8 + k, bank)));
      end
    end
  endtask

  // CE-8: a fill and a key change meet in one set under lookups to that set,
  // at every offset. The first round, with neither traffic nor key set, gives
  // the uncontended fill time, and contention may add at most seven cycles.
  task automatic review_fill_change(int bank);
    int fill_idle;
    int busy [8];
    fill_idle = -1;
    for (int offset = -1; offset < 8; offset++) begin
      frame_t   keyed;
      frame_t   other;
      frame_t   filled;
      FrameList stream;
      longint   target;
      int       set;

      set    = 8'hD8 + offset + 1;
      keyed  = make_frame(5400 + offset + 1, set, bank);
      other  = make_frame(5420 + offset + 1, set, bank);
      filled = make_frame(5440 + offset + 1, set, bank);
      sb.preset(keyed, clean_byte(4));
      sb.preset(other, clean_byte(5));
      bring_in_copies(8'hFF, keyed, 1'b1);
      bring_in_copies(8'hFF, other, 1'b1);

      // the miss goes out and its fill waits
      hold_fills(3000);
      push_copies(8'hFF, bank, simple_request(filled, 1'b0, 1'b0, 4'd0));
      for (int c = 0; c < 8; c++) wait_sent(c, filled, 200);
      wait_cycles(2);

      target = sb.commits + 1;
      if (offset >= 0) begin
        stream = new();
        stream.items.push_back(keyed);
        stream.items.push_back(other);
        stream_on(8'hFF, stream);
        wait_cycles(10);
        key_set_now(2, keyed, clean_byte(12));
      end
      for (int c = 0; c < 8; c++) release_fill(c, filled, cycle + (offset < 0 ? 0 : offset));
      normal_fills();
      fill_busy_cycles(8'hFF, 200, busy);
      if (offset >= 0) begin
        wait_commits(target, 300);
        stream_off(8'hFF);
        check_commit_latency(keyed, $sformatf("key set meeting a fill at offset %0d", offset));
      end
      for (int c = 0; c < 8; c++) begin
        if (busy[c] < 0) sb.fail($sformatf("copy %0d: fill of %010h not accepted and written within 200 cycles", c, filled));
        else if (offset < 0) begin
          if (busy[c] > fill_idle) fill_idle = busy[c];
        end else if (busy[c] > fill_idle + 7) begin
          sb.fail($sformatf("copy %0d: fill meeting a key set at offset %0d held fill_ready low %0d cycles, %0d uncontended", c, offset, busy[c], fill_idle));
        end
      end
      wait_idle(8'hFF, 1000);
      probe_expect(8'hFF, filled, 1'b1, "frame filled beside a key change");
    end
  endtask

  // Fetches and stores at full rate to 64 clean frames of one bank, so that
  // the bank's own merge entries pass the high-water mark and reach the stop
  // point, about 40 deep. Probes then check every R and C bit.
  task automatic merge_deep(int bank, int base);
    FrameList clean;
    clean = new();
    for (int s = 0; s < 16; s++) begin
      for (int w = 0; w < 4; w++) begin
        frame_t frame;
        frame = make_frame(base + w, 160 + s, bank);
        sb.preset(frame, clean_byte(w + 2));
        clean.items.push_back(frame);
        push_copies(8'hFF, w % 2, simple_request(frame, 1'b0, 1'b1, 4'd0));
      end
      wait_idle(8'hFF, 1000);
    end
    foreach (clean.items[i]) bring_in_copies(8'hFF, clean.items[i], 1'b0);
    wait_cycles(20);

    foreach (clean.items[i]) push_copies(8'hFF, i % 2, simple_request(clean.items[i], i % 4 == 3, 1'b0, 4'd0));
    wait_idle(8'hFF, 3000);
    foreach (clean.items[i]) push_copies(8'hFF, i % 2, simple_request(clean.items[i], 1'b0, 1'b1, 4'd0));
    wait_idle(8'hFF, 3000);
  endtask

  // Probes of merge_deep's frames with the parity bits of their key words
  // flipped answer the bytes as the key SRAM holds them. The idle cycles
  // before must have drained every merge entry, however deep it was.
  task automatic merge_drained(int bank, int base, int sets, int copies_mask);
    wait_cycles(200);
    for (int s = 0; s < sets; s++) begin
      sram_fault_pkg::key_flip_address = 8'(160 + s);
      sram_fault_pkg::key_flip_mask    = 32'h8080_8080;
      sram_fault_pkg::key_flip_on      = 1'b1;
      sb.inject_key(1'b1, 8'(160 + s), 7'h00);
      wait_cycles(4);
      for (int w = 0; w < 4; w++) push_copies(copies_mask, w % 2, simple_request(make_frame(base + w, 160 + s, bank), 1'b0, 1'b1, 4'd0));
      wait_idle(copies_mask, 500);
      sram_fault_pkg::key_flip_on = 1'b0;
      sb.inject_key(1'b0, 8'(160 + s), 7'h00);
      wait_cycles(4);
    end
  endtask

  // The same on both banks at once, one port for each, which brings the
  // buffer as a whole to its stop point.
  task automatic merge_deep_both(int base);
    FrameList clean [2];
    for (int b = 0; b < 2; b++) begin
      clean[b] = new();
      for (int s = 0; s < 12; s++) begin
        for (int w = 0; w < 4; w++) begin
          frame_t frame;
          frame = make_frame(base + w, 160 + s, b);
          sb.preset(frame, clean_byte(w + 6));
          clean[b].items.push_back(frame);
        end
      end
    end
    for (int s = 0; s < 12; s++) begin
      for (int w = 0; w < 4; w++) for (int b = 0; b < 2; b++) push_copies(8'hFF, b, simple_request(clean[b].items[4 * s + w], 1'b0, 1'b1, 4'd0));
      wait_idle(8'hFF, 1000);
    end
    for (int b = 0; b < 2; b++) foreach (clean[b].items[i]) bring_in_copies(8'hFF, clean[b].items[i], 1'b0);
    wait_cycles(20);

    for (int b = 0; b < 2; b++) foreach (clean[b].items[i]) push_copies(8'hFF, b, simple_request(clean[b].items[i], i % 4 == 1, 1'b0, 4'd0));
    wait_idle(8'hFF, 3000);
    for (int b = 0; b < 2; b++) foreach (clean[b].items[i]) push_copies(8'hFF, b, simple_request(clean[b].items[i], 1'b0, 1'b1, 4'd0));
    wait_idle(8'hFF, 3000);
  endtask

  // port 0 of copy 0 has nothing queued or outstanding
  task automatic wait_port0_idle(int max_cycles);
    for (int waited = 0; waited < max_cycles; waited++) begin
      if (directed[0][0].items.size() == 0 && sb.copies[0].ports[0].request.size() == 0) return;
      @(posedge clk);
    end
    sb.fail($sformatf("cycle %0d: copy 0 port 0 did not drain within %0d cycles", cycle, max_cycles));
  endtask

  // Copy 0 stores to 40 clean frames of bank 0, which fill its merge buffer
  // from the bottom, and then to 120 clean frames of bank 1 while port 0
  // keeps bank 0 busy with probes. Bank 1's entries move in below and among
  // bank 0's. Port 1 then keeps bank 1 busy with probes, so bank 1 keeps its
  // entries, while bank 0 is idle and must drain every entry of its own.
  // Probes under key parity errors then read bank 0's bytes from the SRAM.
  task automatic drain_behind_other_bank();
    frame_t zero [$];
    frame_t one [$];
    frame_t hot [2];

    for (int s = 0; s < 10; s++) begin
      for (int w = 0; w < 4; w++) begin
        zero.push_back(make_frame(7100 + w, 180 + s, 0));
        sb.preset(zero[$], clean_byte(w + 2));
      end
    end
    for (int s = 0; s < 30; s++) begin
      for (int w = 0; w < 4; w++) begin
        one.push_back(make_frame(7200 + w, 190 + s, 1));
        sb.preset(one[$], clean_byte(w + 2));
      end
    end
    hot[0] = make_frame(7300, 230, 0);
    hot[1] = make_frame(7300, 230, 1);
    for (int b = 0; b < 2; b++) bring_in(0, hot[b], 1'b1);
    foreach (zero[i]) push_lookup(0, i % 2, simple_request(zero[i], 1'b0, 1'b1, 4'd0));
    foreach (one[i]) push_lookup(0, i % 2, simple_request(one[i], 1'b0, 1'b1, 4'd0));
    wait_idle(8'h01, 8000);
    foreach (zero[i]) bring_in(0, zero[i], 1'b0);
    foreach (one[i]) bring_in(0, one[i], 1'b0);
    wait_cycles(200);

    foreach (zero[i]) push_lookup(0, i % 2, simple_request(zero[i], 1'b1, 1'b0, 4'd0));
    for (int k = 0; k < 300; k++) push_lookup(0, 0, simple_request(hot[0], 1'b0, 1'b1, 4'd0));
    foreach (one[i]) push_lookup(0, 1, simple_request(one[i], 1'b1, 1'b0, 4'd0));
    for (int k = 0; k < 800; k++) push_lookup(0, 1, simple_request(hot[1], 1'b0, 1'b1, 4'd0));
    wait_port0_idle(2000);
    wait_cycles(200);

    for (int s = 0; s < 10; s++) begin
      sram_fault_pkg::key_flip_address = 8'(180 + s);
      sram_fault_pkg::key_flip_mask    = 32'h8080_8080;
      sram_fault_pkg::key_flip_on      = 1'b1;
      sb.inject_key(1'b1, 8'(180 + s), 7'h00);
      wait_cycles(4);
      for (int w = 0; w < 4; w++) push_lookup(0, 0, simple_request(zero[4 * s + w], 1'b0, 1'b1, 4'd0));
      wait_port0_idle(500);
      sram_fault_pkg::key_flip_on = 1'b0;
      sb.inject_key(1'b0, 8'(180 + s), 7'h00);
      wait_cycles(4);
    end
    if (directed[0][1].items.size() == 0) sb.fail("copy 0: bank 1 probes ended before bank 0's bytes were read");
    wait_idle(8'h01, 4000);
  endtask

  task automatic test_review();
    limit_cycles = 44000;
    build_pools(8, 8, 0);
    review_idle();
    review_store_evict(0);
    review_offsets(0);
    review_one_bank(0);
    review_peak_stores(8'hFF);
    review_bank_stores(0);
    review_bank_stores(1);
    merge_deep(1, 7000);
    merge_deep(0, 7010);
    merge_drained(0, 7010, 16, 8'hFF);
    drain_behind_other_bank();
    merge_deep_both(7020);
    review_commit_stall(0);
    review_commit_stall(3);
    review_spo(0);
    review_store_evict(5);
    review_victims(8'hC9, 0);
    review_victims(8'hCA, 1);
    review_drain_offsets(0);
    review_drain_offsets(1);
    review_fill_change(0);
    review_fill_change(1);
  endtask

  // ==========================================================================
  // Second review: castouts against commits, miss port stalls, commit timing
  // ==========================================================================

  // CE-1: castout of a listed frame held until its commit
  task automatic castout_held(int copies_mask, int set);
    frame_t listed;
    kbyte_t value;
    listed = make_frame(2000, set, 0);
    for (int k = 0; k < 4; k++) begin
      sb.preset(make_frame(2000 + k, set, 0), {4'(k + 3), 1'b0, 1'b0, 1'b0});
      bring_in_copies(copies_mask, make_frame(2000 + k, set, 0), 1'b1);
    end
    wait_idle(copies_mask, 1000);
    kc_ready_force = 0;
    value = {4'd12, 1'b0, 1'b0, 1'b0};
    key_set_now(1, listed, value);
    wait_offered(200);
    push_copies(copies_mask, 0, simple_request(listed, 1'b1, 1'b0, 4'd0));
    wait_idle(copies_mask, 500);
    for (int k = 0; k < 4; k++) begin
      push_copies(copies_mask, 0, simple_request(make_frame(2100 + k, set, 0), 1'b0, 1'b1, 4'd0));
      wait_idle(copies_mask, 500);
      wait_cycles(30);
    end
    wait_cycles(100);
    kc_ready_force = -1;
    wait_all(2000);
    wait_cycles(50);
    begin
      kbyte_t stored;
      stored = sb.mem_get(listed);
      if (stored[6:3] != 4'd12 || !stored[0]) sb.fail($sformatf("frame %010h: memory holds %s after commit and castout", listed, byte_text(stored)));
    end
  endtask

  // CE-9 in every copy: a miss to a frame whose change is listed installs the
  // listed byte. The second frame's fill comes only after the commit, carrying
  // memory's byte from before it, and must still install the change.
  task automatic listed_misses(int set);
    frame_t early;
    frame_t late;
    longint target;
    early = make_frame(5700, set, 0);
    late  = make_frame(5701, set + 1, 1);
    sb.preset(early, clean_byte(3));
    sb.preset(late, clean_byte(3));
    wait_all(1000);
    target = sb.commits + 2;
    kc_ready_force = 0;
    key_set_now(1, early, {4'd13, 1'b0, 1'b1, 1'b0});
    key_set_now(2, late, {4'd14, 1'b1, 1'b0, 1'b1});
    wait_offered(200);
    wait_cycles(30);

    push_copies(8'hFF, 0, simple_request(early, 1'b0, 1'b0, 4'd0));
    wait_idle(8'hFF, 1000);
    push_copies(8'hFF, 0, simple_request(early, 1'b0, 1'b1, 4'd0));
    wait_idle(8'hFF, 1000);

    hold_fills(3000);
    push_copies(8'hFF, 1, simple_request(late, 1'b0, 1'b0, 4'd0));
    for (int c = 0; c < 8; c++) wait_sent(c, late, 200);
    wait_cycles(4);
    kc_ready_force = -1;
    wait_commits(target, 300);
    wait_cycles(20);
    for (int c = 0; c < 8; c++) release_fill(c, late, cycle);
    normal_fills();
    wait_idle(8'hFF, 1000);
    push_copies(8'hFF, 1, simple_request(late, 1'b0, 1'b1, 4'd0));
    wait_idle(8'hFF, 1000);
  endtask

  // CE-3 and CE-4: a castout of a listed frame is held while a second key set
  // on that frame waits for it. Copies 0 to 3 take one miss at a time, with
  // more misses queued behind. Both key sets commit in order.
  task automatic listed_castout_change(int set);
    frame_t resident [4];
    frame_t incoming [4];
    longint target;
    kbyte_t stored;
    for (int k = 0; k < 4; k++) begin
      resident[k] = make_frame(5800 + k, set, 1);
      incoming[k] = make_frame(5900 + k, set, 1);
      sb.preset(resident[k], clean_byte(k + 3));
      bring_in_copies(8'hFF, resident[k], 1'b1);
    end
    wait_all(1000);
    target = sb.commits + 2;
    kc_ready_force = 0;
    key_set_now(3, resident[0], clean_byte(9));
    wait_offered(200);
    push_copies(8'hFF, 1, simple_request(resident[0], 1'b1, 1'b0, 4'd0));
    wait_idle(8'hFF, 500);

    for (int c = 0; c < 4; c++) miss_ready_mode[c] = 1;
    for (int k = 0; k < 4; k++) push_copies(8'hFF, k % 2, simple_request(incoming[k], 1'b0, 1'b0, 4'd0));
    wait_idle(8'hFF, 3000);
    key_set_now(4, resident[0], {4'd10, 1'b1, 1'b0, 1'b0});
    wait_cycles(60);
    if (sb.commits != target - 2) sb.fail("a key set committed while kc_ready was low");
    kc_ready_force = -1;
    wait_commits(target, 1000);
    wait_all(3000);
    for (int c = 0; c < 4; c++) miss_ready_mode[c] = 0;
    stored = sb.mem_get(resident[0]);
    if (stored != {4'd10, 1'b1, 1'b0, 1'b0}) sb.fail($sformatf("frame %010h: memory holds %s after two key sets", resident[0], byte_text(stored)));
    for (int k = 0; k < 4; k++) probe_expect(8'hFF, incoming[k], 1'b1, "frame filled over a held castout");
  endtask

  // acknowledgement waits for an older castout of the frame
  task automatic castout_before_change(int c, int set);
    longint start;
    fill_set(c, set, 0, 2200, 4, 1'b1);
    for (int k = 0; k < 4; k++) push_lookup(c, 0, simple_request(make_frame(2200 + k, set, 0), 1'b1, 1'b0, 4'd0));
    wait_idle(1 << c, 500);
    fill_min[c] = 30;
    fill_max[c] = 30;
    push_lookup(c, 0, simple_request(make_frame(2300, set, 0), 1'b0, 1'b0, 4'd0));
    wait_sent(c, make_frame(2300, set, 0), 200);
    miss_ready_force[c] = 0;
    wait_cycles(60);
    for (int k = 0; k < 4; k++) key_set_now(k + 2, make_frame(2200 + k, set, 0), {4'(k + 4), 1'b0, 1'b1, 1'b0});
    start = cycle;
    wait_cycles(150);
    miss_ready_force[c] = -1;
    fill_min[c] = 8;
    fill_max[c] = 40;
    wait_all(3000);
  endtask

  // the core takes one miss at a time and waits for its fill
  task automatic one_miss_at_a_time(int c, int set);
    fill_set(c, set, 1, 2400, 4, 1'b1);
    for (int k = 0; k < 4; k++) push_lookup(c, 1, simple_request(make_frame(2400 + k, set, 1), 1'b1, 1'b0, 4'd0));
    wait_idle(1 << c, 500);
    miss_ready_mode[c] = 1;
    push_lookup(c, 0, simple_request(make_frame(2500, set, 1), 1'b0, 1'b0, 4'd0));
    push_lookup(c, 1, simple_request(make_frame(2501, set, 1), 1'b0, 1'b0, 4'd0));
    push_lookup(c, 0, simple_request(make_frame(2502, set + 1, 1), 1'b0, 1'b0, 4'd0));
    wait_idle(1 << c, 2000);
    push_lookup(c, 0, simple_request(make_frame(2500, set, 1), 1'b0, 1'b0, 4'd0));
    push_lookup(c, 1, simple_request(make_frame(2501, set, 1), 1'b0, 1'b0, 4'd0));
    wait_idle(1 << c, 2000);
    miss_ready_mode[c] = 0;
  endtask

  // commits meeting the copy's input gate at every offset from a burst's end
  task automatic commit_offsets(int c);
    for (int x = -1; x < 10; x++) begin
      frame_t first;
      frame_t second;
      int     set;
      longint release_cycle;
      set    = 150 + x;
      first  = make_frame(2600 + x, set, 0);
      second = make_frame(2700 + x, set + 20, 1);
      fill_set(c, set, 0, 2610 + x * 8, 3, 1'b1);
      bring_in(c, first, 1'b1);
      wait_all(1000);
      kc_ready_force = 0;
      key_set_now(1, first, {4'd13, 1'b0, 1'b1, 1'b1});
      key_set_now(2, second, {4'd14, 1'b1, 1'b0, 1'b0});
      wait_offered(200);
      wait_cycles(40);

      // a burst on the copy that ends x cycles after the commit is taken
      release_cycle = cycle + 12;
      if (x >= 0) begin
        pool[c][0].items.delete();
        pool[c][0].items.push_back(make_frame(2610 + x * 8, set, 0));
        pool[c][1].items = pool[c][0].items;
        store_pct[c]  = 0;
        traffic_on[c] = 1;
      end
      while (cycle < release_cycle) @(posedge clk);
      kc_ready_force = 1;
      @(posedge clk);
      kc_ready_force = 0;
      if (x >= 0) begin
        wait_cycles(x);
        traffic_on[c] = 0;
      end
      store_pct[c] = 25;
      wait_cycles(30);

      // the second change is still listed: a miss on it installs its byte
      push_lookup(c, 1, simple_request(second, 1'b0, 1'b0, 4'd0));
      wait_idle(1 << c, 500);
      push_lookup(c, 1, simple_request(second, 1'b0, 1'b1, 4'd0));
      wait_idle(1 << c, 500);

      // the first change is committed: its castout is not held
      for (int k = 0; k < 4; k++) push_lookup(c, 0, simple_request(make_frame(2800 + k + x * 8, set, 0), 1'b0, 1'b1, 4'd0));
      wait_idle(1 << c, 500);
      kc_ready_force = -1;
      wait_all(1000);
    end
  endtask

  task automatic test_review2();
    limit_cycles = 30000;
    build_pools(8, 8, 0);
    castout_held(8'hFF, 10);
    castout_held(8'h04, 11);
    listed_misses(20);
    listed_castout_change(24);
    castout_before_change(0, 12);
    castout_before_change(4, 13);
    one_miss_at_a_time(0, 14);
    one_miss_at_a_time(4, 16);
    commit_offsets(0);
    commit_offsets(6);
  endtask

  // ==========================================================================
  // CE-10: castout made between a key change's write and its kack
  // ==========================================================================

  // castouts of a frame accepted on one copy's miss port
  task automatic count_castouts(int c, frame_t frame, int expected, int max_cycles, output int count);
    count = 0;
    for (int waited = 0; waited < max_cycles && count < expected; waited++) begin
      @(posedge clk);
      if (miss_valid[c] && miss_ready[c] && miss[c][46] && miss[c][38:0] == frame) count++;
    end
  endtask

  // A store answered as a hit under the second change's key
  function automatic bit stored_under(int c, int p, kbyte_t value);
    logic [9:0] rsp;
    rsp = sb.copies[c].last_rsp[p];
    return rsp[0] && !rsp[1] && !rsp[2] && rsp[9:6] == value[6:3];
  endfunction

  // K0 on frame A is listed and A's castout is held for it. A is filled
  // again, and three evictions leave its way next in the bank's round-robin
  // order. K1 on A and a store to A follow. K0 commits with miss_ready low,
  // which releases the held castout, and a fill evicts A again. Memory takes
  // both castouts of A before K1 commits, and each must carry memory's key.
  task automatic change_before_castout(int c, int set, int bank, int base);
    frame_t resident [4];
    frame_t sweep    [4];
    frame_t later    [4];
    frame_t spare    [4];
    frame_t listed;
    kbyte_t first_change;
    kbyte_t second_change;
    kbyte_t stored;
    longint target;
    longint grants_before;
    int     busy [8];
    int     count;
    bit     shown;
    bit     hit;
    int     p;

    for (int k = 0; k < 4; k++) begin
      resident[k] = make_frame(base + k, set, bank);
      sweep[k]    = make_frame(base + 10 + k, set, bank);
      later[k]    = make_frame(base + 20 + k, set, bank);
      spare[k]    = make_frame(base + 30 + k, set, bank);
    end
    listed        = resident[0];
    p             = bank;
    first_change  = {4'd12, 1'b0, 1'b0, 1'b0};
    second_change = {4'd9, 1'b0, 1'b1, 1'b0};

    for (int k = 0; k < 4; k++) begin
      sb.preset(resident[k], clean_byte(k + 3));
      bring_in(c, resident[k], 1'b1);
    end
    wait_all(1000);

    // K0 listed, its commit held back
    kc_ready_force = 0;
    target = sb.commits + 1;
    key_set_now(1, listed, first_change);
    wait_offered(200);

    // every way evicted, A's castout held
    for (int k = 0; k < 4; k++) begin
      push_lookup(c, p, simple_request(sweep[k], 1'b0, 1'b1, 4'd0));
      wait_idle(1 << c, 500);
      wait_cycles(10);
    end

    // A filled again with K0's byte, then three more evictions
    push_lookup(c, p, simple_request(listed, 1'b0, 1'b0, 4'd0));
    wait_idle(1 << c, 500);
    for (int k = 0; k < 3; k++) begin
      push_lookup(c, p, simple_request(later[k], 1'b0, 1'b1, 4'd0));
      wait_idle(1 << c, 500);
      wait_cycles(10);
    end
    probe_expect(1 << c, listed, 1'b1, "CE-10 frame refilled under a listed change");

    // fourth miss sent, its fill kept back
    hold_fills(3000);
    push_lookup(c, p, simple_request(later[3], 1'b0, 1'b1, 4'd0));
    wait_sent(c, later[3], 200);
    normal_fills();

    // K1 and a store to A
    grants_before = sb.grants;
    key_set_now(2, listed, second_change);
    for (int waited = 0; waited < 100 && sb.grants == grants_before; waited++) @(posedge clk);
    if (sb.grants == grants_before) sb.fail($sformatf("CE-10 copy %0d: second key set on %010h not granted", c, listed));
    wait_cycles(12);
    push_lookup(c, p, simple_request(listed, 1'b1, 1'b0, 4'd0));
    wait_cycles(12);

    // K0 commits while miss_ready is low
    miss_ready_force[c] = 0;
    wait_cycles(2);
    kc_ready_force = 1;
    wait_commits(target, 100);
    kc_ready_force = -1;

    // the held castout reaches the port
    shown = 0;
    for (int waited = 0; waited < 60 && !shown; waited++) begin
      @(posedge clk);
      shown = miss_valid[c] && miss[c][46] && miss[c][38:0] == listed;
    end
    if (!shown) sb.fail($sformatf("CE-10 copy %0d: castout of %010h not offered after the first commit", c, listed));

    // A evicted again while memory still refuses castouts
    release_fill(c, later[3], cycle);
    fill_busy_cycles(1 << c, 200, busy);
    if (busy[c] < 0) sb.fail($sformatf("CE-10 copy %0d: fill of %010h not taken and written", c, later[3]));
    wait_cycles(4);
    miss_ready_force[c] = -1;
    count_castouts(c, listed, 2, 100, count);
    if (count != 2) sb.fail($sformatf("CE-10 copy %0d: %0d castouts of %010h after the first commit, expected 2", c, count, listed));
    wait_all(2000);

    // The store's change bit must reach memory after K1's commit. A store
    // held back by K1 misses, so the core repeats it until it hits.
    hit = stored_under(c, p, second_change);
    for (int tries = 0; tries < 4 && !hit; tries++) begin
      push_lookup(c, p, simple_request(listed, 1'b1, 1'b0, 4'd0));
      wait_idle(1 << c, 500);
      hit = stored_under(c, p, second_change);
    end
    if (!hit) sb.fail($sformatf("CE-10 copy %0d: no store to %010h hit under the second key", c, listed));
    for (int k = 0; k < 4; k++) begin
      push_lookup(c, p, simple_request(spare[k], 1'b0, 1'b1, 4'd0));
      wait_idle(1 << c, 500);
    end
    wait_all(2000);
    stored = sb.mem_get(listed);
    if (stored[6:3] != second_change[6:3] || !stored[0])
      sb.fail($sformatf("CE-10 copy %0d: frame %010h: memory holds %s, the store's change bit is lost", c, listed, byte_text(stored)));
  endtask

  task automatic test_ce10();
    limit_cycles = 12000;
    change_before_castout(0, 60, 0, 6400);
    change_before_castout(5, 61, 1, 6500);
  endtask

  // ==========================================================================
  // Parity errors and AHB errors
  // ==========================================================================

  // A write of CTRL.HOLD with the crossing idle, and a key set offered so
  // that it is accepted at clk edge E<accept_edge>. E1 is the first clk edge
  // after the hclk edge that ends the write's first data cycle, which the
  // bench's clocks never meet together.
  task automatic hold_write_timed(bit value, int core, int accept_edge, frame_t frame, output longint first);
    int starts;
    wait_cycles(20);
    starts = ahb_data_starts;
    fork
      set_hold(value);
      begin
        while (ahb_data_starts == starts) @(negedge clk);
        first = ahb_data_start_cycle;
        if (accept_edge > 0) begin
          while (cycle < first + accept_edge - 2) @(negedge clk);
          key_set_now(core, frame, clean_byte(core + 4));
        end
      end
    join
  endtask

  // HOLD acts on the grant from the cycle at E6 (Indigobird-SKC Interface
  // Specification, section 12.14). A key set accepted at E4 is granted and
  // ks_ready is high from E8, while one accepted at E5 waits. Clearing HOLD
  // grants the waiting set, with ks_ready high from E9.
  task automatic hold_timing();
    frame_t early;
    frame_t late;
    KeySet  ks;
    longint first;

    early = make_frame(3320, 246, 0);
    late  = make_frame(3321, 247, 1);
    hold_write_timed(1'b1, 2, 4, early, first);
    wait_cycles(20);
    ks = last_key_set(early);
    if (ks == null || ks.accepted != first + 4) sb.fail("HOLD timing: key set not accepted at E4");
    else if (ks.granted != first + 8) sb.fail($sformatf("HOLD set with a key set accepted at E4: ks_ready high from E%0d, expected E8", ks.granted - first));
    set_hold(1'b0);
    wait_all(1000);

    hold_write_timed(1'b1, 3, 5, late, first);
    wait_cycles(60);
    ks = last_key_set(late);
    if (ks == null || ks.accepted != first + 5) sb.fail("HOLD timing: key set not accepted at E5");
    else if (ks.granted >= 0) sb.fail($sformatf("HOLD set with a key set accepted at E5: granted, ks_ready high from E%0d", ks.granted - first));

    hold_write_timed(1'b0, 0, 0, late, first);
    wait_cycles(10);
    if (ks != null && ks.granted != first + 9) sb.fail($sformatf("HOLD cleared with a key set waiting: ks_ready high from E%0d, expected E9", ks.granted - first));
    wait_all(1000);
  endtask

  // One probe of a frame in copy 4 at every offset from a key set on it. The
  // probe that X dispatches in the cycle the broadcast reaches the copy is
  // then in R and in P, and the change reads the set only after it has left,
  // so that commit comes exactly two cycles later than one with no probe
  // near. No single probe delays a commit by more.
  task automatic older_probe_offsets();
    frame_t frame;
    longint shortest;
    longint longest;

    frame = make_frame(3230, 249, 1);
    sb.preset(frame, clean_byte(6));
    bring_in(4, frame, 1'b1);
    wait_all(1000);
    shortest = -1;
    longest  = -1;
    for (int offset = 0; offset < 10; offset++) begin
      KeySet  ks;
      longint latency;
      key_set_now(0, frame, clean_byte(offset + 1));
      wait_cycles(offset);
      push_lookup(4, 1, simple_request(frame, 1'b0, 1'b1, 4'd0));
      wait_all(1000);
      ks = last_key_set(frame);
      if (ks == null || ks.offered < 0) begin
        sb.fail($sformatf("key set with a probe at offset %0d never offered on kc_valid", offset));
        continue;
      end
      latency = ks.offered - ks.granted;
      if (shortest < 0 || latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
    end
    if (longest - shortest != 2)
      sb.fail($sformatf("one older probe in copy 4 delayed a commit by at most %0d cycles, expected exactly 2", longest - shortest));
  endtask

  task automatic test_errors();
    logic [31:0] data;
    bit          error;
    frame_t      frame;
    longint      grants_before;

    limit_cycles = 12000;
    build_pools(8, 8, 0);

    // request parity errors under random traffic
    for (int c = 0; c < 8; c++) begin
      bad_pmil[c]   = 150;
      rate[c]       = 60;
      traffic_on[c] = 1;
    end
    key_on = 1;
    wait_cycles(800);
    stop_traffic();
    wait_all(2000);
    for (int c = 0; c < 8; c++) bad_pmil[c] = 0;

    // tag parity on set 240 in copies 0 and 1
    for (int c = 0; c < 2; c++) begin
      bring_in(c, make_frame(3100, 240, 0), 1'b1);
      bring_in(c, make_frame(3101, 240, 1), 1'b1);
    end
    wait_all(1000);
    wait_cycles(10);
    sram_fault_pkg::tag_flip_address = 8'd240;
    sram_fault_pkg::tag_flip_mask    = 64'h0000_0001_0000_0000;
    sram_fault_pkg::tag_flip_on      = 1'b1;
    sb.inject_tag(1'b1, 8'd240);
    wait_cycles(4);
    for (int c = 0; c < 2; c++) begin
      push_lookup(c, 0, simple_request(make_frame(3100, 240, 0), 1'b1, 1'b0, 4'd0));
      push_lookup(c, 1, simple_request(make_frame(3101, 240, 1), 1'b0, 1'b1, 4'd0));
      push_lookup(c, 0, simple_request(make_frame(3102, 240, 0), 1'b0, 1'b0, 4'd0));
      push_lookup(c, 1, simple_request(make_frame(3103, 240, 0), 1'b1, 1'b0, 4'd0));
    end
    wait_idle(8'h03, 500);
    wait_cycles(4);
    sram_fault_pkg::tag_flip_on = 1'b0;
    sb.inject_tag(1'b0, 8'd240);
    wait_cycles(4);
    for (int c = 0; c < 2; c++) push_lookup(c, 0, simple_request(make_frame(3100, 240, 0), 1'b0, 1'b1, 4'd0));
    wait_idle(8'h03, 500);

    // key parity on set 241 in copies 0, 2 and 5, then a key change reporting it
    frame = make_frame(3200, 241, 0);
    sb.preset(frame, {4'd6, 1'b0, 1'b1, 1'b0});
    bring_in(0, frame, 1'b0);
    bring_in(2, frame, 1'b0);
    bring_in(5, frame, 1'b0);
    wait_all(1000);
    wait_cycles(10);
    sram_fault_pkg::key_flip_address = 8'd241;
    sram_fault_pkg::key_flip_mask    = 32'h0101_0101;
    sram_fault_pkg::key_flip_on      = 1'b1;
    sb.inject_key(1'b1, 8'd241, 7'h01);
    wait_cycles(4);
    push_lookup(0, 0, simple_request(frame, 1'b0, 1'b1, 4'd0));
    push_lookup(2, 0, simple_request(frame, 1'b1, 1'b0, 4'd0));
    push_lookup(5, 0, simple_request(frame, 1'b0, 1'b0, 4'd6));
    wait_all(500);
    key_set_now(7, frame, {4'd2, 1'b0, 1'b0, 1'b0});
    wait_all(500);
    wait_cycles(10);
    sram_fault_pkg::key_flip_on = 1'b0;
    sb.inject_key(1'b0, 8'd241, 7'h01);
    wait_cycles(4);
    ahb_read(REG_STATUS, data);
    if (data[15:8] !== 8'b0010_0101) sb.fail($sformatf("STATUS.KPERR_LAST %08b after key parity errors in copies 0, 2 and 5", data[15:8]));
    kperr_check_and_clear(data, "after key parity errors in copies 0, 2 and 5");
    for (int c = 0; c < 8; c++) push_lookup(c, 0, simple_request(frame, 1'b0, 1'b1, 4'd0));
    wait_all(500);

    // The same with acknowledgements a cycle apart: copy 4 looks the frame up
    // on both ports, so an older lookup delays its kack, and copy 1 is idle.
    frame = make_frame(3210, 246, 1);
    sb.preset(frame, {4'd6, 1'b0, 1'b1, 1'b0});
    bring_in(1, frame, 1'b1);
    bring_in(4, frame, 1'b1);
    wait_all(1000);
    wait_cycles(10);
    sram_fault_pkg::key_flip_address = 8'd246;
    sram_fault_pkg::key_flip_mask    = 32'h0101_0101;
    sram_fault_pkg::key_flip_on      = 1'b1;
    sb.inject_key(1'b1, 8'd246, 7'h01);
    begin
      FrameList stream;
      longint   target;
      stream = new();
      stream.items.push_back(frame);
      stream_on(8'h10, stream);
      wait_cycles(20);
      target = sb.commits + 1;
      key_set_now(0, frame, {4'd7, 1'b0, 1'b0, 1'b0});
      wait_commits(target, 300);
      stream_off(8'h10);
    end

    wait_cycles(10);
    sram_fault_pkg::key_flip_on = 1'b0;
    sb.inject_key(1'b0, 8'd246, 7'h01);
    wait_cycles(4);
    ahb_read(REG_STATUS, data);
    if (data[15:8] !== 8'b0001_0010) sb.fail($sformatf("STATUS.KPERR_LAST %08b after key parity errors in copies 1 and 4, acknowledged in different cycles", data[15:8]));
    kperr_check_and_clear(data, "after key parity errors in copies 1 and 4");
    wait_all(500);
    older_probe_offsets();
    key_set_now(6, make_frame(3201, 242, 1), {4'd3, 1'b0, 1'b0, 1'b0});
    wait_all(500);
    wait_cycles(10);
    ahb_expect(REG_STATUS, 32'h0000_FF01, 32'd0, "STATUS.KPERR_LAST after a clean key change");

    // AHB: identity, CTRL bits, unused offsets, refused sizes and alignments
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h534B_0001, "ID");
    ahb_store(REG_CTRL, 32'hFFFF_FFFE);
    ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after writing its unused bits");
    ahb_store(12'h010, 32'hFFFF_FFFF);
    ahb_expect(12'h010, 32'hFFFF_FFFF, 32'd0, "unused offset 010");
    ahb_expect(12'hFFC, 32'hFFFF_FFFF, 32'd0, "unused offset FFC");
    ahb_expect(12'h800, 32'hFFFF_FFFF, 32'd0, "unused offset 800");
    ahb_transfer(1'b1, 12'h005, 3'b010, 32'd1, data, error);
    if (!error) sb.fail("unaligned word write answered OKAY");
    ahb_transfer(1'b1, REG_CTRL, 3'b000, 32'd1, data, error);
    if (!error) sb.fail("byte write answered OKAY");
    ahb_transfer(1'b1, REG_CTRL, 3'b001, 32'd1, data, error);
    if (!error) sb.fail("halfword write answered OKAY");
    ahb_transfer(1'b0, 12'h002, 3'b010, 32'd0, data, error);
    if (!error) sb.fail("unaligned word read answered OKAY");
    ahb_transfer(1'b0, REG_ID, 3'b001, 32'd0, data, error);
    if (!error) sb.fail("halfword read answered OKAY");
    ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after refused writes");
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS when idle");
    ahb_expect(REG_KSCOUNT, 32'hFFFF_FFFF, 32'(sb.commits), "KSCOUNT");

    // CTRL.HOLD stops grants
    set_hold(1'b1);
    ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL.HOLD");
    grants_before = sb.grants;
    for (int c = 0; c < 4; c++) key_set_now(c, make_frame(3300 + c, 243, c % 2), clean_byte(c));
    wait_cycles(120);
    if (sb.grants != grants_before) sb.fail("key sets granted while CTRL.HOLD is set");
    ahb_expect(REG_STATUS, 32'h0000_001E, 32'd0, "STATUS with CTRL.HOLD set");
    set_hold(1'b0);
    wait_all(1000);
    hold_timing();

    // COMMIT_WAIT and OUTSTANDING with kc_ready low
    kc_ready_force = 0;
    key_set_now(4, make_frame(3310, 244, 0), clean_byte(9));
    key_set_now(5, make_frame(3311, 245, 1), clean_byte(10));
    wait_cycles(80);
    ahb_expect(REG_STATUS, 32'h0000_001E, 32'h0000_0014, "STATUS with two commits waiting");
    kc_ready_force = -1;
    wait_all(1000);
    wait_cycles(10);
    ahb_expect(REG_KSCOUNT, 32'hFFFF_FFFF, 32'(sb.commits), "KSCOUNT");
    ahb_expect(REG_STATUS, 32'h0000_001F, 32'd0, "STATUS after commits");
  endtask

  // ==========================================================================
  // Back-pressure on every port
  // ==========================================================================

  task automatic test_backpressure();
    limit_cycles = 12000;
    build_pools(16, 24, 2);
    for (int c = 0; c < 8; c++) begin
      traffic_on[c]     = 1;
      rate[c]           = 40 + 8 * c;
      miss_ready_pct[c] = 20 + 10 * c;
      fill_min[c]       = 5;
      fill_max[c]       = 60 + 20 * c;
      bad_pmil[c]       = 5;
    end
    miss_ready_mode[3] = 1;
    key_on       = 1;
    key_pct      = 30;
    kc_ready_pct = 25;
    wait_cycles(2500);
    kc_ready_force = 0;
    for (int c = 0; c < 8; c++) miss_ready_force[c] = 0;
    wait_cycles(300);
    kc_ready_force = -1;
    for (int c = 0; c < 8; c++) miss_ready_force[c] = -1;
    wait_cycles(2500);
  endtask

  // ==========================================================================
  // Full miss queue answered with the retry code
  // ==========================================================================

  task automatic test_retry();
    limit_cycles = 8000;
    for (int c = 0; c < 8; c++) begin
      fill_min[c] = 150;
      fill_max[c] = 150;
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 6; k++) push_lookup(c, k % 2, simple_request(make_frame(4000 + k, 10 + k, k % 2), 1'b0, k == 5, 4'd0));
      push_lookup(c, 0, simple_request(make_frame(4000, 10, 0), 1'b1, 1'b0, 4'd0));
      push_lookup(c, 1, simple_request(make_frame(4001, 11, 1), 1'b0, 1'b1, 4'd0));
    end
    wait_cycles(60);
    for (int c = 0; c < 8; c++) begin
      if (sb.copies[c].retries < 2) sb.fail($sformatf("copy %0d: %0d retry codes for six misses with four entries", c, sb.copies[c].retries));
      if (sb.copies[c].miss_requests != 4) sb.fail($sformatf("copy %0d: %0d miss requests for six misses with four entries", c, sb.copies[c].miss_requests));
    end
    wait_all(2000);

    // the cores repeat, and the queue has room again
    for (int c = 0; c < 8; c++) begin
      fill_min[c] = 8;
      fill_max[c] = 30;
      for (int k = 0; k < 6; k++) push_lookup(c, k % 2, simple_request(make_frame(4000 + k, 10 + k, k % 2), 1'b0, 1'b0, 4'd0));
    end
    wait_all(2000);
    for (int c = 0; c < 8; c++) for (int k = 0; k < 6; k++) push_lookup(c, k % 2, simple_request(make_frame(4000 + k, 10 + k, k % 2), 1'b0, 1'b1, 4'd0));
    wait_all(2000);

    // retries under load on copy 0 with slow fills
    build_pools(4, 40, 2);
    fill_min[0] = 100;
    fill_max[0] = 200;
    traffic_on[0] = 1;
    wait_cycles(1500);
    traffic_on[0] = 0;
  endtask

  // ==========================================================================
  // Random mix
  // ==========================================================================

  task automatic test_random();
    limit_cycles = 14000;
    build_pools(8 + $urandom_range(24), 8 + $urandom_range(32), $urandom_range(4));
    for (int c = 0; c < 8; c++) begin
      traffic_on[c]     = 1;
      rate[c]           = 30 + $urandom_range(70);
      split[c]          = $urandom_range(1);
      store_pct[c]      = $urandom_range(50);
      probe_pct[c]      = $urandom_range(40);
      bad_pmil[c]       = $urandom_range(10);
      miss_ready_pct[c] = 50 + $urandom_range(50);
      fill_min[c]       = 5 + $urandom_range(20);
      fill_max[c]       = fill_min[c] + $urandom_range(100);
    end
    key_on       = 1;
    key_pct      = 5 + $urandom_range(40);
    kc_ready_pct = 30 + $urandom_range(70);
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(1200);
      for (int c = 0; c < 8; c++) begin
        split[c]     = $urandom_range(1);
        store_pct[c] = $urandom_range(60);
      end
      if (seed % 2 == 0 && phase == 1) begin
        rst_n <= 1'b0;
        wait_cycles(5);
        rst_n <= 1'b1;
        wait_cycles(300);
      end
    end
  endtask

  // ==========================================================================
  // Commit pulses of one core's key sets
  // ==========================================================================

  // kcb_commit follows each accepted commit through the broadcast pipeline,
  // so commits accepted in two cycles in a row would reach every copy as one
  // pulse two cycles long. The copies' pins lie inside the top, which the
  // bench cannot reach on netlists, so the check is made at kc_valid and
  // kc_ready, where commits are at least two cycles apart (Interface
  // Specification, section 9.2).
  task automatic commit_pulse_round(int count, int base);
    longint grants_before;
    longint accepts [$];
    longint pulses [$];
    bit     accept_last;
    bit     done_last [8];

    // every key set granted and listed, with kc_ready low
    kc_ready_force = 0;
    grants_before  = sb.grants;
    for (int k = 0; k < count; k++) key_set_now(0, make_frame(base + k, 40 + k, k % 2), clean_byte(k + 2));
    for (int waited = 0; waited < 200 && sb.grants < grants_before + count; waited++) @(posedge clk);
    if (sb.grants < grants_before + count) sb.fail($sformatf("core 0: %0d of %0d key sets granted with kc_ready low", sb.grants - grants_before, count));
    wait_offered(100);
    wait_cycles(40);

    // commits taken in every cycle from here on
    kc_ready_force = 1;
    accept_last    = 0;
    foreach (done_last[c]) done_last[c] = 0;
    for (int waited = 0; waited < 16 * count + 20; waited++) begin
      longint now;
      bit     accepted;
      @(negedge clk);
      now      = cycle + 1;
      accepted = kc_valid && kc_ready;
      if (accepted) begin
        if (accept_last) sb.fail($sformatf("cycles %0d and %0d: commits accepted in two cycles in a row, so kcb_commit is high at every copy in two cycles in a row", now - 1, now));
        accepts.push_back(now);
      end
      for (int c = 0; c < 8; c++) begin
        if (ks_done[c] && done_last[c]) sb.fail($sformatf("core %0d: ks_done high in two cycles in a row (cycles %0d and %0d)", c, now - 1, now));
        if (c == 0 && ks_done[c] && !done_last[c]) pulses.push_back(now);
        done_last[c] = ks_done[c];
      end
      accept_last = accepted;
    end
    kc_ready_force = -1;

    // one pulse for each commit, in order, within eight cycles of it
    if (accepts.size() != count) sb.fail($sformatf("core 0: %0d of %0d queued key sets committed", accepts.size(), count));
    if (pulses.size() != accepts.size()) sb.fail($sformatf("core 0: %0d ks_done pulses for %0d accepted commits, expected one for each", pulses.size(), accepts.size()));
    for (int i = 0; i < accepts.size() && i < pulses.size(); i++) begin
      if (pulses[i] <= accepts[i] || pulses[i] > accepts[i] + DONE_WINDOW)
        sb.fail($sformatf("core 0: ks_done pulse %0d in cycle %0d for the commit accepted in cycle %0d, expected 1 to %0d cycles after it", i, pulses[i], accepts[i], DONE_WINDOW));
    end
    wait_all(1000);
  endtask

  task automatic test_commit_pulses();
    limit_cycles = 3000;
    commit_pulse_round(2, 3600);
    commit_pulse_round(4, 3610);
  endtask

  // ==========================================================================
  // Merge drains between back-to-back fills
  // ==========================================================================

  // A lookup on port 0 waits behind at most one older store in the port's
  // skid buffer. Each of the two may need one drain before X takes it, and a
  // third drain is allowed as margin. A drain at the high-water mark waits at
  // most for the fill in flight, which is written within 10 cycles
  // (Interface Specification, section 13), and then holds the bank for its
  // own three slots. The bound is the bench's own.
  localparam int DRAIN_WAIT = 3 * (10 + 3) + LATENCY;

  task automatic test_drain_between_fills();
    frame_t stored [$];
    frame_t fetched [$];
    longint accepted [$];
    longint start;
    longint last_store;
    longint fill_taken;
    int     busy [8];
    int     fill_idle;
    int     answered;
    int     fetches;
    int     worst_wait;
    int     worst_fill;
    int     fill_count;
    bit     missing;

    limit_cycles = 5000;
    fill_min[0] = 1;
    fill_max[0] = 1;

    // key 1 clean in bank 0, key 2 with R and C in bank 1
    for (int s = 0; s < 60; s++) begin
      stored.push_back(make_frame(3700, s, 0));
      sb.preset(stored[$], {4'd1, 1'b0, 1'b0, 1'b0});
    end
    for (int k = 0; k < 8; k++) begin
      fetched.push_back(make_frame(3710 + k, 20 + k, 1));
      sb.preset(fetched[$], {4'd2, 1'b0, 1'b1, 1'b1});
    end

    // one fill alone gives the uncontended figure
    push_lookup(0, 0, simple_request(stored[0], 1'b0, 1'b1, 4'd0));
    fill_busy_cycles(8'h01, 200, busy);
    fill_idle = busy[0];
    if (fill_idle < 0) sb.fail("copy 0: uncontended fill not taken and written within 200 cycles");
    wait_idle(8'h01, 500);

    // every frame installed by probes on port 0
    for (int round = 0; round < 12; round++) begin
      missing = 0;
      foreach (stored[i]) if (!cached(0, stored[i])) begin
        push_lookup(0, 0, simple_request(stored[i], 1'b0, 1'b1, 4'd0));
        missing = 1;
      end
      foreach (fetched[i]) if (!cached(0, fetched[i])) begin
        push_lookup(0, 0, simple_request(fetched[i], 1'b0, 1'b1, 4'd0));
        missing = 1;
      end
      if (!missing) break;
      wait_idle(8'h01, 2000);
    end
    if (missing) sb.fail("copy 0: frames of the fill stream case could not be installed");
    wait_cycles(20);

    // port 1 probes new frames of bank 0, port 0 stores to the installed ones
    for (int k = 0; k < 1600; k++) push_lookup(0, 1, simple_request(make_frame(3800 + k / 100, 100 + k % 100, 0), 1'b0, 1'b1, 4'd0));
    foreach (stored[i]) push_lookup(0, 0, simple_request(stored[i], 1'b1, 1'b0, 4'd0));

    // fetches of bank 1 after 200 cycles, then 1,000 cycles of measurement
    start      = cycle + 1;
    last_store = -1;
    fill_taken = -1;
    answered   = 0;
    fetches    = 0;
    worst_wait = 0;
    worst_fill = 0;
    fill_count = 0;
    for (int step = 0; step < 1200; step++) begin
      longint now;
      if (step == 200) for (int k = 0; k < 400; k++) push_lookup(0, 0, simple_request(fetched[k % 8], 1'b0, 1'b0, 4'd0));
      @(negedge clk);
      now = cycle + 1;
      if (lk_req_valid[0][0] && lk_req_ready[0][0]) accepted.push_back(now);
      if (lk_rsp_valid[0][0] && accepted.size() != 0) begin
        int waited;
        waited = int'(now - accepted.pop_front());
        if (answered >= stored.size()) fetches++;
        else last_store = now;
        if (waited > worst_wait) worst_wait = waited;
        answered++;
      end
      if (fill_taken >= 0 && fill_ready[0]) begin
        if (now - fill_taken > worst_fill) worst_fill = int'(now - fill_taken);
        fill_taken = -1;
      end else if (fill_taken < 0 && fill_valid[0] && fill_ready[0]) begin
        fill_taken = now;
        if (step >= 200) fill_count++;
      end
    end

    // lookups still waiting count with their age so far
    foreach (accepted[i]) if (cycle + 1 - accepted[i] > worst_wait) worst_wait = int'(cycle + 1 - accepted[i]);
    $display("drain between fills: last store answered after %0d cycles, %0d of 400 fetches answered, worst wait %0d cycles, %0d fills, longest fill %0d cycles (%0d alone)",
             last_store - start, fetches, worst_wait, fill_count, worst_fill, fill_idle);
    if (directed[0][1].items.size() == 0) sb.fail("copy 0 port 1: probe stream ended before the measurement did");
    if (fill_count < 60) sb.fail($sformatf("copy 0: %0d fills in 1,000 cycles, so bank 0 was not kept filling", fill_count));
    if (fetches < 400)
      sb.fail($sformatf("copy 0 port 0: %0d of 400 fetches to idle bank 1 answered in 1,000 cycles, though a drain at the high-water mark must get bank 0 between two fills", fetches));
    if (worst_wait > DRAIN_WAIT)
      sb.fail($sformatf("copy 0 port 0: a lookup waited %0d cycles for its response, at most %0d with a drain at the high-water mark between two fills", worst_wait, DRAIN_WAIT));
    if (fill_idle >= 0 && worst_fill > fill_idle + 7)
      sb.fail($sformatf("copy 0: a fill among back-to-back fills held fill_ready low %0d cycles, %0d uncontended, and a fill is written within 10 cycles", worst_fill, fill_idle));

    directed[0][1].items.delete();
    wait_idle(8'h01, 3000);
  endtask

  // ==========================================================================
  // Register write across a short core reset
  // ==========================================================================

  // time of the last clk edge
  realtime clk_rise_time;

  always @(posedge clk) clk_rise_time = $realtime;

  // The write's request reaches the core side at the hclk edge that ends its
  // first data cycle, E0 is the next clk edge, and rst_n is low from just
  // after E0 to just before E3. A write is performed four clk edges after
  // that hclk edge at the earliest (Interface Specification, section 12.14),
  // so this one is not performed before the reset and must end in ERROR with
  // CTRL left at 0. The hclk edge that starts each attempt is placed at a
  // chosen phase against clk, in steps of one 25th of a clk cycle.
  task automatic write_across_reset(int phase);
    realtime     rise;
    real         offset;
    bit          placed;
    bit          refused;
    bit          error;
    int          starts;
    string       where;
    logic [31:0] data;

    // crossing idle, then the start edge at its phase
    repeat (4) @(posedge hclk);
    placed = 0;
    for (int waited = 0; waited < 30 && !placed; waited++) begin
      @(posedge hclk);
      offset = $realtime - clk_rise_time;
      placed = offset >= phase * clk_period / 25.0 && offset < (phase + 1) * clk_period / 25.0;
    end
    if (!placed) begin
      sb.fail($sformatf("write across a core reset: no hclk edge at phase %0d of 25 against clk", phase));
      return;
    end

    @(negedge hclk);
    starts = ahb_data_starts;
    fork
      begin
        logic [31:0] unused;
        ahb_transfer(1'b1, REG_CTRL, 3'b010, 32'd1, unused, refused);
      end
      begin
        do @(posedge clk); while (ahb_data_starts == starts);
        #0.1 rst_n <= 1'b0;
        @(posedge clk);
        @(posedge clk);
        #(clk_period - 0.1) rst_n <= 1'b1;
        rise = $realtime;
      end
    join

    // first transfer 10 hclk cycles after rst_n rose
    while ($realtime - rise < 10.0 * hclk_period) @(posedge hclk);
    @(negedge hclk);
    ahb_transfer(1'b0, REG_CTRL, 3'b010, 32'd0, data, error);

    where = $sformatf("hclk phase %0d ps", int'(offset * 1000.0));
    if (!refused) sb.fail($sformatf("%s: CTRL write crossing as rst_n fell answered OKAY, though it cannot have been performed before the reset", where));
    if (error) sb.fail($sformatf("%s: CTRL read 10 hclk cycles after rst_n rose answered ERROR", where));
    else if (data !== 32'd0) sb.fail($sformatf("%s: CTRL reads %08h after a core reset, so a write of 1 answered ERROR across it was performed", where, data));
  endtask

  // hclk at 2.6 ns gains 100 ps on two clk cycles in every hclk cycle, so
  // each of the 25 phases comes round within 25 hclk cycles.
  task automatic test_ahb_write_reset();
    limit_cycles = 8000;
    hclk_period  = 2.6;
    for (int phase = 0; phase < 25; phase++) write_across_reset(phase);
  endtask

  // ==========================================================================
  // Repair cases in one run
  // ==========================================================================

  // ahb_write_reset slows hclk, so it goes last
  task automatic test_repairs();
    test_commit_pulses();
    next_case("drain_between_fills");
    test_drain_between_fills();
    next_case("ahb_write_reset");
    test_ahb_write_reset();
  endtask
