===============
Totnes-BPU runs
===============

Every run that decided something is listed in the table below, with the
stage it reached. Up to placement, WNS and TNS are at SS in ``func`` mode with
ideal clocks, and hold is the worst hold slack at SS before the clock tree.
For a routed run they are sign-off's figures (setup at SS, hold at the worst
corner), overflow is global routing's and DRC is the detailed router's
marker count. The pictures ``bpu_slice_place.png`` and
``bpu_place.png`` are written by ``make slice-place-image`` and ``make
top-place-image``, ``bpu_slice_final.png`` and ``bpu_final.png`` by ``make
slice-final-image`` and ``make top-final-image`` (all with
``flow/scripts/layout_image.tcl``), and scaled down. ``signoff.csv`` holds the
figures of the last recorded sign-off run of each level, and
``bpu_slice_ir.png`` and ``bpu_ir.png`` the static drop of a level's sign-off
run (``make slice-ir-image``, ``make top-ir-image``). The slice's routed and
IR pictures show R102-S and the top's R102-T (the IR pictures from their
release sign-off runs).

=======  =====  ============  ============  ==========  =========  ========  =====  =============  ========================
Run      Level  Stage         WNS (ps)      TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)     Record
=======  =====  ============  ============  ==========  =========  ========  =====  =============  ========================
P16      slice  synthesis                                                           6,717 (16)     ``synthesis_size.rst``
P20      slice  synthesis                                                           8,500 (20)     ``synthesis_size.rst``
S1       slice  placement     -206.2        -5,602                                                 ``slice_place.rst``
S2       slice  placement     -108.2        -4,586.8    +15.6                                      ``slice_place.rst``
S3       slice  placement     +49.7         0           +15.4                       2,723 cells    ``slice_place.rst``
T1       top    placement     -1,332.7      -1,030,000                                             ``top_place.rst``
T2       top    placement     -89.0         -21,000                                                ``top_place.rst``
T3       top    placement     -43.6         -10,800                                                ``top_place.rst``
T4       top    placement     -4.1          -73.8       -54                                        ``top_place.rst``
T5       top    placement     -32.9                                                                ``top_place.rst``
T6       top    placement     -8.6          -410.1                                                 ``top_place.rst``
T7       top    placement     -28.1         -2,885.2    -43.2                                      ``top_place.rst``
S4       slice  det. route    stopped                              0         2,703                 ``slice_route.rst``
S5       slice  det. route    stopped                              0         2,951                 ``slice_route.rst``
S6       slice  GDS           -22.5         -22.8       -27.1      0         2,757  3,209.7        ``slice_route.rst``
T8       top    GDS           -72.8         -9,232      -7.4       0         7,636  3,527.8        ``top_route.rst``
S7a      slice  placement     -34.5                                                                ``slice_reshape.rst``
S7b      slice  placement     +35.0                                                                ``slice_reshape.rst``
S9       slice  global route                                       301                             ``slice_reshape.rst``
V1       slice  placement                                                                          ``slice_reshape.rst``
V2       slice  global route                                                                       ``slice_reshape.rst``
V3       slice  det. route    +4.5 (tree)               +10.0      0         3,769                 ``slice_reshape.rst``
T9       top    placement     failed                                                               ``slice_reshape.rst``
T10      top    clock tree    +0.0 (tree)               +10.0                                      ``slice_reshape.rst``
T11      top    det. route    +3.2 (tree)               +9.6       0         7,322                 ``slice_reshape.rst``
V4       slice  GDS           -44.8                                0         0                     ``slice_reshape.rst``
V4b      slice  repair        -6.2          -6.2        -0.5       0         0                     ``slice_reshape.rst``
T12      top    det. route    -20.8 (tree)              +10.0      0         8,523                 ``top_route.rst``
T13      top    det. route    +2.6 (tree)               +10.0      0         5                     ``top_route.rst``
V4b-2    slice  repair        -56.6         -191        +10.1      0         0                     ``slice_reshape.rst``
V4c      slice  GDS           -7.9          -10.4                  0         0                     ``slice_reshape.rst``
V4c-R    slice  repair        +22.0         0           +9.6       0         0      3,068.3        ``slice_reshape.rst``
V4c-R2   slice  repair        +22.0         0           +9.6       0         0      3,068.3        ``slice_reshape.rst``
T14      top    GDS           +2.4          0           +5.1       0         0                     ``top_route.rst``
T15      top    GDS           +41.9         0           -17.0      0         0      3,412.3        ``top_route.rst``
V4c-E    slice  ECO           +18.5         0           +9.3       0         0      3,068.7        ``eco_slice_db.rst``
T16      top    GDS           +42.1 (flow)              -2.2       0         0                     ``top_route.rst``
T16-R    top    repair        +42.1         0           +1.3       0         0      3,412.1        ``top_route.rst``
T16-E    top    ECO           +41.4         0           +1.3       0         0      3,412.1        ``top_route.rst``
E2E-S    slice  repair        +22.2         0           +9.6       0         0      3,066.2        ``top_route.rst``
E2E-SE   slice  ECO           +18.3         0           +9.3       0         0      3,066.5        ``top_route.rst``
E2E-T    top    repair        +27.3         0           +0.4       0         0      3,401.7        ``top_route.rst``
E2E-TE   top    ECO           +27.2         0           +0.4       0         0      3,401.7        ``top_route.rst``
R101-S   slice  repair        +22.2         0           +9.6       0         0      3,066.2        ``top_route.rst``
R101-SE  slice  ECO           +18.3         0           +9.3       0         0      3,066.5        ``top_route.rst``
R101-T   top    repair        +18.7         0           +4.8       0         0      3,401.6        ``top_route.rst``
R102-S   slice  repair        +22.2         0           +9.6       0         0      3,066.2        ``top_route.rst``
R102-SE  slice  ECO           +18.3         0           +9.3       0         0      3,066.5        ``top_route.rst``
=======  =====  ============  ============  ==========  =========  ========  =====  =============  ========================

