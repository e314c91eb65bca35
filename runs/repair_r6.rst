.. ============================================================================
.. repair_r6.rst  The top of the repaired RTL through two timing ECOs
.. ============================================================================

=====================================================================
The Top of the Repaired RTL Through Two Timing ECOs (R6)
=====================================================================

1 What Was Run
==============

R6 takes the top of run R5 (T16, on the copy P11's views) from its routed
database to sign-off. It ran in R5's clone (/work/rel, whose build folder
R5 left) on the 15-core machine of R5, under signoff 1.6d, with the steps of
``scripts/signoff_all.sh`` that follow the copy's sign-off run by hand,
since the copy's runs of R5 (P11 SIGNOFF PASS, P11B SIGNOFF OPEN) stand and
``make signoff`` would empty and repeat them. Every stage of both levels up
to the top's final report read "up to date".

=============================== ======== =============================================
Step                            Minutes  Result
=============================== ======== =============================================
``make top-eco`` on T16 (T16E)  74       routed, router clean; second attempt (the
                                         first stopped at DRT-1231)
``make top-synth-b top-eco-b``  40       T16EB: 34 nets rerouted, no cell added,
on T16E                                  moved, removed or resized; its sign-off
                                         run was stopped before a verdict
signoff ``skc_top`` on T16E     stopped  slack FAIL (setup -15.3 ps at SS, hold -7.6
                                         ps at FF); stopped once the second ECO existed
``make top-eco2`` at a0f08ad    34       T16E2: router clean after 2 iterations
(T16E2)
signoff ``skc_top`` on T16E2    stopped  slack FAIL (setup -5.6 ps at SS only, hold
                                         +1.4 ps at FF); stopped for T16E3
``make top-eco2`` at 2e6f1c9    36       T16E3: router clean after 6 iterations
(T16E3)
signoff ``skc_top`` on T16E3    stopped  slack passed (setup +3.6 ps at SS, hold +2.2
                                         ps at FF); grid FAIL, the new buffers'
                                         supplies on no net; stopped for T16E4
``make top-eco2`` at b9d32cd    31       T16E4: router clean after 6 iterations
(T16E4)                                  (1,378 s)
``make top-synth-b top-eco-b``  30       T16E4B: no cell added, moved, removed or
on T16E4                                 resized
signoff ``skc_top`` on T16E4    96       SIGNOFF PASS, 29 passed
signoff ``skc_top_b`` on        116      SIGNOFF OPEN, 29 passed, open: levels
T16E4B
=============================== ======== =============================================

2 The First ECO (T16E)
======================

``make top-eco`` read T16's routed database with its extracted SPEF and the
constraints read after it:

