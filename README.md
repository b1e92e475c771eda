# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

This is release 1.0, and release 1.0.1 is under way and not yet named. The RTL changed at commit e35f5fb (release 1.0.1): `fetch_ready` and `upd_ready` fall in the first cycle of a core reset, and the AHB slave's hold registers have a clock-gate enable of their own, so that no split of its registers where `hresetn` falls asynchronously can load them. Both levels were laid out again from that RTL in run R102, `RELEASE=1 make signoff` on a clean clone of commit c0758cf with an empty build folder: started at 19:58 UTC on 28 December 2026, stopped with its session in the top's repair stage, resumed in the same clone on the same commit at 01:59 UTC on 29 December, and resumed again in that clone on commit 38fdd84 at 15:27 UTC, each part keeping every stage whose inputs had not changed in content. The layouts are those of c0758cf; the third part wrote the hand-off views and ran every sign-off run and own check again on 38fdd84, with the same figures as the second part. The figures below are R102's unless a row names another run. The commits after c0758cf change documents, records, `runs/signoff.csv`, `signoff/pending`, `scripts/signoff.sh` (the stand-in for the ECO top's frozen check runs only while that check is a pending row), and at 145e794 the delivered-SDC check and the writer of the `shift` files (see Status); those after 38fdd84 change documents and records only.

![Routed slice R102-S after the repair stage, on the 4:5 outline: five macro columns of four against the south edge, index-store macros at the spine edge](runs/bpu_slice_final.png)

## Targets and results

