======================================================
Run record: aliasing ECO on the routed slice database
======================================================

1. Stage
========

``make eco-slice`` folds each stack entry's taken bit into bit 6 of its row
(Totnes-BPU specification, section 10) on the routed and repaired slice
database, and writes the flow variant ``eco``. Its steps are given in the
table below. Each runs in an OpenROAD or Yosys session of its own, on 4
threads.

===========  ============================================================  ==========================
Step         Work                                                          Result
===========  ============================================================  ==========================
synthesis    the patched RTL, which sign-off's ``equiv`` compares with     ``1_2_yosys.v``
fold round   one XOR2 a position, spare or new, incremental global and     ``6_1_fill_fold.odb``,
             detailed routing of the changed nets, antennas, fill,         ``6_eco_fold.spef``,
             extraction                                                    hold and slew lists
hold round   hold buffers ahead of each endpoint that the fold round       ``6_1_fill.odb``
             left short of the hold margin, a repeater on each net of
             the fold over its slew limit, routed as above
report, GDS  the flow's own ``do-6_report`` and ``do-gds``                 ``6_final.*``
===========  ============================================================  ==========================

Row bit 6 of a position is the XOR2 or XNOR2 of the entry's hash bit and
the registered address part. The fold gate is put on the address input of
that gate, so that the hash bit's path, which sets the row's arrival, gains
nothing and the row gate keeps its loads, the row mux and the index store.
The taken bit is taken from a buffered copy, never from the pin's own net,
which must stay within 10 fF.

The positions with the least setup slack choose first, each the free XOR2
spare of its own column with the least wire out from the row gate and back,
plus the wire from the taken net. Setup is projected from the start's
extraction by the change that placement estimates give. Where a spare would
leave less than 60 ps, a new fold gate of the spare's cell is put beside the
row gate (``taken_fold_6``), and where even that stays short, a ``BUFx4f``
at the taken pin drives it alone (``taken_repeater``). Only new cells move
in legalization. Both rounds bar the flow's barred cells
(``DONT_USE_CELLS``) before any insertion or repair. The stage stops with
``FLW-1110`` when a column has fewer free XOR2 spares than positions, and it
is redone when the content of its start database, parasitics, constraints,
script, configuration or RTL changes.

After its extraction the fold round lists two kinds of loss for the hold
round. An endpoint that fell below the 10 ps hold margin and lost more than
1 ps gets ``BUFx2`` hold buffers until the margin is met. A net of the fold
(address part, taken copy or fold output) that went over its slew limit
gets a ``BUFx4f`` halfway from its driver to the mean of its loads, which
takes every load. The driver is not resized, because a larger cell would
have to move in legalization. Slew misses on other nets are only named.

``make test-eco-slice`` takes one XOR2 spare of column 0 before the fold
round (``tests/cases/eco_spare_taken.tcl``) and writes under
``$(ECO_SLICE_WORK)/cases``. The round must stop before any change. On the
copy of V4c's repaired database, with the final script, it did:

.. code-block:: text

   pass: Column 0 has 3 free XOR2x1 spares for 4 positions

2. Trial on V4c
===============

The trial ran on copies of V4c's repaired database (``repair/6_final.odb``
and ``6_final.spef`` of the rerun that finished at 17:59), with
``ECO_SLICE_ODB``, ``ECO_SLICE_SPEF`` and ``ECO_SLICE_WORK`` on the command
line, the patched sources in a copy of their own (``ECO_DIR``), and the files
of commit dc13631 with this stage's files as recorded here. The hold round
ran at commit b251fff, which changed nothing that the stage reads.

The fold round ran with the script before its slew step. It used a spare at
every position and put the taken net of position 14 over its slew limit.
The first hold round was stopped after 9 minutes and the slew step added.
Its list was written by the same code on the fold round's own database and
extraction, and the hold round was run again by hand with the final script,
followed by the report and GDS steps of ``make eco-slice``.

The timing of the whole slice at each step is given in the table below,
from the extraction of each step read at SS and FF.

========================  ===============  ====================  ====================
Figure                    Start (V4c)      After the fold round  After the hold round
========================  ===============  ====================  ====================
setup at SS               +21.97 ps        +18.84 ps             +18.50 ps
hold at FF                +9.62 ps         +4.12 ps              +9.28 ps
slew misses at SS         0                3                     0
capacitance misses        0                0                     0
spares used                                20 XOR2 of 20         20 XOR2 of 20
cells added                                0                     4
markers after each pass                    699, 41, 32, 3, 2,    49, 22, 21, 1, 1, 0
                                           1, 1, 0
