.. ============================================================================
.. repair_r5.rst  The copy rebuilt with revision B's allow budget held
.. ============================================================================

=====================================================================
The Copy Rebuilt With the Allow Budget Held (R5)
=====================================================================

1 Cause and Fix
===============

Revision B ORs the protection override into each bank's allow net through
spare gates, metal only, and the Block Specification, section 12.5,
reserves 150 ps of setup slack at SS through that net in revision A for it.
The flow of run R4 did not hold the budget. Its copy P10 kept +43.0 ps in
bank 0, and its revision B P10B missed setup there by 55.4 ps at SS.

The copy's repairs after the clock tree, at global route and in its ECO
stage now give every path through each allow net a maximum delay of the
period less 150 ps (commit 6900dde, ``flow/skc_part/allow_margin.tcl``). The
nets are found by function on the stage's own netlist, as revision B's ECO
finds them. Run R5 rebuilt the copy from its clock tree with that margin
(P11), took it through revision B's ECO (P11B) and signed off both. The
copy's synthesis, floorplan and placement are R4's, unchanged by content,
so P11 has P10's netlist up to the tree and the same allow nets
(``_06737_`` from the OR3 ``_27388_`` in bank 0, ``_06705_`` from the NAND2
``_27356_`` in bank 1).

The flow's log of P11 names the exception at each repair:

.. code-block:: text

   allow_margin: bank 0 allow _06737_, max delay 1100.0 ps
   allow_margin: bank 1 allow _06705_, max delay 1100.0 ps

2 What Was Run
==============

R5 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 442540b in the clone
of R4 (/work/rel, whose build folder R4 left), under signoff 1.6d, on the
15-core machine of R4. Every stage of the copy up to placement read "up to
date"; the tree, global route, detailed route, final and ECO stages and the
views ran again. ``scripts/signoff_all.sh`` then ran the copy's revision B
ECO and the copy's sign-off beside the top's flow. The copy's revision B
sign-off was started by hand once its ECO had ended, with three threads, in
place of the script's wait for the revision A run, so that it would end
within this record.

=============================== ======== ==========================================
Step                            Minutes  Result
=============================== ======== ==========================================
copy from its tree (P11)        71       routed, ECO, GDS, LEF, SS/TT/FF views
copy revision B (P11B)          23       patched tree, synthesis, metal-only ECO
signoff ``skc_part``            129      SIGNOFF PASS, 28 passed
signoff ``skc_part_b``          129      SIGNOFF OPEN, 28 passed, open: equiv
top to global route (T16)       96       hold repair at global route 68 minutes
top detailed route              109      5 router markers left after 20 iterations
top timing ECO                  running  first attempt stopped at DRT-1231
=============================== ======== ==========================================

3 Sign-off
==========

Setup and hold in ps at SS / TT / FF, functional mode, from each run's
report, against P10 and P10B of R4:

=============== ================= ========================= ====================== =========================
Configuration   Verdict           Setup                     Hold                   Other figures
=============== ================= ========================= ====================== =========================
skc_part (P10)  PASS              +8.8 / +199.2 / +278.9    +29.7 / +21.8 / +11.6  skew 32.7 ps, drop 0.356%,
                                                                                   21.3 mW
skc_part (P11)  PASS              +6.6 / +192.7 / +272.6    +30.4 / +22.2 / +10.6  skew 33.4 ps, drop 0.356%,
                                                                                   21.3 mW, cell area
                                                                                   3,015.6 um2
skc_part_b      FAIL (slack),     -55.4 / +199.2 / +278.6   +29.7 / +21.9 / +11.5  frozen check passed
(P10B)          OPEN (equiv)
skc_part_b      OPEN (equiv)      +6.3 / +193.1 / +272.6    +30.1 / +22.0 / +10.7  frozen check passed,
(P11B)                                                                             skew 33.5 ps, drop
                                                                                   0.355%, 21.2 mW
=============== ================= ========================= ====================== =========================

P11's worst setup path at SS runs from ``u_kchg.input_data[35]`` to the
address of bank 0's upper tag SRAM, and its worst hold at FF ends at bank
1's key SRAM data input. Neither passes through an allow net. Its die is
P10's (12,428.5 um2, 130.032 x 95.580 um). Its mutant draw caught 28 of 30
and 20 of 20 in control, with the same two survivors as P10 (9, the core
gate's enable stuck at 1, and 12, ``~free_above[i]`` inverted in
``u_merge.free_pick``).

