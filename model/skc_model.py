#!/usr/bin/env python3
# ============================================================================
# skc_model.py  Transaction-level reference model of the key cache
# ============================================================================
import argparse
import re
import sys
from dataclasses import dataclass, field

# ============================================================================
# Sizes and windows
# ============================================================================

COPIES = 8
MISS_ENTRIES = 4
LATENCY = 5
FILL_WINDOW = 48
CHANGE_WINDOW = 6
CHANGE_ORDER = 4
DONE_WINDOW = 8
RETRY = 0x7F

INSTALL, CHANGE, EVICT = "install", "change", "evict"


def parity_ok(request):
    return bin(request).count("1") % 2 == 1


def allowed(request, held, revision):
    access_key = (request >> 39) & 0xF
    store = (request >> 43) & 1
    fpo = (request >> 46) & 1
    spo = (request >> 45) & 1
    if revision == "B" and spo and held >> 3 == 9:
        return True
    return access_key == 0 or access_key == held >> 3 or (not store and (not (held >> 2) & 1 or fpo))


def byte_text(value):
    return f"key={value >> 3} F={(value >> 2) & 1} R={(value >> 1) & 1} C={value & 1}"


def initial_byte(frame):
    """Memory's first key byte of a frame, the same function as the bench's."""
    mask = 0xFFFFFFFF
    mix = ((frame & mask) ^ ((frame >> 32) & 0x7F) * 0x9E3779B9) & mask
    mix ^= mix >> 13
    mix = (mix * 0x85EBCA6B) & mask
    mix ^= mix >> 16
    key = mix & 0xF
    f_bit = (mix >> 4) & (mix >> 5) & 1
    r_bit = (mix >> 6) & 1
    c_bit = (mix >> 7) & (mix >> 8) & 1
    return key << 3 | f_bit << 2 | r_bit << 1 | c_bit


class Mismatch(Exception):
    pass


# ============================================================================
# Records
# ============================================================================

@dataclass
class Step:
    kind: str
    value: int = 0
    cands: tuple = ()
    deadline: int = -1
    accept_deadline: int = -1
    ks_id: int = -1


@dataclass
class FrameRec:
    # each possibility is (present, held, frozenset of applied step ids)
    hyps: set = field(default_factory=lambda: {(False, 0, frozenset())})
    steps: dict = field(default_factory=dict)


@dataclass
class KeySet:
    id: int
    core: int
    frame: int
    value: int
    accepted: int
    granted: int = -1
    offered: int = -1
    committed: int = -1


@dataclass
class MissEntry:
    frame: int
    allocated: int
    sent: bool = False
    filled: int = -1
    evicting: bool = False


@dataclass
class Eviction:
    fill_cycle: int
    determined: bool = False
    victim: int = -1
    victim_bytes: tuple = ()
    offered: bool = False
    accepted: bool = False
    accepted_cycle: int = -1


# ============================================================================
# One copy
# ============================================================================

# A frame is kept as a set of possible states, because the cycle in which a
# fill, a key change or an eviction takes effect is free within bounds. Every
# response must match one of them, and each observation narrows the set.

