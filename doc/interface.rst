.. ============================================================================
.. interface.rst  Ports, formats, outcomes and registers
.. ============================================================================

======================================
Indigobird-SKC Interface Specification
======================================

1 Design
========

Indigobird-SKC checks each access of eight cores against the storage key of
the 4 KB frame it touches. Each core has two lookup ports, a miss port that
also carries castouts, a fill port and a key-set port. The block as a whole
has one key-commit port toward memory and a 32-bit AHB-Lite slave. Inside,
each core's ports go to its own copy of the partition ``skc_part``, while the
key-set ports end in the top level ``skc_top``.

Every port is synchronous to ``clk`` with three exceptions. The AHB-Lite ports
are synchronous to ``hclk``, the two resets are asynchronous, and the scan
ports are used only in shift mode. Bit 0 is the least significant bit of each
bus. A cycle is one period of ``clk``. A transfer on a valid/ready pair takes
place at the rising edge that ends a cycle in which both are high, and that
cycle is called the cycle in which the transfer is accepted.

This document gives what a user of the block sees, in both revisions of the
block. Section 14 gives what revision B changes. The structure, pipeline and
budgets behind it are in the Indigobird-SKC Block Specification.

2 Top-Level Ports
=================

2.1 Core ports
--------------

Each core n, from 0 to 7, has the ports in the following table, each with the
prefix ``core<n>_``. Their budget is the input or output delay outside the
block.

================== ===== ===== ===== ========= ================================
Port               Dir   Width Clock Budget    Use
================== ===== ===== ===== ========= ================================
lk0_req_valid      in    1     clk   470 ps    lookup port 0 request valid
lk0_req_ready      out   1     clk   470 ps    lookup port 0 ready
lk0_req            in    48    clk   470 ps    request (section 4.2)
lk0_rsp_valid      out   1     clk   470 ps    response valid, one cycle
lk0_rsp            out   10    clk   470 ps    response (section 4.3)
lk1_req_valid      in    1     clk   470 ps    lookup port 1, as port 0
lk1_req_ready      out   1     clk   470 ps
lk1_req            in    48    clk   470 ps
lk1_rsp_valid      out   1     clk   470 ps
lk1_rsp            out   10    clk   470 ps
miss_valid         out   1     clk   470 ps    miss request or castout valid
miss_ready         in    1     clk   470 ps
miss               out   47    clk   470 ps    miss or castout (section 4.4)
fill_valid         in    1     clk   470 ps    fill valid
fill_ready         out   1     clk   470 ps
fill               in    46    clk   470 ps    fill (section 4.5)
ks_valid           in    1     clk   470 ps    key-set request valid
ks_ready           out   1     clk   470 ps
ks                 in    46    clk   470 ps    key set (section 4.5)
ks_done            out   1     clk   470 ps    key set committed, one cycle
================== ===== ===== ===== ========= ================================

2.2 Block-wide ports
--------------------

The ports common to all cores are given in the following table.

================== ===== ===== ======== ========== ======================================
Port               Dir   Width Clock    Budget     Use
================== ===== ===== ======== ========== ======================================
clk                in    1              none       core clock, 800 MHz
hclk               in    1              none       AHB clock, up to 400 MHz, asynchronous
rst_n              in    1     async    none       core-domain reset, active low
hrst_n             in    1     async    none       AHB-domain reset, active low
kc_valid           out   1     clk      680 ps     key commit valid
kc_ready           in    1     clk      680 ps
kc_data            out   46    clk      680 ps     committed key set (section 4.5)
ahb_sel            in    1     hclk     1,250 ps   HSEL
ahb_addr           in    12    hclk     1,250 ps   HADDR[11:0]
ahb_trans          in    2     hclk     1,250 ps   HTRANS
ahb_write          in    1     hclk     1,250 ps   HWRITE
ahb_size           in    3     hclk     1,250 ps   HSIZE
ahb_burst          in    3     hclk     1,250 ps   HBURST, not read
ahb_prot           in    4     hclk     1,250 ps   HPROT, not read
ahb_wdata          in    32    hclk     1,250 ps   HWDATA
ahb_ready          in    1     hclk     1,250 ps   HREADY
ahb_rdata          out   32    hclk     1,250 ps   HRDATA
ahb_readyout       out   1     hclk     1,250 ps   HREADYOUT
ahb_resp           out   1     hclk     1,250 ps   HRESP, 1 for ERROR
scan_en            in    1     static   none       scan shift enable
test_mode          in    1     static   none       test mode, bypasses reset synchronizers
scan_in            in    37    clk/hclk shift only chain inputs (section 2.3)
scan_out           out   37    clk/hclk shift only chain outputs
================== ===== ===== ======== ========== ======================================

2.3 Scan ports
--------------

The scan bits are assigned as given in the following table. In the RTL
``scan_out[4:0]`` is tied to 0 and the top's own chains are stitched by the
flow.

============= ============================ ========
Bits          Chain                        Clock
============= ============================ ========
0 to 3        top, core domain             clk
4             top, AHB domain              hclk
5+4n+c        copy n, chain c (0 to 3)     clk
============= ============================ ========

3 Partition Ports
=================

