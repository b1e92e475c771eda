===============================
Run record: top placement at SS
===============================

1. Runs
=======

Each run took the top from synthesis through detailed placement (ORFS, 4
threads) with the slices as hard macros, and was timed at SS with the
sign-off constraints of ``func`` mode and ideal clocks. The slice was
represented by a floorplan-stage abstract whose arcs are the slice's port
budgets, so the figures are estimates. The table below gives each run.

===  ===========================================================  =========  =========  =========
Run  Change                                                       WNS (ps)   TNS (ns)   Positions
===  ===========================================================  =========  =========  =========
T1   stock adder map, RVT                                         -1,332.7   -1,030     16
T2   no adder map, ``-noabc``, LVT, RVT and SLVT                  -89.0      -21.0      16
T3   derates in the flow, setup repair after placement, scan      -43.6      -10.8      16
T4   abstract pins in the slice's own order, sums at the channel  -4.1       -0.074     16
T5   20 positions, 293 x 310 um die                               -32.9      not kept   20
T6   flow-only false path on ``scan_en``, repair of slew after    -8.6       -0.410     20
     setup repair
T7   T6 rebuilt by ``make top-place-timing``                      -28.1      -2.885     20
===  ===========================================================  =========  =========  =========

2. Cause and fix
================

T1 missed by 1.3 ns because the stock full-adder map builds ripple carries in
the F5 add. Without it the adders take the parallel-prefix map (T2). In T3 the
derates, which the flow's own SDC copy had dropped, were applied again and
setup repair was run after placement. In T4 the abstract's pins follow the
slice's pin order, which puts the partial sums nearest the channel and saved
40 ps on the worst path.

From T4 on, every failing endpoint starts at a slice partial sum. In T6 the
worst path takes 440 ps out of the slice (the 0.40 ns budget and its 10%
derate), 412 ps in the five-operand add, 267 ps in the compare against
``THRESHOLD`` and 71 ps to fan out to the 64 per-tag entries, and arrives at
1,189.8 ps against 1,181.2 ps required. The F2 path from the stack to the
slice input has +222.9 ps. Two RTL changes would give the F5 path room: the
low-margin bits as the signs of total + ``THRESHOLD`` and ``THRESHOLD`` -
total inside the carry-save tree, and the per-tag write moved to F6 with a
bypass on the update's read. Neither has been made.

3. Open
=======

The slices' real views need their clock tree. The placement-stage views that
``make slice-place-views`` writes carry clock arcs of 2.0 to 3.6 ns, because
the slice's clock net has no tree there, and they cannot time the top. A
trial clock tree at the top stopped in hold repair (RSZ-0060) after 4,468
buffers, with 531 scan links across the per-tag table's gated branches and
512 stack outputs into the slices failing hold by up to 48.5 ps. Placement
figures moved by up to 36 ps between runs with one netlist, and T7, the
rebuild of T6 from the committed files, came out 19.5 ps worse with 279
failing endpoints, all from the partial sums (278 into the per-tag table, one
into the push entry). The F2 path had +222.6 ps in T7.
