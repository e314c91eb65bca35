.. ============================================================================
.. plan.rst  Indigobird-SKC block specification and plan
.. ============================================================================

==================================
Indigobird-SKC Block Specification
==================================

1 Design
========

Indigobird-SKC is the storage-key cache and key-update engine of an
eight-core mainframe processor. Each core access is checked against the
storage key of the 4 KB frame that it touches. A key byte holds a 4-bit
access-control key, the fetch-protect bit F, the reference bit R and the
change bit C. The block is built in ASAP7 for 800 MHz and is signed off at
SS 0.63 V 100 C, with hold checked at FF as well.

Each core owns one copy of the partition ``skc_part``. A copy has two banks,
selected by the lowest bit of the frame number, and each bank is four-way
set associative with 256 sets. A copy checks two accesses per cycle when they
go to different banks, which is 1.6 G checks per second for each core.
Reference and change bits set by accesses are merged in a buffer and written
back by read-modify-write, because the SRAMs have no write mask. Misses go to
the core, which returns a fill. Key changes arrive as broadcasts from the top
and are acknowledged once the older lookups to the frame have drained.

The top level ``skc_top`` takes key-set requests from the eight cores,
grants them round-robin, broadcasts each change to all copies, collects the
eight acknowledgements, commits the key toward memory and holds the AHB-Lite
registers.

The behaviour at the ports and registers, with all outcomes and the order of
concurrent requests, is specified in the Indigobird-SKC Interface
Specification. This document holds the structure, floorplan, clocking and
budgets.

1.1 Levels
----------

The block is hardened at two levels, which the following table lists.

=========== =================== ============= ==================================== ============ ==================
Level       Instances           Planned cells Macros per instance                  Signal       Supply
=========== =================== ============= ==================================== ============ ==================
skc_part    u_part0 to u_part7  22,000 each   4 fakeram_256x64, 2 fakeram7_256x32  M1 to M6     M1, M2, M5, M6
skc_top     1                   9,000 own     8 skc_part (48 SRAMs in all)         M1 to M7     M8 and M9 mesh
=========== =================== ============= ==================================== ============ ==================

The planned total was 188,000 cells and 48 SRAM macros, and is 185,000 cells
since the top's correction below. The partition is one design, hardened once
and placed eight times. The top instantiates it with no
parameter override, so the merge-buffer depth is the default of the parameter
``MERGE_DEPTH``. The depth was planned at 32 entries and may lie anywhere
from 16 to 48. It moves the copy's size more than any other choice and has no
effect on the peak rate.

The first synthesis set the depth at 48 and corrected the top's planned size.
The following table gives the cell counts, with taps left out of the placed
figures.

============================== =============== =============== ==============
Level and depth                Synthesized     Placed          Planned
============================== =============== =============== ==============
skc_part, ``MERGE_DEPTH`` 32   18,793          18,165          22,000
skc_part, ``MERGE_DEPTH`` 48   20,825          20,799          22,000
skc_top, own cells             6,014           9,028           9,000
============================== =============== =============== ==============

At 32 entries the copy came out 3,800 cells under its estimate, so the depth
was set to 48, the largest accepted value, which brings the copy nearest to
22,000 cells. The top's own logic has 1,480 flops, and its placed count
includes about 2,300 port buffers and 700 repair buffers. The top is planned
at 9,000 cells from here on, because nothing is padded to reach a size. In
the final runs sign-off counts 21,350 synthesized cells in the copy (P9) and
6,014 in the top's own logic (T13E).

1.2 Performance
---------------

A copy accepts two lookups per cycle when they go to different banks. A
lookup answers five cycles after it is accepted when it meets no bank
conflict. With all cores requesting, key changes complete once in eight
cycles. These three figures are measured by the testbench and listed with the
other targets in section 13.

2 Clocks, Modes and Resets
==========================

2.1 Clocks
----------

Two clocks enter the top. Their constraints are given in the following table.

======= ================================ ====================================== =========== ==========
Clock   Period                           Domain                                 Setup unc.  Hold unc.
======= ================================ ====================================== =========== ==========
clk     1.25 ns (800 MHz)                every copy and the top's core domain   35 ps       8 ps
hclk    2.5 ns (400 MHz), asynchronous   the AHB front end of the top           75 ps       8 ps
======= ================================ ====================================== =========== ==========

The partition has ``clk`` only. Each crossing between ``clk`` and ``hclk``
goes through a two-flop synchronizer (``sync_2ff``) and is constrained by a
maximum delay with a written reason, never by a false path.

2.2 Modes
---------

The block has two modes, which the following table lists.

======== ======================================= =============================================
Mode     Clocks                                  Held by case analysis
======== ======================================= =============================================
func     clk 1.25 ns, hclk 2.5 ns                scan_en = 0, test_mode = 0
shift    tester clock of 10 ns on both ports     scan_en = 1, test_mode = 1
======== ======================================= =============================================

In shift mode the same clock names are used on the same ports, and the scan
chains shift at 100 MHz.

2.3 Resets
----------

Both resets enter the top as asynchronous active-low inputs, ``rst_n`` for the
core domain and ``hrst_n`` for the AHB domain. Each is synchronized at the top
by a two-flop reset synchronizer (``rst_sync``), which asserts
asynchronously and releases synchronously. In test mode the synchronizer is
bypassed and the reset pin controls its domain directly.

The synchronized core reset reaches the copies through ``rst_pipe``, three
register stages of equal depth to all eight copies. All copies therefore leave
reset in the same cycle. The partition's ``rst_n`` is a synchronous
input and is asserted for at least two cycles. All other flops have a
synchronous reset, because the kit's scan flops have no asynchronous reset.
Each clock gate's enable is forced on while its domain is in reset, because
the gated flops must see the reset.

2.4 SRAM sweep
--------------

The SRAMs have no reset. After each core reset each ``bank_ctl`` writes all
256 sets of its three macros, with all ways invalid and all parity bits
correct. The sweep takes 256 cycles and runs in all 48 macros at once. The
words written are given in the Interface Specification, section 5.

Lookup and fill ready stay low until the sweep ends. Key-change broadcasts are
still accepted during the sweep. They are acknowledged without an SRAM read,
with ``kack_perr`` low, and are placed on the copy's key-change list. Nothing
is written for them, because no frame is cached during the sweep.

2.5 Reset of One Domain Alone
-----------------------------

Either domain can be reset while the other runs. The port-by-port behaviour
is in the Interface Specification, section 11. The following table gives what
each reset does.

=========================== =============================================== ===========================================
Item                        Core reset alone (``rst_n``)                    AHB reset alone (``hrst_n``)
=========================== =============================================== ===========================================
Held in reset               all copies, the top's core domain, ``regs``     ``ahb_if`` and the ``hclk`` side of ``ahb_cdc``
Keeps running               the AHB front end, which answers ERROR          lookups, misses, fills and key changes
Lost                        lookups in flight, misses, merge entries,       a transfer that was crossing when the reset
                            key sets not yet committed, cached keys         arrived (its response is never given)
Register contents           reset to their reset values                     kept, ``CTRL.HOLD`` included
Afterwards                  256-cycle SRAM sweep in each copy               none
=========================== =============================================== ===========================================

