.. ============================================================================
.. top_t5.rst  Top level on P8's views, run T5
.. ============================================================================

===================================
Top Level on P8's Views, Run T5
===================================

1 Setup
=======

T5 took the top (RTL 7007517) from synthesis to GDS on the LEF, timing views
and GDS of the copy P8, on 8 threads, from an empty build folder. It carries
every change of T4 (runs: top_t4) and the two made for it after T4's router
counts:

- The floorplan's model of the die grid's M5 straps is centred on the strap
  offset, as pdngen places them, so that north and south pins are placed at
  least 0.1 um clear of a strap from the start.
- Global placement sees a placement blockage with a maximum density of 45%
  over the spine from 1.8 um west to 13.7 um east of the centre region's west
  side, where the four west key-set buses meet the arbiter; the hook after
  global placement removes it before legalization.

The partition was rebuilt first from the same inputs (section 6).

2 Clock Tree
============

The clock-buffer step made 12 moves out of the channels in 4 passes. After the tree,
on placement parasitics, the flow's tree report read:

=========================== ============ ============
Figure                      SS           FF
=========================== ============ ============
Top registers (1,468)       898.8..951.1 510.9..577.3
Copy clock pins             587.9..589.9 332.0..333.7
Copy view insertion         305.2        174.7
Copy leaves                 893.1..895.1 506.7..508.4
Copy leaves - top mean      -19.1        -15.3
Skew across the hierarchy   58.0         70.6
=========================== ============ ============

The latest top registers are spare flops (``spare_14``). The repair after the
tree took setup from -61.3 to +6.7 ps and hold from -94.6 to +14.9 ps with
250 hold buffers.

3 Global Route
==============

Global routing ended with no overflow on any layer (266,445 um). Before its
repair, setup read -25.1 ps and hold -32.6 ps (T4: -14.0 and -39.6); the
repair buffered 120 nets for slew (237 buffers) and inserted 192 hold
buffers (T4: 2,614), after which setup read -5.1 ps (TNS -9.0 ps) and hold
+14.2 ps.

4 Detailed Route
================

Detailed route started on the repaired global route (0 overflow, -5.1 ps
setup, +14.2 ps hold) on 8 threads and ran all 20 of its iterations in
2 h 2 min. The following table gives the router's counts by optimization
iteration beside T4's (which ended after iteration 13).

========== ============ ============
Iteration  T4           T5
========== ============ ============
0          7,811        6,816
1          2,479        1,742
2          2,206        1,530
3          1,134        504
4          834          281
5          667          114
6          604          93
7          563          60
8          531          51
10         488          36
13         352          26
14         n/r          4
16         n/r          2
19         n/r          1
========== ============ ============

The one violation left is M2 spacing between the net ``net1253`` and the
abstract of ``u_part6`` at (305.09, 88.63) um, on the copy's edge at the
centre region's west side. The flow's final report, on its extracted
parasitics, read setup -1.7 ps (TNS -1.7 ps) and hold -12.5 ps, the latter
from the port ``core5_ks[5]`` into ``g_ks_in[5].u_ks_in/held[5]``.

5 ECO Stage
===========

The ECO stage read the flow's final database and parasitics (setup -4.3 ps,
hold -10.4 ps there), buffered 134 nets for slew (172 buffers), mended 10
setup endpoints and inserted 75 hold buffers, moved no edge pin, and
destroyed the wires of the 594 nets it touched. Its router then counted
9,210 violations after its first iteration, against 252 in the copy's ECO by
the same script (P8) and 6,816 in T5's own first detailed route, although
all other nets kept their wires; the cause was not found. With 5 iterations
allowed it could not come near the flow's one violation, so the run was
stopped there, and sign-off reads the flow's own routed database
(``base/6_final``), not the ECO's.

6 Partition Rebuilt
===================

