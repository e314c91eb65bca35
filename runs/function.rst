.. ============================================================================
.. function.rst  Testbench, mutant and model runs
.. ============================================================================

==========================
Function Runs
==========================

1 Testbench
===========

All ten runs of the testbench pass on the RTL of commit 17dcd1d, under
signoff's bench check at the top level. The workload prints the three locked
figures.

::

    PASS  bench        14 of 14 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 273 s
    figures: bench_lookups_per_kcycle=2000 bench_lookup_latency_cycles=5 bench_keyset_interval_cycles=8

Before that commit two runs failed. A register read that the core side had
performed just before a core reset returned 0 with OKAY, because the reset
cleared the held read data. The run from a random power-up state fired an
assertion of the key-change port on arbitrary state, before the copy's
pipelined reset arrived. The read data register lost its reset and the
assertions now arm at the first reset.

2 Mutants
=========

The first mutant run at the top level caught 22 of 30 mutants over all
modules, against 26 needed, and passed the control-logic bar. The survivors
included the key-change list retiring without a commit, STATUS.KPERR_LAST
clearing, the victim round-robin, the drain bank selection, the AHB abandon
and the reset bypass in test mode. Each was answered with a sharper check or a
directed case inside the existing runs, and each new check was seen to fail on
its mutant.

::

    FAIL  mutants      1 of 2 items passed, 994 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The following table compares the runs before and after the sharper bench,
on the RTL of commit e77825c, and again after the merge depth was set to 48.
Coverage of lines and branches was 100% at both levels in the depth-48 runs.

=========================== ============== ============== ==============
Level and draw              First run      After          Depth 48
=========================== ============== ============== ==============
skc_top, all modules        22 of 30       28 of 30       27 of 30
skc_top, control logic      16 of 20       18 of 20       18 of 20
skc_part, all modules       not run        27 of 30       26 of 30
skc_part, control logic     not run        19 of 20       20 of 20
=========================== ============== ============== ==============

Later cases answered three of those survivors. The merge buffer is filled to
43 entries in one bank (``merge_deep`` in ``test=review``), so the entries
above 26 are reached, and CTRL.HOLD's timing at the ports is checked exactly
(``hold_timing`` in ``test=errors``, Interface Specification section 12.14).
The figures below are those of the clean-clone trial of commit 19a454f, on
RTL 7007517.

=========================== ============== ===============================
Level and draw              Depth 48       Ports-only bench (19a454f)
=========================== ============== ===============================
skc_top, all modules        27 of 30       27 of 30
skc_top, control logic      18 of 20       18 of 20
skc_part, all modules       26 of 30       27 of 30
skc_part, control logic     20 of 20       20 of 20
=========================== ============== ===============================

A bench that named the clock gates inside the design and bound a checker to
every gate cell caught 28 of 30 at both levels, but sign-off's design check
refuses a bench that reaches inside the design, so it was taken out. The
gates' idle behaviour is judged instead by the idle-power script on the
gate-level netlist.

Sign-off's mutant check was run again at both levels on commit fe9615d,
whose RTL is still that of 7007517. The top level caught 27 of 30 and 18 of 20,
with survivors 24, 25 and 30 over all modules, and the copy caught 27 of 30
and 20 of 20, with survivors 9, 12 and 19. Four of these survivors were then
answered by cases inside existing runs, as given in the following table. Each
case was run with its mutant applied by hand to a copy of the RTL, with the
RTL's own assertions left out as in sign-off's mutants, and failed. All twelve
runs pass on the unchanged RTL with its assertions. With these cases (commit
4382b8d) sign-off's bench passed 16 of 16 at the top, and its mutant check at
the top caught 30 of 30 and 19 of 20, the one survivor being 96, and at the
copy 28 of 30 and 20 of 20, the survivors being 9 and 12.

============ ========================================= ==================================================
Mutant       Change                                    Case that fails with it
============ ========================================= ==================================================
skc_top 24   u_part5 never drains a bank 0 entry       ``merge_drained`` in ``test=review``. After
             held in entry 29                          ``merge_deep`` on bank 0, probes under key parity
                                                       errors read each byte as the key SRAM holds it,
                                                       and those entries lack R and C.
skc_top 25   u_part4 misses an older bank 1 lookup     ``older_probe_offsets`` in ``test=errors``. One
             in R when the broadcast arrives           probe at every offset from a key set must delay
                                                       its commit by exactly two cycles at most (Block
                                                       Specification, section 6), and the mutant gives one.
skc_top 30   u_part0 keeps a change taken in the       ``sweep_change_refill`` in ``test=reset_core``.
             sweep after it is acknowledged            After the commit a refill of the frame installs
                                                       the change's byte and loses the R bit that the
                                                       copy's castout returned to memory.
