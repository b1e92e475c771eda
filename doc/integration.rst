===================================
Totnes-BPU integration notes
===================================

1. Block
========

Totnes-BPU is delivered as the hard macro ``bpu`` of 270 x 338 um, with
signals on M1 to M7 and supplies on M8 and M9. Its four slices
(``bpu_slice``, instances ``u_slice0`` to ``u_slice3``) are hardened once and
placed four times, so the chip sees one top-level abstract. The ports,
registers and ordering rules that the core must keep are given in the
interface document (Totnes-BPU interface), and the structure behind them in
the specification (Totnes-BPU specification).

The chip must provide: the loads and drives of section 3, the clocks and
resets of section 4, the tester's control of section 5, the supply at the
bumps of section 6, and, for a DRC of the top's GDS, the register files'
layout or their M4 pin shapes, which the kit does not have (section 7.2).
The delivered SDC files of section 7.1 belong to the layout of their build.

2. Connections
==============

The pins sit on three edges, as the table below shows. The fetch unit and the
branch unit connect to the south and north edges at the spine, and the fabric
to the east edge at the channel between the slice pairs.

=================================  ======  ==============================
Interface                          Edge    Partner
=================================  ======  ==============================
``fetch_*``, ``pred_*``            south   fetch unit
``clk``, ``rst_n``                 south   core clock and reset
``test_mode``, ``scan_*``          south   test access
``upd_*``                          north   branch unit, across the core
AHB-Lite, ``hclk``, ``hresetn``    east    fabric
=================================  ======  ==============================

Every output is driven from a register, except the scan outputs, which come
from the last flip-flop of each chain, and ``fetch_ready`` and ``upd_ready``,
each the AND of its ready register and the core reset synchronizer's output
register (Totnes-BPU interface, section 2.1). The core must keep these rules:

* A tag is not presented again before its prediction has returned, and every
  outcome of a block is sent before its tag is reused (Totnes-BPU interface,
  section 2.5).
* ``test_mode`` and ``scan_en`` are 0 in functional operation.
* The reset lengths of section 4.2 are met.

3. Timing budgets
=================

3.1 Top-level ports
-------------------

The block is timed against the external delays of the specification
(Totnes-BPU specification, sections 7.1 and 7.3), counted from the mean
arrival of each clock at the port registers. The SDC files give one file per
mode, ``constraints/bpu.func.sdc`` for ``func`` and
``constraints/bpu.shift.sdc`` for ``shift``. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS, TT and FF. The maximum delays are given in
the table below. Every port has a minimum delay of 0 ns in both modes.

==================================  =====  ========  =========  ===========  ============
Ports                               Clock  In, func  Out, func  In, shift    Out, shift
==================================  =====  ========  =========  ===========  ============
``fetch_*`` inputs                  clk    0.50 ns              3.0 ns
``fetch_ready``, ``pred_*``         clk              0.55 ns                 3.0 ns
``upd_*``                           clk    0.65 ns   0.65 ns    3.0 ns       3.0 ns
``h*`` (AHB-Lite), ``hresetn``      hclk   1.1 ns    1.2 ns     3.0 ns       3.0 ns
``scan_in``, ``scan_out`` 0 to 14   clk    0.625 ns  0.625 ns   3.0 ns       3.0 ns
``scan_in``, ``scan_out`` 15        hclk   0.625 ns  0.625 ns   3.0 ns       3.0 ns
``scan_en``                         clk    held 0               3.0 ns on
                                                                each clock
``test_mode``                       clk    held 0               held 1
==================================  =====  ========  =========  ===========  ============

In ``func`` the ports without an interface of their own get half the ``clk``
period. Because the last chain holds the ``hclk`` flip-flops, ``scan_in[15]``
and ``scan_out[15]`` are timed against ``hclk`` with that same budget. In
``shift`` every port has 3.0 ns of the 10 ns period against the clock of its
chain. ``scan_en`` reaches the flip-flops of both clocks and has its 3.0 ns
against each, and the paths that it starts on one clock and ends on the other
are bounded at one shift period, 10 ns. No path from ``test_mode`` is timed,
because it is held in both modes.