========================  ===============  ====================  ====================

The worst setup stays on the column-sum registers, which the fold does not
reach. ``f4_column_sum[1][59]`` went from +22.24 to +18.50 ps, most likely
through nets that the router moved on its own, as on V4b. That path was not
traced. The cells added are three ``BUFx2`` hold buffers and one ``BUFx4f``
slew repeater, and no antenna diode was needed. The flow's own final report gives +18.50 ps of setup and
+7.14 ps of hold on the ECO layout, against +21.97 ps and +7.56 ps on the
start, with no slew or capacitance miss in either.

The row paths through the fold are given in the table below, with setup
projected before routing and both slacks taken through the row gate's output
at the start and after the fold round.

========  ====================  =========  ============  ===========  ===========  ==========
Position  Spare                 Projected  Setup before  Setup after  Hold before  Hold after
========  ====================  =========  ============  ===========  ===========  ==========
0         ``spare_0_XOR2x1_0``  148.7      298.6         119.8        27.3         38.5
1         ``spare_0_XOR2x1_2``  174.5      303.6         151.8        22.7         35.1
2         ``spare_0_XOR2x1_1``  137.0      272.8         109.0        24.1         24.2
3         ``spare_0_XOR2x1_3``  114.5      305.4         82.2         30.0         32.0
4         ``spare_1_XOR2x1_1``  146.2      296.1         147.3        39.0         40.8
5         ``spare_1_XOR2x1_0``  154.2      290.1         136.0        43.9         45.2
6         ``spare_1_XOR2x1_2``  83.2       272.1         111.9        45.6         45.3
7         ``spare_1_XOR2x1_3``  159.9      308.6         161.9        25.0         25.2
8         ``spare_2_XOR2x1_1``  141.9      316.7         122.3        38.1         38.2
9         ``spare_2_XOR2x1_0``  279.6      357.1         237.2        20.7         20.8
10        ``spare_2_XOR2x1_3``  266.3      364.1         251.3        14.7         15.6
11        ``spare_2_XOR2x1_2``  172.3      289.6         208.1        33.6         46.6
12        ``spare_3_XOR2x1_3``  226.7      337.3         195.2        13.5         13.7
13        ``spare_3_XOR2x1_2``  233.7      345.3         239.7        15.5         15.5
14        ``spare_3_XOR2x1_1``  237.3      327.2         204.2        34.3         34.0
15        ``spare_3_XOR2x1_0``  164.1      285.2         171.1        26.6         39.7
16        ``spare_4_XOR2x1_0``  126.3      224.8         153.3        31.5         31.0
17        ``spare_4_XOR2x1_3``  209.1      299.4         171.4        11.2         14.2
18        ``spare_4_XOR2x1_1``  147.8      264.9         165.3        56.4         67.4
19        ``spare_4_XOR2x1_2``  250.6      281.6         262.1        60.6         58.0
========  ====================  =========  ============  ===========  ===========  ==========

All slacks are in ps. The routed setup lay between 42.4 ps below (position 9)
and 35.8 ps above (position 11) its projection, against 33.9 ps below on V4b
and up to 52 ps below on V3, so the 60 ps margin stands. The least setup on
a row path is 82.2 ps (position 3).

The fold round left one endpoint short of hold and one net over its slew
limit. The taken bit of position 19 reached its ``f3_taken`` register with
4.1 ps of hold slack at FF, below the 10 ps margin, where the start had
18.1 ps. The taken net of position 14 (``net346``) runs 150 um from its
input buffer ``input347``, a ``BUFx2`` at the east edge, to its loads at
x = 32 um, and with the spare's input it went past the 320 ps limit at SS:

.. code-block:: text

   g_position[14].u_position/f3_taken$_DFF_P_/D  320.00  331.28  -11.28 (VIOLATED)
   g_position[14].u_position/_497_/A     320.00  327.90   -7.90 (VIOLATED)
   spare_3_XOR2x1_1/B                    320.00  323.38   -3.38 (VIOLATED)

The hold round mended both:

.. code-block:: text

   [INFO FLW-1127] g_position[19].u_position/f3_taken$_DFF_P_/D: hold 18.1 ps before the fold, 4.1 ps after it, 18.8 ps with 3 hold buffers, setup 540.1 ps
   [INFO FLW-1134] net346: 3 loads behind a BUFx4f_ASAP7_75t_R at (66.5, 79.1) um
   [INFO FLW-1111] After the hold round, extracted: setup 18.5 ps, hold 9.3 ps, 0 slew and 0 capacitance violations