- before the repair: setup -66.3 ps at SS (``g_ks_in[1].u_ks_in/request_valid``
  to ``u_ks_arb/outstanding[1]``), TNS -86.0 ps, hold -21.9 ps at FF (the
  scan inputs of ``g_ks_in[5]``'s request registers), 878 hold endpoints;
- no hold buffer on a copy's request input qualified for removal;
- setup repair: 4 cells resized (1 up, 3 threshold swaps) and one pin swap;
- hold repair: 901 hold buffers, 10 endpoints left under the 5 ps margin,
  the worst ``u_part5/fill_valid`` at -5.6 ps;
- the estimate then read setup +15.8 ps and hold -5.6 ps.

Its first attempt stopped in pin access at DRT-1231 on
``g_ks_in[1].u_ks_in/request[39]``'s scan enable pin; the second rerouted
1,813 nets (that pin's net and the nets of the flow router's 5 markers
among them). The router read 1,105 violations after its first iteration and
none after its eighth (3,233 s on 8 threads).

The flow's final report on T16E read setup -15.3 ps at SS on the same path
and hold -11.1 ps at FF on ``core5_fill_valid`` into ``u_part5``. Sign-off
read the same setup path (-15.3 ps, one endpoint) and hold misses on eight
endpoints at FF (worst -7.6 ps on ``u_part5`` and ``u_part1``, -4.2 ps on
``u_part6`` and ``u_part2``, -1.2 ps on ``u_part4``, all ``fill_valid``)
and two at SS (-2.8 ps). Its other checks that ran before it was stopped
passed: lock, placement, size, structure, design, parasitics, electrical,
corners, grid, clocks (skew 69.6 ps across the hierarchy in the flow's tree
report), exceptions, constrained, sdc, lvs, crossings, equivalence, bench,
coverage, rtl, power, macros, routing, gate-level simulation and ir. Its drc
and mutant checks had not ended.

3 The Copies' fill_valid Inputs
===============================

The resizer could not mend the ``fill_valid`` hold misses: the port budgets
give these inputs 470 ps of external delay at SS and none at FF, P11's view
asks 108.6 ps of hold at FF behind its clock pin, and a BUFx2 hold buffer
adds about 12 ps at FF for about 30 ps at SS. Read in a session of the flow
on T16E (``u_part5``: setup +33.0 ps at SS, hold -5.9 ps at FF, a hold
buffer and an input buffer on the path), finer steps exist:

=================================================== ============ ==========
Move on ``u_part5/fill_valid``                       Setup at SS  Hold at FF
=================================================== ============ ==========
none                                                +33.0 ps     -5.9 ps
first buffer after the port as BUFx4                +20.6 ps     -0.8 ps
LVT BUFx2 at the copy pin                           +12.4 ps     +3.2 ps
RVT BUFx2 at the copy pin                           +5.7 ps      +5.0 ps
LVT BUFx2, the input buffer swapped to LVT          +19.5 ps     +1.4 ps
LVT BUFx2, both path buffers swapped to LVT         +27.0 ps     -0.6 ps
=================================================== ============ ==========

The second ECO (``make top-eco2``, ``flow/top_eco2.mk``) starts from the
first one's routed result and SPEF. ``flow/skc_top/eco_inputs.tcl`` first
tries these moves on every copy input with under 3 ps of hold at FF, keeps
for each the one with the largest of the smaller of its hold and setup, and
lists the changed cells' pins for the route. ``eco.tcl`` then repairs and
routes as in the first ECO. The moves it took on T16E (the same in T16E2
and T16E3):

==================== ================================================ =========================
Input                Move                                             Setup / hold (ps)
==================== ================================================ =========================
``u_part0``          LVT BUFx2, input buffer to LVT                    +23.3 / +0.6 to +9.9 / +7.8
``u_part1``          RVT BUFx2                                         +33.0 / -5.8 to +5.7 / +5.1
``u_part2``          LVT BUFx2, input buffer to LVT                    +24.4 / -2.4 to +10.9 / +4.8
``u_part3``          LVT BUFx2, input buffer to LVT                    +19.7 / +1.2 to +6.5 / +8.3
``u_part4``          LVT BUFx2, input buffer to LVT                    +23.3 / +0.5 to +9.7 / +7.8
``u_part5``          RVT BUFx2                                         +33.0 / -5.9 to +5.7 / +5.0
``u_part6``          LVT BUFx2, input buffer to LVT                    +24.4 / -2.4 to +10.9 / +4.8
``u_part7``          LVT BUFx2, both path buffers to LVT               +19.6 / +1.2 to +13.6 / +6.5
==================== ================================================ =========================

A move that inserts a buffer drops the extracted parasitics of the pin's
net, and undoing it cannot bring them back; the script checks that each
undone move leaves the pin's figures within 1 ps of where they were. In its
first trial with a limit of 0.05 ps it stopped there as it should (33.6 /
-6.1 ps against 33.0 / -5.9 ps on ``u_part5``).

4 The Second ECO
================

T16E2 (``make top-eco2`` at commit a0f08ad) repaired with the first ECO's
settings: its setup repair made one pin swap on ``u_ks_arb``'s full adder
``_1255_``, which read +32.6 ps on the request path, and seven threshold
swaps, which took the ``fill_valid`` paths to its 10 ps setup margin and
their hold back down; its hold repair added 50 buffers. The estimate read
setup +11.9 ps and hold +3.5 ps, 134 nets were rerouted and the router ended
clean after two iterations (1,398 s). The final report read setup -5.6 ps on
the request path, where the swap had gained 9.7 ps routed, and hold -2.0 ps
on ``u_part5/fill_valid``. Sign-off's slack check read setup -5.6 ps at SS
on that one endpoint, and hold +1.4 ps at FF, +4.3 ps at TT and +7.5 ps at
SS.

A pin swap moves a wire to a pin that the net's extracted parasitics do not
name, so the estimate leaves that wire out. Commit 2e6f1c9 therefore runs
the second ECO's repair without pin swaps (``ECO_SKIP_PIN_SWAP``, set in
``top_eco2.mk`` only) and sets the ``fill_valid`` paths' cells do not touch
after their moves. The first ECO's script runs as before with the setting
unset, so T16E's stage stamp was carried over to that commit by hand: the
stamp held the hash of the stage's inputs with ``eco.tcl`` of commit
5d0a655 (recomputed to the same value), and was replaced by the hash with
the new ``eco.tcl``.

