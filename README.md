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

The picture shows the signed-off top, run T16E4M (116,752 um2): the eight
copies in two rows (south row mirrored), the top's logic in the spine,
channels and edge strips, and the AHB and commit logic at the west end. The
routed copy, run P12, is in `runs/skc_part_routed.png`.

## Status

Revision A is signed off at both levels on the RTL of commit d22987a: the
copy P12 and the top T16E4M, built in run R7 (`runs/repair_r7.rst`), read
SIGNOFF PASS in whole runs of the bench of commit 9ebf350 (run R8,
`runs/signoff_r8.rst`). The present bench adds one case to
`test=reset_core`: frames in the first, middle and last sets, cached before
a core reset, must miss after its sweep. On it sign-off's bench, coverage
and mutant checks pass at both levels (`runs/function.rst`, section 2); the
whole runs were not made again.

Revision B reads SIGNOFF OPEN at both levels, on one item alone. Sign-off's
equivalence prover leaves the next states of four parity registers of the
copy's revision B (P12B) undecided. The item is a 'tool:' row in
`signoff/pending`, and the project's own SAT run `make equiv-rest` proves
all four. The top's revision B (T16E4MB) passes every check but levels,
which reads the copy's OPEN. Every other check of both revisions passes.

Weaknesses, with every target met:
- Control mutant 97 at the top survives sign-off's draw (19 of 20 in R8,
  against 14 of 20), as does the same term (98) in revision B's. It holds
  `u_kc_commit`'s return clock gate open and changes no port. Sign-off's
  bench may not reach inside the design; the own check `make gate-check`
  catches it. Mutant 96, the gate's reset term, is set aside in some runs
  of the check and survives in others, on the same bench. It survives in
  CI at commit 6478f1c (18 of 20), and `make gate-check` catches it too.
- The top's setup and hold pass by 3.6 ps and 2.2 ps, at the `fill_valid`
  and `lk1_req_valid` inputs of the copies.
- The copy's control mutant 100 (`u_miss.fill_hit` stuck at 1) is caught
  only by `test=reset_core`, through a fill that arrives after its core
  reset in mid-traffic for a miss sent before it. No case sends such a fill
  on purpose, so a change to that run's traffic can put 100 out of reach.

Every run is listed in `runs/README.rst`, which names its record. Releases
1.0 (commit ae852fb, `runs/release_1_0.rst`) and 1.1 (commit 4f37070,
`runs/release_1_1.rst`) signed off revision A of the RTL before the repairs
of commit d22987a (`runs/repair_r4.rst`).

## Targets and results

Each row gives the latest measured figure and the run that made it. Figures
marked "sign-off" come from the whole `signoff run` of that run; the others
come from the project's own checks on the databases of run R7, which R8
signed off again unchanged.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 800 MHz (1.25 ns), no negative slack | +7.9 ps at SS, +192.7 ps at TT, +272.6 ps at FF, sign-off | P12 (R8) |
| Hold, partition | no negative slack at SS and FF | +30.4 ps (SS), +22.2 ps (TT), +10.6 ps (FF), sign-off | P12 (R8) |
| Core clock, top | 800 MHz, no negative slack | +3.6 ps at SS (the `fill_valid` inputs of copies 1 and 5), +181.6 ps at TT, +269.4 ps at FF, sign-off | T16E4M (R8) |
| Hold, top | no negative slack | +7.5 ps (SS), +4.3 ps (TT), +2.2 ps (FF), sign-off | T16E4M (R8) |
| AHB clock | 400 MHz, asynchronous | +870.8 ps at SS, +970.1 ps at TT, +1,027.5 ps at FF (worst `hclk` path, `ahb_ready` into the capture gate), sign-off | T16E4M (R8) |
| Lookups per copy | 2 a cycle (2,000 per kcycle) | 2,000 per kcycle, sign-off's bench (`test=workload`) | T16E4M (R8) |
| Lookup latency | at most 5 cycles | 5 cycles, sign-off's bench | T16E4M (R8) |
| Key-change loop | 8 cycles grant to grant | 8 cycles, sign-off's bench | T16E4M (R8) |
| Mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 20 of 20; top 30 of 30 and 18 of 20 (survivors 96 and 97, see Status), sign-off's RTL check of the present bench | CI of 6478f1c |
| Partition utilization | 54% | 53.9%, own `make targets-part` | P12 (R7) |
| Partition die area | at most 12,500 um2 | 12,428.5 um2 (130.032 x 95.580 um), sign-off | P12 (R8) |
| Partition aspect | about 3:2 | 1.360 (height set by the stacked tag SRAMs, plan section 12.1), own `make targets-part` | P12 (R7) |
| Block die area | at most 118,000 um2 | 116,752 um2 (552.96 x 211.14 um), sign-off | T16E4M (R8) |
| Top channels | at most 12 um | 11.88 um (spine), 8.21 um (between copies), own `make targets-top` | T16E4M (R7) |
| Skew in the core domain | at most 100 ps across the hierarchy | 81.9 ps (SS) and 67.8 ps (FF) over every `clk` register and SRAM, flat, in functional and shift mode, own `make flat-timing` | T16E4M with P12 (R7) |
| SLVT share | at most 28% | 0.6% in the partition, 0.0% at the top, 0.6% overall, own `make targets-top` | P12, T16E4M (R7) |
| Idle standard-cell power | at most 15% of full load | 6.0% at SS (2.48 against 41.37 mW, all 69 clock gates shut), own `make idle-power-block` | T16E4M with P12 (R7) |
| Static IR drop | 3% (1.0% copy, 2.0% top) | copy 0.356% (VDD) and 0.339% (VSS); top 1.40% (VDD) and 1.57% (VSS), sign-off | P12, T16E4M (R8) |
| SRAM margin (estimate) | R stage planned for 1.45 times the typical clock-to-output at SS | SRAM input setup +7.2 ps at SS and hold +10.6 ps at FF with the SRAMs scaled by the kit's cells, copy and flat, own `make sram-margin` | P12, T16E4M (R7) |
| Spare groups | 2% of cell area, every flop within 30 um | partition 2.22%, 23.6 um; top 2.08%, 27.0 um, own `make targets-part` and `make targets-top` | P12, T16E4M (R7) |
| Allow endpoint, revision B | 150 ps of setup slack at SS | +161.5 ps (bank 0) and +185.0 ps (bank 1) in revision A, own `make allow-budget` | P12 (R7) |
| Scan chains | every chain flushes | copy 4 chains (2,396 flops), top 37 chains (20,698 flops), both revisions, own `make scan-shift` and `make scan-shift-b` | P12, T16E4M, P12B, T16E4MB (R7) |
| Hand-off views read back | (chip integration) | 24 of 24 level, revision, corner and mode combinations within 1.0 ps of sign-off, own `make handoff-readback` | P12, P12B, T16E4M, T16E4MB (R7) |
| Base layers, revision B | XOR clean against revision A below M1 | 16 of 16 layers equal at both levels, own `make xor-base` | P12B, T16E4MB (R7) |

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
| `make bench-mutants` | each RTL fault of `BENCH_MUTANTS` (`tb/bench.mk`) outside sign-off's mutant draw, applied as its patch in `tests/cases/` to a copy of the RTL, with the run that must fail on it (in CI) |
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
