============
Hold buffers
============

This record counts the hold buffers of each routed or clocked run and says
which endpoints needed them. The classes come from ``make
hold-classes-slice`` and ``make hold-classes-top``
(``flow/scripts/hold_classes.tcl``), which follow each buffer that the
resizer named ``holdN`` to the timing endpoints in its fan-out and count it
under the first of: a register file's input, a slice's input, a scan input
(SI), a register's data input, an output port. They were run on the
tree-stage databases of V4b (files of commit 712f183 with the scan reorder's
fix) and T14 (files of commit 7307b81), each at SS with its tree-stage
placement. The script stops with an error when a database has no hold
buffer or a buffer reaches no endpoint; it is a report, and no bad case is
kept for it.

1. Counts
=========

=======  =====  ==================  ==========================
Run      Level  After the tree      After global routing
=======  =====  ==================  ==========================
S6       slice  1,230               (not recorded)
V3       slice  899                 (not recorded)
V4b      slice  1,152               133
T8       top    3,304               201
T11      top    1,433               (stopped before)
T13      top    1,540               97
T14      top    1,443               77
=======  =====  ==================  ==========================

2. Slice (V4b, after the tree)
==============================

.. code-block:: text

   [INFO FLW-1204] 1152 hold buffers in .../bpu_slice/base/4_cts.odb
   [INFO FLW-1205]   985  register-file input (fakeregfile_128x64)
   [INFO FLW-1205]    54  register data input, g_position[*]
   [INFO FLW-1205]    42  register data input, level's own registers
   [INFO FLW-1205]    41  register-file input (fakeregfile_64x64)
   [INFO FLW-1205]    30  scan input

89% of the slice's hold buffers sit on the register files' inputs. The
register files' model asks for 50 ps of hold at every input at every corner,
and their clock is 15 ps ahead of the registers' mean latency (specification,
section 6.5), which leaves most write-data and address inputs 25 to 40 ps
short at FF behind a register's clock-to-output. The scan reorder by clock
leaf keeps the shift paths down to 30 buffers. Clocking the register files
earlier would remove most of the 1,026 at the cost of setup on their read
paths; that trade has not yet been run.

3. Top (T14, after the tree)
============================

.. code-block:: text

   [INFO FLW-1204] 1443 hold buffers in .../bpu/base/4_cts.odb
   [INFO FLW-1205]   684  scan input
   [INFO FLW-1205]   229  register data input, u_fetch
   [INFO FLW-1205]   192  register data input, u_registers
   [INFO FLW-1205]   134  register data input, u_final
   [INFO FLW-1205]   123  register-file input (fakeregfile_128x64)
   [INFO FLW-1205]    45  register-file input (fakeregfile_64x64)
   [INFO FLW-1205]    15  register data input, u_train
   [INFO FLW-1205]    14  register data input, level's own registers
   [INFO FLW-1205]     5  output port
   [INFO FLW-1205]     2  register data input, u_tag_table

Half of the top's hold buffers are on shift paths: the spine's three long
chains of 689 flops still change clock leaf 71 to 99 times each after the
reorder (flow log FLW-1990), and a late step from one leaf to the next needs
a buffer where the skew exceeds the flop's clock-to-output and hold. The
fetch registers and the AHB-Lite register block take 421 for the inputs from
their ports, whose minimum input delays are the port budgets of the
interface document. Between T8 and T11 the outline, the slice trunk and the
macro tree all changed, and the fall from 3,304 to 1,433 has not been split
among them. T14's slice trunk with repeaters and its register files' own
clock buffers left the count near T13's (1,443 against 1,540).
