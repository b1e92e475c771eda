=========================================
Run record: slice reshaped to the 4:5 die
=========================================

1. Runs
=======

The slice was reshaped from a 119.826 x 135.0 um core to 108.54 x 149.04 um
at the same area (slice floorplan notes, section 2). Each run below started
from the same synthesized netlist and went through placement with
``make slice-place`` on four threads, with a different arrangement of the
macro columns. HPWL is the detailed placer's final figure, and the
legalization figure is the HPWL that legalization added to the global
placement. WNS is at SS in ``func`` with ideal clocks.

===  ========================================  =========  =============  ========  ==========================
Run  Arrangement                               HPWL (um)  Legalization   WNS (ps)  Global routing
===  ========================================  =========  =============  ========  ==========================
S6   first outline, columns centred            253,327    +23%           +49.7     no overflow, M3 at 55.1%
S7a  columns north, column-sum registers free                            -34.5
S7b  columns north, registers fenced           323,263                   +35.0
S9   S7b with the new tree and constraints     328,343    +53%                     301 overflows, M3 at 76.8%
V1   columns centred                           330,250    +45%
V2   columns south, stores at the column top   293,054    +26%
V3   columns south, stores at the core top     338,087    +46%
===  ========================================  =========  =============  ========  ==========================

2. Column-sum registers
=======================

With the columns against the north edge, the placer pulled the column-sum
registers (``f4_column_sum``) into the south band beside the per-slot adds,
110 um from the taken-bit flops that feed them, and the worst path at
placement missed by 34.5 ps:

.. code-block:: text

   Startpoint: g_position[18].u_position/f3_taken$_DFF_P_
   Endpoint: f4_column_sum[4][59]$_DFF_P_
   ... six BUFx3 along the column, 15.2 um < y < 102.6 um ...
                             -34.5   slack (VIOLATED)

Each column's 80 column-sum registers now join its fence, and placement
closed at +35.0 ps.

3. Legalization and routing
===========================

S9 failed global routing after 30 extra iterations, with 301 overflows left,
most of them horizontal in the south band under columns 0 to 3, where the
per-slot adds, the column sums and the stack entries all cross. Its total
wire length was 486,323 um against 345,345 um in S6. Most of the growth came
in legalization, which moved the fenced cells 53% of their wire length away,
nearly all of it in y (241,589 um against 158,631 um in S6), because the
global placer leaves the fences over-full at some heights.

The arrangement was judged at placement. Columns against the south edge
(V2) gave the least wire. Its stores, aligned with the column tops, reached
down to y = 51.36 um, below the last pins at 61.2 um, so V3 moved them to
the north edge of the core. V3's legalization added 46% again, which shows
that the legalizer's result varies from one placement to the next by more
than the arrangements differ. Both V2 and V3 were taken on to routing.

4. Index-store pin access
=========================

The 64x64 store is 28.0 um high, no whole number of 0.048 um M4 pitches. In
S6 and in the first reshaped runs the stores were stacked 28.0 um apart, so
the second and third stores had every pin off its track (DRT-0418 on all 416
of their pins), and those pins drew 2,746 of S6's 2,757 router markers. The
stores are now stacked on the next pitch, 28.032 um apart. A copy of S6's
global-routed database with the two stores moved up by 32 and 64 nm routed
to zero markers in two detailed-routing sessions (25 markers after the first
seven passes, none at the stores).

5. Clock tree and routing of V3
===============================

V3 was taken on with ``make slice-views`` on eight threads from the files of
commit be16c10 (the slice grid of that commit, and the router's stock pass
limit). The tree met the specification's targets at SS and FF
(``make check-cts-slice``):

.. code-block:: text

   PASS  skew: 38.1 ps over 1786 sinks (at most 40), from 271.6 to 309.7 ps
   PASS  port_spread: 15.0 ps over 276 port registers (at most 20), mean 295.6 ps
   PASS  slew: 53.6 ps at most, at g_position[17].u_position/f3_row[5]$_DFF_P_/CLK (at most 60)

