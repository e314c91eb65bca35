=====================================
Indigobird-SKC Key-Change Model Check
=====================================

1. Models
=========

The key-change protocol is checked in two Murphi models before its RTL is
written. ``models/skc_msg.m`` holds the messages between the cores, the top,
the partition copies and memory. ``models/skc_pipe.m`` holds one bank of one
copy cycle by cycle, with its pipeline, slot grant, merge buffer, miss queue
and key-change port. Both are checked by Rumur (Debian package ``rumur``),
whose generated C is compiled with ``gcc -O2 -mcx16`` and run with four
threads.

``make model`` installs Rumur when it is missing, builds both checkers in
``build/models/`` and runs each with a limit of 300 s. A run passes only when
the checker exits 0 with "No error found" and every cover point is hit. A
time-out, a parse error, a failed property, a deadlock or an uncovered point
fails the target. The target is not part of CI.

Fields that carry no meaning in a state (an empty channel slot, a free miss
entry, the key of an invalid way) are undefined, so that they do not multiply
the states.

2. Message model
================

2.1 Contents
------------

The model has two cores, each with its own copy, and memory. Each step is one
message taken or one handshake completed. The units are listed below.

- Cores. Each core issues key-set requests into its ``ks_in`` register and
  owns a miss port (``miss_valid``/``miss_ready``) and a fill register. Core 0
  keeps ``miss_ready`` low from the acceptance of a miss request until its fill
  is taken. Core 1 takes castouts at any time and a new miss request only when
  its fill register is free.
- Top. ``ks_arb`` grants round-robin, only while fewer than ``LIMIT`` changes
  are granted and not commit-issued and only when the previous change has
  every acknowledgement. The grant is broadcast to both copies. The commit
  queue offers the oldest acknowledged change to memory. Acceptance raises
  ``ks_done`` for the requesting core and sends ``kcb_commit`` to every copy
  through the same ordered channel as the broadcasts.
- Copies. Each copy has a one-way set that holds one of two frames, with key
  and C, a key-change list, a broadcast register and miss entries, each with
  its own castout register. Lookups set C on a hit and allocate, merge or
  retry on a miss.
- Memory. Memory applies castouts and commits in the order of acceptance.

A message that a state does not expect stops the run with an error: a
broadcast while a change is pending in the copy, a commit with an empty list,
an acknowledgement with no change waiting, a fill with no sent miss, and an
overflow of any channel, queue or list.

2.2 Size
--------

The model is cut to the smallest size at which key sets, commits, fills and
castouts collide. Table 1 lists the sizes against the design.

.. table:: Table 1. Message model sizes

   ==============================  ==========  ==============
   Item                            Design      Model
   ==============================  ==========  ==============
   Copies and cores                8           2
   Frames                          any         2, one set
   Ways per set                    4           1
   Granted, not commit-issued      4           2
   Key-change list per copy        4           2
   Miss entries per copy           4           2 (copy 1: 1)
   Key sets in a run               unbounded   3
   Frames that take key sets       any         frame 0
   Key values                      16          one per key set
   ==============================  ==========  ==============

At the design's limit of four, with five key sets so that the limit is
reached, the model passed 29 million states in five minutes without finishing.
The limit and the list are therefore scaled to two together, so the list is
as deep as the limit, as in the design.

2.3 Properties
--------------

The properties below are checked in every reachable state.

- Every key set is committed once and in grant order (the commit taken by
  memory carries the next grant number).
- ``ks_done`` goes only to a core that has a key set outstanding, once per
  commit.
- A cached key equals the newest key on the copy's list for that frame, or
  memory's key when the frame is not listed.
- A change bit set by a store is never lost. Until a later key set on the
  frame is committed, the bit is in memory, in a cached line or in a pending
  castout.
- A castout never crosses a commit: when memory takes it, the copy had applied
  exactly the key sets on that frame that memory has committed.
- The granted count never exceeds the limit.
- From every state, a state in which every key set is committed, every
  ``ks_done`` is sent and every miss queue is empty can be reached (a Rumur
  liveness property), and no state is stuck.

Cover points show that the model reaches the cases of interest: the limit
reached with a request waiting, a full list, a castout held for a listed frame,
a key change waiting for a castout, a commit waiting while a stored frame is
cast out, a fill installing a listed byte, and core 0 waiting for its fill with
a second miss queued.

2.4 Run
-------