skc_part 19  bank 0 drains wait while entry 25 holds   ``drain_behind_other_bank`` in ``test=review``.
             a bank 1 entry                            Bank 1, kept busy, holds entry 25 while bank 0 is
                                                       idle, and bank 0's bytes are then read under key
                                                       parity errors.
============ ========================================= ==================================================

The cases for 24 and 19 see the mutant only through the key parity errors
that the SRAM models inject. Without them both mutants change only when
entries drain, and the bench does not check drain timing. The case for 19
relies on the buffer layout that its traffic produces, so a change in drain
or allocation timing can take it out of reach while it still passes. The
survivors left are given in the following table.

============ ========================= ============================================
Level        Mutant                    Why no port shows it
============ ========================= ============================================
skc_part 9   gate B enable stuck at 1  power only, judged by the idle-power script
skc_part 12  duplicate merge entry     shows only on overflow, which no legal
                                       traffic reaches (DR-23)
skc_top 96   return_enable reset term  power only (the return gate's enable)
skc_top 97   return_enable outstanding power only (the return gate's enable)
============ ========================= ============================================

Sign-off draws its mutants itself, and a fault outside its draw can pass
every run. One such fault is the reset sweep ending after set fe instead of
ff (``sweep_set == 8'hfe`` in ``skc_part``): set ff of every bank keeps what
it held before a core reset. It passed every run of the bench of commit
062b497, since no run looked up a frame in set ff: neither the frame
pools nor the cases of any run name it. ``test=reset_core`` now ends with
the case ``sweep_clears_every_set``. It caches frames in sets 00, 01, 7f, 80, fe and
ff of both banks in every copy, resets the core for 16 cycles, and expects
each frame to miss after the sweep.

The fault is kept as ``tests/cases/mutant_sweep_last_set.patch``. ``make
bench-mutants``, in CI, builds the bench on a copy of the RTL with the patch
applied and passes only if ``test=reset_core`` fails with an error on a
frame of set ff. The following was run at the commit that added the case:

* With the fault, the run fails in every copy. Verilator starts the SRAM
  models at zero, and the copy answers the first fetch of a frame in set ff
  after the power-on sweep from that word, with a response that the bench
  finds malformed (cycle 5585). In a trial build, not committed, the tag SRAM models started at
  the swept word ``64'h8000_0000_8000_0000``. The frames were then cached,
  and the probes after the core reset hit in every copy (cycle 6467), which
  the case reports as misses expected.
* On the bench of commit 062b497 the target fails, since the run passes
  with the fault.
* The target's bad input, a patch that changes a comment alone
  (``tests/cases/mutant_comment_only.patch``), makes it fail with its own
  message, run as ``make own-bad-inputs`` runs it. That target was not run
  whole, since its idle-power case needs the copy's synthesis netlist,
  which the build at hand did not hold.
* ``make bench`` and ``make bench-b`` pass all 18 runs. Sign-off's function
  checks (``signoff run --only lock,design,bench,coverage,mutants`` on the
  RTL) pass at both levels, in a run beside the other checks and in CI on
  a clean clone of commit 6478f1c (10 of 10 steps, 13 min 1 s).
* The copy's bench passes 15 of 15 items and coverage 3 of 3. Its mutants
  are 28 of 30 and 20 of 20 in both runs, with survivors 9 and 12. Every
  verdict equals that of the same check at 062b497, and ``test=reset_core``
  catches control mutant 100 in both runs, as it did there.
* The top's bench passes 16 of 16 items and coverage 3 of 3. Its mutants
  are 30 of 30, and 18 of 20 in control in both runs, with survivors 96
  and 97, the return gate terms of the table above.
* 96's verdict varies between runs of the same check: of two runs on the
  bench of 062b497, one set it aside and drew another mutant in its place
  (19 of 20), and one left it a survivor (18 of 20). In each run that left
  it a survivor, the log of its set-aside analysis is empty. ``make
  gate-check`` catches both survivors.

Only ``test=reset_core`` catches the copy's control mutant 100
(``u_miss.fill_hit`` stuck at 1). It does so through a fill that arrives,
after the core reset in mid-traffic, for a miss sent before it, and no case
sends such a fill on purpose. A change to the traffic before that reset can
therefore put 100 out of reach while every run passes. For that reason the
new case stands at the end of the run, after the traffic.

3 Protocol Models
=================

make model passes both Murphi models, the message model in 170 s
(4,771,710 states) and the pipeline model in 179 s (4,201,882 states). Their
counterexamples and the bench case for each are listed in the Indigobird-SKC
Protocol Models document.
