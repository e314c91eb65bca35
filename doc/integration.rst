.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

================================
Indigobird-SKC Integration Notes
================================

1 Design
========

Indigobird-SKC is the storage-key cache and key-update engine of the
eight-core processor. It is delivered as one hard block, ``skc_top``, that
contains eight placed copies of the hard partition ``skc_part``, one for each
core, and 48 SRAM macros. It sits between two rows of four cores. Each core
connects to the block edge that faces it, and the key-commit port and the
AHB-Lite slave connect at the west end. Ports, formats and behaviour are
specified in the Indigobird-SKC Interface Specification, and the floorplan
and budgets in the Indigobird-SKC Block Specification.

Nothing physical has been built yet. All sizes and positions below are
planned and will be corrected by the first synthesis. Each hand-off view is
marked with its state in section 7.

2 Outline and Pin Sides
=======================

The block is a rectangle of about 576 um by 202 um. Its pins are placed as
given in the following table.

=========== =========================================================== ======= =======
Edge        Pins                                                        Count   Layer
=========== =========================================================== ======= =======
north       ports of cores 0 to 3 and scan ports of copies 0 to 3        1,104   M5
south       ports of cores 4 to 7 and scan ports of copies 4 to 7        1,104   M5
west        ``clk``, ``hclk``, ``rst_n``, ``hrst_n``, ``kc_*``,          157     M4
            ``ahb_*``, ``scan_en``, ``test_mode``, ``scan_in[4:0]``,
            ``scan_out[4:0]``
east        none                                                        0
=========== =========================================================== ======= =======

Each core's lookup, miss and fill pins (219) lie straight above, or below,
the matching pins of its copy. Its key-set pins (49) and its copy's scan pins
(8) lie over the channel west of the copy, which runs to the spine. On the
west edge the AHB pins, ``hclk`` and ``hrst_n`` lie north of the spine,
``clk``, ``rst_n`` and the test pins at the spine, and the key-commit pins
south of it.
Port buffers for the core ports stand in 4 um strips along the north and south
edges. Each core port meets one buffer between the pin and the copy.

The block routes signals on M1 to M7, and M8 and M9 carry its supply mesh.
The chip routes no signal over the block.

3 Copies
========

The eight copies are placed as given in the following table, in block
coordinates with the origin at the south-west corner.

=========== ======== =================== ============ ================================
Instance    Core     Lower-left (um)     Orientation  Core edge faces
=========== ======== =================== ============ ================================
u_part0     0        (8, 107)            R0           north
u_part1     1        (152, 107)          R0           north
u_part2     2        (296, 107)          R0           north
u_part3     3        (440, 107)          R0           north
u_part4     4        (8, 4)              MX           south
u_part5     5        (152, 4)            MX           south
u_part6     6        (296, 4)            MX           south
u_part7     7        (440, 4)            MX           south
=========== ======== =================== ============ ================================

Each copy is about 136 um by 91 um. The spine, 12 um wide, runs between the
two rows. West of each copy lies an 8 um channel, or for ``u_part0`` and
``u_part4`` the 8 um west column.

4 Clocks and Resets
===================

``clk`` enters on the west edge at the spine and ``hclk`` on the west edge
north of it. The block builds
its own clock trees from these pins and reports its insertion delay in its
Liberty views. The clocks are given in the following table.

========== =================== ================================= ==========================
Clock      Functional          Shift mode                        Relation
========== =================== ================================= ==========================
clk        800 MHz (1.25 ns)   100 MHz (10 ns) from the tester   the cores' clock
hclk       400 MHz (2.5 ns)    100 MHz (10 ns) from the tester   asynchronous to ``clk``
========== =================== ================================= ==========================

``rst_n`` and ``hrst_n`` are asynchronous and active low, and each is
synchronized inside the block. Each must be held low for at least two cycles
of its own clock with that clock running, because the block's flops are
reset synchronously. Either may be asserted alone. The block's behaviour in
each case is given in the Interface Specification, section 11. In test mode
the synchronizers are bypassed, and the reset pins control their domains
directly.

5 Supply
========

The block has one supply, VDD and VSS at 0.63 V at the SS corner. Supply
enters through bumps on M9 at a pitch of 50 um for each net in both
directions. The two nets alternate along x, 25 um apart, and the array is
centred on the die, which gives 23 columns by 4 rows over the planned outline.
Each bump is one source point and feeds the nearest M9 strap of its own net.
The M8 and M9 mesh under the bumps repeats every 5.4 um, so a bump placed
anywhere on the block lies within 3 um of a strap of its net.

