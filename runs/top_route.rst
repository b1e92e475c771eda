============================
Run record: top to GDS at SS
============================

1. Run
======

Run T8 took the top from synthesis to GDS (``make top-final
SLICE_VIEW_SOURCE=cts TOP_CORES=6``) at commit 9196916 of the RTL, with the
F5 margin built from two sign sums. The top started before the slice was
routed, so it was placed, given its tree and routed on the slice's views
from the slice's clock-tree database (``make slice-cts-views``), with
estimated wires inside the slice. The slice's routed GDS (run S6) was merged
at the end, and sign-off reads the routed slice's hand-off views.

===================================  ===========================================
Step                                 Result
===================================  ===========================================
placement, new F5 logic on T7's      -36.9 ps, 570 endpoints, all from the slice
budget-only abstract                 partial sums (``make top-place-timing``)
placement on the tree-stage views    not timed on its own
slice trunk                          3 delay buffers, 7.9 ps off after 2 rounds
hold repair after the tree           3,304 buffers, setup +0.6 ps, hold +9.8 ps
global route                         no overflow, 7.6% of the resources used
hold repair after global route       201 buffers
detailed route                       7,636 markers after pass 0, stopped there
===================================  ===========================================

2. Clock tree
=============

The register files' clock pins hang on the register tree as in the slice,
and the slices' clock pins are taken off before the tree and driven from the
clock port by a trunk of their own (``flow/bpu/slice_trunk.tcl``). Its
arrival plus the slice view's clock-pin latency is balanced against the
mean arrival at the spine's registers:

.. code-block:: text

   [INFO FLW-0983] Round 0: slice pins 210.5 ps + latency 275.3 ps against registers 366.6 ps, off by 119.2 ps
   [INFO FLW-0983] Round 1: slice pins 161.6 ps + latency 275.3 ps against registers 429.0 ps, off by 7.9 ps
   [INFO FLW-0984] Slice trunk balanced with 3 delay buffers

The view's latency is the midpoint of its earliest and latest register
(216.8 and 333.8 ps at SS), so registers at the late end of the slice, the
partial-sum flops among them, launch late against the spine.

3. Routing
==========

The first detailed pass ran 20 minutes on 6 threads and left 7,636 markers,
2,217 of them M2 end-of-line keep-outs and 1,510 rechecks. In an earlier
start the second pass had reached 40% after 17 minutes, so this run stops
after pass 0 to reach GDS. Routing of the top is open.

4. Sign-off and flat timing
===========================

``signoff run signoff/bpu.toml`` on T8 (recorded in ``signoff.csv``) passed
18 checks and failed 11, with the figures in the table below. ``structure``
(24 unread inputs) and ``crossings`` (203 crossings with no entry) were then
answered with ``[[allow]]`` and ``[[crossing]]`` entries and pass in runs of
those checks alone. The other nine are rows of ``signoff/pending``.

===============  ======================================================
Check            Result
===============  ======================================================
slack            setup -72.8 ps at SS in ``func`` (455 of 8,595
                 endpoints), hold -7.4 ps at FF (11 scan inputs)
clocks           clock slew 171.2 ps at TT against 60 ps on 23 pins
electrical       slew 0.41 ns against 0.32 ns on 6 pins at SS
macros           the slice LEF of the layout (tree stage) differs from
                 the hand-off LEF on the Vt layers' obstructions
routing          7,636 markers
drc, lvs         markers from the same, and 412 shorts
ir               10.0% on VDD and 12.5% on VSS against 2.0%
levels           the slice's own run does not pass
===============  ======================================================

Equivalence with the synthesized netlist, the RTL comparison, gate-level
simulation of every run, the bench, coverage, mutants, the grid, placement
and power passed. The top drew 593.3 mW in the workload, each slice
counting with its own run's 142.6 mW.

