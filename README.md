# Indigobird-SKC

Indigobird-SKC is the storage-key cache and key-update engine of an eight-core
mainframe processor, built in ASAP7 for 800 MHz. Every core access is checked
against the storage key of its 4 KB frame. Each core owns one copy of the
hardened partition `skc_part` (two banks, four ways by 256 sets, six SRAMs),
which checks two accesses a cycle. The top level `skc_top` serializes key-set
requests from the eight cores, broadcasts each change to all copies, collects
the eight acknowledgements, commits the key toward memory and holds the
AHB-Lite registers. The block holds eight copies and 48 SRAM macros.

![Routed top level, run T3](runs/skc_top_routed.png)

The picture shows run T3: the eight copies as their abstracts in two rows
(south row mirrored), the routed spine between them, the channels and edge
strips, and the AHB and commit logic at the west end. The routed copy of run
P8 is in `runs/skc_part_routed.png`, and the placed top of run T1 in
`runs/skc_top_placed.png`.

**Status: not signed off.** The partition `skc_part` gives SIGNOFF PASS on
its own (run P8, RTL frozen at commit 7007517): routed, repaired by the ECO
stage on the routed database, topped up with spare groups there, and written
to GDS. The top's last whole `signoff` run is T3's (on P7's views), which
fails: 292 router violations, hold -190.9 ps at FF and port skew 286.5 ps,
both from one free-clock net that detoured 407 um round a channel. Run T4,
on P8's views, moves the tree's buffers out of the channels, moves the die
grid's M5 straps clear of the west pins and the centre, and pads the centre
region: its global route has no overflow and, once repaired, +3.1 ps setup
and +3.5 ps hold (T3: -65.9 and -253.9 ps), and its skew across the
hierarchy after the tree is 54.5 ps at SS. Its detailed route levels off
near 500 violations, most of them where the west key-set buses meet the
arbiter (`runs/top_t4.rst`). The open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it (runs are listed in `runs/README.rst`; P7
and T3 rest on RTL commit 7007517).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 800 MHz (1.25 ns), no negative slack | setup +5.5 ps at SS, sign-off | P8 |
| Hold, partition | no negative slack at SS and FF | +30.2 ps (SS), +10.0 ps (FF), sign-off | P8 |
| Core clock, top | 800 MHz, no negative slack | -7.9 ps at SS, sign-off on the routed top (open) | T3 |
| Hold, top | no negative slack | -190.9 ps at FF, sign-off on the routed top (open) | T3 |
| AHB clock | 400 MHz, asynchronous | +603.8 ps at placement | T1 |
| Lookups per copy | 2 a cycle (2,000 per kcycle) | 2,000 per kcycle | bench, test=workload |
| Lookup latency | at most 5 cycles | 5 cycles | bench, test=workload |
| Key-change loop | 8 cycles grant to grant | 8 cycles | bench, test=workload |
| Mutants | 26 of 30, 14 of 20 in control | partition 86.7% and 100% in control (sign-off); top 27 and 18 | P7, function runs |
| Partition utilization | 54% | 50.2% (open: set by the stacked tag SRAMs) | P7 |
| Partition aspect | about 3:2 | 1.466 | P7 |
| Top channels | at most 12 um | 11.88 um (spine), 8.10 um (channels) | T3 |
| Skew in the core domain | at most 100 ps across the hierarchy | copy 37.3 ps at SS (sign-off, share 40 ps); across the hierarchy 54.5 ps (SS) and 61.1 ps (FF) after the tree on placement parasitics (T4), 355.2 ps (SS) and 300.1 ps (FF) on the routed T3 (open) | P8, T3, T4 |
| SLVT share | at most 28% | 0.4% in the partition, 0.0% at the top, 0.4% overall | P7, T3 |
| Idle standard-cell power | at most 15% of full load | 3.1% at SS, extracted | own check on P7 |
| Static IR drop | 3% (1.0% copy, 2.0% top) | copy 0.53% (sign-off); top 1.77% from the flow's own analysis, sign-off's not run | P7, T3 |
| Spare groups | 2% of cell area, every flop within 30 um | partition 2.22%, 23.5 um; top 2.15%, 24.9 um, every spare flop on a free leaf | P8, T3 |
| Scan chains | every chain flushes | copy 4 chains (2,396 flops), top 37 chains (20,690 flops), both clean | P7, T3 |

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
| `make top-final`, `make top-eco` | the top to its routed GDS, then the ECO stage on the routed database (sign-off reads the ECO's GDS) |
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
