.. ============================================================================
.. signoff_r8.rst  Sign-off again with the bench split into one process a test
.. ============================================================================

=====================================================================
Sign-off with the Bench Split by Test (R8)
=====================================================================

1 What Was Run
==============

Commit 601c30a changes the testbench alone: each test runs the common start
and verdict in an initial process of its own, chosen by ``+test`` at time
zero, where one process had called every test. Verilator inlines each task
into the process that calls it, so the one process had become a C++
function of 406,495 lines, whose compile set the time of every bench
build. No RTL, constraint, flow script or database changed.

Before the change was committed, ``make bench`` was built and run from the
committed tree and from the changed one, each in a build folder of its
own, on four threads. The build and the 18 runs took 12 min 11 s before
and 3 min 0 s after. Each run's output equals the earlier bench's line for
line, apart from Verilator's wall time and the source line of
``$finish``. So does the workload's 292,006-line transaction log
(``+txn``), and an unknown test name still fails.

R8 then ran the four sign-off configurations again, with ``--record``, in
R7's clone (/work/rel, brought to commit 9ebf350) on R7's databases:
P12, P12B, T16E4M and T16E4MB. Each copy run was at ``-j 6``, the two side
by side, and each top run at ``-j 7``, started once its revision's copy
run had ended. Revision B's patched tree was first made again (``make
eco-tree-b``). R7's tree held the bench of commit 6962a64, and the first
revision B runs, started without that step, failed to build the bench (see
section 3). The tree's RTL is byte for byte as before.

=============================================== ======== ==========================================
Step                                            Minutes  Result
=============================================== ======== ==========================================
signoff ``skc_part`` on P12                     27       SIGNOFF PASS, 28 passed
signoff ``skc_part_b`` on P12B                  26       SIGNOFF OPEN, 28 passed, open: equivalence
signoff ``skc_top`` on T16E4M                   49       SIGNOFF PASS, 29 passed
signoff ``skc_top_b`` on T16E4MB                47       SIGNOFF OPEN, 29 passed, open: levels
                                                         (it reads P12B's OPEN)
=============================================== ======== ==========================================

R7's runs of the same configurations took 111, 114, 96 and 170 minutes, at
``-j 4``, ``-j 4``, ``-j 6`` and ``-j 3`` and partly side by side.

2 Results
=========

Every figure in each run's report equals R7's, apart from the RTL
simulation's time and T16E4MB's control mutants. ``runs/signoff.csv`` is unchanged by the four
``--record`` runs, and T16E4M's setup reports at SS, TT and FF equal R7's
byte for byte.

- P12: setup +7.9 ps at SS, hold +10.6 ps at FF, mutants 28 of 30 and 20
  of 20 (survivors 9 and 12, as before).
- P12B: the same four parity registers undecided by sign-off's prover
  (the 'tool:' row in ``signoff/pending``), every other check passed,
  mutants 28 of 30 and 19 of 20 (control survivor 100, as in R7).
- T16E4M: setup +3.6 ps at SS, hold +2.2 ps at FF, 172.1 mW, mutants 30 of
  30 and 19 of 20 (control survivor 97, as in R7).
- T16E4MB: open only on its levels check, which reads P12B's OPEN; setup
  +3.6 ps at SS, hold +2.2 ps at FF, 171.6 mW, frozen items held, mutants
  30 of 30 and 19 of 20. Control mutant 98 survives: ``outstanding !=
  outstanding_relay`` stuck at 1 in ``u_kc_commit``'s return gate enable,
  the term that is mutant 97 of revision A. In R7's draw the same run
  caught 20 of 20. The term holds the gate open and changes no port, so
  sign-off's bench, which may not reach inside the design, cannot see it.
  ``make gate-check`` catches it (its bad input
  ``gate_check_always_open.patch`` holds the same enable at 1, as the
  mutant does). Run on the patched
  tree's RTL (``GATE_CHECK_RTL_DIR`` set to the tree, revision A's bench
  files), it passed with 69 gates watched, 65 on the core clock; its bad
  inputs were run on revision A's tree only, whose ``kc_commit.sv`` is
  byte for byte the patched tree's.

On the changed bench, CI (``.ci/run`` on a clean clone of commit 601c30a,
empty home) passed its 9 steps in 10 min 48 s on this machine. ``make
gate-check`` passed, and its two bad inputs failed as expected, with the
watch's report the same as before (69 gates watched, 65 on the core clock).
The revision checks ran on the changed bench too: ``make bench-b`` passed
its 18 runs on the patched tree, ``make model-check-b`` passed revision
B's model on the workload (294,787 transactions) and the override case
(902) and failed revision A's model on the latter (206 mismatches),
``make bench-revisions-a`` failed revision B's model on revision A's
override log (205 mismatches) as it should, and ``make bench-b-mutant``
saw both revision cases fail on the mutant tree. ``make idle-power-block``,
whose load bench is this bench, passed at commit b2d3a3b with the same
figures as R7: idle 6.0% of full load at SS (2.4804 against 41.3747 mW),
69 of 69 clock gates shut in the idle window, in 8 minutes. ``make
own-bad-inputs`` at that commit saw each of its 19 doctored inputs fail as
expected (38 minutes).

3 What Failed or Was Not Run
============================

- The first runs of ``skc_part_b`` and ``skc_top_b`` were started on R7's
  patched tree, whose bench files were those of commit 6962a64. The
  tree's ``skc_tb.sv`` includes ``tb/skc_tb_tests.svh`` by a path that
  sign-off's include folders resolve at the repository's root, not in the
  tree, so the old bench read the present test file, which names the gate
  watch's table that only the present bench package declares. (The
  revision B patches change neither test file, so the tree's copies and
  the root's are the same once the tree is made again.) The bench did
  not build: ``skc_part_b`` read SIGNOFF FAIL on bench, coverage, mutants,
  gatesim, power and drop, and the ``skc_top_b`` run was stopped by hand.
  ``make signoff`` makes the tree before revision B's runs, so it does not
  meet this.
- No flow stage, ECO or hand-off view was run again: the databases are
  R7's, and the views were built from them in R7.
- The first ``make idle-power-block`` of R8 rebuilt, in place, the
  hierarchical build that R7 had kept in its folder. After 25 minutes it
  had 4,648 Verilator processes running, and it was stopped by hand. A run
  into an empty folder passed; the check now builds both benches afresh
  each run (commit b2d3a3b), and so passed in the old folder too.
- Of the own checks, only ``make gate-check``, ``make idle-power-block``
  and ``make own-bad-inputs`` ran again, besides the revision checks
  above.
  The others read databases, netlists and SPEF that R8 did not change, and
  their R7 results stand (run record SRAM Input Margin on the Routed Copy
  (R7), section 4).