The copy was rebuilt for T5 from an empty build folder, from the same
inputs as P8 and on the same 8 threads. Its own checks on the rebuilt ECO
database read as P8's: 3,047.2 um2 of standard cells, 55 spare groups
(2.22%, every flop within 23.5 um), SLVT 0.4%, and the chain flush passed
(384 bits through 4 chains, 2,396 flops). A whole ``signoff run`` on it, at
version 1.6d of the command, gave SIGNOFF PASS with 28 checks (setup
+5.5 ps, hold +10.0 ps, 21.298 mW, the same figures as P8's run), so T5's
views come from the signed-off copy.

7 Sign-off Run
==============

``signoff run signoff/skc_top.toml -j 8 --record`` (version 1.6d) on the
flow's routed database and GDS of T5 gave these results (the copies are
timed by P8's views):

=============== ============================================================
Check           Result
=============== ============================================================
slack           open: setup met at every corner (+1.6 ps at SS); hold
                -23.1 ps (SS), -21.6 ps (TT), -19.2 ps (FF) from the
                ``core*_ks`` ports into ``ks_in`` ``held`` registers, on
                21, 41 and 54 of 4,649 endpoints
electrical      fail: slew over 320 ps on 344 pins at SS (worst 506.1 ps at
                ``g_ks_in[0].u_ks_in/_230_/A``, the request registers' x1
                scan-flop outputs and their loads), 6 at TT and 4 at FF
                (``u_kc_ack``, 378.8 ps)
clocks          fail: clock slew 60.6 ps at TT against 60 ps on 5 of 1,532
                pins (``u_regs/status_kperr_last[3]``)
routing         open: one M2 spacing violation between ``net1253`` and the
                abstract of ``u_part6`` at (305.094, 88.641) um
ir              fail: 16.5% (VDD) and 16.1% (VSS), with the M8 pins as the
                supply, since the configuration named no sources yet (below)
drc             passed on the 264 of 1,320 windows that the run drew; failed
                only on the pending row left from T3
lvs             passed; failed only on the pending row left from T3
power           passed: 172.04 mW, each copy counted with its own 21.3 mW
other groups    passed: lock, size, structure, design, parasitics, corners,
                placement, crossings, grid, equiv, constrained, exceptions,
                sdc, coverage, rtl, macros, bench, gatesim, mutants, levels,
                goals
=============== ============================================================

Its figures went to ``runs/signoff.csv`` (``--record``): 6,014 synthesized
cells, 1,533.4 um2 of standard cells, 247,720 um of wire, 10,744 timed
endpoints. The stale rows for drc and lvs are removed.

The run had no ``[power]`` sources, so the drop was read with the supply on
the 78 M8 pin shapes. The plan puts the supply at bumps on M9 (Indigobird-SKC
Block Specification, section 9 Power Grid); the floorplan's ``bumps.tcl``
writes their 92 points, which the configuration now lists. ``signoff run
signoff/skc_top.toml -j 4 --only ir`` with them read 2.07% on VDD (13.0 mV at
``u_part0``) and 2.37% on VSS (14.9 mV at ``u_part6``), against the top's
2.0% share; the worst points are the single load points at which the run
counts each copy's whole current.

8 Flat Timing
=============

The flat timing script linked the netlists and parasitics of this sign-off
run and of the rebuilt copy's run. Its table:

::

    FLAT_TIMING corner mode    spread ps  skew ps  setup ps  hold ps  bcast hold ps
    FLAT_TIMING SS     func         96.9    408.1      34.9    -22.4          142.6
    FLAT_TIMING SS     shift         inf    399.4    8769.0     94.7           none
    FLAT_TIMING FF     func        117.2    258.3     357.8    -23.8           70.3
    FLAT_TIMING FF     shift         inf    258.3    9074.5     42.8           none

Setup across the boundary now passes (T3: -29.3 ps). The worst hold paths
run from the core fill and request ports into the copies' input registers:
``core1_fill[31]`` into ``u_part1/u_miss.fill_data[31]`` at SS (-22.4 ps;
launch at 828.0 ps, capture leaf at 968.8 ps) and ``core1_lk0_req[41]`` into
``u_part1/u_xbar.back[41]`` at FF (-23.8 ps), the same paths and about the
same figures as on T3 (-17.2 and -22.5 ps). The top's own run, with the
copy's views, passes them, so the views read these paths about 23 ps more
kindly than the flat netlist does; the cause is not established. The
arrival spread over every ``clk`` register is 96.9 ps at SS and 117.2 ps at
FF, where the latest register is the spare flop ``spare_14_flop1`` (627.2
ps) and the earliest a copy register (510.0 ps). The ``report_clock_skew``
column is OpenSTA's own figure, which reads well above the spread, as on
T3; the script fails on either above 100 ps, so it failed at SS on that
figure and at FF on both, and on hold at both corners. In shift mode the spread prints as infinite
and the broadcast hold as none, because clock gates held open by ``SE`` pass
no clock edge in OpenSTA; neither figure is measured in shift mode. The
script read the netlist and parasitics written by a first whole run on the
same database and GDS, stopped after its layout-versus-schematic check to
free the cores, whose configuration differed from the committed one only in
its name.

9 Own Target Checks
===================

On T5's routed database the channel check passes (widest 11.880 um, the
spine; the channels 8.100 um), the threshold check passes (SLVT 0.0% at the
top and 0.4% over all 190,828 cells), and the spare check passes (24 groups,
2.21% of the standard-cell area, every flop within 26.1 um, all 48 spare
flops on free clock leaves, 14 of them within 30 um of the ungated ``regs``
flops). The chain flush passes through all 37 chains (5,025 bits, 20,690
flops), and the four-state check in Icarus on both levels' sign-off netlists
passes (37,475 control samples known from reset cycle 16 to 420 cycles after
release). The flow's tree report on the routed database gives the skew
across the hierarchy as 70.9 ps at SS and 82.7 ps at FF (copy leaves 4.0
and 6.4 ps before the top registers' mean; the latest top registers are
spare flops).
