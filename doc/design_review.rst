.. ============================================================================
.. design_review.rst  Review findings and their fixes
.. ============================================================================

=============================
Indigobird-SKC Design Review
=============================

1 Scope
=======

Indigobird-SKC caches storage keys for eight cores in eight partition copies
and serializes key changes through the top level. Before design work the Block
Specification was reviewed by engineers who had no part in writing it and
were given only the requirements and the specification. They worked concrete
cases through it step by step, recomputed its budgets and reported only faults
they could show with a failing case. The specification was then fixed. A
second round on the fixed specification found six more faults, which are
entered as DR-17 to DR-22.

The "Covered by" column names the testbench run (``test=NAME``), the model,
the project's own check (its ``make`` target) or the sign-off check that
would catch each fault, or "open" where none exists yet. Figures are those of
the final runs: P9 (the partition, revision A), P9B (its metal-only revision
B), T13E (the top after its timing ECO) and T13EB (its revision B). The
release run R1 built all four again unchanged at commit ae852fb and gave the
same figures. The RTL repaired in commit d22987a is signed off as P12 and
P12B and T16E4M and T16E4MB (run R7), which are P11 and P11B (run R5) with
threshold swaps on the copy's SRAM input paths and T16E4 and T16E4B (run
R6) with the new copy merged; a row that gives a figure of those runs names
it.

Every testbench run named below apart from ``test=ce10`` is a run of
sign-off's bench or a case of one. Sign-off takes at most twelve runs a
configuration, and both levels now hold twelve. The partition's include
``test=commit_pulses`` and ``test=drain_between_fills``. At the top,
``test=repairs`` runs those two and ``test=ahb_write_reset`` one after the
other behind a core reset, and ``test=revision`` runs ``test=override`` and
``test=kperr_sticky`` in the same way. Those two expect revision A's
behaviour in revision A's bench and revision B's in revision B's, which is
built with the define ``SKC_REVISION_B``. Sign-off runs its bench on the RTL
in its bench check and on the level's synthesized and final netlists in its
gate-level simulation check. Both checks passed on P9, P9B, T13E and T13EB
in R1 with the lists of that time, on P10 in R4 and on P11 and P11B in R5. ``test=ce10`` and the
single cases run only under ``make bench`` on the RTL and ``make bench-b``
on the patched RTL of revision B, and neither target is part of CI.
The Murphi models run under ``make model``, which is also outside
CI and R1.

2 First Round
=============