A copy has the core-side ports of its core without the ``core<n>_`` prefix,
and the spine-side ports below. Its budgets are derived in the Block
Specification, section 12.3. The core-edge ports are given in the following
table. Each input is registered at the pin and each output comes from a
register at the pin.

================== ===== ===== ===== ========= ===========================
Port               Dir   Width Clock Budget    Note
================== ===== ===== ===== ========= ===========================
lk0_req_valid      in    1     clk   530 ps
lk0_req_ready      out   1     clk   530 ps
lk0_req            in    48    clk   530 ps
lk0_rsp_valid      out   1     clk   530 ps
lk0_rsp            out   10    clk   530 ps
lk1_*                            clk   530 ps    as ``lk0_*``
miss_valid         out   1     clk   530 ps
miss_ready         in    1     clk   530 ps
miss               out   47    clk   530 ps
fill_valid         in    1     clk   530 ps
fill_ready         out   1     clk   530 ps
fill               in    46    clk   530 ps
================== ===== ===== ===== ========= ===========================

The spine-edge ports are given in the following table.

================== ===== ===== ====== ========== ==========================================
Port               Dir   Width Clock  Budget     Use
================== ===== ===== ====== ========== ==========================================
clk                in    1            none       core clock
rst_n              in    1     clk    625 ps     synchronous reset, active low, two cycles
                                                 or more
kcb_valid          in    1     clk    625 ps     key-change broadcast, one cycle
kcb_data           in    46    clk    625 ps     key set (section 4.5)
kcb_commit         in    1     clk    625 ps     retire the oldest listed change, one cycle
kack               out   1     clk    625 ps     change acknowledged, one cycle
kack_perr          out   1     clk    625 ps     cached key byte had bad parity, with kack
scan_en            in    1     static none
test_mode          in    1     static none
scan_in            in    4     clk    shift only
scan_out           out   4     clk    shift only tied to 0 in the RTL
================== ===== ===== ====== ========== ==========================================

4 Formats
=========

4.1 Key byte
------------

The key byte is seven bits, laid out as given in the following table.

====== ======= ===============================================
Bits   Field   Meaning
====== ======= ===============================================
6:3    key     access-control key
2      F       fetch protect
1      R       reference
0      C       change
====== ======= ===============================================

4.2 Lookup request
------------------

The 48-bit request is laid out as given in the following table.

====== ============ ================================================================
Bits   Field        Meaning
====== ============ ================================================================
47     parity       odd parity, so that the XOR of bits 47 to 0 is 1
46     fpo          fetch-protection override: a fetch ignores F
45     spo          protection override of revision B, read only by the parity check
                    in revision A
44     probe        check without setting R or C
43     store        1 for a store, 0 for a fetch
42:39  access_key   access key of the requester
38:0   frame        frame number
====== ============ ================================================================

Within the frame number, ``frame[0]`` selects the bank, ``frame[8:1]`` the
set and ``frame[38:9]`` is the 30-bit tag.

4.3 Lookup response
-------------------

The 10-bit response is laid out as given in the following table. Section 7
gives the value for each outcome.

====== ============ ==============================================
Bits   Field        Meaning
====== ============ ==============================================
9:3    key_byte     key byte (section 4.1), or a code
2      error        parity error
1      exception    protection exception
0      hit          frame found in the copy
====== ============ ==============================================

4.4 Miss and castout
--------------------

The 47-bit miss word is laid out as given in the following table.

====== ============ ===================================================================
Bits   Field        Meaning
====== ============ ===================================================================
46     castout      0 for a miss request, 1 for a castout
45:39  key_byte     0 for a miss request, the victim's key byte for a castout
38:0   frame        the missing frame, or the victim's frame
====== ============ ===================================================================

A miss request is ``{1'b0, 7'd0, frame}``. A castout carries the victim's key
and F as stored, and its R and C as the copy held them, the SRAM bits ORed
with any merge-buffer bits.

4.5 Fill, key set, broadcast and commit
---------------------------------------

``fill``, ``ks``, ``kcb_data`` and ``kc_data`` share the 46-bit layout given
in the following table. ``kcb_commit`` is a pulse and carries no data.

====== ============ ================================================
Bits   Field        Meaning
====== ============ ================================================
45:39  key_byte     the key byte to install or set
38:0   frame        frame number
====== ============ ================================================

5 SRAM Words
============

Each bank has two tag SRAMs of 256 x 64 and one key SRAM of 256 x 32, all
addressed by the set. The word layouts are given in the following table.

========================= ========= ================================================================
Word                      Bits      Contents
========================= ========= ================================================================
tag SRAM 0                31:0      way 0
tag SRAM 0                63:32     way 1
tag SRAM 1                31:0      way 2
tag SRAM 1                63:32     way 3
way                       31        parity, odd over bits 31 to 0
way                       30        valid
way                       29:0      tag, ``frame[38:9]``
key SRAM                  8w+7:8w   key byte of way w, for w from 0 to 3
key SRAM byte             7         parity, odd over bits 7 to 0
key SRAM byte             6:0       key byte (section 4.1)
========================= ========= ================================================================

