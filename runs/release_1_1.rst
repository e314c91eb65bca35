.. ============================================================================
.. release_1_1.rst  Release 1.1: sign-off, own checks and hand-off read back
.. ============================================================================

=====================================================================
Release 1.1: Sign-off, Own Checks and the Hand-off Read Back (R3)
=====================================================================

1 What Was Run
==============

R3 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
4f37070, under signoff 1.6d, started on 2026-12-24 at 06:30. The clone's
``build/`` was linked to the cache folder of run R2, whose flows had been
built from a clean checkout of commit d7894d3 in a clone at the same path.
Every flow stage is stamped by the content of its inputs, and between
d7894d3 and 4f37070 no flow input changed (the changes lie in the hand-off,
the own checks and the documents), so every stage of both levels and both
revisions read "up to date" and the databases are R2's: P9, P9B, T13E and
T13EB. Everything after the flows ran anew: the four sign-off runs (the
copy's at 4 threads, the top's at 8), the hand-off of both levels and
revisions, and every own check, in ``scripts/signoff_all.sh``'s order.

The four release runs (``signoff run --release``, each with its own
``--out`` under ``build/signoff/release_*``) ran beside it on the same
databases. Those of ``skc_top`` and ``skc_part_b`` ran before R3's sign-off
runs started, from a checkout of commit dceb9c1, whose sign-off
configurations, constraints, RTL and flows equal 4f37070's (the commit
between them changes only the hand-off's top views and their check); the
top's release run read R2's copy run, on the same GDS and RTL, for its
levels check. Those of ``skc_part`` and ``skc_top_b`` ran from the R3
clone, the latter once R3's copy revision B run had ended, since its levels
check reads that run.

The machine is the same kind as R1's, 15 cores, shared here by up to three
runs at a time. The times are this machine's, not the block's.

