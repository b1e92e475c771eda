=====================
Totnes-BPU interface
=====================

1. Overview
===========

Totnes-BPU predicts the conditional branches of one 32-byte fetch block per
cycle. The fetch unit presents a block address, a mask of the slots that hold
conditional branches and a tag. Six cycles after the block enters the fetch
input register, the predictor returns the tag with a taken vector. The branch
unit later reports the outcome of each executed conditional branch on the
update port, and the predictor trains on it. A register block on AHB-Lite
holds the training threshold, a status bit and two event counters.

All timing below counts rising edges of ``clk``. "Edge 0" is the edge at which
a transfer is accepted, and "cycle n" is the clock period that follows edge n.

2. Ports
========

2.1 Port list
-------------

The top-level ports of ``bpu`` are listed in the table below. Directions are
seen from the predictor.

============================  ====  =====  ======  ===========================================
Port                          Dir   Width  Clock   Function
============================  ====  =====  ======  ===========================================
``clk``                       in    1              core clock, 800 MHz
``rst_n``                     in    1              core reset, asynchronous, active low
``fetch_valid``               in    1      clk     a fetch block is presented
``fetch_ready``               out   1      clk     the predictor accepts a fetch block
``fetch_addr``                in    43     clk     byte address of the fetch block
``fetch_mask``                in    8      clk     slots that hold a conditional branch
``fetch_tag``                 in    6      clk     tag of the fetch block
``pred_valid``                out   1      clk     a prediction is returned
``pred_tag``                  out   6      clk     tag of the predicted block
``pred_taken``                out   8      clk     first predicted-taken slot, one-hot
``upd_valid``                 in    1      clk     an outcome is presented
``upd_ready``                 out   1      clk     the predictor accepts an outcome
``upd_tag``                   in    6      clk     tag of the block that held the branch
``upd_slot``                  in    3      clk     slot of the branch in its block
``upd_taken``                 in    1      clk     the branch was taken
``upd_mispredict``            in    1      clk     the branch was mispredicted
``hclk``                      in    1              fabric clock, 400 MHz
``hresetn``                   in    1      hclk    fabric reset, active low
``hsel``                      in    1      hclk    AHB-Lite slave select
``haddr``                     in    12     hclk    AHB-Lite address
``htrans``                    in    2      hclk    AHB-Lite transfer type
``hwrite``                    in    1      hclk    AHB-Lite write
``hsize``                     in    3      hclk    AHB-Lite transfer size
``hwdata``                    in    32     hclk    AHB-Lite write data
``hready``                    in    1      hclk    AHB-Lite bus ready
``hreadyout``                 out   1      hclk    AHB-Lite slave ready
``hresp``                     out   1      hclk    AHB-Lite response, 1 for ERROR
``hrdata``                    out   32     hclk    AHB-Lite read data
``test_mode``                 in    1              test mode, 0 in functional operation
``scan_en``                   in    1              scan shift enable, 0 in functional operation
``scan_in``                   in    16     clk     scan chain inputs, chain 15 on ``hclk``
``scan_out``                  out   16     clk     scan chain outputs, chain 15 on ``hclk``
============================  ====  =====  ======  ===========================================

Every output is driven from a register, except the scan outputs, which come
from the last flip-flop of each chain, and ``fetch_ready`` and ``upd_ready``,
each the AND of its ready register and the core reset synchronizer's output
register (section 5.1).

2.2 Fetch port
--------------

A block is accepted at a rising edge of ``clk`` where ``fetch_valid`` and
``fetch_ready`` are both 1. The fetch unit must hold ``fetch_addr``,
``fetch_mask`` and ``fetch_tag`` stable while ``fetch_valid`` is 1 and
``fetch_ready`` is 0. ``fetch_valid`` may fall before the block is accepted.
Bits 4 to 0 of ``fetch_addr`` are ignored. Slot k covers
bytes 4k to 4k+3 of the block, and bit k of ``fetch_mask`` marks a
conditional branch in slot k.

``fetch_ready`` is 0 during reset and during the
table initialization that follows a core reset, and for one cycle for each
training update (section 4.3). It is 1 in every other cycle, whatever
``fetch_valid`` does, so the predictor accepts one block in every cycle that
no training takes.

2.3 Prediction port
-------------------

