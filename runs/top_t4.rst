.. ============================================================================
.. top_t4.rst  Top level on P8's views, run T4
.. ============================================================================

===================================
Top Level on P8's Views, Run T4
===================================

1 Setup
=======

T4 took the top (RTL 7007517) from synthesis to GDS on the LEF, timing views
and GDS of the copy P8, with the changes below, each made from a cause read
in T3 (runs: top_p7). The flow ran on 8 threads.

2 Changes from T3
=================

Clock buffers out of the channels
---------------------------------

In T3 one stage of the free clock's tree (``clkbuf_1_0_2_clk_regs``) drove
two branch buffers that the tree builder had legalized into the west channel
at x = 149.5 um, 15 and 31 um below the spine, while every pin they served
lay in the west end or the spine. Its global-route guide ran east along the
spine to the centre channel, down to the south strip, west along it and up
the west channel: 407.6 um of guide for 96.7 um of span. No other clock net
of T3 had more than 21.1 um of guide. Routed, the net carried 79.6 fF and
took 355 ps at FF, which made the ``ks_in`` hold misses (-190.9 ps), the late
``u_regs`` status bits (port skew 286.5 ps) and the skew across the
hierarchy (355.2 ps).

Two trials on P7's views that only changed the tree's routing (clock nets
from M2 rather than M4, and that with repeaters every 60 um) still
detoured: 422.4 um of guide for the same net, and 488.5 um for the root net
with the repeaters, whose tree also spread 122.5 ps at SS. Both overflowed
global routing by three gcells (below). The cause was where the buffers
stood, so the new step ``clock_buffers.tcl`` moves each tree buffer that
stands in a channel and serves no cell there but tree buffers to the median
of the cells it joins, out of any copy, from the leaves up. In T4 it made 11
moves in 4 passes, and the worst clock net's guide was 227.4 um for 141.9 um
of span (``clknet_3_0_1_clk_regs``, the branch to the south strip).

M5 straps
---------

T3's router left 181 of its 292 violations at the die edge, where its access
to the west pins on M4 met the via stacks under the first M5 strap (0.3 um
from the edge) and the north and south pins on M5 met the straps' ends. A
trial with the first strap at 2.7 um cleared the west edge, but put a strap
and its via stacks at x = 305.1 um, the centre region's west side, where all
the west key-set buses enter the arbiter, and global routing overflowed
there by three gcells. The straps now start at 1.35 um (at 303.75 and
309.15 um around that spot), and the north and south pins take only tracks
at least 0.1 um clear of a strap.

Centre region
-------------

In T3's placement the arbiter's cells stood at 88% of a 4 um bin at the
centre region's west end, against a density of 55%, and 111 of the router's
292 violations lay in a 4 x 12 um spot there. Each of the region's 1,814
cells now keeps one free site a side in every legalization.

ECO stage
---------

``make top-eco`` repairs slew, setup and hold on the routed database with
the flow's extracted parasitics, legalizes only new and resized cells,
reroutes only the touched nets, and writes the eco variant's final report
and GDS, which signoff reads. The flow's router stops after 20 iterations
and the ECO's after 30.

3 Clock Tree and Global Route
=============================

The following table compares the stages with T3 (SS setup, hold the worse
of SS and FF, from the flow's own reports).

=============================== ================== ================== ==========
Stage                           T3                 T4                 Overflow
=============================== ================== ================== ==========
Clock tree, repaired            +27.2 ps / +14.9   +7.7 ps / +13.1    n/m
Global route, before repair     -1,097.6 / -288.5  -14.0 / -39.6      0
Global route, repaired          -65.9 / -253.9     +3.1 / +3.5        0
=============================== ================== ================== ==========

After the tree the top's registers spread 54.5 ps at SS (876.5 to 931.0 ps)
and 61.1 ps at FF, the copies' leaves were 12.5 ps (SS) and 8.1 ps (FF)
before the top registers' mean, and the latest registers were spare flops.
The repair on global-route parasitics buffered 134 nets for slew (274
buffers) and inserted 2,614 hold buffers, after which global routing still
ended with no overflow (264,223 um of wire).

4 Detailed Route
================

Detailed route started on the repaired global route (0 overflow, +3.1 ps
setup, +3.5 ps hold) on 8 threads, with the router's last iteration at 20.
The following table gives the router's counts by optimization iteration,
beside T3's on 12 threads.

========== ============ ============
Iteration  T3           T4
========== ============ ============
0          7,081        7,811
1          2,170        2,479
2          1,682        2,206
3          663          1,134
4          549          834
5          361          667
6          313          604
7          292          563
8          n/r          531
9          n/r          512
10         n/r          488
11         n/r          470
12         n/r          352
13         n/r          352
========== ============ ============

The run ended during iteration 14, when the machine it ran on was shut
down, so T4 has no routed database, final report, ECO or GDS. Its build
folder did not survive, and the next run (T5) started again from synthesis.

After iteration 10 the router's report placed 310 of the 488 violations in
the spine between x = 300 and 325 um, 100 at the die edge and 74 at the west
quarter point (x = 200 to 225 um); end-of-line keep-out (144), metal spacing
(129) and shorts (96) were the main kinds. All 100 at the edge were M5
spacing between north or south pins and a strap, because the floorplan took
each strap pair to start at its offset, while pdngen centres the first strap
on it (VSS at 1.29 to 1.41 um, VDD at 1.482 to 1.602 um): 98 pins stood
0.054 to 0.066 um from a strap. The ECO stage moves such pins by whole tracks
(110 on T4's global-route database, none left within 0.1 um), and the
floorplan's model of the straps is corrected for the next run.

The centre spot is where all four west key-set buses meet the arbiter. With
the padding its cells still filled 63% of the spine between x = 302 and
312 um at global route (657 cells: 212 of ``u_kc_bcast``, 137 of
``u_ks_arb`` and 53 of each west ``ks_in``).

5 Placement Trial for the Centre
================================

A trial on T4's inputs, run only through placement, put a placement blockage
with a maximum density of 45% over the spine from x = 300.5 to 316 um before
global placement. The global placer honoured it: the cells there filled 23%
of the spine from 302 to 312 um (T4: 51% at the same step) and 47% from 312
to 330 um (T4: 52%). The detailed placer then stopped (DPL-0033), because it
takes the blockage as a hard one. A second trial removed the blockage after
global placement (in the hook that adds the spares and stitches the chains):
placement was legal, and at its end the cells filled 29% of the spine from
302 to 312 um (T4: 58%) and 48% from 312 to 330 um (T4: 53%), with the same
average displacement (0.3 um). The flow now does this for the next run; it
has been judged through placement only.

The floorplan's model of the M5 straps is also corrected for the next run,
so that north and south pins are placed clear of them from the start.
