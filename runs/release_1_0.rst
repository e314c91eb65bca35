.. ============================================================================
.. release_1_0.rst  Release 1.0: both levels and revisions from a clean checkout
.. ============================================================================

=====================================================================
Release 1.0: Both Levels and Revisions from a Clean Checkout (R1)
=====================================================================

1 What Was Run
==============

R1 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
ae852fb, with ``build/`` linked to a new, empty cache folder, under signoff
1.6d. The flows ran at their pinned 8 threads, the partition's sign-off runs
at 4 and the top's at 8 (``scripts/signoff_all.sh`` gives the order). The
run took 199 minutes and ended with exit status 0 and the line
``signoff-all: every step passed``.

=============================== ======== ==========================================
Step                            Minutes  Result
=============================== ======== ==========================================
partition to its views          36       routed, ECO, GDS, LEF, SS/TT/FF views
top through its timing ECO      84       routed top, ECO router clean
partition revision B            9        patched tree, synthesis, metal-only ECO
signoff ``skc_part``            39       SIGNOFF PASS, 28 passed
signoff ``skc_part_b``          40       SIGNOFF OPEN, 28 passed, open: equiv
top revision B                  14       metal-only ECO, 34 nets rerouted
signoff ``skc_top``             37       SIGNOFF PASS, 29 passed
signoff ``skc_top_b``           36       SIGNOFF OPEN, 29 passed, open: levels
own checks                      29       every one passed (section 3)
hand-off views                  4        both revisions and both levels built
=============================== ======== ==========================================

Every database came out as in the earlier runs at the same thread count: the
router's markers after each iteration were T13's, the timing ECO's first
iteration read T13E's 394, and the four sign-off runs gave the figures of
P9, P9B, T13E and T13EB to the tenth of a picosecond. ``--record`` wrote the
same figures to ``runs/signoff.csv``, so no line of it changed.

2 Sign-off
==========

Setup and hold in ps at SS / TT / FF, functional mode, from each run's
report:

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

``skc_part_b``'s one open check is equivalence: sign-off's prover leaves the
next states of four parity registers undecided
(``g_bank[0].u_pipe.p_tag_error``, ``g_bank[1].u_pipe.p_tag_error``,
``u_kchg.kack_perr``, ``u_kchg.work_perr``), the item that
``signoff/pending`` holds as a 'tool:' row. ``skc_top_b`` is open only
because its levels check reads the copy's revision B as OPEN.

``signoff run --release`` on each configuration, each with its own
``--out`` under ``build/signoff/release_*``, on R1's build:

=============== ============================================================
Configuration   Release verdict
=============== ============================================================
skc_part        SIGNOFF PASS (29 passed)
skc_part_b      SIGNOFF FAIL: equiv (the same four registers undecided; the
                release bar admits no open item)
skc_top         SIGNOFF PASS (30 passed)
skc_top_b       SIGNOFF FAIL: levels (30 passed; the level check reads the
                copy's revision B release run as FAIL)
=============== ============================================================

3 Own Checks
============

On R1's build, as ``make signoff`` ran them:

- Scan flush: the copy's 4 chains (2,396 flops) and the top's 37 chains
  (20,698 flops, 10 synchronizer stages exempt), no flop off a chain.
- Four-state check: 37,475 control samples known from reset on the RTL and
  on sign-off's netlists of both levels.
- Outline 54.0% at aspect 1.365 and 12,469.7 um2; channels 11.880 um at the
  widest (spine); SLVT 0.6% in the copy, 0.0% at the top; spares 2.22% (23.9
  um) in the copy and 2.09% (25.8 um) at the top.
- Idle power: one copy 3.1%; the whole block 6.0% at SS on sign-off's
  netlists and extracted parasitics, 69 of 69 clock gates shut through the
  idle window.
- Flat timing: skew across the hierarchy 68.1 ps (SS) and 51.8 ps (FF),
  setup +6.4 ps at SS, hold +15.0 ps (SS) and +11.5 ps (FF) across the
  boundary; in shift mode 20,585 gated registers get no arrival in
  OpenSTA, so the shift figures cover the ungated ones only.
- The stand-in for the open equivalence item (``make equiv-rest``): all
  four undecided points unsatisfiable (about 600,000 conflicts each, 37 s).
- Base layers: revision B equals revision A on all 16 layers below M1 at
  both levels.

The same flush and four-state check on revision B (``make scan-shift-b``
and ``make xcheck-b``, added at commit a326b9d after R1 and run by hand on
R1's build) pass: 4 and 37 chains with the same flop counts and none off a
chain, so the spare flop that holds the sticky bit (``spare_23_flop1``)
stays on its chain, and 37,475 control samples known on sign-off's revision
B netlists of both levels.

4 Not Run
=========

- CI (``.ci/run``) was not run on commit ae852fb itself, whose change was
  only the ``make signoff`` target; on a clean clone of commit a326b9d,
  as root with an empty HOME, it read 8 passed, 0 failed in 1,160 s while
  the top's release run shared the machine.
- The flow's own LVS (``make lvs``) fails as installed and is not used;
  sign-off's lvs check traces metal and vias to the cells' pins, since the
  kit has no LVS deck.
