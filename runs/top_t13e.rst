.. ============================================================================
.. top_t13e.rst  Top level, T13E and T14: the port budgets' register and the ECO
.. ============================================================================

======================================================================
Top Level, T13E and T14: the Port Budgets' Register and the Timing ECO
======================================================================

1 Cause Read on T13
===================

T13's whole sign-off run (runs: top_t11) missed setup at SS on 16 endpoints:
``u_ks_arb/outstanding[1]`` (-32.2 ps, from the west key-set input's request
flag), the ``lk1_req_valid`` inputs of all eight copies (-12.0 to -26.3
ps), the ``lk0_req_valid`` inputs of six (-2.9 to -10.9 ps) and the relay
gate enable of ``g_ks_in[0]`` (-7.2 ps, from ``core0_ks_valid``). The flow's
own reports had put the same copy inputs at +4.2 ps. The paths were read
again in a session of the flow (both corners loaded, the flow's SPEF):

- With the SDC read before the SPEF, as the flow reads it, the port path
  ``core6_lk1_req_valid`` to ``u_part6`` read +4.2 ps at SS; with the same
  SDC read after the SPEF it read -22.9 ps, and sign-off -26.3 ps.
- The SDC names the register nearest the mean clock arrival as the port
  budgets' reference (``at_mean_arrival``) when it is read. The flow read it
  once, at the tree stage on placement parasitics, and every later stage
  kept that register (``g_ks_in[6].u_ks_in/held[1]``) through the written
  SDC. On T13's extracted parasitics the mean at SS is 800.7 ps, and that
  register's arrival lay about 27 ps before it (the change of the port
  path's slack), so the flow judged every port input 27 ps better for
  setup and the ``kc_ready`` hold about 11 ps worse at FF (-11.0 ps against
  sign-off's +0.07 ps) than sign-off, which names the register again at each
  corner.
- Sign-off's own register at SS (``u_kc_bcast/g_repeater[0].data[22]``)
  lies 0.02 ps from the mean at SS and 6.9 ps from it at FF; with both
  corners loaded the SDC names ``spare_09_flop0`` (1.4 ps and 0.6 ps from
  the means), so a two-corner session reads the port budgets within 1.4 ps
  of sign-off once the SDC is read on the right parasitics.
- The hold buffers that the flow put on the copies' request inputs
  therefore answer a hold miss that sign-off does not see: sign-off reads
  22.6 to 29.4 ps of hold at FF on those inputs with the buffers in place.

Two fixes follow, both in the flow's scripts:

- ``eco.tcl`` (the timing ECO on the routed top) reads the SDC after the
  SPEF, and the SPEF again after it.
- ``global_route.tcl`` and ``grt_resume.tcl`` read the SDC again on each
  global route's parasitics (T14 below).

2 The Timing ECO
================

``make top-eco`` (``flow/top_eco.mk``, ``flow/skc_top/eco.tcl``) works on
the flow's routed top with the flow's extracted SPEF at both corners:

- On each port-to-copy input that misses the 10 ps setup margin at SS and
  has at least 20 ps of hold at FF, the first hold buffer is taken out; the
  resizer's own buffer removal crashes on extracted parasitics
  (``stitchTrees``), so the script does this itself.
- Two rounds of setup repair (sizing, threshold swaps, pin swaps and
  buffering, no cloning, no buffer removal, margin 10 ps) and hold repair
  (margin 5 ps above the SDC's 8 ps of hold uncertainty).
- Unchanged cells stay locked; new and resized cells are legalized; the
  nets whose pins changed, and the nets of the flow router's last markers,
  lose their wires and are routed again by an incremental global route
  that starts once those wires are gone, then the detailed router.

Three faults of the tools were met on the way and are worked round in the
script: every master swap by the resizer crashed in the global router's
callback (``addDirtyNet``) until the router had been started and ended
once; ``remove_buffers`` leaves the handles of the removed instances
dangling, so instances are kept by name across the repair; and a timing
path search frees the paths of the one before, so each path is read out
before the next search.

3 T13E: the ECO on T13
======================

T13E is T13's routed database (commit 697e3e8's flow, stages unchanged;
the stage stamps were carried over to the commit that moved the ECO
target out of ``top.mk``, since no stage's input but that file changed)
through ``make top-eco`` at commit 3b40e31. Its final SDC copy, report of
the tree and picture were made by hand with the commands that commit
a0a04ec added to the target.

=========================== =============================================
Step                        T13E
=========================== =============================================
hold buffers taken out      12 (one on each of the eight ``lk1_req_valid``
                            and four of the ``lk0_req_valid`` inputs)
setup repair                17 cells resized (2 up, 15 threshold swaps),
                            one pin swap
hold repair                 5 hold buffers (``kc_ready``'s fanout into
                            ``u_kc_commit``)
ECO estimate                setup +11.4 ps, hold +5.1 ps
nets rerouted               69 (the router marker's net included)
detailed route              394 violations after the first iteration, 0
                            after the last (988 s, 8 threads)
final report                setup +4.8 ps, hold +2.5 ps (the flow's
                            report, one SPEF for both corners)
=========================== =============================================

``signoff run signoff/skc_top.toml -j 8 --record`` on T13E at commit
0cf9341 read SIGNOFF PASS with 29 checks passed (42 minutes). Its figures
went to ``runs/signoff.csv``.

=========== ============================= =====================================
Check       T13 (before the ECO)          T13E
=========== ============================= =====================================
slack       setup -32.2 ps at SS (16      setup +1.3 ps at SS (``kc_ready``
            endpoints), hold +0.07 ps     to ``u_kc_commit``'s queue gate
            at FF                         enable), +161.2 ps at TT, +251.5
                                          ps at FF; hold +9.3, +8.9 and
                                          +5.1 ps at SS, TT and FF
electrical  met                           met (worst slew 317 ps at SS
                                          against 320 ps)
routing     one M2 spacing marker         clean
drc         0 on 247 of 1,232 windows     0 on 247 of 1,232 windows
clocks      met                           met (skew 64.5 ps, port skew 40.6
                                          ps, clock slew 42.9 ps)
ir          1.56%                         1.53% (VDD), 1.56% (VSS)
power       172.1 mW                      172.1 mW
mutants     30 of 30, 20 of 20 control    30 of 30, 20 of 20 control
=========== ============================= =====================================

Own checks on T13E: channels (11.88 um), SLVT (0.0% at the top), spares
(2.09%, every flop within 25.8 um), the scan flush of both levels (37
chains and 20,698 flops at the top) and the four-state check on both
netlists pass.

4 T14: the SDC Read Again at Global Route
=========================================

T14 took T13's tree (``4_cts.odb``) through the global-route repair with
the SDC read again on each global route's parasitics, so that the repair
judges the port inputs against the register that the routed top would
name. The repair added 327 hold buffers (T13: 158) in 610 s (T13: 1,728 s),
the fresh route read +4.6 ps of setup and hold, and the router ended with
no marker. The flow's final report, which still counts from the register
named on the global route, read -27.0 ps of setup (``core7_lk1_req_valid``
into ``u_part7``, with two hold buffers on the input) and -7.0 ps of hold
(``kc_ready``).

T14E, the same ECO on T14, took out six hold buffers, resized 21 cells,
added 27 hold buffers and rerouted 91 nets (router clean after 742 s).
Sign-off's slack and electrical checks alone read setup +1.0 ps at SS, hold
+2.6 ps, and one slew miss (``wire2661/A``, 334.6 ps at SS against 320 ps).
T14 thus brings no gain over T13E and is not part of the committed flow. The
hold at FF on the copies' request inputs still asks for buffers at the
global route that the routed top does not need; the ECO remains the stage
that settles them.

``make flat-timing`` on T13E with P9 (sign-off's netlists and SPEF of both
levels) passes. Skew across the hierarchy is 68.1 ps at SS and 51.8 ps at
FF, setup across the boundary +6.4 ps at SS and hold +15.0 ps (SS) and
+11.5 ps (FF). In shift mode the script leaves 20,585 registers without a
clock arrival, because OpenSTA passes no edge through a clock gate whose
test enable is held at 1; its shift figures therefore cover only the 107
ungated registers, and the gated ones rest on sign-off's own shift mode.