class Copy:
    def __init__(self, number, model):
        self.id = number
        self.model = model
        self.clear()

    def clear(self):
        self.frames = {}
        self.ports = [[], []]
        self.entries = []
        self.sets = {}
        self.maybe = []
        self.early = []
        self.castouts = []
        self.last_hit = {}

    def fail(self, text):
        self.model.fail(f"copy {self.id} cycle {self.model.now}: {text}")

    # ------------------------------------------------------------------------
    # Frame state
    # ------------------------------------------------------------------------

    def rec(self, frame):
        return self.frames.setdefault(frame, FrameRec())

    def settle(self, rec, accepted=-1):
        now = self.model.now
        changed = True
        while changed:
            changed = False
            for present, held, applied in list(rec.hyps):
                for sid, step in rec.steps.items():
                    if sid in applied:
                        continue
                    taken = applied | {sid}
                    if step.kind == INSTALL:
                        new = [(True, held, taken)] if present else [(True, c, taken) for c in step.cands]
                    elif step.kind == CHANGE:
                        new = [(True, step.value, taken)] if present else [(False, 0, taken)]
                    else:
                        new = [(False, 0, taken)]
                    for hyp in new:
                        if hyp not in rec.hyps:
                            rec.hyps.add(hyp)
                            changed = True
        for sid, step in rec.steps.items():
            if (step.deadline >= 0 and now >= step.deadline) or (step.accept_deadline >= 0 and accepted >= step.accept_deadline):
                rec.hyps = {h for h in rec.hyps if sid in h[2]}
        self.fold(rec)

    def fold(self, rec):
        for sid in list(rec.steps):
            if rec.hyps and all(sid in h[2] for h in rec.hyps):
                del rec.steps[sid]
                rec.hyps = {(p, v if p else 0, a - {sid}) for p, v, a in rec.hyps}

    def add_step(self, rec, step):
        self.model.step_id += 1
        rec.steps[self.model.step_id] = step
        self.settle(rec)
        return self.model.step_id

    @staticmethod
    def text(rec):
        return " ".join(f"[cached {byte_text(v)}]" if p else "[not cached]" for p, v, _ in sorted(rec.hyps))

    # ------------------------------------------------------------------------
    # Lookups
    # ------------------------------------------------------------------------

    def accept(self, port, request):
        self.ports[port].append((request, self.model.now))

    def response(self, port, rsp):
        now = self.model.now
        if not self.ports[port]:
            self.fail(f"port {port}: response {rsp:03x} with no request outstanding")
            return
        request, accepted = self.ports[port].pop(0)
        if now - accepted < LATENCY:
            self.fail(f"port {port}: response after {now - accepted} cycles")
        frame = request & ((1 << 39) - 1)
        if any(other_accepted < accepted and (other & ((1 << 39) - 1)) == frame for other, other_accepted in self.ports[1 - port]):
            self.fail(f"port {port}: request {request:012x} answered before an older request of the other port to its frame")
        self.outcome(port, request, rsp, accepted)

    def outcome(self, port, request, rsp, accepted):
        frame = request & ((1 << 39) - 1)
        value, error, exception, hit = rsp >> 3, (rsp >> 2) & 1, (rsp >> 1) & 1, rsp & 1
        where = f"port {port} request {request:012x}: response {rsp:03x}"

        if not parity_ok(request):
            if rsp != 0b100:
                self.fail(f"{where} (request parity error must answer error only)")
            return

        if self.model.tag_inject == (request >> 1) & 0xFF:
            if rsp != 0b100:
                self.fail(f"{where} (tag parity error must answer error only)")
            return

        rec = self.rec(frame)
        self.settle(rec, accepted)

        if not hit:
            if error or exception or value not in (0, RETRY):
                self.fail(f"{where} (malformed miss response)")
                return
            if not any(not h[0] for h in rec.hyps) and not self.evict_by_miss(frame, rec):
                self.fail(f"{where} (miss, but the frame is cached: {self.text(rec)})")
                return
            rec.hyps = {h for h in rec.hyps if not h[0]}
            self.fold(rec)
            self.miss_queue(frame, value == RETRY, where)
            return

        if self.model.key_inject == (request >> 1) & 0xFF:
            if not error or exception:
                self.fail(f"{where} (hit in a set with key parity errors must answer error)")
            elif not any(p and v ^ self.model.key_flip == value for p, v, _ in rec.hyps):
                self.fail(f"{where} (key byte as read differs from {self.text(rec)} with the injected flip)")
            return

        if error:
            self.fail(f"{where} (error without a parity fault)")
            return

        kept = set()
        for present, held, applied in rec.hyps:
            if not present:
                continue
            allow = allowed(request, held, self.model.revision)
            expected = held
            if allow and not (request >> 44) & 1:
                expected = held | 0b10 | ((request >> 43) & 1)
            if expected == value and exception == (not allow):
                kept.add((True, expected, applied))
        if not kept:
            self.fail(f"{where} (expected a response from {self.text(rec)})")
            return
        rec.hyps = kept
        self.fold(rec)
        self.last_hit[frame] = max(self.last_hit.get(frame, -1), accepted)

        if not self.model.key_set_open(frame):
            stored = self.model.mem(frame)
            if stored >> 2 != value >> 2:
                self.fail(f"{where} (cached key differs from memory's {byte_text(stored)})")

    def members(self, key):
        return self.sets.setdefault(key, {"members": [], "evictions": []})

    def check_victim_hits(self, frame, ev):
        if self.last_hit.get(frame, -1) > ev.fill_cycle:
            self.fail(f"frame {frame:010x} hit by a lookup accepted in cycle {self.last_hit[frame]}, after the fill of cycle {ev.fill_cycle} that evicted it")

    def evict_by_miss(self, frame, rec):
        key = frame & 0x1FF
        if key not in self.sets or frame not in self.sets[key]["members"]:
            return False
        for ev in self.sets[key]["evictions"]:
            if ev.determined or ev.fill_cycle > self.model.now - 3:
                continue
            self.check_victim_hits(frame, ev)
            ev.determined = True
            ev.victim = frame
            ev.victim_bytes = tuple(v for p, v, _ in rec.hyps if p)
            self.sets[key]["members"].remove(frame)
            self.add_step(rec, Step(EVICT, deadline=self.model.now))
            return True
        return False

    # ------------------------------------------------------------------------
    # Miss queue
    # ------------------------------------------------------------------------

    def held(self, entry):
        return entry.filled < 0 or entry.filled > self.model.now - 5

    def castouts_done(self, key):
        if key not in self.sets:
            return True
        return all(ev.accepted and ev.accepted_cycle <= self.model.now - 5 for ev in self.sets[key]["evictions"])

    def collect(self):
        now = self.model.now
        self.entries = [e for e in self.entries
                        if not (e.filled >= 0 and now - e.filled > FILL_WINDOW and (not e.evicting or self.castouts_done(e.frame & 0x1FF)))]

    def miss_queue(self, frame, retry, where):
        now = self.model.now
        self.collect()
        held = sum(self.held(e) for e in self.entries)
        found = next((e for e in self.entries if e.frame == frame), None)

        if found:
            if self.held(found):
                if retry:
                    self.fail(f"{where} (retry code for a frame already in the miss queue)")
                return
            if retry:
                if len(self.entries) < MISS_ENTRIES:
                    self.fail(f"{where} (retry code while the miss queue had a free entry)")
                return
            self.maybe.append((frame, now))
            return

        if retry:
            if len(self.entries) < MISS_ENTRIES:
                self.fail(f"{where} (retry code while the miss queue had a free entry, {len(self.entries)} in use)")
            return
        if held >= MISS_ENTRIES:
            self.fail(f"{where} (miss allocated while all four miss entries were in use)")
            return

        while len(self.entries) >= MISS_ENTRIES:
            free = [e for e in self.entries if not self.held(e)]
            if not free:
                break
            free.sort(key=lambda e: (e.evicting and not self.castouts_done(e.frame & 0x1FF), e.filled))
            self.entries.remove(free[0])

        entry = MissEntry(frame, now)
        for index, (early_frame, _) in enumerate(self.early):
            if early_frame == frame:
                entry.sent = True
                del self.early[index]
                break
        self.entries.append(entry)

    def in_flight(self, frame):
        return any((request & ((1 << 39) - 1)) == frame for port in self.ports for request, _ in port)

    def miss_request(self, frame, value):
        now = self.model.now
        where = f"miss request for frame {frame:010x}"
        if value:
            self.fail(f"{where} carries key byte {value:02x}")
        entry = next((e for e in self.entries if e.frame == frame and not e.sent), None)
        if entry:
            older = [e for e in self.entries if not e.sent and e.allocated < entry.allocated]
            if older:
                self.fail(f"{where} sent ahead of the older miss of frame {older[0].frame:010x}")
            entry.sent = True
            return
        for index, (maybe_frame, cycle) in enumerate(self.maybe):
            if maybe_frame == frame:
                self.entries = [e for e in self.entries if not (e.frame == frame and not self.held(e))]
                self.entries.append(MissEntry(frame, cycle, sent=True))
                del self.maybe[index]
                return
        if self.in_flight(frame):
            self.early.append((frame, now))
            return
        self.fail(f"{where} without a lookup that allocated it")

    # ------------------------------------------------------------------------
    # Castouts and fills
    # ------------------------------------------------------------------------

    def castout_offered(self, frame, value):
        now = self.model.now
        where = f"castout of frame {frame:010x} with {byte_text(value)}"
        if self.model.key_set_listed(frame):
            self.fail(f"{where} offered while a key change of the frame is listed")
        self.castouts.append(frame)
        key = frame & 0x1FF
        if key not in self.sets:
            self.fail(f"{where} without an evicting fill")
            return
        group = self.sets[key]
        ev = next((e for e in group["evictions"] if not e.offered and
                   (e.victim == frame if e.determined else frame in group["members"])), None)
        if ev is None:
            self.fail(f"{where} without an evicting fill that could choose it")
            return
        ev.offered = True
        if ev.determined:
            if value not in ev.victim_bytes:
                self.fail(f"{where} differs from the byte held when it missed")
            return
        rec = self.rec(frame)
        self.settle(rec)
        if not any(p and v == value for p, v, _ in rec.hyps):
            self.fail(f"{where} differs from the copy's state: {self.text(rec)}")
        self.check_victim_hits(frame, ev)
        ev.determined = True
        ev.victim = frame
        group["members"].remove(frame)
        self.add_step(rec, Step(EVICT, deadline=now))

    def castout_accepted(self, frame, value):
        if frame in self.castouts:
            self.castouts.remove(frame)
        key = frame & 0x1FF
        for ev in self.sets.get(key, {"evictions": []})["evictions"]:
            if ev.offered and not ev.accepted and ev.victim == frame:
                ev.accepted = True
                ev.accepted_cycle = self.model.now
                break
        self.model.memory_castout(self.id, frame, value)

    def fill_accepted(self, frame, value):
        now = self.model.now
        entry = next((e for e in self.entries if e.frame == frame and e.sent and e.filled < 0), None)
        if entry is None:
            return
        entry.filled = now
        cands = []
        listed = False
        for ks in self.model.key_sets.get(frame, []):
            if ks.accepted > now:
                continue
            if ks.committed < 0 or ks.committed + 12 >= entry.allocated:
                cands.append(ks.value)
            if 0 <= ks.offered < now and (ks.committed < 0 or ks.committed > entry.allocated):
                listed = True
        if not listed:
            cands.append(value)
        self.add_step(self.rec(frame), Step(INSTALL, cands=tuple(cands), deadline=now + FILL_WINDOW, accept_deadline=now + 1))

        group = self.members(frame & 0x1FF)
        group["evictions"] = [e for e in group["evictions"] if not (e.accepted and e.accepted_cycle < now - 64)]
        open_evictions = sum(not e.determined for e in group["evictions"])
        if len(group["members"]) - open_evictions >= 4:
            group["evictions"].append(Eviction(now))
            entry.evicting = True
        if frame not in group["members"]:
            group["members"].append(frame)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    def tick(self):
        now = self.model.now
        for port in range(2):
            if self.ports[port] and now - self.ports[port][0][1] > 600:
                self.fail(f"port {port}: request accepted in cycle {self.ports[port][0][1]} has no response")
                self.ports[port][0] = (self.ports[port][0][0], now)
        for frame, cycle in list(self.early):
            if now - cycle > 10:
                self.fail(f"miss request for frame {frame:010x} in cycle {cycle} matched no allocating lookup")
                self.early.remove((frame, cycle))

    def final(self):
        for port in range(2):
            if self.ports[port]:
                self.fail(f"port {port}: {len(self.ports[port])} lookups never answered")
        for entry in self.entries:
            if not entry.sent:
                self.fail(f"miss of frame {entry.frame:010x} never sent")
        for key, group in self.sets.items():
            for ev in group["evictions"]:
                if not ev.offered:
                    self.fail(f"fill in cycle {ev.fill_cycle} into full set {key:03x} never sent its castout")
                elif not ev.accepted:
                    self.fail(f"castout of frame {ev.victim:010x} never accepted")


