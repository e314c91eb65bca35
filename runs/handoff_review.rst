.. ============================================================================
.. handoff_review.rst  Shift-mode flat timing, SRAM margins, delivered views
.. ============================================================================

=======================================================================
Shift-Mode Flat Timing, SRAM Margins and the Delivered Views (R2)
=======================================================================

1 What Was Run
==============

R2 rebuilt release 1.0's databases on this machine and ran the checks that
the hand-off still lacked. ``make signoff`` was started in a fresh clone of
commit d7894d3 with ``build/`` linked to a new, empty cache folder, under
signoff 1.6d. This machine ran the flows at about half R1's speed (the copy
to its views took 86 minutes against R1's 36), so the whole target would
not have ended within the working day. Once the copy's views were written,
the target was stopped and its remaining steps were run by hand in the
order that ``scripts/signoff_all.sh`` gives, from the same clone, with the
same thread counts. The own checks ran from the working tree at commits
816de84 to b01eb70, each as it was committed, on the databases and sign-off
outputs of R2.

The steps took the times given in the following table, with several side
by side as ``scripts/signoff_all.sh`` runs them.

=============================================== ======== ==========================================
Step                                            Minutes  Result
=============================================== ======== ==========================================
copy to its views (``make signoff``)            86       routed, ECO, GDS, LEF, SS/TT/FF views
top through its timing ECO (``make top-eco``)   218      routed top, ECO router clean
copy revision B                                 23       patched tree, synthesis, metal-only ECO
signoff ``skc_part``                            81       SIGNOFF PASS, 29 passed
signoff ``skc_part --release``                  79       SIGNOFF PASS, 29 passed
signoff ``skc_part_b``                          80       SIGNOFF OPEN, 29 passed, open: equiv
top revision B                                  45       metal-only ECO
signoff ``skc_top --only timing``               7        8 passed (SIGNOFF PARTIAL)
signoff ``skc_top_b --only timing``             5        8 passed (SIGNOFF PARTIAL)
hand-off views, both levels and revisions       19       section 4
=============================================== ======== ==========================================

The top's whole sign-off runs were not run in R2. Sign-off's timing group
on both tops (its own ``--out``) gave T13E's and T13EB's figures again:
setup +1.3 / +161.2 / +251.5 ps and hold +9.3 / +8.9 / +5.1 ps at SS / TT /
FF on T13E, +0.5 / +161.9 / +251.5 and +8.7 / +9.9 / +4.9 on T13EB, skew
64.5 ps, port skew 40.6 ps and clock slew 42.9 ps.

The copy's sign-off runs gave P9's and P9B's figures again to the tenth of
a picosecond (setup +6.8 / +198.2 / +289.5 ps and hold +25.6 / +17.0 /
+10.3 ps at SS / TT / FF for P9, +7.0 / +198.8 / +289.5 and +29.4 / +17.7 /
+10.3 for P9B, skew 26.3 ps, drop 0.356%, power 21.3 mW, and no cell added,
moved, removed or resized in P9B). The top's router gave T13's markers
after each iteration (6,276, 1,750, 1,535, 371, 260, 194, 90, 88, 88, 6, 4,
3, 3 and then 1 to iteration 20). The top's timing ECO read 394 router
violations after its first iteration, as T13E's did.

2 Flat Timing in Shift Mode
===========================

2.1 Cause
---------

R1's flat timing left 20,585 of the block's 20,692 ``clk`` sinks without a
clock arrival in shift mode and passed, since it judged unclocked sinks in
functional mode only. The kit's clock gate ``ICGx1_ASAP7_75t_R`` gives its
rising ``CLK`` to ``GCLK`` delay only in an unconditional arc, beside two
conditional falling arcs (when ``ENA + !ENA*SE`` and when ``!ENA*!SE``).
OpenSTA disables a cell's unconditional arc once case analysis makes one
of its conditions true. Shift mode holds ``test_mode`` and ``scan_en`` at
1, which holds every gate's ``SE`` at 1, so ``report_edges`` reads the arc
as disabled by a constant and every register behind a gate gets no rising
clock. Functional mode holds ``SE`` at 0 and leaves ``ENA`` free, so no
condition is decided there. A two-flop netlist
(``tests/cases/targets/gate_shift.v``) shows it: with ``scan_en`` held at 1
the flop's rising arrival is -INF with the kit's Liberty and 15.4 ps (SS)
with the copy below.

