# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

![Routed slice V4c after the repair stage, on the 4:5 outline: five macro columns of four against the south edge, index-store macros at the spine edge](runs/bpu_slice_final.png)

## Status

The design is being closed on its 4:5 outline. The slice `bpu_slice` and its aliasing ECO are signed off; the top `bpu` is not. The RTL is frozen at commit 9196916 (see the specification, section 8.3), apart from the scan ports, which grew to three chains a slice for the chain balance and change no function. Each figure below names its run and the commit of the files that made it; `runs/README.rst` lists the runs.

The slice run V4c took V4b's tree and repaired after global routing to a 40 ps setup margin and 20% slew margin (files of aa0bbe8). The repair stage on its routed database (two rounds, files of aaf5390) routed to zero markers, and the whole `signoff run signoff/bpu_slice.toml` on the result (V4c-R2) gave SIGNOFF PASS: setup +22.0 ps at SS, hold +9.6 ps at FF, clock-pin slew 48.5 ps at TT, port skew 38.7 ps, the worst output slew 79.6 ps against 80 ps, IR drop 0.34% and 0.40%. This was run stage by stage on one build folder, not by one end-to-end `make signoff` on a clean checkout.

The aliasing ECO ran end to end by `make eco-slice` on that signed-off database (files of 1fdecae): 20 spares, 4 cells added, outline and pins kept, and its LEF equal to the frozen slice's. `make eco-diff` passed 129 changes, and `signoff run eco/bpu_slice.eco.toml` gave SIGNOFF PASS under the frozen limits: setup +18.5 ps at SS, hold +9.3 ps at FF (`runs/eco_slice_db.rst`, section 7). The start was named on the command line, because the committed repair script has changed since V4c-R2 and `make slice-repair` would otherwise have repaired the slice again.

The top run T15 (T14's placement built again from the tree with the files of bd41cc9, whose tree stage moves registers over the clock-slew limit and repairs slew after the scan reorder) routed to zero markers in 2 h 48 min on eight threads. The whole `signoff run` of its base database with V4c's final slice views (files of efa3652) passed 25 checks, clock-pin slew at 49.1 ps at TT (T14: 70.0 ps), setup +41.9 ps at SS and IR drop 1.25% and 1.37% among them, and missed hold on one scan input (-17.0 ps at SS, `scan_in[8]`), slew on two scan inputs (0.417 and 0.332 ns against 0.32 ns), and DRC, which stays a pending row of the tool (4,723 markers on the register files' supply bars inside the slices, which the top's DRC does not draw; `make check-nested-drc` passes on them). The repair stage had read that hold path 34 ps too well, because it read its constraints before its parasitics; it now reads them after (efa3652). Its run on T15 added 2 slew buffers and 8 hold buffers, but the router stopped on pins without access point that the repair had not touched, in a new session too, and the stage fell back to a full route of about three hours, which was stopped. It is the third repair of a routed top that did not route (T14's two sessions, T15's; `runs/top_route.rst`), so T15's base database is the best top and the top is not signed off. The flow's own hold repairs counted from a port register 5 ps early, so the path lost its hold between global and detailed routing, as two scan inputs lost their slew; the next run must give those paths more margin before detailed routing, or route a repair without sweeping the whole top. Flat timing on T15's base misses the same hold path (-13.4 ps at SS, -5.1 ps at FF). The top's tree stage now puts a repeater halfway on each scan-input wire over 60 um: run T16, T15's placement built again from the tree (files of 3967117), repeated 11 of 16 such wires and left +40.6 ps of setup and +10.1 ps of hold after global routing, without overflow; it has not been routed in detail. The local CI run (`./.ci/run` in a clean clone with an empty HOME) passed 11 of 11 steps in 22 minutes on b45c42b.

Closed:
- specification, interface, integration notes and the design review table (`doc/`), with the review of the reshaped outline (cases O1 to O6)
- reference model, RTL of both levels, self-checking testbench with twelve runs; bench, coverage (100% of lines and branches at both levels) and mutants in CI (`make ci`)
- the 4:5 outline: slice 110.7 x 151.2 um (16,737.8 um2 against the limit of 16,800), die 270 x 338 um (91,260 um2 against 92,000, aspect 0.80); macro columns against the south edge of the core, index stores against the north edge, pins every third M4 track on the 151.2 um spine-facing edge
- index-store pin access: the stores stand on the M4 pitch (`make check-pin-access-slice`); V3, V4, V4b and V4c route to zero markers
- slice placement: the column fences are released before legalization, which had moved the fenced cells 116,650 um and added 46% to V3's wire
- the power grids designed from their current (specification, section 9); slice IR drop at sign-off 0.36% on VDD and 0.40% on VSS against 0.5% (V4b)
- the slice clock tree of the specification (section 6.5); the one register over 60 ps of clock slew at TT (69.3 ps, a register 26.7 um from its leaf buffer) is moved to a nearer leaf by the repair stage, and the clock checks pass on V4c
- slice timing: repair after global routing to a margin over the detailed route's longer wires, then the repair stage on the routed database (`make slice-repair`, `make top-repair`), which bars the flow's barred cells, moves or buffers registers over the clock-slew limit, steps up port buffers and, when the router stops on a pin without access point, routes every net again on the kept guides
- scan: 15 `clk` chains of 688 or 689 flops and one `hclk` chain of 72, reordered by clock leaf after the tree
- constraints: `scan_en` gets a buffer tree and is timed in shift, slice outputs carry the top's extracted loads, inputs are held to 10 fF
- the slice abstract keeps its LEF through repair and ECO (obstructions widened to the outline), so the top's placement and routing stand on a repaired or ECO slice
- hold buffers counted by the endpoints they serve (`make hold-classes-slice`, `make hold-classes-top`, `runs/hold_buffers.rst`)
- the aliasing ECO's RTL, model and testbench patches (`eco/`) with its directed bench; bench, coverage and mutants pass on the ECO sources at both levels; the ECO instance diff (`make eco-diff`) with its good case and bad inputs (`make test-eco-diff`)
- the slice `bpu_slice`: SIGNOFF PASS on V4c with the repair stage (files of aaf5390)
- the slice's aliasing ECO: SIGNOFF PASS of `eco/bpu_slice.eco.toml` on `make eco-slice`'s layout of the signed-off slice (files of 1fdecae), its views by `make eco-slice-views`
- the top's clock tree: clock-pin slew 49.1 ps at TT and port skew 34.2 ps at SS on T15, whose tree stage moves registers over the clock-slew limit (T14: 70.0 ps)
- integration notes with the port budgets of both levels, clocks and resets, scan, supplies and bumps, and the hand-off views (`doc/integration.rst`); the top's LEF leaves the droop-monitor keep-out free
- the project's own checks with their bad cases: flat timing, scan shift with a chain-balance rule, four-state simulation, layout targets, pin access, clock tree, scan reorder, bump sources, ECO diff

Open (each is a row of `signoff/pending`):
- top: hold on one scan input (`scan_in[8]`, -17.0 ps at SS) and slew on two scan inputs on T15's base database, which three repairs of a routed top could not route; DRC, which stands on `make check-nested-drc` while the top's DRC draws no register-file pins inside the slices
- flat timing on the top's final database (T15's base misses the same hold path)