A core reset discards all key sets that were accepted and not yet committed.
The cores repeat each key set for which they have not seen ``ks_done``.
Reference and change bits held only in the cache are lost with it, as in any
reset of the cache. While the core domain is in reset, its reset state is
synchronized into ``hclk``, so an AHB access gets an ERROR response and a
transfer already crossing is abandoned with ERROR, unless the core side had
performed it before the reset, in which case it completes with OKAY.

An AHB reset leaves the core domain untouched. The address-phase capture
registers of ``ahb_if`` have no reset and keep sampling. A transfer whose
address phase falls in the synchronizer's release is held with
``ahb_readyout`` low and performed after the reset ends.

3 Partition
===========

A copy holds two banks. Each bank has two ``fakeram_256x64`` tag SRAMs, two
ways to a word, and one ``fakeram7_256x32`` key SRAM holding the four ways'
key bytes, each with its own parity. The units are listed in the following
table, one module per file.

============= =========================================================== ===========================
Unit          Function                                                    Place in the copy
============= =========================================================== ===========================
lk_xbar       2x2 bank crossbar, a two-entry skid buffer per port          core edge, centre
lk_pipe       lookup pipeline, one per bank                               beside its bank's macros
lk_cmp        tag compare and key select                                  between tag and key SRAMs
lk_prot       protection check (the allow term)                           beside the P registers
bank_ctl      slot grant for the bank's single SRAM port, reset sweep     beside its bank's macros
rc_merge      reference/change merge buffer, ``MERGE_DEPTH`` entries      between key SRAMs and spine
miss_fill     four miss entries with castout storage, victim choice       core edge
kchg          key-change port and the list of four changes                spine edge
sram_tag      wrapper for ``fakeram_256x64``                              macros
sram_key      wrapper for ``fakeram7_256x32``                             macros
clk_gate      wrapper for ``ICGx1_ASAP7_75t_R``                           spine edge, clock entry
============= =========================================================== ===========================

The merge buffer is keyed by bank, set and way. A bit set that finds its
entry is merged into it, and an entry retires only when its write is done.
Six entries are held back for the lookups between X and P (three stages in
each of two banks). X therefore stops dispatching lookups other than probes
once ``MERGE_DEPTH`` - 6 entries are in use.

The miss queue holds four outstanding misses for both banks, merged by frame.
Each entry has its own castout register, and accepting a fill does not
depend on the miss port. An entry is freed only when its fill is written and its
castout, if any, has been accepted. The victim is the lowest-numbered invalid
way if there is one, else the way named by a round-robin pointer kept for each
bank (Interface Specification, section 8.2).

4 Top
=====

The top's units are listed in the following table.

============= ============================================================== =========================
Unit          Function                                                       Place
============= ============================================================== =========================
ks_in         one key-set register for each core                             spine, beside the core's
                                                                             channel
ks_arb        acknowledgement AND, round-robin arbiter, request select       spine centre
kc_bcast      broadcast pipeline for changes and ``kcb_commit``              spine, centre and quarter
                                                                             points
kc_ack        acknowledgement return pipeline, with ``kack_perr``            spine, quarter points and
                                                                             centre
kc_commit     four-entry commit queue toward memory, ``ks_done`` return      west end
ahb_if        AHB-Lite slave on ``hclk``                                     west end
ahb_cdc       four-phase request and acknowledge crossing                    west end
regs          register file on ``clk``                                       west end of the spine
rst_sync      reset synchronizers                                            west end
sync_2ff      two-flop synchronizer wrapper, used by ``ahb_cdc`` and for the   west end
              core reset state in ``hclk``
rst_pipe      core reset distribution, three stages to each copy             spine
============= ============================================================== =========================

The top's pipelines are clock-gated on their own valids. With no traffic
only the clock trunk, the gates and a few enable registers toggle.

5 Lookup Pipeline
=================

A lookup accepted in cycle t answers in cycle t+5 when it meets no bank
conflict. The stages are given in the following table.

===== ======= ================================================================================
Stage Cycle   Work
===== ======= ================================================================================
I     t+1     request in the skid buffer's head register at the core edge, behind gate A
X     t+1     crossbar and slot grant, SRAM address and enable reach the bank's three macros
R     t+2     SRAM read, tag parity, four-way compare, key select
P     t+3     request parity, allow term, reference/change decision, merge-buffer lookup, miss
              allocation
O     t+4     response crossbar to the requesting port, output register at the core edge
pin   t+5     ``rsp_valid`` and ``rsp`` at the pin
===== ======= ================================================================================

The request travels whole through the skid buffer and the X and R registers,
and its parity is checked in P. The check therefore also covers those
registers, and revision A already carries the override flag ``spo`` to P.
R is the tight cycle, because the SRAM read, the compare and the key select
sit in it. Each port dispatches its requests to X in the order they were
accepted, and all dispatched lookups take the same number of cycles to O,
so each port answers in order.

5.1 Slot rules
--------------

Each bank's three macros share one address and are granted one slot a cycle
by ``bank_ctl``. A read-modify-write reads in slot d and writes in slot d+2,
ahead of any lookup, and holds the bank for at most three slots. Only one
read-modify-write is in flight in each bank, and no lookup to its set is
dispatched between its read and its write. A slot taken by a
read-modify-write counts as a bank conflict for the lookups that wanted it.
The slot priority is given in the following table, highest first.

===== ================================================== ============================================
Order Requester                                          Note
===== ================================================== ============================================
1     key change                                         its read must be in loop cycle 4
2     fill                                               waits until no lookup to its set is in R or P
3     drain, merge buffer at its high-water mark         ``MERGE_DEPTH`` / 2 entries or more in use
4     lookup                                             one per bank, from either port
5     drain, merge buffer below the mark                 takes idle slots only
===== ================================================== ============================================

When both ports want one bank in one cycle, the port that lost the previous
conflict in that bank goes first. A request for the same frame as an older
request of the other port waits for it, so that the accesses to one frame are
served in the order they were accepted.

X also holds a lookup back in the following cases:

* its frame has a key change that is registered and not yet written
* its set has a fill that is waiting for the bank or holding it
* its set has a read-modify-write between its read and its write
* it is not a probe and ``MERGE_DEPTH`` - 6 merge entries are in use

6 Key Changes
=============

A key change is granted at the spine centre, broadcast to all eight copies,
checked and acknowledged in each copy, and collected again at the centre. The
loop without contention is given in the following table. Each row names the
register loaded at the end of that cycle.

===== ======================= ================================================================
Cycle Place                   Register loaded
===== ======================= ================================================================
0     spine centre            grant
1     spine centre            broadcast register
2     spine quarter points    repeater register
3     copy, spine edge        broadcast input register
4     copy                    older-lookup check done, key and tag SRAM read started
5     copy, spine edge        key parity checked, ``kack`` and ``kack_perr`` registered
6     spine quarter points    acknowledgement repeater register
7     spine centre            acknowledgement register
8     spine centre            eight acknowledgements seen, next grant registered
===== ======================= ================================================================

The collect-and-grant step, the eight-way AND, the round-robin arbiter and the
request select stay in one cycle. Each spine segment in the loop spans at
most 150 um in one cycle (section 12.2). An older lookup to the frame still in
R or P, a read-modify-write in flight in the bank, or a pending castout of the
frame is contention and delays ``kack``.