Flat timing (``make flat-timing``) linked both levels' final netlists with
each slice instance's SPEF. It passed annotation and clocking in every
session, setup in ``shift`` mode (+486.5 ps) and hold at SS (+14.1 ps), and
failed setup at SS in ``func`` mode (-40.3 ps, 95 endpoints) and hold at FF
(-27.1 ps, 19 endpoints inside the slices, as in the slice's own run). The
worst setup path runs from a slice's partial-sum flop, whose clock arrives
at 461.4 ps, to a per-tag entry clocked at 337.5 ps:

.. code-block:: text

   Startpoint: u_slice0/psum_value[17]$_DFF_P_
   Endpoint: u_tag_table.g_entry[2].entry_data[15]$_DFF_P_
                         461.4  461.4   clock network delay (propagated)
        20.8  129.9   67.1  612.6 v u_slice0/output539/Y (BUFx2_ASAP7_75t_R)
                         337.5 1587.5   clock network delay (propagated)
                               -40.3   slack (VIOLATED)

The 124 ps of skew against the path comes from balancing the trunk on the
slice's mean latency. The slice's output buffer (BUFx2 into 20.8 fF) adds
about 100 ps. Both are for the next pass: balancing on the partial-sum flops
and a stronger output drive.

The scan shift simulation passed all 16 chains (10,398 flops) on the final
top with the final slice, and the layout targets passed (spine SLVT 5.8%,
channel 11.928 um, keep-out empty on M1 to M7).

5. Runs T12 and T13 on the 4:5 die
==================================

T12 placed, gave a tree to and routed the reshaped top on V3's routed views,
with the power grid of the specification (section 9) and the scan chains
reordered by clock leaf. It was stopped in the second pass of detailed
routing, when V4 replaced V3. T13 is the same top on V4's routed views, with
the scan reorder's fix (slice reshape record, section 9), both from the
files of commit 2434d43 and on eight threads. Its tree-stage database
passes sign-off's equivalence check. The figures are given in the table
below.

=================================  ===========================  ===========================
Figure                             T12 (V3's views)             T13 (V4's views)
=================================  ===========================  ===========================
slice trunk                        2 delay buffers, 4.4 ps off  3 delay buffers, 5.9 ps off
setup after the tree's repair      -20.8 ps (tree)              +2.6 ps (tree)
hold buffers after the tree        1,641                        1,540
global routing                     no overflow, 9.20%           no overflow, 9.14%
hold buffers after global routing  107                          97
detailed routing, pass 0           8,523 markers                8,420 markers
later passes                       stopped in pass 1            1,337, 853, 44, 5, 5
=================================  ===========================  ===========================

T13's first pass took 25 minutes. Its markers were mostly end-of-line
keep-outs and rechecks on M2 (2,361 and 1,447), as in T8, and they cleared
in the next passes, so they came from the first pass's order and not from
crowding. The five that were left after the fourth and fifth passes are
shown below from the router's report after pass 5. All five are M3 wires
of scan-enable buffers and of one signal net against the supply straps'
via stacks in the spine (x from 126.7 to 146.8 um).

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:scan_enable_0_803074 net:VSS
           bbox = (134.8920, 126.5990) - (134.9100, 126.6130) on Layer M3
   violation type: Short
           srcs: net:net2705 net:VDD
           bbox = (127.1160, 103.6630) - (127.1220, 103.6970) on Layer M3

T13 was stopped in its seventh pass to free the machine for the slice's
last runs, so the top has no routed database, GDS or sign-off run on the
4:5 die yet. The slice views that T13 was built on differ from V4b's
final views in the abstract's obstruction boxes (72 nm at the south edge),
so the top must be built again on the final views in any case.

T14: clock slew of the top's tree
=================================

Sign-off's clock-slew limit of 60 ps at TT was checked on T13's tree-stage
database with OpenSTA at TT and placement parasitics (clock pins of
registers and register files, by leaf net). 34 of 3,532 pins were over, on
five nets:

=================================  =====  ======  =========  ==========
Net                                Sinks  Macros  Span (um)  Slew (ps)
=================================  =====  ======  =========  ==========
``clknet_4_0__leaf_clk_regs``      8      2       54.2       163.3
``slice_clk`` (trunk to slices)    4      4       95.0       134.7
``clknet_4_1__leaf_clk_regs``      12     4       48.3       109.4
``clknet_4_15__leaf_clk_regs``     7      0       4.9        79.9
``clknet_2_3_0_u_fetch.f0_clk``    8      0       120.5      78.4
=================================  =====  ======  =========  ==========

The slice trunk had only a buffer at the clock port and one at the centre
of the slice pins: 178 um of wire gave the centre buffer's input 146.8 ps,
and its 95 um net to the four slice pins 134.7 ps. The register files' clock
pins hung on the nearest leaves of the register tree. T14 (V4b's base
views with the abstract's obstructions widened to the outline; files of
commit 7307b81) adds repeaters at most 60 um apart on the trunk and a buffer
beside each slice's clock pin (``slice_trunk.tcl``), and a buffer of its own
beside each register file's clock pins, driven from the net above its leaf
(``macro_clock_buffer.tcl``). On T14's tree-stage database the register
files' nets read 34.5 to 35.3 ps, the trunk left the top five, and two
nets stayed over:

=================================  =====  ==========  ==========
Net                                Sinks  Span (um)   Slew (ps)
=================================  =====  ==========  ==========
``clknet_4_15__leaf_clk_regs``     7      86 from     80.7
                                          its buffer
``clknet_2_3_0_u_fetch.f0_clk``    8      122.6       78.6
=================================  =====  ==========  ==========

The first leaf's buffer stands at x = 160.1 um in the spine and its seven
registers, of the AHB-Lite register block, at x = 246 um in the channel
between the east slices; the second drives two fetch-mask registers at
y = 7 um and six fetch-tag registers at y = 118 to 127 um. The repair stage
now moves such registers to a nearer leaf of their branch, or gives them a
buffer of their own at their centre; on T14's tree-stage database that
moved the seven to ``clknet_leaf_18_clk`` (11 um) and put the six behind a
new buffer. T14's tree inserted 1,443 hold buffers (T13: 1,540) and its
repair after the tree left -2.9 ps of setup and +10.1 ps of hold with
estimated wires; global routing had no overflow (9.35%) and added 77 hold
buffers.

T14's detailed routing, on six threads beside the slice's runs, left 8,553,
1,221, 834, 45, 9 and 8 markers after passes 0 to 5 (T13: 8,420, 1,337,
853, 44, 5 and 5); pass 0 took 34 minutes and pass 1 about 50. From pass 4
on, a pass ran on one thread for about ten minutes. The router's report
after pass 5 holds the same kind of marker as T13's: M3 wires of
scan-enable leaf nets (17 pins each, no non-default rule) and of three
signal nets against the supply via stacks of the spine's M5 straps.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:scan_enable_0_183022 net:VSS
           bbox = (115.8480, 93.1190) - (115.8660, 93.1330) on Layer M3
   violation type: Short
           srcs: net:net3364 net:VDD
           bbox = (267.1680, 156.0430) - (267.1740, 156.0770) on Layer M3

The run went on after this was first written: pass 6 left 8 markers again
and pass 7 cleared them, so T14 routed to zero markers in 4 hours 29 minutes
(16,143 s, 444% CPU on four threads, 18.6 GB peak), and the flow wrote its
final database and GDS. The markers of passes 4 to 6 were therefore a slow
end of the search, not a fault of the grid, and the spine's via stacks were
left as they are.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:30:46, elapsed time = 04:22:57, memory = 16987.79 (MB), peak = 18577.18 (MB)

Sign-off's timing group on T14's base database, with V4b's base views of
the slice (``signoff run --only timing``), gave the figures below; the
flow's own final report read -19.93 ps of setup (TNS -285.3 ps).

==========================  ============================================================
Item                        T14 base, sign-off timing
==========================  ============================================================
setup at SS                 -19.35 ps, 39 of 8,599 endpoints, slice partial sums to
                            the per-tag entries (``u_slice2/psum_value[14]``)
output setup at SS          -17.3 ps, ``scan_out[5]`` from ``u_slice1/scan_out[2]``
hold                        +5.1 ps
clock-pin slew at TT        70.0 ps on 7 of 3,438 pins (the AHB-Lite registers in the
                            east channel)
data slew at SS             0.363 ns on 4 scan inputs of the per-tag entries (0.32 ns)
==========================  ============================================================

The repair stage takes these on the routed database (section below).

T14: repair stage and the pin without access point
==================================================

The repair stage ran on T14's routed database with V4c's final views of
the slice. Its first round (files of aaf5390, four threads) moved the
seven AHB-Lite registers in the east channel to ``clknet_leaf_18_clk``
(9.9 to 12.3 um from its buffer, from about 90 um), added 11 slew buffers
and 50 hold buffers and resized 19 cells, and estimated +10.5 ps of setup
and +10.0 ps of hold before routing. Its detailed route stopped in the
first pass:

.. code-block:: text

   [INFO FLW-1003] Repair added 61 cells, removed 0, resized 19 and moved 0; 149 routed nets are routed again
   [ERROR DRT-1231] Pin u_tag_table.g_entry\[46\].entry_data\[10\]$_DFF_P_/D does not have access point

The register's D input is on a net that the round had changed; no new or
resized cell stood within 2 um of it. The stage's fallback then destroyed
every signal wire (24,010 nets) for a full detailed route, which takes
over four hours at the top, and the run was stopped. A second version
(files of f86865d) routed again, in the same session, only the 195 nets of
the cells within 2 um of the pin. The router passed the pin, but its first
pass took 51.7 minutes and left 8,535 markers, as many as the base's full
route (8,553): a second ``detailed_route`` in the session that failed
routed the whole top again, and that run was stopped too. The stage now
ends the round when a pin has no access point, writes the pins to a file
and runs the round again in a new session, which routes again the nets of
every cell within 2 um of those pins before its first detailed route
(files of b251fff).

T14: sign-off of the base database
==================================

The whole ``signoff run`` of the top on T14's base database (before the
repair stage), with V4c's final views of the slice (V4c-R2) and the
constraints of commit 47a3707, failed on the items in the table below.
Its GDS was merged again with V4c-R2's slice GDS first (``do-gds``), so
that the top's GDS holds the slice that the views describe.

