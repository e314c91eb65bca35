// ============================================================================
// skc_bench_pkg.sv  Scoreboard and reference state of the top bench
// ============================================================================

package skc_bench_pkg;

  // ==========================================================================
  // Sizes and windows
  // ==========================================================================

  localparam int COPIES       = 8;
  localparam int MISS_ENTRIES = 4;
  localparam int LATENCY      = 5;

  // A fill is written within this many cycles of its acceptance, so later
  // lookups must hit. Fills only wait behind key changes and the R/P drain.
  localparam int FILL_WINDOW = 48;

  // Every copy has written a key change a few cycles after kc_valid shows it,
  // because kc_valid needs all eight acknowledgements first.
  localparam int CHANGE_WINDOW = 6;
  localparam int CHANGE_ORDER  = 4;

  localparam int RESPONSE_TIMEOUT = 600;
  localparam int MISS_TIMEOUT     = 3000;
  localparam int DONE_WINDOW      = 8;

  typedef logic [38:0] frame_t;
  typedef logic [6:0]  kbyte_t;

  typedef enum int {INSTALL, CHANGE, EVICT} step_t;

  // One possible state of a frame in one copy. mask has a bit per pending
  // transition already applied in this possibility.
  typedef struct {
    bit          present;
    kbyte_t      held;
    int unsigned mask;
  } hyp_t;

  // ==========================================================================
  // Request and byte functions
  // ==========================================================================

  function automatic logic [47:0] make_request(frame_t frame, bit store, bit probe, logic [3:0] access_key,
                                               bit fpo, bit spo, bit bad_parity);
    logic [46:0] body;
    body = {fpo, spo, probe, store, access_key, frame};
    return {(~^body) ^ bad_parity, body};
  endfunction

  function automatic bit request_allowed(logic [47:0] request, kbyte_t held);
    logic [3:0] access_key;
    access_key = request[42:39];
    return (access_key == 4'd0) || (access_key == held[6:3]) || (!request[43] && (!held[2] || request[46]));
  endfunction

  function automatic string byte_text(kbyte_t value);
    return $sformatf("key=%0d F=%0d R=%0d C=%0d", value[6:3], value[2], value[1], value[0]);
  endfunction

  typedef class Scoreboard;

  // ==========================================================================
  // Records
  // ==========================================================================

  class Step;
    step_t  kind;
    kbyte_t value;
    kbyte_t cands[$];
    longint deadline;
    longint accept_deadline;
    int     ks_id;

    function new();
      deadline        = -1;
      accept_deadline = -1;
      ks_id           = -1;
    endfunction
  endclass

  class FrameRec;
    hyp_t hyps[$];
    Step  steps[$];

    function new();
      hyp_t absent;
      absent.present = 0;
      absent.held    = '0;
      absent.mask    = 0;
      hyps.push_back(absent);
    endfunction
  endclass

  class KeySet;
    int     id;
    int     core;
    frame_t frame;
    kbyte_t value;
    longint accepted;
    longint granted;
    longint offered;
    longint committed;
  endclass

  class KeySetList;
    KeySet items[$];
  endclass

  class MissEntry;
    frame_t     frame;
    longint     allocated;
    bit         sent;
    longint     filled;
    bit         evicting;
    logic [8:0] set_key;
  endclass

  class Eviction;
    longint fill_cycle;
    bit     determined;
    frame_t victim;
    kbyte_t victim_bytes[$];
    bit     offered;
    bit     accepted;
    longint accepted_cycle;
  endclass

  class SetRec;
    frame_t  members[$];
    Eviction evictions[$];
  endclass

  class Pending;
    logic [47:0] request[$];
    longint      accepted[$];
  endclass

  class Castout;
    frame_t frame;
    kbyte_t value;
    longint offered;
  endclass

  // ==========================================================================
  // One copy's shadow
  // ==========================================================================

  class CopyModel;
    int         id;
    Scoreboard  sb;
    FrameRec    frames[frame_t];
    Pending     ports[2];
    MissEntry   entries[$];
    SetRec      sets[logic [8:0]];
    frame_t     maybe_frame[$];
    longint     maybe_cycle[$];
    frame_t     early_frame[$];
    longint     early_cycle[$];
    Castout     castouts[$];
    longint     last_hit[frame_t];

    // miss port history
    bit          miss_valid_last;
    bit          miss_ready_last;
    logic [46:0] miss_last;

    // figures and directed checks
    longint accepted_count;
    longint accepted_port [2];
    longint response_count;
    int     latency_max;
    int     latency_min;
    longint last_accept [2];
    longint last_response [2];
    logic [9:0] last_rsp [2];
    int     last_latency [2];
    longint miss_requests;
    longint castouts_seen;
    longint retries;
    longint hits;
    longint exceptions;

    function new(int id, Scoreboard sb);
      this.id = id;
      this.sb = sb;
      ports[0] = new();
      ports[1] = new();
      clear();
    endfunction

    function void clear();
      frames.delete();
      ports[0].request.delete();
      ports[0].accepted.delete();
      ports[1].request.delete();
      ports[1].accepted.delete();
      entries.delete();
      sets.delete();
      maybe_frame.delete();
      maybe_cycle.delete();
      early_frame.delete();
      early_cycle.delete();
      castouts.delete();
      last_hit.delete();
      miss_valid_last = 0;
      miss_ready_last = 0;
      miss_last       = '0;
      latency_max     = 0;
      latency_min     = 1000;
    endfunction

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    function FrameRec frame_rec(frame_t frame);
      if (!frames.exists(frame)) frames[frame] = new();
      return frames[frame];
    endfunction

    function bit same_hyp(hyp_t a, hyp_t b);
      return a.present == b.present && a.mask == b.mask && (!a.present || a.held == b.held);
    endfunction

    function void add_hyp(FrameRec rec, hyp_t h, ref bit changed);
      foreach (rec.hyps[i]) if (same_hyp(rec.hyps[i], h)) return;
      rec.hyps.push_back(h);
      changed = 1;
    endfunction

    // Expand every possibility by the steps it has not taken yet, drop those
    // that missed a deadline, and retire steps that every possibility took.
    // accepted is the acceptance cycle of the lookup being judged, if any
    function void settle(FrameRec rec, longint accepted = -1);
      bit changed;
      int rounds;
      hyp_t kept[$];

      changed = 1;
      rounds  = 0;
      while (changed && rounds < 8) begin
        int count;
        changed = 0;
        rounds++;
        count = rec.hyps.size();
        for (int i = 0; i < count; i++) begin
          for (int j = 0; j < rec.steps.size(); j++) begin
            hyp_t h;
            h = rec.hyps[i];
            if (h.mask[j]) continue;
            h.mask[j] = 1'b1;
            case (rec.steps[j].kind)
              INSTALL: begin
                if (h.present) add_hyp(rec, h, changed);
                else begin
                  foreach (rec.steps[j].cands[k]) begin
                    hyp_t n;
                    n = h;
                    n.present = 1;
                    n.held    = rec.steps[j].cands[k];
                    add_hyp(rec, n, changed);
                  end
                end
              end
              CHANGE: begin
                if (h.present) h.held = rec.steps[j].value;
                add_hyp(rec, h, changed);
              end
              default: begin
                h.present = 0;
                h.held    = '0;
                add_hyp(rec, h, changed);
              end
            endcase
          end
        end
      end

      foreach (rec.hyps[i]) begin
        bit keep;
        keep = 1;
        foreach (rec.steps[j]) begin
          if (rec.steps[j].deadline >= 0 && sb.now >= rec.steps[j].deadline && !rec.hyps[i].mask[j]) keep = 0;
          if (rec.steps[j].accept_deadline >= 0 && accepted >= rec.steps[j].accept_deadline && !rec.hyps[i].mask[j]) keep = 0;
        end
        if (keep) kept.push_back(rec.hyps[i]);
      end
      rec.hyps = kept;
      fold(rec);
    endfunction

    function void fold(FrameRec rec);
      for (int j = rec.steps.size() - 1; j >= 0; j--) begin
        bit all;
        all = 1;
        foreach (rec.hyps[i]) if (!rec.hyps[i].mask[j]) all = 0;
        if (all) begin
          foreach (rec.hyps[i]) begin
            int unsigned low;
            low = rec.hyps[i].mask & ((32'd1 << j) - 1);
            rec.hyps[i].mask = ((rec.hyps[i].mask >> (j + 1)) << j) | low;
          end
          rec.steps.delete(j);
        end
      end
      // equal possibilities may remain after retiring a step
      begin
        hyp_t unique_hyps[$];
        foreach (rec.hyps[i]) begin
          bit seen;
          seen = 0;
          foreach (unique_hyps[k]) if (same_hyp(unique_hyps[k], rec.hyps[i])) seen = 1;
          if (!seen) unique_hyps.push_back(rec.hyps[i]);
        end
        rec.hyps = unique_hyps;
      end
    endfunction

    function void add_step(FrameRec rec, Step step);
      if (rec.steps.size() >= 12) begin
        sb.fail($sformatf("copy %0d: too many open transitions on one frame", id));
        return;
      end
      rec.steps.push_back(step);
      settle(rec);
    endfunction

    function string hyps_text(FrameRec rec);
      string text;
      text = "";
      foreach (rec.hyps[i]) begin
        if (rec.hyps[i].present) text = {text, $sformatf(" [cached %s]", byte_text(rec.hyps[i].held))};
        else text = {text, " [not cached]"};
      end
      return text;
    endfunction

    // frame counts as definitely cached with R set and nothing pending
    function bit settled_referenced(frame_t frame);
      FrameRec rec;
      if (!frames.exists(frame)) return 0;
      rec = frames[frame];
      settle(rec);
      if (rec.steps.size() != 0 || rec.hyps.size() != 1) return 0;
      return rec.hyps[0].present && rec.hyps[0].held[1];
    endfunction

    function bit settled_absent(frame_t frame);
      FrameRec rec;
      if (!frames.exists(frame)) return 1;
      rec = frames[frame];
      settle(rec);
      return rec.steps.size() == 0 && rec.hyps.size() == 1 && !rec.hyps[0].present;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup port
    // ------------------------------------------------------------------------

    function void accept(int port, logic [47:0] request);
      ports[port].request.push_back(request);
      ports[port].accepted.push_back(sb.now);
      accepted_count++;
      accepted_port[port]++;
      last_accept[port] = sb.now;
      if (sb.txn) $display("TXN %0d REQ %0d %0d %012h", sb.now, id, port, request);
    endfunction

    function void response(int port, logic [9:0] rsp);
      logic [47:0] request;
      longint      accepted;
      int          latency;

      if (sb.txn) $display("TXN %0d RSP %0d %0d %03h", sb.now, id, port, rsp);
      if (ports[port].request.size() == 0) begin
        sb.fail($sformatf("copy %0d port %0d: response %03h with no request outstanding", id, port, rsp));
        return;
      end
      request  = ports[port].request.pop_front();
      accepted = ports[port].accepted.pop_front();
      latency  = int'(sb.now - accepted);
      response_count++;
      last_response[port] = sb.now;
      last_rsp[port]      = rsp;
      last_latency[port]  = latency;
      if (latency < LATENCY) sb.fail($sformatf("copy %0d port %0d: response after %0d cycles, earliest is %0d", id, port, latency, LATENCY));

      // one frame is served in acceptance order across both ports
      foreach (ports[1 - port].request[i]) begin
        if (ports[1 - port].accepted[i] < accepted && ports[1 - port].request[i][38:0] == request[38:0]) begin
          sb.fail($sformatf("copy %0d port %0d cycle %0d: request %012h answered before the older request %012h of the other port", id, port, sb.now, request, ports[1 - port].request[i]));
          break;
        end
      end
      if (sb.measure) begin
        if (latency > sb.latency_max) sb.latency_max = latency;
      end
      check_outcome(port, request, rsp, accepted);
    endfunction

    function void check_outcome(int port, logic [47:0] request, logic [9:0] rsp, longint accepted);
      frame_t  frame;
      kbyte_t  value;
      bit      error, exception, hit;
      FrameRec rec;
      string   where;
      hyp_t    kept[$];

      frame     = request[38:0];
      value     = rsp[9:3];
      error     = rsp[2];
      exception = rsp[1];
      hit       = rsp[0];
      where     = $sformatf("copy %0d port %0d cycle %0d request %012h frame %010h: response %03h", id, port, sb.now, request, frame, rsp);

      // request parity
      if (^request !== 1'b1) begin
        if (rsp !== 10'b0000000_100) sb.fail({where, " (request parity error must answer error only)"});
        return;
      end

      // tag parity injected on this set
      if (sb.tag_inject && request[8:1] == sb.tag_inject_set) begin
        if (rsp !== 10'b0000000_100) sb.fail({where, " (tag parity error must answer error only)"});
        return;
      end

      rec = frame_rec(frame);
      settle(rec, accepted);

      if (!hit) begin
        if (error || exception || (value != 7'd0 && value != 7'h7F)) begin
          sb.fail({where, " (malformed miss response)"});
          return;
        end
        if (!has_absent(rec) && !evict_by_miss(frame, rec)) begin
          sb.fail({where, " (miss, but the frame is cached:", hyps_text(rec), ")"});
          return;
        end
        foreach (rec.hyps[i]) if (!rec.hyps[i].present) kept.push_back(rec.hyps[i]);
        rec.hyps = kept;
        fold(rec);
        miss_queue(frame, value == 7'h7F, where);
        return;
      end

      // key parity injected on this set
      if (sb.key_inject && request[8:1] == sb.key_inject_set) begin
        if (!error || exception) begin
          sb.fail({where, " (hit in a set with key parity errors must answer error)"});
          return;
        end
        foreach (rec.hyps[i]) if (rec.hyps[i].present && (rec.hyps[i].held ^ sb.key_inject_flip) == value) kept.push_back(rec.hyps[i]);
        if (kept.size() == 0) begin
          sb.fail({where, " (key byte as read differs from", hyps_text(rec), " with the injected flip)"});
          return;
        end
        hits++;
        return;
      end

      if (error) begin
        sb.fail({where, " (error without a parity fault)"});
        return;
      end

      foreach (rec.hyps[i]) begin
        hyp_t   h;
        bit     allow;
        kbyte_t expected;
        h = rec.hyps[i];
        if (!h.present) continue;
        allow    = request_allowed(request, h.held);
        expected = h.held;
        if (allow && !request[44]) begin
          expected[1] = 1'b1;
          expected[0] = h.held[0] | request[43];
        end
        if (expected == value && exception == !allow) begin
          h.held = expected;
          kept.push_back(h);
        end
      end
      if (kept.size() == 0) begin
        sb.fail({where, " (expected a response from", hyps_text(rec), ")"});
        return;
      end
      rec.hyps = kept;
      fold(rec);
      hits++;
      if (exception) exceptions++;
      if (!last_hit.exists(frame) || last_hit[frame] < accepted) last_hit[frame] = accepted;

      // every copy holds memory's key once no key set of the frame is open
      if (!sb.key_set_open(frame)) begin
        kbyte_t stored;
        stored = sb.mem_get(frame);
        if (stored[6:2] != value[6:2]) sb.fail({where, $sformatf(" (cached key differs from memory's %s)", byte_text(stored))});
      end
    endfunction

    function bit has_absent(FrameRec rec);
      foreach (rec.hyps[i]) if (!rec.hyps[i].present) return 1;
      return 0;
    endfunction

    // lookups of the set wait at X from the cycle after the fill is taken
    function void check_victim_hits(frame_t frame, Eviction ev);
      if (last_hit.exists(frame) && last_hit[frame] > ev.fill_cycle)
        sb.fail($sformatf("copy %0d: frame %010h hit by a lookup accepted in cycle %0d, after the fill of cycle %0d that evicted it", id, frame, last_hit[frame], ev.fill_cycle));
    endfunction

    function bit in_members(SetRec set_rec, frame_t frame);
      foreach (set_rec.members[i]) if (set_rec.members[i] == frame) return 1;
      return 0;
    endfunction

    function void drop_member(SetRec set_rec, frame_t frame);
      foreach (set_rec.members[i]) begin
        if (set_rec.members[i] == frame) begin
          set_rec.members.delete(i);
          return;
        end
      end
    endfunction

    // A miss on a cached frame is legal only if an evicting fill into its set
    // has not yet named its victim.
    function bit evict_by_miss(frame_t frame, FrameRec rec);
      SetRec set_rec;
      Step   step;
      if (!sets.exists(frame[8:0])) return 0;
      set_rec = sets[frame[8:0]];
      if (!in_members(set_rec, frame)) return 0;
      foreach (set_rec.evictions[i]) begin
        Eviction ev;
        ev = set_rec.evictions[i];
        if (ev.determined || ev.fill_cycle > sb.now - 3) continue;
        // a fill accepted before the frame's last hit did not evict it
        if (last_hit.exists(frame) && last_hit[frame] > ev.fill_cycle) continue;
        check_victim_hits(frame, ev);
        ev.determined = 1;
        ev.victim     = frame;
        foreach (rec.hyps[k]) if (rec.hyps[k].present) ev.victim_bytes.push_back(rec.hyps[k].held);
        drop_member(set_rec, frame);
        step          = new();
        step.kind     = EVICT;
        step.deadline = sb.now;
        add_step(rec, step);
        return 1;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Miss queue
    // ------------------------------------------------------------------------

    // A lookup answering in cycle r allocated in cycle r-2, and a fill taken
    // in cycle f cannot free its entry before f+3.
    function bit entry_held(MissEntry entry);
      return entry.filled < 0 || entry.filled > sb.now - 5;
    endfunction

    function int entry_free_rank(MissEntry entry);
      return (entry.evicting && !set_castouts_done(entry.set_key)) ? 1 : 0;
    endfunction

    // the entry of an evicting fill is freed a few cycles after its castout
    function bit set_castouts_done(logic [8:0] set_key);
      SetRec set_rec;
      if (!sets.exists(set_key)) return 1;
      set_rec = sets[set_key];
      foreach (set_rec.evictions[i]) begin
        if (!set_rec.evictions[i].accepted || set_rec.evictions[i].accepted_cycle > sb.now - 5) return 0;
      end
      return 1;
    endfunction

    function void collect_evictions(SetRec set_rec);
      for (int i = set_rec.evictions.size() - 1; i >= 0; i--) begin
        if (set_rec.evictions[i].accepted && set_rec.evictions[i].accepted_cycle < sb.now - 64) set_rec.evictions.delete(i);
      end
    endfunction

    function void collect_entries();
      for (int i = entries.size() - 1; i >= 0; i--) begin
        MissEntry entry;
        entry = entries[i];
        if (entry.filled >= 0 && sb.now - entry.filled > FILL_WINDOW && (!entry.evicting || set_castouts_done(entry.set_key))) entries.delete(i);
      end
    endfunction

    function void miss_queue(frame_t frame, bit retry, string where);
      int       held;
      MissEntry found;
      MissEntry entry;

      collect_entries();
      held = 0;
      foreach (entries[i]) begin
        if (entry_held(entries[i])) held++;
        if (entries[i].frame == frame) found = entries[i];
      end

      if (found != null) begin
        if (entry_held(found)) begin
          if (retry) sb.fail({where, " (retry code for a frame already in the miss queue)"});
          return;
        end
        if (retry) begin
          if (entries.size() < MISS_ENTRIES) sb.fail({where, " (retry code while the miss queue had a free entry)"});
          else retries++;
          return;
        end
        maybe_frame.push_back(frame);
        maybe_cycle.push_back(sb.now);
        return;
      end

      if (retry) begin
        if (entries.size() < MISS_ENTRIES) sb.fail({where, $sformatf(" (retry code while the miss queue had a free entry, %0d in use:%s)", entries.size(), entries_text())});
        else retries++;
        return;
      end
      if (held >= MISS_ENTRIES) begin
        sb.fail({where, " (miss allocated while all four miss entries were in use)"});
        return;
      end

      // an allocation proves that a filled entry has been freed, most likely
      // one with no castout still to send
      while (entries.size() >= MISS_ENTRIES) begin
        int oldest;
        oldest = -1;
        foreach (entries[i]) begin
          if (entry_held(entries[i])) continue;
          if (oldest < 0) oldest = i;
          else if (entry_free_rank(entries[i]) < entry_free_rank(entries[oldest])) oldest = i;
          else if (entry_free_rank(entries[i]) == entry_free_rank(entries[oldest]) && entries[i].filled < entries[oldest].filled) oldest = i;
        end
        if (oldest < 0) break;
        entries.delete(oldest);
      end

      entry           = new();
      entry.frame     = frame;
      entry.allocated = sb.now;
      entry.sent      = 0;
      entry.filled    = -1;
      entry.evicting  = 0;
      entry.set_key   = frame[8:0];
      foreach (early_frame[i]) begin
        if (early_frame[i] == frame) begin
          entry.sent = 1;
          early_frame.delete(i);
          early_cycle.delete(i);
          break;
        end
      end
      entries.push_back(entry);
    endfunction

    function string entries_text();
      string text;
      text = "";
      foreach (entries[i]) text = {text, $sformatf(" %010h allocated %0d sent %0d filled %0d evicting %0d", entries[i].frame, entries[i].allocated, entries[i].sent, entries[i].filled, entries[i].evicting)};
      return text;
    endfunction

    function bit lookup_in_flight(frame_t frame);
      for (int p = 0; p < 2; p++) foreach (ports[p].request[i]) if (ports[p].request[i][38:0] == frame) return 1;
      return 0;
    endfunction

    // miss port, sampled every cycle
    function void miss_port(bit valid, logic [46:0] miss, bit ready);
      bit first;
      if (miss_valid_last && !miss_ready_last) begin
        if (!valid) sb.fail($sformatf("copy %0d cycle %0d: miss_valid dropped before miss_ready", id, sb.now));
        else if (miss !== miss_last) sb.fail($sformatf("copy %0d cycle %0d: miss changed from %012h to %012h before miss_ready", id, sb.now, miss_last, miss));
      end
      first = valid && !(miss_valid_last && !miss_ready_last);
      if (first && miss[46]) castout_offered(miss[38:0], miss[45:39]);
      if (valid && ready) begin
        if (sb.txn) $display("TXN %0d MISS %0d %012h", sb.now, id, miss);
        if (miss[46]) castout_accepted(miss[38:0], miss[45:39]);
        else miss_request(miss[38:0], miss[45:39]);
      end
      miss_valid_last = valid;
      miss_ready_last = ready;
      miss_last       = miss;
    endfunction

    function void miss_request(frame_t frame, kbyte_t value);
      MissEntry entry;
      string    where;
      where = $sformatf("copy %0d cycle %0d: miss request for frame %010h", id, sb.now, frame);
      miss_requests++;
      if (value != 0) sb.fail({where, $sformatf(" carries key byte %02h, must be 0", value)});

      foreach (entries[i]) begin
        if (entries[i].frame == frame && !entries[i].sent) begin
          entry = entries[i];
          break;
        end
      end
      if (entry != null) begin
        foreach (entries[i]) begin
          if (!entries[i].sent && entries[i].allocated < entry.allocated) begin
            sb.fail({where, $sformatf(" sent ahead of the older miss of frame %010h", entries[i].frame)});
            break;
          end
        end
        entry.sent = 1;
        return;
      end

      foreach (maybe_frame[i]) begin
        if (maybe_frame[i] == frame) begin
          for (int k = entries.size() - 1; k >= 0; k--) if (entries[k].frame == frame && !entry_held(entries[k])) entries.delete(k);
          entry           = new();
          entry.frame     = frame;
          entry.allocated = maybe_cycle[i];
          entry.sent      = 1;
          entry.filled    = -1;
          entry.set_key   = frame[8:0];
          entries.push_back(entry);
          maybe_frame.delete(i);
          maybe_cycle.delete(i);
          return;
        end
      end

      if (lookup_in_flight(frame)) begin
        early_frame.push_back(frame);
        early_cycle.push_back(sb.now);
        return;
      end
      sb.fail({where, " without a lookup that allocated it"});
    endfunction

    function void castout_offered(frame_t frame, kbyte_t value);
      SetRec   set_rec;
      Eviction ev;
      FrameRec rec;
      string   where;
      bit      match;
      Castout  item;

      where = $sformatf("copy %0d cycle %0d: castout of frame %010h with %s", id, sb.now, frame, byte_text(value));
      if (sb.txn) $display("TXN %0d COUT %0d %012h", sb.now, id, {value, frame});
      castouts_seen++;
      if (sb.key_set_listed(frame)) sb.fail({where, " offered while a key change of the frame is listed"});

      item         = new();
      item.frame   = frame;
      item.value   = value;
      item.offered = sb.now;
      castouts.push_back(item);

      if (!sets.exists(frame[8:0])) begin
        sb.fail({where, " without an evicting fill"});
        return;
      end
      set_rec = sets[frame[8:0]];
      foreach (set_rec.evictions[i]) begin
        if (set_rec.evictions[i].offered) continue;
        if (set_rec.evictions[i].determined ? set_rec.evictions[i].victim == frame : in_members(set_rec, frame)) begin
          ev = set_rec.evictions[i];
          break;
        end
      end
      if (ev == null) begin
        sb.fail({where, " without an evicting fill that could choose it"});
        return;
      end
      ev.offered = 1;

      if (ev.determined) begin
        match = 0;
        foreach (ev.victim_bytes[i]) if (ev.victim_bytes[i] == value) match = 1;
        if (!match) sb.fail({where, " differs from the byte held when it missed"});
        return;
      end

      rec = frame_rec(frame);
      settle(rec);
      match = 0;
      foreach (rec.hyps[i]) if (rec.hyps[i].present && rec.hyps[i].held == value) match = 1;
      if (!match) sb.fail({where, " differs from the copy's state:", hyps_text(rec)});
      check_victim_hits(frame, ev);
      ev.determined = 1;
      ev.victim     = frame;
      drop_member(set_rec, frame);
      begin
        Step step;
        step          = new();
        step.kind     = EVICT;
        step.deadline = sb.now;
        add_step(rec, step);
      end
    endfunction

    function void castout_accepted(frame_t frame, kbyte_t value);
      foreach (castouts[i]) begin
        if (castouts[i].frame == frame) begin
          castouts.delete(i);
          break;
        end
      end
      if (sets.exists(frame[8:0])) begin
        foreach (sets[frame[8:0]].evictions[i]) begin
          Eviction ev;
          ev = sets[frame[8:0]].evictions[i];
          if (ev.offered && !ev.accepted && ev.victim == frame) begin
            ev.accepted       = 1;
            ev.accepted_cycle = sb.now;
            break;
          end
        end
      end
      sb.memory_castout(id, frame, value);
    endfunction

    function bit castout_pending(frame_t frame);
      foreach (castouts[i]) if (castouts[i].frame == frame) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Fill port
    // ------------------------------------------------------------------------

    function void fill_accepted(frame_t frame, kbyte_t value);
      MissEntry entry;
      Step      step;
      SetRec    set_rec;
      int       open_evictions;
      bit       listed;

      if (sb.txn) $display("TXN %0d FILL %0d %012h", sb.now, id, {value, frame});
      foreach (entries[i]) begin
        if (entries[i].frame == frame && entries[i].sent && entries[i].filled < 0) begin
          entry = entries[i];
          break;
        end
      end
      if (entry == null) return;
      entry.filled = sb.now;

      step                 = new();
      step.kind            = INSTALL;
      step.deadline        = sb.now + FILL_WINDOW;
      step.accept_deadline = sb.now + 1;
      listed        = 0;
      if (sb.key_sets.exists(frame)) begin
        foreach (sb.key_sets[frame].items[i]) begin
          KeySet ks;
          ks = sb.key_sets[frame].items[i];
          if (ks.accepted > sb.now) continue;
          if (ks.committed < 0 || ks.committed + 12 >= entry.allocated) step.cands.push_back(ks.value);
          if (ks.offered >= 0 && ks.offered < sb.now && (ks.committed < 0 || ks.committed > entry.allocated)) listed = 1;
        end
      end
      if (!listed) step.cands.push_back(value);
      add_step(frame_rec(frame), step);

      if (!sets.exists(frame[8:0])) sets[frame[8:0]] = new();
      set_rec = sets[frame[8:0]];
      collect_evictions(set_rec);
      open_evictions = 0;
      foreach (set_rec.evictions[i]) if (!set_rec.evictions[i].determined) open_evictions++;
      if (set_rec.members.size() - open_evictions >= 4) begin
        Eviction ev;
        ev            = new();
        ev.fill_cycle = sb.now;
        set_rec.evictions.push_back(ev);
        entry.evicting = 1;
      end
      if (!in_members(set_rec, frame)) set_rec.members.push_back(frame);
    endfunction

    // ------------------------------------------------------------------------
    // Per-cycle and closing checks
    // ------------------------------------------------------------------------

    function void tick();
      for (int p = 0; p < 2; p++) begin
        if (ports[p].accepted.size() != 0 && sb.now - ports[p].accepted[0] > RESPONSE_TIMEOUT) begin
          sb.fail($sformatf("copy %0d port %0d: request %012h accepted in cycle %0d has no response", id, p, ports[p].request[0], ports[p].accepted[0]));
          ports[p].accepted[0] = sb.now;
        end
      end
      for (int i = early_frame.size() - 1; i >= 0; i--) begin
        if (sb.now - early_cycle[i] > 10) begin
          sb.fail($sformatf("copy %0d cycle %0d: miss request for frame %010h matched no allocating lookup", id, early_cycle[i], early_frame[i]));
          early_frame.delete(i);
          early_cycle.delete(i);
        end
      end
      for (int i = maybe_frame.size() - 1; i >= 0; i--) begin
        if (sb.now - maybe_cycle[i] > MISS_TIMEOUT) begin
          maybe_frame.delete(i);
          maybe_cycle.delete(i);
        end
      end
      foreach (entries[i]) begin
        if (!entries[i].sent && sb.now - entries[i].allocated == MISS_TIMEOUT) begin
          sb.fail($sformatf("copy %0d: miss of frame %010h allocated in cycle %0d never sent", id, entries[i].frame, entries[i].allocated));
        end
      end
    endfunction

    function void final_checks();
      for (int p = 0; p < 2; p++) begin
        if (ports[p].request.size() != 0) sb.fail($sformatf("copy %0d port %0d: %0d lookups never answered", id, p, ports[p].request.size()));
      end
      foreach (entries[i]) if (!entries[i].sent) sb.fail($sformatf("copy %0d: miss of frame %010h never sent", id, entries[i].frame));
      foreach (sets[key]) begin
        foreach (sets[key].evictions[i]) begin
          if (!sets[key].evictions[i].offered) sb.fail($sformatf("copy %0d: fill in cycle %0d into full set %03h never sent its castout", id, sets[key].evictions[i].fill_cycle, key));
          else if (!sets[key].evictions[i].accepted) sb.fail($sformatf("copy %0d: castout of frame %010h never accepted", id, sets[key].evictions[i].victim));
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Block-wide scoreboard
  // ==========================================================================

  class Scoreboard;
    longint    now;
    int        errors;
    int        shown;
    bit        txn;
    bit        measure;
    int        latency_max;
    CopyModel  copies [COPIES];

    // memory of every frame's key byte
    kbyte_t    memory [frame_t];

    // key sets
    KeySetList key_sets [frame_t];
    KeySet     all_sets [$];
    KeySet     registered [COPIES];
    KeySet     granted [$];
    KeySet     offered_set;
    KeySet     done_wait [COPIES][$];
    bit        ks_ready_last [COPIES];
    int        next_id;
    longint    commits;
    longint    commit_cycles [$];
    bit        hold;
    longint    hold_since;
    bit        kc_valid_last;
    bit        kc_ready_last;
    logic [45:0] kc_last;
    longint    grants;

    // fault injection, mirrored from sram_fault_pkg
    bit        tag_inject;
    logic [7:0] tag_inject_set;
    bit        key_inject;
    logic [7:0] key_inject_set;
    kbyte_t    key_inject_flip;

    function new();
      for (int c = 0; c < COPIES; c++) copies[c] = new(c, this);
      now          = 0;
      errors       = 0;
      shown        = 0;
      txn          = 0;
      measure      = 0;
      latency_max  = 0;
      next_id      = 0;
      commits      = 0;
      hold         = 0;
      grants       = 0;
      tag_inject   = 0;
      key_inject   = 0;
      kc_valid_last = 0;
      kc_ready_last = 0;
      kc_last       = '0;
      foreach (ks_ready_last[c]) ks_ready_last[c] = 0;
    endfunction

    // the first 20 of each case are shown
    function void fail(string text);
      errors++;
      shown++;
      if (shown <= 20) $display("ERROR: %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    // Initial key bytes are a fixed function of the frame, so every run and
    // the Python model agree without sharing a table.
    function kbyte_t initial_byte(frame_t frame);
      logic [31:0] mix;
      mix = frame[31:0] ^ {25'd0, frame[38:32]} * 32'h9E37_79B9;
      mix = mix ^ (mix >> 13);
      mix = mix * 32'h85EB_CA6B;
      mix = mix ^ (mix >> 16);
      return {mix[3:0], mix[4] & mix[5], mix[6], mix[7] & mix[8]};
    endfunction

    function kbyte_t mem_get(frame_t frame);
      if (!memory.exists(frame)) memory[frame] = initial_byte(frame);
      return memory[frame];
    endfunction

    function void mem_set(frame_t frame, kbyte_t value);
      memory[frame] = value;
    endfunction

    // a test's own choice of a frame's byte in memory
    function void preset(frame_t frame, kbyte_t value);
      memory[frame] = value;
      if (txn) $display("TXN %0d MEM %012h", now, {value, frame});
    endfunction

    function void inject_tag(bit on, logic [7:0] set);
      tag_inject     = on;
      tag_inject_set = set;
      if (txn) $display("TXN %0d INJ TAG %02h 00 %0d", now, set, on);
    endfunction

    function void inject_key(bit on, logic [7:0] set, kbyte_t flip);
      key_inject      = on;
      key_inject_set  = set;
      key_inject_flip = flip;
      if (txn) $display("TXN %0d INJ KEY %02h %02h %0d", now, set, flip, on);
    endfunction

    function void memory_castout(int copy, frame_t frame, kbyte_t value);
      kbyte_t held;
      held = mem_get(frame);
      if (held[6:2] != value[6:2]) fail($sformatf("copy %0d cycle %0d: castout of frame %010h carries %s, memory holds %s", copy, now, frame, byte_text(value), byte_text(held)));
      held[1] = held[1] | value[1];
      held[0] = held[0] | value[0];
      memory[frame] = held;
    endfunction

    // ------------------------------------------------------------------------
    // Key sets
    // ------------------------------------------------------------------------

    // accepted and not yet committed
    function bit key_set_open(frame_t frame);
      if (!key_sets.exists(frame)) return 0;
      foreach (key_sets[frame].items[i]) begin
        KeySet ks;
        ks = key_sets[frame].items[i];
        if (ks.accepted <= now && (ks.committed < 0 || ks.committed >= now)) return 1;
      end
      return 0;
    endfunction

    // acknowledged by every copy and not yet committed
    function bit key_set_listed(frame_t frame);
      if (!key_sets.exists(frame)) return 0;
      foreach (key_sets[frame].items[i]) begin
        KeySet ks;
        ks = key_sets[frame].items[i];
        if (ks.offered >= 0 && ks.offered <= now && (ks.committed < 0 || ks.committed >= now)) return 1;
      end
      return 0;
    endfunction

    function int open_key_sets();
      int count;
      count = 0;
      foreach (all_sets[i]) if (all_sets[i].committed < 0) count++;
      return count;
    endfunction

    function void key_set_port(int core, bit valid, bit ready, logic [45:0] data, bit done, bit in_reset);
      // grant: the request register is freed
      if (registered[core] != null && ready) begin
        KeySet ks;
        ks = registered[core];
        if (now <= ks.accepted + 1) fail($sformatf("core %0d cycle %0d: ks_ready high in the cycle after acceptance", core, now));
        ks.granted = now - 1;
        registered[core] = null;
        change_order(ks);
        granted.push_back(ks);
        grants++;
        check_grant(ks);
      end else if (registered[core] == null && ks_ready_last[core] && !ready && !in_reset) begin
        fail($sformatf("core %0d cycle %0d: ks_ready fell with its request register free", core, now));
      end

      if (valid && ready) begin
        KeySet ks;
        ks           = new();
        ks.id        = next_id++;
        ks.core      = core;
        ks.frame     = data[38:0];
        ks.value     = data[45:39];
        ks.accepted  = now;
        ks.granted   = -1;
        ks.offered   = -1;
        ks.committed = -1;
        registered[core] = ks;
        all_sets.push_back(ks);
        if (!key_sets.exists(ks.frame)) key_sets[ks.frame] = new();
        key_sets[ks.frame].items.push_back(ks);
        for (int c = 0; c < COPIES; c++) begin
          Step step;
          step          = new();
          step.kind     = CHANGE;
          step.value    = ks.value;
          step.deadline = -1;
          step.ks_id    = ks.id;
          copies[c].add_step(copies[c].frame_rec(ks.frame), step);
        end
        if (txn) $display("TXN %0d KS %0d %012h", now, core, data);
      end

      if (done) begin
        if (done_wait[core].size() == 0) fail($sformatf("core %0d cycle %0d: ks_done without a committed key set", core, now));
        else begin
          KeySet ks;
          ks = done_wait[core].pop_front();
          if (now - ks.committed < 1) fail($sformatf("core %0d cycle %0d: ks_done before the commit", core, now));
          if (txn) $display("TXN %0d DONE %0d", now, core);
        end
      end
      if (done_wait[core].size() != 0 && now - done_wait[core][0].committed > DONE_WINDOW) begin
        fail($sformatf("core %0d: no ks_done within %0d cycles of the commit in cycle %0d", core, DONE_WINDOW, done_wait[core][0].committed));
        void'(done_wait[core].pop_front());
      end
      ks_ready_last[core] = ready;
    endfunction

    // A copy registers the broadcast three cycles after the grant, and every
    // lookup reaching X after that reflects the change. One cycle is added
    // because the grant is seen only through ks_ready.
    function void change_order(KeySet ks);
      for (int c = 0; c < COPIES; c++) begin
        FrameRec rec;
        rec = copies[c].frame_rec(ks.frame);
        foreach (rec.steps[j]) if (rec.steps[j].kind == CHANGE && rec.steps[j].ks_id == ks.id) rec.steps[j].accept_deadline = ks.granted + CHANGE_ORDER;
      end
    endfunction

    function void check_grant(KeySet ks);
      int open;
      if (txn) $display("TXN %0d GRANT %0d", ks.granted, ks.core);
      if (hold && now - hold_since > 12) fail($sformatf("core %0d cycle %0d: key set granted while CTRL.HOLD is set", ks.core, ks.granted));
      open = 0;
      foreach (all_sets[i]) begin
        KeySet other;
        other = all_sets[i];
        if (other != ks && other.granted >= 0 && other.granted < ks.granted && (other.committed < 0 || other.committed > ks.granted)) open++;
      end
      if (open >= 4) fail($sformatf("core %0d cycle %0d: key set granted with %0d granted and uncommitted", ks.core, ks.granted, open));
    endfunction

    function void commit_port(bit valid, logic [45:0] data, bit ready);
      if (kc_valid_last && !kc_ready_last) begin
        if (!valid) fail($sformatf("cycle %0d: kc_valid dropped before kc_ready", now));
        else if (data !== kc_last) fail($sformatf("cycle %0d: kc_data changed before kc_ready", now));
      end
      if (valid && !(kc_valid_last && !kc_ready_last)) begin
        KeySet ks;
        if (granted.size() == 0) fail($sformatf("cycle %0d: kc_valid with key set %012h that was never granted", now, data));
        else begin
          ks = granted.pop_front();
          if (data !== {ks.value, ks.frame}) fail($sformatf("cycle %0d: kc_data %012h, expected core %0d's key set %012h granted in cycle %0d", now, data, ks.core, {ks.value, ks.frame}, ks.granted));
          if (now - ks.granted < 8) fail($sformatf("cycle %0d: commit offered %0d cycles after its grant, before all acknowledgements", now, now - ks.granted));
          ks.offered  = now;
          if (txn) $display("TXN %0d KCV %012h", now, data);
          offered_set = ks;
          for (int c = 0; c < COPIES; c++) begin
            FrameRec rec;
            rec = copies[c].frame_rec(ks.frame);
            foreach (rec.steps[j]) if (rec.steps[j].kind == CHANGE && rec.steps[j].ks_id == ks.id) rec.steps[j].deadline = now + CHANGE_WINDOW;
            if (copies[c].castout_pending(ks.frame)) fail($sformatf("cycle %0d: key set of frame %010h acknowledged while copy %0d's castout of it is pending", now, ks.frame, c));
          end
        end
      end
      if (valid && ready && offered_set != null) begin
        KeySet ks;
        ks = offered_set;
        offered_set  = null;
        ks.committed = now;
        commits++;
        commit_cycles.push_back(now);
        mem_set(ks.frame, ks.value);
        done_wait[ks.core].push_back(ks);
        check_fairness(ks);
        if (txn) $display("TXN %0d KC %012h", now, data);
      end
      kc_valid_last = valid;
      kc_ready_last = ready;
      kc_last       = data;
    endfunction

    // Round-robin: while a request waits, no other core is granted twice.
    function void check_fairness(KeySet ks);
      int count [COPIES];
      foreach (count[c]) count[c] = 0;
      foreach (all_sets[i]) begin
        KeySet other;
        other = all_sets[i];
        if (other.core != ks.core && other.granted >= ks.accepted + 3 && other.granted < ks.granted) count[other.core]++;
      end
      foreach (count[c]) begin
        if (count[c] > 1) fail($sformatf("cycle %0d: core %0d granted %0d times while core %0d waited from cycle %0d", now, c, count[c], ks.core, ks.accepted));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets and checks
    // ------------------------------------------------------------------------

    function void core_reset();
      if (txn) $display("TXN %0d RESET", now);
      for (int c = 0; c < COPIES; c++) begin
        copies[c].clear();
        registered[c] = null;
        done_wait[c].delete();
        ks_ready_last[c] = 0;
      end
      granted.delete();
      offered_set = null;
      kc_valid_last = 0;
      kc_ready_last = 0;
      commits = 0;
      hold = 0;
      // uncommitted key sets are discarded
      foreach (all_sets[i]) if (all_sets[i].committed < 0) all_sets[i].committed = now;
    endfunction

    function void tick();
      foreach (copies[c]) copies[c].tick();
    endfunction

    function void final_checks();
      foreach (copies[c]) copies[c].final_checks();
      foreach (registered[c]) if (registered[c] != null) fail($sformatf("core %0d: key set accepted in cycle %0d never granted", c, registered[c].accepted));
      foreach (granted[i]) fail($sformatf("core %0d: key set granted in cycle %0d never committed", granted[i].core, granted[i].granted));
      if (offered_set != null) fail("a commit was still offered at the end");
      foreach (done_wait[c]) if (done_wait[c].size() != 0) fail($sformatf("core %0d: ks_done missing", c));
    endfunction

  endclass

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Filled under each gate's instance name by the gate_watch that the clock
  // gate check binds into the kit cells. Sign-off's bench leaves them empty.
  int  gate_edges  [string];
  real gate_period [string];

endpackage
