==========================
Totnes-BPU verification
==========================

1. Testbench
============

The top-level testbench ``tb/bpu_tb.sv`` was written from the specification
and the interface document, not from the RTL. It drives the design and the
reference model ``model/bpu_model.sv`` with the same inputs and compares
``fetch_ready``, ``upd_ready``, ``pred_valid``, ``pred_tag`` and
``pred_taken`` in every cycle. An AHB-Lite master and a protocol monitor check
every response, and the register values are compared with the model at quiet
times. The slices are tested where they stand, through the top level. The
runs are given in the table below.

================  ===============================================================
Run               Contents
================  ===============================================================
``workload``      sustained fetch with an outcome per executed slot, prints
                  ``FIGURE block_rate``, gives the activity for power
``saturation``    weights trained to +127 and -127, predictions at the extremes
``training``      ``upd_valid`` held high with every update training, each step
                  checked
``slots``         every ordered pair of slots trained back to back, each slot's
                  sum checked exactly through the low-margin mark
``core_reset``    core reset alone in mid-traffic at 16 cycles, in each cycle of
                  a training's life, AHB ERROR during it, accesses right after
``fabric_reset``  fabric reset alone at 8 cycles in each cycle of a write and a
                  read, also just before an ``hclk`` edge
``both_resets``   both resets together and at random offsets, short fabric resets
                  in each cycle of a transfer
``tags``          updates for unpredicted and reissued tags, reuse at the
                  earliest legal edge, tag rules asserted
``stack``         pushes with a hash already present, visibility three to six
                  cycles after a push, on trained weights
``random``        random traffic with fetch backpressure, two seeds
``registers``     every offset and size, read-only writes, unmapped addresses,
                  IDLE and BUSY, back-to-back transfers
================  ===============================================================

2. Results
==========

The results below come from ``signoff run signoff/bpu.toml --only
lock,design,bench,mutants`` and the same run of ``signoff/bpu_slice.toml``, on
commit f1d23f6 at 20 positions. The slice-level draw caught the same bars,
with the read-enable and F3 block-valid survivors below.

=====================  ========================================
Check                  Result
=====================  ========================================
bench                  12 runs pass, ``bench_block_rate`` 1.0
mutants, all modules   28 of 30 caught (bar 26)
mutants, control       17 of 20 caught (bar 14)
=====================  ========================================

3. Surviving mutants
====================

Each survivor was given a directed test where the ports can show it. The ones
below survive because no legal stimulus shows them at the ports.

==========================================  ================================================
Mutant                                      Reason it cannot be seen
==========================================  ================================================
reset of the spine's bias-weight training   a stale write can land only inside the core
valid stuck at 0                            reset, and initialization then clears every row
init row counter starting at row 16         every row is still cleared, only the order of
                                            the initialization writes changes
a weight macro's read enable stuck at 1     every use of read data follows a read enabled
                                            for a block or a training, so an idle read is
                                            always replaced before use
a constant bit of the index store's         a training reads only the row of a valid tag,
initialization data                         which the block of that tag has already written
one bit of one position's address part      predictions, stored rows and forwarding all use
inverted                                    the same hash, so the table's rows are permuted
reset value of the slice's F3 block valid    the only effect is one clock of the column-sum
inverted                                    bank during reset, whose sums are never used
==========================================  ================================================

4. Known weaknesses
===================

* Verilator is two-state, so the bench's checks for unknown values mean nothing
  there. The four-state run in Icarus (section 8) is short and covers one seed.
* ``hclk`` is exactly twice the ``clk`` period within a run, so the phase
  between the clocks changes only with the seed.
* The exact first cycle after a core reset in which the AHB side accepts a
  transfer is hit only on some seeds.
* The ``both_resets`` run stops fetch before each ``THRESHOLD`` write, so only
  ``core_reset`` cuts blocks in flight.
* Sign-off's equivalence check compares the layouts only with ``scan_en``
  and ``test_mode`` at 0. A wrong scan link is found by the scan shift
  simulation (section 6) alone.
* The scan reorder once moved functional loads with a chain's end (run V4,
  found by sign-off's equivalence check). The fix has no bad case of its own.
* The ECO instance diff (section 9) looks through buffers only, not through
  pairs of inverters. Its good case is built by script and is neither routed
  nor filled, and its diode and tap classes have not met a case.
* The repair stage on the routed database repairs on the flow's extraction
  for unchanged nets and on estimates for the nets that it changes, which the
  detailed route then lengthens: on V4b a round estimated at +11.0 ps came
  out at -56.6 ps (with barred delay cells, since barred in the stage too),
  and on V4c the rounds came out at +20.2 and +22.0 ps. Its fallback for a pin
  without access point (every wire routed again on the kept guides) left 137
  markers on V4b after 64 passes; the next round's incremental route cleared
  them. Neither behaviour has a bad case of its own; sign-off's routing, LVS
  and slack checks are what judge the stage's result.
