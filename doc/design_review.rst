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

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At 17 to 20 positions a slice's partial sum reaches 2,540 and wraps in 12 bits to -1,556, so a saturated taken branch predicts not taken and trains the wrong way on every visit.
     - high
     - Every sum width is derived from ``POSITIONS`` (13 bits at the chosen 20 positions, 12 at 16, column sums likewise), and the total is 15 bits.
     - bench ``saturation`` at 20 positions; elaboration at 12, 16 and 20 positions (``scripts/elaborate_sizes.sh``)
   * - D2
     - ``upd_ready`` is registered and the train decision comes a cycle after the input register, so a second training update arrives with nowhere to wait, and is dropped or reads a row before the first one's write.
     - high
     - Trainings are pipelined at one per cycle, with forwarding of the two pending writes in every weight and bias-weight table (R2), so no update waits and no step is lost. ``upd_ready`` stays registered.
     - bench ``training``, ``slots``
   * - D3
     - Crossing hold registers with a reset write a mix of old and new bits when a fabric reset clears them while the ``clk`` side samples them, or return 0 with OKAY after a core reset.
     - medium
     - The hold registers for address, write and read data have no reset and load only around the raising of their side's request or acknowledge.
     - bench ``fabric_reset``, ``both_resets``
   * - D4
     - With a synchronizer on ``hresetn``, a write in the first two cycles after the fabric reset is dropped and answered OKAY.
     - medium
     - ``hresetn`` is released synchronously to ``hclk`` and used directly, so the first address phase after it is taken.
     - bench ``fabric_reset``, ``core_reset``
   * - D5
     - After a core reset every per-tag entry points at block 0, so an update for a tag not predicted since then sets a detector bit of block 0.
     - medium
     - An update for a tag with no valid entry is dropped, and the valid bit is cleared when a new block takes the tag.
     - bench ``tags``
   * - D6
     - The macros draw about 2 W/mm2 over a slice, and one M9 feed a bump puts the top at 2.2% from the macros alone, over a 1.5% share.
     - high
     - The budget is split 0.5% in a slice and 2.0% at the top, and each rail is fed over each bump's footprint on its own 40 um grid.
     - sign-off ``ir`` at both levels with the bump sources of the specification: 1.60% in the slice and 12.5% at the top on the first full pass, both open
   * - D7
     - Four-high macro columns fix the slice at 137 um, so a 30 um spine gives an aspect of 0.74 against 0.80.
     - medium
     - The spine is widened to 48 um. At the chosen 20 positions a fifth column first widened the die to 293 x 310 um (0.95). The slice core was then reshaped at the same area to 108.54 x 149.04 um, four-high columns against the north edge and a 14.6 um band below them, so the die is 270 x 338 um, an aspect of 0.80.
     - floorplan check (``scripts/check_floorplan.tcl``); sign-off ``lock`` with the outline limits (die area and aspect)
   * - R1
     - A queued training waits behind another one and then reads the index store after a reissued tag has overwritten its row, training the wrong weights with the old outcome.
     - high
     - Trainings no longer queue (R2). An update at edge u reads the index store at u+4, and the tag rule m > u puts the new block's write at m+3 >= u+4.
     - bench ``tags`` (reuse at the earliest legal edge), with the tag rules asserted in the bench
   * - R2
     - Serialized training retires one update per six cycles, so a phase in which every block trains runs at 0.2 blocks per non-training cycle.
     - high
     - Trainings are pipelined at one per cycle, and each costs exactly one fetch cycle.
     - bench ``workload`` (``FIGURE block_rate``), ``training``
   * - R3
     - An asynchronous ``hresetn`` just before the edge that ends a write's data phase lets the hold register capture changing ``hwdata`` while the request still rises, writing a mixed value.
     - medium
     - Address and data are captured first, and the request rises one ``hclk`` cycle later only when ``hresetn`` is still high.
     - bench ``fabric_reset``
   * - R4
     - A fabric reset one cycle long clears the request, and the old acknowledge, still in its synchronizer, completes the next read with the wrong register's data.
     - medium
     - Minimum reset lengths of 16 ``clk`` and 8 ``hclk`` cycles cover the handshake's return to idle, and a side leaving reset waits for the other side's signal to be low.
     - bench ``both_resets``
   * - R5
     - The plan does not say whether ``pred_taken`` marks every taken slot or only the first, so a fetch unit can read 0x24 as two targets.
     - low
     - ``pred_taken`` is one-hot at the first predicted-taken slot (mask 0xFF with slots 2 and 5 taken gives 0x04).
     - bench ``random`` runs, which compare every bit with the reference model

The reshaped outline was read against the requirements by a reader who had
no part in it, with the changed sections of the specification and the slice
floorplan notes. The table below gives the faults that it showed and what
followed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The committed bump sources were generated on the 293 x 310 um die. One VSS column lies at x = 284.1 um, outside the 270 um die, and no source lies above y = 306 um, so the top's IR figure would not describe the die.
     - medium
     - The sources are generated again from the new top floorplan, and ``make signoff`` fails when the committed file differs from one generated on the layout that it signs off.
     - ``make signoff`` (bump-source step)
   * - O2
     - The specification claimed that the top placed and routed without overflow on the reshaped die, for which no run existed.
     - medium
     - The claim now names the first outline. Runs of the reshaped die are recorded in the run records.
     - run records
   * - O3
     - The integration notes and the README gave the old 293 x 310 um outline.
     - medium
     - Both give 270 x 338 um.
     - none (document)
   * - O4
     - The F2 budget allowed 100 um of wire to the farthest macro, but the stack pins are about 176 to 179 um from the address pins of position 19, and the row logic's path to the third index store is about 254 um.
     - low
     - The budget is restated with 180 um, about 55 to 70 ps buffered. F2 still needs only about 0.30 ns of its 0.76 ns.
     - slice sign-off ``slack``
   * - O5
     - Pins every third track move the farthest partial-sum pin 4.9 um further from the F5 add, about 2 ps on the top's tightest path.
     - low
     - None. The wider step spreads the top's cells at the slice pins, where the first routed top had most of its markers, which outweighs 2 ps.
     - top sign-off ``slack``
   * - O6
     - The floorplan notes gave 53.95% utilization, where the figures give 53.98%.
     - low
     - Corrected.
     - none (document)

2. Cases found sound
====================

The reviews also worked these cases through the plan and found them sound:
the five-cycle stack visibility with no slack cycle, the six-cycle latency,
port conflicts on every macro in normal traffic, the training slot's alignment
with F2, the set-only writes of the bias detector, the slice pin counts on the
spine-facing edge, the AHB-Lite pins in the 12 um channel, and the F2, F3, F5
and F6 stage delays at SS on paper. The review of the reshaped outline found
these sound: the die areas and aspect against the limits (slice 16,737.8 um2,
die 91,260 um2 at 0.799), the spine of 48.006 um, the channel of 11.928 um and
the north band of 22.064 um, the keep-out's 2.064 um clearance over the north
slices, the 410 pins from 2.028 to 60.924 um and 5.17 um below the first
index store, the pin order in all four orientations, the column, store and
fence positions, the fill of the fences (47%) and free strips (60%), the
south band's room for the per-slot adds, and the F4 and stack-pin wire
lengths.