``rst_n`` is asserted at any time and enters through its synchronizer. It is
timed from the pin with no outside delay and bounded at one ``clk`` period,
1.25 ns, like a crossing. The ``clk`` and ``hclk`` domains meet only in the
register crossing, which is bounded at 1.25 ns without clock latency in both
modes.

Sign-off drives every input, the clocks included, from a
``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF, the load that the
outputs are rated for. The chip must load no output with more than 10 fF.
Every input other than the clocks loads its driver with at most 10 fF, so
that its input buffer stands at the pin.

3.2 Slice ports
---------------

The slices are timed at their own pins before the top is built on their
views. Their budgets count from the mean clock arrival at the slice's port
registers, the capture registers of ``stk_*``, ``blk_*`` and ``trn_*`` and
the launch registers of ``psum_value``. They are set in
``constraints/bpu_slice.sdc``, which ``bpu_slice.func.sdc`` and
``bpu_slice.shift.sdc`` read, and the slice's sign-off configurations
(``signoff/bpu_slice.toml`` and ``eco/bpu_slice.eco.toml``) give the same
figures as ``[[timing.port]]`` entries. The budgets and loads are given in the
table below. For an input the load is the most that the pin may put on its
``BUFx4_ASAP7_75t_R`` driver.

===============================  ========  =========  =========  ==========  =====  ==========
Ports                            In, func  Out, func  In, shift  Out, shift  Load   Transition
                                                                                    at SS
===============================  ========  =========  =========  ==========  =====  ==========
``stk_*``, ``blk_*``, ``trn_*``  0.45 ns              3.0 ns                 10 fF
``init_*``, ``rst``              0.45 ns              3.0 ns                 10 fF
``test_mode``, ``scan_en``       0.45 ns              3.0 ns                 10 fF
``scan_in``                      0.45 ns              3.0 ns                 10 fF
``psum_value``                             0.80 ns               3.0 ns      24 fF  80 ps
``scan_out``                               0.80 ns               3.0 ns      20 fF
===============================  ========  =========  =========  ==========  =====  ==========

In ``func`` both test controls are held at 0, and in ``shift`` ``test_mode``
is held at 1. Their budgets apply only where a control is free.

The functional budgets come from the F2 and F4 paths (Totnes-BPU
specification, section 7.2). In F2 the spine spends about 0.40 ns from the
stack register's clock to the slice edge, and the slice has
1.25 - 0.04 - 0.40 - 0.05 = 0.76 ns for two XOR levels, the row mux, the wire
to the farthest macro and the macro's 50 ps setup. The farthest address pins
are about 180 um of Manhattan wire from the stack pins, so three gate levels,
the wire and the setup take about 0.30 ns of the 0.76 ns. In F4 the slice's
output register and its wire to the edge take about 0.40 ns, which leaves the
spine 0.81 ns for the F5 add and select.

The output loads are the largest that the top's extracted wires put on a pin
of any slice instance in the first routed top, 21.4 fF on a partial sum and
17.5 fF on a scan output, with about 10% added for the 4:5 outline. Into
24 fF a BUFx2 takes 107 ps at SS and a BUFx6f 54 ps. The spine's F5 paths
cannot spare the difference, so the partial sums must switch within 80 ps at
the pin, which takes a BUFx6f or stronger. The inputs are held to 10 fF as at
the top. In ``shift`` every port has 3.0 ns of the 10 ns period (Totnes-BPU
specification, section 7.3).

4. Clocks and resets
====================

4.1 Clocks
----------

The block has two clocks, as the table below shows. ``hclk`` is asynchronous
to ``clk``.

=========  ======  =================  ============  =========================
Clock      Edge    Functional period  Shift period  Uncertainty (setup, hold)
=========  ======  =================  ============  =========================
``clk``    south   1.25 ns            10 ns         40 ps, 8 ps
``hclk``   east    2.5 ns             10 ns         75 ps, 75 ps
=========  ======  =================  ============  =========================

