# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

![Routed slice: five macro columns of four, index-store macros at the spine edge](runs/bpu_slice_final.png)

## Status

The design is at its first full pass. The RTL is frozen at commit 9196916 (see the specification, section 8.3). `make signoff` takes both levels from their sources to GDS and runs the sign-off command at each level and the project's own checks. In this pass its steps were run one at a time, the top on the slice's clock-tree-stage views, and the target has not yet been run end to end. Neither level is signed off. The slice's whole `signoff run` passes 21 checks and leaves seven open (SIGNOFF OPEN). The top's passes 18 and fails 11: `structure` and `crossings` have passed since, in runs of those checks alone, and the other nine are open. Each miss stands in `signoff/pending` with its figure. Both layouts were built from the files of commit bb92f14. The slice's sign-off figures come from its run on 15e53dc and the top's from its run on the same commit, unless a row names another.

Closed:
- specification, interface, integration notes and the design review table (`doc/`)
- reference model, RTL of both levels, self-checking testbench with twelve runs; bench, coverage (100% of lines and branches at both levels, three exclusions with reasons) and mutants in CI (`make ci`)
- four-state Icarus simulation of the top from an all-unknown start (`make xcheck`), in CI with its bad case
- clock trees at both levels: the register files hang on the register tree, and the top drives the slices from a trunk balanced against the slice view's clock-pin latency
- both levels to GDS through make (`make slice-views`, `make top-final`), with the slice's hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC)
- whole `signoff run` at both levels in both modes at the slow, typical and fast corners, and the crossings of the top listed with their schemes
- the project's own checks with their bad cases: flat timing (`make flat-timing`), scan shift through every chain (`make scan-shift-slice`, `make scan-shift-top`), layout targets (`make check-layout-slice`, `make check-layout-top`)

Open (each is a row of `signoff/pending` or listed here):
- slice: routing, DRC and LVS at the index stores' pin edge, where the router leaves 2,757 markers; setup -22.5 ps and hold -27.1 ps on a few endpoints; port skew and clock slew; scan-enable slew; IR drop 1.60% against 0.5%
- top: detailed routing stopped after its first pass (7,636 markers, 412 LVS shorts); setup -72.8 ps at SS on 455 endpoints from the slice partial sums to the per-tag entries (flat timing -40.3 ps, with 124 ps of clock skew against the path); hold -7.4 ps at FF on scan inputs; clock slew 171.2 ps at TT; IR drop 10.0% and 12.5% against 2.0%, with the register files' Liberty power on top of the specification's macro power
- the top was placed, clock-tree built and routed on slice views from the slice's clock-tree stage (`SLICE_VIEW_SOURCE=cts`), because its run started before the slice was routed; sign-off reads the routed slice's views
- no ECO stage yet for the last timing misses; gate-level equivalence of the layouts rests on sign-off's `equiv` and `rtl` checks alone
- the die aspect is 0.95 against the planned 0.8, because 20 positions need a fifth macro column per slice

## Targets and results

Timing figures are sign-off's, with extracted parasitics, 5% derates and propagated clocks, unless the row says otherwise. Figures that rest on the register files' typical-only model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at least 1.0 block per non-training cycle | 1.0 | bench `workload`, slice sign-off on 15e53dc |
| latency | 6 cycles from the fetch input register | 6, every prediction compared with the model | bench, 15e53dc |
| slice setup at SS | 0 ps or better | -22.5 ps, 2 of 6,568 endpoints | slice sign-off, `runs/slice_route.rst` S6 |
| slice hold at FF | 0 ps or better | -27.1 ps, 3 endpoints (scan inputs) | slice sign-off, S6 |
| top setup at SS | 0 ps or better | -72.8 ps, 455 of 8,595 endpoints (flat: -40.3 ps, 95) | top sign-off, `runs/top_route.rst` T8; `make flat-timing` |
| top hold at FF | 0 ps or better | -7.4 ps, 11 scan inputs (flat: -27.1 ps inside the slices) | top sign-off, T8 |
| slice cells | 19,000 planned, 38,000 ceiling | 16,698 synthesized, 24,474 routed, taps and fill aside | slice sign-off, S6 |
| spine cells | 17,000 planned, 34,000 ceiling | 22,707 synthesized, 25,399 routed with 3,505 hold buffers, taps and fill aside | top sign-off |
| slice utilization | 54% | 54.0% at floorplan, 59.8% routed | slice floorplan notes, slice sign-off |
| channels between slices | at most 12 um | 11.928 um | `make check-layout-top` |
| SLVT share | at most 32% per level | slice 12.4%, spine 5.8% | `make check-layout-slice`, `make check-layout-top` |
| die | about 4 wide by 5 high | 293 x 310 um (0.95) | top floorplan |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 17 of 20 (before the F5 change), slice 30 of 30 and 16 of 20; both pass in the whole runs | `signoff run --only mutants`, whole runs on 15e53dc |
| static IR drop | 0.5% slice, 2.0% top | slice 1.60%, top 10.0% (VDD), 12.5% (VSS) | sign-off `ir` |
| sign-off | SIGNOFF PASS at both levels | slice OPEN (7 checks), top FAIL (9 checks open, 2 since passed) | `signoff run` on both levels |

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 25 minutes): elaboration at 12, 16 and 20 positions, lock, design, bench, coverage and mutants at both levels, the four-state simulation, the slice through global placement with its checks, the top's synthesis and the early sign-off runs |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, then flat timing, scan shift, the four-state simulation and the layout targets (`scripts/signoff.sh`) |
| `make slice-views`, `make top-final` | one level to GDS under `build/`; the slice's hand-off views in `build/bpu_slice/views` |
| `make flat-timing`, `make scan-shift-slice`, `make scan-shift-top`, `make xcheck`, `make check-layout-slice`, `make check-layout-top` | the project's own checks |
| `make test-flat-timing`, `make test-scan-shift`, `make test-xcheck`, `make test-check-layout` | each own check on its bad inputs in `tests/cases/`, which it must fail |
| `make bump-sources` | the top's sign-off feed points under its bumps (`signoff/bpu.bumps.toml`) |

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