* ``make hold-classes-slice`` and ``make hold-classes-top`` are reports, not
  checks: they stop on a database without hold buffers, and have no bad case.
* The repair stage's in-place flavour changes (slower for a hold path, faster
  for a slew miss with ``REPAIR_SLEW_VT=1``) have met three cells: two
  scan-input buffers set to RVT on T16 and E2E-T, and the inverter of
  ``init_row[5]`` set to LVT on a copy of E2E-T. Neither direction has a bad
  case of its own; sign-off's slack and electrical checks judge the result.
* The top's hold margin at FF is small: +1.3 ps on T16-R, +0.4 ps on E2E-T
  (a chain head) and +4.8 ps on R101-T (``u_fetch.f0_mask[7]``, with the
  chain heads given delay cells), against a target of 5 ps. On R101-T the
  flow read sign-off's worst FF endpoints up to 1.3 ps higher, on
  registers behind clock gates, whose arcs sign-off times from its own
  copies of the sequential libraries; the repair stage's 6 ps margin did not
  cover that. A 7 ps margin needs hold buffers and a detailed route of the
  top, which stopped on a pin without access point in its first session.
* The delivered-SDC check compares port slacks against a table that the
  writer itself records in the same session; it ties the table to the
  netlist and SPEF by checksum, but a fault shared by the writer's session
  and the mode file (both read through the sign-off tool's helper) does not
  show in it. One such fault was found by comparing R102-T's delivered
  ``shift`` file at FF with sign-off's own timing, not by the check: the
  writer held the clock gates' SE at 0 only after the mode file had taken
  its reference register, which it therefore took over the ungated registers
  alone (``u_tag_table.valid[3]``, 3.5 ps earlier than sign-off's
  ``u_tag_table.g_entry[24].entry_data[23]``), and the file read the hold of
  ``upd_tag[5]`` at -0.06 ps where sign-off reads +3.4 ps. The writer now
  sets the case first and stops (FLW-989) when the mode file's reference
  register is not the one nearest the mean in its session; the writer in
  the old order stopped so on that file.

5. Layout checks
================

5.1 Targets
-----------

The layout targets that the sign-off command does not judge are held by
``scripts/check_floorplan.tcl``, which reads a database of either level in
OpenROAD. ``make check-layout-slice`` and ``make check-layout-top`` run it on
the stage named by ``STAGE`` (``6_final`` by default), and CI runs it on the
slice after global placement. Each item prints a line that starts with PASS,
FAIL, NOTE or N/A, and the check exits non-zero on any FAIL. An item that
cannot be read, because a file, setting or object is missing or a database
holds something the check does not decode, is a FAIL. The targets are given
in the table below.

===============  =========================================================  =====================
Item             Target                                                     Judged on
===============  =========================================================  =====================
``utilization``  cells, taps and macros of the slice at 54% +- 5% of the    slice, up to placement
                 core
``channel``      slice rows 12 um apart at most                             top
``slvt``         at most 32% of the cells SLVT, in the slice and in the     both levels
                 spine
``keepout``      nothing on M1 to M7 in the 20 x 20 um north-east corner,   top
                 blockages on M1 to M7 over it
``top_layer``    signal pins and wires on M6 (slice) and M7 (top) and       both levels
                 below
``clock_slew``   clock-path slew measured where an SDC limits it            N/A, see below
===============  =========================================================  =====================

A cell counts as SLVT when its master's name ends in ``_SL``. The share is
taken over every standard cell of the level's own netlist, with tie cells,
spare gates and clock buffers included. Fill, decap and tap cells are left
out, because they have no function and several thousand taps would dilute
the share. At the top only the spine's cells are counted, since each slice
is an abstract there.

The utilization target sets the slice outline, so it is judged on databases
up to placement. On a database with signal wires, or one whose file name
starts with ``4_``, ``5_`` or ``6_``, the figure is printed as a NOTE and never
fails, because the clock tree and timing repair raise it. Fill and decap cells
are not counted. The 5% tolerance is the check's own.

The top layer of pins and of the flow's routing setting is checked at every
stage. Signal wires are checked only before routing, because on a routed
database the sign-off routing check judges the same limit.

Any cell (fill, decap and tap cells included), row, pin, supply wire, signal
wire, via or metal fill on M1 to M7 that overlaps the keep-out is a miss. A
routed segment is taken as its centre line widened by half its width, or by
its end extension where that is longer, and a via or patch by its metal
shapes.

The requirement to measure clock-path slew on the final layout applies only
where an SDC sets ``set_max_transition -clock_path``. No file in
``constraints/`` does, so ``clock_slew`` prints N/A with that reason. The check
does not measure the slew, so it fails once such a limit is set.

5.2 Bad cases
-------------

``make test-check-layout`` first requires each level's unchanged database
(``CASE_STAGE``, ``3_place`` by default) to pass. It then writes each bad case
from it and requires the check to fail on the item given in the table below.

============================  =====  ==========================================  ===============
Case in ``tests/cases/``      Level  Fault                                       Item
============================  =====  ==========================================  ===============
``floorplan_keepout_cell``    top    a placed cell moved into the keep-out       ``keepout``
``floorplan_keepout_fill``    top    a decap cell placed in the keep-out         ``keepout``
``floorplan_keepout_wire``    top    an M4 wire and an M4 to M5 via into it      ``keepout``
``floorplan_rotated_slice``   top    ``u_slice3`` turned to R0                   ``slices``
``floorplan_slvt_swap``       both   cells swapped to their SLVT twins to 40%    ``slvt``
``floorplan_clock_slew.sdc``  slice  an SDC with ``-clock_path`` slew limit      ``clock_slew``
============================  =====  ==========================================  ===============

5.3 Results
-----------

No level had been routed when the check was last changed, so the wire part
of ``keepout`` has been tried only on the hand-made wires of
the bad cases. The results on the databases that existed are given in the
table below.

========================  ===========================================================
Database                  Result
========================  ===========================================================
slice after placement     all met, utilization 56.9%, SLVT 15.6% (2,986 of 19,117)
slice after clock tree    all met, utilization 59.1% reported, SLVT 13.3% (3,038 of
                          22,863)
slice after global route  all met, utilization 59.8% reported, SLVT 12.4% (3,040 of
                          24,474)
top after placement       all met, channel 11.928 um, keep-out empty, spine SLVT
                          10.5% (1,923 of 18,326)
every bad case            fails on its own item
========================  ===========================================================

On the final databases of both levels (slice run S6, top run T8 in the run
records) every item was met. The slice's SLVT share was 12.4% (3,040 of
24,474 cells) and its utilization 59.8%, reported only. The spine's SLVT
share was 5.8% (1,468 of 25,399 cells), the spine 48.006 um wide, the
channel 11.928 um and the north band 22.024 um, and the keep-out was empty on
M1 to M7, signal wires included.