In each copy the change is applied in this order:

#. The broadcast input register takes ``kcb_valid`` and ``kcb_data``, and X
   stops dispatching lookups to the frame.
#. The tags and key byte are read in the next slot, ahead of lookups.
#. Once no older lookup to the frame is in R or P and no castout of the
   frame is waiting on the miss port, ``kack`` is raised, with
   ``kack_perr`` if the cached key byte had bad parity. The change is added
   to the copy's list of acknowledged changes in the same cycle.
#. The merge entry of that way is removed and the new key byte is written.
   The held lookups are then released.

6.1 Four-outstanding rule
-------------------------

The top grants a change only while fewer than four changes are granted and
not yet commit-sent, while ``CTRL.HOLD`` is 0, and only once the previous
change has all eight acknowledgements. The count drops when the change's
``kcb_commit`` enters the broadcast pipeline at the spine centre. Because
commits and later broadcasts use the same pipeline, a commit reaches each
copy no later than any change granted after it, and no copy holds more than
four listed changes.

Each copy keeps the ordered list of up to four acknowledged, uncommitted
changes, and ``kcb_commit`` retires the oldest. Misses to a listed frame,
whether already outstanding or allocated while it is listed, record its
newest listed key byte, and their fills install that byte.

A castout of a listed frame is held until the frame leaves the list, and
``kack`` waits until any older castout of the frame has been accepted. Memory
applies castouts and commits in the order it accepts them. A change bit
carried by a castout therefore always reaches memory after the commit of a
key set made before it.

7 Floorplan
===========

7.1 Block
---------

The block is a rectangle of about 555 um by 211 um (about 2.6:1), lying
between two rows of four cores. The copies sit in two rows of four. The north
row is placed R0 with its core edge to the north. The south row is mirrored
(MX) with its core edge to the south. A spine 12 um wide runs between the rows
and holds the key-set arbiter, the broadcast and acknowledgement pipelines,
the register file and the reset distribution. The regions are given in the
following table, with ``x`` running east from the west edge.

======================= =================== ==============================================================
Region                  Size                Contents
======================= =================== ==============================================================
west column             8 x 211 um          AHB front end, commit queue, clock and reset entry,
                                            ``kc_*``, ``ahb_*`` and test pins, key-set buses of cores 0, 4
copies, north row       4 of 130 x 96 um    ``u_part0`` to ``u_part3`` from west to east, R0
copies, south row       4 of 130 x 96 um    ``u_part4`` to ``u_part7`` from west to east, MX
spine                   546 x 12 um         ``ks_in``, ``ks_arb``, ``kc_bcast``, ``kc_ack``, ``regs``,
                                            ``rst_pipe``
channels                3 per row, 8 um     key-set bus of the core whose copy lies east of the channel
strips                  554 x 4 um, N and S port buffers of the core ports
======================= =================== ==============================================================

Each core's key-set bus runs from its pins on the outer edge, down the 8 um
column west of its copy, to its ``ks_in`` register on the spine, about 95 um
in all. No channel is wider than 12 um.

7.2 Copy
--------

A copy is about 136 um by 91 um (3:2). The final outline is taller than
3:2 and is derived in section 12.1. The crossbar, the input and output
registers and ``miss_fill`` lie along the core edge. ``kchg``, the two clock
gates and the spine pins lie along the spine edge, with ``rc_merge`` between
the key SRAMs and the spine edge. Each bank's compare logic lies between its
tag SRAMs and its key SRAM.

The kit's SRAM pins lie on the west side of the macro, and MY turns them to
the east. The macros are placed as given in the following table, in the
coordinates of an R0 copy (origin at the south-west corner, core edge at the
north).

=============== ================ ============ =================== ===========================
Macro           Cell             Orientation  Lower-left (um)     Pins face
=============== ================ ============ =================== ===========================
bank 0, tag 0   fakeram_256x64   MY           (0.54, 53.04)       east, toward bank 0 logic
bank 0, tag 1   fakeram_256x64   MY           (0.54, 8.88)        east
bank 0, key     fakeram7_256x32  R0           (56.87, 30.96)      west, toward bank 0 logic
bank 1, key     fakeram7_256x32  MY           (65.23, 30.96)      east, toward bank 1 logic
bank 1, tag 0   fakeram_256x64   R0           (113.20, 53.04)     west, toward bank 1 logic
bank 1, tag 1   fakeram_256x64   R0           (113.20, 8.88)      west
=============== ================ ============ =================== ===========================

The tag stacks are flush with the side edges and the core edge, which leaves
no short row beside them. The two key SRAMs stand back to back on the centre
line, level with the middle of the tag stacks, so each bank's compare logic
sits between its three macros. The band above them holds the crossbar and the
core-edge registers, and the band below holds ``rc_merge``, ``kchg`` and the
clock gates. Rows are cut 1.08 um (two sites) beside each macro and 0.54 um
(two rows) above and below it. The floorplan script computes the coordinates
from the synthesized area and snaps them to the placement grid. Those in the
table are the script's for the outline of section 12.1.

7.3 Pins
--------

Each core's lookup, miss and fill pins lie straight above (or below) the
matching pins of its copy. Its key-set pins and its copy's eight scan pins lie
over the channel west of the copy. On the west edge the AHB pins, ``hclk``
and ``hrst_n`` lie north of the spine, ``clk``, ``rst_n`` and the test pins at
the spine, and the key-commit pins south of it. Vertical-edge pins are on M4
and horizontal-edge pins on M5. The pin counts on each edge are given in the
following table.

=================================== ======= ==============================
Edge                                Pins    Pitch
=================================== ======= ==============================
copy, core edge                     219     0.43 um over 94 um
copy, spine edge                    62      test and reset west of ``clk``,
                                            broadcast and acknowledgement
                                            east of it
block, north (cores 0 to 3)         1,104   219 over the copy, 57 over
                                            the 8 um channel
block, south (cores 4 to 7)         1,104   as north
block, west                         157     1.2 um over 194 um
=================================== ======= ==============================

8 Clock Structure
=================

The clock enters on the west edge at the spine, runs along the spine to its
centre and is then distributed as an H-tree to the eight partition clock pins
and the top's own registers. The tree is balanced at the copies' leaves, not
at their pins. Each copy's insertion delay at SS and at FF is taken from its
abstract, and the branches that feed top registers get a matching delay built
from the same gate and buffer cells as the copy's tree.

The top's free flops (synchronizers, ``regs``, ready flags and spare flops)
are few and lie along the die's edges, so the stock tree reaches them by long
branch nets whose wire delay does not scale with the corner. A free flop more
than 30 um from the driver of its clock net is given a leaf of its own, a
buffer beside it fed from the nearest ungated tree buffer that is early
enough, with a repeater every 50 um. Every clock group is then delayed at SS
to the latest group.

