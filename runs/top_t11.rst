.. ============================================================================
.. top_t11.rst  Top level, runs T11 to T13: estimate, tree and centre stacks
.. ============================================================================

=====================================================================
Top Level, Runs T11 to T13: Estimate, Tree and the Centre's Stacks
=====================================================================

1 Causes Read on T10
====================

T10 (runs: top_t9) was read in full before T11 was planned. Each change
below comes from one of these readings; the scripts and numbers are in the
flow's comments.

- Slew: the ORFS final SPEF of T10 gives sign-off's slews exactly (393.2 ps
  on ``g_ks_in[4].u_ks_in/_262_/A``), while the global-route estimate read
  258.7 ps there. The net (``g_ks_in[4].u_ks_in/_069_``, a request
  register's SDFHx1 output, 80 um, 70 um of it on M6) had 15.3 fF of wire on
  the estimate and 23.7 fF extracted. A fit of extracted wire capacitance
  against routed length by layer over T10's nets longer than 10 um (2,986
  nets) gave medians of 0.239 fF/um for nets mostly on M6 and 0.212 for M4
  against the platform's 0.176 and 0.189; M2, M3 and M5 matched within
  10%. ``fastroute.tcl`` now sets those two values for the estimate.
- Tree: ``g_ks_in[1].u_ks_in``'s ``ks_ready`` flop hung on a 190 um branch
  from a leaf buffer in the spine's middle (``clkbuf_3_2_0_clk_regs`` at x =
  278.5 um, the flop at x = 137 um). The tree builder's net repair had put a
  repeater (``wire3013``) 14 um from the flop, so the far-flop test of
  ``late_leaves.tcl`` saw it as near; the repeater's stage took 143.6 ps at
  FF. The test now walks through such repeaters to the tree buffer.
- Setup into the copies: the copies' leaves sat 8.2 ps before the top
  registers' mean on the placement estimate and 30.7 ps before it routed,
  which cost the port-to-copy inputs their setup (-18.7 ps on
  ``core6_lk1_req_valid``). The balance now aims the copies 20 ps after the
  mean.
- Spares: 24 groups came to 1.96% of the routed cell area; they are now
  counted at 3.5% of the placed area.
- Router markers: the 9 markers lay at x = 303.5 to 304.9 um, beside the
  supply stacks of the M5 strap pair at x = 303.75 um (see T11 below).

2 The Repair Stage on T10
=========================

The repair stage was changed to route the chosen nets along the guides that
the database keeps (15,938 of 15,977 signal nets have them), without a
global route, and tried on T10's router database:

- Margin 1 um (13 named nets and 415 near them): the router's first
  iteration read 2,244 violations over the whole die and its ninth 96.
- Margin 0 (the 13 named nets): the router's incremental first pass took
  11 minutes on 4 threads and left 241 violations.
- ``drt::check_drc`` on T10's router database as it stands reads 187
  violations (126 end-of-line keep-outs, mostly M2 and M3, spread over the
  die) where the router's own last report held 9 and sign-off's deck 6.

A new router session therefore works over the whole top whatever it is
given, and starts from violations that its own session did not report. The
stage now runs no round by default and passes the router's database on; the
markers are to be prevented in the floorplan instead.

3 T11
=====

T11 is T10 with the first five changes of section 1 (commit a366d84, 8
threads). The tree on the placement read 57.1 ps (SS) and 43.9 ps (FF)
across the hierarchy, the copies' leaves 15.4 ps after the mean at SS.

With the new capacitances the slew repair at global route buffered 324 nets
(618 buffers; T10 448). The timing repair took 29 minutes: it found 1,808
hold endpoints below its margin and kept 121 hold buffers, and its setup
repair put two hold buffers on each port-to-copy input (each about 30 ps at
SS), so the fresh global route read -11.8 ps of setup (``u_part5``'s
``lk1_req_valid``), +6.6 ps of hold and no overflow. The router ended at
38 markers after iteration 20 (T10: 9); 37 of them lay at x = 303 to 305
um, again at the strap pair of x = 303.75 um, while 1.35 um bins there
held 56 to 61% of cells against 67.7% at x = 306 to 308 um, where no
marker lay.