P11B reads SIGNOFF OPEN: its 28 checks pass, setup among them, and only
equivalence is open, on the 'tool:' row below. Its frozen check finds no
change to base layers, placement, ports, pins, outline or clock tree. Its
mutant draw caught 28 of 30 and 19 of 20 in control, with survivors 9, 12
and 100 (``u_miss.fill_hit`` stuck at 1), as P10B's.

The new own check ``make allow-budget`` times every path through each
bank's allow net on sign-off's netlist and SS parasitics of the copy, with
the copy's functional constraints, and fails under 150 ps. On R5's build it
reads:

.. code-block:: text

   ALLOW_BUDGET bank 0: +161.5 ps at SS through _06737_, endpoint u_merge.entry_set[73]$_DFFE_PP_/D
   ALLOW_BUDGET bank 1: +185.0 ps at SS through _06705_, endpoint u_merge.entry_set[92]$_DFFE_PP_/D
   ALLOW_BUDGET PASS: every path through each allow net keeps 150 ps at SS (worst +161.5 ps)

Its bad input times revision A's allow nets on P11B's netlist and
parasitics, where the override's gates lie on every such path. It fails
there as it must:

.. code-block:: text

   ALLOW_BUDGET FAIL: bank 0: +55.8 ps through _06737_, under the 150 ps budget; bank 1: +74.4 ps through _06705_, under the 150 ps budget

The worst slack through each bank's allow net, before and after the
margin, at sign-off's SS parasitics:

====== ============ ============= ============ =============
Bank   P10          P10B          P11          P11B
====== ============ ============= ============ =============
0      +43.0 ps     -55.4 ps      +161.5 ps    +55.8 ps
1      +188.3 ps    +74.8 ps      +185.0 ps    +74.4 ps
====== ============ ============= ============ =============

The override takes 105.7 ps in bank 0 and 110.6 ps in bank 1 of P11B. P11B
used the same spare groups as P10B (``spare_30`` 15.3 um from the OR3,
``spare_36`` 9.9 um from the NAND2, and the NAND2 of ``spare_53`` 10.4 um
from bank 1's OA211), rerouted 26 nets and added, removed, resized or moved
no cell.

Sign-off's prover left the same four parity registers of P11B undecided as
in every earlier run (``g_bank[0].u_pipe.p_tag_error``,
``g_bank[1].u_pipe.p_tag_error``, ``u_kchg.kack_perr``,
``u_kchg.work_perr``), tried again as the open 'tool:' row asks. ``make
equiv-rest`` proved all four unsatisfiable on R5's build (692,224 conflicts
on average, 122.3 s).

The own checks that read the copy alone passed on P11: outline (53.9%,
aspect 1.360), threshold (SLVT 0.6%), spares (2.22%, every flop within 23.6
um of a group), scan flush (2,396 flops on 4 chains) and idle power (3.2% of
full load, extracted).

4 Not Run and Open
==================

- The top of the repaired RTL is not signed off. T16, on P11's views, went
  through synthesis, placement, the tree and global route; its repair at
  global route took 68 minutes, nearly all of it hold buffers on the
  ``ks_in`` request registers, and left setup at -7.0 ps and hold at +5.4
  ps on the fresh route's estimate (one slew miss of 0.9 ps at
  ``u_part0/scan_in[0]``). The detailed route left 5 markers on M3 and M4
  near x = 298.5 um, y = 106 um in the spine, and the flow's final report
  on extracted parasitics read setup -66.3 ps at SS (TNS -80.0 ps, from
  ``g_ks_in[1].u_ks_in/request_valid`` to ``u_ks_arb/outstanding[1]``) and
  hold -21.9 ps. The top's timing ECO, which also reroutes the markers'
  nets, estimated +15.8 ps of setup and -5.6 ps of hold after its repair.
  Its first attempt stopped at DRT-1231 on a scan enable pin of
  ``g_ks_in[1]``, and its second attempt, rerouting 1,813 nets, had 48
  router markers after its fourth iteration when this record was written. The top's revision B had not started.
- No sign-off run of ``skc_top`` or ``skc_top_b`` exists on the repaired
  RTL, and the top's figures in the documents are T13E's.
- The own checks that read the top (flat timing, idle power of the whole
  block, SRAM margins, the top's scan flush and spares), the base-layer XOR
  of both levels and the hand-off views were not run on R5's databases.
- Revision B's equivalence stays a 'tool:' row (section 3).
- The copy's two surviving mutants (9 and 12) are those listed in the
  function record.
- The allow margin also reaches revision B's ECO in its stage SDC, whose
  flow report then times the old allow net against it. Sign-off and the
  views never read it.
