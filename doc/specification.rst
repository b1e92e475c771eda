=========================
Totnes-BPU specification
=========================

1. Design
=========

Totnes-BPU is a bias-free perceptron branch predictor for one performance
core, built in ASAP7 for 800 MHz. A bias detector predicts the branches that
have only gone one way, and keeps them out of the history. The other branches
are predicted by the sign of a perceptron sum over an 80-deep recency stack of
the last non-biased branches, each weight read from a table indexed by a hash
of the block address, the stack entry and its position. The ports, registers
and outcomes seen by a user are given in the interface document
(Totnes-BPU interface). This document gives the structure that implements
them.

The design is split into a top level, the spine, and four identical hardened
partitions, the slices, as the table below shows.

=========  =============  ============================  ==============  =====================
Level      Module         Instances                     Planned cells   Routing layers
=========  =============  ============================  ==============  =====================
top        ``bpu``        1                             17,000 (spine)  M1 to M7, supplies on
                                                                        M8 and M9
partition  ``bpu_slice``  ``u_slice0`` to ``u_slice3``  19,000 each     M1 to M6
=========  =============  ============================  ==============  =====================

The spine holds the fetch and update ports, the bias detector, the recency
stack, the bias weights, the final add and first-taken select, the per-tag
table, the training control, the table initialization, the AHB-Lite register
block and the clock and reset logic. Each slice holds the weight tables of
``POSITIONS`` stack positions, their index hash, one adder tree per slot and
the index store that training reads back.

2. Sizes
========

``POSITIONS`` (package ``bpu_pkg``) sets the stack positions per slice. The plan
gave 16, and 12 to 20 are accepted. The first synthesis of the slice, with the
flow settings of ``flow/bpu_slice/config.mk``, gave 13,830 cells at 16 positions
and 17,207 at 20. ``POSITIONS`` is therefore 20, the count nearest the 19,000
cells estimated per slice. The sizes that follow from it are given in the
table below.

=======================  ===================================  ===========
Item                     Rule                                 At 20
=======================  ===================================  ===========
stack depth              4 x ``POSITIONS``                    80
stack bits per slice     13 x ``POSITIONS``                   260
weight macros per slice  ``POSITIONS``                        20
index-store macros       ceil(8 x ``POSITIONS`` / 64)         3
columns per slice        ceil(``POSITIONS`` / 4), four deep   5
column sum width         clog2(127 x 4 + 1) + 1               10 bits
partial sum width        clog2(127 x ``POSITIONS`` + 1) + 1   13 bits
total sum width          fixed                                15 bits
macros in all            4 x (20 + 3) + 3                     95
=======================  ===================================  ===========

The largest total is 127 x 80 + 127 = 10,287, which fits the 15-bit signed
range of +-16,383. A partial sum reaches 127 x 20 = 2,540 and needs the 13 bits
it has. At the planned 16 positions the same rules give 12-bit partial sums,
two index-store macros and 75 macros in all.

3. Pipeline
===========

3.1 Stages
----------

Stages are counted from F0, the cycle in which a block is in the fetch input
register. The block advances one stage per cycle and is never stalled after
it is accepted. The stages are given in the table below.

=====  ==============  =====================================================================
Stage  Place           Work
=====  ==============  =====================================================================
F0     spine           fetch input register, block hash, bias index, bias-detector read
F1     spine, slice    bias-detector data; slice hash to the slices, which register the
                       address part of each row index
F2     spine, slice    stack entries to the slices; row index per position; weight read;
                       index-store write by tag; bias-weight read
F3     slice           sign by each entry's taken bit; column sums of four positions registered
F4     slice           per-slot sum of the columns; partial sums registered at the slice pins
F5     spine           total of four partial sums and the bias weight; bias-detector override;
                       mask; first-taken select; prediction, per-tag entry and push registered
F6     spine           deduplicating compare, shift, stack written
=====  ==============  =====================================================================

A block in F2 in cycle c reads the stack as written at edge c. The push of a
block in F6 in cycle c-1 is written at that edge, so a block sees the pushes
of every block accepted five or more cycles before it, with no slack cycle.
The loop from the stack registers through the slices and back to the stack is
five cycles and crosses the hierarchy twice.