Timing figures are sign-off's, with extracted parasitics, 5% derates and propagated clocks, unless the row says otherwise. Figures that rest on the register files' typical-only model are estimates. R102-S is the slice, R102-SE the ECO slice, R102-T the top and R102-TE the ECO top of run R102, all laid out on c0758cf (RTL of e35f5fb); a row that names c0758cf gives the second part's figure, which the third part, on 38fdd84, gave again. E2E is release 1.0's run, on cefe0d0, with the RTL before e35f5fb.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at least 1.0 block per non-training cycle | 1.0 | bench `workload` in R102's sign-off runs, c0758cf |
| latency | 6 cycles from the fetch input register | 6, every prediction compared with the model | bench in R102's sign-off runs, c0758cf |
| slice setup at SS | 0 ps or better | +22.2 ps on R102-S, +18.3 ps on R102-SE (the same as E2E-S and E2E-SE; V4c before the repair stage -7.9 ps; V4b routed -39.3 ps; V3 -127.0 ps) | R102-S, R102-SE sign-off, c0758cf (`runs/top_route.rst`, section "Release run (R102)"; `runs/slice_reshape.rst`, sections 12 to 14) |
| slice hold | 0 ps or better at every corner | +9.6 ps at FF, +16.9 ps at TT, +28.5 ps at SS on R102-S; +9.3 ps at FF on R102-SE | R102-S, R102-SE sign-off, c0758cf |
| slice routing, DRC, LVS | no markers, no class of error beyond a stock block's, clean | router 0 markers; sign-off routing, DRC (39 of 192 windows, as the deck draws them) and LVS pass | R102-S, R102-SE sign-off, c0758cf |
| top setup at SS | 0 ps or better | +15.8 ps on R102-T, +15.9 ps on R102-TE (flat: +27.2 ps; ECO flat: +23.2 ps); E2E-T +27.3 ps; T8 -72.8 ps | R102-T, R102-TE sign-off, `make flat-timing` and `make eco-flat-timing` in R102, c0758cf; E2E-T on cefe0d0 |
| top hold | 0 ps or better at every corner | +3.4 ps at FF, +13.6 ps at TT, +32.0 ps at SS on R102-T; +8.9 ps at FF on R102-TE (flat: +5.8 ps at FF; ECO flat: +4.6 ps at FF); E2E-T +0.4 ps at FF; T15 base -17.0 ps | R102-T, R102-TE sign-off, `make flat-timing` and `make eco-flat-timing` in R102, c0758cf |
| slice clock tree | 40 ps skew, 20 ps port spread, 60 ps slew | clock-pin slew 48.5 ps at TT, port skew 38.8 ps at SS (at most 62.5); V3: 38.1 ps, 15.0 ps, 53.6 ps at SS (tree stage, estimated wires) | R102-S sign-off, c0758cf; V3, `make check-cts-slice`, be16c10 |
| top clock tree | 60 ps slew, port skew within the budget | clock-pin slew 50.9 ps at TT, port skew 50.9 ps at SS on `clk` (at most 62.5 ps) and 10.9 ps on `hclk` (at most 125 ps) (E2E-T: 46.9 ps, 28.5 ps and 5.9 ps; T14: 70.0 ps slew) | R102-T sign-off, c0758cf |
| electrical | slew and capacitance limits at every corner | slice: worst output slew 79.6 ps against 80 ps (`psum_value[20]`); top: worst slew 290 ps against 320 ps at SS (a clock gate's SE pin) | R102-S, R102-T sign-off, c0758cf |
| hold buffers | | slice 1,230 (S6), 899 (V3), 1,152 + 131 after global routing (V4c, E2E-S, R102-S); top 3,304 (T8), 1,433 (T11), 1,540 (T13), 1,351 + 45 (E2E-T), 1,544 and 7 delay cells at the chain heads + 46 after global routing + 9 in the repair stage (R102-T), and 5 more in the ECO top (R102-TE); 89% of the slice's and 12% of the top's on register-file inputs, 47% of the top's on shift paths | flow logs of R102, `make hold-classes-slice`, `make hold-classes-top` (`runs/hold_buffers.rst`, on V4b and T13) |
| slice cells | 19,000 planned, 38,000 ceiling | 16,699 synthesized; sign-off's size check counts 16,204 without buffers and ties | R102-S sign-off |
| spine cells | 17,000 planned, 34,000 ceiling | 22,437 synthesized; sign-off's size check counts 19,997 without buffers and ties | R102-T sign-off |
| slice utilization | 54% | 53.98% at floorplan, 56.9% placed | slice floorplan notes; V2, `make check-floorplan-slice` |
| slice die | at most 16,800 um2 | 110.7 x 151.2 um, 16,737.8 um2 | R102-S sign-off (goal `die_area_um2`) |
| die | at most 92,000 um2, aspect 0.75 to 0.85 | 270 x 338 um, 91,260 um2, 0.80 (T8 was 293 x 310 um, 0.95) | R102-T sign-off (goals) |
| channels between slices | at most 12 um | 11.928 um | `make check-layout-top` in R102 |
| scan chains | within about 10% of each other | 15 `clk` chains of 688 or 689 flops, `hclk` chain 73 (16 chains, 10,399 flops) | `make scan-shift-top` in R102 |
| SLVT share | at most 32% per level | slice 13.9% (3,005 of 21,639 cells), spine 5.3% (1,243 of 23,435) | `make check-layout-slice`, `make check-layout-top` in R102 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R102 sign-off, c0758cf |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 17 of 20, slice 30 of 30 and 16 of 20 | R102 sign-off, c0758cf |
| static IR drop | 0.5% slice, 2.0% top | slice 0.34% (VDD), 0.40% (VSS) (V3: 0.87%); top 1.25% (VDD), 1.37% (VSS) (T8, first outline and grid: 10.0%, 12.5%) | R102-S, R102-T sign-off `ir`, c0758cf; pictures `runs/bpu_slice_ir.png`, `runs/bpu_ir.png` (E2E) |
| sign-off | SIGNOFF PASS at both levels | slice and ECO slice SIGNOFF PASS under the release bars; top and ECO top not signed off (DRC, a row of the tool; see Status) | R102, c0758cf; see Status |

## Status

Signed off (SIGNOFF PASS under the release bars): the slice `bpu_slice` (R102-S, 29 passed) and its aliasing ECO (R102-SE, 30 passed, 3 cells added). Not signed off: the top `bpu` (R102-T) and the ECO top (R102-TE). Their release runs in R102's third part (38fdd84) fail one check each, DRC, a row of the tool in `signoff/pending` (4,674 M4.W.3 markers on the register files' bars inside the slices; `make check-nested-drc` stands in and passed on both). The RTL is frozen at commit e35f5fb (see the specification, section 8.3).

Run R102 (`RELEASE=1 make signoff` on a clean clone of c0758cf; `runs/top_route.rst`, section "Release run (R102)"): the first part started at 19:58 UTC on 28 December 2026 and ended with its session in the top's repair stage. The second part, in the same clone on the same commit, started at 01:59 UTC on 29 December. It kept the slice's layout and the top's stages up to its detailed route, whose inputs had not changed in content, ran the top's repair stage again (9 hold buffers; a detailed route of the whole top in 1 h 18 min), the ECO top's (5 hold buffers) and every sign-off run and own check, and ended at 06:30 UTC with 37 steps passed and 4 failed. The third part, in the same clone on 38fdd84, started at 15:27 UTC. It kept every layout stage, wrote the hand-off views of both levels again (the delivered SDC files with the writer of 145e794), ran every sign-off run and own check, and ended at 17:30 UTC with 38 steps passed and 2 failed, `signoff-top` and `signoff-eco-top`, each on the tool's DRC row alone; `eco-top-same` was not applicable. The runs between the second and third parts, on the same build folder, are in `runs/top_route.rst`, section "After R102", and the third part in its section "Third part of R102".