T16E3 (``make top-eco2`` at commit 2e6f1c9) took the same moves at the
copies' inputs. Its setup repair, without pin swaps, resized three cells
(two up, one threshold swap) and its hold repair added 50 buffers; the
estimate read setup +4.3 ps (the ``fill_valid`` inputs, whose cells it
could no longer touch) and hold +3.9 ps. It rerouted 127 nets, and the
router read 171 violations after its first iteration and none after its
sixth (1,604 s). The final report read setup +4.9 ps at SS and hold -0.5
ps at FF (``core6_lk1_req_valid`` into ``u_part6``, with the port budgets
named on the register that the written SDC carries). Sign-off's slack check
passed: setup +3.6 ps at SS (``core1_fill_valid`` and ``core5_fill_valid``),
+181.6 ps at TT and +269.4 ps at FF; hold +7.5 ps at SS, +4.3 ps at TT and
+2.2 ps at FF (``core2_lk1_req_valid`` into ``u_part2``). Its grid check
failed: the eight new buffers' VDD and VSS pins were on no net, because
``eco_inputs.tcl`` set the paths' cells do not touch before ``eco.tcl``'s
``global_connect``, which leaves such cells alone. Commit b9d32cd ties the
supplies first, and T16E4 is the same stage run again at that commit.

5 Sign-off
==========

T16E4 is T16E3's stage run again at commit b9d32cd. Its moves, repair,
rerouted nets (127) and router sequence (171, 21, 14, 8, 8 and 0
violations after its six iterations, 1,378 s) are T16E3's, and sign-off's
slack check reads the same figures.

``signoff run signoff/skc_top.toml -j 8 --record`` on T16E4 at commit
b9d32cd read SIGNOFF PASS with 29 checks passed (96 minutes beside the
revision B ECO and sign-off). Its figures went to ``runs/signoff.csv``:
die 116,752 um2 (T13E 117,117 um2, the copy's outline being P11's),
standard-cell area 1,835.9 um2, 172.1 mW, static drop 1.40% (VDD) and 1.57%
(VSS), DRC clean on the 247 of 1,232 windows that the deck drew. The mutant
draw caught 30 of 30 and 18 of 20 in control; the survivors are 96
(``u_rst_pipe.rst_n`` stuck at 0 in ``!rst_n``) and 97 (``outstanding !=
outstanding_relay`` stuck at 1), both terms of ``u_kc_commit``'s return
gate enable (``rtl/kc_commit.sv``, line 182). The flow's report of the
tree reads skew across the hierarchy 83.8 ps at SS and 69.6 ps at FF.

Setup and hold in ps, functional mode (shift mode reads +818.1 / +924.5 /
+989.7 ps of setup and the same hold):

========= ========================== ============================================
Corner    Setup                      Hold
========= ========================== ============================================
SS        +3.6 (``core1_fill_valid``  +7.5
          and ``core5_fill_valid``
          into their copies)
TT        +181.6                     +4.3
FF        +269.4                     +2.2 (``core2_lk1_req_valid`` and
                                     ``core6_lk1_req_valid`` into their copies)
========= ========================== ============================================