In the last ``make model`` run on the development machine (15 cores shared
with other work, four checker threads), the model had 4,771,710 states and
34,551,750 rule firings and finished in 170 s. The search itself took 50 s, and
the liveness proof the rest. Each state takes 368 bits. Over three runs the
time ranged from 140 s to 170 s with the machine's load.

2.5 What it leaves out
----------------------

The model has no resets, no AHB access or ``CTRL.HOLD``, no parity and no
protection check. It carries C only. R takes the same path and is not
checked. Key sets change frame 0 only, so frame 1 is only the frame that
evicts it. Latency is not modelled. Each pipeline of the top is one step, and
the bank timing is left to the pipeline model. A fill with no matching miss,
which the copy drops, is an error in the model.

3. Pipeline model
=================

3.1 Contents
------------

The model is one bank of one copy, one rule firing per clock cycle. In each
cycle a lookup is offered at X (a fetch, store or probe on one of two frames
that map to the modelled set, or a fetch to another set), and the inputs choose
whether a fill arrives for a sent miss, a broadcast arrives, ``kcb_commit`` is
pulsed and ``miss_ready`` is high. The state holds the R and P registers, the
way, the merge buffer, the one read-modify-write in flight, the miss entries,
the fill register, the key-change port with its list, and memory's key and C
for the two frames.

The slot grant and stalls are those of the plan and nothing more:

- A read-modify-write reads in slot d and writes in slot d+2 ahead of any
  lookup. One is in flight per bank.
- New read-modify-writes start in the order key change, fill, drain above the
  high-water mark. Lookups come next, then other drains.
- X holds lookups to a frame from the cycle after its broadcast is registered
  until the key change has written. It holds lookups to the set from the cycle
  after a fill is registered until the fill has written, and between the read
  and write of any read-modify-write of the set.
- X stops issuing lookups other than probes at the stop point given in
  section 3.2.
- A fill reads only when no lookup to its set is left in R or P.
- A key change reads only when no older lookup to its frame is in R or P and no
  castout of the frame is pending. ``kack`` is registered in the cycle after
  the read, and the write follows in the next slot.
- A castout of a listed frame is not offered on the miss port.

The merge buffer keeps one entry for the modelled way, with its C bit and its
age position, and counts entries of other sets only. A fetch to another set
always allocates a new entry, which is the worst case for occupancy (stores to
clean frames in many sets). R is not modelled, so a fetch that hits in the
modelled set allocates the way's entry whenever there is none, as if R were
clear. This keeps entries with C clear in the buffer.

3.2 Size and scaling
--------------------

Table 2 lists the sizes against the design.

.. table:: Table 2. Pipeline model sizes

   ==============================  =================  =================
   Item                            Design             Model
   ==============================  =================  =================
   Banks                           2                  1
   Sets, ways                      256, 4             1 tracked, 1 way
   Frames in the tracked set       any                2
   ``MERGE_DEPTH``                 32                 5
   Entries held back               6                  3
   Stop point and high-water mark  26                 2
   Miss entries                    4                  2
   Key-change list                 4                  2
   Frames that take key changes    any                frame 0
   Key values                      16                 2, flipped
   Broadcast gap after ``kack``    5 cycles           5 cycles
   ==============================  =================  =================

The plan holds back six entries because three lookups can be between X and P
in each of two banks and allocate after X has read the count. One bank has
three, so the model holds back three. The stop point and the high-water mark
scale from ``MERGE_DEPTH - 6`` to ``MERGE_DEPTH - 3``. Each key change flips
the key of its frame, so a stale key always differs from the current one.

3.3 Properties
--------------

Table 3 gives each property and the review finding it checks.