For a block accepted at edge 0, ``pred_valid`` is 1 in cycle 6, after edge 6,
with the block's tag on ``pred_tag`` and its prediction on ``pred_taken``. The
prediction port has no ready signal and is never stalled. While ``pred_valid``
is 0, ``pred_tag`` and ``pred_taken`` are 0.

``pred_taken`` is one-hot at the first slot in ``fetch_mask`` that is predicted
taken, and 0 when no masked slot is predicted taken. Slots after that slot are
not executed and carry no prediction. For example, with ``fetch_mask`` 0xFF
and slots 2 and 5 both predicted taken, ``pred_taken`` is 0x04.

2.4 Update port
---------------

An outcome is accepted at a rising edge of ``clk`` where ``upd_valid`` and
``upd_ready`` are both 1. ``upd_valid`` may fall before the outcome is
accepted. ``upd_ready`` is 0 during
reset and table initialization, and 1 otherwise. Trainings are pipelined at
one per cycle, so the update port never applies backpressure outside reset
and initialization.

The branch unit sends one outcome for each executed conditional branch, that
is, for each slot in ``fetch_mask`` up to and including the first slot that
was predicted taken. ``upd_mispredict`` is 1 when the predicted direction
differs from ``upd_taken``.

2.5 Tag rules
-------------

The fetch unit must keep the two rules below. The testbench asserts both.

* A tag must not be presented at the fetch port again before its previous
  prediction has been returned. A block accepted at edge 0 frees its tag for
  acceptance at edge 7 and later.
* Every outcome of a block must be accepted at an earlier edge than the next
  block with the same tag.

The outcome when the second rule is broken is given in section 4.5.

2.6 AHB-Lite port
-----------------

The slave follows AHB-Lite with 32-bit words. It ignores HBURST, HPROT and
HMASTLOCK, which are not ports. A transfer starts in an address phase at a
rising edge of ``hclk`` where ``hsel``, ``htrans[1]`` and ``hready`` are 1.
IDLE and BUSY transfers, and cycles with ``hsel`` at 0, get a zero-wait OKAY
response. Every bit of ``haddr`` and ``hsize`` is decoded. A transfer gets a
two-cycle ERROR response, with no wait state before it, when any of these
holds:

* ``haddr`` is not the offset of a register in section 3,
* ``hsize`` is not 3'b010 (word),
* it is a write to a read-only register,
* the core reset is active, as seen in the ``hclk`` domain.

Every other transfer is carried to the register block in the ``clk`` domain
and back (section 5.3), with ``hreadyout`` at 0 until it completes with OKAY,
or with ERROR after its wait states when the core reset is seen meanwhile
(section 5.1).
A read completes with the register's value on ``hrdata``. ``hrdata`` is 0 in
every cycle except the one that completes a read with OKAY.

2.7 Test ports
--------------

``test_mode`` and ``scan_en`` are 0 in functional operation. In scan shift both
are 1, both clocks run at 100 MHz, and every flip-flop is on one of the 16
chains from ``scan_in[i]`` to ``scan_out[i]``. A chain holds flip-flops of one
clock only. Chains 0 to 14 are on ``clk`` and hold 688 or 689 flip-flops each,
and chain 15 is on ``hclk`` and holds 72, so a full shift takes 689 cycles. In
the RTL the chains are not yet stitched and ``scan_out`` is 0.

3. Registers
============

The registers sit in the ``clk`` domain and are reached through the AHB-Lite
port at the offsets in the table below. Every register is 32 bits wide. Bits
not named read as 0 and ignore writes.

======  =============  ======  ============  ==============================================
Offset  Name           Access  Reset         Function
======  =============  ======  ============  ==============================================
0x000   ``ID``         RO      0x4250_5501   block identification
0x004   ``STATUS``     RO      0x0000_0000   bit 0 ``READY``: table initialization has ended
0x008   ``THRESHOLD``  RW      0x0000_0089   bits 13 to 0: training threshold, default 137
0x00C   ``BLOCKS``     RO      0x0000_0000   predictions returned since core reset, wraps
0x010   ``TRAININGS``  RO      0x0000_0000   training updates since core reset, wraps
======  =============  ======  ============  ==============================================