Repair after the tree inserted 899 hold buffers (1,230 in S6) and left setup
at +4.5 ps. Global routing ended without overflow after its extra
iterations, with M3 at 74.7% (55.1% in S6) and 471,486 um of wire (345,345 um
in S6). Repair after global routing reached +0.004 ps, but the incremental
routing of the repaired nets that follows it took the worst path to
-181.5 ps: the column-sum adds of column 4, whose taken-bit flop is clocked
39 ps after the capturing register on the routed tree, with an XNOR2x2 into
36 fF (242 ps of slew) and a BUFx2 into 27 fF on the way.

.. code-block:: text

   Startpoint: g_position[17].u_position/f3_taken$_DFF_P_
   Endpoint: f4_column_sum[4][68]$_DFF_P_
                 331.6  clock network delay (propagated), launch
   10   36.3  242.2  119.9  656.9 ^ _09501_/Y (XNOR2x2_ASAP7_75t_L)
   10   26.5  180.0  174.4  831.3 ^ _09516_/Y (BUFx2_ASAP7_75t_L)
                 292.8  clock network delay (propagated), capture
                            -181.5   slack (VIOLATED)

The reshaped slice therefore needs about a third more wire than the first
outline, and its column strips carry a third more vertical demand. The
legalization of the fenced cells and the spread of the column-sum logic are
the suspected causes. They have not yet been separated, and no placement fix
has been tried. The pin access is not among them: detailed routing cut the
markers to 12,933, 4,079, 3,769 and 590 after passes 0 to 3, none of them at
the index stores.

6. Sign-off of V3
=================

Detailed routing of V3 reached zero markers after pass 8, in 51 minutes on
eight threads, and the layout went on to GDS and the hand-off views.
``signoff run signoff/bpu_slice.toml`` on V3 passed routing, DRC, LVS and
clocks, which S6 had failed, as well as every function, equivalence,
placement, grid, macro, power and constraint check: SIGNOFF OPEN, 25 checks
passed and three open, each in ``signoff/pending``, recorded in
``signoff.csv``. The figures against S6 are given in the table
below.

======================  ===============================  ===============================
Check                   S6 (first outline)               V3 (4:5 outline)
======================  ===============================  ===============================
routing, drc, lvs       2,757 markers, 98 shorts         pass
clocks                  port skew 72.9 ps, slew 120.5    pass
setup at SS             -22.5 ps, 2 endpoints            -127.0 ps, 74 endpoints
hold                    -27.1 ps at FF                   +5.2 ps
electrical              0.53 ns on 145 SE pins           0.556 ns on 193 pins
ir                      1.60% / 1.51%                    0.87% / 0.87%
power                   142.6 mW                         143.8 mW
wire length             309,240 um                       416,820 um
======================  ===============================  ===============================

.. code-block:: text

   fail setup/func/SS: -0.12696 ns (at least 0), g_position[17].u_position/f3_taken$_DFF_P_/QN
        to f4_column_sum[4][68]$_DFF_P_/D; 74 of 6568 endpoints miss, by 2.482 ns in all
   fail slew/func/SS: 193 pins over; worst g_position[11].u_position/_309_/A2 0.556 ns (at most 0.32)
   fail drop/VDD: 0.87 % (at most 0.5), 6.09 mV at clkload0 (67.446, 35.91)

The slew misses sit behind net2176 and its like, long nets of a position
module that repair buffered with a BUFx16f at global routing and that the
detailed router then lengthened. The setup misses are the taken-bit paths of
section 5. Neither has an ECO yet. The IR drop fell from 1.60% to 0.87% with
the same grid. Where the difference comes from was not traced.

7. Legalization of the fenced cells
===================================

The extra wire of sections 3 and 5 was traced on V3's placement databases
with two scripts run in OpenROAD. After global placement every fenced cell
stood inside its fence, and the fences were filled evenly, 40 to 69% in each
10 um band (46% over the whole fence). Between the resized and the legalized
database, the fenced cells had moved 116,650 um in y and 2,915 um in x, and
4,429 of their 6,836 cells more than 10 um; the 17,569 other cells had moved
18,486 um in all. The fence mode of the legalizer, not the density that
global placement left, made V3's 46%.

