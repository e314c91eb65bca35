.. ============================================================================
.. top_p7.rst  Top level on the routed copy's views, run T3
.. ============================================================================

==========================================
Top Level on the Routed Copy's Views, T3
==========================================

1 Setup
=======

T3 took the top (RTL 7007517) from synthesis to GDS on the LEF, timing views
and GDS of the routed copy P7 (140.076 x 95.580 um). The die is 592.812 x
211.140 um with an 11.88 um spine, 8.10 um channels and 4.05 um edge strips.
Each core's key-set relay cells are placed in a region at the spine quarter
point of its side. Spare groups are added after global placement, and their
flops hang on free clock leaves.

Before T3, six runs on P4's views settled the flow changes below. Each was
stopped at the clock tree or in global route.

2 Fixes Before T3
=================

The flow SDC gave ``test_mode`` and ``scan_en`` a clock-referenced input
delay, which T2 read as false setup misses. The flow leaves both free now,
and the sign-off modes keep the scan budget with their case analysis.

Global route in T2 reached zero overflow only without derating. Counted by
layer at x = 200 um, the spine's routes were 186 on M2, 206 on M4 and 109 on
M6, against about 195, 185 and 119 tracks, so M4 was the layer over capacity.
The long buses on M4 and M6 take no pin access, so those two layers are no
longer derated, while M2, M3, M5 and M7 keep the platform's 0.25. The
following table gives the overflow that was left on P4's views.

=================================== ===================
Global-route adjustment             Overflow left
=================================== ===================
0.25 on every layer, 1 iteration    9,550
0.10 on M4 and M6, 30 iterations    252
0.0 on M4 and M6, 30 iterations     0
=================================== ===================

``ks_in``'s relay registers shared a clock gate with its pin registers, 180
um away, and that gated net spread its registers over 260 ps. The RTL now
gives them a gate of their own (commit 7007517). Free flops at the west end
hung on leaf nets with an average sink wire of 246 um (CTS-0100/0101), and
early clock groups are now padded with delay buffers to the latest group.

The copies hang on an H-tree of their own, from the west clock pin along the
spine to the middle of the copies' pins and then to each half and each
column, with repeaters at most 60 um apart. On P7's views a first version,
with one branch buffer for each half, carried 110 fF on each branch once
routed, and the copies' pins saw 1,806 ps of slew. The leaves are balanced to
the top registers' mean at SS with the views' insertion delay of 264.7 ps.

3 Results
=========

The following table gives T3's figures at SS, with hold as the worse of SS
and FF.

=============================== ================== ========== ===========
Stage                           Setup WNS / TNS    Hold       Overflow
=============================== ================== ========== ===========
Clock tree, repaired            +27.2 / 0 ps       +14.9 ps   n/m
Global route, before repair     -1,097.6 ps        -288.5 ps  0
Global route, repaired          -65.9 / -299.3 ps  -253.9 ps  0
=============================== ================== ========== ===========

The tree step balanced the copies' leaves at 893.6 ps against the top
registers' 897.0 ps with 6 delay buffers. Global route used 266,620 um of
wire.

4 Causes
========

The hold misses are in each ``ks_in`` between ``held_valid``, on its control
gate, and ``ks_ready`` on the free clock. At FF the launch clock arrives at
476.6 ps and the capture clock at 864.0 ps. One stage of the free clock's
H-tree, ``clkbuf_1_0_2_clk_regs``, drives 79.6 fF once globally routed and
takes 355 ps there, because the clock nets detour around the spine's buses.
The hold repair inserted 2 buffers and stopped (RSZ-0064).

The setup misses are on the reset pipeline (``u_rst_pipe``), the enable of a
repeater's clock gate in ``u_kc_ack``, which its reset term drives, and the
upper bits of the register file's key-set counter.

A repeat of the tree with buffers at most 60 um apart on the stock tree
(``-distance_between_buffers 60``) gave +8.5 ps setup and -59.9 ps hold after
the tree, and its global route ended with 3 overflowed gcells (GRT-0116).

5 Detailed Route
================

Detailed route was started on the repaired global route, with the misses
above, because this pass must reach a routed database. The first attempt, on
6 threads with the flow's 64 iterations, was stopped after iteration 7, since
its counts were no longer falling fast and most of what was left cannot
clear by routing (below). It was repeated on 12 threads with the router's
last iteration set to 7 through the environment
(``DETAILED_ROUTE_END_ITERATION=8``), which the committed flow does not
hold. Both gave the same counts, which the following table gives by
optimization iteration.

