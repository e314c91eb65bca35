.. ============================================================================
.. top_t5b.rst  Top revision B trial on T5
.. ============================================================================

=====================================
Top Revision B Trial on T5, Run T5B
=====================================

1 Change
========

T5B tried the top's revision B ECO (``flow/skc_top/eco_b.tcl``, the sticky
parity bit of Interface Specification section 14) on T5's routed database,
outside the flow on 3 threads, since the top at the new outline was not yet
routed. T5 has the old outline but the same RTL and spare groups.

The net finder took 3.5 s and found every signal by its truth table
(``perr_valid``, the eight parity flags, the access, write and write-data
bits, the STATUS select and the read multiplexer's bit 0). Simulation of the
RTL against the netlist, with the copies replaced by a random model,
followed all 179 candidate nets over 3,000 cycles. The bit went to
``spare_22_flop1``, 1.3 um from the centre of ``u_regs`` on an ungated
``clk`` leaf, with the gates of ``spare_22``, ``spare_20`` and
``spare_19``. After the rewire and before routing the flop's output matched
the patched RTL's ``status_kperr`` in 2,999 of 2,999 cycles. 34 nets were
routed again (20 existing, 14 new).

2 Result
========

The detailed router stopped in its second iteration with DRT-1231, a pin
without an access point (``u_kc_bcast/g_repeater[0].data[18]`` SI at x =
213.7 um, far from the change). With the router stopped after its first
iteration, 291 violations were left, 228 of them on nets the ECO did not
touch. On that database sign-off's frozen check passed (no cell added,
removed, resized or moved; 34 nets rerouted) and its equivalence check
passed against the patched RTL resynthesized, with a stand-in GDS.

=========================== =====================
Step                        Time (3 threads)
=========================== =====================
Pin access                  3 min
Router iteration 0          36 min
Whole trial to database     42 min
=========================== =====================

The router's stop is the one that the closing notes of ``signoff help
closing`` describe for ECOs on a routed block, and the remedy given there
(destroying the stopped net's wires as well) has not been tried. No timing
of the new paths and no revision B sign-off of the top exists.

3 Cause of the Markers on Untouched Nets
========================================

Of the 228 markers on untouched nets, 227 were against obstructions (213
shorts, 13 spacing, 1 end-of-line) on M2 to M4. They are the copies' edge
strips that the routing setup has blocked since after T5 was routed: the
ECO sources that setup, which added 64 obstructions to T5's database, and
127 untouched nets had T5 wires inside them. The router's options, fill and
decap cells were compared with the flow's route and are not the cause, and
no untouched net's wire moved in the first pass. The ECO now routes such
nets again with the touched ones (tried through global route only).

The DRT-1231 stop is not explained. It comes back at the same pin
(``u_kc_bcast/_160_`` at SI of ``u_kc_bcast/g_repeater[0].data[18]``),
whose only access point is on M1 at (214.245, 103.257) um while T5's wire
ends there in an M2 piece with no via found below it. A router run that
ripped up only nets at a marker stopped there as well. The remedy of the
closing notes (destroying that net's wire before the route) has not been
tried.