The repeater stands at (66.5, 79.1) um, so that ``input347`` drives half the
wire and the repeater the rest with the three loads. The taken bit of
position 19 reached its register with 42.3 ps of hold after the round.

3. Checks
=========

Sign-off's ``equiv``, ``rtl`` and ``frozen`` checks ran on a copy of
``eco/bpu_slice.eco.toml`` whose [files] name the trial's results and whose
[frozen] start is the copy of V4c's repaired database, with the patched
sources of ``make eco-sources``. All three passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  frozen       8 of 8 items passed, 98 s
           note: logic: frozen.except allows 23 changes
   PASS  rtl          7 of 7 items passed, 210 s
           note: not a full proof: 49 of 8676 compare points rest on 20000 random cycles (psum_value[100], psum_value[101], psum_value[102] and 46 more)
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=88

``make eco-diff`` between the copy of V4c's repaired database and the ECO
layout passed. Every change lies in the index logic, a spare, a repair
buffer or fill, and the three loads behind the slew repeater keep their
source through it (``rebuffer``):

.. code-block:: text

   PASS  instance  added    buffer         4
   PASS  instance  rewired  index         20
   PASS  instance  rewired  rebuffer       3
   PASS  instance  rewired  spare         20
   PASS  net       added    new           24
   PASS  net       rewired  index         40
   info  index logic changed in 20 of 20 positions
   info  19 nets routed again with the same pins
   PASS: 129 changes, every one allowed (11.9 s)

The whole sign-off, ``signoff run`` on the same copy with ``-j 4``, took
19.5 minutes with a peak of 6.7 GB. It passed 29 checks, found four not
applicable (antenna, rebuilt, levels, faults) and failed one, ``record``,
because ``runs/signoff.csv`` has no row for a run of the ECO copy:

.. code-block:: text

   pass setup/func/SS : 0.018497 ns (at least 0), g_position[6].u_position/f3_taken$_DFF_P_/QN to f4_column_sum[1][59]$_DFF_P_/D
   pass hold/func/FF : 0.009277 ns (at least 0), g_position[5].u_position/f3_row[1]$_DFF_P_/QN to g_position[5].u_position/f4_row[1]$_DFF_P_/D
   pass slew/func/SS : 0 pins over; worst psum_value[20] 0.07962 ns (at most 0.08)
   pass drop/VDD : 0.34257 % (at most 0.5), 2.4 mV at clkbuf_2_3_0_address_clk (50.49, 45.09)
   pass drop/VSS : 0.40129 % (at most 0.5), 2.81 mV at clkbuf_macro_5 (31.59, 100.44)
   pass cells_added : 4 (at most 20)
   error run : runs/signoff.csv has no row for eco_v4c: run once with --record, and commit it
   SIGNOFF FAIL eco_v4c (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Routing, DRC and LVS passed with 0 violations, the clock slew at TT was
48.5 ps and the port skew at SS 38.4 ps, and the slice drew 143.3 mW.

The [frozen] table of ``eco/bpu_slice.eco.toml`` is quoted below.

.. code-block:: toml

   [frozen]
   start  = "build/bpu_slice/results/asap7/bpu_slice/repair/6_final.odb"
   keep   = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
   except = ["g_position[*].u_position.u_weights.u_macro", "g_store[*].u_store.u_macro"]
   reason = "the aliasing fix folds each stack entry's taken bit into bit 6 of its row, which every weight macro reads and every index store writes"

Ports, pins, pin order and outline must stay for the top to take the ECO
slice without a new floorplan. The clock tree stays because the stage adds
no flop and touches no clock net, and placement because only new cells
move in legalization. The logic check is kept with exactly the 23 macros
whose inputs the fix changes excepted: the read address of the 20 weight
macros and the write data of the three index stores. Its ``listed`` item
fails on an except that matches no change. The netlist and the base layers
are not kept. The fold rewires 20 row gates and spares on every run, and
the hold buffers and any new gate take sites of fill. On the earlier V4b
trial, with every item kept, ``netlist`` failed with 49 changes and
``base_layers`` with 39 fill cells gone, and the seven kept items passed.

4. New fold gates
=================

No position of V4c needs a new fold gate at the 60 ps margin, so that path
was run on its own. The fold round ran on a copy of V4c's routed database
before its repair stage (``base/6_final.odb``, setup -7.9 ps) with
``ECO_SLICE_SETUP_MARGIN=120``, and with the script before its slew step. Positions 3 and 6 then got a new ``XOR2x1``
beside their row gates and gave their spares back, and no repeater was
needed. The two positions are given in the table below, with slacks in ps.

========  ==============  ===============  ==============  ===========
Position  Spare distance  Spare projected  Gate projected  Gate routed
========  ==============  ===============  ==============  ===========
3         34.9 um         114.6            241.1           234.0
6         33.7 um         83.8             122.8           158.9
========  ==============  ===============  ==============  ===========

The round routed to 0 markers in six passes (623, 81, 74, 3, 3, 0) in
63 minutes with a peak of 10.4 GB, and listed two endpoints for the hold
round at 9.5 and 9.95 ps. ``make eco-diff`` against the same start passed
112 changes, among them ``added fold 2``, and sign-off's ``frozen`` check
passed all eight items with the [frozen] table above. The diff was also run
on an unrouted fold at a 250 ps margin, with 17 new fold gates and 10
repeaters, which passed, and on a copy of it with one fold gate renamed and
one repeater made an ``INVx2``. That copy failed on both cells and on their
nets, as quoted below. With the allowance as it stood before the ``fold``
and ``repeater`` classes, the 250 ps fold failed on all 27 new cells.

.. code-block:: text

   FAIL  instance  added    other     g_position\[3\].u_position/taken_fold_5  XOR2x1_ASAP7_75t_L at (87.912, 42.12) R0
   FAIL  instance  added    other     g_position\[6\].u_position/taken_repeater  INVx2_ASAP7_75t_R at (108.81, 36.99) MX
   FAIL: 9 of 30603 changes lie outside the allowance (15.7 s)

5. Time and memory
==================

The times and peaks of the V4c trial are given in the table below, on 4
threads, with two other routing jobs running beside it for most of the time.

=====================  ==========  ==================  ===========
Step                   Wall time   Detailed route      Peak memory
=====================  ==========  ==================  ===========
synthesis              2 min
fold round             52 min      44.5 min, 8 passes  11.3 GB
hold round             53 min      46.1 min, 6 passes  11.1 GB
report and GDS         3 min
=====================  ==========  ==================  ===========

Each detailed route swept the whole slice, however few nets it had to route,
so the stage takes close to two hours whenever the hold round has work. The
``equiv``, ``rtl`` and ``frozen`` checks took 3.5 minutes together and the
ECO diff 12 s.

6. Earlier trial on V4b
=======================

The first trial ran on copies of V4b's routed database before its repair
stage, without the barred cells. That database missed setup on 11
column-sum registers (-39.3 ps) and hold on six input-port registers
(-3.9 ps), which the stage left as they were. Every position took a spare,
and the hold round added 7 buffers. The timing of the whole slice after each
round is given in the table below, extracted and read at both flow corners.

====================  ==========  ============  =========  ===========  ===========
Step                  Setup (ps)  Setup misses  Hold (ps)  Slew misses  Cells added
====================  ==========  ============  =========  ===========  ===========
start                 -39.3       11            -3.9       28
after the fold round  -38.5       11            -3.6       24           0
after the hold round  -38.9       11            -4.5       24           7
====================  ==========  ============  =========  ===========  ===========

The routed setup of the row paths lay between 33.9 ps below and 35.9 ps
above its projection, and the least was 102.3 ps (position 3). The fold
round's detailed route took 58 minutes (728, 93, 88, 8, 5, 4, 4 and 0
markers) and the hold round's 44 minutes (58, 38, 39, 1, 1 and 0). The
stage took 2 h 0 min with a peak of 12.7 GB. Sign-off's ``equiv`` (6 of 6
items) and ``rtl`` (7 of 7, with 47 of 8,676 compare points on random
cycles) passed, and ``make eco-diff`` passed 151 changes.

The hold round comes from that trial. Its first extraction put the write
data of the index store that holds the taken bit of position 10
(``g_store[1].u_store/u_macro/wdata_in[23]``) at -3.6 ps of hold, where the
start had 41.1 ps. In V4b the router had given the taken net ``net289``
27.2 fF and 61 ps of wire, and the store's hold rested on it. Once the net
gained the spare's input and was routed again, it came out at 16.8 fF with
17 ps of wire, which placement estimates did not foresee. Two hold buffers
brought it to 34.0 ps, and three more endpoints on the taken nets of
positions 10, 11 and 15 took one to three buffers each.

7. Run for the record
=====================