# ============================================================================
# Block
# ============================================================================

class Model:
    def __init__(self, revision):
        self.revision = revision
        self.now = 0
        self.errors = []
        self.step_id = 0
        self.copies = [Copy(c, self) for c in range(COPIES)]
        self.memory = {}
        self.key_sets = {}
        self.all_sets = []
        self.registered = [None] * COPIES
        self.granted = []
        self.offered_set = None
        self.done_wait = [[] for _ in range(COPIES)]
        self.next_id = 0
        self.tag_inject = -1
        self.key_inject = -1
        self.key_flip = 0

    def fail(self, text):
        self.errors.append(text)

    def mem(self, frame):
        return self.memory.setdefault(frame, initial_byte(frame))

    def memory_castout(self, copy, frame, value):
        held = self.mem(frame)
        if held >> 2 != value >> 2:
            self.fail(f"copy {copy} cycle {self.now}: castout of frame {frame:010x} carries {byte_text(value)}, memory holds {byte_text(held)}")
        self.memory[frame] = held | (value & 0b11)

    def key_set_open(self, frame):
        return any(ks.accepted <= self.now and (ks.committed < 0 or ks.committed >= self.now) for ks in self.key_sets.get(frame, []))

    def key_set_listed(self, frame):
        return any(0 <= ks.offered <= self.now and (ks.committed < 0 or ks.committed >= self.now) for ks in self.key_sets.get(frame, []))

    # ------------------------------------------------------------------------
    # Key sets
    # ------------------------------------------------------------------------

    def key_set(self, core, data):
        ks = KeySet(self.next_id, core, data & ((1 << 39) - 1), data >> 39, self.now)
        self.next_id += 1
        if self.registered[core] is not None:
            self.fail(f"core {core} cycle {self.now}: key set accepted while its register was full")
        self.registered[core] = ks
        self.all_sets.append(ks)
        self.key_sets.setdefault(ks.frame, []).append(ks)
        for copy in self.copies:
            copy.add_step(copy.rec(ks.frame), Step(CHANGE, value=ks.value, ks_id=ks.id))

    def grant(self, core, cycle):
        ks = self.registered[core]
        if ks is None:
            self.fail(f"core {core} cycle {cycle}: grant without a key set")
            return
        if cycle <= ks.accepted:
            self.fail(f"core {core} cycle {cycle}: grant in the cycle of acceptance")
        ks.granted = cycle
        self.registered[core] = None
        for copy in self.copies:
            for step in copy.rec(ks.frame).steps.values():
                if step.kind == CHANGE and step.ks_id == ks.id:
                    step.accept_deadline = cycle + CHANGE_ORDER
        self.granted.append(ks)
        open_sets = sum(1 for other in self.all_sets if other is not ks and 0 <= other.granted < cycle and (other.committed < 0 or other.committed > cycle))
        if open_sets >= 4:
            self.fail(f"core {core} cycle {cycle}: key set granted with {open_sets} granted and uncommitted")

    def commit_offered(self, data):
        if not self.granted:
            self.fail(f"cycle {self.now}: kc_valid with key set {data:012x} that was never granted")
            return
        ks = self.granted.pop(0)
        if data != (ks.value << 39 | ks.frame):
            self.fail(f"cycle {self.now}: kc_data {data:012x}, expected core {ks.core}'s key set {ks.value << 39 | ks.frame:012x}")
        if self.now - ks.granted < 8:
            self.fail(f"cycle {self.now}: commit offered {self.now - ks.granted} cycles after its grant")
        ks.offered = self.now
        self.offered_set = ks
        for copy in self.copies:
            rec = copy.rec(ks.frame)
            for step in rec.steps.values():
                if step.kind == CHANGE and step.ks_id == ks.id:
                    step.deadline = self.now + CHANGE_WINDOW
            if ks.frame in copy.castouts:
                self.fail(f"cycle {self.now}: key set of frame {ks.frame:010x} acknowledged while copy {copy.id}'s castout of it is pending")

    def commit_accepted(self, data):
        ks = self.offered_set
        if ks is None:
            self.fail(f"cycle {self.now}: commit accepted that was never offered")
            return
        self.offered_set = None
        ks.committed = self.now
        self.memory[ks.frame] = ks.value
        self.done_wait[ks.core].append(ks)
        counts = {}
        for other in self.all_sets:
            if other.core != ks.core and ks.accepted + 3 <= other.granted < ks.granted:
                counts[other.core] = counts.get(other.core, 0) + 1
        for core, count in counts.items():
            if count > 1:
                self.fail(f"cycle {self.now}: core {core} granted {count} times while core {ks.core} waited")

    def done(self, core):
        if not self.done_wait[core]:
            self.fail(f"core {core} cycle {self.now}: ks_done without a committed key set")
            return
        self.done_wait[core].pop(0)

    def reset(self):
        for copy in self.copies:
            copy.clear()
        self.registered = [None] * COPIES
        self.granted = []
        self.offered_set = None
        self.done_wait = [[] for _ in range(COPIES)]
        for ks in self.all_sets:
            if ks.committed < 0:
                ks.committed = self.now

    def tick(self):
        for copy in self.copies:
            copy.tick()
        for core in range(COPIES):
            if self.done_wait[core] and self.now - self.done_wait[core][0].committed > DONE_WINDOW:
                self.fail(f"core {core}: no ks_done within {DONE_WINDOW} cycles of its commit")
                self.done_wait[core].pop(0)

    def final(self):
        for copy in self.copies:
            copy.final()
        for core, ks in enumerate(self.registered):
            if ks is not None:
                self.fail(f"core {core}: key set accepted in cycle {ks.accepted} never granted")
        for ks in self.granted:
            self.fail(f"core {ks.core}: key set granted in cycle {ks.granted} never committed")
        for core in range(COPIES):
            if self.done_wait[core]:
                self.fail(f"core {core}: ks_done missing")