Every register is reset by the core reset only. ``BLOCKS`` counts the cycles
with ``pred_valid`` at 1. ``TRAININGS`` counts the accepted updates that train
(section 4.3). A read returns the value at the moment the ``clk`` domain
samples the request, so a counter read during traffic may be a few counts
behind. A new ``THRESHOLD`` applies to every block that reaches stage F5 after
the ``clk`` domain has taken the write.

4. Prediction and training
==========================

4.1 Per-slot prediction
-----------------------

Each slot of a block has a 2-bit bias state in the bias detector. Bit 0 is set
when the slot's branch is seen taken and bit 1 when it is seen not taken. The
state gives the slot's prediction as the table below shows.

=====  ==================================
State  Prediction
=====  ==================================
00     not taken (never seen)
01     taken (always taken so far)
10     not taken (never taken so far)
11     perceptron: taken when the sum is 0 or more
=====  ==================================

For a slot in state 11 the sum is the slot's bias weight plus, for each of the
80 recency-stack entries, the entry's weight for that slot when the entry's
taken bit is 1, and minus that weight when it is 0. The sum lies between
-10,287 and +10,287.

A slot is executed when it is in ``fetch_mask`` and no earlier masked slot is
predicted taken. The perceptron mask of a block marks its executed slots in
state 11. The low-margin mask marks the slots whose sum lies between
-``THRESHOLD`` and +``THRESHOLD``, both included.

The bias index, and the row of each weight that enters a sum, follow from the
block's address and the recency stack through the hashes and row index of the
Totnes-BPU specification: section 3.2 for the frozen design, and section 10
for the ECO, which folds each stack entry's taken bit into bit 6 of its row
index. Both layouts are handed off, so predictions at the ports depend on
which of the two the chip takes.

4.2 Recency stack
-----------------

The stack holds 80 entries of 13 bits, a 12-bit hash and a taken bit, with
entry 0 the most recent. After a core reset every entry is 0. A block whose
perceptron mask is not 0 pushes one entry: the hash of the address of its
highest slot in the perceptron mask, and that slot's predicted direction.
Before the push, the entry with the lowest position whose hash equals the new
hash is removed, and the entries above it move down by one place. When no
entry matches, every entry moves down and entry 79 is lost. The new entry is
placed at position 0. Entries are compared by hash alone, so a push can change
the taken bit of a branch already in the stack.

A block accepted at edge 0 writes its push at edge 7, and a block accepted at
edge 5 or later sees it.

4.3 Training
------------

An update names a tag and a slot. The per-tag table holds, for each of the 64
tags, a valid bit and the perceptron mask, low-margin mask and bias index of
the last block predicted with that tag. An accepted update is applied as
follows.

1. When the tag's entry is not valid, the update is dropped.
2. Otherwise the bias-detector bit of the slot is set: bit 0 when
   ``upd_taken`` is 1, bit 1 when it is 0.
3. The update trains when the slot is in the perceptron mask and either
   ``upd_mispredict`` is 1 or the slot is in the low-margin mask.

A training steps the slot's bias weight by +1 when ``upd_taken`` is 1 and by
-1 when it is 0. It steps each of the 80 weights that the block read for the
slot by +1 when the entry's taken bit, as the block saw it, equals
``upd_taken``, and by -1 otherwise. Every step saturates at -127 and +127.

4.4 Timing of an update
-----------------------

For an update accepted at edge 0 the timing is shown in the table below.

=====  ========================================================================
Edge   Event
=====  ========================================================================
0      the update is accepted, and the per-tag table is read as it stands after
       this edge
1      ``fetch_ready`` becomes 0 for cycle 1 when the update trains, so no block
       is accepted at edge 2; ``TRAININGS`` counts it
2      the bias-detector bit is written
5      the training reads the weights and the bias weight
7      the stepped weights are written
=====  ========================================================================

A prediction that reads a row at the edge where a training writes it gets the
old row. A block accepted at edge 2 or later sees the bias-detector bit, and a
block accepted at edge 5 or later sees the stepped weights. Trainings in
consecutive cycles that step the same weight each see the steps of all
earlier trainings, so no step is lost, whatever the rows and slots.

4.5 Requests that meet
----------------------

The outcomes below hold where requests meet on one table, row or tag.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
prediction read and training write of one       the prediction gets the row as it was before
weight row at one edge                          the write
two updates for one tag, slot or row            each is applied in order of acceptance, and
                                                each training step is kept
