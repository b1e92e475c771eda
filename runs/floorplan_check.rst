=================================
Run record: floorplan check cases
=================================

``scripts/check_floorplan.tcl`` holds a placed database of either level to
the floorplan and scan targets, with the outlines taken from each flow's
``DIE_AREA``. It was run on the placed top of run T6 and on two bad cases
written from it by the scripts in ``tests/cases/`` (``make
test-check-floorplan``), and on the slice placed in CI. The results are given
in the table below.

==========================================  ==========================================================
Input                                       Result
==========================================  ==========================================================
placed top, run T6                          all targets met
one cell moved into the keep-out            ``FAIL keepout: 1 objects inside, first cell _16472_``
``u_slice3`` turned to R0                   ``FAIL slices: u_slice3 is R0 east/south, target R180``
top with an old ``DIE_AREA`` of 292 x 310   fails on the outline
slice at global placement (CI)              all targets met: 55.4% utilization, 23 macros, 410 pins,
                                            two chains of 870 flip-flops on ``clk``
==========================================  ==========================================================

The check's tolerance on slice utilization (54% +-5%) is its own choice.
Signal wires inside the keep-out are checked only on routed databases, and
that part was tried on one hand-made wire only.
