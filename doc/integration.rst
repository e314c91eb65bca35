.. ============================================================================
.. integration.rst  Hand-off views and chip integration data
.. ============================================================================

=======================================
Indigobird-SKC Integration Datasheet
=======================================

1 Design
========

Indigobird-SKC is the storage-key cache and key-update engine of the
eight-core processor. It is delivered as one hard block, ``skc_top``, which
contains eight placed copies of the hard partition ``skc_part``, one for each
core, and 48 SRAM macros. The block lies between two rows of four cores. Each
core connects to the block edge that faces it, and the key-commit port, the
AHB-Lite slave, the clocks, the resets and the test pins connect at the west
end. Ports, formats and behaviour are given in the Indigobird-SKC Interface
Specification, and the floorplan, clocking and budgets in the Indigobird-SKC
Block Specification.

The RTL of commit d22987a is delivered as four databases, all built in run
R7 and judged again by whole sign-off runs in run R8, on the bench of commit
9ebf350. The present bench adds one case to ``test=reset_core`` (frames in
the first, middle and last sets must miss after a core reset's sweep), and
passes sign-off's bench, coverage and mutant checks at both levels; the
whole runs were not made on it:

========= ========== ======== ==========================================================
Database  Level      Revision Sign-off state
========= ========== ======== ==========================================================
P12       skc_part   A        SIGNOFF PASS
T16E4M    skc_top    A        SIGNOFF PASS
P12B      skc_part   B        SIGNOFF OPEN on equivalence alone: sign-off's prover
                              leaves four parity registers undecided (a limit of the
                              tool, section 10)
T16E4MB   skc_top    B        SIGNOFF OPEN on its levels check alone, which reads
                              P12B's state
========= ========== ======== ==========================================================

P12 is the routed copy with seven threshold swaps on its SRAM input paths
(``make part-sram``). The swaps touch no path into or out of the copy, so
its LEF and timing views equal those of the copy before them byte for
byte. T16E4M is the routed top through two timing ECOs on its routed
database (``make top-eco``, ``make top-eco2``), with its GDS streamed with
P12's (``make top-merge``). P12B and T16E4MB are their metal-only changes (``make
part-eco-b``, ``make top-eco-b``). The hand-off views were built from these
four databases.

Figures below are those of P12 and T16E4M, and for revision B those of P12B
and T16E4MB, unless another run is named. A few rest on earlier runs of the
RTL before the repairs, copy P9 and top T13E, where R7 did not measure the
quantity again: the clock-to-output, tree flag and single-file SDC trials
and the parasitics comparison in section 2.2, the flops' own SRAM factor in
section 9 and the run times of the hand-off target in section 12.

2 Deliverables
==============

2.1 Views
---------

Both levels are delivered in both revisions. ``make handoff`` writes every
view from the routed databases into ``build/handoff/<revision>/<level>/``,
where the revision is ``A`` or ``B`` and the level is ``skc_part`` or
``skc_top``. None of these files is committed. The views of each level are
given in the following table.

=========================== ======================================================= ==================================
File                        Content                                                 Written from
=========================== ======================================================= ==================================
``<level>.gds``             full layout of the level, the copy's layout merged      the flow's final GDS, checked
                            into the top's
``<level>.lef``             abstract with pins, supply pins and blockages           the routed database, SS session
``<level>_SS.lib``          timing view at SS 0.63 V 100 C                          one session with SS alone
``<level>_TT.lib``          timing view at TT                                       one session with TT alone
``<level>_FF.lib``          timing view at FF                                       one session with FF alone
``<level>_<corner>_early``  early timing view of each corner (``.lib``), read as    the level's netlist and SPEF timed
                            the min library                                         at the view's conditions
``<level>.v``               netlist with scan stitched, without taps, fill and      the routed database
                            decaps
``<level>.spef``            parasitics of the routed level                          extraction of the routed database
``<level>.func_<corner>``   constraints of functional mode at each corner, ``.sdc`` the committed mode SDC, resolved
``<level>.shift_<corner>``  constraints of shift mode at each corner, ``.sdc``      the committed mode SDC, resolved
``manifest.txt``            source databases and a SHA-256 sum of each file         the target
``logs/``                   one log a session                                       the target
=========================== ======================================================= ==================================

The databases are those that sign-off reads. They are given in the following
table, with the target that builds each.