6. Scan shift simulation
========================

6.1 Method
----------

The scan chains of each level are checked on the netlist that OpenROAD writes
from the level's flow database. ``make scan-shift-slice`` and
``make scan-shift-top`` take the stage from ``STAGE`` (``6_final`` by default),
and ``SLICE_STAGE`` can name another database for the slice netlist that is
linked into the top. The check, ``scripts/scan_shift.py``, first traces each
chain from ``scan_in[i]`` through buffers, inverters, scan flops (SI to QN) and
the slices' own scan ports to ``scan_out[i]``. The traced length must equal the
length that the stitch gives. The stitch shares the scan flops of each clock
among that clock's chains in the order of ``SCAN_CHAINS``, and each chain takes
the whole-number share of the flops still left. Every scan flop must be on a
chain, each chain must have one clock, and every SE pin must be driven from
``scan_en``.

The kit's scan flop has only a QN output, and the stitch joins QN to the next
SI with nothing between them, so each flop inverts. The parity of a chain is
the number of its flops and inverters, modulo 2, and an odd chain returns its
input inverted.

The bench ``tb/scan/scan_shift_tb.sv`` then shifts with ``test_mode`` and
``scan_en`` at 1, ``rst`` at 0, ``rst_n`` and ``hresetn`` at 1 and every other
input at 0. ``clk`` and ``hclk`` are driven by one 100 MHz clock. A pseudo-random
stream of 2L + 16 bits enters every chain, where L is the longest expected
chain. For a chain of n flops, the output sampled before edge k must equal the
input taken at edge k - n, inverted for an odd chain, for every k from n to the
end. A chain therefore passes only when its whole first load comes out intact
while a second load goes in. An X or Z on ``scan_out`` in that window is a
failure. The lag at which the output follows the input is also measured
without the expected length, and it is reported beside the traced length.

6.2 Models
----------

Icarus Verilog runs the netlist in four states. The cell models are generated
from the kit's Liberty functions, with each flop as a register that is updated
by a nonblocking assignment and each clock gate as a latch and an AND gate.
The kit's Verilog models are not used, because their flops are primitives
whose outputs change in the same time step as the zero-delay clock buffers,
and a flop late on the tree could then take its neighbour's new value. The
register files use the project's models in ``macros/``.

Only the shift cone is simulated. It holds the fan-in of ``scan_out``, of the SI,
SE and clock pins of every scan flop, and of the clock and test pins of every
clock gate. The pins that the dropped cells drove are left open and read as X,
so a chain that shifts cleanly cannot depend on any dropped cell. The whole
netlist is still compiled, and a netlist that does not build fails the check.
The option ``--whole`` shifts the whole netlist instead. On the top it gave the
same result on the databases of section 6.3, in 271 s against about 50 s for
the cone.

