.. ============================================================================
.. README.rst  Run table of both levels
.. ============================================================================

====================
Indigobird-SKC Runs
====================

1 Run Table
===========

The table below lists every flow run that decided something, newest last.
Slack is setup at SS 0.63 V 100 C with 5% OCV and the specification's
uncertainty. Before the clock tree, clocks are ideal, so hold, overflow and
DRC are not yet measured (n/m). Area is standard-cell area without taps and
macros.

======= ============ ========== ================= ========= ======== ======= ========== ========= ========== ============
Run     Level        RTL        Stage reached     WNS (ps)  TNS (ps) Hold    Overflow   DRC count Area (um2) Record
======= ============ ========== ================= ========= ======== ======= ========== ========= ========== ============
P1      skc_part     a7cac68    detailed place    +19.5     0        n/m     n/m        n/m       n/r        part_place
P2      skc_part     a7cac68    detailed place    +63.9     0        n/m     n/m        n/m       n/r        part_place
P3      skc_part     17dcd1d    detailed place    +37.3     0        n/m     n/m        n/m       2,522      part_place
T1      skc_top      17dcd1d    detailed place    +113.5    0        n/m     n/m        n/m       1,152      top_place
P4      skc_part     17dcd1d    routed, GDS       -4.6      -4.6     +10.6   0          2         2,631      part_route
P5      skc_part     e77825c    detailed place    -23.2     -453.4   n/m     n/m        n/m       2,868      part_depth48
T2      skc_top      e77825c    global route      -299.9    n/r      -272.6  0          n/m       1,636      top_route
P6      skc_part     9a2e85d    detailed place    +26.7     0        n/m     n/m        n/m       2,883      part_p7
P7      skc_part     7007517    routed, ECO, GDS  +5.5      0        +10.0   0          0         2,989      part_p7
T3      skc_top      7007517    routed, GDS       -7.9      -15.1    -190.9  0          112       1,578      top_p7
P8      skc_part     7007517    P7 + spare ECO    +5.5      0        +10.0   0          0         3,047      part_p7
T4      skc_top      7007517    global route      +3.1      0        +3.5    0          n/m       n/r        top_t4
P8r     skc_part     7007517    P8 rebuilt        +5.5      0        +10.0   0          0         3,047      top_t5
T5      skc_top      7007517    routed, GDS       +1.6      0        -23.1   0          0         1,533         top_t5
P9      skc_part     7007517    routed, ECO, GDS  +6.8      0        +10.3   0          0         3,044      part_p9
T6      skc_top      7007517    global route      -34.7     n/r      -176.5  0          n/m       n/r        top_t6
P9B     skc_part     7007517    P9 + revision B   +7.0      0        +10.3   0          0         3,044      part_p9b
T5B     skc_top      7007517    T5 + revision B   n/m       n/m      n/m     n/m        291       n/r        top_t5b
T7      skc_top      7007517    detailed route    -14.1     n/r      -10.1   0          85        n/r        top_t7
T8      skc_top      7007517    detailed route    -6.2      -17.0    +5.8    0          2,386     n/r        top_t8
T9      skc_top      7007517    global route      n/m       n/m      n/m     19         n/m       n/r        top_t9
T10     skc_top      7007517    routed, GDS       -18.7     n/r      +1.4    0          9         1,730      top_t9
T11     skc_top      7007517    routed, GDS       -36.3     n/r      +0.3    0          38        n/r        top_t11
T12     skc_top      7007517    routed, GDS       -49.2     n/r      +6.8    0          0         1,852      top_t11
T12B    skc_top      7007517    T12 + revision B  -49.2     n/r      +6.6    0          0         n/r        top_t11
T13     skc_top      7007517    routed, GDS       -32.2     n/r      +0.07   0          1         n/r        top_t11
T14     skc_top      7007517    routed, GDS       -27.0     n/r      -7.0    0          0         n/r        top_t13e
T13E    skc_top      7007517    T13 + timing ECO  +1.3      0        +5.1    0          0         1,891      top_t13e
T14E    skc_top      7007517    T14 + timing ECO  +1.0      n/r      +2.6    0          n/m       n/r        top_t13e
T13EB   skc_top      7007517    T13E + revision B +0.5      0        +4.9    0          0         1,891      top_t13e
R1      both         7007517    P9, T13E, B again +1.3      0        +5.1    0          0         n/r        release_1_0
R2      both         7007517    P9, T13E, B again +1.3      0        +5.1    0          0         n/r        handoff_review
R3      both         7007517    P9, T13E, B again +1.3      0        +5.1    0          0         n/r        release_1_1
P10     skc_part     d22987a    routed, ECO, GDS  +8.8      0        +11.6   0          0         3,016      repair_r4
P10B    skc_part     d22987a    P10 + revision B  -55.4     n/r      +11.5   0          0         3,016      repair_r4
T15     skc_top      d22987a    global route      -8.9      -46.0    -17.6   0          n/m       n/r        repair_r4
P11     skc_part     d22987a    routed, ECO, GDS  +6.6      0        +10.6   0          0         3,016      repair_r5
P11B    skc_part     d22987a    P11 + revision B  +6.3      0        +10.7   0          0         3,016      repair_r5
T16     skc_top      d22987a    global route      -7.0      -7.0     +5.4    0          n/m       n/r        repair_r5
T16     skc_top      d22987a    routed, GDS       -66.3     -80.0    -21.9   0          5         n/r        repair_r5
T16E    skc_top      d22987a    T16 + timing ECO  -15.3     -15.3    -7.6    0          0         n/r        repair_r6
T16E2   skc_top      d22987a    T16E + 2nd ECO    -5.6      -5.6     +1.4    0          0         n/r        repair_r6
T16E3   skc_top      d22987a    T16E + 2nd ECO    +3.6      0        +2.2    0          0         n/r        repair_r6
T16E4   skc_top      d22987a    T16E + 2nd ECO    +3.6      0        +2.2    0          0         1,836      repair_r6
T16E4B  skc_top      d22987a    T16E4 + rev. B    +3.6      0        +2.2    0          0         1,836      repair_r6
P12     skc_part     d22987a    P11 + SRAM swaps  +7.9      0        +10.6   0          0         3,016      repair_r7
P12B    skc_part     d22987a    P12 + revision B  +7.9      0        +10.7   0          0         3,016      repair_r7
T16E4M  skc_top      d22987a    T16E4 + P12 GDS   +3.6      0        +2.2    0          0         1,836      repair_r7
T16E4MB skc_top      d22987a    T16E4M + rev. B   +3.6      0        +2.2    0          0         1,836      repair_r7
R8      both         d22987a    R7's four again   +3.6      0        +2.2    0          0         n/r        signoff_r8
======= ============ ========== ================= ========= ======== ======= ========== ========= ========== ============

