.. ============================================================================
.. repair_r4.rst  Three RTL repairs taken through a new run of both levels
.. ============================================================================

=====================================================================
Three RTL Repairs Through a New Run of Both Levels (R4)
=====================================================================

1 Defects and Repairs
=====================

Three defects were shown at the top-level ports on both revisions. Each was
mended in the RTL in commit d22987a, and each has a bench case that fails on
the RTL before the repair (commit ee9d9a2) and passes after it.

================= ========================================= ============================================
Unit              Cause                                     Repair
================= ========================================= ============================================
``kc_commit``     the queue popped in every cycle with      ``kc_valid`` is low in the cycle after each
                  ``kc_ready`` high, so two commits of one  acceptance, so commits are at least two
                  core gave one two-cycle ``ks_done`` and   cycles apart and each gives its own pulse
                  one two-cycle ``kcb_commit`` at every     (Interface Specification, sections 6 and 9.2)
                  copy
``rc_merge``      each bank's registered drain candidate    the candidate is dropped only when the
                  was dropped for one cycle after every     write retires that entry
                  read-modify-write of the bank, which with
                  fills back to back was the one free slot,
                  so a drain at the high-water mark never
                  got the bank and non-probe lookups waited
                  for as long as fills kept coming
``ahb_cdc``       the core side armed on the request        the core side arms only from the second
                  synchronizer's reset value at the first   edge after the core reset, once the
                  edge after a core reset, so a write       synchronizer shows a sample taken after it
                  answered ERROR across a short reset was
                  performed after it
================= ========================================= ============================================

The bench cases, on the old RTL and on the repaired RTL (``tb/runs.txt``,
Verilator, clk at 1.25 ns):

======================= ================================================ ==========================
Case                    ee9d9a2                                          d22987a
======================= ================================================ ==========================
``commit_pulses``       commits accepted in cycles 388 and 389; core 0's BENCH PASS, 687 cycles
                        ``ks_done`` high in 393 and 394, one pulse for
                        two commits; BENCH FAIL (10 errors)
``drain_between_fills`` 0 of 400 fetches answered in 1,000 cycles, worst 400 of 400, worst wait 15
                        wait 1,044 cycles; BENCH FAIL (5 errors)         cycles; BENCH PASS
``ahb_write_reset``     CTRL reads 1 after the reset at six hclk phases  BENCH PASS, 25 phases
                        of 25 (595 to 845 ps); BENCH FAIL (6 errors)
``repairs`` (all three) 21 errors, each case's own lines; BENCH FAIL     BENCH PASS
======================= ================================================ ==========================

Sign-off allows twelve bench runs a configuration. The copy's lists now run
``commit_pulses`` and ``drain_between_fills``. The top's lists run
``repairs``, which runs the three cases one after the other behind a core
reset and the sweep, and ``revision``, which runs the two revision B cases
in the same way in place of their two runs. Every run of ``tb/runs.txt``
(18) passes on the repaired RTL of both revisions.

In ``drain_between_fills`` the merge buffer of the repaired RTL peaks at 25
entries, so the near-full mark (42 of 48) is not reached and the case does
not show the buffer falling below it. It shows the drain at the high-water
mark taking the slot between two fills and its result at the ports. The
44-cycle bound on a lookup's wait is the bench's own (three drains behind a
fill). ``kcb_commit`` at a copy's pins lies inside the top, which the bench
does not reach on netlists, so ``commit_pulses`` checks commit acceptance at
``kc_valid`` and ``kc_ready``, from which each ``kcb_commit`` follows.

2 What Was Run
==============

R4 is a new run of both levels and both revisions on the repaired RTL, in a
clone of the repository at /work/rel with an empty build folder, under
signoff 1.6d, on a 15-core machine of the same kind as R1's, shared by up
to four jobs. The times are this machine's.

- ``make part-views`` at commit d22987a built the copy from synthesis to its
  views (run P10) in 105 minutes.
- ``make signoff SIGNOFF_FLAGS=--record`` was started at commit bf96dbb,
  whose RTL, constraints and flow scripts equal d22987a's apart from the
  stamp's input list below. It was still in the top's detailed route when
  this record was written. Its first start
  had begun to synthesize the copy again, because the synthesis stamp hashed
  ``designs/skc_part.json``, whose bench run list had changed. It was
  stopped before synthesis wrote a result. ``flow/part.mk`` now hashes only
  the sources that the file names (bf96dbb), and the copy's stage stamps
  were written again for the new hash on the unchanged results, with no
  stage run. Every stage of the copy then read "up to date".
- The copy's revision B ECO stopped in its net finder with ``ECO_B_NETS
  FAIL: bank 1: _34520_ (OA211x2_ASAP7_75t_R) reads the allow cone but is no
  function of allow``. The OA211 reads NOT (access key = key OR access key
  = 0), which equals NOT allow for a store. The finder now also tries the
  complement of allow for such a cell, and the ECO feeds its pin from a
  spare NAND2 with both inputs on the new allow (commit f596e5f, Block
  Specification, section 11.3). The stopped run is the bad input on which
  the old check was seen to fail. The copy's revision B and its sign-off run
  were then run by hand in ``scripts/signoff_all.sh``'s order.

=============================== ======== ==========================================
Step                            Minutes  Result
=============================== ======== ==========================================
copy to its views (P10)         105      routed, ECO, GDS, LEF, SS/TT/FF views
copy revision B (P10B)          26       patched tree, synthesis, metal-only ECO
signoff ``skc_part``            143      SIGNOFF PASS, 28 passed
signoff ``skc_part_b``          142      SIGNOFF FAIL, 27 passed, failed: slack,
                                         open: equiv