6.3 Results
-----------

Each slice has three chains of 580 flops. At the top, chain 3s + k runs a
spine segment of 108 or 109 flops into chain k of ``u_slice<s>``, and the
check adds a balance rule: every chain of a clock that has more than one chain
must hold at least 90% of that clock's longest. The results on the placed
databases (``3_3_place_gp``) of both levels, the top on slice views with three
chains, are given in the table below.

=========  ======  ==========  ===================================
Chains     Clock   Flops       Route
=========  ======  ==========  ===================================
0 to 8     clk     688         108 spine flops, then chain k of
                               ``u_slice0`` to ``u_slice2``
9 to 11    clk     689         109 spine flops, then ``u_slice3``
12 to 14   clk     689         spine
15         hclk    72          spine
=========  ======  ==========  ===================================

The check printed ``pass: balance of clk: 15 chains of 688 to 689 flops,
0.1% below the longest`` and ``PASS: scan shift of bpu, 16 chains, 10398
flops, 1394 cycles``. The first layout's chains (870 in the slices, 480 and
481 in the spine) fail the balance rule at 44.8%. The final databases of the
reshaped layout are checked by ``make signoff``.

6.4 Bad cases
-------------

``make test-scan-shift`` first requires each level's own database to pass. It
then writes bad copies of the netlists with ``tests/cases/scan_bad_netlist.py``
and requires the check to fail on each. The cases are given in the table
below.

======  =====  ==========================================  ==========================================
Case    Level  Fault                                       Result
======  =====  ==========================================  ==========================================
swap    slice  SI nets of two flops ten places apart on    shift of the chain fails, 10 flops in a
               one chain exchanged                         loop on no chain
cut     slice  SI of one flop left open                    trace ends early, X on ``scan_out``
move    slice  100 flops moved from one chain to another   balance fails (480 to 680 flops, 29.4%)
bypass  top    a spine segment bypassed                    data emerges after 580 cycles, not 688
cross   top    a chain's end joined to another port        trace ends at the wrong ``scan_out``
======  =====  ==========================================  ==========================================

6.5 Limits
----------

* The simulation has zero delay, so it shows connection and order but not
  timing. Shift timing is left to the sign-off timing of the ``shift`` mode.
* Both clocks are driven in phase by one source, and one seed is used.
* Capture, with ``scan_en`` at 0, is not simulated.
* The expected lengths follow the stitch's own sharing rule. They show that
  the netlist holds the chains that the stitch meant to build, not that the
  rule is a good one.
* The stitch counts each slice chain at ``SCAN_BLOCK_FLOPS`` (580), which is
  typed into the top's settings. The check notes a traced slice chain of
  another length, and the balance rule catches a large drift.

7. Flat timing
==============

7.1 Method
----------

The sign-off timing of the top level reads each slice as its Liberty view, so
no path that crosses a slice pin is timed with the cells and wires of both
levels. ``scripts/flat_timing.tcl`` links the two levels into one design in
OpenSTA and times it flat. The slice netlist is read before the top netlist,
so that ``bpu_slice`` links as a module with its own cells. The top's SPEF is
read once and the slice's SPEF once for each instance, with ``read_spef -path``
and ``u_slice0`` to ``u_slice3``, and OpenSTA joins the two parts of a net that
crosses a slice pin. The Liberty of one corner is read for the LVT, RVT and
SLVT cells and for both register files, then the sign-off constraints of the
mode, with clocks propagated.

``make flat-timing`` runs one ``sta`` session for each corner and mode in turn,
on two threads. The corners are given in the table below. Both are run in
``func`` and ``shift``, and the register files, which have a typical view only,
are read at both.

======  ============  ===========
Corner  Cell library  Checks
======  ============  ===========
slow    SS            setup, hold
fast    FF            hold
======  ============  ===========

The inputs are taken from the make variables in the table below.

======================  ===================================================
Variable                Default
======================  ===================================================
``FLAT_STAGE``          ``6_final``, for both levels
``FLAT_TOP_STAGE``      ``FLAT_STAGE``
``FLAT_SLICE_STAGE``    ``FLAT_STAGE``
``FLAT_TOP_NETLIST``    the level's ``6_final.v``
``FLAT_SLICE_NETLIST``  the level's ``6_final.v``
``FLAT_TOP_SPEF``       the level's ``6_final.spef``
``FLAT_SLICE_SPEF``     the level's ``6_final.spef``
``FLAT_PATH_COUNT``     10 paths across the slice boundary in each list
======================  ===================================================

Each session writes ``build/flat/STAGE/CORNER_MODE.rpt``. The file
``summary.txt`` beside it holds the slack table of every session and all the
verdict lines, ready for a run record.

7.2 Checks
----------

Each session prints one line for each check, starting with PASS or FAIL, and
exits non-zero on any FAIL. The make target adds a FAIL line for a session
that stops without one, or that runs longer than an hour. The checks are given
in the table below.

