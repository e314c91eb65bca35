# Indigobird-SKC

Indigobird-SKC is the storage-key cache and key-update engine of an eight-core
mainframe processor, built in ASAP7 for 800 MHz. Every core access is checked
against the storage key of its 4 KB frame. Each core owns one copy of the
hardened partition `skc_part` (two banks, four ways by 256 sets, six SRAMs),
which checks two accesses a cycle. The top level `skc_top` serializes key-set
requests from the eight cores, broadcasts each change to all copies, collects
the eight acknowledgements, commits the key toward memory and holds the
AHB-Lite registers. The block holds eight copies and 48 SRAM macros.

![Routed top level, run T16E4M](runs/skc_top_routed.png)

The picture shows run T16E4M, the top of the repaired RTL after both timing
ECOs with the final copy's GDS merged (116,752 um2, router clean): the
eight copies in two rows (south row mirrored), the top's routing in the
spine, channels and edge strips, the AHB and commit logic at the west end,
and the grid's via cells. The routed copy of run P12, at the 54% outline, is
in `runs/skc_part_routed.png`, and the placed top of run T1 in
`runs/skc_top_placed.png`.

**Status: the repaired RTL is signed off in revision A at both levels and meets every target of the plan; revision B is not signed off: it reads SIGNOFF OPEN at both levels, on the copy's equivalence 'tool:' row alone.** Commit d22987a
repairs three defects of the RTL: two commits of one core accepted back to
back gave one long `ks_done`, drains at the merge buffer's high-water mark
were kept out by fills back to back, and a register write answered ERROR
across a short core reset was performed after it. Run R4
(`runs/repair_r4.rst`) took the repaired RTL through a new run of both
levels. Its revision B copy P10B missed setup by 55.4 ps at SS on bank 0's
allow path, because the flow that built P10 did not hold the 150 ps that
the plan reserves for the metal-only override (Block Specification, section
12.5). Run R5 (`runs/repair_r5.rst`) rebuilt the copy from its clock tree
with that budget held in the flow (commit 6900dde); its copy P11 kept
+161.5 ps and +185.0 ps through the two allow nets (own `make
allow-budget`). Run R6 (`runs/repair_r6.rst`) took the top on P11 (T16)
through its timing ECO (`make top-eco`) and a second ECO on that result
(`make top-eco2`), which first gives the copies' `fill_valid` inputs finer
moves than a BUFx2 hold buffer (their window is about 20 ps wide, and a
BUFx2 costs 30 ps at SS for 12 ps at FF) and then repairs without pin
swaps, whose estimate on extracted parasitics left out the moved wire. Its
top T16E4 read SIGNOFF PASS, but P11 failed the project's SRAM margin
estimate (own `make sram-margin`, SRAM input setup -12.1 ps at SS with the
SRAM arcs scaled by the kit's cells). Run R7 (`runs/repair_r7.rst`) added
the copy stage `make part-sram`, which swaps seven RVT gates on P11's SRAM
input paths to LVT in place (P12, +7.2 ps with the scaled SRAMs) and leaves
every boundary path and its nets alone, so the copy's LEF and timing views
stay byte for byte as P11's and the top needed no new run; `make top-merge`
streams T16E4's GDS again with P12's (T16E4M). P12 reads SIGNOFF PASS
(setup +7.9 ps at SS, hold +10.6 ps at FF). T16E4M reads SIGNOFF PASS, 29 checks passed, in its second whole run
(setup +3.6 ps at SS, hold +2.2 ps at FF, die 116,752 um2, drop 1.40% and
1.57%, 172.1 mW, mutants 30 of 30 and 19 of 20); its first had failed only
the levels check, because it started before P12's run had ended.
Its revision B, T16E4MB (no cell added, moved, removed or resized, base
layers equal to T16E4M's), reads SIGNOFF OPEN, 29 checks passed, in its
second whole run, open only on its levels check, which reads P12B's OPEN
(setup +3.6 ps at SS, hold +2.2 ps at FF, mutants 30 of 30 and 20 of 20);
its first had failed only levels, having started before P12B's run
ended. The copy's revision B, P12B,
reads SIGNOFF OPEN: every check passes but equivalence, on the same
'tool:' row as P9B's.
Release 1.1 (run R3, commit 4f37070) signed off revision A of the RTL before
the repairs at both levels, with the top T13E.

On the RTL before the repairs (commit 7007517), the partition `skc_part`
reads SIGNOFF PASS at the specification's 54%
utilization (run P9, 130.464 x 95.580 um, 12,469.7 um2 against the 12,500
um2 goal, `runs/part_p9.rst`). The top `skc_top` reads SIGNOFF PASS on run
T13E (commit 0cf9341, whole run with `--record`, `runs/top_t13e.rst`; again
in R1 and R3): T13, the committed flow's routed top at the block outline (554.688
x 211.14 um, 117,117 um2 against 118,000 um2), through the timing ECO on its
routed database (`make top-eco`), with setup +1.3 ps at SS and hold +5.1 ps
at FF, no slew miss, clocks, LVS, DRC (0 on the 247 of 1,232 windows that
the deck drew), routing, drop (1.56%), power (172.1 mW), mutants, bench and
the die goal met. Both read SIGNOFF PASS under `signoff run --release` too.

T13 itself had missed setup by 32.2 ps at SS. Its cause was read on the
routed database: the flow named the port budgets' reference register once,
at the tree stage, and on the routed parasitics that register's clock
arrived 27 ps before the mean that sign-off measures, so the flow judged the
copies' request inputs 27 ps better for setup and put hold buffers on them
that sign-off did not need. The ECO reads the constraints on the extracted
parasitics, takes out one such buffer on each input that misses setup with
20 ps of hold to spare, and repairs the rest by sizing and threshold swaps.

Revision B of that RTL is not signed off. Its copy (run P9B,
`runs/part_p9b.rst`) reads SIGNOFF OPEN: every check passes except equivalence, where sign-off's
prover, which stops each SAT call at 50,000 conflicts, leaves the next
states of four parity registers undecided (`g_bank[0].u_pipe.p_tag_error`,
`g_bank[1].u_pipe.p_tag_error`, `u_kchg.kack_perr`, `u_kchg.work_perr`).
The project's own SAT run on the rest of sign-off's miter, `make
equiv-rest`, proves all four unsatisfiable at about 600,000 conflicts each
(86 s on R2's build). The item is a 'tool:' row in `signoff/pending`, tried
again under signoff 1.6d in R1 and R2 with the same four points. The top's revision B on T13E (run T13EB) reads SIGNOFF
OPEN only on its levels check, which reads the copy's revision B as open;
its frozen items hold, no cell was added, moved, removed or resized, setup
is +0.5 ps at SS and hold +4.9 ps at FF. Under `signoff run --release`,
which admits no open item, the copy's revision B reads SIGNOFF FAIL on
equivalence, and the top's SIGNOFF FAIL on its levels check, which reads
the copy's release run.

## Repairs (runs R4 to R7)

| Unit | Defect | Repair | Bench case (fails on ee9d9a2, passes on d22987a) |
|---|---|---|---|
| `kc_commit` | commits accepted in consecutive cycles gave one long `ks_done` and `kcb_commit` | `kc_valid` low in the cycle after each acceptance | `test=commit_pulses` |
| `rc_merge` | the drain candidate was dropped after every write of its bank, so fills back to back kept drains and non-probe lookups out | dropped only when its own entry retires | `test=drain_between_fills` |
| `ahb_cdc` | the core side armed on the synchronizer's reset value, so a write answered ERROR across a short core reset was performed | arms only on a sample taken after the reset | `test=ahb_write_reset` |

The copy's sign-off runs the first two cases; the top's runs all three in
`test=repairs`, and runs the two revision B cases as `test=revision`, to stay
within sign-off's twelve runs. All 18 runs of `tb/runs.txt` pass on both
revisions of the repaired RTL.

| Configuration | `signoff run` in R4 | `signoff run` in R5 | `signoff run` in R6 | `signoff run` in R7 |
|---|---|---|---|---|
| `skc_part` (revision A) | P10: SIGNOFF PASS (28 passed), setup +8.8 ps at SS, hold +11.6 ps at FF | P11: SIGNOFF PASS (28 passed), setup +6.6 ps at SS, hold +10.6 ps at FF, mutants 28 of 30 and 20 of 20 | (R5's P11 stands) | P12 (P11 with the SRAM input swaps): SIGNOFF PASS (28 passed), setup +7.9 ps at SS, hold +10.6 ps at FF, mutants 28 of 30 and 20 of 20 |
| `skc_part_b` (revision B) | P10B: SIGNOFF FAIL (27 passed), setup -55.4 ps at SS on bank 0's allow path through the override, equivalence OPEN | P11B: SIGNOFF OPEN (28 passed), setup +6.3 ps at SS, hold +10.7 ps at FF, equivalence OPEN on the 'tool:' row (the same four parity registers; the stand-in proves them in 122.3 s) | (R5's P11B stands) | P12B: SIGNOFF OPEN (28 passed), setup +7.9 ps at SS, hold +10.7 ps at FF, equivalence OPEN on the 'tool:' row (the same four registers; the stand-in proves them in 119.4 s) |
| `skc_top` (revision A) | T15 on P10: not run, stopped in detailed routing | T16 on P11: routed (final report setup -66.3 ps, hold -21.9 ps, 5 router markers), not signed off | T16E4 (T16 through both timing ECOs): SIGNOFF PASS (29 passed), setup +3.6 ps at SS, hold +2.2 ps at FF, mutants 30 of 30 and 18 of 20 (survivors 96 and 97, terms of `u_kc_commit`'s return gate enable); T16E after the first ECO alone failed slack (setup -15.3 ps, hold -7.6 ps) | T16E4M (T16E4 with P12's GDS): SIGNOFF PASS (29 passed) in its second whole run, setup +3.6 ps at SS, hold +2.2 ps at FF, mutants 30 of 30 and 19 of 20 (96 proved equivalent, 97 survives); the first failed only levels, having started before P12's run ended |
| `skc_top_b` (revision B) | not run | not run | T16E4B: SIGNOFF OPEN (29 passed), open only on levels (it reads P11B's OPEN); setup +3.6 ps at SS, hold +2.2 ps at FF, frozen items held, mutants 30 of 30 and 18 of 20 | T16E4MB: SIGNOFF OPEN (29 passed) in its second whole run, open only on levels (it reads P12B's OPEN); setup +3.6 ps at SS, hold +2.2 ps at FF, frozen items held, mutants 30 of 30 and 20 of 20; the first failed only levels, having started before P12B's run ended |

R4 changed two flow steps on the way, each in its own commit: the copy's
synthesis stamp now hashes the sources that `designs/skc_part.json` names
instead of the whole file (a new bench run list had made every stage of the
copy stale), and the copy's revision B ECO now moves a cell that reads the
complement of a term in the allow cone to an inverted new allow from a
spare NAND2 (bank 1 of the new synthesis builds such a cell). R5 added the
allow margin to the copy's repairs and the own check `make allow-budget`,
which fails on revision A's allow nets timed on P11B's layout (+55.8 ps in
bank 0). Every earlier ECO script and patch runs again on the new layout;
none was left out.

R6 added the second ECO stage (`make top-eco2`, `flow/top_eco2.mk` and
`flow/skc_top/eco_inputs.tcl`). R7 added the copy's `make part-sram`
(`flow/skc_part/sram_inputs.tcl`) and the top's `make top-merge`
(`flow/top_merge.mk`); sign-off, revision B, the hand-off views and the own
checks read their results.

Open: revision B's equivalence 'tool:' row at the copy (and with it the
top's levels check in revision B). Control mutant 97 at the top survives
sign-off's draw (96, the other term of `u_kc_commit`'s return gate enable
that R6 left, was proved equivalent in T16E4M's second run). Both leave the
return gate always open and change no port. Sign-off's bench may not reach
inside the design, so the own check `make gate-check` (a watch bound into
every clock gate, idle and core-reset windows) catches both, outside
sign-off. The integration datasheet gives R7's figures, apart from a few
trials that R7 did not repeat, which keep their run named.

## Hand-off review (run R2)

Run R2 (`runs/handoff_review.rst`) rebuilt P9, P9B, T13E and T13EB from a
clean checkout of commit d7894d3 and gave their sign-off figures again
(the copy's whole runs, the top's timing group). On those databases:

- Flat timing now clocks every one of the 20,692 `clk` sinks in shift mode
  too. R1's shift run had left the 20,585 behind clock gates untimed,
  because OpenSTA disables the kit's clock gate's only rising arc once
  `scan_en` holds its test enable at 1; the check reads a run-time Liberty
  copy without the gates' conditional arcs and fails on any unclocked sink.
  Shift mode reads the functional figures (68.1 / 51.8 ps of skew, hold
  +15.0 / +11.5 ps across the boundary, scan paths +47.0 ps at worst), so
  no ECO was needed.
- The SRAMs scaled by the kit's own corner factors (1.473 to SS, 0.721 to
  FF) leave +138.2 ps at the R stage and +9.9 ps at the SRAM inputs at SS,
  and +10.3 ps of hold at FF (estimates, no miss).
- The delivered views were read back as integration reads them. Timing from
  the delivered files alone equals sign-off's worst setup and hold at every
  level, revision, corner and mode, and the delivered GDS, netlists and the
  copy's LEF equal what sign-off judged. Three faults found on the way were
  fixed in the hand-off: SDC files now one a mode and corner (one file for
  all corners read the top 6.2 ps better in hold than sign-off at SS), the
  top's input checks carry the derate, and each view has an early view for
  hold (the late view alone was up to 36.4 ps optimistic). The copy's views
  agree with its netlist within 2.0 ps. The top's views, then written with
  the copies as views, were up to 12.6 ps optimistic on the functional pins
  and up to 81.5 ps on the test pins at SS. They are now written from both
  levels' delivered netlists and SPEF timed flat, with `scan_en` and
  `test_mode` derated too, and in R3 agree with flat timing within 3.8 ps
  (SS) and 3.2 ps (FF) on both revisions, no arc optimistic (integration
  datasheet, section 5.4).

## Release 1.1 (run R3)

Release 1.1 is the commit that records run R3 (`runs/release_1_1.rst`),
whose code is that of commit 4f37070:

| Configuration | `signoff run` | `signoff run --release` |
|---|---|---|
| `skc_part` (revision A) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| `skc_top` (revision A) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |
| `skc_part_b` (revision B) | SIGNOFF OPEN (equivalence, 'tool:' row) | SIGNOFF FAIL (equivalence) |
| `skc_top_b` (revision B) | SIGNOFF OPEN (levels, through the copy's revision B) | SIGNOFF FAIL (levels, through the copy's revision B) |

Closed in 1.1: shift-mode flat timing over every register, the SRAM margin
estimates, the read-back and identity of the delivered files, the top's
views (now within 3.8 ps of flat timing) and the review table's final runs.
Open: revision B's equivalence (the prover's 50,000-conflict limit, four
parity registers; the stand-in proves them in 74.4 s on R3's build); one
surviving control mutant in the copy's revision B draw (a fill matching no
waiting miss entry, which no case sends); CI over its 20-minute aim on this
machine (2,163 s in its last run on a shared machine).