``make top-synth-b top-eco-b`` on T16E4 (30 minutes) rewired the spares
for revision B with no cell added, moved, removed or resized. Its sign-off
run (``signoff run signoff/skc_top_b.toml -j 6 --record``, 116 minutes)
read SIGNOFF OPEN with 29 checks passed: its frozen items held (base
layers, placement, ports, pins, outline and clock tree), equivalence with
the patched RTL passed, setup read +3.6 ps at SS and hold +2.2 ps at FF, DRC
was clean on the drawn windows, 171.6 mW, and its mutant draw caught 30 of
30 and 18 of 20 in control (survivors 97 and 98, the same two terms of
``u_kc_commit``'s return gate enable). Its levels check alone is open: it
reads the copy's revision B run P11B, which is OPEN on the equivalence
'tool:' row (run R5).

Own checks on R6's databases (T16E4 and T16E4B with P11 and P11B), from
``make`` in the clone once sign-off's runs had written their netlists:

- ``targets-top``: channels 11.88 um (spine) and 8.21 um, threshold share
  SLVT 0.0% at the top and 0.6% overall, spares 2.08% of the top's
  standard-cell area with every flop within 27.0 um of a group, 54 of 54
  spare flops on a free clock leaf. PASS.
- ``flat-timing``: skew across the hierarchy 81.9 ps at SS and 67.8 ps at
  FF, setup +7.1 ps at SS and hold +19.9 ps (SS) and +4.0 ps (FF) across the
  boundary, every clk sink clocked, in both modes. PASS.
- ``idle-power-block``: idle 6.0% of full load at SS (2.48 against 41.37
  mW, extracted, 69 of 69 clock gates shut in the idle window). PASS.
- ``scan-shift``: 5,017 bits through the top's 37 chains (20,698 flops).
  PASS. ``xcheck``: 37,475 control samples known on the RTL and on both
  levels' sign-off netlists. PASS.
- ``handoff`` (43 minutes on two threads) wrote the views of both levels
  and revisions; ``handoff-readback`` (all 24 level, revision, corner and
  mode combinations within 1.0 ps of sign-off), ``handoff-identity`` (the
  delivered GDS, netlists and LEF equal sign-off's inputs) and
  ``handoff-views-check`` (every view within 5 ps of its netlist's timing,
  no arc more than 30 ps pessimistic) passed.
- ``xor-base``: 16 of 16 base layers equal at both levels. Its first run
  failed on 7 of 16 layers at the top, because the target still compared
  revision B with the first ECO's GDS; it now reads the second ECO's (the
  start of revision B), and passed.
- ``sram-margin``: **FAIL**. With the SRAMs' arcs scaled by the kit's cells
  (1.473 from TT to SS), setup at the SRAM inputs of P11 reads -12.1 ps at
  SS on 7 endpoints (worst ``g_bank[0].u_bank.u_tag_high.u_ram/addr_in[0]``,
  +6.6 ps with sign-off's view), and -12.0 ps flat with T16E4 (56 endpoints
  over the eight copies). The other figures hold: R-stage setup +51.7 ps,
  SRAM input hold +10.6 ps and hold behind the outputs +149.4 ps at FF. P9
  kept +9.9 ps there; P11's worst setup path, from ``u_kchg.input_data`` to
  that address, is P11's own (run R5), so this is a miss of the copy's
  estimate, not of R6's top.

On revision B's netlists (T16E4B with P11B): ``flat-timing-b`` passed
(skew 81.9 ps at SS and 67.8 ps at FF, boundary setup +7.0 ps at SS and
hold +3.8 ps at FF), ``xcheck-b`` and ``scan-shift-b`` (4 chains of the
copy, 37 of the top) passed; ``sram-margin-b`` failed as
revision A does (SRAM input setup -12.4 ps at SS with the scaled view, the
same bank 0 address).

6 Not Run and Open
==================

- The SRAM margin estimate misses on P11 and P11B (above). The copy would have to be
  repaired with the scaled SRAM setup as its margin, which needs a new run
  of the copy from its tree and of the top.

- The two surviving control mutants at the top (96 and 97; 97 and 98 in
  revision B's draw) have no bench case that catches them yet.
- Revision B's equivalence at the copy stays on its 'tool:' row, and the
  top's revision B is OPEN through its levels check for that reason.
- The top's figures from own checks in the README's targets table, and the
  integration and design review documents' top figures, are still T13E's.
- The second ECO's recipe repeats the first one's retry loop, and
  ``eco_inputs.tcl`` repeats ``eco.tcl``'s loading of the parasitics and
  constraints; both were left so that the first ECO's stage stays as run.
- The fill_valid inputs keep 3.6 ps of setup at SS and the lk1_req_valid
  inputs 2.2 ps of hold at FF: the window of the copies' port inputs is
  narrow, and the moves were judged on the flow's parasitics.
- T16E's stage stamp was carried over by hand (section 4).