The uncertainty in the table is all that the block's sign-off allows for the
jitter of each clock at its pin. In ``shift`` both clocks run at 100 MHz and
each is the shift clock of its own chains. The scan-shift testbench drives
both from one 100 MHz clock.

``clk`` enters at the south edge and runs up the spine as a trunk to the
centre, and from there to a buffer beside each slice's clock pin (Totnes-BPU
specification, section 8.2). Register banks with an enable are clocked
through the clock-gate wrapper ``bpu_clock_gate``, an ASAP7 ICG cell with
``test_mode`` on its test enable.

4.2 Resets
----------

Every register has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. The two resets are given in the table below.

===========  ======  ============================================  ==================
Reset        Domain  Entry                                         Minimum length
===========  ======  ============================================  ==================
``rst_n``    clk     two-stage synchronizer ``bpu_sync``,          16 ``clk`` cycles
                     bypassed when ``test_mode`` is 1
``hresetn``  hclk    used directly; release timed with the         8 ``hclk`` cycles
                     AHB-Lite input budget, fall bounded at one
                     ``hclk`` period
===========  ======  ============================================  ==================

``rst_n`` may be asserted and released at any time, asynchronously to both
clocks, and must stay low for its minimum length with both clocks running
(Totnes-BPU interface, section 5.1). When ``test_mode`` is 1 it selects the
``rst_n`` pin in place of the synchronizer's output, so the tester drives the
core reset directly. ``hresetn`` may be asserted asynchronously to ``hclk``
and must be released synchronously to ``hclk`` (Totnes-BPU interface,
section 5.2). The slices take the registered core reset on their ``rst``
pins.

The minimum lengths are derived from the worst return of the register
handshake to idle, 15 ns (Totnes-BPU specification, section 6.3).

5. Scan
=======

Every flip-flop is on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``, as the table below shows (Totnes-BPU specification,
section 6.7). Chains never mix clocks, so no lock-up latch is needed. A full
shift takes 689 cycles.

========  ======  ==========================================  ==============
Chains    Clock   Route                                       Flip-flops
========  ======  ==========================================  ==============
0 to 11   clk     spine segment of 108 or 109, slice chain    688 or 689
12 to 14  clk     spine                                       689
15        hclk    spine                                       72
========  ======  ==========================================  ==============

Chain 3s + k starts with a segment of spine flip-flops, which ends at
``scan_in[k]`` of ``u_slice<s>``, and goes on through that slice's chain k to
``scan_out[3s + k]``. Each slice has three ``clk`` chains of 580 flip-flops.
Each chain is reordered by clock leaf after the clock tree is built, and the
order of its flip-flops for pattern generation must be taken from the
hand-off netlist.

The ASAP7 scan flop (SDFH) has only a QN output, and the stitch joins QN to
the next SI with nothing between them, so every flip-flop inverts. A chain
whose count of flip-flops and inverters is odd returns its input inverted.
``make scan-shift-top`` lists the parity of each chain on the final
databases.

The tester must hold ``test_mode`` at 1 through the whole test. It opens
every clock gate and bypasses the reset synchronizer. No path from it is
timed, and it must settle before the first shift. ``scan_en`` is 1 while
the chains shift and 0 in the capture cycles between shifts, which run on the
shift clocks. Sign-off and the scan-shift testbench take ``rst_n`` and
``hresetn`` high while the chains shift, and the tester must hold them so.
The chip must bring out the
16 scan inputs and outputs, ``test_mode`` and ``scan_en`` to the tester, and
run both clocks at 10 ns in test.

6. Physical
===========

6.1 Outline and keep-out
------------------------

The block measures 270 x 338 um. The slices sit in two columns on either side
of a 48 um spine, with a 12 um channel between the north and south pairs and
a 22 um band along the north edge. The north-east corner, from x = 250 um and
y = 318 um to the die corner, holds a 20 x 20 um keep-out for the core's
droop monitor. It is free of cells and of signal and supply wires on M1 to
M7, and the block's M8 and M9 straps cross it.