The findings of the first round are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A store to frame A leaves a merge entry for bank 0, set 5, way 2 while
       both ports keep bank 0 busy. A fill of frame B evicts way 2 and sends
       A's castout with C = 0, and the entry then drains into B. Memory
       records A as unchanged.
     - critical
     - A fill holds new lookups to its set at X, waits until no lookup to the
       set is in R or P, folds the victim's merge entry into the castout and
       removes it, and only then writes.
     - ``test=review``, pipeline model invariant that every C set by a store
       reaches the key SRAM or a castout
   * - DR-2
     - A probe dispatched between a drain's read and write reads C = 0 after
       the entry has retired. A lookup between a fill's read and write misses
       again, and the second fill installs the frame in a second way, so a
       later key change updates only one of them.
     - critical
     - No lookup to the set of a read-modify-write is dispatched between its
       read and its write. Merge and miss entries retire only at their write.
     - ``test=review``
   * - DR-3
     - Two ports working inside one frame take every slot of one bank, so a
       drain never gets its write. Fills and key changes behind it wait
       without bound, and ``kack`` stops all key sets.
     - critical
     - A read-modify-write writes two slots after its read, ahead of lookups,
       and holds the bank for at most three slots. Slot priority is key
       change, fill, drain above the high-water mark, lookup, other drains.
     - ``test=review``, pipeline model deadlock check with a lookup offered
       every cycle
   * - DR-4
     - The merge buffer is checked at X but allocated at P. At 31 of 32
       entries, X lets two stores through while four more are in R and P, so
       occupancy reaches 37 and five change bits are lost. The miss queue has
       the same gap.
     - critical
     - X stops dispatching lookups other than probes once ``MERGE_DEPTH`` - 6
       entries are in use. A miss that finds the miss queue full gets the
       retry code and sends no miss request.
     - ``test=review``, ``test=retry``
   * - DR-5
     - With ``kc_ready`` low, K1 waits in the commit queue while K2 is
       granted. A copy that keeps only one change forgets K1's frame, misses
       on it, installs memory's old key and keeps it after K1 commits. With a
       two-entry queue the third grant has no room either.
     - critical
     - The top grants only while fewer than four changes are granted and not
       yet sent their commit. Each copy lists four acknowledged changes,
       retired by ``kcb_commit``, and misses to a listed frame install its
       newest byte.
     - ``test=review`` (``kc_ready`` low for 200 cycles), message model with
       a blocked commit channel
   * - DR-6
     - With synchronous reset and an enable built only from gated state, the
       copy's gate stays shut through reset and the gated flops never reset,
       so ``rsp_valid``, ``miss_valid`` and ``kack`` are unknown. From idle a
       registered enable opens a cycle late, so X cannot reach the SRAMs in
       time and the key-change loop takes 9 cycles.
     - critical
     - Reset forces every enable on. The enables take the accepted lookups,
       the fill and ``kcb_valid`` at the pins. The copy's reset lasts at least
       two cycles.
     - ``make xcheck``, the four-state reset check, on the RTL and on
       sign-off's netlists of P9 and T13E, and ``make xcheck-b`` on those of
       P9B and T13EB, with 37,475 control samples known from reset (R1's
       build). ``test=review`` (idle then one lookup at t+5, key set
       with every copy idle).
   * - DR-7
     - Ready rises in the first cycle after reset and a lookup reads random
       valid, tag and parity bits from the SRAMs. Unloaded frames answer with
       parity errors and castouts send random R and C to memory.
     - critical
     - After every core reset each bank writes all 256 sets invalid with good
       parity. Lookup and fill ready stay low for those 256 cycles. A core
       reset discards uncommitted key sets, which the cores repeat.
     - ``test=reset_core``: after a core reset in mid-traffic the first
       lookup is accepted 256 to 271 cycles after the reset ends, and frames
       cached before it miss. Its last case caches frames in sets 00, 01,
       7f, 80, fe and ff of both banks in every copy, resets the core, and
       expects each to miss after the sweep. ``make bench-mutants`` sees the
       run fail with a sweep that stops after set fe
       (``tests/cases/mutant_sweep_last_set.patch``).
   * - DR-8
     - Synthesis removes the unread ``spo`` bit from the skid buffers and
       pipeline registers. Spare flops cannot hold it for a request that waits
       behind a bank conflict or arrives while the gate is shut.
     - critical for revision B
     - The request travels whole to P, where its parity check reads ``spo``,
       so revision A carries ``spo`` for a function of its own and revision B
       adds only gates.
     - For revision A, ``test=review`` (``spo`` read only by the request
       parity check). For revision B, ``test=override`` in T13EB's bench,
       which the copy's own bench leaves out. P9B's ECO found ``spo``'s P
       register by function on P9's netlist. Sign-off's frozen check holds
       on P9B, with no cell added, moved, removed or resized. ``make
       xor-base`` finds P9B equal to P9 on all 16 layers below M1 (R1). The
       allow paths through the override keep +77.3 ps (bank 0) and +95.1 ps
       (bank 1) of setup at SS (P9B). On the repaired RTL, P10B (run R4)
       missed setup by 55.4 ps at SS on bank 0's allow path through the
       override, because P10 kept only +43.0 ps of the 150 ps budget of the
       Block Specification, section 12.5. The copy's flow now holds that
       budget, and ``make allow-budget`` checks it on sign-off's netlist and
       parasitics: P11 (run R5) and P12 (run R7) keep +161.5 ps and +185.0 ps, and P11B's
       paths through the override keep +55.8 ps and +74.4 ps, with its
       frozen check holding. P9B reads SIGNOFF OPEN, because
       sign-off's equivalence leaves four parity registers undecided,
       ``p_tag_error`` of both banks among them, and ``make equiv-rest``
       proves all four equal (R1).
   * - DR-9
     - An AHB access during a core reset stalls the bus, because the crossing
       carries only request and acknowledge and ``hclk`` cannot see the reset.
     - major
     - The core domain's reset state is synchronized into ``hclk``. Accesses
       then end with ERROR and a transfer already crossing is abandoned.
     - ``test=reset_core``
   * - DR-10
     - ``kack_perr`` in loop cycle 5 needs the key SRAM read in cycle 4. A
       lookup or read-modify-write holding that slot pushes the loop past 8
       cycles.
     - major
     - The key change's read goes in cycle 4 ahead of lookups. A
       read-modify-write in flight or an older lookup to the frame counts as
       contention.
     - ``test=workload`` (interval under full traffic), ``test=errors``.
       The key-set interval is 8 cycles in the bench figures of P9, P9B,
       T13E and T13EB.
   * - DR-11
     - A tree balanced at the copies' clock pins leaves their registers late
       by the copy's insertion delay, 150 to 200 ps at SS. Skew reaches 150 ps
       against 100, and every broadcast bit misses hold by about 40 ps at FF.
     - critical
     - The tree is balanced at the copies' leaves using the insertion delay in
       their abstracts. Top register branches get a matching delay. Skew is
       split 40 ps top, 40 ps copy, 20 ps match.
     - Sign-off's clocks check reads a skew of 64.5 ps and a port skew of
       40.6 ps on T13E, and a skew of 26.3 ps on P9. ``make flat-timing``
       times both levels flat on sign-off's netlists and parasitics at SS
       and FF. On T13E with P9 (R1), in functional mode, it reads a skew
       across the hierarchy of 68.1 ps (SS) and 51.8 ps (FF), and setup
       +6.4 ps at SS and hold +15.0 ps (SS) and +11.5 ps (FF) across the
       boundary. In R2, on the same databases, the check reads the same
       figures in shift mode, now over every one of the 20,692 ``clk``
       sinks (R1's shift run had left the 20,585 behind clock gates
       unclocked, see the run record Shift-Mode Flat Timing, SRAM Margins
       and the Delivered Views), and a sink without a clock fails it in
       every mode. Hold into the broadcast registers reads +161.3 ps (SS)
       and +85.3 ps (FF). Revision B (T13EB with P9B) reads 68.3
       and 51.8 ps of skew and the same hold within 0.1 ps, in both modes.
   * - DR-12
     - About 4,000 flops ran on free clocks, and SLVT leaks about six times
       more at SS than at TT. Idle power came to 23 to 28% of full load
       at SS, hidden by judging it at TT.
     - critical
     - Idle power, full load and IR drop are judged at SS. The copy's input
       registers get their own gate enabled by the port valids, the top's
       pipelines are gated on their valids, and leakage at SS is budgeted.
     - ``make idle-power`` on P9, one copy at SS with extracted
       parasitics, 3.1% of full load with both gates shut. ``make
       idle-power-block`` on T13E with P9 (sign-off's netlists and SS
       parasitics), the whole block 6.0% at SS (2.50 against 41.65 mW) with
       69 of 69 clock gates shut in the idle window. SLVT is 0.6% of the
       copy's cells (P9) and 0.0% of the top's (T13E) by ``make
       targets-part`` and ``make targets-top``. Sign-off's power at SS is
       21.3 mW (P9) and 172.1 mW (T13E), and its static drop at worst 0.36%
       (P9) and 1.56% (T13E).
   * - DR-13
     - The tree builder balances gated and free branches of one copy only
       coarsely, and port registers sat on both kinds at both edges, so 40 ps
       inside a copy cannot be met.
     - major
     - Two gates of the same cell stand side by side at the clock entry. Only
       the ready and enable registers run free, on a branch padded to a gate's
       delay.
     - Sign-off's clocks check on P9 reads a skew of 26.3 ps against the
       copy's share of 40 ps (R1), and port registers within 14.9 ps of the
       mean arrival at SS against sign-off's limit of 62.5 ps.
   * - DR-14
     - The SRAM timing and power come from a typical-only view. At SS the
       kit's cells are 1.45 times slower, and the views already give about
       2.3 mW per macro.
     - minor
     - R is planned with 316 ps and keeps 76 ps of extra slack at SS. The
       analysis adds 0.7 mW to each 256x64 and nothing to each 256x32. Both
       are marked as estimates.
     - ``make sram-margin`` and ``make sram-margin-b`` time the copy alone
       and the block flat with the SRAMs' typical view scaled by factors
       from the kit's cells (1.473 to SS, 0.721 to FF, derived in the
       Block Specification, section 12.4). On P9 and on T13E with P9 (run
       R2), as estimates: setup at the R-stage registers +138.2 ps at SS
       (+235.6 ps with sign-off's 10% derate), setup at the SRAM inputs
       +9.9 ps (+28.5 ps), hold at the SRAM inputs +10.3 ps at FF and hold
       at the registers behind the SRAM outputs +147.7 ps (+194.6 ps), no
       miss. Revision B (P9B, T13EB) reads the same
       figures within 0.2 ps. On the repaired RTL, P11 missed by 12.1 ps
       at the SRAM inputs at SS (run R6). ``make part-sram`` gives seven
       gates on those paths the LVT cell of the same footprint, and P12
       alone and flat with T16E4M reads +7.2 ps there (+25.9 ps), +51.7 ps
       at the R-stage registers, +10.6 ps of hold at the SRAM inputs and
       +149.4 ps behind the outputs (run R7). Revision B (P12B, T16E4MB)
       reads +6.9 ps at the SRAM inputs and +51.4 ps at the R stage. SRAM power per instance is not measured; sign-off
       gives the copy's SRAMs 16.3 mW together (P9).
   * - DR-15
     - The planned spare groups contain a MUX2, which the kit does not have.
     - minor
     - Spare groups use AO22, AOI22 and OAI22.
     - ``make targets-part`` and ``make targets-top`` (spares.py) pass on
       P9 and T13E (R1). Spares are 2.22% of the cell area with every flop
       within 23.9 um of a group (P9), and 2.09% within 25.8 um (T13E).
       The check measures area and reach only, and no check lists the
       cells of a placed group. The flows' spare scripts name the kit's
       NAND2, NOR2, INV, AOI22, OAI22 and AO22, and P9B and T13EB built the
       override and the sticky bit from those cells.
   * - DR-16
     - The top's chains were twice as long as a copy's.
     - minor
     - The top has four chains in the core domain.
     - ``make scan-shift`` on P9 and T13E (R1) flushes the copy's 4 chains
       (2,396 flops) and the top's 37 chains (20,698 flops, 10 synchronizer
       stages exempt) with no flop off a chain, and ``make scan-shift-b``
       does the same on P9B and T13EB. The check fails on a wrong number of
       chains but does not judge a chain's length, and no run record gives
       the lengths.

