.. ============================================================================
.. part_depth48.rst  Partition placement at merge depth 48, run P5
.. ============================================================================

==========================================
Partition Placement at Depth 48, P5
==========================================

1 Cause
=======

At the first synthesis, with ``MERGE_DEPTH`` at its planned 32 entries, the
copy had 18,793 cells against the specification's estimate of 22,000. The
depth moves the copy's size more than any other choice, is accepted from 16
to 48 and has no effect on the peak rate, so P5 placed the RTL of commit
c8092ab with the depth at 48.

2 Results
=========

The lines below are from P5's placement report.

::

    report: WNS -23.2 ps
    report: TNS -453.4 ps
    report: failing endpoints 58
    report: cells (taps aside) 20799
    report: macros 3511.2 um2, core 12785.0 um2, utilization 50.3%

The following table compares P5 with P3.

====================== ============ ============
Figure                 P3 (32)      P5 (48)
====================== ============ ============
Synthesized cells      18,793       20,825
Placed cells           18,165       20,799
Utilization            48.5%        50.3%
WNS at SS (ps)         +37.3        -23.2
LVT share              9.6%         9.6%
====================== ============ ============

Every one of P5's failing paths starts at the R-stage request register of bank
0 and ends at a tag SRAM address pin or the crossbar's skid register, through
14 or 15 levels. The merge buffer's paths all pass. P3 was placed before the
key-change fix of commit e77825c, which added logic to the X stage's SRAM
address path, so the two runs differ in the RTL as well as in the depth. The
path was not traced further in this run, and its cause is not yet settled.

3 Decision
==========

The depth stays at 48, which brings the copy nearest to 22,000 cells and
utilization nearest to 54%. The X-stage path is within the 62 ps that
placement may miss by before the clock tree, and it is the next RTL timing
fix. The bench, coverage and mutant runs were repeated at depth 48 before the
change landed.