Each copy has two clock gates of the same cell side by side at its clock
entry. Gate A clocks the skid buffers, the fill input register and the
broadcast input register. Its enable is the OR of ``lk0_req_valid``,
``lk1_req_valid``, ``fill_valid``, ``kcb_valid`` and ``kcb_commit`` taken at
the pins, and of registered terms that stay set while a skid buffer or input
register holds a valid request, fill, broadcast or commit. Gate B clocks
everything else, the SRAMs included. Its enable is the OR of reset, the
accepted lookups and fill, ``kcb_valid`` and ``kcb_commit`` taken at the pins,
and the registered activity of the pipelines, banks, merge buffer, miss queue
and key-change list. Only the ready registers and the enable registers run on
the free clock, and their branch is padded to a gate's delay so that all three
branches balance.

``kcb_commit`` is in both enables because it carries no data and would
otherwise be lost, or taken twice, in a copy whose gates are shut. The top's
pipelines are gated on their own valids, with enables forced on in reset.

Skew in the core domain is at most 100 ps across the hierarchy at each
corner, split as derived in section 12.6. Port registers sit within 30 ps of
the mean clock arrival. Sign-off reads the copy's port registers within
14.9 ps of its mean arrival at SS (P9). At the top it reads a port skew of
40.6 ps (T13E), which is more than 30 ps and within sign-off's own limit of
62.5 ps.

9 Power Grid
============

The grid layers of each level are given in the following table.

========= ================ ============== ===================================================
Level     Layer            Pitch          Use
========= ================ ============== ===================================================
skc_part  M1, M2           0.54 um        standard-cell rails
skc_part  M5               5.4 um         vertical straps, crossing the SRAMs' M4 supply bars
skc_part  M6               5.4 um         horizontal straps, the copy's supply pins
skc_top   M1, M2, M5, M6   as the copy    the same low grid in the spine, channels, strips
                                          and west column
skc_top   M7               10.8 um        narrow straps that reach the copies' M6, leaving
                                          M7 to the top's vertical signals
skc_top   M8, M9           5.4 um         dense mesh over the whole die, under the bumps
========= ================ ============== ===================================================

Supply enters through bumps on M9 at a pitch of 50 um for each net in both
directions, one source point a bump. The two nets alternate along x, 25 um
apart, and the array is centred on the die. Over the 554 by 211 um die of
section 12.2 that gives 22 columns by 4 rows, about 88 bumps in all. Each bump feeds
the nearest M9 strap of its own net. The pitches above are those of the grid
scripts and are planned values until the drop is analysed. The drop of the
final runs is given in section 12.7.

The static drop of 3% at SS is split between the levels as derived in section
12.7. The SRAMs are assumed to draw 3 mW for each ``fakeram_256x64`` and 2 mW
for each ``fakeram7_256x32``. Their views already give 2.15 mW of clock power
at 800 MHz and 0.13 mW of leakage, so the analysis adds 0.7 mW to each
256x64 and nothing to each 256x32, whose view already exceeds the assumption.
Both figures rest on a typical-only view and are estimates. The SRAM load is
then about 16.5 mW a copy and 132 mW for the block (estimate). No run
measured the SRAMs' power apart from the rest. Sign-off's power at SS with
the workload, SRAMs included, is 21.3 mW for a copy (P9) and 172.1 mW for
the block (T13E).

10 Test
=======

Every flop except the synchronizers is on a scan chain. No chain crosses a
clock domain, and no chain is much longer than a copy's. The chains are
listed in the following table.

============== ======== ====================================== ========
Level          Chains   Top scan port bits                     Domain
============== ======== ====================================== ========
skc_top        4        0 to 3                                 clk
skc_top        1        4                                      hclk
u_part<n>      4        5+4n to 8+4n, chain c at bit 5+4n+c    clk
============== ======== ====================================== ========

The block has 37 chains. Flops are swapped to scan flops by an odb script
after the floorplan and stitched by location after global placement. In the
RTL the top ties ``scan_out[4:0]`` to 0 and passes each copy's four chains
straight through. The test enable of each clock gate is ``scan_en`` OR
``test_mode``, and the gates are open while the chains shift.

The scan check (``make scan-shift``) flushes the 37 chains of T13E, which
hold 20,698 flops, and the 4 chains of P9, which hold 2,396, with no flop off
a chain (R1). It does not judge the length of a chain, and no run record
gives the length of a single chain.

11 Spares and Revision B
========================

11.1 Spare cells
----------------

Each spare group holds a NAND2, a NOR2, an INV, an AOI22, an OAI22, an AO22
and two scan flops. The kit has no MUX2, so multiplexing is built from AO22,
AOI22 and OAI22. The groups cover 2% of each level's cell area, and every flop
lies within 30 um of one. Their flops hang on existing clock leaves and
chains. Groups are denser beside the P stage of each bank and beside ``regs``.

The spare flops beside ``regs`` are placed on an ungated ``clk`` leaf. A flop
on a gated leaf would miss a parity error that arrives while its gate is
shut. Their leaf is checked in the placed design by the spare check of
``make targets-top``, which passes on T13E.

11.2 Revision B
---------------

Revision A ships without two changes that belong to the second stepping, and
both revisions are delivered. The two changes are given in the following
table.

=================== =============================================== ===================================
Change              Function                                        Where it lands
=================== =============================================== ===================================
Protection override A lookup with ``spo`` set is allowed when the   spare gates beside the P stage of
                    storage key is 9. The term is ORed into allow.  both banks, in ``skc_part``
Sticky parity bit   ``STATUS[0]``, set when any copy's              spare flop and gates beside
                    acknowledgement carries ``kack_perr``, cleared  ``regs``, on an ungated ``clk``
                    by writing 1                                    leaf, in ``skc_top``
=================== =============================================== ===================================

Revision A already carries both inputs. ``spo`` reaches P with the request,
whose parity check reads it. ``kack_perr`` returns through ``kc_ack`` and is
read in revision A as ``STATUS.KPERR_LAST``, so synthesis keeps the return
path. Bit 0 of the write data is present because ``CTRL.HOLD`` uses it.

Revision B is metal-only. Spare cells are rewired, no cell is added or moved,
and all layers below M1 stay identical to revision A. Each change is a
script on the routed revision A database, with its RTL change as a patch in
``eco/``. It is proven equivalent to the changed RTL and signed off again,
with the base layers checked by XOR against revision A.

The base-layer XOR (``make xor-base``) finds all 16 layers below M1 equal at
both levels, P9B against P9 and T13EB against T13E, and sign-off's frozen
check finds no cell added, moved, removed or resized in either. Revision B is
not signed off. Sign-off's prover leaves the next states of four parity
registers of P9B undecided, which the project's own SAT run (``make
equiv-rest``) proves equal, and T13EB is open only because its levels check
reads P9B.

11.3 Override in the partition
------------------------------

The override term is ``spo`` AND (key = 9), with key 9 being ``1001``. The
RTL change ORs it into ``allow`` in ``lk_prot`` as a fourth term and adds no
register, so the revision B netlist keeps every register of revision A under
its own name. All five inputs are P registers of the bank,
``p_request[45]`` and ``p_key_byte[6:3]``, so the term settles early in P
and only its final OR lies on the allow path of section 12.5.

The kit's flops have only an inverted output (QN), so the term is built from
the QN nets. Each bank uses four cells of one spare group beside its P
registers, as given in the following table, where QN(x) is the QN net of
register x.