=================================  ==============================================
Item                               T14 base, sign-off
=================================  ==============================================
setup at SS                        +2.4 ps (``u_slice2/psum_value[14]`` to the
                                   per-tag entry 35)
hold at FF                         +5.1 ps (a training register into the bias
                                   detector's register file)
clock-pin slew at TT               70.0 ps on 7 of 3,438 pins (fails, at most 60)
data slew at SS                    0.363 ns on 4 scan inputs of the per-tag
                                   entries (fails, at most 0.32)
IR drop                            1.25% VDD, 1.37% VSS (at most 2.0)
routing, LVS, macros, grid         pass
crossings                          1,238 unlisted crossings in shift mode (fails)
DRC                                4,789 M4.W.3 markers (fails)
power (workload, TT)               596.2 mW
die                                270 x 338 um, aspect 0.799
=================================  ==============================================

The setup figure is the first one with the constraints of 47a3707, which
give the slice's views the 5% derate of every cell in place of 10%. The
views already hold the slice's own 5%: the slow view's arc from ``clk`` to
``psum_value[14]`` at 23 fF reads 448.4 ps, the slice's own timing 449.6 ps
with its derates and 428.2 ps without them. With 10% on top, the same
database read -19.4 ps (section above), and ``make flat-timing``, which
times the slices' own cells with the 5% derates, +14.9 ps on the same path.

In shift mode ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
reaches the resets of the clk domain directly; the configuration's reset
crossings were listed for the functional mode only. Each now has its entry
for shift mode (``rst_n`` under the scheme ``other`` with its reason, the
fabric reset under ``reset``), and ``signoff run --only crossings`` on the
same database passed (10 of 10 items).

Every M4.W.3 marker lies on a slice's via from M4 to M5 over a register
file's M4 supply bar. The slice's own DRC run (V4c-R2) draws the register
files' LEF pins, which merge with these vias, and finds no M4.W.3 marker;
the top's run draws no LEF pins for the register files inside the slices,
and leaves the vias' 96 nm M4 enclosures standing alone. The item is a
pending row of the tool, and ``make check-nested-drc`` stands in: it places
each register file's M4 supply bars through both levels and requires every
marker of the rule to touch one. On T14 it passed:

.. code-block:: text

   PASS: nested DRC: 4789 M4.W.3 markers, each on a M4 supply bar of fakeregfile_* inside 4 slices (23 macros, 1871 bars a slice)

``make scan-shift-top`` on the same database passed (16 chains, 10,398
flops, 1,394 cycles; the 15 ``clk`` chains within 0.1% of each other), and
``make flat-timing`` passed all four sessions (setup +14.9 ps at SS, hold
+5.1 ps at FF). The IR picture of this run is ``runs/bpu_ir.png``, and the
layout picture ``runs/bpu_final.png``.

The third version (files of b251fff, eight threads, with the constraints
of 47a3707) stopped in its first session on the same pin, wrote it, and
ran the round again in a new session. That session routed again the 195
nets of the cells around the pin (no new or resized cell stood within
2 um), and its router passed the pin: 1,565 markers after the first pass
(47 minutes) and 556 after the second (37 minutes). In the third pass it
stopped on another register's pin, which the round had not named:

.. code-block:: text

   [INFO FLW-1018] 1 pins without access: 0 new or resized cells near them, 195 nets routed again
   [INFO DRT-0199]   Number of violations = 1565.
   [INFO DRT-0199]   Number of violations = 556.
   [ERROR DRT-1231] Pin u_train.u2_index\[5\]$_DFF_P_/SI does not have access point

The stage's last step, a full detailed route, would have taken longer
than the session had left, so the run was stopped. Pins lose their access
points in the router's own later passes at the top, so its incremental
detailed routing does not serve the top's repair here. The top's repairs
are to move ahead of detailed routing: the clock-slew move of the seven
AHB-Lite registers into the top's tree stage, and a slew margin in the
top's repair after global routing (the slice's ``GRT_SLEW_MARGIN``) for
the four scan inputs, so that the top's base database passes without a
repair stage. The other way is the repair stage with a full detailed route,
about 2.5 to 3 hours on eight threads.