========= ========== ========================================================== ==========================
Revision  Level      Database and layout                                        Built by
========= ========== ========================================================== ==========================
A         skc_part   ``build/flow_part/results/asap7/skc_part/sram/6_final.*``   ``make part-sram``
A         skc_top    ``build/flow_top/results/asap7/skc_top/eco2/6_final.*``     ``make top-merge``
B         skc_part   ``build/flow_part/results/asap7/skc_part/revb/6_final.*``   ``make part-eco-b``
B         skc_top    ``build/flow_top/results/asap7/skc_top/revb/6_final.*``     ``make top-eco-b``
========= ========== ========================================================== ==========================

The copy's revision A database is the routed copy after its timing ECO and
the threshold swaps on its SRAM input paths. The top's is the routed top
after its two timing ECOs, with its GDS streamed again with the copy's final
GDS. Revision B of each level starts from the signed-off database of
revision A.
The target does not build the databases. A missing database or layout stops
its level with a line starting ``HANDOFF FAIL`` that names the file and the
target that writes it, before anything of that level is written.

2.2 How the views are written
-----------------------------

Each timing view is written in a session with only its corner loaded.
With several corners in one session the fast view would take the slow
corner's delays and hide hold misses at the level above. The views are
written from the shared SDC of the level with no driving cell on the ports,
because ``write_timing_model`` counts the clock port's driving cell into
every arc. The copy's views come from its own views script in OpenROAD,
which moves each input check by the copy's 5% derate and the clock
transition that the top's tree delivers at the copy's pin (Block
Specification, section 12.3). The top's views are written in OpenSTA from
the delivered netlists and SPEF of both levels, the eight copies timed flat
with their own paths and clock trees, as the chip will time the block; the
top's LEF comes from its routed database in OpenROAD.

``write_timing_model`` leaves ``set_timing_derate`` out of the model, and it
also gives different clock-to-output arcs when the timing has been updated
earlier in the session (the copy's ``kack`` reads 493.2 ps against 481.1 ps at
SS, P9). Both levels' views are therefore written before any timing update,
as the copy's views have always been. Each input check of both levels' views
is then moved by the change of its input's worst slack between the derated
and the plain timing, so the views carry the 5% derate of the paths behind
their inputs (section 5.3). The shared SDC of the top leaves ``scan_en``
and ``test_mode`` free, so for this move both are timed from a virtual
clock of one core period at 0 ps. The top's reset inputs (``rst_n``,
``hrst_n``) are bounded by a maximum delay that ignores clock latency, which
no check arc can carry, so their checks are written from that bound. The
top's SDC is read there without the built tree's flag, so that its port
budgets count from an ideal clock edge: counted from a register's arrival,
the derated slack also carried that register's derated clock latency, and
the checks came out up to 40.0 ps pessimistic at SS (T13E, run R3).

``write_timing_model`` gives each output one clock-to-output arc per edge,
taken from the latest path, and OpenSTA times hold with it too. Early and
late clock-to-output differ even without derate, so each view comes with an
early view, ``<level>_<corner>_early.lib``. It differs only in the outputs'
clock-to-output tables, which are moved by the early less late
clock-to-output of the routed netlist at the view's load (the copy alone,
the top flat with its copies). The early view must be read as the min
library (``read_liberty -min``) beside the late view as the max library.
The late view alone is optimistic for hold by up to 35.0 ps at SS and 17.5
ps at FF on the copy's outputs (P12).

The kit has a single set of extraction rules, so one SPEF is delivered for
each level and serves SS, TT and FF, as in sign-off. On P9 the extracted SPEF
equals sign-off's SS, TT and FF parasitics and the flow's own, and the
netlist equals the flow's final netlist.

The mode SDC files are the committed constraints read on the routed level
with one corner loaded and written out again by OpenSTA, one file a mode and
corner. Each port budget then names the register whose clock arrival is
nearest the mean at that corner as its reference pin, as sign-off does, and
the file needs no helper of the sign-off tool. A single file for all three
corners named one register for all of them and read the top 3.5 ps better
in setup and 6.2 ps better in hold at SS than sign-off (T13E). The sessions
read the kit's sequential Liberty with the clock gates' conditional arcs
left out, because with ``scan_en`` held at 1 OpenSTA passes no rising edge
through the kit's gates and would pick the shift files' register among the
few ungated ones. The comments and written reasons of the committed
constraints are not carried into the written files.

The kit's SRAMs have an abstract and timing views but no layout, so the
``fakeram_256x64`` and ``fakeram7_256x32`` cells are empty in both levels'
GDS. The layout check accepts only those two cells empty and fails on any
other empty cell, for example a copy whose layout was not merged into the
top.