========= ================================================== ============================================
Cell      Inputs                                             Output
========= ================================================== ============================================
NAND2     QN(``p_key_byte[5]``), QN(``p_key_byte[4]``)       key[2] OR key[1]
NOR2      NAND2 output, QN(``p_key_byte[3]``)                key[2:0] = ``001``
AOI22     A1, A2 = QN(``p_request[45]``), B1, B2 =           ``spo`` AND key[3]
          QN(``p_key_byte[6]``)
AO22      A1 = AOI22 output, A2 = NOR2 output, B1, B2 =      revision B allow, to every load of ``allow``
          ``allow``
========= ================================================== ============================================

The term takes three gate levels from the registers, and the allow path
gains one AO22 and the wire to the group. In P11 the allow term of each bank
is a single net (bank 0 the output of an OR3, bank 1 of a NAND2), so the AO22
goes between that net and its loads. The groups lie 15.3 um and 9.9 um from
those gates.

Synthesis also reads terms inside the allow cone elsewhere. A cell whose
revision A function stays the same with the new allow in place of such a term
moves to the new allow, as bank 0's cell for allow AND store does. Bank 1
builds one OA211 from NOT (access key = key OR access key = 0), which equals
NOT allow for a store. Its pin moves to the NAND2 of a second free group,
with both inputs on the new allow, 10.4 um from the OA211. The equivalence of
the result with the revision B RTL is judged by sign-off.

11.4 Sticky bit at the top
--------------------------

``regs`` sets ``KPERR`` from ``perr_valid`` and ``perr_flags`` of
``kc_commit``, the inputs that load ``KPERR_LAST``, and clears it on the
one-cycle ``access`` of ``ahb_cdc`` when a write to ``STATUS`` carries write
bit 1. The next state is ``rst_n`` AND (set OR (``KPERR`` AND NOT clear)),
where set is ``perr_valid`` AND the OR of the eight flags. A set therefore
wins over a clear in the same cycle. The spare flop has no reset, so the core
reset enters through its D input, as for every flop of the top. The clear
needs no new crossing, because ``ahb_cdc`` already holds the address and
write bit stable and performs each write in one ``clk`` cycle. The read ORs
the bit into bit 0 of the read data at the ``STATUS`` select, where revision
A reads 0.

The bit is stored inverted, so the flop's QN is ``KPERR`` itself. Revision A
has no select of ``STATUS`` alone, but it decodes ``address[9:2]`` = 0 AND
``address[1]``, the select shared by ``STATUS`` and ``KSCOUNT``, and the
``STATUS`` select is built from it and ``address[0]``. The cells come from
three spare groups beside ``regs``, as given in the following table, where A,
B and C name the groups and A's flop hangs on a free leaf.

============ =================================================== =========================================
Cell         Inputs                                              Output
============ =================================================== =========================================
A NOR2,      ``perr_flags[1:0]``, and ``perr_flags[3:2]`` on     NOR of each pair
A AOI22      paired inputs
A NAND2      the two outputs above                               OR of ``perr_flags[3:0]``
B NOR2,      the same for ``perr_flags[7:4]``                    OR of ``perr_flags[7:4]``
B AOI22,
B NAND2
A AO22       ``perr_valid`` with each OR                         set
C INV        the shared ``STATUS`` and ``KSCOUNT`` select        its complement
C NOR2       C INV output, ``address[0]``                        ``STATUS`` select
C NAND2      ``access``, ``write``                               NOT (access AND write)
B OAI22      paired inputs ``write_bit`` and ``STATUS`` select   NOT (write bit AND ``STATUS`` select)
B AO22       ``KPERR`` with each of the two outputs above        ``KPERR`` AND NOT clear
A OAI22      A1 = set, A2 = B AO22 output, B1, B2 = ``rst_n``    next state, inverted, to the flop's D
A flop0      D as above                                          QN = ``KPERR``
C AO22       ``STATUS`` select with ``KPERR``, and the revision  bit 0 of the read data, to the D input of
             A read bit 0 on both B inputs                       ``response_data[0]`` in ``ahb_cdc``
============ =================================================== =========================================

In the equivalence proof the spare flop is matched to ``status_kperr`` of
``regs`` in the changed RTL, with inverted polarity.

12 Budgets
==========

The sizes and margins below are derived from the planned cell counts and the
kit's views. The first synthesis corrects them. Each subsection then gives
the final figure of its sizes and margins with the run or check that
measured it. The final runs are P9, P9B, T13E and T13EB, which the release
run R1 built again unchanged at commit ae852fb with the same figures. A size
or margin that no run record gives is stated as not measured.

12.1 Partition outline
----------------------

The copy is sized for 54% utilization of cells, taps and macros over the
core. The cell area is taken from synthesis, with the growth measured on the
routed copy P8 from the scan netlist to routing (3.8%, spares apart). The
first outline allowed 15% for that growth and left P8 at 50.2%, on a die of
13,388.5 um\ :sup:`2`. The derivation is given in the following table.

=========================================================== ===============================
Item                                                        Area
=========================================================== ===============================
synthesized cells, 2,314 flops swapped to ``SDFHx1``        2,868.7 um\ :sup:`2`
timing repair, tree and hold buffers, 4%                    114.7 um\ :sup:`2`
spare groups, 2% of the cell area after repair              59.7 um\ :sup:`2`
4 x fakeram_256x64 at 16.72 x 42.0 um                       2,809.0 um\ :sup:`2`
2 x fakeram7_256x32 at 8.36 x 42.0 um                       702.2 um\ :sup:`2`
tap cells, 350 rows with one every 50 um and two end caps   46.8 um\ :sup:`2`
total after repair                                          6,601.1 um\ :sup:`2`
core at 54%                                                 12,224 um\ :sup:`2`
=========================================================== ===============================

A 3:2 core of that area would be 135.4 um wide and 90.3 um high, which is
lower than the tag stacks allow. Two tag SRAMs of 42.0 um, their 2.16 um gap
and the 6.48 um band under them need 92.64 um. The core top must also lie on
the M4 track grid, so that the pins of the SRAMs flush with it fall on
tracks, and that allows 342 or 350 rows. The core is therefore 350 rows
(94.50 um) high, and its width follows from the area: 129.384 um. With the
margins of 0.54 um the die is 130.464 x 95.580 um, 12,469.7 um\ :sup:`2`
against the goal of 12,500 um\ :sup:`2`, with an aspect of 1.365.

Reaching 3:2 would need the band to move beside the key SRAMs. That band
holds ``rc_merge``, ``kchg``, the clock gates and the spine-edge registers,
which must stay on the spine edge where the broadcast and reset pins are, so
the height is kept and the aspect falls below 3:2. The floorplan script
repeats this derivation from the synthesized area.

P9 was built on this outline. The outline check (``make targets-part``) reads
54.0% utilization after routing, an aspect of 1.365 and 12,469.7
um\ :sup:`2` of die. Sign-off reads a core of 12,226.8 um\ :sup:`2` and
3,044.2 um\ :sup:`2` of standard cells without taps, fill and decaps,
against the 3,043.1 um\ :sup:`2` planned above for cells, repair and spares.
The spares are 2.22% of the cell area. The growth from the scan netlist to
routing was not measured on P9.

