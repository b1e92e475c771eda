# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

![Placed slice: five macro columns of four, index-store macros at the spine edge](runs/bpu_slice_place.png)

## Status

The design is at the trial-netlist stage: the RTL is complete at full size (20 positions, 95 macros), the testbench passes against the reference model, and both levels are placed at 800 MHz on their designed floorplans. Nothing is signed off yet: no level has a clock tree, routing or GDS, and `signoff run` has been run only with `--only` and `--early`.

Closed:
- specification, interface, integration notes and the design review table (`doc/`)
- reference model, RTL of both levels, self-checking testbench with twelve runs
- bench and mutants at both levels, the slice through global placement and the early sign-off runs in CI (`make ci`)
- both levels placed at SS within 5% of the period

Open:
- clock trees, routing, GDS and hand-off views of both levels; a trial tree at the top stops in hold repair (RSZ-0060)
- the whole `signoff run` at both levels, flat timing, the scan shift simulation and the four-state simulation (several RTL files do not yet compile in Icarus)
- coverage, gate-level simulation, equivalence, IR drop
- the F5 path at the top (slice partial sums to the per-tag table's low-margin bits) is 28.1 ps short, inside the 62 ps allowance, on a slice abstract whose arcs are budgets
- the die aspect is 0.95 against the planned 0.8, because 20 positions need a fifth macro column per slice
- `make signoff` is not written yet

## Targets and results

The figures below come from the runs named, on the commits given. Placed timing is at SS with the sign-off constraints of `func` mode, scan flops, clock gates, 5% derates, 10% on the macros, 40 ps uncertainty and ideal clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at least 1.0 block per non-training cycle | 1.0 | bench `workload`, 1396385 |
| latency | 6 cycles from the fetch input register | 6, every prediction compared with the model | bench, 1396385 |
| slice timing at 1.25 ns | WNS no worse than -62 ps when placed | +49.7 ps, TNS 0, hold +15.4 ps | `runs/slice_place.rst` S3, 35bf7a5 |
| top timing at 1.25 ns | WNS no worse than -62 ps when placed | -28.1 ps, TNS -2,885 ps (279 endpoints) | `runs/top_place.rst` T7, `make top-place-timing` on 3e5e03a |
| F2 path, stack to slice pin | 0.45 ns at the slice input | +222.6 ps | `runs/top_place.rst` T7, 3e5e03a |
| slice cells | 19,000 planned, 38,000 ceiling | 16,684 synthesized, 18,888 placed | slice flow, 35bf7a5 |
| spine cells | 17,000 planned, 34,000 ceiling | 18,405 synthesized | top flow, 1b295b4 |
| slice utilization | 54% | 54.0% at floorplan, 57% placed | slice flow, 35bf7a5 |
| channels between slices | at most 12 um | 11.928 um | floorplan check, 1b295b4 |
| SLVT share | at most 32% per level | slice 15.8% placed | slice flow, 35bf7a5 |
| die | about 4 wide by 5 high | 293 x 310 um (0.95) | top floorplan, 1b295b4 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 (top) | `signoff run --only mutants`, f1d23f6 |
| static IR drop | 0.5% slice, 2.0% top | not run | |
| sign-off | SIGNOFF PASS at both levels | not run whole | |

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 25 minutes): elaboration at 12, 16 and 20 positions, lock, design, bench and mutants at both levels, the slice through global placement with its checks, the floorplan check, the top's synthesis and the early sign-off runs |
| `make slice-place`, `make top-place` | the flow of one level through placement, under `build/` |
| `make slice-place-timing`, `make top-place-timing` | the placed level timed at SS in both modes |
| `make check-floorplan-slice`, `make check-floorplan-top`, `make test-check-floorplan` | the floorplan and scan targets, and the check's bad cases |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: sizes, pipeline, hashes, memories, clocks, budgets, floorplan |
| `doc/interface.rst` | ports, registers, timing and the outcome of requests that meet |
| `doc/integration.rst` | what the chip must provide and keep |
| `doc/design_review.rst` | the review cases and the tests that cover them |
| `doc/verification.rst` | the bench runs, mutant results, surviving mutants and known weaknesses |
| `doc/slice_floorplan.rst` | the slice outline and its derivation |
| `runs/` | the table of runs and a record of each run that decided something |
