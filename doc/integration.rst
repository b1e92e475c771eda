===================================
Totnes-BPU integration notes
===================================

1. Block
========

Totnes-BPU is delivered as a hard macro of 270 x 338 um with signals on M1 to
M7 and supplies on M8 and M9. Its four slices are hardened once and placed four
times, so the chip sees one top-level abstract. The ports, registers and
ordering rules that the core must keep are given in the interface document
(Totnes-BPU interface).

2. Connections
==============

The pins sit on three edges, as the table below shows. The fetch unit and the
branch unit connect to the south and north edges at the spine, and the fabric
to the east edge at the channel between the slice pairs.

=====================================  ======  ====================================
Interface                              Edge    Partner
=====================================  ======  ====================================
``fetch_*``, ``pred_*``, ``clk``,      south   fetch unit, core clock and reset
``rst_n``, ``test_mode``, ``scan_*``
``upd_*``                              north   branch unit, across the core
AHB-Lite, ``hclk``, ``hresetn``        east    fabric
=====================================  ======  ====================================

The core must keep these rules:

* ``rst_n`` low for at least 16 ``clk`` cycles with both clocks running, and
  ``hresetn`` low for at least 8 ``hclk`` cycles, released synchronously to
  ``hclk``.
* A tag is not presented again before its prediction has returned, and every
  outcome of a block is sent before its tag is reused.
* ``test_mode`` and ``scan_en`` are 0 in functional operation.

3. Timing
=========

The block is timed against the external delays of the specification
(Totnes-BPU specification, section 7.1), counted from the mean arrival of each
clock at the port registers. The SDC files in ``constraints/`` give one file per
mode (``func`` and ``shift``). The ``clk`` and ``hclk`` domains meet only in the
register crossing, which is bounded by a maximum delay of one ``clk`` period.

4. Physical
===========

The north-east corner holds a 20 x 20 um keep-out for the core's droop
monitor, free of cells and of signal and supply wires on M1 to M7. The chip
grid must feed M9 at a 40 um bump pitch for each rail. The static drop inside
the block is budgeted at 2.5% per rail, of which 0.5% is inside a slice.

The block's M9 straps are 1.6 um wide at a 20 um pitch, VDD and VSS
alternating every 10 um. Sign-off assumes bumps with a 16 um square
footprint, VDD bumps centred on VDD straps from x = 14.054 um and y = 20 um,
and VSS bumps on VSS straps 30 um to the east and 20 um to the north of
them, each on its own 40 um grid. Each bump feeds the strap under it at four
points 4 um apart (``signoff/bpu.bumps.toml``, written by ``make
bump-sources``).