3 Outline and Pins
==================

3.1 Outline
-----------

The outlines are given in the following table.

=========== ============================ ===================== ========================
Level       Die (um)                     Area (um2)            Run
=========== ============================ ===================== ========================
skc_part    130.032 x 95.580             12,428.5              P12
skc_top     552.960 x 211.140            116,752               T16E4M
=========== ============================ ===================== ========================

The copy of P12 is 0.432 um narrower than P9's, so the block is 1.728 um
narrower than T13E's and the copies of each row sit closer together (section
3.3).

The top routes signals on M2 to M7, and M8 and M9 carry its supply mesh. The
copy routes signals on M1 to M6 and is blocked through M6. The chip routes no
signal over the block.

3.2 Pins
--------

The block's pins are placed as given in the following table.

=========== ============================================================= ======= =======
Edge        Pins                                                          Count   Layer
=========== ============================================================= ======= =======
north       ports of cores 0 to 3 and scan ports of copies 0 to 3         1,104   M5
south       ports of cores 4 to 7 and scan ports of copies 4 to 7         1,104   M5
west        ``clk``, ``hclk``, ``rst_n``, ``hrst_n``, ``kc_*``,           157     M4
            ``ahb_*``, ``scan_en``, ``test_mode``, ``scan_in[4:0]``,
            ``scan_out[4:0]``
east        none                                                          0
=========== ============================================================= ======= =======

Each core's lookup, miss and fill pins lie straight above, or below, the
matching pins of its copy. Its key-set pins and its copy's scan pins lie over
the channel west of the copy. On the west edge the AHB pins, ``hclk`` and
``hrst_n`` lie north of the spine, ``clk``, ``rst_n`` and the test pins at the
spine, and the key-commit pins south of it. Each core port meets one port
buffer in the 4.05 um strip along the north or south edge.

3.3 Copies
----------

The copies are placed as given in the following table, in block coordinates
with the origin at the south-west corner (T16E4M).

=========== ======== =================== ============ ================
Instance    Core     Lower-left (um)     Orientation  Core edge faces
=========== ======== =================== ============ ================
u_part0     0        (8.208, 111.510)    R0           north
u_part1     1        (146.448, 111.510)  R0           north
u_part2     2        (284.688, 111.510)  R0           north
u_part3     3        (422.928, 111.510)  R0           north
u_part4     4        (8.208, 4.050)      MX           south
u_part5     5        (146.448, 4.050)    MX           south
u_part6     6        (284.688, 4.050)    MX           south
u_part7     7        (422.928, 4.050)    MX           south
=========== ======== =================== ============ ================

The spine, 11.88 um wide, runs between the two rows. West of each copy lies
an 8.208 um channel, or for ``u_part0`` and ``u_part4`` the 8.208 um west end.
The copy has 219 pins on its core edge and 62 on its spine edge.

4 Clocks
========

4.1 Clocks and modes
--------------------

Two clocks enter on the west edge. The block builds its own trees from these
pins. The clocks in each mode are given in the following table.

========== ================== ================== ============ ============ ==========================
Clock      func               shift              Setup unc.   Hold unc.    Relation
========== ================== ================== ============ ============ ==========================
clk        1.25 ns (800 MHz)  10 ns (100 MHz)    35 ps        8 ps         the cores' clock
hclk       2.5 ns (400 MHz)   10 ns (100 MHz)    75 ps        8 ps         asynchronous to ``clk``
========== ================== ================== ============ ============ ==========================

Functional mode holds ``scan_en`` and ``test_mode`` at 0, and shift mode
holds both at 1. Every path between ``clk`` and ``hclk`` ends at a two-flop
synchronizer or at a register that takes data held behind a synchronized
handshake, and is bounded by a maximum delay of 1,250 ps without clock
latency. Timing is signed off at SS 0.63 V 100 C with hold checked at FF as
well, with 5% on-chip variation on cells and nets and 10% on the SRAMs.
The worst slack in functional mode, from the whole sign-off run of each
level, is given in the following table.

=========== ================================ ================================ ======
Level       Setup, SS / TT / FF              Hold, SS / TT / FF               Run
=========== ================================ ================================ ======
skc_part    +7.9 / +192.7 / +272.6 ps        +30.4 / +22.2 / +10.6 ps         P12
skc_top     +3.6 / +181.6 / +269.4 ps        +7.5 / +4.3 / +2.2 ps            T16E4M
=========== ================================ ================================ ======

