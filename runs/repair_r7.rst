.. ============================================================================
.. repair_r7.rst  SRAM input margin on the routed copy
.. ============================================================================

=====================================================================
SRAM Input Margin on the Routed Copy (R7)
=====================================================================

1 What Was Run
==============

R6 left one target of the plan missed: the copy P11 failed the project's
SRAM margin estimate (``make sram-margin``). With the SRAMs' typical view
scaled to SS by the kit's SRAM device factor (1.473), the setup check at
the SRAM inputs grows from sign-off's 55.0 ps (typical plus 10%) to 73.7
ps, and the paths into the upper tag SRAMs' addresses read -12.1 ps at the
copy (7 endpoints) and -12.0 ps flat with T16E4. Sign-off's own view gave
them +6.6 ps.

R7 ran in R5's clone (/work/rel) on R5's and R6's build, under signoff
1.6d, at commit 6962a64. It adds one stage to the copy, ``make part-sram``
(``flow/skc_part/sram_inputs.tcl``), after its timing ECO, and one to the
top, ``make top-merge``, after its second ECO. The copy's later stages,
revision B, sign-off, the own checks and the hand-off read the new stage's
``sram`` variant.

=============================================== ======== ==========================================
Step                                            Minutes  Result
=============================================== ======== ==========================================
``make part-sram`` on P11 (P12)                 5        7 threshold swaps, SRAM input setup -12.1
                                                         to +7.2 ps with the scaled check
``make part-views``                             2        LEF and the three timing views byte for
                                                         byte as P11's
``make top-merge`` (T16E4M)                     0.5      T16E4's GDS streamed again with P12's
``make part-eco-b`` on P12 (P12B)               21       26 nets rerouted, no cell added, removed,
                                                         resized or moved (as P11B)
``make top-synth-b top-eco-b`` (T16E4MB)        26       34 nets rerouted, no cell added, removed,
                                                         resized or moved (as T16E4B)