top through global route (T15)  86       hold repair at global route 55 minutes
top detailed route              running  not finished when this record was written
=============================== ======== ==========================================

3 Sign-off
==========

Setup and hold in ps at SS / TT / FF, functional mode, from each run's
report:

=============== ================= ========================= ====================== =========================
Configuration   Verdict           Setup                     Hold                   Other figures
=============== ================= ========================= ====================== =========================
skc_part (P10)  PASS              +8.8 / +199.2 / +278.9    +29.7 / +21.8 / +11.6  skew 32.7 ps, drop 0.356%,
                                                                                   die 12,428.5 um2, 21.3 mW
skc_part_b      FAIL (slack),     -55.4 / +199.2 / +278.6   +29.7 / +21.9 / +11.5  frozen check passed (no
(P10B)          OPEN (equiv)                                                       cell added, moved,
                                                                                   removed or resized)
=============== ================= ========================= ====================== =========================

P10B's setup miss lies on bank 0's allow path, from
``g_bank[0].u_pipe.p_request[41]`` through the allow OR3 (``_27388_``), the
override's AO22 (``spare_30_ao``, 86.7 ps with five loads) and ten gates of
the merge buffer's allocation to ``u_merge.entry_set[139]``. Timed with
OpenSTA on sign-off's exported layouts and SS parasitics, the worst paths
through each bank's allow net read:

====== ================ ================= ===================================
Bank   P10              P10B              Spare groups (P10B)
====== ================ ================= ===================================
0      +43.0 ps         -55.4 ps          ``spare_30``, 15.3 um
1      +188.3 ps        +74.8 ps          ``spare_36``, 9.9 um; NAND2 of
                                          ``spare_53``, 10.4 um
====== ================ ================= ===================================

The Block Specification, section 12.5, reserves 150 ps at SS through the
allow net in revision A for the override. The flow never held that budget.
P9 kept +188.4 ps and +153.6 ps, and P10, from a new synthesis and
placement, keeps +43.0 ps in bank 0. The override takes 98.4 ps there, so
P10B misses. A metal-only change cannot recover 55 ps on this path, so the
fix lies in revision A's flow: a margin on the paths through each allow net
in the copy's timing repairs, then a new run of the copy and of the top on
its views. That margin is now in the copy's flow (commit 6900dde,
``flow/skc_part/allow_margin.tcl``). Tried on P10's synthesis to global
route, on the flow's estimate with the plain clock check:

=============================== ============ ============
Slack at global route (ps)      P10          trial
=============================== ============ ============
through bank 0's allow net      +20.7        +160.5
through bank 1's allow net      +162.8       +163.3
whole copy, setup               +10.5        +11.1
whole copy, hold                +15.0        +15.0
=============================== ============ ============

The trial took 42 minutes to global route, and its repair needed 76
resizes and 2 buffers. It was not routed, so the margin at sign-off's SS
parasitics is not shown. The exception also travels in the stage SDC into
revision B's ECO, whose own flow report then carries it on the old allow
net; sign-off and the views never read it.

``--record`` wrote P10's figures over P9's in ``runs/signoff.csv``. The
other configurations' lines there are still those of P9B, T13E and T13EB.

P10's bench check ran its twelve runs on the RTL (15 of 15 items) and its
gate-level check on the synthesized and final netlists (24 of 24 items),
both with ``commit_pulses`` and ``drain_between_fills``. Its mutant draw
caught 28 of 30 and 20 of 20 in control. The two survivors are the function
record's 9 (the core gate's enable stuck at 1) and 12 (``~free_above[i]``
inverted in ``u_merge.free_pick``). P10B's draw left the same two and, in
control, 100 (``u_miss.fill_hit`` stuck at 1), which release 1.1 lists as
open because no case sends a fill that matches no waiting miss entry.

Sign-off's prover left the same four parity registers of P10B undecided as
in every earlier run (``g_bank[0].u_pipe.p_tag_error``,
``g_bank[1].u_pipe.p_tag_error``, ``u_kchg.kack_perr``,
``u_kchg.work_perr``). ``make equiv-rest`` proved all four unsatisfiable on
R4's build (692,224 conflicts on average, 166.5 s).

4 Not Run and Open
==================

- The top of the repaired RTL is not signed off. T15, on P10's views, went
  through synthesis, placement and the tree, and its global route's repair
  (55 minutes, nearly all hold buffers on the ``ks_in`` request registers)
  left setup met and hold at -1.9 ps against the flow's 15 ps margin.
  On the fresh global route after the repairs the flow's estimate reads
  -8.9 ps of setup and -17.6 ps of hold (TNS -46.0 ps), which the top's
  timing ECO on the routed database is there to close, as it closed T13's
  -32.2 ps. The detailed route had reached its seventh iteration (97
  markers) when this record was written, and the run's later steps (the
  top's ECO, revision B and both sign-off runs) had not started. No sign-off run of ``skc_top`` or ``skc_top_b`` was made on the
  repaired RTL, and the top's figures in the documents are T13E's.
- P10B fails setup at SS, as section 3 gives. The flow's fix is tried to
  global route only.
- The own checks and the hand-off were not run on R4's databases (scan
  flush, four-state check, outline, channels, spares, idle power, flat
  timing, SRAM margins, base-layer XOR, the hand-off views and their
  read-back). The documents keep their figures with the runs that made them
  (P9, P9B, T13E, T13EB).
- Revision B's equivalence stays a 'tool:' row (section 3).
- The copy's two surviving mutants (9 and 12) are those listed in the
  function record.