## Release 1.0

Release 1.0 is commit ae852fb, built and judged by run R1
(`runs/release_1_0.rst`):

| Configuration | `signoff run` | `signoff run --release` |
|---|---|---|
| `skc_part` (revision A) | SIGNOFF PASS | SIGNOFF PASS |
| `skc_top` (revision A) | SIGNOFF PASS | SIGNOFF PASS |
| `skc_part_b` (revision B) | SIGNOFF OPEN (equivalence, 'tool:' row) | SIGNOFF FAIL (equivalence) |
| `skc_top_b` (revision B) | SIGNOFF OPEN (levels, through the copy's revision B) | SIGNOFF FAIL (levels, through the copy's revision B) |

Every own check passed in R1 (outline, channels, SLVT, spares, the scan
flush and the four-state check of both levels, idle power of one copy and
of the whole block, flat timing, the equivalence stand-in and the base-layer
XOR of both levels), and the hand-off views of both revisions and levels
were built. Revision B is delivered as built, not signed off, with its one
open item in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it (runs are listed in `runs/README.rst`).
P12, P12B, T16E4M and T16E4MB (run R7) rest on the repaired RTL of commit d22987a, as do P11 and P11B (run R5, with P10 and P10B of R4 before them) and T16E4 (run R6); P9, P9B,
T5, T6, T13E and T13EB rest on RTL commit 7007517, before the repairs, and
run R3, release 1.1's `make signoff` at commit 4f37070, gave each of their
figures below again apart from the mutant draw (`runs/release_1_1.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 800 MHz (1.25 ns), no negative slack | +7.9 ps at SS, +192.7 ps at TT, +272.6 ps at FF, sign-off (SIGNOFF PASS); P11 +6.6 ps, P10 +8.8 ps, P9 +6.8 ps at SS | P12 (R7), P11, P10, P9 |
| Hold, partition | no negative slack at SS and FF | +30.4 ps (SS), +22.2 ps (TT), +10.6 ps (FF), sign-off | P12 (R7) |
| Core clock, top | 800 MHz, no negative slack | +3.6 ps at SS, +181.6 ps at TT, +269.4 ps at FF (the fill_valid inputs of copies 1 and 5; whole sign-off run, SIGNOFF PASS; the same in T16E4); T16E after the first ECO -15.3 ps; T13E +1.3 ps on the RTL before the repairs | T16E4M (R7), T16E4, T16E, T13E |
| Hold, top | no negative slack | +7.5 / +4.3 / +2.2 ps at SS / TT / FF, whole sign-off run (T16E -7.6 ps at FF) | T16E4M (R7) |
| AHB clock | 400 MHz, asynchronous | +877.4 ps at SS, +973.6 ps at TT, +1,029.8 ps at FF (worst hclk setup path in sign-off's report, whole run) | T13E |
| Lookups per copy | 2 a cycle (2,000 per kcycle) | 2,000 per kcycle | bench, test=workload |
| Lookup latency | at most 5 cycles | 5 cycles | bench, test=workload |
| Key-change loop | 8 cycles grant to grant | 8 cycles | bench, test=workload |
| Mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 20 of 20 (P9, and P10, P11 and P12 with the repair cases); top 30 of 30 and 19 of 20 on the repaired RTL (T16E4M whole run; survivor 97, a term of `u_kc_commit`'s return gate enable that holds the gate open, which the own `make gate-check` catches outside sign-off; T16E4 18 of 20 with 96 also surviving), 30 of 30 and 20 of 20 (T13E), 30 of 30 and 19 of 20 in R3's draw (survivor: a power-only gate enable term); revision B 28 of 30 and 19 of 20 (P12B), 30 of 30 and 20 of 20 (T16E4MB) | sign-off's mutant check, P9, T16E4M (R7), T13E (R3) |
| Partition utilization | 54% | 54.0% (routed) | P9 |
| Partition die area | at most 12,500 um2 | 12,428.5 um2 (130.032 x 95.580 um); P9 12,469.7 um2 | P12 (R7), P11, P10, P9 |
| Partition aspect | about 3:2 | 1.365 (height set by the stacked tag SRAMs, plan section 12.1) | P9 |
| Block die area | at most 118,000 um2 | 116,752 um2 on the copy outline of P11 and P12, goal met in the whole sign-off run; T13E 117,117 um2 | T16E4M (R7), T13E |
| Top channels | at most 12 um | 11.88 um (spine), 8.21 um (channels), own `make targets-top` on T16E4M | T16E4M (R7), T6 floorplan |
| Skew in the core domain | at most 100 ps across the hierarchy | flat over every clk register and SRAM of T16E4M with P12, 81.9 ps (SS) and 67.8 ps (FF) in both functional and shift mode (own `make flat-timing` on sign-off's netlists and SPEF, every sink clocked; setup +7.1 ps at SS, hold +19.9 ps (SS) and +4.0 ps (FF) across the boundary); revision B the same within 0.2 ps (own `make flat-timing-b`); T16E4 with P11 gave the same figures, T13E with P9 68.1 ps and 51.8 ps; sign-off's clock items met on T16E4M | T16E4M (R7), T13E |
| SLVT share | at most 28% | 0.6% in the partition, 0.0% at the top, 0.6% overall (own `make targets-top` on T16E4M with P12) | P12, T16E4M (R7) |
| Idle standard-cell power | at most 15% of full load | whole block 6.0% at SS (2.48 against 41.37 mW, extracted, 69 of 69 clock gates shut in the idle window; T13E with P9 also 6.0%); one copy 3.2% (P12) | own `make idle-power-block` on T16E4M with P12 (R7; T16E4 with P11 the same), P12 (R7) |
| Static IR drop | 3% (1.0% copy, 2.0% top) | copy 0.356% (VDD) and 0.339% (VSS) at sign-off (P12, as P11 and P10); P9 0.36% and 0.34%; top 1.40% (VDD) and 1.57% (VSS) at sign-off (T16E4M, as T16E4; T13E 1.53% and 1.56%, T5 2.07% and 2.37%) | P9, P12, T16E4M (R7) |
| SRAM margin (estimate) | R stage planned for 1.45 times the typical clock-to-output at SS | with the SRAMs scaled by the kit's cells (1.473 to SS, 0.721 to FF): SRAM input setup +7.2 ps at SS at the copy and flat with T16E4M (bank 0's upper tag SRAM address; +25.9 ps with sign-off's view), R-stage setup +51.7 ps, SRAM input hold +10.6 ps, hold behind the outputs +149.4 ps at FF (own `make sram-margin`; revision B +6.9 ps, `make sram-margin-b`); P11 had missed by -12.1 ps at SS before the threshold swaps of `make part-sram` | P12, T16E4M, P12B, T16E4MB (R7); P11 (R6) |
| Spare groups | 2% of cell area, every flop within 30 um | partition 2.22%, 23.6 um (P12); top 2.08%, 27.0 um (T16E4M, 54 of 54 spare flops on a free clock leaf) | P12, T16E4M (R7) |
| Allow endpoint, revision B | 150 ps of setup slack at SS | +161.5 ps (bank 0) and +185.0 ps (bank 1) in revision A, own `make allow-budget` on sign-off's netlist and SS parasitics (P12, as P11); +55.8 ps and +74.4 ps through the override in revision B (P11B), whose setup passes at SS (P12B +7.9 ps; P10 had kept +43.0 ps in bank 0, and P10B failed by 55.4 ps) | P12, P12B (R7), P11B (R5) |
| Scan chains | every chain flushes | copy 4 chains (2,396 flops) clean (P12); top 37 chains (20,698 flops) clean (T16E4M), and the same on revision B's netlists | P12, T16E4M (R7) |
| Hand-off views read back | (chip integration) | on R7's databases: timing from the delivered files within 1.0 ps of sign-off at 24 of 24 level, revision, corner and mode combinations; GDS, netlists and the copy's LEF equal sign-off's inputs; both levels' views within 5 ps of their netlist timing, no arc more than 30 ps pessimistic (own `make handoff`, `handoff-readback`, `handoff-identity`, `handoff-views-check`, read against the top's first R7 runs); R6 on P11 and T16E4 and R3 on P9 and T13E gave the same checks | P12, P12B, T16E4M, T16E4MB (R7); P9, T13E (R3) |
| Base layers, revision B | XOR clean against revision A below M1 | 16 of 16 layers equal at both levels (own `make xor-base`: P12 against P12B, T16E4M against T16E4MB) | P12B, T16E4MB (R7) |

## Using the repository

The project needs these tools on the path: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME` with the asap7 platform), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
installs the Murphi checker `rumur` from the distribution's packages.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls (the test command) |
| `make bench` | all testbench runs on the RTL |
| `make model-check` | the reference model against the workload's transaction log |
| `make model` | the Murphi models of the key-change protocol (outside CI) |
| `make part-place`, `make top-place` | each level through detailed placement |
| `make part-eco`, `make part-sram`, `make part-views` | the partition to its ECO'd GDS, then the threshold swaps that give the paths into the SRAMs the SRAM margin estimate's setup (the copy's final GDS), then its LEF and timing views |
| `make top-final`, `make top-eco`, `make top-eco2`, `make top-merge` | the top to its routed GDS, then the timing ECO on the routed database with its extracted parasitics, then the second ECO on the first one's routed result, with finer moves for the copies' narrow inputs first, then its GDS streamed again with the copy's final GDS (which sign-off reads) |
| `make eco-tree-b`, `make bench-b`, `make part-eco-b`, `make top-eco-b` | revision B: the patched tree, its bench, and each level's metal-only ECO on revision A's signed-off database |
| `make handoff`, `make handoff-bad-inputs` | hand-off views of both levels and revisions into `build/handoff/`, and the target's bad-input checks |
| `make signoff` | both levels and both revisions from a clean checkout to GDS, `signoff` on all four configurations, every own check and the hand-off views (outside CI) |
| `make xcheck`, `make targets-part`, `make idle-power`, `make flat-timing` | own checks of targets that `signoff` does not measure |
| `make scan-shift-b`, `make xcheck-b` | the scan flush and the four-state check on revision B's databases and netlists |
| `make flat-timing-b`, `make sram-margin`, `make sram-margin-b` | flat timing of revision B, and the SRAM margin at SS and FF with the SRAMs scaled by the kit's cells (both levels flat and the copy alone) |
| `make allow-budget` | setup slack at SS through each bank's allow net on sign-off's copy netlist and parasitics, against the 150 ps that revision B's override needs |
| `make gate-liberty` | the kit's sequential Liberty with the clock gates' conditional arcs left out, which every shift-mode timing reads, checked on a held gate (in CI) |
| `make handoff-readback`, `make handoff-identity`, `make handoff-views-check` | the delivered views read back as integration reads them: each level, revision, corner and mode timed from the delivered files against sign-off's slack; the delivered GDS, LEF and netlist against sign-off's inputs; each timing view against netlist timing |
| `make gate-check` | the bench built again with a watch bound into every kit clock gate: every gate closed while the block is idle, every core-clock gate opened by a core reset (outside sign-off, whose bench may not reach inside the design) |
| `make own-bad-inputs`, `make handoff-readback-bad-inputs`, `make handoff-views-bad-inputs` | each own check run on its doctored input in `tests/cases/`, where it must fail |

`build/` is a link to a cache folder made by hand, and every stage reruns when
the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, SRAM models with read-error injection, reference model |
| `models/` | Murphi models of the key-change protocol |
| `constraints/` | SDC of both levels by mode |
| `flow/` | flow scripts of both levels (floorplan, pins, macros, grid, scan, spares) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | CI, floorplan check and own target checks |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