update for a tag not predicted since reset      dropped, no table is written
update accepted at or after the edge that       dropped when accepted before edge 6 of the new
accepts a new block with its tag                block, else applied to the new block
two updates that set bias-detector bits         the order is free, since bits are only set
push whose hash is already in the stack         the matching entry is removed, the new one goes
                                                on top
training against a stalled fetch unit           the training takes cycle 1 of section 4.4 even
                                                when ``fetch_valid`` is 0
AHB access during a core reset                  ERROR response
AHB access in the first cycle after a fabric    accepted and completed normally
reset, or after the ``hclk`` side stops seeing
the core reset (section 5.1)
AHB transfer cut by a core or fabric reset      the register is written with the data sent, or
                                                not at all
==============================================  ===============================================

5. Resets and clock domains
===========================

5.1 Core reset
--------------

``rst_n`` may be asserted and released at any time, asynchronously to both
clocks. It passes a two-stage synchronizer into the ``clk`` domain, so the
core reset begins and ends two to three ``clk`` edges after ``rst_n``. It must
stay low for at least 16 ``clk`` cycles with both clocks running, which covers
the synchronizers of both domains and the return of the register handshake to
idle. A core reset alone does the following. Edges are counted from the first
``clk`` edge at which ``rst_n`` is sampled low, edge 1; each is one edge later
when the synchronizer resolves late.

* ``fetch_ready`` and ``upd_ready`` are 0 from edge 2, at which the core reset
  begins, so no block or outcome is accepted at edge 3 or later. Every block
  and outcome still in flight at edge 3 is lost, so the last prediction comes
  out at edge 2.
* Every ``clk``-domain register returns to its reset value, the recency
  stack and the per-tag table are cleared, and ``pred_valid`` is 0 from
  edge 3.
* The AHB slave answers transfers with ERROR while the core reset, as seen
  through a synchronizer in the ``hclk`` domain, is active. Address phases
  from the third ``hclk`` edge after ``clk`` edge 3 get ERROR at once, and a
  transfer that started earlier and is still waiting for the ``clk`` domain
  ends with ERROR. After ``rst_n`` rises, address phases up to the second
  ``hclk`` edge after the third ``clk`` edge that samples ``rst_n`` high still
  get ERROR, and from the third they are accepted normally. Each ``hclk``
  count is one edge later when that synchronizer resolves late, and the end
  waits while a request cut by the reset is still raised.
* After the core reset ends, every row of every table is written to 0 in 128
  cycles. ``fetch_ready`` and ``upd_ready`` then rise, with ``STATUS.READY``,
  at the 129th ``clk`` edge after the first edge that samples ``rst_n`` high,
  one edge later when the synchronizer resolves late. Registers can be read
  and written during initialization.

5.2 Fabric reset
----------------

``hresetn`` may be asserted asynchronously to ``hclk`` and is released
synchronously to ``hclk``, as AHB-Lite defines HRESETn. It must stay low for at
least 8 ``hclk`` cycles. A fabric reset alone returns the AHB slave to idle.
Prediction and training go on, and the registers keep their values. An address
phase at the first ``hclk`` edge after ``hresetn`` rises is accepted. At the
``hclk`` edge where ``hresetn`` falls, the slave's registers may each take
their reset or their next value; no such mix changes the outcome of a
transfer cut by the reset (section 4.5), and the next edge resets them all.

5.3 Register crossing
---------------------

A register access crosses from ``hclk`` to ``clk`` by a four-phase request and
acknowledge handshake. The ``hclk`` side captures address and write data at the
end of the first data-phase cycle, and raises the request one ``hclk`` cycle
later, only when ``hresetn`` is still high then. The data held across the
crossing is therefore stable before the request rises, even when ``hresetn``
falls during the data phase. The ``clk`` side performs the access once for
each rising request and captures read data when it raises the acknowledge.
The ``hclk`` side completes the transfer when it sees the acknowledge, then
waits for the acknowledge to fall before it raises another request. A side
that leaves reset waits for the other side's handshake signal to be low before
it takes part in a new transfer, so a transfer cut by a reset is neither
repeated nor completed by a stale acknowledge. An access takes about eight
``hclk`` cycles.

``hclk`` may stop at any time. While ``clk`` is stopped, a register access
waits with ``hreadyout`` at 0 until ``clk`` runs again, with no time-out, so the
fabric must not access the block then.
