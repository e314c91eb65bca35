.. ============================================================================
.. top_route.rst  Top-level clock tree and global route, run T2
.. ============================================================================

=====================================
Top Clock Tree and Global Route, T2
=====================================

1 Setup
=======

T2 took the top through the clock tree and global route on stand-in views of
the partition, written one corner a session from the placed copy (P3) with the
copy's clock latency set to zero. The tree is the stock one, with the copy's
latency taken from its Liberty, macro sinks clustered within 40 um and clock
wires estimated on M5. The top's own tree step places and legalizes the clock
buffers inside the placement regions, because the stock step legalizes them
before any hook runs and failed with DPL-0036 on the west end, which is one
region from edge to edge. 1,474 flops were swapped to scan flops and stitched
into four core-domain chains of 355 flops and one AHB chain of 54.

2 Results
=========

The following table gives the figures of each stage.

============================= ========== ========= ========== ===================================
Stage                         Setup WNS  TNS       Hold WNS   Other
============================= ========== ========= ========== ===================================
Place                         -19.1 ps   -833 ps   +2.5 ps    15,662 cells with taps
Clock tree, after repair      +18.2 ps   0         +13.0 ps   332 tree and 1,361 hold buffers
Global route, before repair   -477.6 ps  n/r       -332.2 ps  overflow 0, 304,879 um of wire
Global route, repair stopped  -299.9 ps  n/r       -272.6 ps  no progress in about 700 rounds
============================= ========== ========= ========== ===================================

The clock arrivals after the tree, with placement parasitics, are given below.

======= ====================== ============== ============== ======================
Corner  Top registers (1,432)  Copy pins      Skew at pins   Skew across hierarchy
======= ====================== ============== ============== ======================
SS      514 to 632 ps          560 to 604 ps  64.2 ps        118.1 ps
FF      308 to 382 ps          363 to 378 ps  50.1 ps        74.7 ps
======= ====================== ============== ============== ======================

3 Causes
========

About 600 nets cross the spine at x = 280 um against about 610 tracks at the
stock 25% derating, and global route overflowed in 13,811 gcells. Overflow
fell to zero only after the derating was removed on M2 to M7.

The negative setup at placement and global route comes from the flow's own
SDC, which gives ``test_mode`` and ``scan_en`` a clock-referenced input delay.
Launch adds clock latency while the capture side of the crossing bound
ignores it. The sign-off modes hold both pins by case analysis, so these paths
do not exist there, and the fix belongs in the flow's SDC.

The hold misses after global route are most likely clock leaf nets that detour
around the congested spine, since leaf nets of the free branch were in the
congestion lists. This was not confirmed by timing.

4 Unchecked
===========

Detailed routing, fill, GDS, IR drop and the whole sign-off run were not
reached. Skew across the hierarchy at SS is 118 ps against 100 ps, and the
copies' real insertion delay was not yet in the views.
