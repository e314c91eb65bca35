# Indigobird-SKC

Indigobird-SKC is the storage-key cache and key-update engine of an eight-core
mainframe processor, built in ASAP7 for 800 MHz. Every core access is checked
against the storage key of its 4 KB frame. Each core owns one copy of the
hardened partition `skc_part` (two banks, four ways by 256 sets, six SRAMs),
which checks two accesses a cycle. The top level `skc_top` serializes key-set
requests from the eight cores, broadcasts each change to all copies, collects
the eight acknowledgements, commits the key toward memory and holds the
AHB-Lite registers. The block holds eight copies and 48 SRAM macros.

![Placed top level, run T1](runs/skc_top_placed.png)

The picture shows run T1: the eight copies in two rows (south row mirrored),
the spine between them and the AHB and commit logic at the west end. The
routed partition of run P4 is in `runs/skc_part_routed.png`.

**Status: not signed off.** The partition is routed to GDS with its
abstract views (run P4, merge depth 32), and misses setup at SS by 4.6 ps on
one SRAM address net. The current RTL sets the merge depth at 48, which is
placed (run P5) and not yet routed. The top reached global route on stand-in views of the partition (run T2)
and was stopped there. No level has a whole `signoff` verdict yet, and the
open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it (runs are listed in `runs/README.rst`; P4
rests on RTL commit 17dcd1d, T2 and P5 on e77825c, the bench and mutant figures on
e3d079d, which sets the merge depth at 48).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 800 MHz (1.25 ns), no negative slack | setup -4.6 ps at SS, routed and extracted | P4 |
| Core clock, top | 800 MHz, no negative slack | -299.9 ps at global route, repair stopped | T2 |
| AHB clock | 400 MHz, asynchronous | +603.8 ps at placement | T1 |
| Hold at SS and FF, partition | no negative slack | +20.9 ps (SS), +10.6 ps (FF) | P4 |
| Lookups per copy | 2 a cycle (2,000 per kcycle) | 2,000 per kcycle | bench, test=workload |
| Lookup latency | at most 5 cycles | 5 cycles | bench, test=workload |
| Key-change loop | 8 cycles grant to grant | 8 cycles | bench, test=workload |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 18, partition 26 and 20 (merge depth 48) | function runs |
| Partition utilization | 54% | 50.3% at merge depth 48 (open) | P5 |
| Partition aspect | about 3:2 | 1.47 | P4 |
| Top channels | at most 12 um | 11.88 um (spine), 7.88 um (channels) | T1 |
| Skew in the core domain | at most 100 ps across the hierarchy | 118 ps at SS on stand-in views (open); copy's own spread 50 ps against its 40 ps share | T2, P4 |
| SLVT share | at most 28% | 0.3% in the partition | P4 |
| Idle standard-cell power | at most 15% of full load | 3.9%, estimate before the clock tree | own check on P3 |
| Static IR drop | 3% (1.0% copy, 2.0% top) | copy about 1.4%, from the flow's own analysis (open) | P4 |
| Spare groups | 2% of cell area, every flop within 30 um | partition 1.97%, 23.8 um; top none (open) | P3, T1 |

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