The areas of P1 and P2 were not recorded (n/r). P4's hold is the worst of SS
and FF, from extracted parasitics, and its DRC count is the router's markers. P5 is the copy at
``MERGE_DEPTH`` 48. P7's figures are signoff's, from its whole run (SIGNOFF
PASS), and its area leaves out 48.3 um2 of taps.
P8 is P7's routed database through the ECO stage with the spare top-up; its figures are signoff's (SIGNOFF PASS) and its area counts every standard cell but taps, fill and decaps, as the spare check does.
T3 used P7's views and GDS. Its figures are signoff's (whole run, SIGNOFF FAIL), its TNS the flow's final report, and its DRC count the deck's.
T4 used P8's views and GDS; its figures are the flow's own after the repair on global-route parasitics, and its detailed route stood at 352 router violations after iteration 13 when the machine was shut down; it has no routed database.
P8r is P8 rebuilt from an empty build folder for T5, with the same figures under a whole signoff run (SIGNOFF PASS).
T5 used P8r's views and GDS. Its figures are signoff's, from its whole run on the flow's routed database (SIGNOFF FAIL); hold is the worst corner's (SS), and its DRC count the deck's on the 264 of 1,320 windows that the run drew (the router left one M2 spacing violation).
P9 is the copy at the 54% outline (12,469.7 um2); its figures are signoff's, from its whole run, and its area counts every standard cell but taps, fill and decaps.
P9B is P9's routed database through revision B's metal-only ECO; its figures are signoff's, from its whole run (SIGNOFF OPEN, equivalence of four parity registers undecided).
T5B is the top's revision B ECO tried on T5's routed database, stopped after the router's first iteration; its DRC count is the router's.
T7 is T6's placement with a new tree; its figures are the fresh global route's estimate after repair and the router's markers after its iteration 14; the machine was replaced during iteration 15 and the run's results were lost.
T8 is T7's outline with wider spine regions and a new tree; its figures are the fresh global route's estimate after repair and the router's markers after iteration 17, where the diverging route was stopped.
T9 is T8 with the centre region's cells spread evenly; its first global route overflowed (19 edges) and the stage stopped.
T10 is T8 with the centre region's cells spread half way; its figures are signoff's, from its whole run on the router's database (SIGNOFF FAIL), hold the worst corner's (FF), and its DRC count the router's markers (the deck found 6 on the windows it drew). Its first routed database was lost to a stage-result flaw and the route was run again with the same figures.
T11 is T10 with the layer capacitances of the estimate, the repeater-aware far-flop test, the copies' leaves aimed 20 ps late and spares at 3.5%; its figures are signoff's from a run of slack, clocks, electrical and ir only, hold the worst corner's (FF), and its DRC count the router's markers.
T12 is T11 with the centre's supply stacks thinned and the copies' inputs repaired for hold without the clock's uncertainty; its figures are signoff's, from its whole run (SIGNOFF FAIL on setup and slew at SS only) on its routed database with 16 supply shapes put back by hand after its final report's grid check failed; hold is the worst corner's (FF), DRC the deck's (0) and the router's (0).
T12B is T12's routed database through the top's revision B metal-only ECO (34 nets rerouted, router ending with no marker); its figures are signoff's from its whole run.
T6 used P9's views at the new block outline; its figures are the flow's before the repair on global-route parasitics, which stopped on unplaceable hold buffers at the west end, so it has no routed database.
T1 and T2 used stand-in views of the partition made from P3's placed
database, with the partition's clock latency set to zero. T2's slack is that
of the stopped repair on global-route parasitics.
T13's figures are signoff's, from its whole run (SIGNOFF FAIL); hold is the worst corner's (FF), and its DRC count the router's.
T14 is T13's tree through the global route with the constraints read again on each route; its figures are the flow's final report, which still counts the port budgets from the register named on the global route.
T13E is T13's routed database through the timing ECO; its figures are signoff's, from its whole run (SIGNOFF PASS), hold is the worst corner's (FF), and its area is sign-off's standard-cell area.
T14E is T14's routed database through the same ECO; its figures are sign-off's slack and electrical checks alone (one slew miss at SS).
T13EB is T13E through the top's revision B ECO; its figures are signoff's, from its whole run (SIGNOFF OPEN on the copy's revision B only).
R1 is the release run, one ``make signoff`` from a clean checkout of commit ae852fb; it rebuilt P9, P9B, T13E and T13EB and gave their figures again (the row shows the top's; the copy's are P9's).
R2 rebuilt the same four databases from a clean checkout of commit d7894d3 on a slower machine, with the steps after the copy's views run by hand; its figures are sign-off's timing group on the top and the copy's whole runs, and it carries the shift-mode flat timing, the SRAM margins and the read-back of the delivered views.
R3 is release 1.1's ``make signoff`` of commit 4f37070 on R2's databases (every flow stage up to date by content); every step passed, its figures equal R1's, and the top's views were written from flat timing.
P10 is the copy of the repaired RTL (run R4); its figures are signoff's, from its whole run (SIGNOFF PASS). P10B is P10 through revision B's metal-only ECO; its figures are signoff's (SIGNOFF FAIL on setup at SS, bank 0's allow path through the override, and OPEN on the equivalence tool row). T15 is the top of the repaired RTL on P10's views; its figures are the flow's estimate on the fresh global route after the repairs; its detailed route was stopped before it ended, and the top was rebuilt on P11 (T16).
P11 is P10's placement rebuilt from the clock tree with the allow margin in the copy's repairs (run R5); its figures are signoff's, from its whole run (SIGNOFF PASS). P11B is P11 through revision B's metal-only ECO; its figures are signoff's, from its whole run (SIGNOFF OPEN on the equivalence tool row only). T16 is the top of the repaired RTL on P11's views; its first row gives the flow's estimate on the fresh global route after the repairs, its second the flow's final report on extracted parasitics and the router's markers.
T16E is T16 through the timing ECO (run R6); its slack and hold are signoff's slack check (the run was stopped before its verdict), its TNS the flow's final report, its DRC count the router's. T16E2 and T16E3 are T16E through the second ECO at commits a0f08ad and 2e6f1c9, with sign-off's slack check (both runs stopped: T16E2 on setup, T16E3 on the grid check); T16E4 is the same stage at commit b9d32cd; its figures are signoff's, from its whole run (SIGNOFF PASS), hold is the worst corner's (FF), DRC the deck's on the 247 of 1,232 windows it drew, and its area is sign-off's standard-cell area. T16E4B is T16E4 through the top's revision B ECO; its figures are signoff's, from its whole run (SIGNOFF OPEN on its levels check only, which reads P11B).
P12 is P11 with seven RVT gates on its SRAM input paths swapped to LVT by ``make part-sram`` (run R7), which the SRAM margin estimate had asked for; its figures are signoff's, from its whole run (SIGNOFF PASS). P12B is P12 through revision B's metal-only ECO; its figures are signoff's, from its whole run (SIGNOFF OPEN on the equivalence tool row only). T16E4M is T16E4's database with its GDS streamed again with P12's (``make top-merge``); its figures are signoff's, from its second whole run (SIGNOFF PASS; the first failed only levels, having started before P12's run ended). T16E4MB is T16E4M through the top's revision B ECO with P12B's GDS; its figures are signoff's, from its second whole run (SIGNOFF OPEN on its levels check only, which reads P12B; the first failed only levels, having started before P12B's run ended).
R8 is the four whole sign-off runs of commit 9ebf350, whose bench runs each test in a process of its own, on R7's databases P12, P12B, T16E4M and T16E4MB; every figure equals R7's (the row shows the top's; the copy's are P12's), apart from T16E4MB's control mutants, 19 of 20 against R7's 20 of 20.

2 Function Runs
===============

The functional runs have a record of their own (function). The pictures
skc_part_placed.png and skc_top_placed.png show P3 and T1.