6.2 Supplies
------------

The block runs from one supply at 0.7 V nominal (Totnes-BPU specification,
section 9.1). The rails and their pins are given in the table below, with
strap centres in die coordinates and n counting from 0.

=====  ======  =========  =========================
Rail   Use     Pins       Strap centres
=====  ======  =========  =========================
VDD    power   M9 straps  x = 4.554 + 6n um
VSS    ground  M9 straps  x = 1.554 + 6n um
=====  ======  =========  =========================

The top grid adds M7 to M9 over the whole die, and M8 and M9 carry supplies
only. The straps of those two layers are given in the table below, each row
a pair of VSS and VDD straps. The lower layers are given in the
specification (Totnes-BPU specification, section 9.3).

=====  ==========  ==========  ==========  ========  =====================
Layer  Direction   Width (um)  Pitch (um)  Gap (um)  Placement
=====  ==========  ==========  ==========  ========  =====================
M8     horizontal  2.0         6.0         1.0       whole die
M9     vertical    2.0         6.0         1.0       whole die, the pins
=====  ==========  ==========  ==========  ========  =====================

The static drop is budgeted at 2.5% per rail (17.5 mV), of which 0.5%
(3.5 mV) is inside a slice and 2.0% (14 mV) at the top. The budget is
counted from the feed points of section 6.3 and leaves out the drop of the
chip's own grid up to the bumps. The grids are sized for 593 mW
(847 mA) for the whole block.

6.3 Bumps
---------

Each rail is fed from its own 40 um bump grid on the M9 straps, with a 16 um
square bump footprint (Totnes-BPU specification, section 9.3). The bumps
that sign-off assumes are given in the table below, as bump centres in die
coordinates.

=====  ====================  ====================  ===========
Rail   First bump (um)       Last bump (um)        Bumps
=====  ====================  ====================  ===========
VDD    x = 44.554, y = 20    x = 244.554, y = 300  6 x 8 = 48
VSS    x = 25.554, y = 40    x = 225.554, y = 320  6 x 8 = 48
=====  ====================  ====================  ===========

Each bump feeds every strap of its rail under its footprint, three straps a
bump, at four points 4 um apart. A bump carries about 18 mA on average and
20 mA over a slice. The chip grid must feed M9 at these bumps. The points are
held in ``signoff/bpu.bumps.toml``, written by ``make bump-sources``, and
``make check-bump-sources`` fails when they differ from the points of the
final top.

7. Hand-off views
=================

The block is handed off as the views in the table below. The slice's LEF and
Liberty views are the partition abstracts on which the top is placed, routed
and signed off, and they are delivered with the top's.

=====================  =================================  ==============================
View                   Slice                              Top
=====================  =================================  ==============================
layout (GDS)           ``bpu_slice.gds``                  ``bpu.gds``
abstract (LEF)         ``bpu_slice.lef``                  ``bpu.lef``
Liberty at SS          ``bpu_slice_slow.lib``             ``bpu_slow.lib``
Liberty at TT          ``bpu_slice_typical.lib``          ``bpu_typical.lib``
Liberty at FF          ``bpu_slice_fast.lib``             ``bpu_fast.lib``
slice Liberty                                             ``bpu_slice_slow.lib``,
                                                          ``bpu_slice_typical.lib``,
                                                          ``bpu_slice_fast.lib``
netlist                ``bpu_slice.v``                    ``bpu.v``
parasitics (SPEF)      ``bpu_slice.spef``                 ``bpu.spef``
SDC, ``func``          ``bpu_slice.func.slow.sdc``,       ``bpu.func.slow.sdc``,
                       ``bpu_slice.func.typical.sdc``,    ``bpu.func.typical.sdc``,
                       ``bpu_slice.func.fast.sdc``        ``bpu.func.fast.sdc``