=============================== ======== ==========================================
Step                            Minutes  Result
=============================== ======== ==========================================
flows, both levels and revisions 0       every stage up to date (R2's databases)
signoff ``skc_part``            76       SIGNOFF PASS, 28 passed
signoff ``skc_part_b``          75       SIGNOFF OPEN, 28 passed, open: equiv
signoff ``skc_top``             82       SIGNOFF PASS, 29 passed
signoff ``skc_top_b``           82       SIGNOFF OPEN, 29 passed, open: levels
hand-off, both revisions        40       four levels, 3 corners, 2 modes
own checks, revision A          72       every one passed (section 3)
own checks, revision B, views   42       every one passed, three lanes side by side
whole target                    307      exit 0, ``signoff-all: every step passed``
=============================== ======== ==========================================

2 Sign-off
==========

Setup and hold in ps at SS / TT / FF, functional mode, from each run's
report. Every figure equals R1's and R2's to the tenth of a picosecond, and
``--record`` wrote the same figures to ``runs/signoff.csv``, so no line of it
changed.

=============== ================ ========================= ===================== ==========================
Configuration   Verdict          Setup                     Hold                  Other figures
=============== ================ ========================= ===================== ==========================
skc_part        PASS             +6.8 / +198.2 / +289.5    +25.6 / +17.0 / +10.3 skew 26.3 ps, drop 0.356%,
                                                                                 die 12,469.7 um2, 21.3 mW
skc_part_b      OPEN (equiv)     +7.0 / +198.8 / +289.5    +29.4 / +17.7 / +10.3 cells added, moved,
                                                                                 removed, resized 0
skc_top         PASS             +1.3 / +161.2 / +251.5    +9.3 / +8.9 / +5.1    skew 64.5 ps, port skew
                                                                                 40.6 ps, clock slew 42.9
                                                                                 ps, drop 1.563%, die
                                                                                 117,116.8 um2, 172.1 mW
skc_top_b       OPEN (levels)    +0.5 / +161.9 / +251.5    +8.7 / +9.9 / +4.9    cells added, moved,
                                                                                 removed, resized 0; drop
                                                                                 1.564%, 172.3 mW
=============== ================ ========================= ===================== ==========================

``skc_part_b``'s one open check is equivalence, tried again here as the
'tool:' row asks: sign-off's prover left the next states of the same four
parity registers undecided (``g_bank[0].u_pipe.p_tag_error``,
``g_bank[1].u_pipe.p_tag_error``, ``u_kchg.kack_perr``,
``u_kchg.work_perr``) in the plain run and in the release run. The
stand-in ``make equiv-rest`` proved all four unsatisfiable on R3's build
(4 calls, 74.4 s). ``skc_top_b`` is open only because its levels check
reads the copy's revision B as OPEN.

Release runs:

=============== ============================================================
Configuration   ``signoff run --release``
=============== ============================================================
skc_part        SIGNOFF PASS (29 passed), 75 min
skc_part_b      SIGNOFF FAIL: equiv (29 passed; the same four registers
                undecided; the release bar admits no open item), 80 min
skc_top         SIGNOFF PASS (30 passed), 74 min
skc_top_b       SIGNOFF FAIL: levels (30 passed; the levels check reads the
                copy's revision B run as not passed), 156 min
=============== ============================================================

Mutants. Sign-off's draw differed from the whole runs recorded for T13E
and T13EB, and every bar was met. The survivors were:

=============== ============================ ==================================================
Configuration   Caught                       Survivors
=============== ============================ ==================================================
skc_part        28 of 30, control 20 of 20   9 (core gate enable stuck at 1), 12 (duplicate
                                             merge entry), both listed in the function record
skc_part_b      28 of 30, control 19 of 20   9, 12, and 100: ``u_miss.fill_hit`` stuck at 1
                                             (``rtl/miss_fill.sv``, line 174), which no case
                                             shows, since every fill in the bench matches a
                                             waiting miss entry; not answered by a case (open)
skc_top         30 of 30, control 19 of 20   96: the reset term of ``u_kc_commit``'s
                                             ``return_enable`` (power only, listed in the
                                             function record)
skc_top_b       30 of 30, control 18 of 20   the reset term and the outstanding term of
                                             ``return_enable`` (power only, the function
                                             record's 96 and 97)
=============== ============================ ==================================================

3 Own Checks and the Hand-off
=============================

On R3's build, as ``make signoff`` ran them:

- Scan flush: the copy's 4 chains (2,396 flops) and the top's 37 chains
  (20,698 flops), on revision A and on revision B.
- Four-state check: 37,475 control samples known from reset on the RTL and
  on sign-off's netlists of both levels, for revision A and for revision B.
- Outline 54.0% at aspect 1.365 and 12,469.7 um2; channels 11.880 um at the
  widest (spine), 8.208 um between copies; SLVT 0.6% in the copy, 0.0% at
  the top; spares 2.22% (23.9 um) in the copy and 2.09% (25.8 um) at the
  top.
- Idle power: one copy 3.1%; the whole block 6.0% at SS on sign-off's
  netlists and extracted parasitics.
- Flat timing of revision A, every one of the 20,692 ``clk`` sinks clocked
  in both modes: skew 68.1 ps (SS) and 51.8 ps (FF); setup +6.4 ps at SS and
  hold +15.0 ps (SS) and +11.5 ps (FF) across the boundary in functional and
  shift mode; worst scan paths into a copy +83.3 ps (SS) and +47.0 ps (FF),
  out of a copy +340.1 ps and +155.9 ps. Revision B: skew 68.3 ps (SS) and
  51.8 ps (FF), setup +6.3 ps, hold +15.0 ps and +11.5 ps, both modes.
- Equivalence stand-in: the four undecided points unsatisfiable, 74.4 s.
- Base layers: revision B equals revision A on all 16 layers below M1 at
  both levels.
- SRAM margins (estimates, the SRAMs scaled by the kit's cells):
  R-stage setup +138.2 ps and SRAM input setup +9.9 ps at SS, SRAM input
  hold +10.3 ps and hold behind the outputs +147.7 ps at FF, on both
  revisions, no miss.
- Hand-off read back: all 24 level, revision, corner and mode timings from
  the delivered files within 1.0 ps of sign-off's, every register clocked.
- Hand-off identity: the delivered GDS, netlists and the copy's LEF of both
  levels and revisions equal what sign-off and the top's flow read.
- Views check, PASS: the copy's views within 2.0 ps (SS) and 1.7 ps (FF) of
  its netlist, the top's within 3.8 ps (SS) and 3.2 ps (FF) of both levels
  timed flat, on both revisions, no arc optimistic beyond 5 ps and none
  pessimistic beyond 30 ps; the worst top arcs are the scan outputs.

The top's views are now written from both levels' delivered netlists and
SPEF timed flat (commit 4f37070). On R2's hand-off, written with the copies
as views, they had been optimistic by up to 12.6 ps on the functional pins
and 81.5 ps on the test pins at SS.

4 Not Run
=========

- CI (``.ci/run``) was not run on 4f37070 or on the release commit, whose
  changes after the last CI run (a clean clone of 2d45b1d: 9 passed, 0
  failed, 2,163 s on a machine shared with R2) are the hand-off's top views
  and documents. CI stays over its 20-minute aim on this machine.
- No bench case answers the copy's revision B survivor 100 (a fill that
  matches no waiting miss entry).
- The flow's own LVS (``make lvs``) fails as installed and is not used.
- The TT views and the clock pins' insertion arcs are not compared with
  netlist timing.