The fences were then released before legalization instead of after it
(``fence_release.tcl`` as the pre-legalization hook), and V3's resized
database legalized again on three threads:

==============================  ==============  ==================
Figure                          V3 (fenced)     released first
==============================  ==============  ==================
total displacement              134,717 um      8,997 um
largest displacement            67.0 um         6.8 um
HPWL after legalization         343,238 um      243,011 um (+3%)
WNS at SS, ideal clocks         -193.2 ps       -119.1 ps
==============================  ==============  ==================

The WNS figures are those of ``report_timing.tcl`` on the legalized
databases before the repair after the tree, the worst path in both from a
taken-bit flop of column 4 through an INVx1 into 14.3 fF and five buffers
into the column-sum adds. Run V4 takes this change from the floorplan on.

8. Run V4
=========

V4 took the fences' release and the power grid of the specification
(section 9) from the floorplan on, with ``make slice-views`` on six threads
from the files of commit 712f183. The table below sets it against V3.

==================================  ==================  ===================
Figure                              V3                  V4
==================================  ==================  ===================
HPWL after legalization             343,238 um (+46%)   247,250 um (+3%)
setup after the tree's repair       +4.5 ps             +1.9 ps
hold buffers after the tree         899                 1,149
global routing, M3                  74.7%               55.1%
global routing, wire                471,486 um          324,801 um
detailed routing                    0 markers, 51 min   0 markers, 52 min
setup at SS, flow's report          -127.0 ps           -44.8 ps
slew violations, flow's report      193                 26 (worst 347.9 ps)
==================================  ==================  ===================

The detailed router's passes left 5,900 and 896 markers after passes 0 and
1 (V3: 12,933 and 4,079). Both runs shared the machine with other runs, so
the times are not comparable with a quiet machine's.

9. Scan reorder fault
=====================

Sign-off's equivalence check on V4's final database failed, and so did
every workload run on the final netlist:

.. code-block:: text

   fail registers: 10 of 1740 registers' next states differ from the
        synthesised netlist: psum_value[42], psum_value[43], ...
   BENCH FAIL cycle 783 (978.800 ns): pred_taken is 0x0, model 0x8

The same check on the stage databases passed at placement and failed from
the tree on. A comparison of the fan-in cones of the ten registers between
the placed and the tree-stage database, through buffers, found two adder
inputs (an XNOR2 and a MAJ) moved from ``f4_column_sum[1][43]`` to
``f4_column_sum[0][2]``. The first flop was the last of a chain before the
reorder and the second after it. On the way from the old last flop to the
scan output, the first load was a buffer that repair had put on that flop's
output, and it also drove the two adder inputs. The reorder moved that
buffer's input, and with it the functional loads.

The reorder now moves the pin found by going back from the chain's end
through buffers that drive nothing else. V4 was taken again from the tree
with the fix as run V4b, whose tree-stage database passes the equivalence
check. V3's chains did not end behind such a buffer, and its sign-off passed
the same check. The reorder has no bad case of its own for this fault;
sign-off's equivalence check is what found it.

10. Repair stage on V4b
=======================

V4b routed to zero markers in 47 minutes on six threads. Its final report
and sign-off's IR check gave the figures of the first column below. The
repair stage (``make slice-repair``, ``flow/scripts/repair_eco.tcl``) then
ran its first round on the routed database with the flow's extraction.

=============================  =================  ==========================
Figure                         V4b routed         after the first round
=============================  =================  ==========================
setup at SS                    -39.3 ps           -6.2 ps, 1 endpoint
hold at FF                     -3.9 ps            -0.5 ps, 1 endpoint
slew over 320 ps               28 pins            12 pins, worst 388 ps
cells added, resized                              90, 16 (126 nets rerouted)
IR drop, sign-off              0.36% VDD, 0.40%   0.36% VDD, 0.40% VSS
                               VSS
=============================  =================  ==========================