The top's worst setup path at SS now enters a copy. It runs from
``core5_fill_valid`` to ``u_part5/fill_valid``, one of the copies'
``fill_valid`` inputs that the second timing ECO buffered. At TT and FF it
runs from ``kc_ready`` to the enable of ``u_kc_commit``'s return clock gate
(T16E4M). In T13E the worst path at every corner ran from ``kc_ready`` to
the enable of the clock gate of ``u_kc_commit``'s queue.

4.2 Insertion delay and skew
----------------------------

Each latency below is the midpoint of the early and late arrival of the
rising edge, apart from the row of the flow's tree report. The copy's
insertion delay is the mean arrival at its registers from its ``clk`` pin.
The rows of the hand-off views script have no driving cell and no transition
at the clock pin, as in the timing views. Sign-off's rows have the
``BUFx4_ASAP7_75t_R`` that the constraints assume on the clock pins. The tree
report gives late arrivals with the constraints' driving cell and late
derate, at SS and FF only. It is written by the second timing ECO's stage
(T16E4), whose tree ``make top-merge`` leaves as it is. The figures are given
in the following table.

====================================================== ================= ================= ================= ======
Figure                                                 SS                TT                FF                Run
====================================================== ================= ================= ================= ======
copy insertion, in its views                           257.5 ps          182.2 ps          140.4 ps          P12
top, ``clk`` range at its own registers, views         776.5 to 849.1    551.8 to 620.2    423.7 to 491.5    T16E4M
top, ``clk`` range at the copies' registers and SRAMs  804.0 to 858.5    581.2 to 624.7    452.0 to 489.0    T16E4M
top, ``hclk`` range at its registers, views            146.0 to 171.9    104.7 to 123.0    80.8 to 96.7      T16E4M
top, ``clk`` mean at its own registers, sign-off       812.7 ps          596.2 ps          470.5 ps          T16E4M
top, ``clk`` range at its own registers, sign-off      789.5 to 862.1    560.2 to 628.5    429.6 to 497.3    T16E4M
top, ``hclk`` mean at its registers, sign-off          194.1 ps          137.0 ps          104.8 ps          T16E4M
top, ``clk`` late at the copies' ``clk`` pins, tree    600.6 to 615.3    not reported      342.1 to 350.0    T16E4
====================================================== ================= ================= ================= ======

These insertion delays lie inside the block and are part of every
clock-to-output arc and input check of the top's views.

The top balances its tree at the copies' leaves, so each copy's insertion in
its views enters the top's tree. A copy rebuilt with a different insertion
needs the top's tree balanced again.

Skew in the core domain is the spread of the latency over every register
and SRAM that ``clk`` reaches, in the top and in all eight copies, and must
be at most 100 ps at each corner (Block Specification, section 12.6). The
copy's port registers must lie within 30 ps of its mean arrival. The
measured figures are given in the following table, where the limits of the
top's port registers and clock slew are sign-off's.

=================================================== ========================= ======== ================
Figure                                              Measured                  Limit    Run
=================================================== ========================= ======== ================
copy port registers from the copy's mean arrival    12.9 ps, worst corner     30 ps    P12
top port registers from the top's mean arrival      36.1 ps, worst corner     62.5 ps  T16E4M
sign-off, the top's own ``clk`` registers           72.6 ps, worst corner     100 ps   T16E4M
flat, every ``clk`` register and SRAM               81.9 ps SS, 67.8 ps FF    100 ps   T16E4M with P12
top tree report, top registers and copy leaves      83.8 ps SS, 69.6 ps FF    100 ps   T16E4
clock slew at the top's clock pins                  37.0 ps, TT               60 ps    T16E4M
=================================================== ========================= ======== ================

The flat figures come from the project's flat timing of both netlists with
sign-off's SPEF (T16E4M with P12, run R7), which also reads +7.1 ps of setup
at SS and +19.9 ps (SS) and +4.0 ps (FF) of hold across the boundary, in
functional and in shift mode alike. Revision B reads the same skew, +7.0
ps of setup and +3.8 ps of hold at FF (T16E4MB with P12B). Every one of the
20,692 ``clk`` sinks has a clock arrival in both modes, and the spread is
the same in both, since the tree is the same and shift mode only holds
every gate open.

