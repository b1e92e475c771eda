# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

![Placed slice: five macro columns of four, index-store macros at the spine edge](runs/bpu_slice_place.png)

## Status

STATUS_TEXT

## Targets and results

TARGETS_TABLE

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks at both levels, the slice flow through global placement, the early sign-off checks and the floorplan check |
| `make slice-place`, `make top-place` | the flow of one level through placement, under `build/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: sizes, pipeline, hashes, memories, clocks, budgets, floorplan |
| `doc/interface.rst` | ports, registers, timing and the outcome of requests that meet |
| `doc/integration.rst` | what the chip must provide and keep |
| `doc/design_review.rst` | the review cases and the tests that cover them |
| `runs/` | the table of runs and a record of each run that decided something |