# ============================================================================
# Log reading
# ============================================================================

OTHER_LINES = re.compile(r"^(FIGURE \w+ \S+|BENCH PASS|test \w+: .*|- .*|)$")
FAILED_LINES = re.compile(r"^(ERROR: .*|BENCH FAIL.*)$")


def run(path, revision="A"):
    model = Model(revision)
    handlers = {
        "REQ": (3, lambda a: model.copies[int(a[0])].accept(int(a[1]), int(a[2], 16))),
        "RSP": (3, lambda a: model.copies[int(a[0])].response(int(a[1]), int(a[2], 16))),
        "MISS": (2, lambda a: miss(model, int(a[0]), int(a[1], 16))),
        "COUT": (2, lambda a: model.copies[int(a[0])].castout_offered(int(a[1], 16) & ((1 << 39) - 1), int(a[1], 16) >> 39)),
        "FILL": (2, lambda a: model.copies[int(a[0])].fill_accepted(int(a[1], 16) & ((1 << 39) - 1), int(a[1], 16) >> 39)),
        "KS": (2, lambda a: model.key_set(int(a[0]), int(a[1], 16))),
        "GRANT": (1, lambda a: model.grant(int(a[0]), model.now)),
        "KCV": (1, lambda a: model.commit_offered(int(a[0], 16))),
        "KC": (1, lambda a: model.commit_accepted(int(a[0], 16))),
        "DONE": (1, lambda a: model.done(int(a[0]))),
        "RESET": (0, lambda a: model.reset()),
        "MEM": (1, lambda a: model.memory.__setitem__(int(a[0], 16) & ((1 << 39) - 1), int(a[0], 16) >> 39)),
        "INJ": (4, lambda a: inject(model, a)),
    }
    transactions = 0
    last = 0
    with open(path, errors="replace") as log:
        for number, raw in enumerate(log, 1):
            line = raw.rstrip("\n")
            parts = line.split()
            if parts[:1] == ["TXN"]:
                if len(parts) < 3 or not parts[1].isdigit() or parts[2] not in handlers or len(parts) - 3 != handlers[parts[2]][0]:
                    model.fail(f"line {number}: cannot read {line!r}")
                    continue
                cycle = int(parts[1])
                while last < cycle:
                    last += 1
                    model.now = last
                    model.tick()
                model.now = cycle
                try:
                    handlers[parts[2]][1](parts[3:])
                except (ValueError, IndexError) as problem:
                    model.fail(f"line {number}: cannot read {line!r} ({problem})")
                transactions += 1
            elif FAILED_LINES.match(line):
                model.fail(f"line {number}: the bench reported {line!r}")
            elif not OTHER_LINES.match(line):
                model.fail(f"line {number}: cannot read {line!r}")
    model.now = last
    model.final()
    if transactions == 0:
        model.fail("the log holds no transactions")
    return model, transactions