T15: the clock-slew move in the top's tree stage
================================================

The repair stage's move of registers over the clock-slew limit is now a
script of its own (``flow/scripts/clock_sinks.tcl``), which the repair stage
and the top's tree stage (``flow/bpu/cts.tcl``, after the slice trunk and
before the scan reorder) both source. T15 is T14's placement with the files
of the commit that adds it and the constraints of 47a3707, built again from
the tree on eight threads. The tree stage moved the seven AHB-Lite
registers and gave the six fetch-tag registers a buffer of their own:

.. code-block:: text

   [INFO FLW-1011] u_registers.u_register_file.acknowledge$_SDFF_PP0_: clock slew 81.8 ps at 90.8 um from clkbuf_4_15__f_clk_regs, moved to clknet_leaf_18_clk at 11.0 um
   [INFO FLW-1012] 7 of 13 registers over 57 ps of clock slew moved to a nearer leaf
   [INFO FLW-1014] 6 registers of clknet_2_3_0_u_fetch.f0_clk moved to clock_split_buffer_0 at (121.3, 123.7)

The scan reorder had left the first register of two chains 131 and 168 um
from its scan-input buffer on T14 (0.363 ns of slew at SS after routing),
and the top had no margin in its repair after global routing, where the
slice had 40 ps and 20%. T15's tree stage therefore repairs slew and
capacitance after the reorder to a 20% margin (14 nets, 13 buffers), and
the top's global-routing repair takes the slice's margins. Its repair after
the tree left +4.8 ps of setup and +10.1 ps of hold with estimated wires
(T14: -2.9 ps and +10.1 ps), with 1,445 hold buffers (T14: 1,443). Global
routing had no overflow (9.36% of the resources, 198,649 um), repaired 17
slew misses to the 20% margin with 4 buffers, and repaired setup towards
the 40 ps margin (445 endpoints inside it, the worst from -35.2 ps on
global-routing parasitics) to +38.7 ps, with 82 hold buffers and +8.4 ps of
hold.

.. code-block:: text

   [INFO FLW-1302] Global-routing repair to 40 ps of setup and 20% of slew and capacitance
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0094] Found 445 endpoints with setup violations.
   worst slack max 38.69

T15's detailed route, on eight threads from T15's global routing, reached
zero markers in 2 h 48 min with a peak of 20.4 GB (T14: 4 h 29 min on four
threads). The markers after each pass are given in the table below.

=====  =====  =====  =====  =====  =====  =====  =====  =====
Run    0      1      2      3      4      5      6      7
=====  =====  =====  =====  =====  =====  =====  =====  =====
T14    8,553  1,221  834    45     9      8      8      0
T15    8,555  1,075  735    35     7      7      0
=====  =====  =====  =====  =====  =====  =====  =====  =====

The flow's final report on T15's base database gave +20.5 ps of setup at
SS, two slew misses on scan inputs of the per-tag entries
(``u_tag_table.g_entry[5].entry_data[13]/SI`` at 417 ps and
``g_entry[15].entry_data[0]/SI`` at 332 ps against 320 ps), and -19.8 ps of
hold at SS from ``scan_in[8]`` to ``g_entry[11].entry_data[20]/SI``, whose
register is clocked 92 ps after the port register that the input's outside
delay counts from. ``make flat-timing`` on the base database with V4c's
final slices agreed on that path (files of 50ee211):