2.2 Fix
-------

``scripts/targets/gate_liberty.py`` writes a run-time copy of the kit's
sequential Liberty of each corner in which the clock gates' two conditional
arcs are left out, so the unconditional arc carries both edges in every
mode (its falling delay differs from theirs by under 0.2 ps). Flat timing
reads that copy, and a ``clk`` sink without an arrival now fails the check
in every mode and at every corner. ``make gate-liberty`` (in CI) shows the
rising clock through a held gate at SS and FF, and fails on the kit's own
Liberty. The hand-off's SDC sessions read the same copy (section 4).

2.3 Figures
-----------

``make flat-timing`` and ``make flat-timing-b`` read sign-off's netlists
and SPEF of both levels (the top's from sign-off's timing group in R2),
four OpenSTA sessions side by side. Before the fix, the check at SS in
shift mode on R2's build with the kit's Liberty fails with ``FLAT_TIMING
FAIL: SS shift: 20585 clk sinks without a clock arrival, first
g_ks_in[0].u_ks_in/held[0]$_SDFF_PN0_/CLK``, the count of R1 (the case is
in ``make own-bad-inputs``). After it, every sink has an arrival in both
modes. The figures are given in the following table, in ps, where setup
and hold are the worst paths that cross a copy's boundary.

========== ====== ===== ====== ============ ======= ================
Databases  Corner Mode  Skew   Setup        Hold    Broadcast hold
========== ====== ===== ====== ============ ======= ================
T13E, P9   SS     func  68.1   +6.4         +15.0   +161.3
T13E, P9   SS     shift 68.1   +8,756.4     +15.0   +161.3
T13E, P9   FF     func  51.8   +342.8       +11.5   +85.3
T13E, P9   FF     shift 51.8   +9,092.8     +11.5   +85.3
T13EB, P9B SS     func  68.3   +6.3         +15.0   +161.4
T13EB, P9B SS     shift 68.3   +8,756.3     +15.0   +161.4
T13EB, P9B FF     func  51.8   +342.8       +11.5   +85.3
T13EB, P9B FF     shift 51.8   +9,092.8     +11.5   +85.3
========== ====== ===== ====== ============ ======= ================

All 20,692 ``clk`` sinks (1,476 in the top, 2,402 in each copy) count in
each skew, in both modes. The spread is the same in both modes, because
shift mode only holds every clock gate open on the same tree. The earliest
sink at SS is ``spare_12_flop0`` in the top (776.8 ps) and the latest an
SRAM clock pin in ``u_part5`` (845.0 ps). Shift mode is timed with the shift
SDC's 10 ns period, so its setup is large.

The worst paths into and out of the copies are the same in both modes,
named in the following table (T13E with P9; revision B's differ by at
most 1.4 ps, with the same start and end points). The copies' scan chains start
and end at the block's scan ports, so each scan path across a copy's
boundary runs from a ``scan_in`` port to the copy's first flop of a chain,
or from its last flop to a ``scan_out`` port. Every copy's eight lines
(four directions, two checks) are in ``build/own/flat_timing/copies.tsv``.

============ ===== ========= =========================================================================
Path         Check SS / FF   Start and end, worst copy
============ ===== ========= =========================================================================
into a copy  hold  +15.0 /   ``core1_lk1_req_valid`` to ``u_part1/u_xbar.head_ahead[3]`` (SS),
                   +11.5     ``u_part1/u_xbar.head_valid[1]`` (FF)
