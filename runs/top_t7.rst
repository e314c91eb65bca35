.. ============================================================================
.. top_t7.rst  Top level on P9's views, run T7
.. ============================================================================

===================================
Top Level on P9's Views, Run T7
===================================

1 Setup
=======

T7 is T6 (same synthesis, floorplan and placement, RTL
7007517, on P9's LEF, views and GDS, 8 threads) with a new tree step and the
global-route repair that T6 could not finish. The tree step was changed after
T6's tree report had shown where the top's skew came from.

The top's ungated flops (the synchronizers, ``regs``, the key-set ready flags
and the spare flops in the west column and along the spine) hung on branch
nets of the stock tree that ran from the die's middle to its edges. One such
net in the west column drove six flops and two balance buffers over about
170 um, with 150 to 224 ps of clock slew at its far pins and 48 ps of wire
delay at every corner. The balance step matches groups at SS, where cell
delay dominates, so at FF the wire kept these flops 77 ps after the mean.

Each free flop more than 30 um from the driver of its clock net now gets a
leaf of its own. Such flops are grouped by 15 um square, and each group gets a
BUFx4 at its centre, fed from the nearest ungated tree buffer whose arrival
leaves room below the latest clock group, with a repeater every 50 um of the
path. The balance step then delays the new leaves like any other group, and
tree buffers left without a load are removed.

2 Clock Tree
============

The step made 18 leaves with 22 buffers and removed 6 tree buffers that
served only far flops. The balance step needed 163 delay buffers (T6: 275).
The figures below are from the flow's tree report on the placed database.

=========================== =============== =============== ===============
Tree report (placement)     T6 SS           T7 SS           T7 FF
=========================== =============== =============== ===============
Top registers (1,468)       820.7..881.9    816.7..859.0    460.2..503.4
Copy view insertion         283.3           283.3           152.7
Copy leaves - top mean      -7.5            +1.7            -12.7
Skew across the hierarchy   61.2            42.3            43.2
Tree buffers                367             363             363
=========================== =============== =============== ===============

T6 read 94.7 ps across the hierarchy at FF. The worst clock slew at a top
flop fell from 224 ps to 54 ps (SS, placement estimate). After the tree's
own repair setup read +14.2 ps and hold +11.1 ps (T6: +12.2 and -7.7 ps).

3 Global Route with 60 ps of Key-Set Margin
===========================================

Global routing of the tree's database ended with no overflow (255,293 um,
13,273 nets) after 18 extra passes. Before repair setup read -35.7 ps and
hold -18.5 ps. The slew repair buffered 381 nets (701 buffers). With the
groups released, the hold repair placed every buffer it made (T6's
failure), found 815 endpoints and took 27 to 31 minutes, most of it on
``g_ks_in[1].u_ks_in/held[10]/SI`` at -40.7 ps, and ended at -3.3 ps within
its margins.

Two later steps did not finish. The second slew repair, with each repeater
routed incrementally, ran over 20 minutes without output and was removed.
The incremental route of the repaired nets then ran 27 minutes in the maze
router's overflow passes, again without output, also with its passes
bounded to 10. The flow now writes the repaired database and routes it
afresh (``grt_resume.tcl``). That route showed the cause:

=========================== =============== ===============
Global route                before repair   after repair
=========================== =============== ===============
Nets                        13,273          17,458
Wire length                 255,293 um      347,689 um
Overflowed edges            0               332 (max 2)
Worst slew (estimate)       n/a             2,740 ps
Worst setup (estimate)      -35.7 ps        -3,127 ps
=========================== =============== ===============

The repairs had added 4,185 nets, of which 701 came from the slew repair
and the rest from the hold repair on the key-set paths, which the 60 ps of
extra uncertainty on the 376 held registers asks for. They sit in the key-set regions of the spine, whose
buses were already the die's most crowded, and the router detoured the
spine's other nets (``u_ks_arb``, ``u_kc_bcast``) around them. The detailed
route on that guide was stopped. The margin is now 40 ps, which covers the
39.1 ps that T5 lost at FF, where hold binds.

4 Global Route with 40 ps of Key-Set Margin
===========================================

With the margin at 40 ps the hold repair found 811 endpoints and ended with
every hold slack above its margins in 689 s (RSZ-0032: 605 hold buffers).
The fresh global route of the repaired database then had no overflow.