.. code-block:: text

   PASS  flat slow func setup: WNS 26.9 ps, TNS 0.0 ps, 0 failing endpoints
   FAIL  flat slow func hold: WNS -13.4 ps, TNS -13.4 ps, 1 failing endpoints
   FAIL  flat fast func hold: WNS -5.1 ps, TNS -5.1 ps, 1 failing endpoints

The repair stage read +6.5 ps of hold on the same database. The top's
constraints give each clock's inputs an outside delay from the port
register nearest the clock's mean arrival (``at_mean_arrival``), chosen as
the constraints are read. The stage read them before its parasitics, with
no wires, and took ``u_fetch.f0_tag[0]``, clocked at 423.7 ps, where the
final report took ``u_fetch.pred_taken[4]`` at 389.5 ps, so it saw the
path 34 ps better (+14.3 ps against -19.8 ps). With the parasitics read
first, as sign-off and flat timing do, it took a register at 394.5 ps and
read -14.8 ps. The stage now reads them first, and the top's repair after
routing keeps 5 ps of hold and no other margin, in one round.

The whole ``signoff run`` of T15's base database, with V4c's final slice
views and the files of efa3652 (a copy of ``signoff/bpu.toml`` whose [files]
name the base database, ``-j 6``, 56 minutes beside the repair stage), passed
25 checks and failed or left open the ones in the table below.

==============  ==========================================================
Check           T15's base database
==============  ==========================================================
slack           setup +41.9 ps at SS; hold -17.0 ps at SS, -15.4 ps at TT
                and -15.5 ps at FF on the one endpoint of the flat run
electrical      two scan inputs at 0.417 and 0.332 ns at SS (limit 0.32 ns)
drc             4,723 M4.W.3 markers on the register files' bars inside
                the slices (the pending row of the tool); ``make
                check-nested-drc`` passes on them
clocks          every item passed; the pending row of T14's clock slew had
                nothing left to hold, which fails the check until removed
record          figures differ from T8's recorded ones
==============  ==========================================================

The clock pins came out at 49.1 ps at TT (T14: 70.0 ps), the port skew at
34.2 ps at SS against 62.5 ps, the drop at 1.25% on VDD and 1.37% on VSS,
and routing, LVS, the macros, the grid, the levels and the goals passed.
The top's DRC still draws no pins for the register files inside the
slices, as on T14, so the tool's row stays.

The repair stage on T15's base, with the files of efa3652, found the two
slew misses and three hold endpoints and added 10 cells:

.. code-block:: text

   [INFO FLW-1002] Before the repair: setup 41.9 ps, hold -16.2 ps, 2 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-1002] After the repair, before routing: setup 41.9 ps, hold 5.3 ps, 0 slew and 0 capacitance violations
   [INFO FLW-1003] Repair added 10 cells, removed 0, resized 0 and moved 0; 18 routed nets are routed again
   [ERROR DRT-1231] Pin u_tag_table.g_entry\[46\].entry_data\[10\]$_DFF_P_/D does not have access point

The router stopped on a pin that the repair had not touched, as on T14,
and the stage's new session routed again the 195 nets within 2 um of that
register before its first pass:

.. code-block:: text

   [INFO FLW-1018] 1 pins without access: 0 new or resized cells near them, 195 nets routed again
   [INFO DRT-0199]   Number of violations = 1391.
   [INFO DRT-0199]   Number of violations = 566.

Each pass sweeps the whole top, 22 to 25 minutes on eight threads. In its
third pass the router stopped again, on two other scan inputs that the
repair had not touched, and the stage's last resort destroyed the wires of
all 23,927 routed nets to route the top again on the kept guides:

.. code-block:: text

   [ERROR DRT-1231] Pin u_final.f3_block\[49\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_tag_table.g_entry\[4\].entry_data\[13\]$_DFF_P_/SI does not have access point
   [INFO FLW-1008] No access point at ... after a new session: the wires of all 23927 routed nets are destroyed and routed again on the kept guides

That is a full detailed route of about three hours, and the run was
stopped there. This is the third repair of a routed top that the router
could not finish (T14's two sessions, T15's), so T15's base database is the
best top, and its hold and slew misses stay in ``signoff/pending``.

The flow's own stages did not share the repair stage's fault. The tree
stage reads the constraints once the tree is built, and the constraints it
writes (``4_cts.sdc``, kept through global routing and the final report)
count every ``clk`` input from ``u_fetch.pred_taken[4]``, clocked at
389.5 ps at SS after routing, 5 ps before the register that the extracted
wires give. The flow's hold repairs after the tree and after global routing
(+10.1 ps and +8.4 ps on their estimates) were therefore, if anything,
pessimistic on the inputs, and ``scan_in[8]`` lost its hold between global
and detailed routing, as the two scan inputs lost their slew. T15's global
routing, read again from its guides with global-routing parasitics, shows
why: the wire from each scan-input buffer at the south pins to its chain's
first register, 130 to 170 um up in the per-tag entries, came out quite
different once routed. The figures are given in the table below.

==========================================  ===================  =================
Net                                         Global routing       Routed (SS)
==========================================  ===================  =================
``scan_in_buffer_8`` to ``g_entry[11]``     21.7 fF, hold        11.1 fF, hold
                                            +59.8 ps at FF       -17.0 ps
``scan_in_buffer_7`` to ``g_entry[5]``      254 ps at SS         417 ps
==========================================  ===================  =================

The probe's worst hold over the whole top (-46.9 ps) was not traced and may
come from its own setup, so only these two paths are taken from it. A
``BUFx2`` at the pin cannot drive such a wire with a known delay. The next
run starts each chain at the register nearest its scan-input pin, or puts a
repeater halfway, before detailed routing, so that neither the slew nor the
hold of the chain head rests on the router's choice.

On T15's base database ``make scan-shift-top`` passed (16 chains, 10,398
flops, 1,394 cycles, the 15 ``clk`` chains within 0.1% of each other), and
``make check-layout-top`` met every target (SLVT 6.2% of the spine's cells,
keep-out empty on M1 to M7), both run with ``TOP_FINAL`` pointing at the
base database.

