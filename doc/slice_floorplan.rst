==========================
Totnes-BPU slice floorplan
==========================

1. Design
=========

The slice partition ``bpu_slice`` is laid out for 20 positions, the size
chosen in the specification (Totnes-BPU specification, section 2). Its 20
``fakeregfile_128x64`` weight macros stand in five columns of four against
the north edge of the core, turned MY so that their pins face the east edge,
which faces the spine. Each column has a logic strip on its pin side, and a
band below the columns holds the per-slot adds and the partial-sum
registers. The three ``fakeregfile_64x64`` index-store macros are stacked at
the north end of the east strip with their pins facing west, and the slice
pins sit on the east edge at the south end. Signals are
routed on M2 to M6, and the supplies leave the slice on M6.

Column 0 holds positions 0 to 3 and stands next to the east strip. Column 4
holds positions 16 to 19 at the west edge. Within a column, depth 0 is at the
south end.

2. Outline
==========

The core is sized for 54% utilization of the netlist cells and the macros at
the floorplan stage. Its height is set by the macro columns and a band for
the per-slot adds, and its width by the area, so that the top meets about 4
wide by 5 high. The derivation is given in the table below.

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
core height                            149.04 um               552 rows, column 134.4 um
core width                             108.54 um               16,169.6 / 149.04, 2,010 sites
die                                    110.70 x 151.20 um      core and 1.08 um a side
=====================================  ======================  ==========================

The utilization is 53.98% on these figures. The scan swap of the frozen netlist replaces 1,740 flops, 167 more than the count in the table, which adds 12.2 um2 (0.14% of the core). The die measures 16,737.8 um2,
within the 16,800 um2 of the limits. The first full layout used a
119.826 x 135.0 um core of the same area, which made the top 0.95 wide for
each unit of height. The reshaped core is 11 um narrower and 14 um taller, so
the slice's spine-facing edge grows to 151.2 um and two slices, the 48 um
spine, the 12 um channel and the 22 um north band give a 270 x 338 um die.

3. Columns and strips
=====================

Columns stand 18.36 um apart, a macro width and a 10 um strip on the site
grid. Every macro has a 2 um halo, in which no row is cut, and its y position
is a multiple of the 0.048 um M4 pitch, so that every macro pin is on an M4
track. The column positions are given in the table below.

======  ===========  ================  ===================
Column  Positions    Macro x (um)      Fence x (um)
======  ===========  ================  ===================
0       0 to 3       74.520            84.888 to 88.344
1       4 to 7       56.160            66.528 to 69.984
2       8 to 11      37.800            48.168 to 51.624
3       12 to 15     19.440            29.808 to 33.264
4       16 to 19     1.080             11.448 to 14.904
======  ===========  ================  ===================

The macros of a column sit at y = 15.696, 49.296, 82.896 and 116.496 um, so
the columns end 0.024 um below the north edge of the core and leave a
14.6 um band at the south end. The index-store macros sit at x = 101.25 um against the north edge of the
core, at y = 66.0, 94.032 and 122.064 um, which leaves the east strip
26.7 um wide.

4. Macro pin access
===================

The signal pins of both register files are 0.024 um squares on M4 at the
macro's pin edge, on every third M4 track in ``fakeregfile_128x64`` and on
every second track in ``fakeregfile_64x64``, which leaves 0.072 um between
neighbouring pins. The router reaches such a pin by an M4 wire on the pin's
own track, so every macro stands at a y position that is a multiple of the
0.048 um M4 pitch. The weight macros are 33.6 um high, a whole number of
pitches, but the index-store macros are 28.0 um high and are therefore
stacked 28.032 um apart.

Stacked at their 28.0 um height, the second and third index-store macros had
their pins 0.016 and 0.032 um off the tracks. The router could then reach
those 416 pins only through a V4 via at the pin, whose M4 enclosure, joined
to the pin, formed a shape 0.040 um high. That shape counts as wide metal and
needs 0.072 um to the next pin, against the 0.056 um left, and the vias of
neighbouring pins broke the V4 cut spacing and M5 end-of-line rules as well.
``make check-pin-access-slice`` checks that a minimum-width wire on a track
of each macro pin's layer fits inside the pin.

5. Placement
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

6. Pins
=======

The 410 slice pins are on M4 at the east edge, every third track from
y = 2.028 um to 60.924 um, which keeps them clear of the index store. Every
third track leaves two free tracks between pins, so that the top's cells
near the slice pins are spread over 59 um of the edge. They are
grouped from south to north as follows: ``psum_value``, ``scan_out``,
``clk``, ``rst``, ``init_*``, ``test_mode``, ``scan_en``, ``scan_in``,
``blk_*``, ``trn_*`` and ``stk_entry``, each bus in bit order. The pins are
fixed, so the flow's own pin placer leaves them where they are.

7. Power grid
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

8. Scan and spare gates
=======================

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of
the same drive, with SE on ``scan_en``. After global placement the 1,740 scan
flops are ordered along serpentine bands from the south-east corner and split
into three chains of 580, from ``scan_in[k]`` to ``scan_out[k]``. The tie that
the RTL left on each scan output is removed, and each scan port gets its own
buffer. Because SDFH has only an inverted output, every chain inverts at each
flop. No chain may end on the first stage of a synchronizer (``*stage1*``),
and the slice has none.

Beside the row-index logic of each column (the mean place of the cells that
drive its macros' read addresses) four each of XOR2, XNOR2, NAND2, NOR2, INV
and BUF are placed, 24 gates in all. Their inputs are tied low by one tie cell
per column, and all are marked dont_touch.
