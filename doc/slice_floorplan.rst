==========================
Totnes-BPU slice floorplan
==========================

1. Design
=========

The slice partition ``bpu_slice`` is laid out for 20 positions, the size
chosen in the specification (Totnes-BPU specification, section 2). Its 20
``fakeregfile_128x64`` weight macros stand in five columns of four, turned MY
so that their pins face the east edge, which faces the spine. Each column has
a logic strip on its pin side. The three ``fakeregfile_64x64`` index-store
macros are stacked at the north end of the east strip with their pins facing
west, and the slice pins sit on the east edge at the south end. Signals are
routed on M2 to M6, and the supplies leave the slice on M6.

Column 0 holds positions 0 to 3 and stands next to the east strip. Column 4
holds positions 16 to 19 at the west edge. Within a column, depth 0 is at the
south end.

2. Outline
==========

The core is sized for 54% utilization of the netlist cells and the macros at
the floorplan stage, with the core height set by the macro columns. The
derivation is given in the table below.

=====================================  ======================  ==========================
Item                                   Value                   Source
=====================================  ======================  ==========================
logic cells after synthesis            2,283.7 um2             16,684 cells
scan flops over plain flops            114.7 um2               1,573 x 0.0729 um2
spare gates and their ties             13.0 um2                125 cells
cells in all                           2,411.4 um2
weight macros                          5,617.9 um2             20 x 8.36 x 33.6 um
index-store macros                     702.2 um2               3 x 8.36 x 28.0 um
cells and macros                       8,731.6 um2
core area at 54%                       16,169.6 um2            8,731.6 / 0.54
core height                            135.00 um               500 rows, column 134.4 um
core width                             119.826 um              16,169.6 / 135, 2,219 sites
die                                    121.986 x 137.160 um    core and 1.08 um a side
=====================================  ======================  ==========================

The utilization is 53.98% on these figures, 54.9% with the 5,091 tap and
endcap cells and 56.6% after placement, where repair has added buffers. Note
that the outline is 24 um wider than the 98 um planned for 16 positions, so
the die width of the top level follows from it.

3. Columns and strips
=====================

Columns stand 19.386 um apart, a macro width and an 11 um strip rounded up to
the site grid. Every macro has a 2 um halo, in which no row is cut, and its y
position is a multiple of the 0.048 um M4 pitch, so that every macro pin is on
an M4 track. The column positions are given in the table below.

======  ===========  ================  ===================
Column  Positions    Macro x (um)      Fence x (um)
======  ===========  ================  ===================
0       0 to 3       78.624            88.992 to 92.448
1       4 to 7       59.238            69.606 to 73.062
2       8 to 11      39.852            50.220 to 53.676
3       12 to 15     20.466            30.834 to 34.290
4       16 to 19     1.080             11.448 to 14.904
======  ===========  ================  ===================

The macros of a column sit at y = 1.344, 34.944, 68.544 and 102.144 um. The
index-store macros sit at x = 112.536 um and y = 51.744, 79.744 and
107.744 um, which leaves the east strip 33.9 um wide.

4. Placement
============

The cells of each column's position modules are fenced into the 3.456 um of
its strip next to the macro pins, and the column sums are placed freely in the
rest of the strip. Without the fences the placer put the taken-bit flops
(``f3_taken``) next to the stack pins, 80 um from the column sums they feed,
and every failing path started there (206 ps short at SS). The fences hold
for global and detailed placement only. Cells that repair or the spare-gate
script add inside a fence join it before detailed placement, and the fences
are removed afterwards, so that the clock tree and later repair are not
pushed out of the strips.

Fences change the placer settings as follows. The timing-driven mode is off,
because it diverged with fences (GPL-0305). Global placement stops at 20%
overflow, because the cells outside the fences settle near 17%, and
detailed placement may move a cell up to 100 um across and 50 um up or down.
The last run moved cells 1.7 um on average and 48 um at most.

5. Pins
=======

The 410 slice pins are on M4 at the east edge, every second track from
y = 2.028 um to 41.292 um, which keeps them clear of the index store. They are
grouped from south to north as follows: ``psum_value``, ``scan_out``,
``clk``, ``rst``, ``init_*``, ``test_mode``, ``scan_en``, ``scan_in``,
``blk_*``, ``trn_*`` and ``stk_entry``, each bus in bit order. The pins are
fixed, so the flow's own pin placer leaves them where they are.

6. Power grid
=============

The grid has no ring. Its M6 straps are the supply pins of the slice, and the
top level joins them from M7. The straps are given in the table below.

======  ==========  ==========  ===========  ======  ============================
Layer   Width (um)  Pitch (um)  Offset (um)  Grid    Purpose
======  ==========  ==========  ===========  ======  ============================
M1, M2  0.018       0.54        0            core    rails along the rows
M5      0.120       5.40        0.300        core    vertical straps
M6      0.288       5.40        0.513        core    horizontal straps and pins
M5      0.120       2.16        0.300        macro   straps over each macro
======  ==========  ==========  ===========  ======  ============================

The macros have their supply pins as M4 bars across the whole macro. The
denser M5 straps over each macro join these bars to the M6 straps. The grid
has no via above M6, which is where the deck needs a wider cut pitch, so no
cut pitch is set here.

7. Scan and spare gates
=======================

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of
the same drive, with SE on ``scan_en``. After global placement the 1,573 scan
flops are ordered along serpentine bands from the south-east corner and split
into two chains, from ``scan_in[0]`` and ``scan_in[1]`` to ``scan_out[0]`` and
``scan_out[1]``, 786 and 787 flops long. The tie that the RTL left on each
scan output is removed, and each scan port gets its own buffer. Because SDFH
has only an inverted output, every chain inverts at each flop. No chain may
end on the first stage of a synchronizer (``*stage1*``), and the slice has
none.

Beside the row-index logic of each column (the mean place of the cells that
drive its macros' read addresses) four each of XOR2, XNOR2, NAND2, NOR2, INV
and BUF are placed, 24 gates in all. Their inputs are tied low by one tie cell
per column, and all are marked dont_touch.