.. table:: Table 3. Pipeline model properties

   =====================================================  =============
   Property                                               Finding
   =====================================================  =============
   A C set by a store is in the way, its merge entry or   DR-1
   a pending castout until memory takes it or a key
   change overwrites it
   A hit way is never replaced before the lookup's P      DR-1, DR-2
   A lookup never misses a C written after its read       DR-2
   No second miss for a cached frame, and no fill of a    DR-2
   frame already cached
   A fill writes within 10 cycles of loading its          DR-3
   register
   ``kack`` is high within 7 cycles of the broadcast      DR-3
   register loading, not counting cycles in which a
   castout of the frame is pending
   No allocation in a full merge buffer, and one entry    DR-4
   always free
   Without contention, ``kack`` is high exactly 3 cycles  DR-10
   after the broadcast register loads
   A fill never finds its castout register busy           castout per
                                                          miss entry
   A castout never crosses a commit (its key is           castout hold,
   memory's key when memory takes it)                     kack wait
   The list never overflows, and each ``kcb_commit``      commit order
   retires the oldest entry in the cycle it arrives
   A lookup that hits reads the newest acknowledged       key change
   key, and the way holds it outside the change's write
   =====================================================  =============

Without contention means that no older lookup to the frame is in R or P, no
read-modify-write is in flight and no castout of the frame is pending in the
cycle after the broadcast is registered. That cycle is loop cycle 4 of the
plan's key-change loop, so ``kack`` is registered at the end of loop cycle 5.

Cover points show that the model reaches a ``kack`` without contention, a
castout held for a listed frame, a key change waiting for a castout, a store
merging between a drain's read and write, a fill waiting for lookups in R and
P, a probe issued at the stop point, a merge buffer one entry short of full, a
full miss queue, a fill installing a listed byte and a full list.

3.4 Run
-------

In the same ``make model`` run, the model had 4,201,882 states and 86,337,573
rule firings and finished in 179 s (144 s to 179 s over three runs). Each state
takes 135 bits.

Both bounds are tight. With a fill bound of 9 or a ``kack`` bound of 6 the
model gives a counterexample. The longest fill wait is a fill that arrives
with lookups to its set in R and P. A low-priority drain takes the free slot, a
broadcast then arrives and the key change goes first, and the fill reads in
cycle 8 and writes in cycle 10. The longest ``kack`` wait is an older lookup
in R and P while a drain starts in the free slot, so the key change reads in
cycle 5.

The merge buffer reaches ``MERGE_DEPTH - 1`` entries and never ``MERGE_DEPTH``.
X issues only while at most ``MERGE_DEPTH - 4`` entries are in use, and at most
three allocations follow the count that X reads (the lookups in P, R and X),
so one entry always stays free. The same holds for the design's six.

3.5 What it leaves out
----------------------

The model leaves out the second bank, the crossbar and its skid buffers, bank
conflicts from the other port, the O stage and the response format, all parity
(``kack_perr`` too), the protection check (every lookup is allowed) and the R
bit. Only one set is tracked, with one way, so "at most one way hits" is
checked as "no fill of a frame already cached". Key changes fall on frame 0
only. Memory takes a castout in the cycle it is accepted, and a fill arrives at
any time after its miss is sent. Resets and the reset sweep, clock gating and
AHB are not modelled.

4. Decisions
============

The models needed the rules below, which the plan leaves open. Each is
written as it should stand in the specification.

1. Memory ORs the R and C of a castout into its key byte and ignores the
   castout's key and F. A key commit replaces the whole byte.
2. Memory applies castouts and key commits in the order it accepts them. A
   miss reads memory's byte when the miss request is accepted.
3. A copy takes ``kcb_commit`` in every cycle, also while a key change waits in
   its broadcast register. A commit is never held behind a change.
4. ``kack`` waits for every pending castout of the frame, including a castout
   held for an older listed change of the same frame. That change's commit
   releases the castout, so the wait is bounded by the commit.
5. The miss port offers castouts in the age order of their miss entries.
6. A lookup merges with a miss entry only while the entry's fill is not yet
   written. An entry that waits only for its castout takes no new lookups.
7. A fill of a recorded entry installs the listed byte, key, F, R and C, and
   drops the fill's R and C. The recorded byte is the one held in the fill's
   write slot.
8. A drain's write takes the merge entry's bits as they stand in the write
   slot, so bits merged between its read and write are written, and the entry
   retires with that write.
9. A fill takes the victim's SRAM bits and merge-entry bits and removes the
   entry in its write slot (d+2).
10. A key change issues its read only when the older-lookup check passes, no
    read-modify-write is in flight and no castout of the frame is pending.
    ``kack`` is registered in the next cycle and the key byte is written in
    the slot after that.
11. Drains take priority over lookups once ``MERGE_DEPTH - 6`` entries are in
    use, the point at which X stops issuing lookups other than probes.
12. A fill is written at most 10 cycles after its register loads (3 without
    contention). ``kack`` is registered at most 4 cycles after loop cycle 5,
    plus any cycles in which a castout of the frame is pending.

5. Counterexamples
==================

Each counterexample below was found by running a model without one rule. The
rule is in the models and in the specification now.

**CE-1 Castout of a listed frame reaches memory before the commit.** Copy 0
holds frame A. K1 on A is granted and copy 0 applies it, which clears C and
lists K1. A store in copy 0 sets C. A fill of frame B evicts A, and the castout
with C set is taken by memory. Copy 1 acknowledges, memory takes the commit of
K1, and the commit clears C. The store's change bit is lost. *Fix:* a castout
of a listed frame is held until the frame leaves the list (decision 4).

**CE-2 Acknowledgement ahead of a pending castout.** Copy 0 evicts frame A,
and core 0 does not take the castout yet. K1 on A is acknowledged by both
copies and committed. The commit retires K1 in copy 0, the castout is released
and memory ORs bits from before K1 into K1's byte. *Fix:* ``kack`` waits until
no castout of the frame is pending.

**CE-3 One castout register for the copy (deadlock).** K1 on frame A is listed
in copy 0. A fill of frame B evicts A, and the castout of A is held. The miss
port offers the miss request for A instead, and core 0 takes it and keeps
``miss_ready`` low until A's fill is taken. K1 commits, but the fill of A needs
the castout register, which still holds A's castout. K2 on A waits for the
same castout. *Fix:* each miss entry has its own castout register, so a fill
never depends on ``miss_ready``.

**CE-4 Commit held behind a pending change (deadlock).** K1 on frame A is
listed in copy 0, and a castout of A is held for it. K2 on A reaches copy 0
and waits for that castout. The commit of K1 arrives behind K2 and the copy
does not take it while K2 waits, so the castout is never released. *Fix:* the
copy takes ``kcb_commit`` in every cycle (decision 3).

**CE-5 Drain writes the bits it read.** A fetch allocates the entry of the way
with C clear. A drain reads the way in slot d. A store in P in slot d+1 merges
C into the entry. The drain writes in slot d+2 with the bits of slot d and
retires the entry, so C is lost. *Fix:* decision 8.

**CE-6 Lookup issued inside a drain.** A drain of the way reads in slot d. A
lookup to the set is issued in slot d+1 and reads C clear. The drain writes C
in slot d+2 and retires the entry. In P the lookup finds neither the entry nor
the new C and reports C clear. *Fix:* no lookup to a set is issued between the
read and write of a read-modify-write of that set (the plan's rule, confirmed).

**CE-7 Frame not held at X during a key change.** Lookups to the frame are
issued every cycle, so an older lookup is always in R or P and the key change
never reads. ``kack`` is starved. *Fix:* X holds lookups to the frame from the
broadcast register until the key change has written (the plan's rule,
confirmed).

**CE-8 Fill ahead of key change.** With fills granted before key changes, a
key change that waits one cycle for an older lookup in P loses the next free
slot to a fill that arrived meanwhile. The fill holds the bank for three
slots, the change reads in cycle 6 and ``kack`` misses its bound by one cycle.
*Fix:* key changes start first (the plan's order, confirmed).

**CE-9 Miss not recorded at allocation.** K1 on frame A is listed, and a
lookup to A misses and allocates an entry without recording K1. The fill
brings memory's byte from before K1, and the copy caches the old key after it
has acknowledged K1. *Fix:* a miss allocated to a listed frame records the
newest listed byte (the plan's rule, confirmed).

One rule of the plan turned out not to be needed for the data properties.
With decision 9, a fill that reads while lookups to its set are still in R or
P passes every data property, because those lookups finish P before the fill
writes. Without that wait ``kack`` misses the bound of decision 12, so the rule
stays.

Every property and every unexpected-message error was seen to fail at least
once, on a copy of a model with a fault put in. The faults included a fill that
drops the victim's merge entry, fewer entries held back, ``kack`` one cycle
late, a repeated or misdirected commit, ``ks_done`` to the wrong core, a grant
before every acknowledgement, a limit above the list depth, memory that never
takes a commit (the liveness property, with Rumur's own deadlock check off), a
castout register shared by two miss entries and a fill with no hold at X.

6. Bench cases
==============

Each counterexample becomes a testbench case. Table 4 lists the case that
should repeat it at full size.

.. table:: Table 4. Bench cases from the counterexamples

   =====  ======================================================================
   CE     Bench case
   =====  ======================================================================
   CE-1   ``kc_ready`` low after a key set on frame A, a store to A in one copy,
          then misses that evict A. The castout of A must appear only after
          the commit, with C set, and memory's C for A must end set.
   CE-2   A castout of A held by ``miss_ready`` low when a key set on A is
          broadcast. ``kack`` from that copy must follow the castout, and the
          castout must be taken before the commit.
   CE-3   A core that keeps ``miss_ready`` low from a miss until its fill is
          taken, a second miss queued, and a castout held for a listed frame.
          Every fill and every key set must complete.
   CE-4   Two key sets on one frame in a row, ``kc_ready`` low, and a castout
          of that frame pending in one copy. Both must commit in order.
   CE-5   A fetch hit, then a drain of that entry with a store to
          the same frame reaching P between the drain's read and write. The
          next probe must report C set, and a castout of the frame must
          carry C.
   CE-6   Probes to a set at every offset from 0 to 5 cycles around a drain
          of that set. Each must report the C that the store before it set.
   CE-7   A key set on a frame while both ports issue lookups to that frame
          every cycle. ``kack`` must come within the bound of decision 12.
   CE-8   A fill and a key set arriving in the same cycle under lookups to the
          set. Both must complete within the bounds of decision 12.
   CE-9   A key set on a frame that no copy holds, with ``kc_ready`` low, then
          a lookup to that frame. The fill must install the new key.
   CE-10  A castout of A held for K0, A filled again, K1 on A, a store to A,
          then K0's commit with ``miss_ready`` low until A is evicted again.
          Both castouts must carry memory's key, and memory must end with
          K1's key and C set (``test=ce10``).
   =====  ======================================================================

7. RTL Against the Decisions
============================

The partition RTL was written before the models had run, and was checked
against the decisions of section 4 afterwards. Decisions 1 and 2 describe
memory and decision 12 is a bound, so they are left to the testbench. Table 5
gives the result for the others.

.. table:: Table 5. RTL against the decisions

   ========  ========  ===============  ==========================================
   Decision  RTL       Unit             Note
   ========  ========  ===============  ==========================================
   3         follows   ``kchg``         ``kcb_commit`` has its own input register
                                        and retires the list head in every cycle
   4         follows   ``kchg``         every pending castout of the frame counts,
                                        held or not
   5         changed   ``miss_fill``    see below
   6         follows   ``miss_fill``    a filled entry no longer matches lookups
                                        or fills
   7         follows   ``miss_fill``    the byte register is loaded in the cycle
                                        before the write slot, and a commit in
                                        that cycle records the same byte
   8         follows   ``bank_ctl``     the merge bits are read in P, which is
                                        the write slot
   9         follows   ``bank_ctl``     castout and entry removal in P
   10        changed   ``kchg``         see below
   11        follows   ``rc_merge``     X stops at ``MERGE_DEPTH`` - 6, drains go
                                        first from ``MERGE_DEPTH`` / 2
   ========  ========  ===============  ==========================================

For decision 5, ``miss_fill`` offered castouts in the order they were made. It
now uses the age order of the miss entries, which it already keeps for miss
requests. A castout that is already in the port register stays there until it
is accepted, so the order applies among the castouts that wait behind it.

For decision 10, ``kchg`` requested its read as soon as the bank had no
read-modify-write in flight, and waited for older lookups and castouts only
before raising ``kack``. With a castout of the frame pending, the new key byte
was written and the frame released at X long before ``kack``. The read request
now waits for both conditions, so ``kack`` is registered in the cycle after the
read and the write follows. The broadcast input register keeps the key set
until the next broadcast, so the request compares its frame without a select.

The old order gives the counterexample below, which the RTL showed in a
directed simulation of one copy and which no model rule had covered.

**CE-10 Change written ahead of its acknowledgement.** K0 on frame A is listed
and a castout of A is held for it. A is filled again. K1 on A reads and
writes at once, releases A and waits for the held castout before ``kack``. A
store sets C. K0 commits, which releases the held castout, and a fill evicts A
again. The new castout carries K1's key and is not held, since K0 has left the
list and K1 is not on it yet. Memory takes it before K1's commit, and the
commit then replaces the byte, so the store's C is lost. *Fix:* decision 10.
The bench case keeps ``miss_ready`` low from K0's commit until the second
eviction, and checks that every castout carries memory's key when it is
accepted.

The high-water mark of the RTL is ``MERGE_DEPTH`` / 2 (16 entries at the
default depth), below the model's ``MERGE_DEPTH`` - 6. Drains only start
earlier. The bound of one free entry rests on the stop at X alone, and
``near_full`` is registered together with the count, so X sees the current
occupancy.
