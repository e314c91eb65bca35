.. ============================================================================
.. top_place.rst  Top-level placement run T1
.. ============================================================================

==========================
Top Placement, T1
==========================

1 Setup
=======

The top was synthesized with the partition as a macro, using a LEF abstract
and a slow Liberty view written from the partition's placed database P3. That
database has no clock tree, and its timing model first showed 6.2 ns of clock
insertion, which gave negative clock-to-output at the top. The stand-in view
therefore sets the partition's clock latency to zero.

The die is 579.204 x 206.820 um. The copies sit in two rows of four, the
north row R0 and the south row MX, with 7.884 um channels, an 11.880 um spine
and 4.050 um strips for the port buffers. The report lines below are from
3_top_place.rpt.

::

    worst setup slack clk        113.5 ps
    worst setup slack hclk       603.8 ps
    g_ks_in -> u_ks_arb               94      240.3      310.9
    port core -> u_part*/core       1168      262.3        4.0

2 Findings
==========

Global placement did not converge at first, because cells outside the placement
regions were pulled into them. Every cell now joins a region, and the port
buffers are inserted in a hook of the flow so that they join the edge strips.
Congestion-driven placement is off, since its estimate reads most of the die
as overflowed while the copies leave no routing room below M7.

Every segment of the key-change loop spans at most 143 um in one cycle. The
path from the key-set registers to the arbiter spans 311 um in one cycle with
+240 ps. It is the request select inside the collect-and-grant step, which the
loop table of the plan does not count as a segment, and it is listed as open.

3 Unchecked
===========

Hold, the clock tree, routing, IR drop and the top's own scan chains were not
run in T1.