12.2 Block outline
------------------

The block's size follows from the copies and the top's regions:

* width: 8.208 um west end + 4 x 130.464 um + 3 x 8.208 um channels = 554.688 um
* height: 4.05 um strip + 95.58 um + 11.88 um spine + 95.58 um + 4.05 um strip = 211.14 um

The channels and the west end are whole numbers of the 0.108 um column
that the floorplan script snaps them to. The die is 117,117 um\ :sup:`2`
against the goal of 118,000 um\ :sup:`2` (T6). The top's own area outside
the copies is 117,117 - 8 x 12,470, about 17,360 um\ :sup:`2`. Its 12,000
cells need about 1,600 um\ :sup:`2`, and the top is limited by routing
rather than by area. The spine centre lies at x = 305.0 um and the quarter
points at x = 190.4 um and x = 419.6 um. A quarter point is 114.6 um from
the centre and at most 75 um from the spine pins of the two copies on each
side of it, and the commit queue is about 297 um from the centre, reached in
two register stages. No loop segment therefore spans more than 150 um.

T13E has the same die, and sign-off's die goal passes on it. Its own
standard cells take 1,890.9 um\ :sup:`2` in sign-off. The channel check
(``make targets-top``) reads 11.88 um at the widest, the spine, on T13E, and
the channels measured 8.21 um on T6's floorplan. The lengths of the loop
segments were not measured on the routed top. The testbench measures the
key-set interval at 8 cycles in every final run, and T13E meets setup at SS
with +1.3 ps.

12.3 Port budgets
-----------------

The top's core ports have 470 ps of external delay, which leaves 780 ps in the
block. Each input on the partition's core edge is registered at the pin and
each output comes from a register at the pin. The 780 ps is therefore divided
only between the top's port buffer in the 4 um strip and the copy's pin
register. The buffer and the wire across the strip take at most 40 ps, and the
copy's registers may sit 20 ps from the top's mean arrival (the latency match
of section 12.6). The copy therefore sees 470 + 40 + 20 = 530 ps outside each
core-edge pin. The partition's budgets are given in the following table, all
measured against the mean clock arrival at the copy's registers.

================================= ======= ============ ============= ==============================
Partition ports                   Edge    Input delay  Output delay  Left in the copy, less 35 ps
================================= ======= ============ ============= ==============================
``lk*``, ``miss*``, ``fill*``     core    530 ps       530 ps        685 ps to or from the pin register
``kcb_*``, ``kack*``              spine   625 ps       625 ps        590 ps to or from the pin register
``rst_n``                         spine   625 ps                     590 ps for the reset fan-out
``scan_*``, ``test_mode``         spine   625 ps       625 ps        590 ps, in both modes
================================= ======= ============ ============= ==============================

On the spine edge the top's side needs about 300 ps: 60 ps of clock to
output, 220 ps for 150 um of buffered wire, and the 20 ps latency match. It
is given half the cycle, 625 ps, which leaves the top about 325 ps of margin
for its own routing. The same budget serves ``rst_n``, whose fan-out to all
flops of the copy fits in the 590 ps left. All values are planned.

The margins of the port budgets were not measured one by one. Across the
boundary the flat timing of T13E with P9 (``make flat-timing``) reads +6.4 ps
of setup at SS and +15.0 ps (SS) and +11.5 ps (FF) of hold, and inside each
level sign-off reads +6.8 ps (P9) and +1.3 ps (T13E) of setup at SS.

The port valids also drive the clock-gate enables, whose clock arrives earlier
than the leaves by the copy's tree below the gate, planned at 170 ps. A
core-edge valid therefore has 1,250 - 530 - 170 - 35 - 30 (gate setup), about
485 ps, to cross the copy to the gate. ``kcb_valid`` and ``kcb_commit`` have
about 390 ps, and the gates sit beside the spine pins.
A registered enable term has about 955 ps. Each enable path starts at a pin
or a leaf and ends at a gate near the root. It therefore has the period less
that difference in latency. The copy's tree below the gates was not measured
on P9, and the enable paths are among the gating checks that sign-off meets
on P9.

Hold at the copy's inputs is timed at the top through the copy's timing
view, where each input pin carries one hold and one setup check against the
copy's clock pin. OpenSTA's timing model leaves the partition's 5% derate out
of those checks and times the clock pin from an ideal edge. The views script
therefore moves each input check by the change of its worst slack between
the derated timing, with the top's clock transition at the pin (27, 19 and
16 ps at SS, TT and FF, the worst of T5's eight pins), and the plain timing.
The following table gives the terms for the worst input of P8.

======================================== ========== ==========
Term                                     SS         FF
======================================== ========== ==========
copy insertion to the input register     303.6 ps   168.8 ps
late derate on it (5%)                   14.0 ps    7.8 ps
input path, pin to register              104.1 ps   55.6 ps
early derate on it (5%)                  5.3 ps     2.8 ps
later capture from the clock transition  9.9 ps     4.2 ps
faster input path from data transition   -2.7 ps    -1.7 ps
check missing from the plain view        26.5 ps    13.3 ps
======================================== ========== ==========

With the derate in the views the top's run sees these hold paths as flat
timing does, and its hold repair pads them at the top, between the port
buffer and the copy pin. The copy's minimum input delay stays 0 ps. The
5% OCV of the top's tree on both launch and capture (62.9 ps at SS and
36.5 ps at FF over 629 and 365 ps to the copy pin) is seen by the top's run,
which times that tree, so the copy need not pad for it.

The views of P9 move 804 input checks a corner, the largest by +35.5 ps at
SS (``lk0_req[4]`` hold, falling).

12.4 R stage
------------

The SRAM clock-to-output is 218 ps in the kit's typical-only view and 240 ps
with sign-off's 10% derate. The kit's own cells are 1.45 times slower at SS
than at TT, so R is planned with 316 ps (estimate). The cycle then leaves:

* 1,250 ps - 35 ps uncertainty - 40 ps copy skew - 316 ps - 30 ps OCV = about
  830 ps for parity, compare, key select, wire and setup.

Because sign-off times the SRAM at 240 ps, each R endpoint must show at least
the difference, 76 ps, of setup slack at SS. That margin is an estimate resting
on the typical-only view.

The factors are derived from the kit's own cells by ``make sram-margin``
(``scripts/targets/sram_margin.py``), which reads them from the Liberty on
every run. The cells are taken in the kit's SRAM threshold flavour, the
bitcell's device, which changes more between corners than the logic
flavours. Eight gates stand for the macro's clock drivers, decoders and
output drivers (input A to Y), and two flops for its output latch (CLK to
QN). Each cell's rise and fall delays are read at nine table points, with an
input slew of 10, 20 or 40 ps and the second, third or fourth load of the
cell's own index, which the three corners share. Slews of that size are
those of the routed copy, and the light loads keep each delay near the
intrinsic delay that the macro's fixed clock-to-output resembles. The 18
ratios of a cell are combined by their geometric mean, and the ten cells by
the geometric mean of theirs, so that each cell weighs the same. The ratios
are given in the following table.