===============  ==============================================================
Check            Passes when
===============  ==============================================================
``load``         every file is present, the Liberty and netlists are read and
                 linked without a warning, and each ``u_slice`` is a
                 ``bpu_slice`` module (printed only when it fails, which ends
                 the session)
``parasitics``   both SPEF files are read without a warning, and every driver
                 with a load is annotated in full
``constraints``  the SDC is read without a warning (printed only when it fails)
``clocks``       ``check_setup -verbose`` finds no unclocked register, no
                 unconstrained endpoint, no loop and no pin with two clocks
``setup``        no endpoint has negative setup slack (slow corner)
``hold``         no endpoint has negative hold slack (both corners)
===============  ==============================================================

A driver whose net has no load needs no parasitics. Such drivers are unused
input bits, spare gates and unused register-file outputs, and they are
counted apart. The slice's cells take the 5% derates, and its register files
the 10%, as in the slice's own timing. Any warning of ``read_sdc`` stops the
session.

The report gives setup and hold slack, TNS and failing endpoints for each
capture clock, the worst paths across a slice boundary, the worst path
through each slice port, the worst slack into and out of each slice, the full
worst path through a slice input and through a slice output, and the pins that
the port budgets count from.

7.3 Special cases
-----------------

In ``shift``, OpenSTA disables the unconditional CLK to GCLK arc of the ASAP7
clock gate when its test enable is a constant 1. The rising clock then stops
at every gate, and 14,828 endpoints are left unconstrained. The script
therefore holds the test enable of every clock gate at 0 before it reads the
constraints. The gate keeps the same CLK to GCLK arcs and delays, and its
enable is then checked against the clock as in ``func``.

Before the routed results exist, a placed stage can be named, for example
``make flat-timing FLAT_STAGE=3_place``. The netlists are then written from
the flow databases into ``build/flat/STAGE/``, without fill, decap and tap
cells as in ``6_final.v``. Clocks stay ideal for a stage before the clock tree,
and no SPEF is read, so ``parasitics`` fails and the other checks run.

7.4 Bad cases
-------------

``make test-flat-timing`` runs the slow ``func`` session once for each case in
the table below, on the inputs of ``FLAT_STAGE``. Each case file names the
inputs it changes and the FAIL line that the check must print.

===================================  ==========================================  =============
Case in ``tests/cases/``             Fault                                       Check
===================================  ==========================================  =============
``flat_timing_missing_slice_spef``   the slice SPEF is absent                    ``load``
``flat_timing_tight_clock``          ``clk`` redefined at 600 ps                 ``setup``
===================================  ==========================================  =============

7.5 Results
-----------

Only placed databases existed when the check was written. The development
run on ``3_place`` of both levels, with ideal clocks and no SPEF, gave the
results in the table below in 118 s for the four sessions.

======  =====  =====  =============  ===============================
Corner  Mode   Check  WNS (ps)       Failing endpoints
======  =====  =====  =============  ===============================
slow    func   setup  +298.1         0
slow    func   hold   -49.5          98, all on ``hclk``
slow    shift  setup  +765.6         0
slow    shift  hold   -49.5          98, all on ``hclk``
fast    func   hold   -65.4          767 (609 ``clk``, 158 ``hclk``)
fast    shift  hold   -65.4          767 (609 ``clk``, 158 ``hclk``)
======  =====  =====  =============  ===============================

Hold is not repaired before the clock tree, so its failures are expected at
this stage. Every register was clocked and every endpoint constrained in
both modes. Both bad cases failed on their own checks.

The join of the two SPEF files was tried on placement estimates, written by
OpenROAD with ``estimate_parasitics -placement -spef_file`` for each level.
Every loaded driver was annotated, 632 drivers had no load, and the net from
a slice's ``psum_value[5]`` into the spine carried 11.7 fF, the 6.8 fF of the
top's wire and the 0.5 fF of the slice's wire with the pins of its eight
loads.

On the final netlists and SPEF of both levels (slice run S6, top run T8)
the four sessions gave the results in the table below. Every net was
annotated, every register clocked and every endpoint constrained.

======  =====  =====  =============  ======================================
Corner  Mode   Check  WNS (ps)       Failing endpoints
======  =====  =====  =============  ======================================
slow    func   setup  -40.3          95, slice partial sums to the spine
slow    func   hold   +14.1          0
slow    shift  setup  +486.5         0
slow    shift  hold   +14.1          0
fast    func   hold   -27.1          19, inside the slices
fast    shift  hold   -27.1          19, inside the slices
======  =====  =====  =============  ======================================

The setup misses start at a slice's partial-sum flop clocked 124 ps after
the per-tag entry that captures them, so they follow from the top's clock
balance rather than from the slice's budget. The hold misses are the slice's
own, equal to the -27.1 ps of its sign-off run, and are open with it.

