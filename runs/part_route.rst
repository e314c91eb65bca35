.. ============================================================================
.. part_route.rst  Partition clock tree and routing, run P4
.. ============================================================================

=======================================
Partition Clock Tree and Routing, P4
=======================================

1 Setup
=======

P4 took the placed copy of P3 (RTL of commit 17dcd1d) through the clock tree,
repair at both corners, global and detailed routing, fill and GDS, and wrote
the LEF abstract and the SS, TT and FF timing views, each corner in its own
session from the SDC without a port driver. The tree uses BUFx12f only with
clock wires estimated on M5. The SRAM clock pins are taken off before the tree
and each SRAM gets its own leaf buffer on the register tree after it.

2 Results
=========

The following table gives the figures of each stage at SS, with hold at SS and
FF. The routed figures come from extracted parasitics, one corner a session.

=========================== ================= ============== ======= ============ =====
Stage                       Setup WNS / TNS   Hold SS / FF   Cells   Utilization  SLVT
=========================== ================= ============== ======= ============ =====
Placed (P3)                 +37.3 / 0 ps      n/m            18,165  48.5%        0%
Clock tree, repaired        +11.3 / 0 ps      +15 ps         19,023  49.3%        0.2%
Global route, repaired      +10.1 / 0 ps      +15.1 ps       n/r     n/r          n/r
Routed and extracted        -4.6 / -4.6 ps    +20.9 / +10.6  19,078  49.5%        0.3%
=========================== ================= ============== ======= ============ =====

Global route had no overflow. Detailed routing went from 7,197 markers to 2,
which did not clear up to iteration 64. The routed wire length is 159,849 um.
The clock insertion at the registers, which the top's tree must match, is
250.5 ps at SS, 179.0 ps at TT and 139.1 ps at FF. The spread of register
clock arrival is 50 ps at SS and 42 ps at FF (56 and 45 ps with the SRAMs),
against the copy's share of 40 ps.

3 Causes and Fixes
==================

Right after the tree, setup was -104.9 ps on the gating check of the core
clock gate's enable. The ICGx1 took 95 ps at 190 ps of output slew, so both
gates were swapped for ICGx4 at the same places, and repair then met timing.

The routed setup miss is one path, from the fill data register to address
bit 2 of bank 0's lower tag SRAM. The address net carries 28.7 fF at 240 ps
of slew out to the SRAM's pin edge. A repeater at its driver, by ECO on the
routed database, is the planned fix.

The two remaining routing markers are M4 spacing faults at x = 17.24 and
119.58 um, y = 50.88 um, where a pin wire of the upper tag SRAM meets the lower
one, which abuts it with no gap. The floorplan needs a gap between the
stacked tag SRAMs.

The clock-input branch (skid buffers and input registers) arrives about 23 ps
earlier than the core branch at SS, and the SRAM leaves about 15 ps later,
which together break the 40 ps share.

4 Sign-Off Run
==============

A whole signoff run was started on P4 and was stopped before its verdict, so
it left no report. Before it stopped it had printed passes for lock,
placement, grid, size, structure, design, equiv and lvs, and antenna as not
applicable (the kit has no antenna rules). Its timing agreed with the flow's:
setup -4.6 ps at SS in functional mode, hold +20.9 ps at SS, +10.6 ps at FF
and +17.0 ps at TT, and shift mode met. Its routing tile report also showed M2
spacing markers near (39.6, 55.0) um that the router had not reported, which
were not looked into. The rtl check was expected to fail, because the RTL has
changed since P4's synthesis (commit e77825c).
