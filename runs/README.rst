===============
Totnes-BPU runs
===============

Every run that decided something is listed in the table below, with the
stage it reached. WNS and TNS are at SS in ``func`` mode with ideal clocks.
Hold is the worst hold slack at SS before the clock tree. Overflow and DRC
are not applicable before routing. The pictures ``bpu_slice_place.png`` and
``bpu_place.png`` are written by ``make slice-place-image`` and ``make
top-place-image`` (``flow/scripts/layout_image.tcl``) and scaled down.

=====  =====  ===========  ========  ==========  =========  ========  =====  =============  ========================
Run    Level  Stage        WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)     Record
=====  =====  ===========  ========  ==========  =========  ========  =====  =============  ========================
P16    slice  synthesis                                                      6,717 (16)     ``synthesis_size.rst``
P20    slice  synthesis                                                      8,500 (20)     ``synthesis_size.rst``
S1     slice  placement    -206.2    -5,602                                                 ``slice_place.rst``
S2     slice  placement    -108.2    -4,586.8    +15.6                                      ``slice_place.rst``
S3     slice  placement    +49.7     0           +15.4                       2,723 cells    ``slice_place.rst``
T1     top    placement    -1,332.7  -1,030,000                                             ``top_place.rst``
T2     top    placement    -89.0     -21,000                                                ``top_place.rst``
T3     top    placement    -43.6     -10,800                                                ``top_place.rst``
T4     top    placement    -4.1      -73.8       -54                                        ``top_place.rst``
T5     top    placement    -32.9                                                            ``top_place.rst``
T6     top    placement    -8.6      -410.1                                                 ``top_place.rst``
T7     top    placement    -28.1     -2,885.2    -43.2                                      ``top_place.rst``
=====  =====  ===========  ========  ==========  =========  ========  =====  =============  ========================