7.6 Limits
----------

* The flow writes one SPEF for each level, extracted with the single RC set
  of ASAP7, and the same file is read at both corners. Hold at the fast
  corner therefore sees nominal wires rather than minimum ones, with only the
  5% early net derate as margin.
* Each level is extracted alone, the top with the slices as abstracts. The
  coupling between the top's wires over a slice and the slice's own wires is
  not in either file.
* The port budgets take their reference pin from every register of the flat
  design, the slices' included. Paths to and from the top-level ports can
  therefore differ from those of the sign-off timing, which judges them.
* The held test enables of ``shift`` leave the enable checks of the clock
  gates in place, which that mode does not need.
* Neither level had been routed when the check was written, so no session
  has read a routed SPEF or run with propagated clocks on a built tree.

8. Four-state simulation and coverage
=====================================

8.1 Four-state check
--------------------

The testbench runs in Verilator, which has two states, so a register that
lacks its reset can pass there with a start value of 0. The four-state check
runs the top level in Icarus Verilog 13 with a small testbench of its own,
``tb/bpu_xcheck_tb.sv``, in which every register and every macro row starts
unknown. ``make xcheck`` runs ``scripts/xcheck.sh``, which first compiles every
RTL file of the top together with the reference model, the macro models and
the clock-gate model ``tb/ICGx1_ASAP7_75t_R.sv``, and then builds and runs the
testbench. The clock-gate model is for simulation only and follows the state
table in the cell's Liberty. Its latch is open while ``CLK`` is low and takes
``ENA`` or ``SE``, and ``GCLK`` is the AND of ``CLK`` and the latch.

The stimulus is given in the table below.

=============  ==============================================================
Item           Stimulus
=============  ==============================================================
clocks         ``clk`` at 1.25 ns and ``hclk`` at 2.5 ns, 0.3 ns apart
resets         both low from time 0, ``hresetn`` released just after the 10th
               ``hclk`` edge and ``rst_n`` between edges after 32 ``clk`` cycles
test inputs    ``test_mode``, ``scan_en`` and ``scan_in`` held at 0
traffic        24 batches of eight blocks from six addresses, with an outcome
               for every executed slot sent while the next batch is fetched
registers      a read during the core reset, ID and STATUS read, THRESHOLD
               written and read back and an unmapped offset read, all during
               traffic, then BLOCKS and TRAININGS read at a quiet time
=============  ==============================================================

Every output is sampled at each falling edge of its own clock, from the point
where its reset has been low for the minimum length of the interface document
(Totnes-BPU interface, sections 5.1 and 5.2) to the end of the run. Every bit
must then be 0 or 1. The data outputs are held to the same rule, because the
interface defines ``pred_tag``, ``pred_taken`` and ``hrdata`` as 0 outside a
valid cycle and ``scan_out`` is tied to 0 until the chains are stitched. The
list of outputs that the script leaves out is therefore empty. The testbench
also requires a prediction for every block, the expected AHB-Lite responses,
``BLOCKS`` equal to the predictions seen and at least one training. It ends
with ``XCHECK PASS`` or ``XCHECK FAIL``. The script exits non-zero on an
unknown output, a failed check, a build error, a missing tool or a run longer
than 300 s.

``make test-xcheck`` requires the design itself to pass. It then runs the check
with each file ``tests/cases/xcheck_*.sv`` in place of the RTL file that
defines the same module, and passes only when the check fails on an unknown
output. The one case, ``xcheck_upd_ready.sv``, is ``bpu_update`` without the
reset of its ready register.

The results are given in the table below.

==================  ==========================================================
Item                Result
==================  ==========================================================
Icarus compile      every RTL file of the top and the reference model
traffic             192 blocks and 141 trainings
samples             621 ``clk`` and 311 ``hclk``, no unknown output
bad case            ``upd_ready`` unknown from ``clk`` cycle 34, check fails
run time            about 3 s for the design, 9 s for ``make test-xcheck``
==================  ==========================================================

Icarus prints a note for each ``always_comb`` with a constant part-select,
which only widens the block's sensitivity, so the script goes by the
compiler's exit status.

8.2 Coverage
------------

Coverage is measured by the sign-off command over the twelve runs of the
testbench, and ``make coverage`` runs it at both levels. Every line and branch
that the ports can reach in functional operation is reached, so the testbench
was not changed. Three items at the top are reached only in test mode or from
a state code that cannot occur, and they are excluded in the top's sign-off
configuration for the reasons in the table below.

=====================  ======================  ==========================================
Module                 Item                    Reason
=====================  ======================  ==========================================
``bpu_ahb_slave``      default arm of the      ``state`` is reset by ``hresetn`` and
                       state case              takes only the five codes of ``state_t``
``bpu_register_file``  default arm of the      ``hold_address`` loads only from a
                       read-data case          transfer that decoded to one of the five
                                               registers