The rerouted nets came out longer than the repair's estimate, so the stage
now repairs slew and capacitance at a 20% margin and runs a second round on
the first round's extraction. Sign-off on the first round's layout found
two faults of the stage itself, besides the misses above:

.. code-block:: text

   fail rules/Min_Area/M5: 288 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it
   fail rules/Corner_Spacing/M3: 1341 in .../routing/violations.txt
   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS
   fail slew/func/TT: 69.322 ps (at most 60), f4_column_sum[1][29]$_DFF_P_/CLK

The script extracted the parasitics before it wrote the database, which
drops the router's patches, and it kept the wires of a net whose port
changed, on which the second round's detailed routing stopped. Both are
fixed. A second round from the first round's database, which lacked the
patches, counted 539,175 markers at 70% of its first routing pass and was
stopped. The first round was then run again from V4b's routed database with
the fixed script (setup margin 10 ps, slew and capacitance margin 20%). It
added 173 cells and resized 28 (+17.9 ps estimated, 2 slew misses left),
and its detailed routing left 2,510 and 151 markers after passes 0 and 1,
then stopped in pass 2:

.. code-block:: text

   [ERROR DRT-1231] Pin g_position\[17\].u_position/_365_/B does not have access point

The stage now destroys the wires of every net on such a pin's cell and runs
the router again, up to four times. On V4b the retry destroyed that cell's
nets, and the second attempt's first pass left 6,142 markers, where the run
stood when this was written. Whether the stage converges on V4b is open.
Sign-off's clock checks were not run on V4b before the repair, so whether
the repair caused the clock-pin slew at TT is not known, and its cause was
not traced.

11. Clock-pin slew and the repair stage's second version
========================================================

The clock pin over 60 ps at TT was traced on V4b's routed database before
the repair, with OpenSTA at TT and SS on the flow's extraction. It was
already there: 69.3 ps at TT and 72.5 ps at SS on ``f4_column_sum[1][29]``.
The tree builder had put that register on a leaf whose buffer stands
26.7 um away, at x = 87.1 um, while the leaf's twelve other registers lie
within 10 um of it and the register itself sits at x = 69.8 um. The next
register pins were at 54.0 ps (SS). Two clock gates (``u_psum_gate``,
``u_address_gate``) share a branch net whose buffer stands 60 um from the
first; their clock pins read 65.3 and 55.2 ps at SS, but sign-off's slew
check counts registers only (1,740 pins).

The repair stage now moves a register whose clock slew at SS exceeds 57 ps
(60 ps over the ratio of SS to TT slew on that pin, 72.5 / 69.3) to the
nearest leaf of the same branch, and gives the registers of a leaf that no
nearer leaf can take a buffer of their own at their centre. On V4b it moved
``f4_column_sum[1][29]`` to a leaf 13.1 um away. When the router stops on a
pin without access point, the stage now destroys every signal wire and
routes again on the kept guides, as the flow's own detailed route does.

Its first round on V4b (files of commit f45e25e) repaired as before (173
cells added, 28 resized, +17.9 ps estimated) and stopped on the same pin in
the same pass (DRT-1231 on ``g_position[17].u_position/_365_/B``), a cell
whose neighbours the repair had not touched. The full route on the kept
guides then left 5,938, 1,052, 700 and 154 markers after passes 0 to 3 and
137 from pass 4 to pass 64. The 137 are M1 and M2 spacing of clock nets and
their root nets' non-default wires against the rails, and cut spacing,
around four BUFx24 tree buffers stacked in adjacent rows at x = 52.38 um
(``clkbuf_2_3_0_clk_regs``, ``clkbuf_2_3_0_store_clk``,
``clkbuf_3_6__f_step_clk``, ``clkbuf_3_6__f_pending_clk``) and the clock
gates beside them; no cell within 1.5 um of them was added, moved or
resized by the repair, and V4b's own route had cleared the same area in
six passes. The full route also lengthened the taken-bit nets: the flow's
report on the round gave setup at SS of -150.7 ps, from the taken-bit flop
of position 7 through an INVx1 into 11.1 fF (123.7 ps of slew) to
``f4_column_sum[1][78]``. The second round repaired that (35 cells added,
29 resized, +11.0 ps estimated) and routed incrementally to zero markers
(567, 89, 86, 8, 6 and 6, then 0). Sign-off's layout, deck and timing groups
on the result (``--only layout,decks,timing``) passed routing, DRC, LVS, IR
drop, hold at every corner and the clock checks, the clock pin included,
and left setup at SS at -56.6 ps on 9 of 6,568 endpoints and one output's
slew at 80.26 ps against 80 ps (``psum_value[66]``):