SDC, ``shift``         ``bpu_slice.shift.slow.sdc``,      ``bpu.shift.slow.sdc``,
                       ``bpu_slice.shift.typical.sdc``,   ``bpu.shift.typical.sdc``,
                       ``bpu_slice.shift.fast.sdc``       ``bpu.shift.fast.sdc``
registers of each      ``*.sdc.registers``                ``*.sdc.registers``
SDC's mean arrival
port slacks of each    ``*.sdc.slacks``                   ``*.sdc.slacks``
SDC's layout
port-register latency  ``bpu_slice_slow.latency``,
                       ``bpu_slice_typical.latency``,
                       ``bpu_slice_fast.latency``
=====================  =================================  ==============================

The top's folder holds the slice's Liberty views on which the top was built,
so that the top's netlist can be timed from that folder and the kit alone.

Each build writes these files into a folder of its own under ``build/``, as
the table below shows.

======  ==========================================  =====================================
Build   Slice                                       Top
======  ==========================================  =====================================
frozen  ``build/bpu_slice/views/``,                 ``build/bpu/views/``,
        ``make slice-views``                        ``make top-views``
ECO     ``build/bpu_slice/views_eco/``,             ``build/bpu/views_eco/``,
        ``make eco-slice-views``                    ``make eco-top-views``
======  ==========================================  =====================================

Each Liberty view is written in a session of its own with one corner loaded,
because with several corners loaded the fast view was written with the slow
clock-to-output. The views are written in the functional mode from
constraints without a driving cell (``constraints/bpu_slice.views.sdc`` and
``constraints/bpu.views.sdc``), because the view writer counts a driving
cell into every arc. Clocks are propagated with no source latency, so every
arc counts from the clock pin and holds the level's own tree. The views keep
the derates of their level's sign-off. Both levels leave ``test_mode`` and
``scan_en`` free in their views, as the place-and-route flow does, and the
arcs of a view cover its functional and scan paths together. The
slice's latency files hold the count, mean, least and greatest clock latency
in ps of the registers that capture ``stk_*``, ``blk_*`` and ``trn_*`` and
launch ``psum_value``, on which the top balances its trunk.

In each LEF the obstruction of every occupied layer covers the whole
outline, so that the abstract keeps its layers, pins and size through a
repair or an ECO. The top's LEF leaves the keep-out of section 6.1 out of its
M1 to M7 obstructions (two rectangles a layer), so that the chip can use it. The ECO slice's LEF must equal the frozen slice's, and
``make eco-slice-views`` stops otherwise, because the top keeps its layout.
The ECO top is the frozen top's routed database timed again on the ECO
slice's views, repaired only where it misses a limit, with the ECO slice's
GDS merged in.

The run that built each view is recorded in the run table (Totnes-BPU
runs), and the headers of the SDC files name it with its commit. Release
1.0's views came from the end-to-end ``make signoff`` on commit cefe0d0
(E2E-S, E2E-SE, E2E-T and E2E-TE); earlier views were built stage by stage
(V4c-R2, V4c-E, T16-R, T16-E).

7.1 Delivered SDC
-----------------

The flow and sign-off read the mode files in ``constraints/``. Those count
each port budget from the mean clock arrival at the level's registers, and
take it, as they are read, from the sign-off tool's SDC helper and the
layout loaded in the session. A chip team has neither, so the delivered SDC
files are written from the final database instead, one for each mode and
corner: the mode file is read on the final layout with that corner alone,
the constraints are written out, and the register nearest the mean, which
the mode file names as a reference pin, is replaced by its clock arrival.
The late arrival is added to each ``-max`` delay and the early one to each
``-min`` delay, as the timer takes them. The files hold SDC commands only,
in ps and fF, and read no other file.

The mean is taken over every register clock pin of the clock but the
register files' and the clock gates', at the corner of the file. Each
file's header gives the clock's mean, the count of registers, the reference
register and its early and late arrival; ``*.sdc.registers`` lists the
registers. The arrival values belong to one layout: they change with every
new layout of the level, a repair or an ECO included, and the files of one
build must not be mixed with the views of another.

