.. ============================================================================
.. top_t9.rst  Top level with the centre region spread, runs T9 and T10
.. ============================================================================

==========================================================
Top Level with the Centre Region Spread, Runs T9 and T10
==========================================================

1 Setup
=======

T9 and T10 are T8 (RTL 7007517, P9's views and GDS, the same floorplan,
8 threads) with one step added before the placement's legalization
(``spread_centre.tcl``), which moves the cells of the spine's centre region
along their rows. Both ran beside T8's detailed route, in a build folder of
their own.

2 T9: Even Fill
===============

T9 shared out the free space of every row of the region evenly between its
cells, keeping each cell's row and order. A first version moved cells along
x only, off the rows; the legalizer then piled them at both ends of the
region (70% and 64% in the 5 um bins at x = 275 and 330 um, 4% between),
and was replaced before the run by one that keeps rows and sites.

=================== ================= =================
Placed, 5 um bins   T8                T9
=================== ================= =================
Densest bin         61.8%             40.8%
Pins per um2, most  19.9              14.2
Legalized HPWL      218,417 um        224,789 um
Setup at placement  +71.5 ps          +70.0 ps
=================== ================= =================

The tree read 52.8 ps (SS) and 55.9 ps (FF) across the hierarchy. The first
global route, though, took 277,356 um against T8's 253,352 and ended with
19 overflowed edges (M4 15, M2 4) after 30 extra passes, all of the last
ones at x = 280 to 300 um, y = 100 to 110 um, as horizontal congestion
among the arbiter's and the broadcast's nets. The spine is 12 um high, so
it has few horizontal tracks, and an even fill stretches every net of the
centre along it. The stage stopped on GRT-0116.

3 T10: Half Way
===============

T10 moves each row half way: the cells keep their row and order, and the
row's fill along x becomes the mean of the placed fill and an even one. On
T8's resized placement this gave a densest bin of 45.0% and 16.6 pins a
square um at most, with a legalized HPWL of 222,104 um (T8 218,417, T9
224,789).

==================== ================= ================= =================
T10                  SS                FF
==================== ================= ================= =================
Top registers        819.6..881.1      463.4..509.8
Copy leaves - mean   -8.2              -13.2
Across the hierarchy 61.5              47.7
==================== ================= ================= =================

The tree figures are the flow's tree report on the placed database; the
earliest top registers are spare flops (``spare_10``, ``spare_05``), the
latest ``g_ks_in[7].u_ks_in``'s ``take_q`` and ``request_valid``.

The first global route had no overflow (256,114 um). The slew repair
buffered 259 nets (448 buffers). The timing repair fixed 5 setup endpoints
and found 784 hold endpoints, and kept 5 hold buffers, stopping at -4.1 ps
against its 15 ps margin on ``g_ks_in[2].u_ks_in/held[9]/SI`` (RSZ-0064).
The fresh global route of the repaired database read +1.3 ps of setup and
+10.3 ps of hold on its estimate, with no overflow. After the repairs the
5 um bins at x = 295 to 315 um held 50 to 65% again (the tree's and the
slew repair's buffers and the key-set inputs of copy 2), against 64 to 74%
in T8.

The router's markers after its iterations 0 to 11 were 7,025, 1,977,
1,754, 469, 322, 292, 283, 128, 125, 118, 112 and 100 (T8: 7,328, 2,914,
2,702, 1,232, 949, 824, 784, 768, 723, 519, 544 and 434). The report after
iteration 10 (112: 44 shorts, 39 end-of-line keep-outs, 16 spacing; M2
68) put 108 of them at x = 295 to 310 um, y = 100 to 110 um, and four at x
= 8.195 um, where west-column nets' M2 ends come within 0.013 um of the
abstracts of ``u_part0`` and ``u_part4`` (the kind of spacing violation
that T5 left against ``u_part6``).

They then read 94, 70, 69, 43, 48 (iteration 16), 48, 44, 10 and 9 after
iteration 20, at 1.5 to 3 minutes an iteration on 8 threads. The nine
markers left (four metal spacing against VDD or VSS on M3 and M4, five M2
shorts between the arbiter's, the broadcast's and copy 2's and 6's nets)
all lay at x = 303.5 to 304.9 um, y = 100.4 to 108.0 um, beside the
supply's vias at x = 303.8 um.

4 T10: Repair Stage and Loss of the Route
=========================================

The repair stage (``drc_repair.tcl``) selected the 13 nets that the nine
markers name and 529 more with wires within 1 um of one. Its incremental
global route then removed the wires of 363 further nets that were not
chosen, and the step stopped on its own check (FLW-0974), as it should. Most
of the 529 nets passed over the markers on M5 to M7; a net now counts as
near only when its wire lies on the marker's layer or one level above or
below it.

The failed repair stage had removed ``5_route.odb``, which the route stage
named as its result, so the next ``make`` took the route stage as not done,
started it again, and its clean step removed the router's database. The
route stage now names the router's database (``5_2_route_router.odb``) as
its result. T10's route stage was started again from the same tree, at the
same thread count, at 20:25.

5 T10 Again
===========

The route stage ran again from the same tree in 75 minutes and gave the
same figures: the same legalized HPWL (222,104 um), tree (61.5 ps and 47.7
ps), global-route estimate (+1.3 ps setup, +10.3 ps hold) and router
markers, ending at 9 after iteration 20.

With the layer rule the repair stage selected the 13 named nets and 415
more (529 before), and its incremental global route again removed the
wires of 365 unchosen nets, so the stage stopped on its own check
(FLW-0974). The repair stage therefore does not yet work on the top: the
incremental global route rips up nets beyond those it is given even with
one pin of each chosen net held off. For sign-off the stage was run once
with ``REPAIR_ROUNDS=0``, which writes the router's database unchanged with
its nine markers; that setting is not the committed default, so the stage's
stamp was removed afterwards and the next ``make`` runs the stage again.

The flow's tree report on T10's final database (extracted parasitics)
reads wider than on the placement: 99.7 ps (SS) and 113.1 ps (FF) across
the hierarchy. The copies' clock pins spread 23.8 ps (SS; 1.9 ps placed),
their leaves sit 30.7 ps before the top registers' mean, and the top's
registers span 853.6 to 953.3 ps at SS, from spare flops (``spare_12``,
``spare_10``) to ``g_ks_in[1].u_ks_in``'s ``ks_ready`` (592.9 ps at FF, 54
ps after the next latest). The balance was made on placement estimates,
and the routed wire of the copies' clock branches and of that ready flag's
leaf is not in them; this is T10's first cause to read for the tree.

