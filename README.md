# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

![Routed slice V4c after the repair stage, on the 4:5 outline: five macro columns of four against the south edge, index-store macros at the spine edge](runs/bpu_slice_final.png)

## Status

The design is closed on its 4:5 outline except where the sign-off command cannot judge it. The slice `bpu_slice` and its aliasing ECO are signed off (SIGNOFF PASS). The top `bpu` run T16-R passes every check of `signoff run` but DRC, which stays a pending row of the tool, so the top is not signed off (the end-to-end run's own top, E2E-T, failed one slew, now mended by the repair stage but not yet run again end to end); its ECO also leaves the frozen check and one goal open, which the tool cannot run on an ECO top that needed no change. No end-to-end `make signoff` on a clean checkout has finished yet, and release 1.0 is not named. The RTL is frozen at commit 9196916 (see the specification, section 8.3), apart from the scan ports, which grew to three chains a slice for the chain balance and change no function. Each figure below names its run and the commit of the files that made it; `runs/README.rst` lists the runs.

The slice run V4c took V4b's tree and repaired after global routing to a 40 ps setup margin and 20% slew margin (files of aa0bbe8). The repair stage on its routed database (two rounds, files of aaf5390) routed to zero markers, and the whole `signoff run signoff/bpu_slice.toml` on the result (V4c-R2) gave SIGNOFF PASS: setup +22.0 ps at SS, hold +9.6 ps at FF, clock-pin slew 48.5 ps at TT, port skew 38.7 ps, the worst output slew 79.6 ps against 80 ps, IR drop 0.34% and 0.40%. This was run stage by stage on one build folder, not by one end-to-end `make signoff` on a clean checkout.

The aliasing ECO ran end to end by `make eco-slice` on that signed-off database (files of 1fdecae): 20 spares, 4 cells added, outline and pins kept, and its LEF equal to the frozen slice's. `make eco-diff` passed 129 changes, and `signoff run eco/bpu_slice.eco.toml` gave SIGNOFF PASS under the frozen limits: setup +18.5 ps at SS, hold +9.3 ps at FF (`runs/eco_slice_db.rst`, section 7). The start was named on the command line, because the committed repair script has changed since V4c-R2 and `make slice-repair` would otherwise have repaired the slice again. The ECO stage now reads its parasitics before its constraints (83bc6cb); the recorded ECO slice predates that change.

The top run T16 is T15's placement built again from the tree with the files of 3967117, whose tree stage puts a repeater halfway on each scan-input wire over 60 um (11 of 16). It routed to zero markers in 2 h 39 min on eight threads and missed hold at FF by 2.2 ps on one chain head (`scan_in[11]`), with T15's two scan-input slew misses gone. The repair stage now first sets the cells of a hold path to the next slower threshold-voltage flavour in place, whose ASAP7 layouts differ only in the implant layers, so that nothing is routed again; buffers, which need the top routed again and three times could not be routed, serve only what is left. On T16 it set two scan-input buffers from LVT to RVT (files of 83bc6cb; run T16-R, `runs/top_route.rst`). The whole `signoff run signoff/bpu.toml --record` on T16-R: 28 checks pass, among them setup +42.1 ps at SS, hold +1.3 ps at FF (+12.4 ps at TT, +26.8 ps at SS), electrical (the two scan-input slews are gone), clocks, IR drop 1.25% and 1.37%, routing, LVS, macros, grid, levels and goals, and the figures are recorded in `runs/signoff.csv`. DRC stays open as a pending row of the tool: 4,789 M4.W.3 markers lie on the slices' via4 enclosures over the register files' M4 supply bars, which the top's DRC does not draw inside the slices and the slice's own run draws and passes; `make check-nested-drc` passes on them. The verdict is SIGNOFF OPEN. `make flat-timing` passes all four sessions (setup +26.9 ps at SS, hold +6.2 ps at FF), as do `make scan-shift-top` (16 chains, 10,398 flops) and `make check-layout-top`; `make top-views` wrote the top's hand-off views.

The ECO top (`make eco-top`: T16-R timed again on the ECO slice's views in the flow variant `eco`) needed no repair (hold +1.2 ps, setup +41.4 ps in the flow's timing, nothing routed). `signoff run eco/bpu.eco.toml --record` on it: 27 checks pass (setup +41.4 ps, hold +1.3 ps); DRC, the frozen check and its cells-added goal failed, each for the tool: the DRC markers are the frozen top's, and the frozen check cannot run on a database that equals the frozen one byte for byte (`frozen.start is the final layout itself`). `make check-eco-top-unchanged` now stands in for the frozen check and the goal and passes; the three stand as rows of the tool in `signoff/pending`, added after that run, so the ECO top is not signed off either. `make eco-flat-timing` passes (setup +23.5 ps, hold +6.2 ps), and `make eco-top-views` wrote its views.

The end-to-end `make signoff` on a clean clone with an empty build folder (run E2E, `runs/top_route.rst`, last section) started on 83bc6cb at 07:41 UTC on 27 December 2026, stopped with its session, and was resumed on e46ad33 at 10:20 UTC with `RELEASE=1`, which gives each sign-off run the release bars; `make signoff` now runs the top's layout beside the slice's sign-off and ECO. Its slice and ECO slice gave SIGNOFF PASS under the release bars (slice: setup +22.2 ps, hold +9.6 ps; ECO slice: setup +18.3 ps, hold +9.3 ps, 3 cells added). Its top, a new layout on those slice views, routed to zero markers, and its sign-off run under the release bars gave SIGNOFF FAIL with 28 checks passed, failing DRC (the pending row of the tool, 4,705 markers of the same class, which the release bars fail) and electrical on one pin: the inverter that drives `init_row[5]` to the four slices, at 321.4 ps against 320 ps at SS, which the repair stage's `repair_design` had left unchanged. The repair stage now first sets such a driver to a faster flavour in place at the top (83c0db4); on a copy of that top it set the inverter to LVT, routed nothing, and `signoff run --only electrical,slack` then passed (setup +27.3 ps, hold +0.4 ps at FF). The run must resume on 83c0db4 or later, which repeats the slice's repair stage (its script changed) and the top's, and every sign-off run after them; release 1.0 is named only after it. The local CI run (`./.ci/run` in a clean clone with an empty HOME) passed 11 of 11 steps in 31 minutes on 83c0db4 (and in 25 minutes on 6880d19); the commits after it change records and documents only.

Closed:
- specification, interface, integration notes and the design review table (`doc/`), with the review of the reshaped outline (cases O1 to O6)
- reference model, RTL of both levels, self-checking testbench with twelve runs; bench, coverage (100% of lines and branches at both levels) and mutants in CI (`make ci`)
- the 4:5 outline: slice 110.7 x 151.2 um (16,737.8 um2 against the limit of 16,800), die 270 x 338 um (91,260 um2 against 92,000, aspect 0.80); macro columns against the south edge of the core, index stores against the north edge, pins every third M4 track on the 151.2 um spine-facing edge
- index-store pin access: the stores stand on the M4 pitch (`make check-pin-access-slice`); V3, V4, V4b and V4c route to zero markers
- slice placement: the column fences are released before legalization, which had moved the fenced cells 116,650 um and added 46% to V3's wire
- the power grids designed from their current (specification, section 9); slice IR drop at sign-off 0.36% on VDD and 0.40% on VSS against 0.5% (V4b)
- the slice clock tree of the specification (section 6.5); the one register over 60 ps of clock slew at TT (69.3 ps, a register 26.7 um from its leaf buffer) is moved to a nearer leaf by the repair stage, and the clock checks pass on V4c
- slice timing: repair after global routing to a margin over the detailed route's longer wires, then the repair stage on the routed database (`make slice-repair`, `make top-repair`), which bars the flow's barred cells, moves or buffers registers over the clock-slew limit, steps up port buffers, sets hold paths to a slower threshold-voltage flavour in place before it adds buffers, and, when the router stops on a pin without access point, runs again in new sessions and last routes every net again on the kept guides
- scan: 15 `clk` chains of 688 or 689 flops and one `hclk` chain of 72, reordered by clock leaf after the tree
- constraints: `scan_en` gets a buffer tree and is timed in shift, slice outputs carry the top's extracted loads, inputs are held to 10 fF
- the slice abstract keeps its LEF through repair and ECO (obstructions widened to the outline), so the top's placement and routing stand on a repaired or ECO slice
- hold buffers counted by the endpoints they serve (`make hold-classes-slice`, `make hold-classes-top`, `runs/hold_buffers.rst`)
- the aliasing ECO's RTL, model and testbench patches (`eco/`) with its directed bench; bench, coverage and mutants pass on the ECO sources at both levels; the ECO instance diff (`make eco-diff`) with its good case and bad inputs (`make test-eco-diff`)
- the slice `bpu_slice`: SIGNOFF PASS on V4c with the repair stage (files of aaf5390)
- the slice's aliasing ECO: SIGNOFF PASS of `eco/bpu_slice.eco.toml` on `make eco-slice`'s layout of the signed-off slice (files of 1fdecae), its views by `make eco-slice-views`
- the top's clock tree: clock-pin slew 48.8 ps at TT and port skew 36.7 ps at SS on T16-R (T15: 49.1 ps and 34.2 ps; T14: 70.0 ps), whose tree stage moves registers over the clock-slew limit and repeats long scan-input wires
- top timing and electrical rules: SIGNOFF's slack and electrical checks pass on T16-R (setup +42.1 ps, hold +1.3 ps at FF) and on the ECO top T16-E; `make flat-timing` and `make eco-flat-timing` pass all four sessions
- the top's hand-off views (`make top-views`) and the ECO top's (`make eco-top-views`) from T16-R and T16-E
- integration notes with the port budgets of both levels, clocks and resets, scan, supplies and bumps, and the hand-off views (`doc/integration.rst`); the top's LEF leaves the droop-monitor keep-out free
- the project's own checks with their bad cases: flat timing, scan shift with a chain-balance rule, four-state simulation, layout targets, pin access, clock tree, scan reorder, bump sources, ECO diff, nested DRC, ECO top unchanged

Open (each is a row of `signoff/pending`, all of the tool):
- top: DRC (4,789 M4.W.3 markers on the register files' supply bars inside the slices, which the top's DRC does not draw there); `make check-nested-drc` stands in and passes on T16-R
- ECO top: the same DRC row, and the frozen check with its cells-added goal, which cannot run on an ECO top that is the frozen database byte for byte; `make check-nested-drc` and `make check-eco-top-unchanged` stand in and pass on T16-E

Open beyond the pending list:
- an end-to-end `make signoff` on a clean checkout: run E2E (started on 83bc6cb, resumed on e46ad33) gave SIGNOFF PASS for the slice and the ECO slice under the release bars, and its top failed electrical on one slew (321.4 ps against 320 ps), which the repair stage of 83c0db4 mends in place; it has to resume on that commit, and the top figures above still come from runs built stage by stage (T16-R, T16-E)
- release 1.0, which waits for that run: its sign-off runs with `RELEASE=1` are the release-bar runs at each level, and the deliverables table below lists what it hands off
- the ECO slice of record (V4c-E, files of 1fdecae) predates the ECO stage reading its parasitics before its constraints (83bc6cb); the end-to-end run rebuilt it on e46ad33 (E2E-SE, SIGNOFF PASS under the release bars), but that run is not complete
- the top's hold margin at FF: +1.3 ps on T16-R and +0.4 ps on E2E-T, on a scan chain head whose input buffer is already at the slowest flavour; sign-off read E2E-T's 0.9 ps below the flow's timing, which keeps 1 ps

## Targets and results

Timing figures are sign-off's, with extracted parasitics, 5% derates and propagated clocks, unless the row says otherwise. Figures that rest on the register files' typical-only model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at least 1.0 block per non-training cycle | 1.0 | bench `workload`, slice sign-off on 15e53dc |
| latency | 6 cycles from the fetch input register | 6, every prediction compared with the model | bench, 15e53dc |
| slice setup at SS | 0 ps or better | +22.0 ps (V4c before the repair stage -7.9 ps; V4b routed -39.3 ps; V3 -127.0 ps) | V4c with the repair stage, sign-off, aaf5390 (`runs/slice_reshape.rst`, sections 12 to 14) |
| slice hold | 0 ps or better | +9.6 ps at FF | V4c with the repair stage, sign-off, aaf5390 |
| slice routing, DRC, LVS | no markers, no class of error beyond a stock block's, clean | router 0 markers; sign-off routing, DRC (39 of 192 windows, as the deck draws them) and LVS pass | V4c with the repair stage, sign-off, aaf5390 |
| top setup at SS | 0 ps or better | +42.1 ps on T16-R (flat: +26.9 ps); ECO top T16-E +41.4 ps (flat: +23.5 ps); T15 base +41.9 ps; T8: -72.8 ps | T16-R sign-off, 83bc6cb (`runs/top_route.rst`); T16-E sign-off, 83bc6cb; `make flat-timing`, `make eco-flat-timing` on 83bc6cb |
| top hold | 0 ps or better at every corner | +1.3 ps at FF, +12.4 ps at TT, +26.8 ps at SS on T16-R and T16-E (flat: +6.2 ps at FF); T16 before the repair stage -2.2 ps at FF on one chain head; T15 base -17.0 ps | T16-R and T16-E sign-off, 83bc6cb; `make flat-timing` on 83bc6cb |
| slice clock tree | 40 ps skew, 20 ps port spread, 60 ps slew | clock-pin slew 48.5 ps at TT, port skew 38.7 ps at SS (at most 62.5); V3: 38.1 ps, 15.0 ps, 53.6 ps at SS (tree stage, estimated wires) | V4c with the repair stage, sign-off, aaf5390; V3, `make check-cts-slice`, be16c10 |
| top clock tree | 60 ps slew, port skew within the budget | clock-pin slew 48.8 ps at TT, port skew 36.7 ps at SS on `clk` (at most 62.5 ps) and 6.2 ps on `hclk`, on T16-R (T15: 49.1 ps and 34.2 ps; T14: 70.0 ps slew) | T16-R, `signoff run --only clocks -v`, 83bc6cb; T15 base sign-off, efa3652 |
| hold buffers | | slice 1,230 (S6), 899 (V3), 1,152 + 131 after global routing (V4b tree, V4c); top 3,304 (T8), 1,433 (T11), 1,540 (T13), 1,443 + 77 (T14), 1,445 + 76 (T16), 0 after routing (T16-R sets two buffers to RVT instead); 89% of the slice's and 12% of the top's on register-file inputs, 47% of the top's on shift paths | flow logs, `make hold-classes-slice`, `make hold-classes-top`, `runs/hold_buffers.rst` |
| slice cells | 19,000 planned, 38,000 ceiling | 16,698 synthesized, 24,474 routed, taps and fill aside | S6 sign-off |
| spine cells | 17,000 planned, 34,000 ceiling | 22,707 synthesized, 25,399 routed with 3,505 hold buffers, taps and fill aside | T8 sign-off |
| slice utilization | 54% | 53.98% at floorplan, 56.9% placed | slice floorplan notes; V2, `make check-floorplan-slice` |
| slice die | at most 16,800 um2 | 110.7 x 151.2 um, 16,737.8 um2 | slice floorplan notes, V3 |
| die | at most 92,000 um2, aspect 0.75 to 0.85 | 270 x 338 um, 91,260 um2, 0.80 (T8 was 293 x 310 um, 0.95) | top floorplan, T11 |
| channels between slices | at most 12 um | 11.928 um | top floorplan, T11 |
| scan chains | within about 10% of each other | 15 `clk` chains of 688 or 689 flops, `hclk` chain 72 | `scripts/scan_shift.py` on placed databases |
| SLVT share | at most 32% per level | slice 12.4%, spine 5.8% (S6, T8); slice 15.6% placed (V2) | `make check-layout-slice`, `make check-layout-top`, `make check-floorplan-slice` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 17 of 20, slice 30 of 30 and 16 of 20 | `signoff run --only mutants` |
| static IR drop | 0.5% slice, 2.0% top | slice 0.34% (VDD), 0.40% (VSS) (V3: 0.87%); top 1.25% (VDD), 1.37% (VSS) on T16-R, as on T15 and T14 (T8, first outline and grid: 10.0%, 12.5%) | V4c with the repair stage (aaf5390), T16-R sign-off `ir` (83bc6cb); pictures of V4c-R2 and T16-R (`runs/bpu_slice_ir.png`, `runs/bpu_ir.png`) |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (28 checks passed, 6 not applicable), slice ECO SIGNOFF PASS (29 passed); top SIGNOFF OPEN on T16-R (28 passed, DRC open as a row of the tool); ECO top SIGNOFF FAIL on T16-E (27 passed; DRC, frozen and goals failed for the tool, rows added after the run) | `signoff run` on V4c with the repair stage, aaf5390; slice ECO on 1fdecae; T16-R and T16-E on 83bc6cb |

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 25 minutes): elaboration at 12, 16 and 20 positions, lock, design, bench, coverage and mutants at both levels, the four-state simulation, the slice through global placement with its checks and the pin check, the top's synthesis and the early sign-off runs |
| `make signoff` | both levels from their sources to GDS and their hand-off views, `signoff run` on each, the ECO of both levels with its sign-off, diff and flat timing, then the project's own checks and their bad cases (`scripts/signoff.sh`) |
| `make slice-views`, `make top-repair` | one level to GDS under `build/`, through the repair stage on the routed database (`make slice-repair`, `make top-repair`, final files in the flow variant `repair`); the slice's hand-off views in `build/bpu_slice/views` |
| `make flat-timing`, `make scan-shift-slice`, `make scan-shift-top`, `make xcheck`, `make check-layout-slice`, `make check-layout-top` | the project's own checks |
| `make test-flat-timing`, `make test-scan-shift`, `make test-xcheck`, `make test-check-layout` | each own check on its bad inputs in `tests/cases/`, which it must fail |
| `make check-pin-access-slice`, `make check-cts-slice`, `make check-bump-sources`, `make check-nested-drc` | macro pins on their tracks, the slice tree's targets, the committed bump sources against the final top, the top's DRC markers on the register files' bars inside the slices |
| `make test-check-pin-access`, `make test-check-cts`, `make test-scan-reorder`, `make test-bump-sources`, `make test-check-nested-drc` | the same checks, and the scan reorder, on their bad inputs |
| `make bump-sources` | the top's sign-off feed points under its bumps (`signoff/bpu.bumps.toml`) |
| `make eco-sources`, `make eco-directed`, `make eco-signoff` | the aliasing ECO: patched copy of the sources under `build/eco`, its directed bench, and sign-off's function checks on it |
| `make eco-diff`, `make test-eco-diff` | the ECO instance diff of the frozen and the ECO slice database, and its good case and bad inputs |
| `make eco-slice`, `make test-eco-slice` | the aliasing ECO on the repaired slice database (flow variant `eco`: fold round on the spares, hold round, report, GDS), and the stage on a database with a spare short, which it must refuse |
| `make slice-ir-image`, `make top-ir-image` | a picture of sign-off's static drop per rail (`scripts/ir_map.py`) |
| `make top-views` | the top's hand-off views under `build/bpu/views`: LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and both modes' SDC |
| `make eco-slice-views`, `make eco-top`, `make eco-top-views`, `make eco-flat-timing` | the ECO slice's views under `build/bpu_slice/views_eco` (its LEF must equal the frozen one), the ECO top (the frozen top timed again on them in the flow variant `eco`, repaired only where it misses a limit, with the ECO slice's GDS), its views under `build/bpu/views_eco`, and flat timing of the ECO |
| `make check-eco-top-unchanged`, `make test-check-eco-top-unchanged` | the ECO top's database against the frozen top's, equal byte for byte when the ECO top needed no repair (stands in for sign-off's frozen check, which cannot run then), and the check on two bad cases |
| `make hold-classes-slice`, `make hold-classes-top` | the hold buffers of a level's tree-stage database counted by the endpoint they serve |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Deliverables

`make signoff` builds every deliverable from the committed files into `build/`, which is a link to a folder under `/var/cache`:

| Deliverable | Where `make signoff` puts it | Made by |
|---|---|---|
| slice hand-off views, frozen: GDS, LEF and Liberty at SS, TT and FF (the partition abstracts), netlist, SPEF, SDC of both modes, port-register latency | `build/bpu_slice/views/` | `make slice-views` |
| slice hand-off views, ECO (LEF equal to the frozen one) | `build/bpu_slice/views_eco/` | `make eco-slice-views` |
| top hand-off views, frozen: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes | `build/bpu/views/` | `make top-views` |
| top hand-off views, ECO | `build/bpu/views_eco/` | `make eco-top-views` |
| ECO instance diff of the frozen and ECO slice databases | `build/bpu_slice/eco_diff/bpu_slice.eco_diff.txt` | `make eco-diff` |
| sign-off reports (`report.json` and each tool's log) | `build/signoff/bpu_slice/`, `build/signoff/bpu/`, `build/signoff/bpu_slice_eco/`, `build/signoff/bpu_eco/` | `signoff run`, from `make signoff` |
| each step's log and the run's verdicts | `build/signoff-logs/` | `make signoff` |

The integration notes (`doc/integration.rst`, section 7) describe each view, the run that built it and which figures rest on the register files' typical-only model.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: sizes, pipeline, hashes, memories, clocks, budgets, floorplan |
| `doc/interface.rst` | ports, registers, timing and the outcome of requests that meet |
| `doc/integration.rst` | what the chip must provide and keep |
| `doc/design_review.rst` | the review cases and the tests that cover them |
| `doc/verification.rst` | the bench runs, mutants, coverage, the own checks and known weaknesses |
| `doc/slice_floorplan.rst` | the slice outline and its derivation |
| `runs/` | the table of runs and a record of each run that decided something |