out of one   hold  +85.9 /   ``u_part2/u_kchg.kack_perr`` to ``u_kc_ack/g_repeater[1].side_perr[0]``
                   +17.0
scan in      hold  +83.3 /   ``scan_in[26]`` to ``u_part5/u_merge.entry_set[156]`` (SI)
                   +47.0
scan out     hold  +340.1 /  ``u_part7/u_merge.entry_set[136]`` to ``scan_out[33]`` (SS),
                   +155.9    ``u_part0/u_merge.entry_set[136]`` to ``scan_out[5]`` (FF)
============ ===== ========= =========================================================================

No hold path misses in shift mode, so the per-level sign-off runs missed
nothing there and no ECO follows. The whole check took 30 minutes on this
machine, beside the other steps. R2's first run of revision A's check
reported the same figures but ended with a script error, because the
script was edited while its sessions read it; the figures above are those
of its second run, with the scan path search added.

3 SRAMs at the Slow and Fast Corners
====================================

``make sram-margin`` times the copy alone and the block flat with the
SRAMs' typical view scaled by the kit's own cells: at SS the clock-to-output
and the input checks by the late factor 1.473 (TT to SS), at FF the
clock-to-output by the early factor 0.721 while the hold check keeps the
typical 50 ps. Block Specification, section 12.4, derives both factors. On
one SRAM the read arc went from 239.8 ps (sign-off's 10% derate) to 337.2
ps at SS and from 196.2 ps to 149.3 ps at FF, and its setup check from 55.0
to 73.7 ps. Every figure below is an estimate, in ps.

The worst slacks are given in the following table, with sign-off's 10%
derate and with the scaled view. The copy alone and the block flat read the
same figures within 0.1 ps, and the worst flat endpoints lie in the copies.

==================================== ================= ================= ================================
Figure                               P9 / T13E         P9B / T13EB       Worst endpoint
==================================== ================= ================= ================================
setup at the R-stage registers, SS   +235.6 / +138.2   +235.5 / +138.0   ``u_kchg.kack_perr``
setup at the SRAM inputs, SS         +28.5 / +9.9      +28.5 / +9.9      ``u_tag_low.u_ram/addr_in[1]``
hold at the SRAM inputs, FF          +10.3 / +10.3     +10.3 / +10.3     ``u_tag_low.u_ram/wd_in[14]``
hold behind the SRAM outputs, FF     +194.6 / +147.7   +194.6 / +147.7   ``u_pipe.p_key_word[15]``
==================================== ================= ================= ================================

The first figure of each pair is with sign-off's derate, the second with
the scaled view.

No SRAM path misses at either corner, so no fix is needed. The thinnest
figure is the setup of the tag SRAMs' address inputs, from
``u_miss.fill_data``, because the scaled setup check grows by 18.7 ps. The
R stage keeps 138 ps against the 76 ps that the plan sets aside. The hold at
the SRAM inputs cannot move, since those paths start at ordinary flops and
the check keeps its typical 50 ps; it is also the copy's worst hold. The
scaling moves the SRAM's delays but not its output transition, so the first
gate behind an SRAM is slightly optimistic at SS. The flops alone would give
a late factor of 1.56, which leaves about +5.7 ps at the SRAM inputs. The
bad input (a late factor of 3, ``tests/cases/targets/sram_margin_late_3.factors``)
fails the check: ``SRAM_MARGIN FAIL: copy SS setup at the R-stage registers
-211.3 ps``. Each whole target took 9 to 14 minutes on two threads.

4 The Delivered Views, Read Back
================================

``make -j2 handoff`` wrote every view of both levels and revisions from
R2's databases in 19 minutes. Three checks then read them as integration
will.

4.1 Timing read back
--------------------

``make handoff-readback`` times each level of both revisions at SS, TT and
FF in both modes, in a fresh OpenROAD session that reads only the delivered
netlist, SPEF and mode SDC (the top also reads the copy's delivered LEF and
Liberty of the same revision and corner) and the kit's files, 24 sessions
in 3 minutes. The first read-back (the SDC as delivered until then, one file
a mode for all three corners) failed at the top: +4.8 ps of setup at SS
against sign-off's +1.3 ps, and +15.5 ps of hold against +9.3 ps. The
single file named one reference register for the port budgets at all three
corners (``spare_09_flop0``), where sign-off names the register nearest the
mean at each corner. The hand-off now writes one SDC a mode and corner. The
copy's shift SDC had also named its register among the few that OpenSTA
clocked with ``scan_en`` held, 5.7 to 7.3 ps from the mean, until the SDC
sessions read the clock gates' Liberty copy. After both fixes all 24
combinations equal sign-off's worst setup and hold to the tenth of a
picosecond (tolerance 1.0 ps, which covers the rounding of sign-off's
tables), with every register clock pin clocked:

========= === ======================== ========================
Level     Rev Setup SS / TT / FF       Hold SS / TT / FF
========= === ======================== ========================
skc_part  A   +6.8 / +198.2 / +289.5   +25.6 / +17.0 / +10.3
skc_part  B   +7.0 / +198.8 / +289.5   +29.4 / +17.7 / +10.3
skc_top   A   +1.3 / +161.2 / +251.5   +9.3 / +8.9 / +5.1
skc_top   B   +0.5 / +161.9 / +251.5   +8.7 / +9.9 / +4.9
========= === ======================== ========================

The hand-off SPEF equals sign-off's parasitics apart from its header, so
extraction adds nothing to the tolerance.

4.2 Identity
------------

``make handoff-identity`` found the delivered GDS of each level and
revision byte for byte equal to the file that its sign-off configuration
names, the delivered netlist equal to sign-off's netlist of the layout in
ports, cells and connections (neither holds physical-only cells, and no net
is named differently), the copy's delivered LEF byte for byte equal to the
LEF that both top configurations and the top's flow read, and every
manifest's 16 sums matching. The top's own LEF is read by no sign-off run or
flow here and was not compared. ``make handoff`` changes nothing in these
files.

4.3 Views against netlist timing
--------------------------------

``make handoff-views-check`` compares each timing view's input checks and
clock-to-output, at SS and FF, with the same quantities timed on the level's
netlist and SPEF (the copy alone, the top flat with its eight copies), with
a tolerance of 5 ps at the copy (the output wire's resistance, which a view
cannot carry) and 10 ps at the top (the clock transition at the copies'
pins, which their views take as sharp). Two faults were found and fixed in
the hand-off:

- The top's views lacked the 5% derate in their input checks (up to 64.2
  ps of setup at SS on ``core4_ks_valid``), and the reset inputs, bounded by
  a maximum delay that ignores clock latency, read about 600 ps optimistic.
  Both are now written as the copy's views are.
