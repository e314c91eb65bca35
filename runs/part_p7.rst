.. ============================================================================
.. part_p7.rst  Partition at merge depth 48 to GDS, runs P6 and P7
.. ============================================================================

==========================================
Partition at Depth 48 to GDS, P6 and P7
==========================================

1 Cause
=======

P5 placed the copy at merge depth 48 with -23.2 ps at SS. Every failing path
started at bank 0's R-stage request register and ended at a tag SRAM address
or the crossbar's skid register through 14 or 15 levels. Traced, the path ran
through the key change's older-lookup check (a 39-bit compare of the R and P
frames with the input frame), the change's slot request, the bank's grant and
the SRAM address select. The check came with the fix of commit e77825c.

2 Fixes
=======

The frames that enter R and P are now compared one cycle ahead with the frame
that the input register will hold, and the result is registered (commit
9a2e85d). An assertion compares the registered result with the direct compare
in every cycle. It fired in 8 of 11 bench runs on RTL whose compare ignored
``kcb_valid``, and held in all 11 on the real RTL.

P6 placed that RTL at +26.7 ps. Its four worst paths then ran from
``kcb_valid``, which the port budget gives 625 ps, through a 39-bit select
that it drove ahead of the compares. The RTL of commit 7007517 compares both
frames and lets ``kcb_valid`` select last. P6 was stopped after placement.

The floorplan now leaves 2.16 um between the stacked tag SRAMs, which cleared
the two M4 spacing markers of P4 (the outline grows from 139.5 x 93.4 um to
140.1 x 95.6 um). After the tree, a buffer at the root of an early branch
brings its mean arrival towards the core branch's, where that reduces the
difference.

3 Results
=========

The following table gives P7's figures at SS by stage, with hold as the worse
of SS and FF.

========================== ================ ========== ======= =============
Stage                      Setup WNS / TNS  Hold       Cells   Utilization
========================== ================ ========== ======= =============
Placed, P6 (9a2e85d)       +26.7 / 0 ps     n/m        21,017  49.0%
Placed, P7 (7007517)       +35.1 / 0 ps     n/m        21,334  49.3%
Clock tree, repaired       +13.5 / 0 ps     +15.1 ps   n/r     n/r
Global route, repaired     +10.3 / 0 ps     n/r        n/r     n/r
Routed and extracted       -11.2 / -77.0 ps +6.1 ps    n/r     50%
After the ECO (part-eco)   +5.5 / 0 ps      +6.8 ps    n/r     50%
========================== ================ ========== ======= =============

The tree step printed these lines for the branch balance.

::

    post_cts: branch u_gate_input.u_icg (307 registers) 11.2 ps before u_gate_core.u_icg
    post_cts: clkbuf_balance_1 at the root of clk_input, branch now -10.8 ps before
    post_cts: branch free (3 registers) 9.2 ps before u_gate_core.u_icg
    post_cts: a buffer would leave free -22.1 ps off, so none is added

Global route had no overflow. Detailed route reached zero violations after
its fourth optimization iteration, in about 44 minutes on 8 threads. The
routed setup miss was on the merge buffer's set-match paths from the other
bank's P stage, where weak gates drove long nets at up to 240 ps of slew. The
ECO stage resized 11 cells (10 of them to a faster flavour), added 2 hold
buffers and routed 40 nets again, with no violation left.

The views give a mean clock arrival at the registers of 264.7 ps at SS,
189.2 ps at TT and 147.2 ps at FF.

4 Sign-Off Runs
===============

The first whole signoff run on P7, after an ECO without them, failed
electrical on five pins at up to 0.3305 ns of slew against 0.32 ns, and on
the four ``scan_out`` ports, which the chains reach with no buffer because
they are stitched after the ports are buffered. The ECO stage now buffers
those ports and runs ``repair_design`` first (2 slew violations, 2 buffers).

The repeated whole run, with ``--record``, ended as follows.

::

    PASS  electrical   13 of 13 items passed, 211 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  drc          3 of 3 items passed, 2719 s
    SIGNOFF PASS skc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table gives its figures, which runs/signoff.csv also holds.

============================== ==========================
Figure                         Value
============================== ==========================
Setup slack, SS                +5.5 ps
Hold slack, SS / TT / FF       +28.5 / +17.6 / +10.0 ps
Clock skew, SS                 37.3 ps (share 40 ps)
Clock latency, SS              284.0 ps
Static IR drop, SS             0.53% (share 1.0%)
Power, workload                21.3 mW
Utilization                    50.2%
Placed cells                   22,351
Wire                           184,752 um
DRC (deck)                     0
============================== ==========================

The own checks on the same database gave 50.2% utilization and an aspect of
1.466 (outline.py), SLVT 0.4% of cells (threshold.py), idle power 3.1% of
full load at SS with extracted parasitics (idle_power.py), and a clean flush
of 384 bits through the four chains of 2,396 flops (scan_shift). The spare
groups cover 1.91% of the cell area against 2%, with every flop within
25.3 um (spares.py), because the hold buffers and the tree were added after
the spares were sized.

5 P8: Spare Top-up
==================

The spare groups are sized at 2% of the cell area after global placement,
and the tree and the hold buffers came after them, so P7 ended at 1.91%. The
ECO stage now adds groups of gates alone (a tie cell, NAND2, NOR2, INV,
AOI22, OAI22 and AO22, no flop, so the clock tree is not touched) beside the
existing groups in name order, after the timing repair and before
legalization, until spares make 2.2% of the cell area. P8 is P7's routed
database through that ECO stage: it added 14 groups (2.22% of 3,047.2 um2)
and rerouted 61 nets, and the router ended with no violation.

Its whole signoff run gave SIGNOFF PASS with 27 checks and was recorded
(runs/signoff.csv). The following table gives its figures.

============================== ==========================
Figure                         Value
============================== ==========================
Setup slack, SS                +5.5 ps
Hold slack, SS / TT / FF       +30.2 / +17.6 / +10.0 ps
Clock skew, SS                 37.3 ps (share 40 ps)
Clock latency, SS              284.0 ps
Static IR drop, SS             0.53% (share 1.0%)
Power, workload                21.3 mW
Cell area                      3,047.2 um2
Wire                           184,799 um
DRC (deck)                     0
============================== ==========================

The spare check (spares.py) on P8's database passes: 55 groups, 2.22% of
the standard-cell area, every flop within 23.5 um of a group. The outline
check gives 50.3% and an aspect of 1.466. The top's T4 uses P8's views and
GDS.

6 Unchecked
===========

The utilization of 50.2% is below the specification's 54%, inside the
outline script's window of 50 to 58%. The height is set by the two stacked
tag SRAMs and their gap, and the width by the 3:2 aspect.