In ``shift``, ``test_mode`` holds the SE pin of every ASAP7 clock gate at 1,
and OpenSTA then passes no rising edge through the gate, which would leave
every register behind it untimed. The ``shift`` files therefore hold the SE
pin of each clock gate at 0 by case analysis on its leaf pin, as the header
says. The gate then passes the clock as its enable allows, and since the
enable is not constant, every gated register is timed with the gate's clock
arrival, as it is when ``test_mode`` opens the gate. The case is set before
the mode file is read, so that the mean and the reference register of a
``shift`` file are taken over the gated registers too, as sign-off takes
them; the writer stops if the reference register that the mode file took is
not the one nearest the mean in the session that writes the file. The
``func`` files need no such line, since ``test_mode`` is 0 there.

``make check-handoff-sdc`` loads each delivered SDC, at both levels, frozen
and ECO, in a plain ``sta`` session that reads the netlist, SPEF, Liberty
views and SDC from the views folder and only the kit's cell and register-file
Liberty from outside it. It fails on a command that is not an SDC command, a
reference pin, a Tcl variable, an error or a warning in loading, on any
port check that the session leaves unconstrained, the clock sources, the
ports held by case analysis and a port check that the file and the level's
own timing both cut by a false path on that port alone (the hold check of
``rst_n``) aside, and on any port whose setup or hold slack
differs by more than 1 ps from the level's own timing on the mode file,
which the writer records beside each file (``*.sdc.slacks``, with the
checksums of the netlist and SPEF it read). ``make test-check-handoff-sdc``
shows it fail on a file that sources the helper, on a file whose ``-min``
input delays were moved by 5 ps, on a ``shift`` file without the clock
gates' case analysis, and on a ``func`` file that cuts the hold check of an
input that the level's own timing times.

7.2 Register files without layout
---------------------------------

The kit's register files ``fakeregfile_128x64`` and ``fakeregfile_64x64``
have a LEF and a Liberty model but no layout. The slice's GDS therefore holds
no shapes for its 23 register files, and the top's GDS none for the 92 inside
its four slices. The slice's vias from M4 to M5 that land on a register
file's vertical M4 supply bars keep their 96 nm M4 enclosures, which merge
with the bars once these are drawn.

A DRC of the delivered top GDS on its own, with the kit's deck, therefore
reports markers of M4.W.3 (an M4 vertical width may not be an even integer
multiple of the minimum width) on those enclosures: 4,705 on release 1.0's
top (E2E-T), all on the M4 supply bars of the register files inside the
slices. The slice's own DRC, which draws the register files' LEF pins,
reports none. The markers disappear once the register files' layout, or
their M4 pin shapes from the LEF, are merged into the GDS. The chip must
provide that layout, or merge the pin shapes, before it takes the top's DRC
as clean.

``make check-nested-drc`` confirms each marker's place: it reads the top's
and the slice's final databases and the top DRC's ``violations.txt``
(``build/signoff/bpu/drc/``), places every register file's M4 supply bars
through both levels, and passes only when each M4.W.3 marker touches one.
Its verdict line gives the count of markers, slices, register files and
bars (release 1.0: ``4705 M4.W.3 markers, each on a M4 supply bar of
fakeregfile_* inside 4 slices``), and any marker off a bar is named with
its place. Sign-off's DRC row of the top stays open for this reason
(``signoff/pending``).

8. Figures on the register-file model
=====================================

The register files ``fakeregfile_128x64`` and ``fakeregfile_64x64`` have one
Liberty model, at the typical corner, which is read at SS, TT and FF alike.
Sign-off takes 5% OCV on cells and nets and 10% on the macros, whose timing
view is typical only (Totnes-BPU specification, section 6.1). Every timing
figure on a path to or from a register file is therefore an estimate. This
holds at both levels and in the slice's Liberty views, whose input arcs hold
the paths from a slice pin to a register file. The register files' power in
the IR drop is their own Liberty power with 1.6 mW added for each 128x64 and
0.8 mW for each 64x64 macro (Totnes-BPU specification, section 9.1), and it
is an estimate too.
