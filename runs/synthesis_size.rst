==========================================
Run record: slice size at first synthesis
==========================================

1. Cause
========

The plan gave 16 stack positions per slice and an estimate of 19,000 cells,
with 12 to 20 positions accepted. The position count is the parameter that
moves the size most, so it was set from the first synthesis of the slice.

2. Runs
=======

Both runs used the slice's flow settings (Yosys through ORFS, ``-noabc``, no
adder map, LVT, RVT and SLVT at the WC corner) on the same RTL, with only
``POSITIONS`` changed in the package. The figures are the flow's own
``synth_stat.txt`` totals, macros included.

=========  ======  ==========  ===============  ===========================
Positions  Cells   Area (um2)  Cell area (um2)  Run
=========  ======  ==========  ===============  ===========================
16         13,830  6,717       1,856            base run of the slice flow
20         17,207  8,500       2,180            scratch copy, package at 20
=========  ======  ==========  ===============  ===========================

3. Decision
===========

20 positions give the count nearest 19,000, so ``POSITIONS`` is 20. The stack
is 80 deep, each slice has 20 weight macros and 3 index-store macros, and the
design has 95 macros in place of the 75 of the plan. The slice outline grows to
121.986 x 137.16 um and the die to 293 x 310 um. The later run of the final
slice flow at 20 positions gave 16,684 logic cells at synthesis, after SLVT
buffers and XOR cells were barred to keep SLVT under 32%.