``make eco-slice`` then ran end to end with the files of 1fdecae, on the
signed-off slice database itself (V4c with the repair stage, files of
aaf5390), in the slice's own build folder. The start was named on the
command line (``ECO_SLICE_ODB`` and ``ECO_SLICE_SPEF`` at
``repair/6_final.*``), because the repair stage's script has changed since
V4c was repaired, and ``make slice-repair`` would otherwise have repaired the
slice again first. ``make eco-slice-views`` followed with the same start,
and the LEF that it wrote equals the frozen slice's. The stage made the
trial's changes exactly: 20 spares, 4 cells added, the same markers in each
pass, and the same slack after each round.

.. code-block:: text

   [INFO FLW-1111] Before the change: setup 22.0 ps, hold 9.6 ps, 0 slew and 0 capacitance violations
   [INFO FLW-1113] The fold used 20 spares, added 0 cells, resized 0 and moved 0; 45 routed nets are routed again
   [INFO FLW-1111] After the fold, extracted: setup 18.8 ps, hold 4.1 ps, 3 slew and 0 capacitance violations
   [INFO FLW-1113] The hold round added 4 cells; 2 routed nets are routed again
   [INFO FLW-1111] After the hold round, extracted: setup 18.5 ps, hold 9.3 ps, 0 slew and 0 capacitance violations

``make eco-diff`` between the signed-off database and the ECO layout passed
129 changes, each in the index logic, a spare, a repair buffer or fill:

.. code-block:: text

   PASS  instance  added    buffer         4
   PASS  instance  rewired  index         20
   PASS  instance  rewired  rebuffer       3
   PASS  instance  rewired  spare         20
   PASS  net       added    new           24
   PASS  net       rewired  index         40
   info  index logic changed in 20 of 20 positions
   PASS: 129 changes, every one allowed (13.3 s)

The whole sign-off, ``signoff run eco/bpu_slice.eco.toml -j 6 --record``,
took 13.2 minutes beside the top's detailed route and gave SIGNOFF PASS
under the frozen slice's locked limits, with its figures written to
``runs/signoff.csv`` as ``bpu_slice.eco``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  rtl          7 of 7 items passed, 742 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 792 s
   figures: ... power_mw=143.31 period_ns=1.25 setup_slack_ns=0.018497 hold_slack_ns=0.009277 ...
   SIGNOFF PASS bpu_slice.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of the frozen slice and its ECO are compared in the table below.

=======================  ==================  ==================
Figure                   Frozen (V4c-R2)     ECO
=======================  ==================  ==================
setup at SS              +22.0 ps            +18.5 ps
hold at FF               +9.6 ps             +9.3 ps
synthesized cells        16,699              16,803
cells added                                  4 (at most 20)
wire length              284,260 um          285,369 um
power                    143.3 mW            143.3 mW
=======================  ==================  ==================

8. Open points
==============

- The record run started from the signed-off database by name, not through
  ``make slice-repair``, whose stamp no longer matches the committed repair
  script. A run of ``make signoff`` from a clean checkout repairs the slice
  with the committed script and runs the ECO on that result.
- The slew repeater has mended one net. Its place halfway between driver and
  loads is a rule of thumb, and the driver itself is never resized.
- The trial used all 20 XOR2 spares. A later change of this kind on the ECO
  layout has the XNOR2, NAND2, NOR2, INV and BUF spares only, or new cells.
- The new fold gate was routed once, on V4c's database before its repair
  stage. The taken-bit repeater has run only unrouted. It loads the pin's
  own net with a ``BUFx4f`` input, and the 10 fF input load of the pin was
  not checked for that case.
- The routed setup of a spare came out up to 42.4 ps below its projection
  (position 9), which leaves 17.6 ps of the 60 ps margin.
- The trial's ECO configuration had no load entries for ``psum_*`` (24 fF)
  and ``scan_out*`` (20 fF), which the slice's own sign-off configuration
  has, so its sign-off timed those outputs into 10 fF. Both entries are in
  ``eco/bpu_slice.eco.toml`` since. On a copy with them, ``slack`` and
  ``electrical`` passed with the same figures (worst partial-sum slew
  79.6 ps at SS against 80 ps).
- The worst setup fell by 3.7 ps and the worst hold at FF by 0.3 ps, on
  endpoints that the fold does not reach. The stage does not mend such
  drift, and it warns only of endpoints that it turns into misses.
- The hold round costs a whole detailed route of about 45 minutes, whatever
  the number of endpoints or nets it changes.
- When the router finds a pin without an access point, the stage destroys
  every signal wire and routes again in the same session. That path has not
  run on V4b or V4c. The repair stage has since left the same approach,
  which routed all of T14 again (8,535 markers after pass 0), for a new
  session that routes the nets around the pins first.
- The whole sign-off of the trial failed only its ``record`` item. The run
  for the record (section 7) wrote its own rows.