.. code-block:: text

   fail setup/func/SS: -0.056618 ns (at least 0), f4_column_sum[4][43]$_DFF_P_/QN
        to psum_value[47]$_DFF_P_/D; 9 of 6568 endpoints miss, by 0.191 ns in all
   fail slew/func/SS: 1 pins over; worst psum_value[66] 0.08026 ns (at most 0.08)

The worst path ran through three HB1xp67 cells that the repair had put in
as wire repeaters (``wire4284``, ``wire4283``, ``wire4158``, 172 to 196 ps
of slew). The flow bars every ``*xp*`` cell and the SLVT buffers on its
command line, and each stage applies the list itself; the repair stage read
the database without it and had taken 157 HB delay cells and 11 SLVT
buffers in its two rounds. It now applies the same list.

12. Run V4c: repair margins at global routing
=============================================

V4b met setup at global routing and missed it by 39.3 ps after extraction,
so the estimate that global routing's repair works on is about 40 ps
optimistic on this layout. V4c took V4b's tree-stage database and ran
global routing, detailed routing and the final steps again with the repair
after global routing working to 40 ps of setup and to 20% margins on slew
and capacitance (``grt_margins.tcl`` as the pre-global-routing hook, files
of the commit that adds it), on six threads.

=================================  ==================  ===================
Figure                             V4b                 V4c
=================================  ==================  ===================
setup after GR repair (est.)       about 0 ps          +40.5 ps
cells resized, added there                             32 resized, 5
                                                       added, 122 slew
                                                       buffers
detailed routing                   0 markers,          0 markers,
                                   7 passes            5 passes
setup at SS, flow's report         -39.3 ps            -7.9 ps (TNS -10.4)
slew violations, flow's report     28                  5
=================================  ==================  ===================

V4c's detailed routing left 5,643, 872, 575 and 16 markers after passes 0
to 3. The repair stage then runs on V4c's routed database.

13. Repair stage on V4c and sign-off
====================================

The repair stage ran on V4c's routed database with the files of commit
c9ade97 (barred cells applied, clock-slew moves), on eight threads.

