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
  there. The four-state run in Icarus is not written yet, and several RTL files
  still use constructs that Icarus 13 rejects.
* ``hclk`` is exactly twice the ``clk`` period within a run, so the phase
  between the clocks changes only with the seed.
* The exact first cycle after a core reset in which the AHB side accepts a
  transfer is hit only on some seeds.
* The ``both_resets`` run stops fetch before each ``THRESHOLD`` write, so only
  ``core_reset`` cuts blocks in flight.
* Gate-level simulation, coverage, the scan shift simulation and
  equivalence have not been run.