signoff ``skc_part`` on P12                     111      SIGNOFF PASS, 28 passed
signoff ``skc_part_b`` on P12B                  114      SIGNOFF OPEN, 28 passed, open: equivalence
signoff ``skc_top`` on T16E4M                   179      SIGNOFF FAIL, 28 passed, failed: levels
                                                         (started before P12's run had ended)
signoff ``skc_top_b`` on T16E4MB                175      SIGNOFF FAIL, 29 passed, failed: levels
                                                         (started before P12B's run had ended)
signoff ``skc_top`` on T16E4M, again            96       SIGNOFF PASS, 29 passed
signoff ``skc_top_b`` on T16E4MB, again         170      SIGNOFF OPEN, 29 passed, open: levels
=============================================== ======== ==========================================

The first four sign-off runs ran at ``-j 4`` side by side with ``--record``;
the top's runs again at ``-j 6`` (T16E4M) and ``-j 3`` (T16E4MB).

2 The Swaps
===========

``sram_inputs.tcl`` reads the copy's routed database with its extracted
SPEF at both corners and the flow's constraints, and scales the SRAMs'
setup check by the late factor that ``sram_margin.py --print-factors``
derives from the kit, as the estimate does. It then takes the worst path
into an SRAM input and gives its slowest RVT gate the LVT cell of the same
footprint, until that path has 5 ps to spare, and undoes any swap that
lowers the design's worst hold slack. Flops, clock gates, spares and
do-not-touch cells are left alone, and so is every cell on a path from an
input port or to an output port, and every cell that shares a net with
one. Placement and wires stand, so the flow's final report and GDS follow
without routing.

The first version left out only the cells on boundary paths. Its five
swaps moved four input setup checks of the copy's view (``kcb_data``) by
1 fs, because an LVT input loads its net differently from the RVT one and
so moves the slew on it, and the top's synthesis stage hashes the views.
With the neighbours left out too, the views are equal byte for byte, and
every stage of the top from synthesis to the second ECO read "up to
date". The swaps of P12, from the stage's report:

=============== ============ ========= ======================================== ============
Cell            From         Delay     Path to                                  Slack before
=============== ============ ========= ======================================== ============
``_22494_``     OR5x1 RVT    75.7 ps   bank 0 upper tag, ``addr_in[0]``         -12.1 ps
``_23202_``     AO21x2 RVT   110.1 ps  bank 1 upper tag, ``addr_in[3]``         -11.8 ps
``_23162_``     AO21x2 RVT   115.2 ps  bank 1 upper tag, ``addr_in[5]``         -10.3 ps
``_23142_``     AO21x2 RVT   110.2 ps  bank 1 upper tag, ``addr_in[6]``         -3.2 ps
``_22533_``     OR4x1 RVT    59.3 ps   bank 0 upper tag, ``addr_in[0]``         -3.1 ps
``_22450_``     OR4x1 RVT    95.6 ps   bank 0 upper tag, ``addr_in[0]``         -2.6 ps
``_22560_``     OR5x1 RVT    92.5 ps   bank 0 upper tag, ``addr_in[0]``         +0.1 ps
=============== ============ ========= ======================================== ============

The stage's session read hold 8.7 ps before and after (the flow's
parasitics at the fast corner), and 2,484 cells on boundary paths.

The stage first wrote its SDC from its own session, which carried the
scaled check (``set_timing_derate -cell_check -late 1.4732`` on the SRAMs)
into the flow's final report and into the copy's revision B stage. Commit
e99b649 keeps the input's SDC instead. The stage run again at that commit
in a scratch build from P11's ECO result gave the same database, DEF and
netlist byte for byte, the same GDS (``strmcmp``), the same SPEF but for its
date, and the ECO's SDC. ``eco_b.tcl`` has no timing command, so P12B's
layout does not depend on the SDC. R7's build keeps the stamps of commit
6962a64, so its next ``make`` runs ``part-sram`` and what follows it again.

3 The Top's GDS
===============

The top's GDS holds the copy's layout as it was when the top was streamed,
and no stage of the top hashed the copy's GDS. ``make top-merge``
(``flow/top_merge.mk``) streams the top's GDS again from its own DEF with
the copy's present GDS, and hashes that GDS with the second ECO's stamp.
It is included ahead of ``flow/top.mk`` and gives it the copy's final GDS,
because ``top.mk`` and ``top_eco2.mk`` are inputs of the top's stage hashes
and an edit of either would have made the unchanged top run again from
synthesis. Revision B's top merges the copy's revision B GDS in its own
stage, which hashes the copy's revision B stamp, and so ran again.

4 Results
=========

P12's whole run read SIGNOFF PASS with 28 checks passed. Its figures went to
``runs/signoff.csv``: setup +7.9 ps at SS (now ``u_kchg.input_data[11]`` to
``u_xbar.back[87]``; P11 +6.6 ps at the upper tag SRAM's address), +192.7
ps at TT and +272.6 ps at FF; hold +30.4 / +22.2 / +10.6 ps at SS / TT /
FF; die 12,428.5 um2, standard-cell area 3,015.6 um2 as P11's, 21.3 mW,
drop 0.356% (VDD) and 0.339% (VSS), mutants 28 of 30 and 20 of 20. P12B's
whole run read SIGNOFF OPEN with 28 checks passed and equivalence open on
the 'tool:' row (the same four parity registers undecided): setup +7.9 ps
at SS, hold +10.7 ps at FF, frozen items held, mutants 28 of 30 and 19 of
20. ``make equiv-rest`` proved the four points unsatisfiable at 692,224
conflicts on average (119.4 s).

The top's first runs read SIGNOFF FAIL on the levels check alone: T16E4M
with 28 checks passed, T16E4MB with 29. Both started while the copy's run
of the same revision was still going, and the levels check, which needs
the copy's own run to have judged the copy's GDS, found none
(``no run of its own has judged this GDS``). Power and drop then counted
the top's own cells only (1.727 mW, 0.41% of drop). Run again once the
copies' runs had ended, the levels check alone read PASS for T16E4M and
OPEN for T16E4MB (``build/signoff/skc_part_b/report.json says OPEN``).
Every other check of both runs passed with R6's timing: setup +3.6 ps at
SS (``core5_fill_valid``), +181.6 / +183.5 ps at TT and +269.4 ps at FF,
hold +7.5 ps at SS, +4.3 / +6.1 ps at TT and +2.2 ps at FF
(``core6_lk1_req_valid``), DRC clean on the 247 of 1,232 windows that the
deck drew, mutants 30 of 30 and 18 of 20 (T16E4M; survivors 96 and 97 as in
R6) and 30 of 30 and 20 of 20 (T16E4MB, two set aside). Both top runs were
started again from the start with the copies' runs complete.

T16E4M's second whole run (``signoff run signoff/skc_top.toml -j 6
--record``, started once P12's had ended) read SIGNOFF PASS with 29 checks
passed in 96 minutes. Its levels check read P12's PASS, so power and drop
count the copies again: 172.1 mW, drop 1.40% (VDD) and 1.57% (VSS), as
R6. Timing and DRC read as in the first run. Its mutant draw caught 30 of
30 and 19 of 20 in control: 96 was proved equivalent this time, and 97
(``outstanding != outstanding_relay`` stuck at 1) survives as in R6. Both
hold the return gate of ``u_kc_commit`` open and change no output. The own
check ``make gate-check`` (commit f51f387) catches both outside sign-off,
whose bench may not reach inside the design. Read afterwards from that
run's setup reports, the worst ``hclk`` path is ``ahb_ready`` into the AHB
capture gate's enable check: +870.8 ps at SS, +970.1 ps at TT and +1,027.5
ps at FF.

T16E4MB's second whole run (``-j 3``, beside CI on a clean clone) read
SIGNOFF OPEN with 29 checks passed in 170 minutes, open only on its levels
check, which reads P12B's OPEN. Its figures are the first run's: setup +3.6
ps at SS, hold +2.2 ps at FF, frozen items held, DRC clean on the drawn
windows, mutants 30 of 30 and 20 of 20, and with the copies counted again
171.6 mW.

Own checks on R7's databases (sign-off's netlists and SPEF, the top's from
its first runs):

================================= ============================================================
Check                             Result
================================= ============================================================
``make sram-margin``              PASS: SRAM input setup +7.2 ps at SS with the scaled SRAMs
                                  (+25.9 ps with sign-off's view), copy and flat; R stage +51.7
                                  ps; hold +10.6 ps at the SRAM inputs and +149.4 ps behind the
                                  outputs at FF
``make sram-margin-b``            PASS: +6.9 ps at the SRAM inputs, +51.4 ps at the R stage
``make targets-part``             PASS: utilization 53.9%, aspect 1.360, die 12,428.5 um2; SLVT
                                  0.6%; spares 2.22%, every flop within 23.6 um
``make targets-top``              PASS: channels 11.88 um; SLVT 0.0% top, 0.6% overall; spares
                                  2.08% within 27.0 um
``make allow-budget``             PASS: +161.5 ps (bank 0), +185.0 ps (bank 1)
``make idle-power``               PASS: one copy idle at 3.2% of full load
``make scan-shift``, ``-b``       PASS: 4 chains (2,396 flops) and 37 chains (20,698 flops)
``make xcheck``, ``-b``           PASS: 37,475 control samples known, RTL and both netlists
``make flat-timing-b``            PASS: every sink clocked, skew within 100 ps, no negative
                                  slack across the boundary (hold +3.8 ps at FF)
``make xor-base``                 PASS: 16 of 16 base layers equal, P12 against P12B and T16E4M
                                  against T16E4MB
``make equiv-rest``               PASS: the four points unsatisfiable (119.4 s)
``make handoff``                  views of both levels and revisions built (40 minutes)
``make handoff-readback``         PASS: 24 of 24 combinations within 1.0 ps of sign-off
``make handoff-identity``         PASS
``make handoff-views-check``      PASS: views within 5 ps of netlist timing
``make gate-check``               PASS on the RTL (69 gates watched, 65 on the core clock); its
                                  two bad inputs fail as expected, and the mutant build fails on
                                  96 and 97 (run in a scratch build at commit f51f387's bench)
``make flat-timing``              PASS (second attempt, ``--jobs 2``): skew 81.9 ps (SS) and 67.8
                                  ps (FF), setup +7.1 ps, hold +19.9 ps (SS) and +4.0 ps (FF)
                                  across the boundary, as R6
``make idle-power-block``         PASS (second attempt): 6.0% of full load at SS (2.48 mW idle),
                                  69 of 69 gates shut in the idle window
================================= ============================================================

5 What Failed or Was Not Run
============================

- The first ``make flat-timing`` stopped when the kernel's out-of-memory
  killer ended one of its four ``sta`` sessions (SS, shift), with four
  sign-off runs and the revision B checks beside it. The first ``make
  idle-power-block`` was stopped by hand for the same reason. Both ran again
  with the same inputs, flat timing with two sessions at a time, and
  passed.
- The flat timing, idle power and hand-off read-back steps read the top's
  netlist, SPEF and report from the top's first R7 runs, saved before the
  runs started again; the runs again judge the same databases.
- CI (``.ci/run`` on a clean clone of commit 87b48b0, empty home) passed
  its 9 steps in 44 minutes on this machine, beside T16E4MB's second run.
- ``make gate-check`` ran in a scratch build, not in R7's clone, whose
  sign-off runs used the bench of commit 6962a64 (the check's commit adds a
  dormant test to that bench and changes none of its runs).
- R7's build keeps the stage stamps of commit 6962a64 (section 2).