| Level | Run | `signoff run --release`, second part (c0758cf) | `signoff run --record`, same database | `signoff run --release`, third part (38fdd84) |
|---|---|---|---|---|
| slice | R102-S | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 28 passed (first part); no row of `runs/signoff.csv` changed | SIGNOFF PASS: 29 passed |
| ECO slice | R102-SE | SIGNOFF PASS: 30 passed, 3 cells added | not run; its rows are E2E-SE's, whose figures are the same | SIGNOFF PASS: 30 passed |
| top | R102-T | SIGNOFF FAIL: 28 passed; failed: drc (row of the tool), record | SIGNOFF OPEN: 28 passed; open: drc | SIGNOFF FAIL: 29 passed; failed: drc (row of the tool) |
| ECO top | R102-TE | SIGNOFF FAIL: 29 passed; failed: drc (row of the tool), record; frozen and goals passed (5 cells added) | SIGNOFF OPEN: 29 passed; open: drc | SIGNOFF FAIL: 30 passed; failed: drc (row of the tool); frozen and goals passed |

The record check failed in the first top release runs because the constraints of e35f5fb were not yet recorded (the `hresetn` fall bound and its hold cut: 21 exceptions against 17, a largest max delay of 13.75 ns against 11.25 ns, 13,327 excepted endpoints against 13,132). The `--record` runs wrote the top's and the ECO top's rows. With them, the top's two release runs passed the record check, first when repeated by hand on the second part's databases (from 14:43 UTC on 29 December, in a second clone of c0758cf holding the rows, with their own `--out`), then in the third part. The figures of every sign-off run of the third part equal the second part's, but for the bench's simulation time.

The ECO top was repaired this time (hold +1.7 ps in the flow's timing on the ECO slice's views, against the 7 ps margin), so its database is not the frozen top's. Sign-off's frozen check and cells-added goal ran on it and passed, and the rows `bpu.eco:frozen` and `bpu.eco:goals` are removed from `signoff/pending`. `scripts/signoff.sh` runs `make check-eco-top-unchanged`, the stand-in for those rows, only while the row `bpu.eco:frozen` stands; in R102's second part it still ran and failed, as it must on unequal databases, and in the third part it was not applicable.

