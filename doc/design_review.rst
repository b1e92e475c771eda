=========================
Totnes-BPU design review
=========================

1. Result
=========

The plan was read against the requirements by readers who had no part in it.
Each worked concrete cases through it, and only faults shown by a failing case
are kept. A second reading of the plan added the cases R1 to R5. Every fault
below was confirmed on the plan, and the specification was changed before the
RTL was written. The table below gives each case, its severity, the fix and
the test or run that covers it. Bench runs are named by their ``+test`` value.

====  ================================================  ========  ==============================================  ================================
ID    Failing case                                      Severity  Fix                                             Covered by
====  ================================================  ========  ==============================================  ================================
D1    At 17 to 20 positions a slice's partial sum       high      Every sum width is derived from ``POSITIONS``   bench ``saturation``; RTL
      reaches 2,540 and wraps in 12 bits to -1,556,               (12 bits at 16 positions, 13 at 17 to 20,       elaboration at 12 and 20
      so a saturated taken branch predicts not taken              column sums likewise), and the total is 15      positions (``make
      and trains the wrong way on every visit.                    bits.                                           elaborate-sizes``)
D2    ``upd_ready`` is registered and the train         high      Trainings are pipelined at one per cycle, with  bench ``backtoback``
      decision comes a cycle after the input                      forwarding of the two pending writes in every
      register, so a second training update arrives               weight and bias-weight table (R2), so no update
      with nowhere to wait, and is dropped or reads a             waits and no step is lost. ``upd_ready`` stays
      row before the first one's write.                           registered.
D3    Crossing hold registers with a reset write a      medium    The hold registers for address, write and read  bench ``fabric_reset``,
      mix of old and new bits when a fabric reset                 data have no reset and load only before their   ``both_resets``
      clears them while the ``clk`` side samples                  side raises the request or acknowledge.
      them, or return 0 with OKAY after a core reset.
D4    With a synchronizer on ``hresetn``, a write in    medium    ``hresetn`` is released synchronously to        bench ``fabric_reset``,
      the first two cycles after the fabric reset is              ``hclk`` and used directly, so the first        ``core_reset``
      dropped and answered OKAY.                                  address phase after it is taken.
D5    After a core reset every per-tag entry points at  medium    An update for a tag with no valid entry is      bench ``tags``
      block 0, so an update for a tag not predicted               dropped, and the valid bit is cleared when a
      since then sets a detector bit of block 0.                  new block takes the tag.
D6    The macros draw about 2 W/mm2 over a slice, and   high      The budget is split 0.5% in a slice and 2.0%    sign-off ``ir`` at both levels
      one M9 feed a bump puts the top at 2.2% from                at the top, and each rail is fed over each      with the bump sources of the
      the macros alone, over a 1.5% share.                        bump's footprint on its own 40 um grid.         specification
D7    Four-high macro columns fix the slice at 137 um,  medium    The spine is widened to 48 um, giving about     floorplan check in CI
      so a 30 um spine gives an aspect of 0.74                    245 by 310 um.                                  (``scripts/check_floorplan.tcl``)
      against 0.80.
R1    A queued training waits behind another one and    high      Trainings no longer queue (R2). An update at    bench ``tags`` (reuse at the
      then reads the index store after a reissued tag             edge u reads the index store at u+4, and the    earliest legal edge), with the
      has overwritten its row, training the wrong                 tag rule m > u puts the new block's write at    tag rules asserted in the bench
      weights with the old outcome.                               m+3 >= u+4.
R2    Serialized training retires one update per six    high      Trainings are pipelined at one per cycle.       bench ``workload``
      cycles, so a phase in which every block trains              Each training costs exactly one fetch cycle.    (``FIGURE block_rate``),
      runs at 0.2 blocks per non-training cycle.                                                                  ``backtoback``
R3    An asynchronous ``hresetn`` just before the edge  medium    Address and data are captured first, and the    bench ``fabric_reset``
      that ends a write's data phase lets the hold                request rises one ``hclk`` cycle later only
      register capture changing ``hwdata`` while the              when ``hresetn`` is still high.
      request still rises, writing a mixed value.
R4    A fabric reset one cycle long clears the          medium    Minimum reset lengths of 16 ``clk`` and 8       bench ``both_resets``
      request, and the old acknowledge, still in its              ``hclk`` cycles cover the handshake's return
      synchronizer, completes the next read with the              to idle, and a side leaving reset waits for
      wrong register's data.                                      the other side's signal to be low.
R5    The plan does not say whether ``pred_taken``      low       ``pred_taken`` is one-hot at the first          bench ``random`` runs, which
      marks every taken slot or only the first, so                predicted-taken slot (mask 0xFF with slots 2    compare every bit with the
      fetch units can read 0x24 as two targets.                   and 5 taken gives 0x04).                        reference model
====  ================================================  ========  ==============================================  ================================

2. Cases found sound
====================

The reviews also worked these cases through the plan and found them sound:
the five-cycle stack visibility with no slack cycle, the six-cycle latency,
port conflicts on every macro in normal traffic, the training slot's alignment
with F2, the set-only writes of the bias detector, the slice pin counts on the
spine-facing edge, the AHB-Lite pins in the 12 um channel, and the F2, F3, F5
and F6 stage delays at SS on paper.
