# Indigobird-SKC

Indigobird-SKC is the storage-key cache and key-update engine of an eight-core
mainframe processor, built in ASAP7 for 800 MHz. Every core access is checked
against the storage key of its 4 KB frame. Each core owns one copy of the
hardened partition `skc_part` (two banks, four ways by 256 sets, six SRAMs),
which checks two accesses a cycle. The top level `skc_top` serializes key-set
requests from the eight cores, broadcasts each change to all copies, collects
the eight acknowledgements, commits the key toward memory and holds the
AHB-Lite registers. The block holds eight copies and 48 SRAM macros.

![Routed top level, run T5](runs/skc_top_routed.png)

The picture shows run T5 from its GDS: the eight copies as frames in two
rows (south row mirrored), the top's routing in the spine, channels and edge
strips, the AHB and commit logic at the west end, and the frames of the
grid's via cells. The routed copy of run P8 is in
`runs/skc_part_routed.png`, and the placed top of run T1 in
`runs/skc_top_placed.png`.

**Status: not signed off.** The partition `skc_part` gives SIGNOFF PASS on
its own (run P8, RTL frozen at commit 7007517, and again when rebuilt from an
empty build folder for T5): routed, repaired by the ECO stage on the routed
database, topped up with spare groups there, and written to GDS. The top's
last whole `signoff` run is T5's, on P8's views, which fails (SIGNOFF FAIL,
`runs/top_t5.rst`). Its global route had no overflow, its detailed route came
down from 6,816 to one violation in 20 iterations, setup is met at every
corner, LVS passes, and the skew across the hierarchy from the tree report is
70.9 ps at SS. Open are hold on the core key-set ports into `ks_in`
(-23.1 ps), slew on 344 pins at SS, clock slew 0.6 ps over at TT, static drop
2.07% and 2.37% against the top's 2.0% share, and, flat across both levels,
hold -23.8 ps into the copies' input registers and an arrival spread of
117.2 ps at FF. The ECO stage meant to repair the first three did not
converge on T5 (its router started at 9,210 violations), so sign-off reads
the flow's own routed database. The open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it (runs are listed in `runs/README.rst`; P8
and T5 rest on RTL commit 7007517).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 800 MHz (1.25 ns), no negative slack | setup +5.5 ps at SS, sign-off | P8 |
| Hold, partition | no negative slack at SS and FF | +30.2 ps (SS), +10.0 ps (FF), sign-off | P8 |
| Core clock, top | 800 MHz, no negative slack | met at every corner, sign-off on the routed top; flat across the hierarchy +34.9 ps at SS | T5 |
| Hold, top | no negative slack | -23.1 ps at SS, sign-off on the routed top; flat -23.8 ps at FF (open) | T5 |
| AHB clock | 400 MHz, asynchronous | +603.8 ps at placement | T1 |
| Lookups per copy | 2 a cycle (2,000 per kcycle) | 2,000 per kcycle | bench, test=workload |
| Lookup latency | at most 5 cycles | 5 cycles | bench, test=workload |
| Key-change loop | 8 cycles grant to grant | 8 cycles | bench, test=workload |
| Mutants | 26 of 30, 14 of 20 in control | partition 86.7% and 100% in control (sign-off); top 27 and 18 | P7, function runs |
| Partition utilization | 54% | 50.2% (open: set by the stacked tag SRAMs) | P7 |
| Partition aspect | about 3:2 | 1.466 | P7 |
| Top channels | at most 12 um | 11.88 um (spine), 8.10 um (channels) | T5 |
| Skew in the core domain | at most 100 ps across the hierarchy | copy 37.3 ps at SS (sign-off, share 40 ps); across the hierarchy on the routed top 70.9 ps (SS) and 82.7 ps (FF) from the tree report, flat over every register 96.9 ps (SS) and 117.2 ps (FF, open) | P8, T5 |
| SLVT share | at most 28% | 0.4% in the partition, 0.0% at the top, 0.4% overall | P8, T5 |
| Idle standard-cell power | at most 15% of full load | 3.1% at SS, extracted | own check on P7 |
| Static IR drop | 3% (1.0% copy, 2.0% top) | copy 0.53% (sign-off); top 2.07% (VDD) and 2.37% (VSS) at sign-off with the supply at the plan's bumps (open) | P8, T5 |
| Spare groups | 2% of cell area, every flop within 30 um | partition 2.22%, 23.5 um; top 2.21%, 26.1 um, every spare flop on a free leaf | P8, T5 |
| Scan chains | every chain flushes | copy 4 chains (2,396 flops), top 37 chains (20,690 flops), both clean | P8, T5 |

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
| `make part-eco`, `make part-views` | the partition to its ECO'd GDS, then its LEF and timing views |
| `make top-final`, `make top-eco` | the top to its routed GDS (which sign-off reads), then the ECO stage on the routed database (not yet converging) |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, then every own check (outside CI) |
| `make xcheck`, `make targets-part`, `make idle-power` | own checks of targets that `signoff` does not measure |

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