Delivered SDC: in R102's second part the step `handoff-sdc` failed on all twelve files of the top and the ECO top, on the hold check of `rst_n`, which the mode files cut and which the check did not exempt. The check now exempts a port check that the file and the level's own timing both cut by a false path on that port alone, and fails a file that cuts a check that the level's own timing times (bad case `hold_cut`). Comparing R102-T's `shift` file at FF with sign-off's timing showed a fault that the check cannot see: the writer took each `shift` file's reference register while `test_mode` still stopped the clock at every gate, so over the ungated registers alone, and the top's file read the hold of `upd_tag[5]` at -0.06 ps where sign-off reads +3.4 ps. The writer of 145e794 holds the gates' SE at 0 before the mode file is read and stops when the reference register is not the one nearest the mean. Each of the 24 files of R102's third part takes sign-off's reference register for each clock at its corner (compared with sign-off's effective SDC of the same part, 36 of 36 reference registers, by a script outside the repository), the top's worst `shift` hold reads +3.4 ps at FF, +13.6 ps at TT and +32.0 ps at SS, as sign-off's, and in the third part `make check-handoff-sdc` passed all 24 files and `make test-check-handoff-sdc` failed its four bad cases.

These own steps passed in R102's second and third parts, with the same figures: the ECO instance diff, the nested DRC of both tops (4,674 markers, each on such a bar), flat timing of the frozen design (setup +27.2 ps at SS, hold +5.8 ps at FF) and of the ECO (+23.2 ps, +4.6 ps), the ECO's directed bench, scan shift at both levels (16 chains, 10,399 flops at the top), the four-state simulation, the reset-split bench, the layout targets, bump sources, pin access, the slice's tree, and every own check on its bad inputs.

Closed:
- specification, interface, integration notes and the design review table (`doc/`), with the review of the reshaped outline (cases O1 to O6)
- reference model, RTL of both levels, self-checking testbench with twelve runs; bench, coverage (100% of lines and branches at both levels) and mutants in CI (`make ci`)
- core reset entry: `fetch_ready` and `upd_ready` are 0 from the edge at which the core reset begins (interface, sections 2.1 and 5.1)
- `hresetn` asserted asynchronously: no split of the AHB slave's registers at its fall loads the hold registers (`make test-reset-split`, all 16,384 runs pass); the crossing list and both top mode files describe the assertion as asynchronous, and sign-off's crossings check passes with it on R102-T and R102-TE
- delivered SDC: the `shift` files hold every clock gate's SE at 0, so a plain `sta` session times the gated registers, and take their reference registers as sign-off does; `make check-handoff-sdc` passes all 24 files of R102's third part, counts INF as a difference except where the file and the level's own timing cut the check by a false path on the port, and fails its four bad cases
- the 4:5 outline: slice 110.7 x 151.2 um (16,737.8 um2 against the limit of 16,800), die 270 x 338 um (91,260 um2 against 92,000, aspect 0.80)
- timing at both levels and in the ECO, at every corner and in both modes (R102); the power grids (IR drop 0.34% and 0.40% in the slice, 1.25% and 1.37% at the top)
- scan: 15 `clk` chains of 688 or 689 flops and one `hclk` chain of 73
- the slice `bpu_slice` and its aliasing ECO: SIGNOFF PASS under the release bars in R102 (c0758cf)
- the ECO top's frozen check and cells-added goal (5 cells added on R102-TE); the top's and ECO top's record check, with their rows recorded
- the project's own checks with their bad cases: flat timing, scan shift, four-state simulation, reset split, layout targets, pin access, clock tree, scan reorder, bump sources, ECO diff, nested DRC, ECO top unchanged, and the delivered-SDC check

Open (rows of `signoff/pending`, of the tool):
- top and ECO top: DRC. R102-T and R102-TE have 4,674 M4.W.3 markers on the register files' M4 supply bars inside the slices, which the top's DRC does not draw there. The slice's own DRC draws these bars and passes. `make check-nested-drc` stands in and passed on both in R102. Tried again under signoff 1.6d in the repeated release runs and in the third part, and once more after the third part with `signoff run --only drc` on R102-T alone (4,674 markers): unchanged. The ECO top's row was not tried after the third part.

Open beyond the pending list:
- The delivered-SDC check compares against the writer's own session, so a fault that the writer and the mode file share does not show in it (verification notes, section 4); the reference registers of the delivered files were compared with sign-off's by a script outside the repository, between the second and third parts and after the third, and that comparison is not a check of the project.
- Release 1.0.1 is not named.
- The top's hold at FF is +3.4 ps on R102-T (`upd_tag[5]` to `u_update.u0_tag[5]`), under the 5 ps that the repair margin aims at, where the flow's extracted timing read +7.0 ps. The gap is not explained by the reference register: the flow's session, with SS and FF loaded together, takes `u_tag_table.g_entry[21].entry_data[10]`, whose FF arrival in sign-off's timing is 2.6 ps earlier than sign-off's own reference register's, which would lower the flow's figure, not raise it. The 3.6 ps stays untraced. Flat timing gives +5.8 ps.
- No run of the whole flow from an empty folder has ended in one part: E2E and R102 ran in three parts, R101 in two.

Release 1.0's run E2E (cefe0d0, RTL before e35f5fb) signed off the slice and the ECO slice; its top and ECO top failed only the tool's rows (`runs/top_route.rst`, section "End-to-end run (E2E)").

## Release 1.0.1, under way

Changes since release 1.0, all on commits after 410bc4e:
- core reset entry: `fetch_ready` and `upd_ready` are each their ready register ANDed with the core reset synchronizer's output, so both are 0 from the edge at which the core reset begins and nothing is accepted while the logic behind the ports is in reset (interface, sections 2.1 and 5.1); the model states the same, and the bench's model comparison fails the RTL before e35f5fb in three runs
- `hresetn` asserted asynchronously: the hold registers' clock gate is enabled by a register of its own, set only from IDLE, so no mix of reset and next values at the edge where `hresetn` falls loads them while a request is raised (specification, section 6.3; interface, section 5.2). `make test-reset-split` forces all 2,048 mixes of the slave's eleven register bits at each of the 8 edges of a THRESHOLD write: the design passes all 16,384 runs, and the slave whose gate follows the state register fails 128 (verification notes, section 12). `designs/bpu.json` declares the assertion asynchronous, the crossing list names `hresetn` (scheme other, with its reason), and both top mode files bound its fall at one period with no hold check
- delivered SDC that stands alone: each level's views folder holds one SDC file a mode and corner, written from the final database, with every clock arrival resolved to its value in ps (`flow/scripts/write_handoff_sdc.tcl`); the `shift` files hold each clock gate's SE pin at 0, since OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is 1 (integration notes, section 7.1). `make check-handoff-sdc` loads each file in a plain `sta` session and fails any port check left unconstrained, the clock sources and constant ports aside, and any port slack more than 1 ps from the level's own timing; `make test-check-handoff-sdc` shows it fail on four bad files, one of them a `shift` file without the clock gates' case analysis and one that cuts a port's timed hold check; the mode file's reference registers are taken with the gates' SE already at 0, as sign-off takes them (145e794)
- integration notes: what the chip must provide, and the register files without layout, whose slice vias give the top's GDS the M4.W.3 markers when it is checked alone (section 7.2)
- documents: the blocks and outcomes that a core reset loses, and the `hclk` view of the core reset and readiness after it (interface, section 5.1), ERROR with no wait state before it (2.6), valid that falls before acceptance (2.2, 2.4), clocks that stop (5.3), the row index of the frozen design and of the ECO (4.1; specification, section 3.2), and the 15 ns return of the handshake (specification, section 6.3)
- top hold: delay cells at each chain head whose hold the tree stage reads under 25 ps (`flow/bpu/scan_head_hold.tcl`); hold repair to 12 ps in the tree stage and after global routing (was 10), and to 7 ps in the top's and the ECO top's repair stages (was 1 in release 1.0, 6 in R101), to cover sign-off reading up to 1.3 ps below the flow at FF on registers behind clock gates (`make top-hold-compare` on R101-T)
- `TOP_CORES` defaults to 8, so that `RELEASE=1 make signoff` with no other variable rebuilds the release; `scripts/signoff.sh` keeps each pair of branches within the 15 cores

Run R102's record is in `runs/top_route.rst`, section "Release run (R102)", and its verdicts are under Status.

Run R101 (`RELEASE=1 make signoff` started on 5be44cb and resumed on 538aaf1, on the RTL before e35f5fb) signed off its slice and ECO slice as E2E, and its top failed only the tool's DRC row, with hold +4.8 ps at FF, +17.1 ps at TT and +26.5 ps at SS and setup +18.7 ps at SS (`runs/top_route.rst`, section "Release run (R101)"). A second attempt at the hold target on R101-T, a 7 ps margin in the repair stage alone, added 7 hold buffers, and its detailed route of the whole top stopped on a pin without access point; it ended with its session and gave no figure.

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 25 to 35 minutes): elaboration at 12, 16 and 20 positions, lock, design, bench, coverage and mutants at both levels, the four-state simulation, the reset-split bench, the slice through global placement with its checks and the pin check, the top's synthesis and the early sign-off runs |
| `make signoff` | both levels from their sources to GDS and their hand-off views, `signoff run` on each, the ECO of both levels with its sign-off, diff and flat timing, then the project's own checks and their bad cases (`scripts/signoff.sh`); `RELEASE=1 make signoff`, with no other variable, is the release run, each sign-off run under the release bars |
| `make check-handoff-sdc`, `make test-check-handoff-sdc` | each delivered SDC of both levels, frozen and ECO, in a plain `sta` session from its views folder, and the check on its four bad cases |
| `make reset-split`, `make test-reset-split` | the AHB slave under every mix of reset and next values at the `hclk` edge where `hresetn` falls, in Icarus, and the bench on its bad case |
| `make top-hold-compare` | the flow's hold timing against sign-off's on the final top, over sign-off's worst endpoints of each mode and corner (`COMPARE_RUN` names the sign-off run) |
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
| `make top-views` | the top's hand-off views under `build/bpu/views`: LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF, the slice's Liberty views, and the delivered SDC of each mode and corner |
| `make eco-slice-views`, `make eco-top`, `make eco-top-views`, `make eco-flat-timing` | the ECO slice's views under `build/bpu_slice/views_eco` (its LEF must equal the frozen one), the ECO top (the frozen top timed again on them in the flow variant `eco`, repaired only where it misses a limit, with the ECO slice's GDS), its views under `build/bpu/views_eco`, and flat timing of the ECO |
| `make check-eco-top-unchanged`, `make test-check-eco-top-unchanged` | the ECO top's database against the frozen top's, equal byte for byte when the ECO top needed no repair (stands in for sign-off's frozen check, which cannot run then), and the check on two bad cases |
| `make hold-classes-slice`, `make hold-classes-top` | the hold buffers of a level's tree-stage database counted by the endpoint they serve |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Release notes

Release 1.0 gives the figures of commit cefe0d0 (run E2E). `make signoff` builds every deliverable from the committed files into `build/`, which is a link to a folder under `/var/cache`:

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