``bpu_reset_sync``     ``test_mode`` arm of    the port drives the reset directly only
                       the reset select        in test mode, which is 0 in every
                                               functional run
=====================  ======================  ==========================================

The figures before and after the exclusions are given in the table below. The
slice needs no exclusion.

============  ===================  ===================
Level         Lines                Branches
============  ===================  ===================
top, before   99.3% (411 of 414)   97.4% (112 of 115)
top, after    100% (410 of 410)    100% (111 of 111)
slice         100% (109 of 109)    100% (20 of 20)
============  ===================  ===================

8.3 Limits
----------

* Icarus loads a register whose gated clock goes from 0 to X, so an unknown
  clock-gate enable does not make the gated registers unknown. A single run
  with a copy of the cell model that reported an unknown latched enable at
  each rising edge found none once both resets had acted, but the check itself
  does not watch the enables.
* Icarus takes an unknown ``if`` condition as false. An unknown register that
  only steers a branch can therefore stop the design without an unknown
  output. ``init_valid`` without its reset, for example, holds
  ``fetch_ready`` at 0, which the check reports as a failed wait and not as an
  unknown output.
* The run uses one seed and one phase between the clocks, and applies each
  reset once, at the start. Resets during traffic and test mode are not run
  in four states.
* Only one bad case exists, in the ``clk`` domain.

9. Aliasing ECO
===============

The ECO's RTL, reference model and testbench changes are patches in
``eco/``, which ``make eco-sources`` applies to a copy under
``build/eco``, so the frozen files keep their behaviour. The switch is the
parameter ``FOLD_TAKEN`` of ``bpu_slice_position`` and of the reference
model, 1 in the copy.

The directed slice bench ``tb/bpu_alias_tb.sv`` presents, for every position
of every slice key, two histories that differ in one taken bit. It compares
each position's read row and the partial sums with the reference model. The
changed position must read one row in the frozen design and rows that differ
in bit 6 alone with the fix. ``make eco-directed`` runs it on both, and
``make test-eco-directed`` runs its two bad cases in ``tests/cases/`` (a fold
into bit 5, and the frozen RTL against the ECO expectation), which it must
fail. ``make test-eco-sources`` checks that a patch that no longer applies
stops the copy.

The results on the sources of commit 9196916 (``ECO_BASE=9196916``) are given
in the table below.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``make eco-directed``, frozen RTL               pass, 80 cases, one row shared in all 80
``make eco-directed``, ECO RTL                  pass, 80 cases, rows split on bit 6 in all
``make test-eco-directed``                      both bad cases fail as required
``make eco-xcheck``                             pass
slice ``bench``, ``coverage``, ``mutants``      12 runs pass, 100% lines and branches,
                                                mutants 30 of 30 and 16 of 20
top ``bench``, ``coverage``, ``mutants``        12 runs pass, 100% lines and branches,
                                                mutants 29 of 30 and 17 of 20
==============================================  ==========================================

The ECO bench and model against the frozen position file fail 7 of the 12
runs, so the bench sees the fold. No mutant was drawn on the new line. The
slice's ECO configuration names the ECO layout under ``[files]`` and the
repaired slice under ``[frozen]``; its trial on V4c is in the run record
of the database ECO. The top's ECO configuration still reads the frozen
slice's views.

10. Nested DRC markers
======================

Sign-off's DRC at the top draws the LEF pins of black-box macros only where
they are instances of the top, so the register files inside the slices have
no supply bars in the top's DRC input. The slice's vias from M4 to M5 over
those bars then stand alone, and their 96 nm M4 enclosures break M4.W.3,
which the slice's own run, with the bars drawn, does not report.

``make check-nested-drc`` reads the top's and the slice's final databases
and the top's ``drc/violations.txt``, places every register file's M4 supply
bars through both levels, and passes only when each M4.W.3 marker touches one
of them. A missing file, an unparsed line, a slice or register file that is
not found, or an orientation other than R0, MX, MY and R180 fails it.
``make test-check-nested-drc`` runs it on ``tests/cases/nested_drc_off_bar.txt``,
which adds a marker in the spine, and requires it to fail on that marker.

On T14's base database (sign-off with the files of 47a3707) it passed: 4,789
markers, each on one of the 1,871 bars of the 23 register files of each of
the four slices. It says nothing of the bars' own layout, which the slice's
DRC judges, nor of any other rule.

11. Delivered SDC
=================

The delivered SDC of each level, mode and corner is written from the final
database by ``flow/scripts/write_handoff_sdc.tcl`` (Totnes-BPU integration
notes, section 7.1), which also records the level's own port slacks on the
mode file and the checksums of the netlist and SPEF that it read.
``make check-handoff-sdc`` runs ``scripts/check_handoff_sdc.tcl`` in ``sta``
on each of the 24 files (two levels, frozen and ECO, two modes, three
corners). Each run prints one line an item and fails on any FAIL.

