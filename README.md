# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

![Routed slice V3 on the 4:5 outline: five macro columns of four, index-store macros at the spine edge](runs/bpu_slice_final.png)

## Status

The design is being closed on its 4:5 outline. The RTL is frozen at commit 9196916 (see the specification, section 8.3), apart from the scan ports, which grew to three chains a slice for the chain balance and change no function. Neither level is signed off. The slice was reshaped from 122 x 137 um to 110.7 x 151.2 um at the same core area, which makes the die 270 x 338 um (aspect 0.80). The reshaped slice, run V3 from the files of be16c10, went to GDS, and its whole `signoff run` (recorded in `runs/signoff.csv`) gives SIGNOFF OPEN: 25 checks pass and three stay open: setup at SS (-127.0 ps), slew on 193 pins and IR drop (0.87% against 0.5%). The top's last whole `signoff run` is still T8's, on the first 293 x 310 um outline (layout from the files of bb92f14, sign-off on 15e53dc). The reshaped top, run T11 on V3's clock-tree-stage views from the files of b88bb92, placed and routed globally without overflow and was in detailed routing when this README was written. `make signoff` has not been run end to end. The local CI run (`./.ci/run` in a clean clone with an empty HOME) passed 11 of 11 steps in 25 minutes on b88bb92.

Closed:
- specification, interface, integration notes and the design review table (`doc/`), with the review of the reshaped outline (cases O1 to O6)
- reference model, RTL of both levels, self-checking testbench with twelve runs; bench, coverage (100% of lines and branches at both levels) and mutants in CI (`make ci`)
- the 4:5 outline: slice 110.7 x 151.2 um (16,737.8 um2 against the limit of 16,800), die 270 x 338 um (91,260 um2 against 92,000, aspect 0.80); macro columns against the south edge of the core, index stores against the north edge, pins every third M4 track on the 151.2 um spine-facing edge
- index-store pin access: the stores stand on the M4 pitch, which removed the cause of S6's router markers (`make check-pin-access-slice`); V3 routes to zero markers and passes sign-off's routing, DRC and LVS
- slice clocks: V3 passes sign-off's clock checks (port skew and clock slew), which S6 failed
- the slice clock tree of the specification (section 6.5), checked by `make check-cts-slice`: 38.1 ps of skew, 15.0 ps of port spread and 53.6 ps of slew at SS on V3
- scan: 15 `clk` chains of 688 or 689 flops and one `hclk` chain of 72 (was 870 and 481), reordered by clock leaf after the tree, which took the top's hold buffers from 3,304 (T8) to 1,433 (T11)
- constraints: `scan_en` gets a buffer tree and is timed in shift, slice outputs carry the top's extracted loads, inputs are held to 10 fF
- the aliasing ECO's RTL, model and testbench patches (`eco/`) with its directed bench; bench, coverage and mutants pass on the ECO sources at both levels
- the project's own checks with their bad cases: flat timing, scan shift with a chain-balance rule, four-state simulation, layout targets, pin access, clock tree, scan reorder, bump sources

Open (each is a row of `signoff/pending`):
- slice: V3 misses setup by 127.0 ps at SS on 74 endpoints (taken bits into the column sums of the west columns, in strips with M3 at 74.7% against 55.1% on the first outline, and a third more wire), slew reaches 0.556 ns on 193 pins behind long repair-buffered nets, and IR drop is 0.87% against 0.5% with no grid yet designed from its current; no ECO stage yet
- top: T11 placed and routed globally without overflow on the reshaped die but has not finished detailed routing; T8's setup (-72.8 ps), clock slew (171.2 ps), input slew, routing (7,636 markers), LVS, DRC and IR (10.0% and 12.5% against 2.0%) stand; the top is still built on the slice's clock-tree-stage views (`macros`), and its bump sources are not yet generated for the new die
- flat timing of the reshaped layouts, no ECO stage for the last timing misses, no end-to-end `make signoff`

## Targets and results

Timing figures are sign-off's, with extracted parasitics, 5% derates and propagated clocks, unless the row says otherwise. Figures that rest on the register files' typical-only model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at least 1.0 block per non-training cycle | 1.0 | bench `workload`, slice sign-off on 15e53dc |
| latency | 6 cycles from the fetch input register | 6, every prediction compared with the model | bench, 15e53dc |
| slice setup at SS | 0 ps or better | -127.0 ps, 74 of 6,568 endpoints (S6 on the first outline: -22.5 ps) | V3 sign-off, be16c10 (`runs/slice_reshape.rst`) |
| slice hold | 0 ps or better | +5.2 ps (S6: -27.1 ps at FF) | V3 sign-off |
| slice routing, DRC, LVS | no markers, no class of error beyond a stock block's, clean | pass (S6: 2,757 markers, 98 shorts) | V3 sign-off |
| top setup at SS | 0 ps or better | -72.8 ps, 455 of 8,595 endpoints (flat: -40.3 ps, 95) | T8 sign-off, `runs/top_route.rst`; `make flat-timing` |
| top hold at FF | 0 ps or better | -7.4 ps, 11 scan inputs (flat: -27.1 ps inside the slices) | T8 sign-off |
| slice clock tree | 40 ps skew, 20 ps port spread, 60 ps slew | 38.1 ps, 15.0 ps, 53.6 ps at SS (tree stage, estimated wires); sign-off's clock checks pass | V3, `make check-cts-slice` and sign-off, be16c10 |
| hold buffers | | slice 1,230 (S6) to 899 (V3); top 3,304 (T8) to 1,433 (T11) | flow logs, `runs/slice_reshape.rst` |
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
| static IR drop | 0.5% slice, 2.0% top | slice 0.87% (S6: 1.60%), top 10.0% (VDD), 12.5% (VSS) on T8 | V3 and T8 sign-off `ir` |
| sign-off | SIGNOFF PASS at both levels | not signed off: slice OPEN with 3 checks (V3), top FAIL with 9 checks on the first outline (T8) | `signoff run` on V3 and T8 |

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 25 minutes): elaboration at 12, 16 and 20 positions, lock, design, bench, coverage and mutants at both levels, the four-state simulation, the slice through global placement with its checks and the pin check, the top's synthesis and the early sign-off runs |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, then flat timing, scan shift, the four-state simulation and the layout targets (`scripts/signoff.sh`) |
| `make slice-views`, `make top-final` | one level to GDS under `build/`; the slice's hand-off views in `build/bpu_slice/views` |
| `make flat-timing`, `make scan-shift-slice`, `make scan-shift-top`, `make xcheck`, `make check-layout-slice`, `make check-layout-top` | the project's own checks |
| `make test-flat-timing`, `make test-scan-shift`, `make test-xcheck`, `make test-check-layout` | each own check on its bad inputs in `tests/cases/`, which it must fail |
| `make check-pin-access-slice`, `make check-cts-slice`, `make check-bump-sources` | macro pins on their tracks, the slice tree's targets, the committed bump sources against the final top |
| `make test-check-pin-access`, `make test-check-cts`, `make test-scan-reorder`, `make test-bump-sources` | the same checks, and the scan reorder, on their bad inputs |
| `make bump-sources` | the top's sign-off feed points under its bumps (`signoff/bpu.bumps.toml`) |
| `make eco-sources`, `make eco-directed`, `make eco-signoff` | the aliasing ECO: patched copy of the sources under `build/eco`, its directed bench, and sign-off's function checks on it |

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