The kit's clock gate gives its rising ``CLK`` to ``GCLK`` delay only in an
unconditional arc, beside two conditional falling arcs, and OpenSTA
disables that arc once case analysis holds the gate's ``SE`` or ``ENA`` at
1. In shift mode every register behind a gate then has no clock in a plain
OpenSTA session, without an error. Any shift-mode timing of the delivered
netlists must read the kit's sequential Liberty with the gates' two
conditional arcs left out, as the project's flat timing and hand-off
sessions do (``scripts/targets/gate_liberty.py`` writes such a copy).

5 Port Budgets
==============

5.1 Top
-------

All budgets count from the mean clock arrival at the registers of the level.
Every minimum delay is 0 ps. The top's budgets outside its pins are given in
the following table.

=================================== ====== ============== ============== ====================
Ports                               Clock  func           shift          Note
=================================== ====== ============== ============== ====================
``core<n>_*``                       clk    470 ps         470 ps         inputs and outputs
``kc_valid``, ``kc_data``,          clk    680 ps         680 ps
``kc_ready``
``ahb_*``                           hclk   1,250 ps       1,250 ps
``scan_in``, ``scan_out``           clk,   250 ps         250 ps         bit 4 on ``hclk``
                                    hclk
``scan_en``, ``test_mode``          none   case analysis  case analysis  held by the tester
``rst_n``, ``hrst_n``               none   1,250 ps       1,250 ps       maximum delay, no
                                                                         hold check
=================================== ====== ============== ============== ====================

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output. The scan ports get 250 ps because a scan pin on the west edge
may reach a copy half the die away, and the copy expects its scan inputs
625 ps into the cycle.

5.2 Partition
-------------

The copy's budgets, derived in the Block Specification, section 12.3, are
given in the following table. They are the same in both modes, and every
minimum delay is 0 ps.

================================================ ======= ============ =============
Ports                                            Edge    Input delay  Output delay
================================================ ======= ============ =============
``lk*``, ``miss*``, ``fill*``                    core    530 ps       530 ps
``rst_n``, ``kcb_valid``, ``kcb_data``,          spine   625 ps
``kcb_commit``
``kack``, ``kack_perr``                          spine                625 ps
``scan_en``, ``test_mode``, ``scan_in``,         spine   625 ps       625 ps
``scan_out``
================================================ ======= ============ =============

The copy's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and
4 fF on each output.

5.3 Derate in the top's views
-----------------------------

``write_timing_model`` leaves the 5% derate out of the model, so each input
check of both levels' views is moved by the change of its input's worst
slack between the derated and the plain timing (section 2.2). The top's
views are timed flat, so their moves hold the derate of the copies' paths
and clock trees as well as the top's. The largest moves in the top's views
are given in the following table (T16E4M, run R7; revision B within 0.1 ps).
Every input check of the top has a timed path and is moved.

======== ======================== ========================================
Corner   Input checks moved       Largest move
======== ======================== ========================================
SS       6,428                    +89.8 ps (``scan_en`` setup)
TT       6,428                    +71.2 ps (``scan_en`` setup)
FF       6,428                    +59.9 ps (``scan_en`` setup)
======== ======================== ========================================

The copy's views move 804 checks each, by at most +36.9 ps (SS), +25.1 ps
(TT) and +18.5 ps (FF) (P12, run R7).

5.4 Accuracy of the top's views
-------------------------------

``make handoff-views-check`` times each delivered view of the top in a
wrapper, as the chip reads it (late view as the max library, early view as
the min library), against flat timing of both levels' delivered netlists
and SPEF at the block's ports: every input's setup and hold and every
output's late and early clock-to-output, rising and falling, at SS and FF,
on both revisions. A view more than 5 ps optimistic, or more than 30 ps
pessimistic, fails the check. The worst differences are given in the
following table (view less netlist for checks and late clock-to-output,
netlist less view for early clock-to-output, so that a negative figure is
optimistic; T16E4M and T16E4MB with their copies, run R7).

======================================== ============= ============= =============
Pins                                     SS            FF            Revision
======================================== ============= ============= =============
every input, setup and hold              0.0 ps        0.0 ps        A and B
``scan_out``, late clock-to-output       -4.0 ps       -3.2 ps       A and B
``scan_out``, early clock-to-output      +4.0 ps       +3.2 ps       A and B
other outputs, late clock-to-output      -2.3 ps       -1.9 ps       A and B
other outputs, early clock-to-output     +2.3 ps       +1.9 ps       A and B
======================================== ============= ============= =============