=========== ========== ================= ========= =========
Cell        Arc        Loads (fF)        SS / TT   FF / TT
=========== ========== ================= ========= =========
INVx1       A to Y     1.44 to 5.76      1.419     0.741
INVx2       A to Y     2.88 to 11.52     1.414     0.742
INVx4       A to Y     5.76 to 23.04     1.409     0.744
BUFx2       A to Y     2.88 to 11.52     1.484     0.719
BUFx4       A to Y     5.76 to 23.04     1.498     0.722
BUFx8       A to Y     11.52 to 46.08    1.488     0.726
NAND2xp5    A to Y     0.72 to 2.88      1.438     0.730
NOR2xp33    A to Y     0.72 to 2.88      1.479     0.715
DFFHQNx1    CLK to QN  1.44 to 5.76      1.555     0.689
DFFHQNx2    CLK to QN  2.88 to 11.52     1.559     0.686
=========== ========== ================= ========= =========

The late factor (TT to SS) is 1.473 and the early factor (TT to FF) 0.721.
The same ten cells give 1.410 and 0.743 in RVT, 1.367 and 0.762 in LVT, and
1.338 and 0.782 in SLVT. At SS the clock-to-output becomes 321 ps and the
setup time 73.7 ps, against 240 ps and 55 ps under sign-off's derate. At FF
the clock-to-output becomes 157 ps and the hold time keeps the typical 50
ps. The 5% on-chip variation of every other cell comes on top. The flops
alone give 1.56 and bound the estimate; each 0.01 of the late factor moves
the read by 2.3 ps at SS. Timed with these factors (``make sram-margin``,
run R2), the R-stage endpoints keep +138.2 ps of setup at SS on P9 and on
T13E with P9, the SRAM inputs +9.9 ps of setup at SS and +10.3 ps of hold
at FF, and the registers behind the SRAM outputs +147.7 ps of hold at FF.
These are estimates, and revision B reads the same within 0.2 ps.

12.5 P stage
------------

Revision B adds ``spo`` AND (key = 9) to the allow term in spare gates. The
decode and the OR take about three gate levels at 40 ps each at SS, plus
about 30 ps of wire to a spare group within 30 um. The allow endpoint
therefore keeps at least 150 ps of setup slack at SS after routing in
revision A.

The copy's repairs after the clock tree, at global route and in its ECO
stage give every path through each allow net a maximum delay of the period
less 150 ps (``flow/skc_part/allow_margin.tcl``). The nets are found by
function, as revision B's ECO finds them. The exception lives only in the
flow's stage SDC, so sign-off and the views never read it.

The worst setup slack through each bank's allow net is timed on sign-off's
netlist and SS parasitics of the copy by ``make allow-budget``, which fails
under 150 ps. It is given in the following table for the final runs, with
the spare group that revision B used and its distance in the ECO's report.

====== ======================= ======================= ==========================
Bank   Revision A (P11)        Revision B (P11B)       Spare group (P11B)
====== ======================= ======================= ==========================
0      +161.5 ps               +55.8 ps                ``spare_30``, 15.3 um
1      +185.0 ps               +74.4 ps                ``spare_36``, 9.9 um
====== ======================= ======================= ==========================

The override takes 105.7 ps in bank 0 and 110.6 ps in bank 1.

12.6 Skew
---------

Skew across the hierarchy is the spread, from the earliest to the latest, of
the ``clk`` latency at the clock pins of every register and SRAM that ``clk``
reaches, in the top and in all eight copies. The spare flops count as
registers. The clock gates are not sinks, because each sits above the tree
that it drives, and ``hclk`` is a domain of its own. The latency of a pin is
the midpoint of its early and late arrival of the rising edge under the
sign-off derates. This cancels the symmetric 5% derates, and it is the
latency on which sign-off measures the skew of a copy.

Skew is measured in functional mode on the flat netlist of both levels, with
the extracted parasitics of the routed top and of the routed partition under
each copy, at SS and at FF. It must be at most 100 ps at each corner. The
derates are left out because on-chip variation is charged by every timing
check on the part of the launch and capture clock paths that they do not
share, and it is planned separately in the stage budgets.

OpenSTA's pairwise clock skew is a different figure and is given for
information only. It takes the late launch latency less the early capture
latency of each pair of sequential cells joined by a path and adds the clock
uncertainty. It also counts the gating checks, whose clock pin sits above a
copy's whole tree, so its worst pair measures that tree rather than skew.

The 100 ps limit on skew in the core domain is split as follows:

* 40 ps in the top's tree, from the root to the copies' clock pins and to the
  top's own leaves
* 40 ps inside a copy, across the leaves of gate A, gate B and the free branch
* 20 ps for the match between a copy's insertion delay in its abstract and the
  matching delay of the top's own branches

The final figures of the limit and its shares are given in the following
table.

======================= ========== ============================================ ============
Item                    Planned    Final                                        Run
======================= ========== ============================================ ============
across the hierarchy    100 ps     68.1 ps (SS), 51.8 ps (FF), ``make           T13E with P9
                                   flat-timing``
top's tree              40 ps      not measured apart, sign-off's skew over     T13E
                                   the top's own registers 64.5 ps
inside a copy           40 ps      26.3 ps, sign-off's skew                     P9
match                   20 ps      not measured on T13E, the copies' leaves     T13
                                   13.2 ps after the top registers' mean at
                                   SS on T13's routed tree
======================= ========== ============================================ ============

Sign-off's skew over the top's own registers is more than the top's share.
The shares guide the building of the trees and are not judged one by one.
The limit on the whole spread is judged, and it is met at both corners.

12.7 IR drop
------------

The static drop at SS is at most 3% of 0.63 V, 18.9 mV on each rail. Because
the drops of the two levels add, the limit is split as 1.0% (6.3 mV) inside a
copy, from its M6 pins to its cells and macros, and 2.0% (12.6 mV) at the top,
from the bumps to the copies' M6 pins and to the top's cells.

Sign-off measures 0.36% (VDD) and 0.34% (VSS) in the copy (P9) and 1.53%
(VDD) and 1.56% (VSS) at the top (T13E). Revision B reads 0.36% in the copy
(P9B) and 1.564% at the top (T13EB).

12.8 Idle power
---------------

Idle standard-cell power, with clocks running and no traffic, must stay at
most 15% of full load. Both powers, and IR drop, are judged at SS 0.63 V
100 C. The SRAMs are not standard cells. Their clock pins sit behind gate B,
so they draw only leakage when idle.

Every clock gate of the block is shut from the 300th idle cycle on. The block
is idle while no input valid is high, no AHB transfer or reset is under way,
no miss, castout or commit is on offer, every miss request has had its fill
and every key set its ``ks_done``. The longest waits are a merge bank that
drains from its stop point at about four cycles an entry, and the 256-cycle
SRAM sweep after a core reset. Gate A of a copy opens at the edge that ends
the first cycle in which a lookup or fill is offered, and gate B at the edge
that ends the cycle in which one is accepted. The idle-power check judges
every clock-gate cell of the gate-level netlist. Its ``GCLK`` must not toggle
in the idle window, which starts at least 300 cycles after the last traffic,
and must toggle in the load window.

When the block is idle, only the following toggle:

* the clock trunk from the west edge to the eight copies and the top's gates
* in each copy, the path from the clock pin to its two gates and the free
  branch with the ready and enable registers