Runs S7a to T13 are on the 4:5 outline. Their WNS and hold marked (tree) are
the flow's own figures after the repair that follows the clock tree, with
estimated wires, and the DRC figure of V3 is the router's count after its
third pass and that of T11 after its first, where the runs stood when this
table was written. V3 later routed to zero markers (its sign-off is in the
run record). V4 and V4b give the flow's final report at SS; V4b's row is
its first repair round, and its routed database before the repair missed
setup by 39.3 ps. T12's DRC figure is after its first pass and T13's after
its sixth, where each was stopped. V4b-2 is V4b with the repair stage's
second version (sign-off's layout, deck and timing groups only), V4c is V4c's
own flow report, V4c-R its whole sign-off run after the repair stage,
V4c-R2 that after the stage's second version (SIGNOFF PASS), and
T14 its base database (before the repair stage) in sign-off with V4c's final
views of the slice and the constraints of 47a3707, where its tree's own
figures were -2.9 ps and +10.1 ps. T15's row is its base database in
sign-off with the same slice views and the files of efa3652 (one scan
input's hold and two scan inputs' slew missed). Its global routing had given
+38.7 ps and +8.4 ps on the flow's parasitics. V4c-E is the aliasing ECO
on V4c-R2's database, run by ``make eco-slice`` (SIGNOFF PASS). T16's
setup is the flow's final report and its hold the sign-off run of its
base database, stopped after its timing checks (files of 3967117; its
global routing had given +40.6 ps and +10.1 ps on the flow's parasitics).
T16-R is T16 after the repair stage of 83bc6cb, which set two scan-input
buffers to a slower flavour in place, in its whole sign-off run
(``--record``); T16-E is T16-R timed again on the ECO slice's views by
``make eco-top``, which repaired nothing, in the ECO's sign-off run
(``--record``). T15's repair stage was also run again with the stage's
sessions; it was stopped in its third session (``top_route.rst``).
E2E-S, E2E-SE, E2E-T and E2E-TE are the end-to-end ``make signoff`` on a
clean clone with ``RELEASE=1``, which started on 83bc6cb and was resumed on
e46ad33 and on cefe0d0 (release 1.0); each row is the level's sign-off run
of the last part, on cefe0d0. The slice and the ECO slice gave SIGNOFF PASS
under the release bars. The top and the ECO top failed only the pending rows
of the tool under the release bars, and the top's run without them gave
SIGNOFF OPEN. In the second part, on e46ad33, the top's sign-off had failed
electrical on one slew (321.4 ps against 320 ps), which the repair stage of
83c0db4 set right in the third part by an in-place flavour change.
R101-S, R101-SE and R101-T are ``RELEASE=1 make signoff`` on a clean clone,
started on 5be44cb and resumed on 538aaf1 (release 1.0.1's changes: the
delivered SDC files, delay cells at the chain heads and a 6 ps hold margin
in the top's repair stage); each row is the level's release sign-off run.
The slices signed off as in E2E; the top failed only the tool's DRC row,
with its hold at FF 0.2 ps under the 5 ps target.
R102-S and R102-SE are ``RELEASE=1 make signoff`` on a clean clone of
c0758cf, the first layout of the RTL frozen at e35f5fb; each row is the
level's release sign-off run, which passed as in E2E.
R102-T and R102-TE, from the second part of the same run, failed only the
tool's DRC row and the record check, whose rows were then recorded; the
ECO top was repaired (5 cells), and its frozen check and goals passed. Their
release runs, repeated on the same databases with the rows recorded, failed
only the tool's DRC row (``top_route.rst``, section "After R102"), and so
did those of the run's third part, on 38fdd84 (section "Third part of
R102"), whose figures equal the second part's.
