.. ============================================================================
.. part_p9.rst  Partition at the 54% outline, run P9
.. ============================================================================

======================================
Partition at the 54% Outline, Run P9
======================================

1 Cause
=======

P8 was signed off at 50.2% utilization on a die of 13,388.5 um2, against the
specification's 54% and the die-area goal of 12,500 um2. The floorplan script
had allowed 15% for the growth from the scan netlist to routing and had set
the width to 3:2 of a height that the stacked tag SRAMs fix. P8 grew by 3.8%
(3,037.0 um2 of cells against 2,868.7 um2 and its 2% of spares), and its tap
model counted a tap every 25 um in every row where the checkerboard places one
every 50 um.

2 Fixes
=======

The floorplan script takes 4% for the growth and a tap every 50 um, keeps the
height of 350 rows (94.50 um) that the tag stacks and the M4 track grid set,
and takes the width that 54% then leaves (plan section 12.1). Both outline
checks now judge 54% within a point (outline.py, routed) and 1.5 points
(check_floorplan.py, placed) and the die-area goal of the locked limits. On
P8's databases both fail:

::

    OUTLINE FAIL: die 13388.5 um2 over the 12500 um2 goal; utilization 50.3% outside 53 to 55%
    check_floorplan: FAIL die area: 13388.5 um2 against at most 12500 um2
    check_floorplan: FAIL utilization: 49.3% of 13135 um2 against 54%

The timing views now carry the copy's derate and the top's clock transition
in their input checks (plan section 12.3).

3 Results
=========

P9 ran the frozen RTL (7007517) from the unchanged synthesis to the ECO'd GDS
and views on 8 threads. The figures are given in the following table, beside
P8's.

================================== ================== ==================
Figure                             P8                 P9
================================== ================== ==================
Die                                140.076 x 95.580   130.464 x 95.580
Die area                           13,388.5 um2       12,469.7 um2
Aspect                             1.466              1.365
Utilization, routed (outline.py)   50.3%              54.0%
Setup at placement, SS             not recorded       +26.1 ps
Router violations by iteration     8,715 to 0 in 8    8,178 to 0 in 7
Detailed route time                not recorded       58 min
ECO: setup, hold before it         n/r                -5.9 ps, +4.5 ps
ECO: nets rerouted                 n/r                76
Spares                             2.22%, 23.5 um     2.22%, 23.9 um
SLVT share                         0.4%               0.6%
Idle power (own script)            3.1% (P7)          3.1%, both gates shut
Scan chains                        4, 2,396 flops     4, 2,396 flops, clean
View insertion SS / TT / FF        305.2 / n/r / 174.7 252.1 / 177.7 / 136.3 ps
================================== ================== ==================

The views write 804 input checks a corner, each moved by the copy's own
derate and the top's clock transition; the largest move is +35.5 ps at SS
(``lk0_req[4]`` hold, falling).

4 Allow Endpoint
================

Revision B ORs the override into the allow term, which needs 150 ps of setup
slack at SS on the paths through it (plan section 12.5). The nets were found
with flow/skc_part/eco_b_nets.py, and the paths through each bank's allow
driver were timed with OpenSTA on sign-off's exported layout, its SS
parasitics and its effective constraints. P8's figures are from the same
method.

==================== ============================== ========== ==========
Bank                 Worst path through allow        P8         P9
==================== ============================== ========== ==========
0 (``_27897_``)      p_request[42] to entry_set     +121.0 ps  +188.4 ps
1 (``_28036_``)      p_request[39] to entry_set     +198.0 ps  +153.6 ps
==================== ============================== ========== ==========

Both banks meet the 150 ps in P9. The paths through the second use of allow
(allow AND store, ``_36570_`` and ``_35164_``) have +763.5 and +714.6 ps.

5 Sign-off
==========

A whole ``signoff run signoff/skc_part.toml -j 4 --record`` on P9, with the
bench that observes only the ports, gives SIGNOFF PASS (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable). An
earlier whole run on the same database failed its design check, because the
bench then reached inside the design, and its gate-level runs stopped on a
clock-gate name. The figures are given in the following table.

======================== ==================================================
Figure                   P9, sign-off
======================== ==================================================
Setup, SS / TT / FF      +6.8 / +198.2 / +289.5 ps
Hold, SS / TT / FF       +25.6 / +17.0 / +10.3 ps
Clock slew, TT           23.6 ps (at most 60)
Port register skew, SS   14.9 ps from the mean (at most 62.5)
Static drop, VDD / VSS   0.36% / 0.34% (at most 1.0%)
Power, SS, workload      21.301 mW
Die / cell area          12,470 / 3,044.2 um2
Mutants                  27 of 30, control 20 of 20
======================== ==================================================

::

    PASS  slack        36 of 36 items passed, 459 s
    PASS  drc          3 of 3 items passed, 4807 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS skc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not run on P9: flat timing with the top (no routed T6), the scan-chain flush
at the top, the four-state check on its netlist, and revision B.

6 Rebuilt from an Empty Build Folder
====================================

The machine that held P9's databases was replaced twice. On the second
replacement P9 was rebuilt from the committed files (``make part-views``,
8 threads, 62 minutes to the views) and signed off again under signoff 1.6d
(``signoff run signoff/skc_part.toml -j 4``, 56 minutes). The figures match
the first build's: setup +6.8 ps at SS, hold +25.6 / +17.0 / +10.3 ps at SS /
TT / FF, port registers within 14.9 ps of the mean, clock slew 23.6 ps,
static drop 0.36%, 21.301 mW, 12,470 um2 of die and 3,044.2 um2 of cells.
The mutant check caught 28 of 30 (two proved equivalent) and 20 of 20 in
control; the survivors are 9 (the core gate's enable stuck at 1, power only)
and 12 (the duplicate merge entry, shown only on overflow).

::

    PASS  equiv        6 of 6 items passed, 2945 s
    PASS  ir           2 of 2 items passed, 3194 s
    PASS  drc          3 of 3 items passed, 3243 s
    PASS  mutants      2 of 2 items passed, 3330 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS skc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