=============================  ==========================  ==========================
Figure                         first round                 second round
=============================  ==========================  ==========================
before (on the last            setup -7.9 ps, hold         setup +20.2 ps, hold
extraction, flow's corners)    -5.0 ps, 5 slew misses      +3.6 ps, 1 slew miss
changes                        42 slew buffers, 77 hold    9 hold buffers
                               buffers, 2 cells resized,
                               f4_column_sum[1][29] moved
                               to a leaf 13.1 um away
detailed routing               1,196, 134, 0 markers       56, 33, 36, 7, 7, 0
pin without access point       none                        none
=============================  ==========================  ==========================

The second round's log counted 0 nets routed again for its 9 hold buffers:
reconnecting a pin already drops the net's wire, and the count took only
the wires that the stage destroyed itself. The router routed those nets;
the count now takes every net with changed pins.

``signoff run signoff/bpu_slice.toml -j 8 --record`` on the result
(``build/signoff/bpu_slice``, figures in ``runs/signoff.csv``) passed 22
checks and every item of slack, clocks, routing, DRC and LVS; its failures
were the pending rows that no longer had anything to hold, since removed.
The one item that fails is an output's slew:

.. code-block:: text

   pass setup/func/SS: 0.021972 ns, g_position[16].u_position/f3_taken$_DFF_P_/QN
        to f4_column_sum[4][58]$_DFF_P_/D
   pass slew/func/TT: 48.481 ps (at most 60); 0 of 1740 pins over
   pass drop/VDD: 0.34314 % (at most 0.5); drop/VSS: 0.401 % (at most 0.5)
   fail slew/func/SS: 1 pins over; worst psum_value[66] 0.08024 ns (at most 0.08)

=============================  ==========================
Figure                         V4c with the repair stage
=============================  ==========================
setup at SS                    +22.0 ps
hold, worst corner             +9.6 ps at FF
clock-pin slew at TT           48.5 ps
port skew at SS                38.7 ps (at most 62.5)
IR drop                        0.34% VDD, 0.40% VSS
wire                           284,261 um
power (workload, TT)           143.3 mW
=============================  ==========================

``psum_value[66]`` is driven by a BUFx6f 11 um from its pin into the top's
24 fF; repair_design does not resize a port buffer, since a repeater on a
two-pin net cannot help. The repair stage now steps such buffers up through
the placement's port-buffer sizes (commit c4c9e64); on V4c's final
database with its extraction that made it a BUFx8 and left no output over
its limit. The stage has not been run again with it.

The project's own checks on the same database (build/bpu_slice pointing at
V4c): ``make scan-shift-slice`` PASS (3 chains of 580 flops, 1,176 cycles),
``make check-layout-slice`` PASS with 13.9% SLVT cells (3,013 of 21,668) and
every pin and wire on M6 or below, and ``make check-cts-slice`` on V4c's
tree (V4b's) PASS: 33.8 ps of skew, 18.5 ps of port spread, 27.2 ps of slew.

14. Second repair of V4c: SIGNOFF PASS
======================================

The repair stage ran again on V4c's routed database with the files of
commit aaf5390, which step up a port buffer whose output is over its
transition limit (``PORT_DRIVE_BUFFERS``), on eight threads in 78 minutes
(``make slice-repair``, build/bpu_slice pointing at V4c). The slice's views
were then written one corner a session (``make slice-views``).

=============================  ==========================  ==========================
Figure                         first round                 second round
=============================  ==========================  ==========================
before (on the last            setup -7.9 ps, hold         setup +20.2 ps, hold
extraction, flow's corners)    -5.0 ps, 5 slew misses      +3.6 ps, no slew miss
changes                        42 slew buffers, 77 hold    9 hold buffers
                               buffers, 1 port buffer
                               stepped up,
                               f4_column_sum[1][29] moved
                               to a leaf 13.1 um away
detailed routing               1,196, 147, 134, 0          56, 33, 36, 7, 7, 0
                               markers
pin without access point       none                        none
=============================  ==========================  ==========================

``signoff run signoff/bpu_slice.toml -j 8 --record`` on the result gave
SIGNOFF PASS: 28 checks passed and six had nothing to judge (frozen,
antenna, rebuilt, levels, faults, record). Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 98 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  drc          3 of 3 items passed, 664 s
   figures: ... cell_area_um2=3068.3 wire_length_um=2.8426e+05 power_mw=143.31
            period_ns=1.25 setup_slack_ns=0.021972 hold_slack_ns=0.00962
   SIGNOFF PASS bpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================  ==========================
Figure                         V4c, first repair           V4c, second repair
=============================  ==========================  ==========================
setup at SS                    +22.0 ps                    +22.0 ps
hold, worst corner             +9.6 ps at FF               +9.6 ps at FF
output slew at SS              80.24 ps at psum_value[66]  79.62 ps at psum_value[20]
                               (fails, at most 80)
clock-pin slew at TT           48.5 ps                     48.5 ps
port skew at SS                38.7 ps                     38.7 ps (at most 62.5)
IR drop                        0.34% VDD, 0.40% VSS        0.34% VDD, 0.40% VSS
power (workload, TT)           143.3 mW                    143.3 mW
verdict                        one item fails              SIGNOFF PASS
=============================  ==========================  ==========================

The worst output now stands 0.38 ps inside its limit, so the slice's
output slew has almost no margin for a change in the top's loads.