3 Second Round
==============

The findings of the second round are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Castouts are not ordered against commits. A store after a key change
       sets C in the listed frame, and its castout with C = 1 reaches memory
       before the commit, which writes C = 0. Or a castout made before the key
       set waits on ``miss_ready`` and reaches memory after the commit with
       the old bits.
     - critical
     - A castout of a listed frame is held until the frame's ``kcb_commit``.
       ``kack`` waits until any older castout of the frame has been accepted.
       Memory applies castouts and commits in the order it accepts them.
     - ``test=review2``, message model
   * - DR-18
     - Nothing in revision A reads ``kack_perr``, so synthesis removes its
       return path. Revision B's sticky bit then has no input, and a
       metal-only change cannot restore it.
     - critical for revision B
     - Revision A shows each change's flags in ``STATUS.KPERR_LAST``. The
       sticky bit goes at ``STATUS[0]``, where write-data bit 0 exists because
       ``CTRL[0]`` is writable.
     - For revision A, ``test=errors`` (``STATUS.KPERR_LAST`` after key
       parity errors in several copies). For revision B,
       ``test=kperr_sticky`` in T13EB's bench. Sign-off's frozen check holds
       on T13EB, with no cell added, moved, removed or resized against
       T13E. ``make xor-base`` finds T13EB equal to T13E on all 16 layers
       below M1, and ``make scan-shift-b`` keeps the sticky bit's flop
       ``spare_23_flop1`` on its chain (R1's build). T13EB passed every
       sign-off check but levels, which reads P9B as open. P9B's
       equivalence leaves ``u_kchg.kack_perr``, where the return path
       starts, among four undecided parity registers, and ``make
       equiv-rest`` proves all four equal (R1).
   * - DR-19
     - A fill cannot finish until its castout is sent on the miss port. A core
       that holds ``miss_ready`` low until its fill is taken deadlocks the
       copy.
     - critical
     - Each of the four miss entries has its own castout register and is
       freed only when its castout is accepted. Taking a fill never depends
       on ``miss_ready``.
     - ``test=review2`` (one miss at a time, each waiting for its fill),
       ``test=backpressure``
   * - DR-20
     - An AHB write just after ``hrst_n`` rises has its address phase in the
       synchronizer's reset stretch. It is answered OKAY and lost.
     - major
     - The address-phase capture registers have no reset and keep sampling.
       ``ahb_readyout`` goes low only for a captured transfer, which is
       performed after the reset.
     - ``test=reset_ahb``
   * - DR-21
     - The spare flop meant for the sticky bit hangs on a gated leaf. The gate
       is shut when the parity error arrives, so revision B would miss it.
     - critical for revision B
     - The spare flops beside ``regs`` sit on an ungated ``clk`` leaf. The
       leaf is checked in the placed design.
     - ``make targets-top`` (spares.py, which requires every top spare
       flop on a free clock leaf and one within 30 um of the ungated
       registers of ``regs``) passes on T13E (R1). T13EB keeps T13E's clock
       tree under sign-off's frozen check, and ``make scan-shift-b`` keeps
       the sticky bit's ``spare_23_flop1`` on its chain. Bad input
       ``spares_gated_bad.def`` (``make own-bad-inputs``).
   * - DR-22
     - ``kcb_commit`` carries no data. A copy's input gate can be shut when it
       arrives and lose it, or stay open for a second edge and take it twice,
       so the key-change list goes wrong.
     - critical
     - ``kcb_commit`` at the pin is in the input gate's enable, and registered
       terms keep the gate open while a skid buffer or input register holds a
       valid or a commit.
     - ``test=review2`` (commits reaching copies 0 and 6 while idle and at
       every offset from the end of a burst)
   * - DR-23
     - A fault that leaves one merge entry too many in use, such as a second
       copy of a bank 1 allocation, should lose an R or C bit once the buffer
       overflows. No legal traffic overflows it. X holds non-probe lookups once
       42 of the 48 entries are in use, and at most six allocations follow
       from a count of 41 or less (three lookups a bank already past X), so
       occupancy stays at or below 47 and an allocation always finds a free
       entry. The testbench reaches 43 entries, all in one bank, with bank 0
       up to entry 42 and bank 1 down to entry 5.
     - note
     - None. The entries above the stop point are the margin for lookups
       already past X.
     - ``test=review`` (merge buffer filled from one bank and from both).
       Overflow itself is not reachable, and sign-off's mutant check on P9
       leaves the copy's mutant 12, a duplicate merge entry, as a survivor
       for that reason.

4 Model-Checking Findings
=========================

The rows of this section come from the Murphi models of the key-change
protocol, one of the messages between the cores, the top, the copies and
memory, and one of a bank's pipeline cycle by cycle. CE-1 to CE-9 were found
by running a model with one rule taken out, and CE-10 by a directed simulation
of one copy against the rules the models settled. Each is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CE-1
     - A castout of a listed frame reaches memory before the change's commit,
       and the commit then clears the change bit that a store had set.
     - critical
     - A castout of a listed frame is held until the frame leaves the list.
     - ``test=review2`` (listed castouts in every copy), message model
   * - CE-2
     - ``kack`` is sent while a castout of the frame is pending, so memory
       later ORs bits from before the change into the committed byte.
     - critical
     - ``kack`` waits until no castout of the frame is pending.
     - ``test=review2``, message model
   * - CE-3
     - With one castout register per copy, a core that holds ``miss_ready``
       low and a castout held for a listed frame deadlock the next fill.
     - critical
     - One castout register for each miss entry.
     - ``test=review2``, message model deadlock check
   * - CE-4
     - A second change waits for a castout that only the first change's
       commit releases, while that commit waits behind the second change.
     - critical
     - A copy takes ``kcb_commit`` in every cycle.
     - ``test=review2``, message model deadlock check
   * - CE-5
     - A drain writes the bits it read, so a change bit merged between its
       read and its write is lost.
     - critical
     - A drain writes the entry's bits as they stand in its write slot.
     - ``test=review`` (drain offsets in both banks), pipeline model
   * - CE-6
     - A lookup issued inside a drain's read-write window reports C clear.
     - major
     - No lookup to the set between a read-modify-write's read and write
       (the plan's rule, confirmed).
     - ``test=review``, pipeline model
   * - CE-7
     - Without the hold at X, lookups to the frame starve a key change.
     - major
     - New lookups to the frame are held at X (the plan's rule, confirmed).
     - ``test=review``, pipeline model bound on ``kack``
   * - CE-8
     - With fills granted ahead of key changes, ``kack`` misses its bound.
     - major
     - Key changes take the slot first (the plan's order, confirmed).
     - ``test=review`` (fill and key set at offsets -1 to 7), pipeline model
   * - CE-9
     - A miss to a listed frame that does not record the listed byte installs
       the old key.
     - critical
     - Misses to a listed frame record its newest byte (the plan's rule,
       confirmed).
     - ``test=review2`` (misses to listed frames), message model
   * - CE-10
     - A change writes its key and releases the frame while a castout of it is
       still pending, so a later castout escapes the hold and reaches memory
       before the commit.
     - critical
     - The read of a key change waits for the older-lookup check and for no
       pending castout of the frame, and ``kack`` follows the read by one
       cycle.
     - ``test=ce10`` (copies 0 and 5), the only run that fails on the RTL
       with the read issued ahead of the castout check. It runs under
       ``make bench`` and ``make bench-b`` only, not in sign-off's bench,
       CI or R1, and no run record gives its result.