The input checks agree to the hundredth of a picosecond: the view's plain
check is ``write_timing_model``'s own, and its derate is moved in from the
same flat timing that the check repeats, so this row shows that the plain
checks equal flat timing and survive the Liberty round trip, while the
derate itself is not timed independently.

The scan outputs differ most because ``write_timing_model`` lumps each output
net into the pin's capacitance and leaves its resistance out, and the last
flop of each chain drives its ``scan_out`` across the copy and along the
top's wires to the west edge.

Release 1.0's top views were written with the copies as their own views,
whose input checks are single values at a 0 ps data transition and whose
clock arcs assume a sharp edge at the copy's clock pin, and they left the
checks of ``scan_en`` and ``test_mode`` without derate. Timed the same way
(run R2), they were optimistic at SS by up to 12.6 ps on the functional
pins (``coreN_lk0_req`` setup and the late clock-to-output of the outputs
driven from the copies) and by up to 81.5 ps on the test pins (``scan_en``
setup). A chip that read release 1.0's views of the top should read the
views described here.

6 Reset Sequence
================

Both resets are asynchronous and active low, and each is synchronized inside
the block by a two-flop reset synchronizer that asserts at once and releases
on its clock. Each reset must be held low for at least two cycles of its own
clock with that clock running. Either may be asserted alone, and the behaviour
of every port in each case is given in the Interface Specification, section
11. The core reset proceeds as given in the following table, where r is the
first ``clk`` edge at which ``rst_n`` is high again.

==================================== ========================================================
Step                                 Timing
==================================== ========================================================
``rst_n`` low                        at least 2 ``clk`` cycles, ``clk`` running
all copies leave reset               in the same cycle, through three register stages
``ks_ready`` high                    at most 10 cycles after r
SRAM sweep                           256 cycles in all 48 macros at once
``lk*_req_ready``, ``fill_ready``    high from 256 to 270 cycles after r
AHB transfers                        OKAY from 10 ``hclk`` cycles after ``rst_n`` rises
==================================== ========================================================

``hrst_n`` must be held low for at least two ``hclk`` cycles with ``hclk``
running. It leaves the core domain and the register contents as they are.
In test mode both synchronizers are bypassed and each reset pin controls its
domain directly.

7 Supply
========

7.1 Supply pins and bumps
-------------------------

The block has one supply, VDD and VSS, at 0.63 V at the SS corner. Supply
enters through bumps on M9, one source point a bump, each feeding the nearest
M9 strap of its net. The bumps lie at 50 um pitch for each net in both
directions, with the two nets alternating along x about 25 um apart, and each
is moved onto the nearest strap of its net. The copy's supply pins are its
M6 straps, which the top's M7 straps reach. The 88 bumps, placed as in the
T6 floorplan, are given in the following table, in block coordinates.

====== ================================================================================== ===================================
Net    x (um)                                                                             y (um)
====== ================================================================================== ===================================
VDD    14.5, 63.1, 117.1, 165.7, 214.3, 262.9, 316.9, 365.5, 414.1, 462.7, 516.7            30.57, 80.57, 130.57, 180.57
VSS    38.8, 87.4, 141.4, 190.0, 238.6, 287.2, 341.2, 389.8, 438.4, 492.4, 541.0            30.57, 80.57, 130.57, 180.57
====== ================================================================================== ===================================

T16E4M's drop was measured from these 88 bumps, 44 on each net. A floorplan
that moves the M9 straps moves the bumps, and the list is then written
again. The top's LEF gives its supply pins only as the grid's ends at the
die edge on M1, M2, M6 and M8 (T16E4M), and holds no bump, so the table above is
the supply interface of the block.

7.2 Drop shares
---------------

The block takes 3% of the supply as static IR drop at SS, measured from the
bumps, 18.9 mV on each rail. Drop in the package and in the chip's grid above
the bumps is outside this share. The shares and the measured drop are given
in the following table.

============================================ ============ ==================== ========
Share                                        Limit        Measured VDD / VSS   Run
============================================ ============ ==================== ========
top, bumps to the copies' M6 pins and cells  2.0%         1.40% / 1.57%        T16E4M
copy, M6 pins to its cells and macros        1.0%         0.36% / 0.34%        P12
============================================ ============ ==================== ========

Both levels are within their shares.

8 Scan
======

The block has 37 scan chains on the ``scan_in`` and ``scan_out`` buses. They
are listed in the following table.