def inject(model, words):
    kind, set_index, flip, on = words[0], int(words[1], 16), int(words[2], 16), words[3] == "1"
    if kind == "TAG":
        model.tag_inject = set_index if on else -1
    elif kind == "KEY":
        model.key_inject = set_index if on else -1
        model.key_flip = flip
    else:
        raise ValueError(f"unknown injection {kind}")


def miss(model, copy, value):
    frame = value & ((1 << 39) - 1)
    key_byte = (value >> 39) & 0x7F
    if value >> 46:
        model.copies[copy].castout_accepted(frame, key_byte)
    else:
        model.copies[copy].miss_request(frame, key_byte)


def main():
    parser = argparse.ArgumentParser(description="Check a bench transaction log against the reference model.")
    parser.add_argument("--revision", choices=("A", "B"), default="A", help="stepping whose allow term applies")
    parser.add_argument("log")
    arguments = parser.parse_args()
    model, transactions = run(arguments.log, arguments.revision)
    for text in model.errors[:30]:
        print(f"MISMATCH {text}")
    verdict = "MODEL FAIL" if model.errors else "MODEL PASS"
    print(f"{verdict}: revision {model.revision}, {transactions} transactions, {len(model.errors)} mismatches")
    return 1 if model.errors else 0


if __name__ == "__main__":
    sys.exit(main())