========== ===========
Iteration  Violations
========== ===========
0          7,081
1          2,170
2          1,682
3          663
4          549
5          361
6          313
7          292
========== ===========

Of the 436 violations in the router's report after iteration 5, 181 lie at
the die edge and 209 involve VDD or VSS: port pins on M4 (west edge) and M5
(south and north edges) short to supply shapes there, for example
``ahb_addr[3]`` at x = 0.25 um and ``core7_ks[27]`` at y = 0.25 um. On the
floorplan database no signal pin lies within 0.03 um of a supply wire on its
own layer (0 of 2,365 pin shapes), so the shorts are made by the router's
access wires, where they meet the ends of the M5 straps at the strip's edge
and the via stacks under the first M5 strap, 0.3 um from the west edge. A
trial that moved the M5 straps to start 2.7 um in and kept north and south
pins off their tracks was run only through the floorplan.
The rest cluster in the spine centre (x 300 to 350 um, 160 of them) and at
the west quarter point (x 200 to 250 um, 71), where the arbiter and the
relay regions are densest. End-of-line keep-out (142), metal spacing (129)
and shorts (103) are the main kinds.

6 Unchecked
===========

The repeated detailed route ended with 292 violations, and the database was
filled and taken through the flow's final stage to GDS, with the copies'
GDS merged. The following table gives the flow's final report on extracted
parasitics, which reads one SPEF for both corners.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup WNS / TNS                 -7.86 / -15.12 ps
Hold, worst                     -188.84 ps
Static IR drop (flow's own)     1.77% on VDD, 1.64% on VSS (share 2.0%)
Top registers at SS             914.8 to 1,261.6 ps, mean 954.2 ps
Copy leaves minus top mean      -27.1 ps (SS), -14.6 ps (FF)
Skew across the hierarchy       355.2 ps (SS), 300.1 ps (FF)
Router violations left          292
=============================== ==========================================

Routed, the latest top registers are the status bits of ``u_regs``
(``status_kperr_last``, 1,261.6 ps at SS), 300 ps after the mean, and the
earliest is a ``ks_ready`` on the free clock. The picture
skc_top_routed.png shows the routed spine, channels and strips with the
copies as their abstracts.
Flat timing across the hierarchy, the top's chain flush and the four-state
check on the final netlists wait for that database. The top's chain flush on
the tree's database stopped because a net and an instance shared a name,
which the final stage now renames.

7 Sign-Off Run
==============

The whole signoff run on T3's final database and GDS gave the following
results by check (the run's own lines, shortened).

============ ======= ===========================================================
Check        Result  Figure or cause
============ ======= ===========================================================
lock         PASS
placement    PASS
size         PASS    cells inside skc_part not counted
structure    FAIL    39 unread inputs not listed under [[allow]] (``ahb_burst``,
                     ``ahb_prot`` and 34 more)
design       PASS
equiv        PASS    compared with ``scan_en`` and ``test_mode`` at 0
parasitics   PASS
electrical   FAIL    324 pins over the slew limit at SS, worst ``wire3193/A``
                     0.877 ns and ``clkbuf_2_0_0_clk_regs/A`` 0.600 ns (0.32)
slack        OPEN    setup -7.9 ps at SS (``u_rst_pipe`` to ``u_part4/rst_n``,
                     2 endpoints); hold -120.0 ps (SS), -171.5 ps (TT),
                     -190.9 ps (FF), all in ``ks_in`` into ``ks_ready``
corners      PASS
crossings    FAIL    47 crossings of the AHB bridge with no [[crossing]] entry
grid         PASS
clocks       FAIL    port skew 286.5 ps at SS against 62.5 ps (``u_regs``
                     status bits late); clock slew 109.6 ps at TT on a spare
                     flop against 60 ps
constrained  PASS
sdc          PASS
macros       PASS
coverage     PASS
bench        PASS    14 of 14
lvs          OPEN    18 shorts, from the router's violations
rtl          PASS
power, ir    ERROR   the configuration named the SRAMs' added power at the
                     top, where the SRAMs are not macros of the layout
gatesim      PASS
routing      OPEN    the router's violations, 20 of 24 rule items
mutants      PASS    86.7%, 90% in control
drc          OPEN    112 violations of the deck (M4 bends and spacing at the
                     west-edge pins, spacing in the spine centre)
levels       FAIL    only because the pending row for it had nothing under it:
                     the copies' own run passes
record       ERROR   the run was not made with ``--record``
============ ======= ===========================================================

The verdict line was this.

::

    SIGNOFF FAIL skc_top (not signed off): 18 passed; failed: structure, crossings, power, ir, clocks, electrical, levels, record; open: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, faults

Its figures are 11,798 placed cells of the top's own, 1,577.7 um2 of
standard-cell area, 248,382 um of wire, 157,145 cells at all levels, clock
skew 325.9 ps and clock latency 894.2 ps at SS. The 39 unread inputs are
``ahb_burst``, ``ahb_prot``, ``ahb_trans[0]`` and ``ahb_wdata[31:1]``, which
the configuration now allows with their reasons.

After the run, the configuration gained the AHB bridge's three crossing
entries (its request and acknowledge synchronizers, and the address, write
and read data that they qualify) and the two allowances for unread inputs,
and lost the top's SRAM power entry. None of these has been judged by a run
yet.

8 Flat Timing
=============

The flat timing script links both levels' signoff netlists and reads each
copy's signoff parasitics under its own path. Its first run read the top's
SDC before the tree was declared built, so the port budgets counted from an
ideal clock and every port path missed by the clock's latency (-684.3 ps
setup, -822.7 ps hold); that run is void. The script now declares the tree
built first. Repeated at SS in functional mode, it printed these lines.

::

    FLAT registers 20636
    FLAT arrival earliest 880.3 u_part7/u_merge.drain_set[14]$_DFF_P_/CLK
    FLAT arrival latest 1261.6 u_regs/status_kperr_last[2]$_SDFFE_PN0P_/CLK
    FLAT spread 381.3
    FLAT slack setup -29.3
    FLAT slack hold -17.2
    FLAT slack broadcast_hold 165.6

The worst setup paths across the boundary run from ``u_rst_pipe/rst_n`` into
the copies' clock-gate enables (u_part4 and u_part0), and the worst hold
paths from the ``core*_fill`` ports into ``u_miss.fill_data``. Hold into the
broadcast input registers passes with 165.6 ps.

In shift mode at SS the flat run read +8,720.7 ps setup and +107.6 ps hold
across the boundary. Its arrival spread printed as infinite and its
broadcast hold as none, because clock gates held open by ``SE`` pass no
clock edge in OpenSTA, so those two figures are not measured in shift mode.
The first run did not reach the FF corner: it stopped at its 45-minute
time-out after the two SS modes. A second run on copies of the same signoff
netlists and parasitics, with the script's time-out at an hour a mode, took
26 minutes for SS functional, 4 for SS shift and about 15 for both FF modes,
and printed the following table.

::

    FLAT_TIMING corner mode    spread ps  skew ps  setup ps  hold ps  bcast hold ps
    FLAT_TIMING SS     func        381.3    510.1     -29.3    -17.2          165.6
    FLAT_TIMING SS     shift         inf    510.1    8720.7    107.6           none
    FLAT_TIMING FF     func        338.3    395.0     358.2    -22.5           92.1
    FLAT_TIMING FF     shift         inf    395.0    9046.0     13.9           none

At FF in functional mode the worst hold paths run from the core request and
fill ports into the copies' input registers (``core1_lk0_req[41]`` into
``u_part1/u_xbar.back[41]``, -22.5 ps), where the copy alone had +10.0 ps
against its own port budget; the latest clock is again ``u_regs``'s status
bits (828.3 ps against 489.9 ps for the earliest). The script counted the
broadcast hold of shift mode (none) as a failure; it now judges that figure
in functional mode only, since scan_en selects every scan input in shift
mode.

9 Own Target Checks
===================

On T3's final database the channel check passes (widest 11.880 um, the
spine), the threshold check passes (SLVT 0.0% at the top and 0.4% over all
190,606 cells) and the spare check passes (24 groups, 2.15% of the
standard-cell area, every flop within 24.9 um, all 48 spare flops on free
clock leaves, 14 of them within 30 um of the ungated ``regs`` flops). The
chain flush passes through all 37 chains (5,025 bits, 20,690 flops). The
four-state check in Icarus on both levels' signoff netlists passes: 37,475
control samples known from reset cycle 16 to 420 cycles after release.
