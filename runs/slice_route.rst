===============================
Run record: slice to GDS at SS
===============================

1. Runs
=======

Each run took the placed slice (run S3 of the placement record) through the
clock tree, global and detailed routing with ``make slice-views`` on 8
threads. The table below gives the figures of each run. Setup and hold are
the flow's own figures at the end of the stage named, at SS and FF with
estimated or extracted wires.

===  ===================================================  ==================  ===================
Run  Change                                               Stage reached       Markers after pass
===  ===================================================  ==================  ===================
S4   register-file clocks on the register tree            detailed route,     11,741, 5,058,
                                                          stopped at pass 9   4,810, 3,075, 2,857,
                                                                              2,817, 2,757, 2,729,
                                                                              2,703
S5   M5 signal blockage over the index stores             detailed route,     12,957, 5,504,
                                                          stopped at pass 7   5,171, 3,533, 3,124,
                                                                              3,021, 2,951
S6   S4's settings, detailed routing stopped after pass   GDS                 11,741, 5,058,
     6                                                                        4,810, 3,075, 2,857,
                                                                              2,817, 2,757
===  ===================================================  ==================  ===================

2. Clock tree
=============

The stock tree gave the register files a macro tree of their own, and hold
repair after it inserted 2,045 buffers, nearly all on the register files'
write-address and write-data pins. The register files' clock pins are now
taken off before the tree (``flow/scripts/macro_clock_detach.tcl``) and hung
on the nearest ungated leaf of the register tree after it
(``flow/scripts/macro_clock_attach.tcl``), so that they are clocked with the
registers around them. Hold repair then inserted 1,230 buffers, and setup was
+5.5 ps after repair (46 clock pins moved).

.. code-block:: text

   [INFO FLW-0952] Detached 46 macro clock pins before the tree
   [INFO FLW-0954] Attached 46 macro clock pins to the register tree
   [INFO RSZ-0032] Inserted 1230 hold buffers.

3. Routing
==========

Global routing had no overflow (M3 at 55% the fullest layer). Hold repair
after global routing left -15.9 ps on a scan input (RSZ-0064), which the ECO
stage has to mend.

In S4 the detailed router stalled near 2,700 markers. The report of the
fifth pass put 2,806 of its 2,817 markers at x = 112.5 um, the west edge of
the three index-store macros, between neighbouring read-data pins:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:store_read_data\[69\] net:store_read_data\[70\]
   	bbox = (112.5010, 80.3440) - (112.5470, 80.4000) on Layer M4

The 64x64 register file has its pins on every second M4 track (0.096 um),
the 128x64 on every third. The router reaches each pin with a via up to M5 at
the pin, and on the denser macro the vias of neighbouring pins break cut
spacing, M5 end-of-line and M4 rectangle rules. A signal blockage on M5 over
the stores and 1 um west of them (S5) did not move the vias. After the
fifth pass 3,002 of 3,021 markers still stood at the pins, and after the
second pass the M5 shorts numbered 513 against 153 without the blockage. S6 therefore
returns to S4's settings and stops after pass 6, so that both levels reach
GDS. The pin access of the index stores was left open here. Its cause, the
second and third stores standing off the M4 tracks, was found and fixed on
the reshaped slice (run record of the reshape, section 4).

4. Sign-off
===========

``signoff run signoff/bpu_slice.toml`` on S6 (recorded in ``signoff.csv``)
passed 20 checks and failed seven, each now a row of ``signoff/pending``. The
figures are given in the table below.

===============  ======================================================
Check            Result
===============  ======================================================
slack            setup -22.5 ps at SS (2 endpoints), hold -27.1 ps at
                 FF and -6.4 ps at TT (3 scan inputs)
clocks           port skew 72.9 ps against 62.5 ps (3 of 451 port
                 registers), clock slew 120.5 ps at TT against 60 ps
                 (43 pins behind one clear-row gate)
electrical       slew to 0.53 ns on 145 scan-enable pins against 0.32 ns
routing          2,757 markers, nearly all at the index stores' pins
drc, lvs         the same markers, and 98 shorts
ir               1.60% on VDD and 1.51% on VSS against 0.5%
===============  ======================================================

The other checks passed, among them equivalence with the synthesized
netlist, the RTL comparison, gate-level simulation of every run, crossings,
coverage, mutants, the grid and placement. Setup at SS in ``shift`` mode was
+6.25 ns, and the slice drew 142.6 mW in the workload, 136.6 mW of it in the
register files.

Every slew miss is on a scan-enable (SE) pin. The flow's SDC leaves
``scan_en`` free so that shift paths get hold repair, and its slew repair did
not mend that net; the cause has not been traced further. The IR drop is computed with the register files'
Liberty internal power added to the macro power of the specification. No
ECO has been run on S6.