T16: repeaters at the chain heads
=================================

T16 is T15's placement built again from the tree with the files of the
commit that adds ``flow/bpu/scan_head.tcl``. After the scan reorder, every
scan-input net that spans more than 60 um gets a ``BUFx4f`` halfway to its
chain's first register, so that neither half of the wire sets the chain
head's slew or hold alone. The tree stage put one on 11 of the 16 nets:

.. code-block:: text

   [INFO FLW-1403] scan_in_buffered_8: 135.0 um to u_tag_table.g_entry[11].entry_data[20]$_DFF_P_/SI, repeater at (115.2, 66.3)
   [INFO FLW-1403] scan_in_buffered_7: 153.4 um to u_tag_table.g_entry[5].entry_data[13]$_DFF_P_/SI, repeater at (121.5, 69.8)
   [INFO FLW-1405] 11 of 16 scan-input wires over 60 um got a repeater halfway

The tree stage otherwise matched T15's (+4.8 ps and +10.1 ps after its
repair, 1,445 hold buffers). Global routing had no overflow (9.36%,
198,709 um) and its repair left +40.6 ps of setup and +10.1 ps of hold on
its parasitics, with 76 hold buffers. Read again from its guides, the hold
of the scan inputs at FF now lies between +8.7 ps (``g_entry[10]``) and
+9.1 ps (``g_entry[11]``, T15: +59.8 ps) at the low end. The repeater made
the chain heads faster, so their hold now rests on the flow's 10 ps margin
rather than on a long wire, and the routed halves are short. Whether that
margin holds through detailed routing is what T16's detailed route must
show; it was not routed before the stop.

T16 was then routed in detail with the files of 3967117 (2 h 39 min on
eight threads, zero markers after the sixth pass, no antenna violation).
The hold of the chain heads did not keep its margin: the flow's final
timing read -2.4 ps and the base database's sign-off run (stopped after its
timing checks) gave one miss, with the two slews of T15 gone:

.. code-block:: text

   PASS  electrical   13 of 14 items passed
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.002208 ns (at least 0), scan_in[11] to u_tag_table.g_entry[10].entry_data[13]$_DFF_P_/SI; 1 of 8593 endpoints miss
         fail hold/shift/FF: -0.002208 ns (at least 0), scan_in[11] to u_tag_table.g_entry[10].entry_data[13]$_DFF_P_/SI; 1 of 12031 endpoints miss

The path at FF, from the flow's timing of the routed database with the
extracted parasitics read before the constraints:

.. code-block:: text

   247.78 v scan_in[11] (in)
   259.99 v hold3999/Y (BUFx2_ASAP7_75t_R)
   275.82 v scan_in_buffer_11/Y (BUFx2_ASAP7_75t_L)
   306.18 v scan_head_73287/Y (BUFx4f_ASAP7_75t_R)
   313.16 v u_tag_table.g_entry[10].entry_data[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   302.80   clock network delay of the capture register (input reference: 246.73)
   -2.35    slack (VIOLATED)

The chain head is clocked 56 ps after the register that the inputs are
referred to, and the path lost 11 ps between global routing (+8.7 ps on its
guides in the flow's report) and detailed routing. Traced later (files of
e46ad33) by timing the same path in OpenROAD at FF with the functional
constraints, once on T16's global-route database with the global-route
estimates and once on its routed database with the extraction:

.. code-block:: text

                                          global route   routed   change
   input reference (launch) latency         269.08       246.73   -22.35
   capture register's clock latency         325.42       302.80   -22.62
   data path, scan_in[11] to SI              81.50        66.43   -15.07
     scan_in_buffer_11/Y load (fF)           14.84         9.10
     its slew at the repeater input          52.95        35.35
   slack                                    +12.51        -2.35   -14.86

Both clock latencies fell by the same 22 ps, so the skew moved by 0.3 ps
only. The loss is in the data path: the scan-input wire behind
``scan_in_buffer_11`` carries 9.1 fF once extracted against 14.8 fF
estimated from its guides, so its buffer, wire and repeater are 15 ps
faster. The estimate from the platform's per-layer resistance and
capacitance is pessimistic for setup and optimistic for hold on long
wires, and a hold margin at global routing must cover it. This probe
gives +12.5 ps at global routing where the flow's report gave +8.7 ps;
the difference (the flow's report times several modes and reads its own
constraints) was not traced.

Repair without routing
----------------------

A hold buffer needs the changed nets routed again, and on the top that has
not worked. T15's repair was run again with the stage's new sessions (each
session adds the pins that stopped it to those before): its second session
stopped, 80 minutes in, on the same two scan inputs as before, and its
third, with 582 nets routed again around three pins, had 2,292 violations
after its first pass (T15's first session: 1,247) and was stopped. A
repair session of the top costs as much as its full route, pass for pass.

The repair stage therefore first slows a hold path in place: each data-path
cell of an endpoint below the margin, from the endpoint back, goes to the
next slower threshold-voltage flavour when its layout differs from the
faster one only in the implant layers (checked on the cells' pins and
outline), when its output keeps the setup margin and when the endpoint
gains; registers keep their flavour. Such a cell keeps its place and its
wires, so nothing is routed again. The ASAP7 cells of the three flavours
differ only in the names of their threshold-voltage implant obstruction
layers (``RVTN``, ``LVTN``, ``SLVTN`` and their ``P`` twins), which was
checked on all 212 cells of each library's LEF. The top now
keeps 1 ps of hold over the flow's timing in this stage: sign-off read
T15's worst hold path 0.8 ps worse than the flow (-17.0 against -16.2 ps)
and T16's 0.1 ps better (-2.2 against -2.4 ps). T16's repair, T16-R
(files of 83bc6cb):

.. code-block:: text

   [INFO FLW-1002] Before the repair: setup 42.1 ps, hold -2.4 ps, 0 slew and 0 capacitance violations
   [INFO FLW-1021] u_tag_table.g_entry[10].entry_data[13]$_DFF_P_/SI: scan_in_buffer_11 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold -2.35 to 1.19 ps
   [INFO FLW-1021] u_tag_table.g_entry[15].entry_data[0]$_DFF_P_/SI: scan_in_buffer_9 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold 0.34 to 3.33 ps
   [INFO FLW-1022] 2 cells set to a slower threshold-voltage flavour for hold
   [INFO FLW-1002] After the repair, before routing: setup 42.1 ps, hold 1.2 ps, 0 slew and 0 capacitance violations
   [INFO FLW-1005] Nothing to route again (2 cells set to a slower flavour in place)

The first version of this step made the swaps inside the repair's
incremental global routing, whose end dropped the wires of every net that
a swapped cell touches: the database that it wrote (files of c59dd1b) had
the four nets of the two buffers unrouted. Flat timing found them
(``4 drivers not or partly annotated, first: hold3999/Y``), as did the
ECO top's stage, which read -24.7 ps of hold on them, and both runs were
stopped with the sign-off run of that database. A probe in one session
showed the cause: after ``replace_cell`` the nets kept their wires, and
after ``global_route -end_incremental`` they had none. The swaps now come
before the incremental routing, and a round that routes nothing checks
that every net is routed (files of 83bc6cb); the repair of T16 with them
gave the same two swaps and figures, and a read of its database found no
unrouted net.

A trial in a separate session also set the chain head's register to RVT:
its hold rose by another 1.7 ps, but the whole top's setup fell to
-3.9 ns. Traced later on T16's database (files of e46ad33, OpenROAD's
timing with the flow's parasitics, four sessions): after the register's
``replace_cell``, the session's worst setup slack read -3,878.7 ps and its
total negative slack -62,042.8 ps, while no path came out of
``find_timing_paths -slack_max 0``, ``report_checks`` gave +42.1 ps as its
worst path, and no input pin of the whole top, registers, slice pins and
outputs included, had a negative setup slack. The database written after
the two swaps and read in a fresh session gave +42.1 ps of setup, no
negative slack and +0.3 ps of hold at FF. The -3.9 ns is thus a figure of
the session's slack summary after a register changes its cell, not a
path of the layout. Registers stay out of the swap all the same, since
the stage's decisions read that summary in the same session.

Sign-off of T16-R and of the ECO top
------------------------------------

``signoff run signoff/bpu.toml --record`` on T16-R, with V4c-R2's final
slice views:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/M4.W.3: 4789 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (262.25, 149.40) in bpu, ... [open: tool: ...]
   SIGNOFF OPEN bpu (not signed off): 28 passed; open: drc

Worst slack by mode and corner (sign-off's ``timing/MODE/CORNER/sta.tsv``):

=====  =======  ======  ======
Mode   Check    SS      FF
=====  =======  ======  ======
func   setup    +42.1   +271.6
func   hold     +26.8   +1.3
shift  setup    +447.7  +801.1
shift  hold     +26.8   +1.3
=====  =======  ======  ======

TT gives +12.4 ps of hold. The static drop is 8.78 mV (1.25%) on VDD and
9.59 mV (1.37%) on VSS against 14 mV (``runs/bpu_ir.png``).
``make check-nested-drc`` places each of the 4,789 DRC markers on a
register file's M4 supply bar inside a slice (the pending row of the tool).
On T16-R, ``make flat-timing`` passed all four sessions (setup +26.9 ps at
SS, hold +29.3 ps at SS and +6.2 ps at FF), ``make scan-shift-top`` passed
(16 chains, 10,398 flops, 1,394 cycles), ``make check-layout-top`` met every
target (SLVT 6.2% of the spine's cells, keep-out empty on M1 to M7), and
``make top-views`` wrote the top's LEF, Liberty at SS, TT and FF, GDS,
netlist, SPEF and both modes' constraints.

``make eco-top`` timed T16-R again on the ECO slice's views and repaired
nothing, so the ECO top T16-E is T16-R's database with the ECO slice's GDS
merged in:

.. code-block:: text

   [INFO FLW-1002] Before the repair: setup 41.4 ps, hold 1.2 ps, 0 slew and 0 capacitance violations
   [INFO FLW-1005] Nothing to route again (0 cells set to a slower flavour in place)

``signoff run eco/bpu.eco.toml --record`` on it passed 27 checks (setup
+41.4 ps at SS, hold +1.3 ps at FF) and failed three, each for the tool:
DRC with the same 4,789 markers (no pending row for the ECO top existed
yet), and the frozen check with the cells-added goal that reads its figure:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself
   ERROR goals        4 of 5 items passed
         error cells_added: this run measured no figure cells_added
   SIGNOFF FAIL bpu.eco (not signed off): 27 passed; failed: frozen, drc, goals

The ECO top's database is the frozen one byte for byte, on which the
frozen check does not run. ``make check-eco-top-unchanged`` now stands in
for it and for the goal, and passes only on equal databases (it passed:
73,274,493 bytes each); ``signoff/pending`` lists the three as rows of the
tool, and a run of ``--only frozen,goals`` reads both as open under them.
``make check-nested-drc`` on the ECO run and databases passed, and ``make
eco-flat-timing`` passed all four sessions (setup +23.5 ps at SS, hold
+6.2 ps at FF). The whole ECO sign-off was not run again with the rows.

End-to-end run (E2E)
--------------------

``make signoff`` on a clean clone with an empty build folder, started on
83bc6cb at 07:41 UTC on 27 December 2026 and stopped with its session in
the slice's repair stage, then resumed on e46ad33 at 10:20 UTC with
``TOP_CORES=8 RELEASE=1`` (each sign-off run with the release bars). The
commits in between change documents, pending rows, ``scripts/signoff.sh``
(the top's layout beside the slice's sign-off and ECO) and add an own
check; no input of a layout stage. The lock check compares from the
second part's top sign-off on (the clone had no locked files beside it
before).

Slice (E2E-S). The repair stage ran two rounds (first: setup -7.9 to
+11.5 ps, hold -0.9 to +10.0 ps, 5 slew misses to none, 94 cells added, 10
cells set to a slower flavour; second: 5 cells added, 3 set slower), and
``signoff run signoff/bpu_slice.toml --release`` gave SIGNOFF PASS: 28
passed, setup +22.2 ps at SS, hold +9.6 ps at FF, clock-pin slew 48.5 ps,
port skew 38.8 ps, IR drop 0.40%, no DRC marker. Lock was not applicable in
that run (no locked files beside the clone yet).

ECO slice (E2E-SE). ``make eco-slice-views``: the fold used 20 spares and
no new cell, the hold round added 3 cells; ``signoff run
eco/bpu_slice.eco.toml --release`` gave SIGNOFF PASS: 30 passed, setup
+18.3 ps, hold +9.3 ps, 3 cells added.

Top (E2E-T). A new placement on E2E-S's views (the slice's repair had set
other cells than V4c-R2's, and its latency came out 0.2 ps later), so the
top is not T16. Detailed routing: 8,224 markers after the first pass, 1,184,
738, 44, 14, 13, 13, 13, 2, 0, in 2 h 40 min on eight threads. The repair
stage set two scan-input buffers to RVT for hold (-2.1 to +1.3 ps) and
routed nothing, but left one slew miss:

.. code-block:: text

   [INFO FLW-1002] Before the repair: setup 27.3 ps, hold -2.1 ps, 1 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO FLW-1002] After the repair, before routing: setup 27.3 ps, hold 1.3 ps, 1 slew and 0 capacitance violations

``repair_design`` reads no wires of its own on the routed database
(EST-0027) and changed nothing. The pin is ``_21870_/Y``, the
``INVx2_ASAP7_75t_R`` that drives ``init_row[5]`` to all four slices: 321.4
ps against 320 ps at SS (T16-R's sign-off read the same inverter at 318.2
ps). The top's sign-off run failed electrical on it (``slew/func/SS`` and
``slew/shift/SS``: 1 pin over, 0.3214 ns).

Fix (83c0db4): with ``REPAIR_SLEW_VT = 1``, which the top and the ECO top
set, the stage first sets the driver of each net over its slew limit to
the next faster flavour in place, as long as its outputs keep the hold
margin, before ``repair_design`` buffers what is left; nothing is routed.
The stage of 83c0db4 on a copy of E2E-T's base database:

.. code-block:: text

   [INFO FLW-1023] _21870_: from INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L for slew
   [INFO FLW-1002] After the repair, before routing: setup 27.3 ps, hold 1.3 ps, 0 slew and 0 capacitance violations
   [INFO FLW-1005] Nothing to route again (3 cells set to another flavour in place)

The slice's stage keeps ``REPAIR_SLEW_VT = 0``, where the buffers route
clean, but the script's new content makes its repair run again when the
end-to-end run resumes.

``signoff run signoff/bpu.toml --only electrical,slack`` on that copy
passed both (electrical 13 of 13, slack 36 of 36: setup +27.3 ps at SS,
hold +0.4 ps at FF). The end-to-end run's own sign-off of E2E-T, without
the fix, read the same slacks; its worst hold is the chain head
``u_tag_table.g_entry[13].entry_data[22]`` behind ``scan_in[8]``, whose
input buffer the stage had set to RVT, 0.9 ps below the flow's +1.3 ps.

The end-to-end run's whole ``signoff run signoff/bpu.toml --release`` on
E2E-T (without the fix) ended:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _21870_/Y 0.3214 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed
         fail rule/M4.W.3: 4705 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL bpu (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the pending DRC row of the tool fails rather than
stays open. Its 4,705 markers are of the same class as T16-R's 4,789; make
check-nested-drc was not run on E2E-T.