Open beyond the pending list:
- the ECO top (`make eco-top`: the frozen top timed again on the ECO slice's views, with `eco/bpu.eco.toml`), the hand-off views of the top and the ECO top, and release 1.0 wait for a signed-off top
- an end-to-end `make signoff` on a clean checkout, which takes about 10 hours on 15 cores, more than a working session, so it has to resume from the saved stages
- the ECO stage still reads its constraints before its parasitics, as the repair stage did before efa3652; its sign-off passed, but its own hold view can be off by the spread of the port registers' clock arrival

## Targets and results

Timing figures are sign-off's, with extracted parasitics, 5% derates and propagated clocks, unless the row says otherwise. Figures that rest on the register files' typical-only model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at least 1.0 block per non-training cycle | 1.0 | bench `workload`, slice sign-off on 15e53dc |
| latency | 6 cycles from the fetch input register | 6, every prediction compared with the model | bench, 15e53dc |
| slice setup at SS | 0 ps or better | +22.0 ps (V4c before the repair stage -7.9 ps; V4b routed -39.3 ps; V3 -127.0 ps) | V4c with the repair stage, sign-off, aaf5390 (`runs/slice_reshape.rst`, sections 12 to 14) |
| slice hold | 0 ps or better | +9.6 ps at FF | V4c with the repair stage, sign-off, aaf5390 |
| slice routing, DRC, LVS | no markers, no class of error beyond a stock block's, clean | router 0 markers; sign-off routing, DRC (39 of 192 windows, as the deck draws them) and LVS pass | V4c with the repair stage, sign-off, aaf5390 |
| top setup at SS | 0 ps or better | +41.9 ps on T15's base database (flat: +26.9 ps); T14: +2.4 ps; T8: -72.8 ps | T15 base sign-off, efa3652, `runs/top_route.rst`; `make flat-timing` on 50ee211 |
| top hold | 0 ps or better at every corner | -17.0 ps at SS and -15.5 ps at FF on T15's base database, one scan input (flat: -13.4 and -5.1 ps); T14: +5.1 ps at FF; T8: -7.4 ps | T15 base sign-off, efa3652; `make flat-timing` on 50ee211 |
| slice clock tree | 40 ps skew, 20 ps port spread, 60 ps slew | clock-pin slew 48.5 ps at TT, port skew 38.7 ps at SS (at most 62.5); V3: 38.1 ps, 15.0 ps, 53.6 ps at SS (tree stage, estimated wires) | V4c with the repair stage, sign-off, aaf5390; V3, `make check-cts-slice`, be16c10 |
| top clock tree | 60 ps slew, port skew within the budget | clock-pin slew 49.1 ps at TT (T14: 70.0 ps), port skew 34.2 ps at SS (at most 62.5 ps) | T15 base sign-off, efa3652 |
| hold buffers | | slice 1,230 (S6), 899 (V3), 1,152 + 131 after global routing (V4b tree, V4c); top 3,304 (T8), 1,433 (T11), 1,540 (T13), 1,443 + 77 (T14); 89% of the slice's and 12% of the top's on register-file inputs, 47% of the top's on shift paths | flow logs, `make hold-classes-slice`, `make hold-classes-top`, `runs/hold_buffers.rst` |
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
| static IR drop | 0.5% slice, 2.0% top | slice 0.34% (VDD), 0.40% (VSS) (V3: 0.87%); top 1.25% (VDD), 1.37% (VSS) on T15 and T14 (T8, first outline and grid: 10.0%, 12.5%) | V4c with the repair stage (aaf5390), T15 base sign-off `ir` (efa3652); pictures of V4c-R2 and T15's base (`runs/bpu_slice_ir.png`, `runs/bpu_ir.png`) |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (28 checks passed, 6 not applicable), slice ECO SIGNOFF PASS (29 passed); top not signed off: T15's base database misses hold on one scan input, slew on two and DRC (the last a pending row of the tool), and its repair stage could not route | `signoff run` on V4c with the repair stage, aaf5390; ECO on 1fdecae; T15's base database, efa3652 |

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
| `make hold-classes-slice`, `make hold-classes-top` | the hold buffers of a level's tree-stage database counted by the endpoint they serve |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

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
