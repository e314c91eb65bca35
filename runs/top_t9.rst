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