6 T10 Sign-off (partial at the time of writing)
===============================================

``signoff run signoff/skc_top.toml -j 14`` on T10's final database
(started 22:07). The checks that had ended when this was written:

=========================== ===================================================
Check                       T10
=========================== ===================================================
slack                       35 of 36: setup -18.7 ps at SS (``core6_lk1_req_valid``
                            to ``u_part6/lk1_req_valid``, 10 of 4,651 endpoints);
                            hold met at every corner (worst +18.0, +12.8 and
                            +1.4 ps at SS, TT and FF in the functional mode)
electrical                  slew over 320 ps on 126 pins at SS (worst
                            ``g_ks_in[4].u_ks_in/_262_/A``, 393 ps), 2 at TT and
                            2 at FF (T5: 344, 6 and 4)
clocks                      14 of 16: port register skew 64.1 ps (TT) and 70.9
                            ps (FF) against 62.5 ps, on
                            ``g_ks_in[1].u_ks_in/ks_ready``
lvs                         6 of 7: five shorts, the router's M2 and M4 markers
                            beside the centre's supply vias
placement, size, structure, pass
parasitics, equiv,
crossings, corners, design,
grid, constrained,
exceptions, sdc, macros, rtl
=========================== ===================================================

The hold misses into the ``ks_in`` held registers that T5 left (-23.1 ps
at SS) are gone at every corner.

The whole run ended at 22:37 after 30 minutes: SIGNOFF FAIL, 21 checks
passed; failed ir and goals (only because their pending rows were no
longer needed: the top's static drop read 1.56% against its 2.0% share and
the die 117,117 um2 met the 118,000 um2 goal), drc (six markers, M4 bends
and M4 spacing at x = 303.7 to 303.9 um), lvs (the five shorts) and record
(figures still T5's); open routing (the nine router markers), slack,
clocks and electrical as above. Mutants, bench, gatesim, power (172.0 mW),
coverage, macros, levels and the rest passed. Sign-off's clock skew figure
was 98.0 ps.

::

    SIGNOFF FAIL skc_top (not signed off): 21 passed; failed: ir, drc, lvs, goals, record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The two pending rows were removed and the run started again with
``--record`` to renew the recorded figures.

Own checks on T10 (``make targets-top``, on sign-off's database): channels
pass (widest 11.88 um, limit 12), SLVT passes (0.0% at the top, 0.6%
overall), and the spare check fails: 24 groups hold 33.9 um2 of the 1,729.7
um2 of standard cells, 1.96% against 2% (the repairs after placement grew
the cell area), though every flop lies within 26.5 um of a group.

The run with ``--record`` (22:38 to 23:06) read SIGNOFF FAIL with 23
checks passed; failed drc and lvs, open routing, slack, clocks and
electrical; it wrote T10's figures to ``runs/signoff.csv``.

Flat timing (``make flat-timing``, on the two levels' sign-off netlists and
SPEF) fails: skew across the hierarchy 103.1 ps (SS) and 121.1 ps (FF)
against 100 ps, the latest register ``g_ks_in[1].u_ks_in/ks_ready``; setup
-18.4 ps at SS; hold +26.6 ps (SS) and +4.2 ps (FF), broadcast hold +199.6
and +110.2 ps. In the shift mode it found 20,585 sinks without a clock
arrival, which was not read further.
