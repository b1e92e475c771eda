=================================
Run record: slice placement at SS
=================================

1. Runs
=======

Each run took the slice from synthesis through detailed placement with the
flow of ``flow/bpu_slice`` (``make slice-place``, 8 threads) and was timed at
SS with the sign-off constraints of ``func`` mode, scan flops, clock gates,
derates and ideal clocks (``make slice-place-timing``). The table below gives
the figures of each run at 20 positions.

===  ==========================================  =========  ===========  ==========
Run  Change                                      WNS (ps)   TNS (ps)     Hold (ps)
===  ==========================================  =========  ===========  ==========
S1   first placement at 20 positions, no fences  -206.2     -5,602       not read
S2   column fences for the position logic        -108.2     -4,586.8     +15.6
S3   registered clear request in each table      +49.7      0            +15.4
===  ==========================================  =========  ===========  ==========

2. Cause and fix
================

In S1 every failing path started at the taken-bit flops (``f3_taken``). The
placer had put them next to the stack pins, about 70 um from the column sums
that they drive. Fences hold each column's position modules in the strip next
to its macro pins, and they are released after detailed placement, so S2 kept
the taken bits beside their adders.

In S2 all 102 failing endpoints started at the ``init_valid`` input, which
drove the write enable, data and mask of every macro, about 2,700 pins, behind
a 0.45 ns input budget. Each weight table and the index store now register
their own copy of ``init_valid`` and ``init_row``. S3 then met timing with the
worst path from a taken bit to a fifth-column sum, as shown below.

.. code-block:: text

   Startpoint: g_position[16].u_position/f3_taken$_DFF_P_
   Endpoint: f4_column_sum[4][59]$_DFF_P_
   f4_column_sum[4][59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1161.26 1111.59   49.67 (MET)
   Cells 18888, area 2723.2 um2
     R     12140   64.3%
     L      3762   19.9%
     SL     2986   15.8%

3. Open
=======

One net (``g_position[3].u_position/_504_/Y``) breaks the 320 ps slew limit by
12 ps after placement, which repair at the clock-tree stage is expected to fix.
The clock tree, routing and every later stage have not been run. Timing here
uses ideal clocks and estimated wires, and the macros have a typical view only.