The reset sweep writes each way as ``{1, 0, 30'd0}`` and each key byte as
``8'h80``. Each tag word is then ``64'h8000_0000_8000_0000`` and each key word
``32'h8080_8080``. A read-modify-write writes back each way and byte that
it does not change exactly as it read them.

6 Handshakes
============

The rules for each kind of port are given below.

* **Valid/ready.** A transfer takes place in a cycle in which valid and ready
  are both high. Each ready driven by the block comes from a register, and
  no output of the block depends combinationally on an input. The block's
  ready may be high with no valid present.
* **Inputs.** The block reads the data of an input only in the cycle in which
  it is accepted. A core may lower an input valid before it is accepted.
* **Outputs.** Once the block raises ``miss_valid`` or ``kc_valid``, it holds
  the valid and the data unchanged until they are accepted. Only a core reset
  withdraws them.
* **Responses.** ``lk*_rsp_valid`` has no ready. The core takes each
  response in the cycle it is given.
* **Pulses.** ``ks_done``, ``kcb_valid``, ``kcb_commit`` and ``kack`` are
  high for one cycle per event. Two events give two pulses, never one long
  one.
* **Independence.** ``fill_ready`` never waits for ``miss_ready``, so the core
  may hold ``miss_ready`` low until its fill is taken. The block assumes that
  ``kc_ready`` does not wait for a miss or castout and that ``miss_ready`` does
  not wait for a commit, because a castout of a listed frame is held until
  its commit.

At the partition, the top sends a broadcast only after all copies have
acknowledged the previous one, so a copy never holds two unacknowledged
changes. ``kcb_valid`` and ``kcb_commit`` may be high in the same cycle. The
commit then retires the oldest listed change, which is never the one being
broadcast. Without contention ``kack`` is high three cycles after
``kcb_valid`` is high at the copy's pins. Each broadcast gets one ``kack``,
in broadcast order.

7 Lookups
=========

7.1 Outcomes
------------

Each accepted request gets one response. The outcome is the first
row of the following table whose condition holds. The response is written as
``{key_byte, error, exception, hit}``.

=== =============================================== ============================== ==================================
No  Condition                                       Response                       Other effect
=== =============================================== ============================== ==================================
1   request parity wrong (XOR of bits 47 to 0 is 0) ``{7'd0, 1, 0, 0}`` = 10'h004  none
2   tag parity wrong on any way of the set, valid   ``{7'd0, 1, 0, 0}`` = 10'h004  none
    or not
3   hit, key parity wrong in the hit way's byte     ``{byte_read, 1, 0, 1}``       none
4   hit, not allowed                                ``{key, F, R, C, 0, 1, 1}``    none
5   hit, allowed                                    ``{key, F, R', C', 0, 0, 1}``  R and C updated (section 7.3)
6   miss, frame already outstanding in the queue    ``{7'd0, 0, 0, 0}`` = 10'h000  none
7   miss, a miss entry free                         ``{7'd0, 0, 0, 0}`` = 10'h000  entry allocated, miss request sent
8   miss, all four miss entries in use              ``{7'h7F, 0, 0, 0}`` = 10'h3F8 none, the core repeats the lookup
=== =============================================== ============================== ==================================

A hit is exactly one valid way whose tag equals ``frame[38:9]``. More than one
matching valid way cannot arise from the block's own writes, and the response
to it is not specified. In outcome 3, ``byte_read`` is
the seven data bits of the hit way's key byte as read from the key SRAM,
without merge-buffer bits. In outcome 4, R and C are as the copy holds them,
the SRAM bits ORed with the merge-buffer bits. A probe that misses allocates
like any other lookup. "No other effect" means that no reference or change
bit is set, no miss entry is allocated and nothing is sent on the miss port.

7.2 Allow term
--------------

A hit is allowed when any of the following holds:

* ``access_key`` is 0
* ``access_key`` equals the stored key
* the request is a fetch (``store`` = 0) and F is 0 or ``fpo`` is 1

Revision B adds one more term, ``spo`` = 1 and the stored key equal to 9
(section 14.1). Revision A ignores ``spo`` except in the request parity.

7.3 Reference and change bits
-----------------------------

An allowed lookup that is not a probe sets R on a fetch, and R and C on a
store. The bits are set through the merge buffer, and only when a bit changes.
``R'`` and ``C'`` in the response are the bits after the access's own update.
For a probe they are the bits as held. The merged bits reach the key SRAM by a
read-modify-write, or the castout if the way is evicted first, so no set bit
is lost.

7.4 Order and latency
---------------------

A request accepted in cycle t is answered in cycle t+5 when it meets no bank
conflict. Each port answers its requests in the order it accepted them. A
request waits at X, and answers later by the same number of cycles, when:

* the other port's request for the same bank goes first
* an older request of the other port to the same frame is still waiting
* its bank's slot is taken by a key change, fill or drain
* its frame has a key change registered and not yet written
* its set has a fill or read-modify-write in progress
* it is not a probe and the merge buffer is within six entries of full

A request for the same frame as an older request of the other port waits
until that request has been dispatched. Otherwise, when both ports want one
bank in one cycle, the port that lost the previous conflict in that bank goes
first, and port 0 goes first at the first conflict after reset. Only a cycle
in which requests of both ports may be dispatched to the bank and one of them
is counts as a conflict for this order. A wait for an older request of the
same frame, or a slot taken by a key change, fill or drain, leaves the order
unchanged.

7.5 What a response reflects
----------------------------

A copy serves the accesses to one frame in the order it accepted them, on
either port. For two accesses to one frame accepted in the same cycle on
different ports, the order between them is free. Each response reflects
exactly the accesses to its frame that come before it in this order. In
particular, the R and C bits in a response include those set by all allowed
accesses to the frame accepted earlier on either port.

Key changes follow the same rule, with the change's place in the frame order
set when the copy registers its broadcast. For a key change K to frame F,
the following holds in each copy:

* a lookup of F answered before K's key set was accepted on ``ks`` reflects
  the key before K
* a lookup of F accepted in or after the cycle in which ``kc_valid`` first
  rises for K reflects K or a later change
* once a copy has answered a lookup of F with K's key byte, every lookup of F
  that copy accepts afterwards, on either port, reflects K or a later change

Between these bounds the order of a lookup and K is free.

8 Misses, Fills and Castouts
============================

8.1 Miss port
-------------

Each copy has four miss entries for both banks, merged by frame. A lookup
that misses on a frame not yet outstanding allocates an entry and sends one
miss request. The miss port sends the oldest castout that is waiting and not
held. If there is none, it sends the oldest miss request not yet sent. The
block holds ``miss_valid`` and ``miss`` until they are accepted.

When lookups of both banks miss in one cycle and only one entry is free,
which of them gets it is free, and the other is answered as with all four
entries in use. Of two entries allocated in one cycle, bank 0's is the older
on the miss port.

8.2 Fill
--------

A fill is accepted when ``fill_valid`` and ``fill_ready`` are both high.
``fill_ready`` is low during reset and the sweep, and while the copy still
holds an earlier fill that it has not yet written or dropped. A fill matches a
miss entry whose frame equals the fill's frame and whose fill has not been
written. A fill that matches no entry is accepted and dropped.

A matching fill is written as follows:

#. New lookups to its set are held at X from the cycle after the fill is
   accepted.
#. The fill waits until no lookup to the set is in R or P.
#. It reads the set and picks the victim way. The lowest-numbered invalid way
   is picked first. Otherwise the victim is the way that the bank's
   round-robin pointer names. The pointer is 0 after a core reset and moves to
   the next way after each fill that evicts a valid way.
#. If the victim is valid, it makes a castout. Any merge-buffer entry of the
   victim is folded into the castout's R and C and removed.
#. It writes the new tag and key byte, then releases the set.

The key byte installed is the fill's, with R and C from the fill, unless the
miss entry recorded a key byte from the copy's key-change list (section 9.3).
The recorded byte is then installed instead, even if the frame has left the
list since.

8.3 Castout and entry release
-----------------------------

A valid victim always produces a castout, held in its miss entry's own
castout register. A castout of a frame on the copy's key-change list is held,
not offered, until that frame leaves the list. The miss entry is freed when its
fill is written and its castout, if any, has been accepted.

A lookup can allocate the freed entry in P (cycle t+3 for a lookup accepted
in cycle t that does not wait) from the latest of these cycles: the cycle
after ``fill_ready`` is high again following the entry's fill, the second
cycle after its miss request was accepted, and the second cycle after its
castout, if any, was accepted.

8.4 Memory side
---------------

The block expects memory to behave as follows, and the testbench's memory
model does so:

* it answers each miss request with one fill carrying its key byte for the
  frame
* it applies castouts and commits in the order it accepts them
* a castout ORs its R and C into memory's byte for the frame, because several
  copies may hold the frame
* a commit replaces memory's byte for the frame with ``kc_data``'s byte
* after a core reset it offers no fill for a miss request that it accepted
  before ``rst_n`` rose

A fill matches by frame only, so a fill for a request from before the reset
could meet a new miss of the same frame and install a byte read before a
later commit.

9 Key Sets and Commits
======================

9.1 Key-set port
----------------

Each core has one key-set register at the spine. ``ks_ready`` is high while
that register is free and the core domain is out of reset. An accepted key set
waits there for its grant, and the register is freed at the grant. A core may
therefore offer its next key set before the last one has completed. Key sets
are accepted during the SRAM sweep.

The arbiter grants among the waiting key sets in round-robin order of core
number. With all cores requesting, each core is granted once in each eight
grants. The top grants only while fewer than four changes are granted and not
yet sent their commit, while ``CTRL.HOLD`` is 0, and once all copies have
acknowledged the previous change. Without contention, grants are eight
cycles apart.

9.2 Commit port
---------------

A change enters the four-entry commit queue once all eight copies have
acknowledged it. The queue offers changes on ``kc_valid`` and ``kc_data`` in
grant order. A change is offered two cycles after all its acknowledgements
are seen, which is ten cycles after its grant without contention when the
queue is empty. ``kc_valid`` is low in the cycle after each accepted commit,
so commits are accepted at least two cycles apart. When a commit is accepted
the block does three things:

* it counts the commit in ``KSCOUNT``
* it raises the requesting core's ``ks_done`` for one cycle, at most eight
  cycles after the acceptance
* it sends ``kcb_commit`` to all copies

Each accepted key set gets exactly one ``ks_done``, and a core's ``ks_done``
pulses come in the order its key sets were accepted. With all cores
requesting and ``kc_ready`` high, commits are accepted eight cycles apart.

9.3 In each copy
----------------

A copy acknowledges a change with ``kack`` once no older lookup to the frame
is in R or P and no castout of the frame is waiting on the miss port.
``kack_perr`` is 1 with ``kack`` when the frame hit in a way whose key byte had
bad parity. If the frame is cached, the copy removes the way's merge-buffer
entry and writes the new key byte, key, F, R and C all from ``kcb_data``, with
correct parity. If the frame is not cached, nothing is written. A tag parity
error on any way of the set makes the change treat the frame as not cached,
with ``kack_perr`` 0.

The copy lists each acknowledged change until its ``kcb_commit``, up to four
in order. A miss entry for a listed frame, outstanding or allocated while the
frame is listed, records the newest listed byte for that frame. During the
sweep a broadcast is acknowledged without an SRAM read, with ``kack_perr`` 0,
and listed.

10 Registers and AHB-Lite
=========================

10.1 Transfers
--------------

The slave takes a transfer in an address phase in which ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` are high. It handles one transfer at a time
and answers as given in the following table.

============================================== =============================================================
Transfer                                       Answer
============================================== =============================================================
``ahb_trans[1]`` = 0 (IDLE or BUSY)            OKAY, no wait state
``ahb_size`` not 3'b010, or ``ahb_addr[1:0]``  ERROR, nothing performed
not 0
any transfer captured while ``rst_n`` is low   ERROR, nothing performed
word read or write                             wait states while the transfer crosses to ``clk``, then OKAY
============================================== =============================================================

An ERROR takes two cycles. ``ahb_resp`` is 1 in both, and ``ahb_readyout``
is low in the first and high in the second. A word transfer is performed in
the ``clk`` domain, and read data returns with the acknowledgement. The
number of wait states depends on the phase of the two clocks and is not
fixed. While the core domain runs, each transfer completes within 16
``hclk`` cycles. ``ahb_rdata`` is defined only in the last cycle of an OKAY
read. ``ahb_burst`` and ``ahb_prot`` are not read.

10.2 Register map
-----------------

The registers are given in the following table. Offsets are
``ahb_addr[11:0]``. Any other offset reads 0 and ignores writes, with OKAY.

======== ========== ============= ============= ==================================================
Offset   Name       Access        Reset         Contents
======== ========== ============= ============= ==================================================
0x000    ID         RO            0x534B_0001   constant
0x004    CTRL       RW            0x0000_0000   control
0x008    STATUS     RO            0x0000_0000   key-change status
0x00C    KSCOUNT    RO            0x0000_0000   commits accepted, wrapping at 2^32
======== ========== ============= ============= ==================================================

A write to a read-only register is ignored and answered OKAY. The fields are
given in the following table. Bits not listed read 0.

============ ======= =============== ============= ================================================================
Register     Bits    Field           Access        Meaning
============ ======= =============== ============= ================================================================
CTRL         0       HOLD            RW            1 stops new key-set grants from a fixed cycle (section 12.14)
STATUS       0       KPERR           RO 0 (A),     revision B: set when any copy's ``kack`` carries ``kack_perr``,
                                     W1C (B)       cleared by writing 1 (section 14.2)
STATUS       3:1     OUTSTANDING     RO            changes granted and not yet sent their commit, 0 to 4
STATUS       4       COMMIT_WAIT     RO            ``kc_valid`` is 1 and ``kc_ready`` is 0
STATUS       15:8    KPERR_LAST      RO            bit 8+n is copy n's ``kack_perr`` for the last change
                                                   whose acknowledgements completed
KSCOUNT      31:0    COUNT           RO            number of commits accepted on ``kc_*``
============ ======= =============== ============= ================================================================

Register values are sampled in the ``clk`` domain when the transfer is
performed; section 12.15 gives the cycles that ``STATUS`` and ``KSCOUNT`` then
show. All registers are in the core domain. A core reset sets each to
its reset value and an AHB reset alone leaves them as they are. Section 14.2
gives the set and clear rules of ``STATUS.KPERR``.

11 Reset Behaviour
==================

11.1 Core reset
---------------

``rst_n`` is asynchronous and active low, and ``clk`` must run while it is
low. It must be held low for at least two ``clk`` cycles. The behaviour of
each port is given in the following table, where r is the first ``clk`` edge
at which ``rst_n`` is high again.

The reset reaches the copies and the top's units through pipelined
distribution (Block Specification, section 2.3), so the core ports given as
low in the table are low from the second ``clk`` edge after ``rst_n`` falls.
A lookup may still be answered before then. A transfer accepted at either of
the first two edges is lost as one in flight: a lookup is not answered, a
fill is dropped, a key set is discarded, a miss request or castout taken by
memory is forgotten by the block, and a commit taken by memory may lose its
``ks_done``.

===================== ================================ ===================================================
Port                  During the core reset            After it
===================== ================================ ===================================================
``lk*_req_ready``     low                              low during the sweep, high from no earlier than 256
                                                       and no later than 270 cycles after r
``lk*_rsp_valid``     low, lookups in flight are never low until a lookup is answered
                      answered
``miss_valid``        low, misses and castouts lost    low until a miss is allocated
``fill_ready``        low                              as ``lk*_req_ready``
``ks_ready``          low, waiting key sets discarded  high from the cycle the copies leave reset, at most
                                                       10 cycles after r
``ks_done``           low                              one pulse for each key set accepted after reset
``kc_valid``          low, a commit on offer is        low until a change granted after reset is
                      withdrawn                        acknowledged by all copies
AHB ports             ERROR for each transfer          ERROR may still be given until 10 ``hclk`` cycles
                                                       after ``rst_n`` rises, OKAY from then on
===================== ================================ ===================================================

At the partition, ``kack`` and ``kack_perr`` are low while the copy's
``rst_n`` is low, and the core-edge ports behave as at the top.

The cores repeat each key set for which they have not seen ``ks_done``. A
key set whose commit was accepted just before the reset, or at either of the
first two ``clk`` edges after ``rst_n`` falls, may lose its ``ks_done`` and be
repeated, which sets the same byte again.

11.2 AHB reset
--------------

``hrst_n`` is asynchronous and active low, and ``hclk`` must run while it is
low. It must be held low for at least two ``hclk`` cycles. Every core port
keeps working. The AHB ports behave as follows:

* While ``hrst_n`` is low and while the synchronizer releases,
  ``ahb_readyout`` is high and ``ahb_resp`` is 0 unless a transfer has been
  captured.
* The address-phase capture registers have no reset and sample at every
  ``hclk`` edge at which ``ahb_ready`` is high. A transfer captured while the
  domain is in reset is held with ``ahb_readyout`` low and performed after
  the reset ends, with its normal answer.
* A transfer that was crossing when ``hrst_n`` fell may or may not take
  effect, and its answer is never given.
* After the reset the first transfer waits until the crossing is idle.

Because AHB masters present IDLE during reset, normally nothing is captured
then.

12 Concurrency
==============

This section gives the outcome wherever requests can meet on one address or
resource, or states that the order is free.

12.1 Both ports on one bank in one cycle
----------------------------------------

Both requests are accepted if both ports are ready. One is dispatched in
that bank's next slot and the other in the slot after, answering at t+6. The
port that lost the previous conflict in the bank goes first, and port 0 goes
first after reset. Under a steady conflict the ports alternate, and each gets
half of the bank's slots.

12.2 Both ports on one frame in one cycle
-----------------------------------------

One frame lies in one bank, so section 12.1 decides which goes first. The
order between the two is free in the sense of section 7.5, and the second
reflects the first. If both miss, the
first allocates an entry and sends one miss request, and the second finds the
frame outstanding and gets a plain miss. If the first is an allowed store that
hits, a hit response to the second shows C set.

12.3 A lookup and a key change on one frame
-------------------------------------------

The bounds of section 7.5 apply. Lookups already past X when the copy
registers the broadcast finish with the old key, and ``kack`` waits for them.
Lookups that reach X later are held until the new byte is written and then
reflect it. Such a held lookup answers later than t+5.

12.4 A fill and a key change on one frame
-----------------------------------------

Either order gives the same result. If the fill is written before the change
reads the set, the change finds the frame cached and overwrites its byte. If
the change is listed first, the miss entry records the listed byte and the
fill installs it. A fill's read-modify-write in flight delays the change's
read, which is contention and delays ``kack``. In both cases the frame ends
with the key set's byte, key, F, R and C, until a later access sets R or C.

12.5 A fill, a drain and a lookup on one set
--------------------------------------------

Only one read-modify-write runs in a bank at a time, and a waiting fill goes
before a drain. The order between a drain already under way and the fill is
free, and both orders give the same result. If the drain writes first, the
fill reads its bits. If the victim still has a merge entry when the fill reads
the set, the entry is folded into the castout and removed, so it never
reaches the new frame. Lookups to the set are held from the cycle after the
fill is accepted until the fill's write. A lookup of the filled frame that is
accepted after the cycle in which the fill was accepted hits. A lookup of the
victim frame accepted then misses.

12.6 A castout and a key change on one frame
--------------------------------------------

Memory must see the castout and the commit in an order that keeps the change
bit. Two cases arise:

* A castout made before the broadcast is still waiting on the miss port.
  ``kack`` is delayed until the castout is accepted, so memory takes the
  castout before the commit.
* A castout is made while the frame is listed. It is held until the frame's
  ``kcb_commit`` retires it, and memory takes the commit first. The castout
  carries the byte written by the change, with any R and C set since.

Memory applies castouts and commits in the order it accepts them (section
8.4), so no R or C bit is lost and no old key returns.

12.7 Key sets from several cores on one frame
---------------------------------------------

The key sets are granted one at a time in round-robin order, and which core
goes first is free. Each is broadcast, acknowledged and committed in grant
order, and ``kc_data`` carries them in that order. Memory and all copies end
with the byte of the last one granted. Within a copy, lookups never see an
older one after a newer one. Each core gets its own ``ks_done``.

12.8 A miss with a full miss queue
----------------------------------

A lookup that misses on a frame that is not outstanding while all four
entries are in use gets the retry code ``{7'h7F, 0, 0, 0}`` (10'h3F8). Nothing
else happens, and the core repeats the lookup later. A miss on a frame that is
already outstanding gets a plain miss even when the queue is full.

12.9 A fill for a frame with no outstanding miss
------------------------------------------------

The fill is accepted and dropped. Nothing is written, no castout is made and
no response is given. A second fill for a frame whose fill has already been
written is dropped in the same way.

12.10 A miss to a listed frame
------------------------------

A miss entry for a frame on the key-change list records the newest listed
byte, and its fill installs that byte instead of the fill's. The miss request
is sent as usual.

12.11 AHB accesses during each reset
------------------------------------

During a core reset each transfer gets ERROR. A transfer that is crossing
when ``rst_n`` falls ends in one of two ways. If the core side had not yet
performed it, it is abandoned with ERROR. If the core side had performed it
before the reset, it completes with OKAY, and a read returns the value it read
before the reset. Register contents are reset. During an AHB reset the
core domain keeps running, and a transfer captured in the reset is performed
after it (section 11.2).

12.12 The first access after each reset and after the sweep
-----------------------------------------------------------

The first accesses behave as follows:

* **Lookup after a core reset.** ``lk*_req_ready`` is low until the sweep
  ends. A request offered in the first cycle after reset waits, and is
  accepted in the first cycle ready is high.
* **Lookup after the sweep.** The first accepted lookup answers at t+5 as a
  miss, because all ways are invalid, and sends a miss request.
* **Key set after a core reset.** It is accepted in the first cycle
  ``ks_ready`` is high, even during the sweep, and completes with the sweep
  still running.
* **AHB after a core reset.** It completes with OKAY once 10 ``hclk`` cycles
  have passed since ``rst_n`` rose, and ID reads 0x534B_0001.
* **AHB after an AHB reset.** A transfer offered in the first ``hclk`` cycle
  after ``hrst_n`` rises is captured, held with ``ahb_readyout`` low and
  performed with its normal answer.

12.13 kcb_commit with no traffic
--------------------------------

A copy with no lookups, fills or broadcasts has both clock gates shut. The
pin term of ``kcb_commit`` in both gate enables opens them, and the registered
terms keep them open until the commit is taken, so the commit retires exactly
one listed change. A miss on that frame allocated after the commit installs
the fill's byte.

12.14 CTRL.HOLD during key sets
-------------------------------

Setting ``CTRL.HOLD`` stops new grants, and clearing it lets them resume.
Changes already granted are acknowledged and committed. Waiting key sets stay
waiting, with ``ks_ready`` low for their cores, until ``HOLD`` is cleared.

A write of ``HOLD`` reaches the grant decision at a fixed ``clk`` edge. The
count starts at the ``hclk`` edge that ends the first cycle of the write's
data phase, and E1, E2 and so on are the rising ``clk`` edges after it. The
write is performed in the cycle that ends at E4, and grant decisions from the
cycle that begins at E6 see the new value. These counts hold when the crossing
is idle, which is the case when the previous transfer completed at least four
``hclk`` cycles before the write's address phase.

The effect at the ports is given in the following table. In each case no
other key set waits, all copies have acknowledged the last change and fewer
than four changes are outstanding.

============ ========================== ================================================
Write        Key set                    Seen at the ports
============ ========================== ================================================
``HOLD`` = 1 accepted at E4             granted, and its core's ``ks_ready`` is high
                                        again from E8
``HOLD`` = 1 accepted at E5 or later    not granted until ``HOLD`` is cleared
``HOLD`` = 0 waiting                    granted in the cycle that begins at E6, and its
                                        core's ``ks_ready`` is high again from E9
============ ========================== ================================================

The write crosses to ``clk`` through a two-flop synchronizer. When the
``hclk`` edge falls within the synchronizer's resolution window of a ``clk``
edge, the request can be taken one edge later, and every edge above is then
one later.

12.15 Register reads during key sets
------------------------------------

A read of ``STATUS`` or ``KSCOUNT`` is performed in the ``clk`` cycle in which
a write would be (section 12.14). In that cycle ``COMMIT_WAIT`` shows
``kc_valid`` and ``kc_ready`` of the cycle before, ``KSCOUNT`` counts each
commit from the second cycle after the one in which it was accepted, and
``OUTSTANDING`` counts each change from the third cycle after its grant to the
fourth cycle after its commit was accepted.

13 Rules Settled by the Protocol Models
=======================================

The Murphi models of the key-change protocol settled the rules below, which
hold in addition to sections 8, 9 and 12. Each is checked by a model at its
smallest size, and the Indigobird-SKC Protocol Models document gives the
counterexample behind it.

* Memory ORs a castout's R and C into its key byte and ignores the castout's
  key and F. A commit replaces the whole byte. A miss reads memory's byte when
  the miss request is accepted.
* A copy takes ``kcb_commit`` in every cycle, also while a key change waits in
  its broadcast input register.
* ``kack`` waits for every pending castout of the frame, including one held
  for an older listed change, which that change's commit releases.
* A key change issues its read only when no older lookup to the frame is in R
  or P, no read-modify-write is in flight in the bank and no castout of the
  frame is pending. ``kack`` is registered in the next cycle and the key is
  written in the slot after.
* The miss port offers castouts in the age order of their miss entries.
* A lookup merges with a miss entry only until the entry's fill is written.
* A fill of an entry that recorded a listed byte installs that whole byte, as
  held at the fill's write, and drops the fill's R and C.
* A drain writes the merge entry's bits as they stand in its write slot. A
  fill takes the victim's SRAM bits and merge-entry bits, and removes the
  entry, in its write slot.
* Drains take the slot ahead of lookups once half of the merge buffer is in
  use (16 entries at the default depth), and X stops issuing lookups other
  than probes at ``MERGE_DEPTH`` - 6 entries, so one entry always stays free.
* With a lookup offered in every cycle, a fill is written at most 10 cycles
  after its register loads (3 without contention), and ``kack`` is
  registered at most 4 cycles after loop cycle 5, plus the cycles in which a
  castout of the frame is pending.

14 Revisions
============

The block is delivered in two steppings. Revision A is the first. Revision B
is a metal-only change of revision A that adds the protection override and
the sticky parity bit. Ports, formats, latencies, the register map and all
other behaviour are the same in both. The differences are given in the
following table.

================================ ===================================== =========================================
Item                             Revision A                            Revision B
================================ ===================================== =========================================
``spo``, request bit 45          read only by the request parity       bypasses key-controlled protection for
                                 check                                 storage key 9 (section 14.1)
``STATUS[0]``                    reads 0, writes ignored               ``KPERR``, sticky, cleared by writing 1
                                                                       (section 14.2)
``ID``                           0x534B_0001                           0x534B_0001
================================ ===================================== =========================================

Because ``ID`` is the same, software cannot tell the revisions apart through
the registers.

14.1 Protection override
------------------------

In revision B a lookup with ``spo`` = 1 bypasses key-controlled protection,
which is the access-key match and fetch protection, for a frame whose storage
key is 9. The term is ORed into the allow term of section 7.2, so such a
lookup is in every respect an allowed lookup:

* A hit answers outcome 5, ``{key, F, R', C', 0, 0, 1}``, whatever the access
  key, ``store``, F and ``fpo``. The key field reads 9.
* R and C are set as for any allowed lookup (section 7.3). A fetch sets R, a
  store sets R and C, and a probe sets neither.
* Outcomes 1 to 3 come first. ``spo`` is covered by the request parity, and a
  hit way whose key byte has bad parity answers outcome 3, because a key read
  with bad parity is not trusted.
* A miss is not affected. Outcomes 6 to 8 apply as usual, the lookup sets no
  R or C, and the fill installs the byte given in section 8.2. A lookup
  repeated after the fill is judged on the installed byte.
* The key 9 is fixed and cannot be changed by software.

The override is judged on the key byte that the response reflects, in the
frame order of section 7.5. When a key change of the frame is in flight, a
lookup ordered before the change is judged on the old key and a lookup
ordered after it on the new key, so a frame whose key changes from 9 loses
the override at exactly the point where its responses start to show the new
key. Lookups held at X until the new byte is written are judged on the new
byte. An allowed response to a lookup with ``spo`` = 1 that shows a key other
than 9 was therefore allowed by one of the terms of section 7.2.

In revision A the flag is carried to the protection check and ignored. A
lookup with ``spo`` = 1 and correct parity gets exactly the response and
effects it would get with ``spo`` = 0.

14.2 Sticky parity bit
----------------------

In revision B, ``STATUS[0]`` (``KPERR``) records that a key change found a
cached key byte with bad parity in some copy. It is set when the
acknowledgements of a change are complete and any of them carried
``kack_perr``, in the ``clk`` cycle in which ``KPERR_LAST`` is loaded. It
stays set until software clears it. The rules are given in the following
table.

============================================ ==================================================================
Event                                        Effect on ``KPERR``
============================================ ==================================================================
change completes with ``kack_perr`` from     set, whichever copies reported it
any copy
word write to ``STATUS`` with bit 0 = 1      cleared in the ``clk`` cycle in which the write is performed
word write to ``STATUS`` with bit 0 = 0      none, and the other bits of ``STATUS`` ignore every write
set and clear in the same ``clk`` cycle      set, because a lost error is worse than one reported twice
core reset (``rst_n``)                       cleared
AHB reset alone (``hrst_n``)                 none
============================================ ==================================================================

The clear is an ordinary register write. It crosses from ``hclk`` to ``clk``
through the request and acknowledge handshake of section 10.1, which holds
the write bit stable until it is sampled in ``clk``, and takes effect in the
single ``clk`` cycle in which the write is performed. The write is answered
OKAY after that cycle. A read performed in the cycle of a set returns
the bit as it was before the set, and the next read returns 1. The bit is
held on the free-running ``clk``, so a set is recorded while the AHB side is
idle and every gated clock of the block is shut.

In revision A ``STATUS[0]`` reads 0 and a write to it is ignored.
``KPERR_LAST`` gives the copies that reported bad parity for the last
completed change in both revisions.