- ``write_timing_model`` writes each output's latest clock-to-output only,
  and OpenSTA times hold with it too: the copy's views were up to 36.4 ps
  (SS) and 20.0 ps (FF) optimistic for hold at ``fill_ready``, the top's up
  to 53.1 ps at ``kc_valid``. Each view now has an early view whose
  clock-to-output tables are moved by the netlist's early less late
  arrival; it is read as the min library. The copy's early arcs then lie
  +0.1 to +2.0 ps on the safe side.

The check passes on the copy of both revisions (1,120 arcs each at SS and FF,
worst -2.0 ps, none beyond 5 ps). It fails on the top of both revisions,
which is listed as open:

========== ================================ =================== ===================
Revision   Pins                             SS                  FF
========== ================================ =================== ===================
A and B    ``coreN_lk0_req`` setup          -10.9 to -11.7 ps   within 10 ps
A and B    copy outputs, late               -10.1 to -12.6 ps   within 10 ps
A and B    ``scan_out``, late               -13.5 ps            -7.6 ps
A and B    ``scan_in`` setup                -60.6 ps            -31.9 ps
A and B    ``scan_en`` setup, hold          -81.5, -47.2 ps     -57.3, -27.7 ps
A and B    ``test_mode`` setup, hold        -18.6, -39.9 ps     -9.7, -23.6 ps
========== ================================ =================== ===================