The block takes 3% of the supply as static IR drop at SS, measured from the
bumps. It splits this as 2.0% in the top's grid, from the bumps to the copies'
M6 pins, and 1.0% inside each copy. Any drop above the bumps, in the package
or the chip grid, is outside the block's share. The analysis takes 3 mW for
each ``fakeram_256x64`` and 2.3 mW, its own view's figure, for each
``fakeram7_256x32``, about 132 mW of SRAM load for the block. That figure
rests on a typical-only SRAM view and is an estimate.

6 Partition Abstracts
=====================

The top is built on abstracts of the partition, and the same abstracts are
delivered. They are listed in the following table.

============================ ============================================== ================
Abstract                     Content                                        State
============================ ============================================== ================
``skc_part`` LEF             outline, pins on the core and spine edges,     not built yet
                             M6 supply pins, blockage through M6
``skc_part`` Liberty, SS     timing and power at SS 0.63 V 100 C            not built yet
``skc_part`` Liberty, TT     timing and power at TT                         not built yet
``skc_part`` Liberty, FF     timing and power at FF                         not built yet
============================ ============================================== ================

Each Liberty view is written in its own tool session with only its corner
loaded, because a session with several corners gives every view the slow
clock-to-output. The views are written from an SDC that sets no driving cell
on the clock port, so that the driver's delay is not counted into every arc.
The partition's port budgets used for its constraints are derived in the
Block Specification, section 12.3.

7 Hand-off Views
================

The Makefile is to build the hand-off views for both levels and both
revisions from a clean checkout. Its targets for them are not written yet.
The views are listed in the following table.

============ ============================================== ====================== ==============
View         Content                                        Levels                 State
============ ============================================== ====================== ==============
database     routed OpenROAD database                       ``skc_part``, top      not built yet
GDS          full layout with the SRAM layouts merged       ``skc_part``, top      not built yet
LEF          abstract for placement and routing above it    ``skc_part``, top      not built yet
Liberty      SS, TT and FF, one session each                ``skc_part``, top      not built yet
netlist      Verilog, with scan stitched                    ``skc_part``, top      not built yet
SPEF         extracted parasitics of the routed design      ``skc_part``, top      not built yet
SDC          constraints of ``func`` and ``shift``          ``skc_part``, top      not built yet
============ ============================================== ====================== ==============

The block is not signed off. Until it is, each view is delivered with the
list of open sign-off items that stands against it.

8 Scan
======

The block has 37 scan chains, all on the ``scan_in`` and ``scan_out`` buses.
They are listed in the following table.

=============== =================================== =========
Bits            Chain                               Clock
=============== =================================== =========
0 to 3          top level, core domain              clk
4               top level, AHB domain               hclk
5+4n+c          copy n, chain c, for c = 0 to 3     clk
=============== =================================== =========

``scan_en`` and ``test_mode`` are both held at 1 while the chains shift, at
100 MHz on both clock ports. All clock gates open while either is high. The
synchronizers are not on any chain. No chain crosses a clock domain.

9 Revisions
===========

Two revisions are delivered. They are compared in the following table.

================= ================================================= =========================================
Item              Revision A                                        Revision B
================= ================================================= =========================================
``spo`` request   ignored, except in the request parity             a lookup with ``spo`` set is allowed when
bit                                                                 the storage key is 9
``STATUS[0]``     reads 0                                           sticky key parity error, write 1 to clear
cells and base    as built                                          identical to revision A below M1, changes
layers                                                              in M1 and above, spare cells rewired
outline, pins     as in sections 2 and 3                            identical to revision A
Liberty           as built                                          written again from the routed revision B
state             not built yet                                     not built yet
================= ================================================= =========================================

Revision B's layers below M1 are checked by XOR against revision A. Its pins
and outline do not change. Its LEF matches revision A's, and the chip's
floorplan holds for both.

10 What the Chip Must Provide
=============================

The block relies on the following from its neighbours:

* Memory accepts castouts and commits and applies them in the order it
  accepts them. ``kc_ready`` does not wait for the miss port, and
  ``miss_ready`` does not wait for a commit.
* Each core repeats each key set for which it has not seen ``ks_done`` after
  a core reset, and repeats a lookup answered with the retry code.
* Each core takes each lookup response in the cycle it is given, since the
  response has no ready.
* The AHB master presents IDLE while ``hrst_n`` is low and accepts wait
  states of up to 16 ``hclk`` cycles.
* Both clocks run while their resets are asserted.
