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

The survivors left are a one-cycle later effect of CTRL.HOLD, which the
specification does not time, merge-buffer entries above 26 in one bank, which
the high-water drains keep from being reached, a duplicate merge entry that
shows only on overflow, and power-only clock-gate enables.

3 Protocol Models
=================

make model passes both Murphi models, the message model in 170 s
(4,771,710 states) and the pipeline model in 179 s (4,201,882 states). Their
counterexamples and the bench case for each are listed in the Indigobird-SKC
Protocol Models document.