* the top's enable registers, the reset pipeline and the synchronizers
* on ``hclk``, the AHB capture registers, which sample every edge

The kit's SS libraries give the leakage that dominates the rest. An SLVT
inverter leaks 31 nW at SS against 5 nW at TT, an SLVT flop 137 nW, while the
RVT versions leak 0.7 nW and 3.1 nW. The estimate is given in the following
table.

======================================== ================================================ ==============
Item                                     Basis                                            Estimate at SS
======================================== ================================================ ==============
full load, standard cells                17,000 flops at 0.8 fJ a cycle (clock pin),      about 23 mW
                                         1,250 clock buffers at 5 fJ, logic toggling
                                         at 0.1 per cell per cycle
idle limit                               15% of full load                                 about 3.4 mW
clock trunk and gates                    H-tree, 16 copy gates, top gates                 about 0.3 mW
free-running flops                       about 200 on ``clk``, 100 on ``hclk``            about 0.2 mW
leakage of RVT and LVT cells             about 1.5 nW and 10 nW a cell                    about 0.5 mW
left for SLVT leakage                    about 70 nW an SLVT cell                         about 2.4 mW
======================================== ================================================ ==============

The leakage allowance holds SLVT to about 34,000 cells, 18% of the block,
below the 28% limit. Timing repair is set to keep SLVT under 10% of cells
(planned) so that the idle limit keeps its margin. All figures in this
section are estimates until the idle-power script measures them on the final
netlists with parasitics.

The idle-power check measured the whole block on T13E with P9 (``make
idle-power-block``, sign-off's netlists and SS parasitics). The block draws
2.50 mW idle against 41.65 mW of standard-cell full load, 6.0%, with 69 of
69 clock gates shut in the idle window. One copy alone reads 3.1% (``make
idle-power``, P9). The items of the estimate, such as the trunk, the free
flops and the leakage of each flavour, were not measured apart.

12.9 Threshold flavours
------------------------

RVT gives the flops and clock buffers, with LVT and SLVT used for repair.
SLVT stays at most 28% of the cells at each level and overall. In practice the
idle limit of section 12.8 holds it far lower. The threshold check (``make
targets-part``, ``make targets-top``) reads 0.6% SLVT in the copy (P9) and
0.0% at the top (T13E).

13 Targets
==========

The specification's targets are given in the following table, with their
measured values. The measured column gives the final figure of each target
with the run that made it.

=========================== ========================================== ======================================== ================
Target                      Value                                      Measured                                 Run
=========================== ========================================== ======================================== ================
corner                      SS 0.63 V 100 C, hold also at FF           setup and hold met at SS, TT and FF      P9, T13E
                                                                       in sign-off
core clock                  800 MHz (1.25 ns)                          setup +6.8 ps (P9) and +1.3 ps (T13E)    P9, T13E
                                                                       at SS
AHB fabric clock            400 MHz (2.5 ns), asynchronous             setup +877.4 ps at SS                    T13E
scan shift clock            100 MHz (10 ns)                            met in sign-off's shift mode, no figure  P9, T13E
                                                                       recorded
modes                       func and shift                             both timed by sign-off                   P9, T13E
setup uncertainty           35 ps core, 75 ps fabric                   held by sign-off's SDC check             P9, T13E
hold uncertainty            8 ps                                       held by sign-off's SDC check             P9, T13E
core port delay             470 ps                                     held by sign-off's SDC check             T13E
key-commit port delay       680 ps                                     held by sign-off's SDC check             T13E
AHB port delay              1,250 ps                                   held by sign-off's SDC check             T13E
partition utilization       54%                                        54.0% after routing                      P9
partition aspect            about 3:2                                  1.365 (section 12.1)                     P9
top channel width           at most 12 um                              11.88 um at the widest (spine)           T13E
core-domain skew            at most 100 ps across the hierarchy        68.1 ps (SS), 51.8 ps (FF)               T13E with P9
SLVT share                  at most 28% of cells                       0.6% (copy), 0.0% (top)                  P9, T13E
idle standard-cell power    at most 15% of full load                   6.0% (block), 3.1% (copy)                T13E with P9,
                                                                                                                P9
static IR drop              3% per rail (1.0% copy, 2.0% top)          0.36% (copy), 1.56% (top), worst rail    P9, T13E
spare cells                 2% of cell area, every flop within 30 um   2.22% and 23.9 um (copy), 2.09% and      P9, T13E
                                                                       25.8 um (top)
lookup rate                 at least 2,000 per copy per 1,000 cycles   2,000                                    P9, P9B, T13E,
                                                                                                                T13EB
lookup latency              at most 5 cycles without bank conflict     5 cycles                                 P9, P9B, T13E,
                                                                                                                T13EB
key-set interval            at most 8 cycles with every core           8 cycles                                 P9, P9B, T13E,
                            requesting                                                                          T13EB
=========================== ========================================== ======================================== ================

The last three are printed by the testbench as ``FIGURE
lookups_per_kcycle``, ``FIGURE lookup_latency_cycles`` and ``FIGURE
keyset_interval_cycles``. The sustained workload run measures the rate and
gives the activity for the power analysis.

14 Verification
===============

The testbench is self-checking, works at the top level and is written from
this specification and the Interface Specification. Its runs are
``test=workload``, ``test=reset_core``, ``test=reset_ahb``, ``test=review``,
``test=review2``, ``test=ce10``, ``test=errors``, ``test=backpressure``,
``test=retry`` and two runs of ``test=random``.
The key-change protocol is model-checked in Murphi, once as messages between
the cores, the top, the copies and memory, and once as one bank's pipeline
cycle by cycle. What the models find is entered in the Indigobird-SKC Design
Review.

The runs ``test=override`` and ``test=kperr_sticky`` cover the revisions
section of the Interface Specification. They run on both revisions and
expect the behaviour of the revision the bench is built for. The revision B
bench is built from the changed RTL with the define ``SKC_REVISION_B`` and
repeats every run of revision A, and the reference model takes the revision
as an option.

15 RTL Freeze
=============

The RTL is frozen at commit 7007517, the last commit that changed ``rtl/``.
The first full pass of both levels called for three changes, all in that
commit or the one before it: the key change's older-lookup compare is made a
cycle ahead and registered (a 14-level path into the tag SRAM address), the
broadcast's valid selects last in that compare (the port budget), and the
key-set relay registers have a clock gate of their own at the spine's quarter
point. Line and branch coverage are 100% at both levels and run in CI.

A later change to the RTL needs a reason from a report, a review finding or a
failing test. Each change to revision A after freeze is made as an ECO, and
the frozen RTL and scripts stay as they are so that the database can be
rebuilt.

The following table gives the outline of each level at freeze, which joins
its locked limits.

========= ============================ ==================== ===================
Level     Die (um)                     Core (um)            Run
========= ============================ ==================== ===================
skc_part  130.464 x 95.580             129.384 x 94.500     P9
skc_top   554.688 x 211.140            554.688 x 210.600    T6
========= ============================ ==================== ===================

T13E has the outline of T6, and revision B keeps the outline of both levels
under sign-off's frozen check (P9B, T13EB).
