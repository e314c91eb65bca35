.. ============================================================================
.. top_t8.rst  Top level on P9's views, run T8
.. ============================================================================

===================================
Top Level on P9's Views, Run T8
===================================

1 Setup
=======

T8 is T7 (RTL 7007517, P9's LEF, views and GDS, 8 threads, block outline
554.688 x 211.14 um) with the two changes that T7's detailed route asked
for:

* The spine's centre region is 64 um wide in place of 48, and each repeater
  region 32 um in place of 24. The floorplan step's report for T8 gives the
  regions and the share of their rows that the synthesized cells take:

  =========== ======================= ========= =========
  Region      x (um)                  Area      Share
  =========== ======================= ========= =========
  repeater0   174.420 .. 206.496      76.1 um2  22%
  centre      272.970 .. 337.014      245.0 um2 35%
  repeater1   403.542 .. 435.564      101.9 um2 29%
  =========== ======================= ========= =========

  (T7: 47% in the centre, 29 to 39% in the repeaters.)

* What the router leaves goes to a stage of its own (``top-repair``,
  ``drc_repair.tcl``), which reroutes the nets named by each marker and
  those with wires within 1 um of one, in up to two rounds of ten
  iterations each. On P9's route with one seeded marker it rerouted 75 nets
  and ended with no marker in 1,589 s on 4 threads.

2 First Tree
============

T8 was first built on the machine that followed T7's. Its first tree read
147.1 ps (SS) and 120.7 ps (FF) across the hierarchy: the top's registers
spanned 725.0 to 872.1 ps at SS (mean 838.5), the earliest being
``spare_01``'s two flops. The late-leaf step had hung them on a trunk buffer
31 um away that reaches them at 92.7 ps, since its choice weighed distance
against arrival one um for 100 ps. The balance step then stopped after its
twelve rounds with that group 125 ps early. The route stage of that tree was
stopped. A tap that reaches a leaf more than 200 ps before the limit now
costs one um more for every 5 ps, and the balance step has twenty rounds.
That machine was then replaced in turn, and T8 was built again from an
empty build folder, with the copy P9 rebuilt first (section 6 of the
record of P9 gives that rebuild's sign-off).

3 Tree
======

The figures are from the flow's tree report on the placed database
(``4_tree.rpt``).

=========================== =============== =============== ===============
Tree report (placement)     T7 SS           T8 SS           T8 FF
=========================== =============== =============== ===============
Top registers (1,468)       816.7..859.0    810.1..868.2    446.4..495.9
Top register mean           n/r             834.3           478.0
Copy view insertion         283.3           283.3           152.7
Skew at the copy pins       n/r             1.9             1.4
Copy leaves - top mean      +1.7            -2.8            -15.0
Skew across the hierarchy   42.3            58.1            49.5
Tree buffers                363             363             363
=========================== =============== =============== ===============

The earliest top registers are spare flops (``spare_07`` at SS,
``spare_05`` at FF) and the latest the held registers of
``g_ks_in[3].u_ks_in``. The spread over the top's registers is 18 ps above
the 40 ps that the plan gives the top; the flat spread over every register,
which adds each copy's own spread about its mean leaf, is judged by the own
skew script on the routed database.

4 Global Route
==============

The route stage's first global route had no overflow (253,352 um). Before
repair setup read -23.1 ps and hold -19.5 ps on its estimate. The slew
repair buffered 245 nets (416 buffers, 67 resized). The timing repair fixed
5 setup endpoints and found 1,987 hold endpoints; it placed 1,174 hold
buffers in 1,229 s and stopped at -6.8 ps against its 15 ps hold margin
(``u_part4/lk1_req_valid``, RSZ-0064). The fresh global route of the
repaired database had no overflow (262,495 um, 19,107 nets, M2 at 22.4% of
its resource) and read -6.2 ps of setup (-17.0 ps total) and +5.8 ps of
hold on its estimate.

5 Detailed Route
================

The router's markers after its iterations 0 to 13 were 7,328, 2,914,
2,702, 1,232, 949, 824, 784, 768, 723, 519, 544, 434 and 420, at about 5
minutes an iteration on 8 threads (T7: 8,088 to 85 after 14). They read
465 after iteration 15 and 2,386 after iteration 17, so the route was
stopped there as not converging; T8 has no routed database.

The marker report after iteration 5 (888 markers: 359 end-of-line
keep-outs, 293 shorts, 82 end-of-line spacing, 72 metal spacing, 60 cut
spacing; M2 363, M4 263, M3 173) was read by place: 880 of the 888 lay at x
= 290 to 310 um, y = 100 to 110 um, and 931 of their net references named
``u_ks_arb``, 294 ``g_ks_in[2].u_ks_in`` and 94 ``g_ks_in[6].u_ks_in``. A
bin probe of the placed and the repaired databases over 5 um of the spine
gave the cause:

=================== ================= ================= =================
x (um)              placed            after the repairs pins per um2
=================== ================= ================= =================
280 .. 285          27.0%             32.5%             11.9
290 .. 295          52.6%             63.8%             20.1
300 .. 305          61.8%             74.4%             23.3
310 .. 315          46.7%             68.5%             26.8
320 .. 325          11.5%             13.4%             5.9
330 .. 335          1.5%              1.8%              0.8
=================== ================= ================= =================

The region is 35% filled on average, but global placement, which does not
see regions, pulls the arbiter, the broadcast and the key-set inputs of
copies 2 and 6 to the middle of the spine where the request buses meet, and
the legalizer keeps them there; the tree and the hold repair (1,174 hold
buffers) then add to the same spot. The wider region of T8 was therefore
left partly empty. The next runs spread the region's cells before
legalization (runs: top_t9).