=========================== =============== =============== ===============
Global route                before repair   60 ps margin    40 ps margin
=========================== =============== =============== ===============
Nets                        13,273          17,458          16,075
Wire length                 255,293 um      347,689 um      261,460 um
Overflowed edges            0               332             0
Worst setup (estimate)      -35.7 ps        -3,127 ps       +1.1 ps
Worst hold (estimate)       -18.5 ps        n/a             +4.1 ps
Slew over 320 ps            n/a             many, to 2,740  none
=========================== =============== =============== ===============

5 Detailed Route
================

The detailed route of the 40 ps database converged slowly against T5's, as the
markers after each iteration show.

=========================== ======= ======= ======= ======= ======= =======
Router markers (iteration)  0       2       3       4       6       7
=========================== ======= ======= ======= ======= ======= =======
T7                          9,669   3,503   1,868   1,510   1,060   934
T5                          6,816   1,530   504     281     93      60
=========================== ======= ======= ======= ======= ======= =======

The router's report at iteration 5 (1,172 markers: 704 shorts, 240
end-of-line keep-outs, 79 spacing) had two hot spots. About 500 lay in the
west column (x < 25 um, y = 25 to 100 um), shorts between west-end cells'
pins and wires and an M1 to M4 obstruction at x = 0 to 0.54 um, y = 0 to
95.58 um. That obstruction, and a second at x = 129.9 um over the south
strip, were copy edge strips made when the floorplan step sourced the
routing setup before the copies were placed, so they stood at the copies'
origin. The routing setup now makes strips only for placed copies and
removes any outside them (8 removed on T7's tree database). The other hot
spot, about 340 markers, lies in the spine's centre (x = 300 to 325 um),
where the key-set buses meet the arbiter.

The route was stopped after its seventh iteration and the route stage
started again with the corrected setup.

6 Route Stage Again
===================

With the stale strips removed (FLW-0921: 8 obstructions), the route stage
ran again from the same tree. The hold repair added 791 buffers in 704 s,
and the fresh global route had no overflow (261,128 um), with -14.1 ps of
setup, -10.1 ps of hold and one slew over 320 ps (``output2307/A``, 343 ps)
on its estimate, against +1.1 ps, +4.1 ps and none before. The detailed
route then read 8,088, 3,061, 3,084 and 1,429 markers after its iterations
0 to 3 (first run 9,669, 7,090 at half of 1, 3,503 and 1,868), against T5's
6,816, 1,742, 1,530 and 504, so it still converges more slowly than T5. In the first
run's report the remainder lay in the spine's centre, where the key-set
buses meet the arbiter. The repaired database holds 1,799 hold buffers, but
only 48 of them at x = 300 to 325 um; they cluster in the west column (270)
and at the channel mouths beside x = 138 um (306) and x = 416 um (279).
The router's markers after its iterations 0 to 14 were 8,088, 3,061,
3,084, 1,429, 852, 610, 493, 452, 396, 296, 212, 159, 115, 86 and 85, at 10
to 16 minutes an iteration on 8 threads, so the count had stalled near 85
with six iterations to go.

The marker report after iteration 10 (212 markers) was read by type, layer
and place: shorts 64, end-of-line keep-outs 60, rechecks 33 and spacing 29;
M2 92, M4 54 and M3 49. They lay in two places on the spine: x = 300 to 325
um, y = 100 to 125 um (118 markers), inside the centre region, and x = 175
to 225 um (76), around the west repeater region. A bin probe of the routed
cells over 10 um squares gave 65 to 71% cell area and about 23 pins a
square um in exactly those squares, the densest of the die (T5 had similar
squares at x = 320 to 350 um). The centre region had been sized at 47% of
its rows in synthesized cells, the repeaters at 29 to 39%; scan, the tree's
buffers and the hold repair then filled them.

7 End of the Run
================

The machine that held the run was replaced during iteration 15, and the
run's databases and reports were lost with it; no routed T7 database, GDS
or sign-off result exists. Two changes came from this run: the centre and
repeater regions are a third wider (64 and 32 um in place of 48 and 24),
and what the router leaves goes to a stage of its own that reroutes the
nets named by each marker and those with wires within 1 um of one
(``drc_repair.tcl``). The next top run (T8) takes both.