3.2 Hashes
----------

All hashes are XOR folds. For a block address b = ``fetch_addr[42:5]`` they are
defined below, where {} is concatenation and rotl12(x, n) rotates a 12-bit
value left by n places.

* bias index, 8 bits: b[7:0] ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b00, b[37:32]}
* block hash, 12 bits: b[11:0] ^ b[23:12] ^ b[35:24] ^ {10'b0, b[37:36]}
* branch hash of slot k, 12 bits: with a = {b, k[2:0]},
  a[11:0] ^ a[23:12] ^ a[35:24] ^ {7'b0, a[40:36]}
* slice hash of slice s: block hash ^ ``SLICE_KEY[s]``, with the keys
  12'h000, 12'h5a3, 12'hc36 and 12'h9f1
* fold7(x) of a 12-bit x: x[6:0] ^ {2'b00, x[11:7]}
* address part of local position p: fold7(rotl12(slice hash, p mod 12)) ^ (37 p mod 128)
* row index of local position p: address part ^ fold7(hash of the stack entry
  at position s x ``POSITIONS`` + p)

In the frozen design a stack entry's taken bit does not enter its row
index. The ECO folds it into bit 6 of the row index (section 10).

3.3 Slice ports
---------------

The slice ports are listed in the table below. Every port is on the slice's
spine-facing edge. The slice has no strap pins, since the spine mixes the
slice number into the slice hash.

===================  ====  ============  =====  =============================================
Port                 Dir   Width         Stage  Function
===================  ====  ============  =====  =============================================
``clk``              in    1                    core clock
``rst``              in    1                    core reset, synchronous, active high
``blk_valid``        in    1             F1     a block is in F1
``blk_tag``          in    6             F1     its tag
``blk_hash``         in    12            F1     the slice hash
``stk_entry``        in    13 x P        F2     the stack entries of the slice, position 0 low
``trn_valid``        in    1             F1     a training slot is in F1
``trn_tag``          in    6             F1     tag of the block to train
``trn_slot``         in    3             F1     slot to train
``trn_taken``        in    1             F1     outcome of the branch
``init_valid``       in    1                    write zeros to row ``init_row`` of every table
``init_row``         in    7                    row to clear
``psum_value``       out   8 x 13        F4     partial sum per slot, slot 0 low, registered
``test_mode``        in    1                    test mode
``scan_en``          in    1                    scan shift enable
``scan_in``          in    3                    scan chain inputs
``scan_out``         out   3                    scan chain outputs
===================  ====  ============  =====  =============================================

All inputs come from spine registers, and ``stk_entry`` straight from the stack
registers. The slice writes the index store at the end of F2 for a valid block.
Each macro registers its own copy of ``init_valid`` and ``init_row`` and clears
that row at the following edge, so a row presented in cycle n is cleared at
edge n+2.

4. Training
===========

4.1 Update path
---------------

An accepted update stays one cycle in the update input register (U0), where
the per-tag table is read and the train decision is made. The decision is
registered at the next edge. A training lowers ``fetch_ready`` for the
following cycle, so an empty slot enters F0 one cycle later. The training
travels with that slot: its tag, slot and outcome reach the slices in F1, the
index stores are read by tag at the end of F1, and in F2 the weight and
bias-weight macros read the rows of the training in place of a block's. The
stepped weights are registered in F3 and written at the end of F4 through the
byte mask of the slot.

Trainings are pipelined at one per cycle. A training reads a row before the
writes of the two trainings ahead of it have landed, so each table compares the
row and slot of its training with those of the two trainings whose write is
pending, and takes the newer pending weight on a match. Because the pipeline
takes one update per cycle and never waits, the update path needs no holding
register, and ``upd_ready`` is registered as the end of reset and
initialization.

4.2 Per-tag table and index store
---------------------------------

The per-tag table in the spine holds 64 entries of a valid bit, the 8-bit bias
index and the 8-bit perceptron and low-margin masks. An entry is written at
the end of F5. Its valid bit is cleared at the edge that accepts a new block
with its tag, and the clear wins over a write at the same edge. Each slice's
index store holds, for each tag, the row index and taken bit of each of its
positions (8 bits each, 160 bits in three 64x64 macros), written at the end of
F2.

The tag rules of the interface document keep the training of an old block
ahead of the index-store write of the block that reuses its tag. An update
accepted at edge u reads the index store at edge u+4. A new block with the
same tag accepted at edge m writes it at edge m+3, and the rule m > u gives
u+4 <= m+3, where the read at a shared edge gets the old row.

4.3 Initialization
------------------

After a core reset the spine's init sequencer counts rows 0 to 127 and writes
zeros to each row of each macro, the 64-row macros taking the low six bits of
the row. Table initialization takes 128 cycles. ``fetch_ready`` and
``upd_ready`` rise after the last write.

5. Memories
===========

All 95 macros are ASAP7 fakeregfiles behind the wrappers ``bpu_ram_128x64``
and ``bpu_ram_64x64``, as the table below shows. Each has a registered read
port and a write port with a bit mask on one clock. A read and a write of one
row at one edge return the old row. The kit ships no usable model for them, so
the project's own models are in ``macros/``.

===================================  ======================  =========  =======
Table                                Macro                   Count      Level
===================================  ======================  =========  =======
weights, one per stack position      ``fakeregfile_128x64``  20 x 4     slice
index store (20 x 8 bits by tag)     ``fakeregfile_64x64``   3 x 4      slice
bias weights (256 rows of 8 x 8)     ``fakeregfile_128x64``  2          top
bias detector (256 x 8 x 2 bits)     ``fakeregfile_64x64``   1          top
===================================  ======================  =========  =======

A weight row holds the eight slots' signed 8-bit weights, slot k in byte k. A
bias-weight row is chosen by bits 6 to 0 of the bias index and the macro by
bit 7. A bias-detector row holds four blocks: row = bias index bits 7 to 2,
and slot k of block field f = bias index bits 1 to 0 sits at bits 16f + 2k
and 16f + 2k + 1. Every port sees at most one access per cycle: predictions
and trainings share a read port in different slots, and trainings and
initialization share a write port at different times.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are given in the table below.

=========  ======  =================  ============  =============================
Clock      Port    Functional period  Shift period  Uncertainty (setup, hold)
=========  ======  =================  ============  =============================
``clk``    clk     1.25 ns            10 ns         40 ps, 8 ps
``hclk``   hclk    2.5 ns             10 ns         75 ps, 75 ps
=========  ======  =================  ============  =============================

``hclk`` is asynchronous to ``clk``. Setup is signed off at SS (0.63 V, 100 C)
and hold at SS, TT and FF, with 5% OCV on cells and nets and 10% on the macros,
whose timing view is typical only.

6.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1, both
clocks run at 100 MHz and every register is on a chain. ``scan_en`` is 1 while
the chains shift and 0 in the capture cycles between shifts. Chains
never mix clocks, so no lock-up latch is needed. The chains are given in
section 6.7.

6.3 Resets
----------

Every register has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. ``rst_n`` passes the two-stage synchronizer wrapper
``bpu_sync`` in the ``clk`` domain, and ``test_mode`` selects the port in place
of its output. The slices take the registered core reset on ``rst``.
``fetch_ready`` and ``upd_ready`` are each their ready register ANDed with the
synchronizer's output, so that they fall at the edge at which ``rst`` rises.

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``.
Its release is sampled directly in the ``hclk`` domain with the AHB input
budget, so that an address phase at the first edge after it is accepted. At
the edge where it falls, each register that samples it may take its reset
value or its next value. The hold registers' clock gate is therefore enabled
by a register of its own, set only in IDLE after an accepted address phase,
so that no mix loads them while a request is, or may be, raised. Every
other mix lasts until the next edge, which samples ``hresetn`` low and
resets it. The constraints bound the fall at one ``hclk`` period from the pin,
with no hold check.

The minimum lengths, 16 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles for
``hresetn``, are derived from the worst return of the handshake to idle:
three ``hclk`` edges for a synchronizer (7.5 ns), one for the request to fall
(2.5 ns), three ``clk`` edges for its synchronizer (3.75 ns) and one for the
acknowledge to fall (1.25 ns), 15 ns in all.

6.4 Clock gating
----------------

Register banks with an enable are clocked through the clock-gate wrapper
``bpu_clock_gate``, an ASAP7 ICG cell with ``test_mode`` on its test enable.

6.5 Slice clock tree
--------------------

The slice's clock tree is built in the slice's own run by the flow's tree
builder. Its branches are given in the table below.

=================  ==========================================================
Branch             Arrangement
=================  ==========================================================
ungated registers  an H-tree from the clock pin
each clock gate    the gate at the root buffer of an H-tree of its registers
register files     one buffer beside the ``rclk`` and ``wclk`` pins of each
                   register file, the 23 buffers on an H-tree of their own
                   below one root buffer
=================  ==========================================================

While the tree is built no branch holds more than six sinks, because the last
branch nets of a wider H-tree spread over 40 um and their leaves arrived up to
30 ps apart. After the tree the mean latency of each branch at SS is brought
within 4 ps of the mean of all registers, and a register still more than
12 ps early gets a buffer of its own. The register files are clocked 15 ps
ahead of that mean, because each of their write pins needs 50 ps of hold.
The partial-sum registers sit behind one clock gate on one tight branch, so
their latency, which the top's trunk is balanced on, is known to a few ps.

Latency is taken at each clock pin midway between its early and late
arrival. The port registers are the capture registers of ``stk_*``, ``blk_*``
and ``trn_*`` and the launch registers of ``psum_value``. The tree must meet
the targets in the table below.

=================================================  ==========  =====
Target                                             Corner      Limit
=================================================  ==========  =====
latency spread, all register and register-file     SS          40 ps
clock pins
latency spread, port registers                     SS          20 ps
latency spread, port registers                     FF          25 ps
clock slew at every clock pin                      SS, TT, FF  60 ps
=================================================  ==========  =====

The port registers spread wider at FF because the gated branches and the
ungated tree scale differently with the corner. ``make check-cts-slice``
checks these targets at SS and FF on the tree-stage database. Sign-off's own
port-skew limit is 62.5 ps.

6.6 Crossings
-------------

The register handshake of the interface document crosses between ``hclk`` and
``clk``. The request, the acknowledge and each side's reset state pass
``bpu_sync`` wrappers. The hold registers for address, write data and read
data have no reset. Address and write data load one ``hclk`` cycle before the
request rises, and read data loads at the ``clk`` edge where the acknowledge
rises, so each is stable whenever the other side reads it. Crossing paths are bounded with ``set_max_delay -ignore_clock_latency`` of
one ``clk`` period, 1.25 ns.

6.7 Scan chains
---------------

The plain flip-flops are replaced by their scan twins after the floorplan, and
the chains are stitched after global placement. The flip-flops of each clock
are ordered along a serpentine over the core and cut into that clock's
chains. Each slice has three chains on ``clk``, from ``scan_in[k]`` to
``scan_out[k]``.

The top has the 16 chains given in the table below. Chain 3s + k starts with
a segment of spine flip-flops, which ends at ``scan_in[k]`` of ``u_slice<s>``,
and goes on through that slice's chain k to the top's ``scan_out[3s + k]``.
The RTL ties the slices' scan inputs to 0 and leaves the top's scan inputs
without a load, and the stitch replaces the ties.

========  ======  ==========================================  ==============
Chains    Clock   Route                                       Flip-flops
========  ======  ==========================================  ==============
0 to 11   clk     spine segment of 108 or 109, slice chain    688 or 689
12 to 14  clk     spine                                       689
15        hclk    spine                                       72
========  ======  ==========================================  ==============

After the clock tree is built, and before timing repair, each chain is
reordered by clock leaf, the net that drives the clock pins of its
flip-flops. A chain keeps its scan ports, its flip-flops, its clock and its
length, and does not end on a synchronizer's first stage. The flip-flops on
one leaf follow each other, from the latest clock arrival to the earliest.
From one leaf the chain steps to a leaf whose late arrival at the fast
corner, less the credit for the clock path that both share, is no later than
the early arrival at the launching flip-flop, so the capturing flip-flop is
not clocked later than the launching one. A link may grow beyond its
stitched length only by the setup slack at the launching flip-flop's output
at 2 ps per um, and links over 60 um are avoided where the order allows.
Chain 15 gains nothing from the order, because the 75 ps hold uncertainty of
``hclk`` fails every link.

The stitch counts each slice chain at 580 flip-flops (1,740 in three equal
chains) and shares the spine's 3,366 ``clk`` flip-flops so that the 15
``clk`` chains come out equally long. Every ``clk`` chain must hold at least
90% of the longest, which sets the shift at 689 cycles. Chain 15 holds the 72
``hclk`` flip-flops and is the one exception, because chains never mix clocks.

7. Timing budgets
=================

7.1 Top-level ports
-------------------

The external delays of the top level are given in the table below, against
the named clock in ``func`` mode and counted from the mean clock arrival at the
port registers.

=================  =====  =================  ==================
Ports              Clock  Input delay (max)  Output delay (max)
=================  =====  =================  ==================
``fetch_*``        clk    0.50 ns            0.55 ns
``pred_*``         clk                       0.55 ns
``upd_*``          clk    0.65 ns            0.65 ns
``h*`` (AHB-Lite)  hclk   1.1 ns             1.2 ns
other ports        clk    0.625 ns           0.625 ns
=================  =====  =================  ==================

The last scan chain holds the ``hclk`` flip-flops, so ``scan_in[15]`` and
``scan_out[15]`` are timed against ``hclk`` with the other ports' budget.
Every input other than the clocks may load its driver with at most 10 fF, the
load that the outputs are rated for, so that its input buffer stands at the
pin.

7.2 Slice ports
---------------

The slice's budgets come from the F2 and F4 paths. In F2 the spine spends about
0.40 ns from the stack register's clock to the slice edge, and the slice has
1.25 - 0.04 - 0.40 - 0.05 = 0.76 ns for two XOR levels, the row mux, the wire
to the farthest macro and the macro's 50 ps setup. On the 110.7 x 151.2 um
outline the farthest address pins (position 19, at the north-west corner) are
about 180 um of Manhattan wire from the stack pins, some 55 to 70 ps when
buffered, so three gate levels, the wire and the setup take about 0.30 ns of
the 0.76 ns. In F4 the
slice's output register and its wire to the edge take about 0.40 ns, leaving
the spine 0.81 ns for the F5 add and select. The slice's budgets, the loads
on its outputs and the transition limit of its partial sums are given in the
table below.

===============================  =================  ==================  =====  =================
Ports                            Input delay (max)  Output delay (max)  Load   Transition at SS
===============================  =================  ==================  =====  =================
``stk_*``, ``blk_*``, ``trn_*``  0.45 ns
``init_*``, ``rst``              0.45 ns
``psum_*``                                          0.80 ns             24 fF  80 ps
``scan_out``                                        0.80 ns             20 fF
===============================  =================  ==================  =====  =================

The loads are the largest that the top's extracted wires put on a pin of any
slice instance in the first routed top, 21.4 fF on a partial sum and 17.5 fF
on a scan output, with about 10% added for the 4:5 outline. Into 24 fF a
BUFx2 takes 107 ps at SS and a BUFx6f 54 ps. The spine's F5 paths cannot
spare the difference, so the partial sums must switch within 80 ps at the
pin, which takes a BUFx6f or stronger. The inputs are held to 10 fF as at the
top.

7.3 Shift mode
--------------

In ``shift`` every port has 3.0 ns of the 10 ns period against the clock of
its chain. ``test_mode`` is 1 throughout the test. ``scan_en`` is timed as a
signal, because the tester lowers it for each capture cycle, which runs on
the shift clocks. The capture paths into D are therefore checked at 10 ns
together with the shift paths into SI. At the top ``scan_en`` reaches the
flip-flops of both clocks and has its 3.0 ns against each, and the paths that
it starts on one clock and ends on the other are bounded at one shift period,
10 ns. The slice's flow times ``scan_en`` at the functional period with the
0.45 ns input budget, which its buffer tree meets. The top's tree spans the
die, so its flow times ``scan_en`` as the shift mode does, over 8 ``clk`` and
4 ``hclk`` periods. Because ``test_mode`` is held in both modes, the top's
flow times the paths that it opens in shift but not the paths from it.

7.4 Corners
-----------

Hold is repaired in the flow at SS and FF and signed off at SS, TT and FF. In
the first routed slice every endpoint within 60 ps of its hold limit had at
least 2.0 ps more slack at TT than at FF and more at SS than at FF, so the
repair at FF covers TT and the flow loads no typical corner.

8. Floorplan
============

8.1 Slice
---------

The slice is 110.7 um wide by 151.2 um high. Its 20 weight macros stand in
five columns of four, 4 x 33.6 = 134.4 um high, against the north edge of the
core, pins toward the spine-facing edge. Each column has a logic strip on its
pin side for its row hash, sign and column sums, so 80 bits per column cross
the slice rather than 256. The 14.6 um band below the columns holds the
per-slot adds and the partial-sum registers, next to the partial-sum pins. The
strip next to the spine edge holds the three index-store macros at its north
end and the stack-entry logic below them. In its own frame the slice has its
pins on the east edge, grouped toward the south end, so that the four
instances present their pins near the die's centre.

The outline follows from 54% utilization of the cells and macros at the
floorplan stage. Cells and macros take 8,731.6 um2, which needs a core of
16,169.6 um2. The core is made 149.04 um (552 rows) high, so that the macro
columns leave the south band, and 16,169.6 / 149.04 = 108.5 um wide, rounded
up to 108.54 um on the site grid. The die adds 1.08 um a side and measures
16,737.8 um2. The derivation is given in full in the slice floorplan document
(Totnes-BPU slice floorplan, section 2).

8.2 Die
-------

The die is 270 um wide by 338 um high, an aspect of 0.80. The slices sit in
two columns on either side of a 48 um spine. The north pair (``u_slice0`` on
the west in R0, ``u_slice1`` on the east in MY) and the south pair
(``u_slice2`` in MX, ``u_slice3`` in R180) are mirrored about the spine and
about a 12 um east-west channel. The width is 110.7 + 48 + 110.7 = 269.4 um
and the height 151.2 + 12 + 151.2 + 22 = 336.4 um, both rounded up to the
grid.

A 22 um band along the north edge holds the 20 x 20 um droop-monitor keep-out
at the north-east corner, with placement and routing blockages on M1 to M7,
and the update-port input registers next to the spine. The AHB-Lite pins sit
on the east edge at the channel, and their wires run west in it to the
register block at the spine's centre. The fetch and prediction pins are on the
south edge at the spine, and the update pins on the north edge at the spine.

The spine holds, from south to north, the fetch and prediction registers, the
bias-detector and bias-weight macros, the stack and the final add at the
centre, the per-tag table and the AHB-Lite register block, and the update path.
The clock enters at the south edge and runs up the spine as a trunk to the
centre, with repeaters at most 60 um apart, and from the centre to a buffer
beside each slice's clock pin, so that no trunk net exceeds the clock-pin slew
of 60 ps at TT (on T13 the trunk's two buffers left 146.8 ps at the centre and
134.7 ps at the slice pins). Each slice's tree is built in its own run, and
the top balances against its clock-pin latency. Each register file of the
spine has a clock buffer of its own beside its clock pins, driven from the
level above the register tree's leaves; on the leaves themselves two register
files' clock pins had 109.4 and 163.3 ps on T13.

8.3 RTL freeze
--------------

The RTL is frozen at commit e35f5fb, and both levels are laid out from it.
Later changes to the logic are ECOs on the frozen layout. The slice's RTL is
the same as at commit 9196916, at which the slice synthesizes to 16,698 cells,
within 0.1% of the 16,684 from which its outline was derived, so the core area
of section 8.1 stands: 54% utilization of 8,731.6 um2 of cells and macros.
The first full layout used a 119.826 x 135.0 um core, which made the die
293 x 310 um (aspect 0.95). The core was then reshaped to 108.54 x 149.04 um
at the same area, so that the die meets about 4 wide by 5 high. At the reshape the slice's scan ports grew from two chains to three and the
top's RTL ties the slices' scan inputs for the stitch (section 6.7), which
changes no function. The spine
synthesized to 22,707 cells after the F5 margin change, and synthesizes to
22,444 at commit e35f5fb (run R102). On the first outline
the top placed and routed without global-routing overflow in its 48 um spine,
which the reshaped die keeps.

9. Power
========

9.1 Supply current
------------------

Both levels run from one 0.7 V supply. The static drop budget of 2.5% per
rail (17.5 mV) is split into 0.5% (3.5 mV) inside a slice and 2.0% (14 mV) at
the top. Sign-off adds 1.6 mW for each 128x64 and 0.8 mW for each 64x64 macro
to the register files' own Liberty power, and the grids are sized for the
sums in the table below, taken from the first full pass.

============  ==========  ============  ===============
Load          Power (mW)  Current (mA)  Area (um)
============  ==========  ============  ===============
128x64 macro  6.05        8.64          8.36 x 33.6
64x64 macro   5.25        7.50          8.36 x 28.0
slice         142.6       204           110.7 x 151.2
top           593         847           270 x 338
============  ==========  ============  ===============

The register files draw 136.6 mW of a slice's 142.6 mW, about 30 uA/um2
over each macro. The largest cell load is a clock buffer of about 56 uW
(80 uA). Sign-off takes a register file's drop at the middle of each of its
M4 supply bars, and a slice's drop at the middle of each of its M6 pins, and
both grids are laid out for that.

9.2 Slice grid
--------------

The slice grid has no ring. Its M6 straps are the supply pins of the slice.
Each row of the table below is a pair of straps, VSS then VDD.

======  ==========  ==========  ========  ===========================================
Layer   Width (um)  Pitch (um)  Gap (um)  Placement
======  ==========  ==========  ========  ===========================================
M1, M2  0.018       0.54                  rails along the rows
M5      0.120       18.36       0.072     four pairs per column pitch, see below
M5      0.216       2.20        0.072     three pairs on each register file
M6      0.288       5.40        0.096     across the core, the slice pins
======  ==========  ==========  ========  ===========================================

A rail reaches M5 only through the via stack under an M5 strap, and a stack
costs as much as 0.7 um of rail. The rows between two macro columns therefore
get a core pair 0.12 um inside each end. Two more pairs under each column
reach only the band beside the columns and the east strip, and one pair
stands at the west edge of the core. Each stack also blocks M3 and M4 under
its strap, so the core straps keep the width and about the number of the
first layout. On each register file the middle pair crosses the centre of
the macro, and 1.7 um of M5 stays free at both edges for the pin vias.

The crossings, their cuts and the current each carries at sign-off power are
given in the table below. A bar cut counts as eight cuts.

======================  ======================  ==========  ================
Crossing                Cuts                    Resistance  Current
======================  ======================  ==========  ================
rail to core M5         3 V2, 2 V3, 2 V4        20 ohm      up to 80 uA
core M5 to M6           2 V5 bars               0.74 ohm    under 0.1 mA
M4 bar to macro M5      2 V4 bars               0.74 ohm    65 uA, 130 uA
macro M5 to M6          4 V5 bars               0.37 ohm    0.46 mA
======================  ======================  ==========  ================

The two figures for the M4 bars are for the 128x64 and the 64x64 macro, with
the current spread evenly. Sign-off draws each bar's current at its middle,
which puts up to 1 mA on the bar's nearest crossing. A macro M5 strap
carries 2.9 mA (128x64) or 2.5 mA (64x64), and an M6 pin 7.3 mA.

9.3 Top grid
------------

The top adds M7 to M9 over the whole die. M8 and M9 carry supplies only, and
the M9 straps are the block's supply pins. The straps are given in the table
below, each row again a pair.

======  ==========  ==========  ========  ===========================================
Layer   Width (um)  Pitch (um)  Gap (um)  Placement
======  ==========  ==========  ========  ===========================================
M1, M2  0.018       0.54                  rails along the rows
M5      0.216       2.70        0.072     even over the spine rows, 0.12 um inside
                                          both ends; one pair at the west edge of
                                          the core and one at the keep-out
M5      0.216       2.20        0.072     three pairs on each register file
M6      0.288       2.70        0.096     whole die
M7      0.544       1.24        0.072     over the slice columns, one pair across
                                          each slice's middle
M7      0.544       2.70        0.072     over the spine
M8      2.0         6.0         1.0       whole die
M9      2.0         6.0         1.0       whole die, the block pins
======  ==========  ==========  ========  ===========================================

M7 straps of 0.544 um are the widest in its width table. 2.0 um is the widest
M8 and M9 strap that the DRC deck allows, and 1.0 um the spacing that the
technology LEF asks between straps of 1 um and wider. The spine keeps half
its M7 tracks for signals. The M7 straps stop short of the droop-monitor
keep-out, and the M8 offset puts the keep-out's lower edge in a gap between
M8 straps, so that no V7 lands on a sliver of M8.

Each rail is fed from its own 40 um bump grid, with a 16 um bump footprint,
on the M9 straps under each bump (``make bump-sources``). A bump carries about
18 mA on average and 20 mA over a slice. The crossings are given in the
table below.

======================  ============================  ==========  ==============
Crossing                Cuts                          Resistance  Current
======================  ============================  ==========  ==============
rail to spine M5        6 V2, 4 V3, 1 V4 bar          8.6 ohm     up to 80 uA
slice M6 pin to M7      28 V6 (cut pitch 0.078 um)    0.29 ohm    up to 8 mA
M7 to M8                182 V7                        0.045 ohm   up to 8 mA
M8 to M9                306 V8 (cut pitch 0.114 um)   0.021 ohm   about 3 mA
======================  ============================  ==========  ==============

The upper figures for V6 and V7 hold at the middle of a slice, where sign-off
draws its current. Spread over the slice, a V6 array carries 82 uA.

9.4 Expected drop
-----------------

The drop estimated on the floorplans is given in the table below, with the
register files at their sign-off power and the cells' power spread over the
tap cells. A load of 80 uA at a row end, every 20th row, stands for a clock
buffer in the worst place.

=======================================  ========  ========  ===========
Point                                    VDD (mV)  VSS (mV)  Budget (mV)
=======================================  ========  ========  ===========
slice, 128x64 macro                      0.92      0.91      3.5
slice, 64x64 macro                       1.59      1.42      3.5
slice, 80 uA at a row end                2.88      3.09      3.5
top, middle of a slice pin               8.73      9.52      14
top, register file in the spine          1.78      2.74      14
top, 80 uA at a row end                  5.30      5.32      14
=======================================  ========  ========  ===========

The worst points of both levels add up to 12.6 mV (1.8%) on VSS, against
17.5 mV. Sign-off measured 2.51 mV on VDD and 2.80 mV on VSS (0.36% and
0.40%) in the slice of run V4b, both at the clock buffers of register files.

10. ECO
=======

After the first sign-off the aliasing fix folds each stack entry's taken bit
into bit 6 of its row index. The taken bit already reaches every slice on
``stk_entry``, so the pins and the outline stay. Spare gates (XOR2, XNOR2, NAND2,
NOR2, INV, BUF) are placed beside each column's index logic from the first
layout for that change.

The fix is the parameter ``FOLD_TAKEN`` of ``bpu_slice_position``, 1 in the
ECO and 0 in the frozen design. The taken bit t of the entry at position
s x ``POSITIONS`` + p enters bit 6 alone of that position's row
(address part ^ fold7(hash) ^ {t, 6'b0}), so the two directions of one branch
at one position read rows 64 apart and no longer train each other's weight.
The reference model and the testbench carry the same switch.