=============== =================================== =========
Bits            Chain                               Clock
=============== =================================== =========
0 to 3          top level, core domain              clk
4               top level, AHB domain               hclk
5+4n+c          copy n, chain c, for c = 0 to 3     clk
=============== =================================== =========

T16E4M's 37 chains hold 20,698 flops. Each copy holds 2,396 of them on its
four chains (P12), which leaves 1,530 on the top's five chains.

``scan_en`` and ``test_mode`` are both held at 1 while the chains shift, at
100 MHz on both clock ports. Every clock gate is open while either is high.
The synchronizers are on no chain, and no chain crosses a clock domain. The
kit's scan flop has only an inverted output, so each chain inverts along its
length. Every chain of T16E4M and of P12 was flushed in simulation by the
project's own scan check (``make scan-shift``), and so was every chain of
T16E4MB and P12B (``make scan-shift-b``).

9 SRAMs
=======

Each copy holds four ``fakeram_256x64`` tag SRAMs and two ``fakeram7_256x32``
key SRAMs, 48 in the block. The kit gives them a typical view only, so every
corner times them with a 10% derate and every figure in the following table
is an estimate.

============================================== ================== ==========================
Figure (estimate)                              Value              Basis
============================================== ================== ==========================
clock to output, typical view                  218 ps             the kit's view
clock to output with the derate                240 ps             sign-off's 10%
R-stage allowance at SS                        316 ps             1.45 times the typical
                                                                  view, as the kit's cells
power of a ``fakeram_256x64`` at 800 MHz       3 mW               specification
power of a ``fakeram7_256x32`` at 800 MHz      2 mW               specification, exceeded by
                                                                  its own view
SRAM power of one copy, workload               16.3 mW            sign-off's power, P12
SRAM power of the block                        about 132 mW       specification
============================================== ================== ==========================

The whole copy draws 21.3 mW at SS with the workload (P12), and the block
172.1 mW (T16E4M), each counting its SRAMs as above.

The margin at the slow and fast corners is estimated by timing the copy
alone and the block flat with the SRAMs' typical view scaled by factors
taken from the kit's own cells, 1.473 from TT to SS for the clock-to-output
and the input checks and 0.721 from TT to FF for the clock-to-output, with
the hold check kept at the typical 50 ps (``make sram-margin``, derived in
the Block Specification, section 12.4). The read arc then becomes 337.2 ps
at SS and 149.3 ps at FF, and the setup check 73.7 ps. The worst slacks are
given in the following table (P12 alone and T16E4M with P12, run R7),
beside those with sign-off's 10% derate. The copy alone and the block flat
give the same figures. They are estimates.

============================================= ============= ============== =============
Figure (estimate)                             10% derate    Scaled         Run
============================================= ============= ============== =============
setup at the R-stage registers, SS            +149.2 ps     +51.7 ps       P12, T16E4M
setup at the SRAM inputs, SS                  +25.9 ps      +7.2 ps        P12, T16E4M
hold at the SRAM inputs, FF                   +10.6 ps      +10.6 ps       P12, T16E4M
hold at the registers behind the outputs, FF  +196.3 ps     +149.4 ps      P12, T16E4M
============================================= ============= ============== =============

