.. ============================================================================
.. part_p9b.rst  Partition revision B on P9, run P9B
.. ============================================================================

==========================================
Partition Revision B on P9, Run P9B
==========================================

1 Change
========

P9B is revision B of the copy, the protection override of Interface
Specification section 14, built by ``make part-synth-b part-eco-b`` (6
threads) on P9's routed database. The ECO script found each bank's allow
net and the override's inputs by function on the database's own netlist,
checked their polarity against the RTL over 4,000 random cycles (12 nets,
no disagreement), and rewired two free spare groups beside the P stage.

=========== ============ ================ ====================================
Bank        Spare group  Distance         Allow net and the loads moved to it
=========== ============ ================ ====================================
0           spare_08     11.9 um          ``_06870_``, 4 pins
1           spare_49     5.1 um           ``_07009_``, 5 pins
=========== ============ ================ ====================================

No cell was added, moved, resized or removed (59,641 cells). The detailed
router began at 39 violations on the rerouted nets and ended clean after
four iterations (23.6 minutes).

2 Sign-off
==========

The first whole run read revision A's RTL and bench reference, so the
workload on the revision B netlist failed at the first lookup that the
override opens (gate simulation, power and drop) and the RTL check found
the tag SRAMs' inputs undecided. Revision B now has its own design files
(``designs/skc_part_b.json``: the patched tree and ``SKC_REVISION_B``).
The second whole run, ``signoff run signoff/skc_part_b.toml -j 4
--record``, gives SIGNOFF OPEN: 28 checks passed, equivalence open.

=========================== ======================= =======================
Figure                      P9 (revision A)         P9B (revision B)
=========================== ======================= =======================
Setup, SS / TT / FF         +6.8 / +198.2 / +289.5  +7.0 / +198.8 / +289.5
Hold, SS / TT / FF          +25.6 / +17.0 / +10.3   +29.4 / +17.7 / +10.3
Drop                        0.36%                   0.36%
Power at SS                 21.301 mW               21.314 mW
Frozen (cells changed)      n/a                     0 added, moved, resized
                                                    or removed
=========================== ======================= =======================

Equivalence proved all 75 outputs, every register's clock and reset and all
386 SRAM inputs equal to the resynthesized patched RTL. Four registers'
next states are undecided by sign-off's prover (``p_tag_error`` of both
banks, ``u_kchg.kack_perr``, ``u_kchg.work_perr``), all parity trees. ABC's
SAT solver with a budget of ten million conflicts, run on the prover's
undecided points, found all four miters unsatisfiable (150 s), so the four
registers are equal by that run, which is not sign-off's.

The base layers below M1 of P9 and P9B were compared by
``scripts/eco/xor_base.py``: all 16 layers equal (52 s).

3 Allow Path
============

The paths through the new allow drivers were timed with OpenSTA on the
run's exported layout, SS parasitics and the functional constraints.

=========== ============================== ========== ===========
Bank        Worst path through allow       P9         P9B
=========== ============================== ========== ===========
0           p_key_byte[6] to entry_set     +188.4 ps  +77.3 ps
1           p_key_byte[6] to entry_set     +153.6 ps  +95.1 ps
=========== ============================== ========== ===========

The override cost 111.1 ps (bank 0) and 58.5 ps (bank 1) of the 150 ps
that plan section 12.5 keeps for it, and both paths still meet timing.

4 Rebuilt and Signed Off Again
==============================

After the machine was replaced, P9B was rebuilt on the rebuilt P9
(``make eco-tree-b part-synth-b part-eco-b``) and signed off again under
signoff 1.6d (``signoff run signoff/skc_part_b.toml -j 3``): SIGNOFF OPEN
with 29 checks passed and equivalence open, the same four parity registers
left undecided by the prover at its 50,000-conflict limit. The other figures
match the first build's: no cell added, moved, removed or resized; setup
+7.0 ps at SS, hold +29.4 / +17.7 / +10.3 ps at SS / TT / FF, static drop
0.36%; mutants 28 of 30, control 19 of 20. The own stand-in ``make
equiv-rest`` on this run's miter found all four points unsatisfiable
(4 calls, about 600,000 conflicts each, 40.7 s).

::

    SIGNOFF OPEN skc_part_b (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    EQUIV_REST PASS: 4 unsatisfiable calls, none satisfiable or undecided, for 4 undecided points (...), 40.74 s
