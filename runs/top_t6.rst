.. ============================================================================
.. top_t6.rst  Top level on P9's views, run T6
.. ============================================================================

===================================
Top Level on P9's Views, Run T6
===================================

1 Setup
=======

T6 takes the top (RTL 7007517) from synthesis on the LEF, timing views and
GDS of the copy P9, on 8 threads. Against T5 it carries the fixes that T5's
sign-off asked for:

- the block outline of the 54% copy (554.688 x 211.14 um, 117,117 um2
  against the 118,000 um2 goal) and its 88 M9 bumps;
- timing views whose input checks carry the copy's derate and the top's clock
  transition (plan section 12.3);
- slew repaired to 260 ps on global-route parasitics, where T5's estimate
  read 331 ps against sign-off's 506 ps;
- 60 ps more hold uncertainty on the ks_in held registers for that repair,
  against T5's loss of up to 58.3 ps from the estimate to sign-off;
- BUFx4 as the leaf balance buffer, where a BUFx2 gave T5's 60.6 ps of clock
  slew at TT;
- M7 supply straps every 2.7 um over the copies (drop 1.14% and 1.60% on T5's
  placement in analyze_power_grid, against 2.03% and 2.36%);
- M1 to M4 blocked in the copies' open 0.54 um edge strips, where T5's one M2
  spacing marker lay.

2 Clock Tree
============

The first tree moved 48 late free flops (``ks_ready`` of four cores, the
``ahb_cdc`` handshake, ``regs`` and spare flops) onto one free leaf net across
the spine, and balancing then brought every group towards that leaf's
1,060 ps at SS. The top's registers spread 219.9 ps at SS. A late flop now
moves only to a free leaf within 30 um, four to a leaf; in T6 none had one,
so all 48 stayed and the balance step met them with 275 delay buffers (first
tree: 774).

=========================== =============== ===============
Tree report (placement)     SS              FF
=========================== =============== ===============
Top registers (1,468)       820.7..881.9    462.0..556.7
Copy clock pins             547.2..549.1    309.6..311.0
Copy view insertion         283.3           152.7
Copy leaves - top mean      -7.5            -16.6
Skew across the hierarchy   61.2            94.7
=========================== =============== ===============

The latest registers are again spare flops at the west end (``spare_00``,
``spare_13``), 43 ps after the mean at SS and 77 ps at FF. They hang on long
leaf nets from the spine with no free leaf near them. The repair after the
tree left setup at +12.2 ps and hold at -7.7 ps.

3 Global Route
==============

Global routing ended with no overflow (259,416 um). Before repair setup read
-34.7 ps and hold -176.5 ps. The slew repair buffered 387 nets (734 buffers).
The hold repair found 829 endpoints, worst ``spare_00_flop0/SI`` at -176.5 ps
(the scan path into a late spare flop, stuck at -84.7 ps), and stopped when
its own legalization left 76 buffers unplaced:

::

    Total Placement Failures:         76
    [ERROR DPL-0036] Detailed placement failed.

The unplaced buffers lay at the west end (``u_ahb_cdc``, ``u_regs``, the
key-set inputs of cores 0 and 4, and slew buffers of the AHB and commit
nets). A buffer that the repair drops inside the west end's region is not a
member of it, so the legalizer must take it out, but the west end meets the
copies on its east side and the key-set regions fill the spine's west end,
so no free site lies within the 27 um it may move. The slew buffers now join
their regions before the hold repair, and a stopped hold pass is followed by
the join and repeated. The second attempt stopped the same way (57 cells),
and after it OpenROAD spent over 40 minutes in the incremental global route
of the dirty nets without output; it was left running when this was
written, and T6 has no routed database.

4 Trial of the Repair on T6's Tree
==================================

A standalone run of the hook on T6's 4_cts.odb (3 threads, outside the flow)
confirmed that the regions had room (west end 24% full of members, key-set
regions 22 to 24%) and that the hold repair's own legalizer, which keeps
non-members out of every region, was what failed. With the groups taken off
their regions for the hold repair and put back before the new cells join
them, every legalization placed all cells.

=========================== ======================= =======================
Figure (estimate)           60 ps key-set margin    margin removed
=========================== ======================= =======================
Placement failures          0 in 10 legalizations   0 in 4
Hold buffers                1,882                   172
Hold TNS at the repair      -29,388 ps start        -930 ps start
Worst setup / hold after    +0.2 / -81.8 ps         no result (GRT-0232)
Slew over 260 ps            1 (clock net, 526.9)    no result
Run time                    26 min                  stopped at 37 min
=========================== ======================= =======================

The worst hold, ``spare_00_flop0/SI`` (a shift path timed with ``scan_en``
free), is the late west-end spare flop again: its leaf is fed through a
clock net of 527 ps slew into ``wire3016``, which no repair of data nets
touches. The hook now releases the groups for the hold repair (this trial's
change); it has not run in the flow.

5 Next Steps
============

The late west-end spare flops are behind the FF skew, the one clock-net
slew and the worst hold. They need a clock leaf of their own from a point of
the tree whose arrival is near the target, which the balance step can then
delay. The 60 ps key-set margin costs about 1,900 hold buffers and should be
narrowed to the paths that lost slack in T5, after which T6 can be routed.