=============  ================================================================
Item           Passes when
=============  ================================================================
files          the SDC, its slacks, the netlist, the SPEF and the Liberty all
               exist; else the run stops
text           every command is an SDC command, with no reference pin, Tcl
               variable, second command or command substitution other than
               the object getters
reference      the slacks file parses, and the views folder's netlist and SPEF
               have the checksums that it records; else the run stops
load           the kit's and the block's Liberty, the netlist and the SPEF load
               without an error or a warning (ASAP7's STA-1212 aside); else
               the run stops
sdc            ``read_sdc`` gives no error and no warning
unconstrained  every setup and hold check of every port is timed (a finite
               slack) in this session, whatever the slacks file says, except
               the clock sources, the ports that the file holds by case
               analysis, and a check that the file cuts by a false path from
               or to that port alone (``set_false_path`` with ``-setup``,
               ``-hold`` or neither and one ``-from`` or ``-to`` port) and
               that the slacks file also reads as not finite, as the mode
               files cut the hold check of ``rst_n``
slacks         the session's ports are those of the slacks file, and each
               port's setup and hold slack is within 1 ps of it; a slack that
               is not finite on either side counts as outside, but for a check
               cut as above
=============  ================================================================

A run that stops without a verdict of its own, or gives no ``slacks``
verdict, is a FAIL. ``make test-check-handoff-sdc`` first requires the
slice's ``func`` and ``shift`` files at FF to pass, then builds four copies of
the slice's views folder in which only one of those files differs, and
requires each to fail on its item.

===============================  ==========================================  ==========
Case                             Fault                                       Item
===============================  ==========================================  ==========
``sources_helper``               ``source /opt/signoff/sdc.tcl`` after the   ``text``
                                 units
``arrival_moved``                every ``-min`` input delay 5 ps later       ``slacks``
                                 (``tests/cases/handoff_sdc_arrival.awk``)
``gates_closed``                 the ``shift`` file without the case         ``unconstrained``
                                 analysis that holds the clock gates' SE
                                 at 0, so the gated registers stop the
                                 clock in OpenSTA
``hold_cut``                     the ``func`` file with                      ``unconstrained``
                                 ``set_false_path -hold -from`` the input
                                 ``blk_hash[0]``, whose hold the level's own
                                 timing times
===============================  ==========================================  ==========

The check compares port slacks only, the worst path through each port; it
does not compare register-to-register paths, which no port budget touches,
nor the constraints file by file.

12. Fabric reset at an hclk edge
================================

``hresetn`` falls asynchronously, so at the ``hclk`` edge where it falls each
register of the AHB slave that samples it may take its reset value or its
next value (Totnes-BPU interface, section 5.2). A two-state simulation never
splits them, so ``tb/bpu_reset_split_tb.sv`` makes each split by hand. It runs
``bpu_registers`` alone in Icarus Verilog 13, with ``clk`` at 1.25 ns and
``hclk`` at 2.5 ns, 0.3 ns apart. A THRESHOLD write of a new value is started,
and at one edge of its transfer ``hresetn`` is still sampled high, so every
register takes its next value. Just after that edge ``hresetn`` falls, the
write data on the bus is inverted, and the registers of the mix are forced to
their reset values and released. ``hresetn`` is released just after the
eighth ``hclk`` edge. THRESHOLD, read on the bus and at the port, must then
hold the value written or the old one (Totnes-BPU interface, section 4.5),
and a new write and read must complete with OKAY.

The mix covers the eleven register bits that sample ``hresetn``: the three
state bits, ``capture``, ``request``, the two bits of ``settle_count``,
``hreadyout``, ``hresp``, ``read_valid`` and ``fabric_reset``. All 2,048 mixes
are run at each edge of the write, from its address phase to its
completion. ``hrdata`` is not in the mix: its reset value and its next value
are both 0 in a write. ``make reset-split`` runs ``scripts/reset_split.sh``,
which fails on a wrong THRESHOLD, a transfer that does not complete, fewer
than four edges cut, a build error, a missing tool or a run longer than 300 s.
``make test-reset-split`` requires the design to pass and
``tests/cases/reset_split_state_gate.sv``, the slave whose hold registers'
clock gate follows the state register's CAPTURE code, to fail on THRESHOLD.

=====================  =========================================================
Item                   Result
=====================  =========================================================
design                 8 edges, 2,048 mixes each, 16,384 runs, all pass, 26 s
bad case               128 runs fail, all at edge 2 (ARM to WAIT), the first
                       with THRESHOLD 0x813 after a write of 0x37ec
=====================  =========================================================

The bench forces registers that the RTL names, so it follows the RTL and not
the specification alone. It cuts writes only; a read cut by the reset can
only change ``hrdata`` in a cycle that the reset itself ends.
