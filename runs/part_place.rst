.. ============================================================================
.. part_place.rst  Partition placement runs P1 to P3
.. ============================================================================

===============================
Partition Placement, P1 to P3
===============================

1 Setup
=======

The partition was synthesized at the WC corner with RVT cells first, LVT
allowed for repair and SLVT excluded from synthesis. The floorplan is
136.836 x 93.420 um with the tag SRAMs flush with the west and east edges and
the key SRAMs back to back in the middle. Scan flops were swapped in after the
floorplan, four chains were stitched after global placement and 35 spare
groups were added. Timing is at SS with placement parasitics and ideal clocks.

2 P1: Adder Cells on the High-Water Path
========================================

P1 met timing with 19.5 ps to spare. Its worst path ran from the P-stage
valid of bank 1 to the merge buffer's high-water flag through 22 cells, five
of them FAx1 and HAxp5 cells from the kit's adder map, which took 280 ps of
the path. The occupancy count is a sum, and the stock adder map had built it
from slow full adders.

The fix was to empty ADDER_MAP_FILE, so that ABC builds the adders from
ordinary gates.

3 P2: Adder Map Removed
=======================

With the adder map removed, the high-water path gained 158 ps (+178 ps) and
WNS rose to +63.9 ps. The worst paths moved to the merge-buffer allocation,
from the P-stage way of bank 1 to the entry set registers, 14 levels.

4 P3: Current RTL
=================

P3 reran every stage on the RTL of commit 17dcd1d, whose content stamps had
changed. The lines below are from its report.

::

    report: corner SS 0.63 V 100 C, placement parasitics, functional mode
    report: WNS 37.3 ps
    report: TNS 0.0 ps
    report: R-stage endpoints: 326 pins of 326 registers, 0 failing
    report: P-stage endpoints: 24 pins of 24 registers, 0 failing

The worst path now starts at the request register of bank 0's P stage and
passes six XNOR levels of the request parity check before an OR reduction into
the merge-buffer update (about 450 ps of the path). This is RTL structure, so
it is left to the RTL. The worst R-stage data path has +382 ps from the tag
SRAM output, with the SRAM's clock-to-output derated by 10%. The worst P-stage
allow path to the response register has +226 ps, above the 150 ps that
revision B needs after routing.

The following table compares the three runs.

======================== ========= ========= =========
Figure                   P1        P2        P3
======================== ========= ========= =========
WNS (ps)                 +19.5     +63.9     +37.3
Cells, taps aside        18,010    18,010    18,165
LVT share                n/r       n/r       9.6%
SLVT share               0%        0%        0%
Utilization              n/r       n/r       48.5%
======================== ========= ========= =========

5 Unchecked and Open
====================

Utilization is 48.5% against the specification's 54%. The height is set by
the two stacked tag SRAMs and the spine-edge band, not by the cell area, so a
copy that met 54% at 3:2 would need about 3,200 um2 of cells against 2,520 um2
now. Hold, the clock tree and routing were not run in P1 to P3.