No path misses. The thinnest is the setup of bank 0's upper tag SRAM
address (``g_bank[0].u_bank.u_tag_high.u_ram/addr_in[0]``, from
``u_xbar.g_port[1].frame[4]``), since the setup check grows by 18.7 ps.
In P9 the thinnest was the lower tag SRAM's address, from
``u_miss.fill_data``. On P11 the upper tag paths missed by 12.1 ps with the
scaled SRAMs, and P12 holds them positive with seven threshold swaps on its
SRAM input paths (``make part-sram``). The R stage keeps +51.7 ps
(``u_kchg.work_perr``, from the upper tag SRAM's read data), although the
scaled read arc is 97.4 ps longer than sign-off's, more than the 76 ps that
the plan sets aside. Revision B (P12B, T16E4MB) gives the same figures
within 0.4 ps (+6.9 ps at the SRAM inputs). The flops alone give a late
factor of 1.56, which would have left about +5.7 ps at the SRAM inputs of
P9.

10 Revisions
============

Two revisions are delivered. They are compared in the following table.

================= ================================================= =========================================
Item              Revision A                                        Revision B
================= ================================================= =========================================
``spo`` request   read only by the request parity check             a lookup with ``spo`` set is allowed when
bit                                                                 the storage key is 9
``STATUS[0]``     reads 0                                           sticky key parity error, write 1 to clear
layers            as built                                          identical below M1, spare cells rewired
                                                                    in M1 and above
outline, pins     as in section 3                                   identical to revision A
timing views      written from revision A                           written again from revision B's database
state             signed off at both levels (P12, T16E4M)           copy SIGNOFF OPEN (P12B), top open
                                                                    through its levels check (T16E4MB)
================= ================================================= =========================================

Revision B's pins and outline do not change, so the chip's floorplan holds
for both. The copy's LEF written from P12B is identical to revision A's;
its timing views and SPEF are its own. P12B reads SIGNOFF OPEN on
equivalence alone: sign-off's prover leaves the next states of four parity
registers undecided, the project's own SAT run (``make equiv-rest``) proves
all four equal, and the item is held open as a limit of the tool. T16E4MB,
built by ``make top-eco-b`` from T16E4M's database, passes every sign-off
check but levels, which reads P12B's OPEN.

11 What the Chip Must Provide
=============================

The block relies on the following from its neighbours:

* Memory accepts castouts and commits and applies them in the order it
  accepts them. ``kc_ready`` does not wait for the miss port, and
  ``miss_ready`` does not wait for a commit.
* After a core reset memory offers no fill for a miss request that it
  accepted before ``rst_n`` rose (Interface Specification, section 8.4).
* Each core repeats each key set for which it has not seen ``ks_done`` after
  a core reset, and repeats a lookup answered with the retry code.
* Each core takes each lookup response in the cycle it is given, since the
  response has no ready.
* The AHB master presents IDLE while ``hrst_n`` is low and accepts wait
  states of up to 16 ``hclk`` cycles.
* Both clocks run while their resets are asserted.

12 Verification State
=====================

``make handoff`` was run in R7's build on P12 and T16E4M as revision A and
on P12B and T16E4MB as revision B, and took about 40 minutes. The session
times in the following table were measured on P9 and T5, a top built on
the copy P8 at an earlier outline, each session on one thread, two at a
time, on a shared machine, apart from the top's views, whose time R3
measured on P9 and T13E with the views written from flat timing.

=============================== =============================== ====================
Step                            Sessions                        Time a session
=============================== =============================== ====================
parasitics and netlist          1 a level                       20 to 30 s
layout check and copy           1 a level, KLayout              2 to 4 s
copy's views                    3 a revision                    64 to 84 s
top's views (flat, OpenSTA)     3 a revision                    about 8.4 min
mode SDC, copy                  2 a revision                    81 to 121 s
mode SDC, top                   2 a revision                    72 to 80 s
whole target, four levels       24 OpenROAD sessions            11 min 56 s
=============================== =============================== ====================

The delivered files of R7 were read back by three checks, recorded in the
run record SRAM Input Margin on the Routed Copy (R7), section 4. For the
top they read sign-off's netlist, SPEF and results of R7's first sign-off
runs of T16E4M and T16E4MB, which judged the same databases as the runs
that passed:

* ``make handoff-readback`` times each level of both revisions at SS, TT
  and FF in both modes in a fresh session that reads only the delivered
  files and the kit's. All 24 combinations equal sign-off's worst setup and
  hold within the 1.0 ps tolerance, with every register clock pin clocked.
  They agree to the tenth of a picosecond, apart from the hold of the
  top's revision B, which reads back up to 0.2 ps lower than sign-off.
* ``make handoff-identity`` finds the delivered GDS byte for byte equal to
  the layout that sign-off judged, the netlist equal to sign-off's netlist
  of the layout in ports, cells and connections, and the copy's LEF byte for
  byte equal to the one that the top's sign-off and flow read, at both
  levels and revisions.
* ``make handoff-views-check`` compares each timing view with netlist timing
  of its level (the copy alone, the top flat with its copies) at SS and FF.
  The copy's views agree within 2.0 ps and the top's, written from flat
  timing (section 5.4), within 4.0 ps, and the check passes.
* ``make handoff-bad-inputs`` stops the target on an empty build folder with
  ``HANDOFF FAIL`` before anything is written, fails the layout check on a
  top GDS whose copy was emptied, and stops the early view on a view with a
  wrapped table. Each read-back check fails on its own doctored input in
  ``tests/cases/``.

The following were not run:

* a sign-off run on the delivered files themselves
* a comparison of the TT views and of the clock pins' insertion arcs with
  netlist timing
* a comparison of the top's delivered LEF, which no run here reads