The routed tree (the flow's report on the final database): 77.0 ps (SS)
and 58.8 ps (FF) across the hierarchy (T10: 99.7 and 113.1), the copies'
leaves 10.8 ps after the top registers' mean at SS, their pins spread by
18.4 ps.

``signoff run signoff/skc_top.toml --only slack,clocks,electrical,ir -j 6``
on T11's final database (from a second checkout whose build folder is
T11's):

=========== ================================================================
Check       T11
=========== ================================================================
slack       35 of 36: setup -36.3 ps at SS (``g_ks_in[4].u_ks_in/request_valid``
            to ``u_ks_arb/outstanding[1]``, 18 of 4,659 endpoints, 299 ps in
            all); hold met at every corner (+28.4, +11.1 and +0.3 ps at SS,
            TT and FF; the FF worst ``core7_ks[3]`` into
            ``g_ks_in[7].u_ks_in/held[3]``); setup +156.9 ps at TT and
            +245.7 ps at FF
clocks      every clock item met (port skew 50.9 ps, clock slew 42.7 ps,
            skew 70.5 ps); the check failed only because the pending row
            for it was no longer needed
electrical  51 pins over 320 ps at SS (worst 394.9 ps on
            ``g_ks_in[5].u_ks_in/_211_``'s loads), none at TT or FF
ir          passed, 0.31% (this figure came from a run with the power check
            left out, and is not compared with T10's 1.56%)
=========== ================================================================

The setup path's launch leaf (``g_ks_in[4]``'s relay gate, 879 ps) lies 141
ps after its capture leaf (``u_ks_arb``'s control gate, 739 ps with the
early derate), and its data runs from x = 20 um to the centre through an
adder of the outstanding count. The slew net ``_211_`` is a BUFx2 driving
35 fF over about 150 um: its wire capacitance on the estimate was within
10% of the extraction, but the fresh global route had already lengthened
it to 278 ps, above the repair's 260 ps target.

4 T12
=====

T12 is T11 with two more changes (commit 5f0538e): in the centre region's
rows only every other M5 strap pair keeps its stacks down to the rails
(``centre_vias.tcl``: 1,000 via and patch shapes removed at x = 282.15,
292.95, 303.75, 314.55, 325.35 and 336.15 um), and the copies' clock pins
carry no hold uncertainty during the repairs (``copy_hold.tcl``), so that
the port-to-copy inputs are repaired to 7 ps above sign-off's hold check
rather than 15 ps. On T11's estimate this moved ``u_part5/lk1_req_valid``'s
hold slack from 30.1 to 38.1 ps with its two buffers, and one buffer less
meets the new target.

The global-route repair found 1,719 hold endpoints and kept 343 hold
buffers; the fresh route read -4.5 ps of setup (TNS -4.6 ps) and -3.1 ps of
hold on its estimate. The router's markers after its iterations 0 to 19 were 6,429, 1,830, 1,573,
402, 224, 128, 50, 44, 44, 9, 9, 1 (eight times) and 0 after iteration 19,
the first routed top of this outline without a marker (T10: 9, T11: 38).

The final report then stopped on the supply grid (PSM-0069, VDD not
connected): the rows at the centre region's edges (y = 99.9 and 111.24 um)
are cut by the copies' keep-outs, and two VDD rail pieces of 6 um (x =
278.5 to 284.4 um) had had their only stack at the strap pair of x = 282.15
um. ``centre_vias.tcl`` now keeps a stack that is the only one of its rail
segment (4 stacks, 16 shapes, on T11's floorplan) and runs
``check_power_grid`` on both nets itself; that check reads PSM-0069 on
T12's own floorplan database and passes with the new selection.

To judge T12 all the same, the 16 shapes were put back by hand into T12's
routed database (a probe script, not part of the flow: the shapes copied
from the new selection, ``check_power_grid`` passing on both nets), and the
flow's final report, GDS and tree report were made from it. No router run
followed; sign-off's drc, lvs and routing checks below judged the result.

The routed tree: 61.7 ps (SS) and 42.3 ps (FF) across the hierarchy, the
copies' leaves 15.1 ps after the top registers' mean at SS, their pins
spread by 10.8 ps.

The whole ``signoff run signoff/skc_top.toml -j 8``, from a second checkout
whose build folder is T12's (42 minutes):

=========== ================================================================
Check       T12
=========== ================================================================
drc         0 violations on the 247 windows that the deck drew
lvs         clean
routing     0 router markers
clocks      every item met: skew 52.3 ps, port skew 35.8 ps, clock slew
            42.2 ps
slack       35 of 36: setup -49.2 ps at SS (``core4_ks_valid`` to
            ``g_ks_in[4].u_ks_in/u_relay_gate/u_icg/ENA``; 14 of 4,659
            endpoints, 250 ps in all: the key-set valid inputs of copy 4,
            the port-to-copy ``lk1_req_valid`` inputs at -18 to -22 ps and
            ``u_ks_arb/outstanding[1]`` at -17.7 ps); hold met at every corner
            (+11.6, +10.6 and +6.8 ps at SS, TT and FF)
electrical  48 pins over 320 ps at SS (worst 364.9 ps on
            ``g_ks_in[1].u_ks_in/_299_/A``), none at TT or FF
mutants,    passed
bench,
gatesim,
coverage,
and the rest
levels      failed in that checkout only, which held no sign-off run of the
            copy; the power (1.72 mW) and drop (0.39%) figures of that run
            leave the copies out for the same reason and are not T12's
=========== ================================================================

The worst setup path starts at the port: ``input897``, the port's BUFx2,
drives 33 fF (278 ps of slew) to a BUFx12 repeater that takes 173 ps. The
estimate that the repairs judged did not show it: the fresh global route
read -4.5 ps at worst.

4.1 T12B: Revision B on T12
---------------------------

The top's revision B ECO (``eco_b.tcl``, run by hand with the stage's
settings on 6 threads, since T12's database came from the hand-patched
final) found the sticky bit's nets by function, simulated them against the
patched RTL (160 nets over 3,000 cycles, then the rewired netlist), chose
``spare_23_flop1`` 0.9 um from ``u_regs`` and rerouted 34 nets. Its
incremental global route removed no other net's wires, and its router read
94 violations after its first iteration and none after its fourth (926 s).
No cell was added, removed, resized or moved.

``signoff run signoff/skc_top_b.toml -j 6`` (54 minutes): SIGNOFF FAIL with
27 checks passed. Frozen (base layers, placement, ports, pins, outline,
clock tree against T12), equivalence, LVS, DRC (0), routing (0 markers),
clocks, the bench with the revision B cases, gate-level simulation,
mutants, power (172.2 mW) and drop (1.56%) pass, and the four cell goals
read 0. Failed: slack (setup -49.2 ps at SS, revision A's 14 endpoints;
hold +6.6 ps at FF), electrical (revision A's 48 slew pins) and record (no
figures recorded for this configuration); open: levels, since the copy's
revision B is SIGNOFF OPEN on its equivalence row.

5 T13
=====

T13 is T12 with three changes (commits f605b78 and b3cc30c, 8 threads):
the repairs aim 20 ps of setup above zero (``SETUP_SLACK_MARGIN``), slew
is repaired to 230 ps at global route and once more after the fresh global
route, whose database is then routed afresh again, and the corrected stack
selection (984 shapes removed, 4 stacks kept as their rail segment's only
one; the step's grid check passed). It is the committed flow's own result,
with no hand edit.

The slew repair at global route buffered 430 nets (910 buffers); the timing
repair took 29 minutes and kept 158 hold buffers (1,874 hold endpoints
below its margin). The second slew repair added 33 cells, and the fresh
global route read +6.3 ps of setup and +1.9 ps of hold on its estimate,
with no overflow. The router's markers after iterations 0 to 20 were 6,276,
1,750, 1,535, 371, 260, 194, 90, 88, 88, 6, 4, 3, 3 and then 1: an M2
spacing between ``g_ks_in[7].u_ks_in/net6437`` and a copy's obstruction at
(424.21, 54.53) um. The routed tree read 74.0 ps (SS) and 53.5 ps (FF)
across the hierarchy, the copies' leaves 13.2 ps after the top registers'
mean at SS.

``signoff run signoff/skc_top.toml -j 8 --record`` on T13 (the checkout's
own build folder):

=========== ================================================================
Check       T13
=========== ================================================================
electrical  no slew, capacitance or fanout miss at any corner (T12: 48
            pins at SS)
lvs         clean, the router's one marker included
clocks      every item met (skew 64.5 ps, port skew 40.6 ps, clock slew
            42.9 ps)
drc         0 violations on the 247 of 1,232 windows that the deck drew (the
            router's one marker may lie outside them)
slack       35 of 36: setup -32.2 ps at SS (``g_ks_in[4].u_ks_in/request_valid``
            to ``u_ks_arb/outstanding[1]``, 16 of 4,659 endpoints, 247 ps in
            all); hold met at every corner (+19.2, +4.2 and +0.07 ps at SS,
            TT and FF); setup +162.4 ps at TT and +256.4 ps at FF
=========== ================================================================

The whole run (47 minutes) read SIGNOFF FAIL with 23 checks passed; drc,
lvs, clocks and electrical failed only because their pending rows were no
longer needed (removed), routing and slack stayed open. Mutants, bench,
gate-level simulation, power (172.1 mW), drop (1.56%), levels and the die
goal passed, and the figures were written to ``runs/signoff.csv``. Own
checks on T13: channels, SLVT and spares (2.09%, every flop within 25.8 um)
pass; flat timing fails on setup (-26.1 ps at SS) with hold met (+24.3 and
+14.7 ps) and the skew across the hierarchy within its limit (67.8 and 51.8
ps).

The setup miss is T11's path again: the request flag of the west key-set
input (x = 20 um) runs through the spine to the arbiter's outstanding
count at the centre, with its launch clock pin (behind the relay gate of ``g_ks_in[4]``) at
873.1 ps and its capture clock pin (behind the arbiter's control gate) at
730.4 ps with the early derate at SS, of which 39.5 ps come back as
reconvergence credit.
Next: move the capture leaf later, by a delay on the arbiter's control-gate
branch if its own outgoing paths have the room, or relay the flag.

The top's revision B ECO (``make top-eco-b``) on T13 rerouted 34 nets in
15 minutes (the router's first iteration read 78 violations, its last the
one that revision A kept) and changed no cell.