At SS 755 arcs are optimistic beyond 10 ps and 20 pessimistic beyond 30 ps
(``scan_in[21]`` hold, +60.2 ps); at FF 29 and 1. The cause is that the
top's views are written with the copies as their views: the copy's input
checks are single values with no dependence on the input transition, and
its clock arcs assume a sharp edge at its clock pin, while in the block the
copies' clock pins see about 27 ps at SS and the test inputs arrive through
wide buffer trees. The fix is to write the top's views from the flat
netlists of both levels; it was not made in R2. Until then the integration
datasheet tells the chip to time the block flat from the delivered netlists
and SPEF, or to allow the margins above at the top's pins.

4.4 Bad inputs
--------------

Each comparison failed on its doctored input (``tests/cases/``): the
read-back on an SDC without its derate lines (setup 61.1 ps from
sign-off's) and on the kit's clock gate arcs (2,399 of 2,402 clock pins
unclocked), the identity check on a netlist with one cell swapped and on a
LEF with one pin moved, the views check on a copy view whose ``kcb_valid``
setup was cut (-347.0 ps) and on an early view moved later (``fill_ready``,
-138.7 ps), and the early view step on a view with a wrapped table. These
cases ran on R2's own hand-off (``make handoff-readback-bad-inputs`` and
``make handoff-views-bad-inputs``, both ending with exit status 0 as every
case failed as expected) and ``make handoff-bad-inputs`` (the empty build folder, the
wrapped table and the top GDS with its copy emptied) likewise.

5 Equivalence of Revision B
===========================

P9B's plain run in R2 left the same four registers undecided
(``g_bank[0].u_pipe.p_tag_error``, ``g_bank[1].u_pipe.p_tag_error``,
``u_kchg.kack_perr``, ``u_kchg.work_perr``), with 5 of 6 items of the check
passed, and read SIGNOFF OPEN with 29 checks passed. ``make equiv-rest`` on
R2's build proved all four unsatisfiable at 600,797 conflicts on average in
86 s, against the prover's limit of 50,000.

6 Not Run
=========

- The top's whole sign-off runs (``skc_top``, ``skc_top_b``) and the
  release runs of ``skc_part_b``, ``skc_top`` and ``skc_top_b``. Their
  verdicts stand from R1, on databases that R2 rebuilt with the same
  figures.
- One ``make signoff`` from a clean checkout with the new checks in it, so
  release 1.1 is not recorded. ``scripts/signoff_all.sh`` now runs the new
  checks (``flat-timing-b``, ``sram-margin`` and ``-b``, the three hand-off
  checks) and both top sign-off runs side by side, but that order has run
  only in a trial with stand-in commands.
- The own checks that R1 ran and R2 did not: idle power of one copy and of
  the whole block, and the flush and four-state check of revision B. Outline, channels, SLVT, spares and the base-layer
  XOR of both levels ran on R2's databases and passed with R1's figures
  (54.0% at aspect 1.365, 11.880 um, 0.6% and 0.0%, 2.22% at 23.9 um and
  2.09% at 25.8 um, 16 of 16 layers equal), and so did the scan flush of
  revision A (4 chains of 2,396 flops and 37 chains of 20,698 flops, none
  off a chain) and its four-state check (37,475 control samples known on
  the RTL and on sign-off's netlists of both levels). The whole ``make
  own-bad-inputs`` target was not run; its new cases (the held clock gate,
  the unclocked flat run, the SRAM factor) were run one by one.
- The top's views written from flat timing, which would close section 4.3.
- A comparison of the TT views and of the clock pins' insertion arcs with
  netlist timing, and of the top's delivered LEF.
- CI on the last commit. ``make gate-liberty``, its one new step, was run
  on a clean clone, and ``make -n ci`` parses there.
