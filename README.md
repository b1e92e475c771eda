# Totnes-BPU

Totnes-BPU is a bias-free perceptron branch predictor for one performance core, in ASAP7 at 800 MHz. Each cycle it takes one 32-byte fetch block and, six cycles after the fetch input register, returns the block's tag with a one-hot vector of the first predicted-taken slot. A bias detector predicts the branches that have only gone one way; the others are predicted by the sign of a perceptron sum over an 80-deep deduplicated recency stack. The design is a top level (the spine) around four identical hardened slices, each holding the weight tables of 20 stack positions.

This is release 1.0, and release 1.0.1 is under way and not yet named. The RTL changed at commit e35f5fb (release 1.0.1): `fetch_ready` and `upd_ready` fall in the first cycle of a core reset, and the AHB slave's hold registers have a clock-gate enable of their own, so that no split of its registers where `hresetn` falls asynchronously can load them. Both levels were laid out again from it in run R102, `RELEASE=1 make signoff` on a clean clone of commit c0758cf with an empty build folder, started at 19:58 UTC on 28 December 2026. The slice's figures below are R102-S's, which equal E2E-S's figure for figure (the slice's RTL and flow are unchanged). The top's figures are those of release 1.0's run E2E on commit cefe0d0, on the RTL before e35f5fb, unless a row names R102; see "Release 1.0.1, under way" below for what R102 had reached when this README was written. The commits after c0758cf change documents, records and the specification's freeze note only.

![Routed slice E2E-S after the repair stage, on the 4:5 outline: five macro columns of four against the south edge, index-store macros at the spine edge](runs/bpu_slice_final.png)

## Targets and results

Timing figures are sign-off's, with extracted parasitics, 5% derates and propagated clocks, unless the row says otherwise. Figures that rest on the register files' typical-only model are estimates. E2E-S is the slice, E2E-SE the ECO slice, E2E-T the top and E2E-TE the ECO top of the end-to-end run, all on cefe0d0.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput | at least 1.0 block per non-training cycle | 1.0 | bench `workload` in E2E's sign-off runs, cefe0d0 |
| latency | 6 cycles from the fetch input register | 6, every prediction compared with the model | bench in E2E's sign-off runs, cefe0d0 |
| slice setup at SS | 0 ps or better | +22.2 ps on E2E-S, +18.3 ps on E2E-SE (V4c before the repair stage -7.9 ps; V4b routed -39.3 ps; V3 -127.0 ps) | E2E-S, E2E-SE sign-off, cefe0d0 (`runs/top_route.rst`, section "End-to-end run (E2E)"; `runs/slice_reshape.rst`, sections 12 to 14) |
| slice hold | 0 ps or better at every corner | +9.6 ps at FF, +16.9 ps at TT, +28.5 ps at SS on E2E-S; +9.3 ps at FF on E2E-SE | E2E-S, E2E-SE sign-off, cefe0d0 |
| slice routing, DRC, LVS | no markers, no class of error beyond a stock block's, clean | router 0 markers; sign-off routing, DRC (39 of 192 windows, as the deck draws them) and LVS pass | E2E-S, E2E-SE sign-off, cefe0d0 |
| top setup at SS | 0 ps or better | +27.3 ps on E2E-T, +27.2 ps on E2E-TE (flat: +27.2 ps; ECO flat: +23.3 ps); T16-R +42.1 ps; T8: -72.8 ps | E2E-T, E2E-TE sign-off, `make flat-timing` and `make eco-flat-timing` in E2E, cefe0d0; T16-R on 83bc6cb |
| top hold | 0 ps or better at every corner | +0.4 ps at FF, +8.3 ps at TT, +20.5 ps at SS on E2E-T and E2E-TE (flat and ECO flat: +2.5 ps at FF); T16-R +1.3 ps at FF; T15 base -17.0 ps | E2E-T, E2E-TE sign-off, `make flat-timing` in E2E, cefe0d0 |
| slice clock tree | 40 ps skew, 20 ps port spread, 60 ps slew | clock-pin slew 48.5 ps at TT, port skew 38.8 ps at SS (at most 62.5); V3: 38.1 ps, 15.0 ps, 53.6 ps at SS (tree stage, estimated wires) | E2E-S sign-off, cefe0d0; V3, `make check-cts-slice`, be16c10 |
| top clock tree | 60 ps slew, port skew within the budget | clock-pin slew 46.9 ps at TT, port skew 28.5 ps at SS on `clk` (at most 62.5 ps) and 5.9 ps on `hclk` (T16-R: 48.8 ps and 36.7 ps; T14: 70.0 ps slew) | E2E-T sign-off, cefe0d0 |
| electrical | slew and capacitance limits at every corner | slice: worst output slew 79.6 ps against 80 ps (`psum_value[20]`); top: worst slew 312.6 ps against 320 ps at SS | E2E-S, E2E-T sign-off, cefe0d0 |
| hold buffers | | slice 1,230 (S6), 899 (V3), 1,152 + 131 after global routing (V4c, E2E-S); top 3,304 (T8), 1,433 (T11), 1,540 (T13), 1,445 + 76 (T16), 1,351 + 45 (E2E-T), none after routing (the repair stage sets two buffers to RVT instead); 89% of the slice's and 12% of the top's on register-file inputs, 47% of the top's on shift paths | flow logs of E2E, `make hold-classes-slice`, `make hold-classes-top` (`runs/hold_buffers.rst`, on V4b and T13) |
| slice cells | 19,000 planned, 38,000 ceiling | 16,699 synthesized; sign-off's size check counts 16,204 without buffers and ties | E2E-S sign-off |
| spine cells | 17,000 planned, 34,000 ceiling | 22,703 synthesized; sign-off's size check counts 20,226 without buffers and ties | E2E-T sign-off |
| slice utilization | 54% | 53.98% at floorplan, 56.9% placed | slice floorplan notes; V2, `make check-floorplan-slice` |
| slice die | at most 16,800 um2 | 110.7 x 151.2 um, 16,737.8 um2 | E2E-S sign-off (goal `die_area_um2`) |
| die | at most 92,000 um2, aspect 0.75 to 0.85 | 270 x 338 um, 91,260 um2, 0.80 (T8 was 293 x 310 um, 0.95) | E2E-T sign-off (goals) |
| channels between slices | at most 12 um | 11.928 um | `make check-layout-top` in E2E |
| scan chains | within about 10% of each other | 15 `clk` chains of 688 or 689 flops, `hclk` chain 72 | `make scan-shift-top` in E2E |
| SLVT share | at most 32% per level | slice 13.9% (3,005 of 21,639 cells), spine 6.3% (1,473 of 23,423) | `make check-layout-slice`, `make check-layout-top` in E2E |
| coverage | 90% of lines and branches | 100% and 100% at both levels | E2E sign-off, cefe0d0 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 17 of 20, slice 30 of 30 and 16 of 20 | E2E sign-off, cefe0d0 |
| static IR drop | 0.5% slice, 2.0% top | slice 0.34% (VDD), 0.40% (VSS) (V3: 0.87%); top 1.25% (VDD), 1.37% (VSS) (T8, first outline and grid: 10.0%, 12.5%) | E2E-S, E2E-T sign-off `ir`, cefe0d0; pictures `runs/bpu_slice_ir.png`, `runs/bpu_ir.png` |
| sign-off | SIGNOFF PASS at both levels | slice and ECO slice SIGNOFF PASS under the release bars; top and ECO top not signed off (DRC, and for the ECO top the frozen check and one goal, rows of the tool) | E2E, cefe0d0; see Status |

## Status

Release 1.0.1's run R102 signed off the slice and the ECO slice again on the RTL of e35f5fb (R102-S and R102-SE, SIGNOFF PASS under the release bars, figure for figure as E2E-S and E2E-SE); the rest of this section is release 1.0's, on the RTL before e35f5fb.

Signed off (SIGNOFF PASS under the release bars): the slice `bpu_slice` (E2E-S) and its aliasing ECO (E2E-SE). Not signed off: the top `bpu` (E2E-T) and the ECO top (E2E-TE). Every check of `signoff run` passes on them except the rows of `signoff/pending`, all of the tool: the top's DRC, and the ECO top's DRC, frozen check and cells-added goal. The release bars fail these rows, and without the release bars the top's run gives SIGNOFF OPEN. The RTL is frozen at commit 9196916 (see the specification, section 8.3), apart from the scan ports, which grew to three chains a slice for the chain balance and change no function.

The end-to-end run E2E is `TOP_CORES=8 RELEASE=1 make signoff` on a clean clone with an empty build folder. It started on 83bc6cb at 07:41 UTC on 27 December 2026, stopped with its session in the slice's repair stage, and was resumed in the same clone on e46ad33 at 10:20 UTC and on cefe0d0 at 16:04 UTC; it ended at 21:07 UTC. Each part ran again every stage whose inputs had changed in content and kept the others. On cefe0d0 the slice's and the top's repair stages ran again, as did the ECO of both levels and every sign-off run. The top's placement, tree and routing (2 h 40 min on eight threads) are those of the second part, and their inputs are the same on cefe0d0. No uninterrupted run from an empty folder has been made, because the whole flow takes longer than one working session. `runs/top_route.rst` (section "End-to-end run (E2E)") records each part, and `build/signoff-logs/` holds its logs.

| Level | Run | `signoff run --release`, in `make signoff` | `signoff run --record`, same database |
|---|---|---|---|
| slice | E2E-S | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 28 passed |
| ECO slice | E2E-SE | SIGNOFF PASS: 30 passed, 3 cells added | SIGNOFF PASS: 29 passed |
| top | E2E-T | SIGNOFF FAIL: 29 passed; failed: drc (row of the tool) | SIGNOFF OPEN: 28 passed; open: drc |
| ECO top | E2E-TE | SIGNOFF FAIL: 28 passed; failed: frozen, drc, goals (rows of the tool), in the step's run again at 20:19 UTC (the first run lost a routing tile to the out-of-memory killer, see below) | stopped in its DRC check, to leave the machine to the release run; the checks before it passed, and the frozen check was open as a row of the tool |

The `--record` runs are on a second clone of cefe0d0 that reads the same build folder, each with its own `--out`. Those of the slice, the ECO slice and the top wrote their rows of `runs/signoff.csv`; the ECO top's rows are still T16-E's. The record check is not applicable in a run that records, and it passed in each release run, against the figures recorded before.

These of `make signoff`'s own steps passed: the ECO instance diff (124 changes, each allowed), the ECO top equal to E2E-T byte for byte, the nested DRC of both tops, flat timing of the frozen design and the ECO (setup +27.2 and +23.3 ps at SS, hold +2.5 ps at FF, all four sessions each), the ECO's directed bench, scan shift at both levels (16 chains, 10,398 flops at the top), the four-state simulation, the layout targets, bump sources, pin access, the slice's tree, and each own check on its bad inputs but the scan check. `make signoff` ended with 34 steps passed and 3 failed. Two of the failed steps are the top's and the ECO top's release runs, which fail the rows of the tool. The ECO top's first release run, beside the top's release run and the ECO top's `--record` run, also failed routing: the out-of-memory killer stopped one of its routing tiles (`openroad exited with -9`). The `--record` run's routing passed on the same database, and the release run, started again alone at 20:19 UTC with the same command and `--out`, passed routing and ended at 21:25 UTC with only the tool's rows failed. The third is `test-scan`: the scan check's `move` case could not be built on E2E-S's netlist, because a repair buffer sits one flop before the end of chain 0. The case builder now walks through such buffers (bbf0a6c). With it, `make test-scan-shift` on E2E's build folder (a clone of cefe0d0 with that one file changed) passed at 21:20 UTC: the scan check failed every bad case of the slice and of the top.

The local CI run (`./.ci/run` in a clean clone with an empty HOME) passed 12 of 12 steps in 35 minutes on a63c46b, with run R102 beside it; earlier it passed 11 of 11 on cefe0d0, 5771e03, 5be44cb and efc00b8. The commits after a63c46b change documents, records and the specification's freeze note only.

Closed:
- specification, interface, integration notes and the design review table (`doc/`), with the review of the reshaped outline (cases O1 to O6)
- reference model, RTL of both levels, self-checking testbench with twelve runs; bench, coverage (100% of lines and branches at both levels) and mutants in CI (`make ci`)
- the 4:5 outline: slice 110.7 x 151.2 um (16,737.8 um2 against the limit of 16,800), die 270 x 338 um (91,260 um2 against 92,000, aspect 0.80); macro columns against the south edge of the core, index stores against the north edge, pins every third M4 track on the 151.2 um spine-facing edge
- index-store pin access: the stores stand on the M4 pitch (`make check-pin-access-slice`); V3 to V4c and E2E-S route to zero markers
- slice placement: the column fences are released before legalization, which had moved the fenced cells 116,650 um and added 46% to V3's wire
- the power grids designed from their current (specification, section 9); IR drop at sign-off 0.34% and 0.40% in the slice against 0.5%, 1.25% and 1.37% at the top against 2.0% (E2E-S, E2E-T)
- the slice clock tree of the specification (section 6.5), and the top's tree, which repeats long scan-input wires and whose stage moves registers over the clock-slew limit; the clock checks pass on E2E-S and E2E-T
- timing: repair after global routing to a margin over the detailed route's longer wires, then the repair stage on the routed database (`make slice-repair`, `make top-repair`), which bars the flow's barred cells, moves or buffers registers over the clock-slew limit, steps up port buffers, sets hold paths to a slower threshold-voltage flavour and, at the top, slew-limited drivers to a faster one in place before it adds buffers, and, when the router stops on a pin without access point, runs again in new sessions and last routes every net again on the kept guides
- slack and electrical checks at both levels and in the ECO, at every corner and in both modes (E2E)
- scan: 15 `clk` chains of 688 or 689 flops and one `hclk` chain of 72, reordered by clock leaf after the tree
- constraints: `scan_en` gets a buffer tree and is timed in shift, slice outputs carry the top's extracted loads, inputs are held to 10 fF
- the slice abstract keeps its LEF through repair and ECO (obstructions widened to the outline), so the top's placement and routing stand on a repaired or ECO slice
- hold buffers counted by the endpoints they serve (`make hold-classes-slice`, `make hold-classes-top`, `runs/hold_buffers.rst`)
- the aliasing ECO's RTL, model and testbench patches (`eco/`) with its directed bench; bench, coverage and mutants pass on the ECO sources at both levels; the ECO instance diff (`make eco-diff`) with its good case and bad inputs (`make test-eco-diff`)
- the slice `bpu_slice` and its aliasing ECO: SIGNOFF PASS under the release bars in E2E (cefe0d0)
- hand-off views of both levels, frozen and ECO, from `make signoff` in E2E (see Release notes)
- integration notes with the port budgets of both levels, clocks and resets, scan, supplies and bumps, and the hand-off views (`doc/integration.rst`); the top's LEF leaves the droop-monitor keep-out free
- the project's own checks with their bad cases: flat timing, scan shift with a chain-balance rule, four-state simulation, layout targets, pin access, clock tree, scan reorder, bump sources, ECO diff, nested DRC, ECO top unchanged

Open (each is a row of `signoff/pending`, all of the tool):
- top: DRC. E2E-T has 4,705 M4.W.3 markers on the register files' M4 supply bars inside the slices, which the top's DRC does not draw there (T16-R: 4,789). The slice's own DRC draws these bars and passes. `make check-nested-drc` stands in: it places each marker on such a bar, and it passed on E2E-T in E2E.
- ECO top: the same DRC row, and the frozen check with its cells-added goal. Neither can run on an ECO top that is the frozen database byte for byte: E2E-TE needed no repair. `make check-nested-drc` and `make check-eco-top-unchanged` stand in, and both passed in E2E (4,705 markers, each on such a bar; the ECO top's database equal to E2E-T's, 73,198,457 bytes).

Open beyond the pending list:
- Release 1.0.1 is not named. Its run R102 had not ended when this README was written (see Release 1.0.1), so the top's and the ECO top's figures on the RTL of e35f5fb, and the own checks on R102's layouts but the slice's delivered SDC, are open.
- The top's hold at FF: +0.4 ps on E2E-T and +4.8 ps on R101-T, against the target of at least 5 ps. R102-T had not reached sign-off; its routed layout read +2.3 ps of hold in the flow's timing before the repair stage, whose 9 hold buffers were being routed.
- No run of the whole flow from an empty folder has ended in one part: E2E ran in three parts and R101 in two; R102 is in one so far.
- `runs/signoff.csv`: the slice's rows are R101-S's, which R102-S's `--record` run left unchanged; the ECO top's are R101-TE's, and the top's and the ECO slice's are E2E's.

## Release 1.0.1, under way

Changes since release 1.0, all on commits after 410bc4e:
- core reset entry: `fetch_ready` and `upd_ready` are each their ready register ANDed with the core reset synchronizer's output, so both are 0 from the edge at which the core reset begins and nothing is accepted while the logic behind the ports is in reset (interface, sections 2.1 and 5.1); the model states the same, and the bench's model comparison fails the RTL before e35f5fb in three runs
- `hresetn` asserted asynchronously: the hold registers' clock gate is enabled by a register of its own, set only from IDLE, so no mix of reset and next values at the edge where `hresetn` falls loads them while a request is raised (specification, section 6.3; interface, section 5.2). `make test-reset-split` forces all 2,048 mixes of the slave's eleven register bits at each of the 8 edges of a THRESHOLD write: the design passes all 16,384 runs, and the slave whose gate follows the state register fails 128 (verification notes, section 12). `designs/bpu.json` declares the assertion asynchronous, the crossing list names `hresetn` (scheme other, with its reason), and both top mode files bound its fall at one period with no hold check
- delivered SDC that stands alone: each level's views folder holds one SDC file a mode and corner, written from the final database, with every clock arrival resolved to its value in ps (`flow/scripts/write_handoff_sdc.tcl`); the `shift` files hold each clock gate's SE pin at 0, since OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is 1 (integration notes, section 7.1). `make check-handoff-sdc` loads each file in a plain `sta` session and fails any port check left unconstrained, the clock sources and constant ports aside, and any port slack more than 1 ps from the level's own timing; `make test-check-handoff-sdc` shows it fail on three bad files, one of them a `shift` file without the clock gates' case analysis
- integration notes: what the chip must provide, and the register files without layout, whose slice vias give the top's GDS the M4.W.3 markers when it is checked alone (section 7.2)
- documents: the `hclk` view of the core reset and readiness after it (interface, section 5.1), ERROR with no wait state before it (2.6), valid that falls before acceptance (2.2, 2.4), clocks that stop (5.3), the row index of the frozen design and of the ECO (4.1; specification, section 3.2), and the 15 ns return of the handshake (specification, section 6.3)
- top hold: delay cells at each chain head whose hold the tree stage reads under 25 ps (`flow/bpu/scan_head_hold.tcl`); hold repair to 12 ps in the tree stage and after global routing (was 10), and to 7 ps in the top's and the ECO top's repair stages (was 1 in release 1.0, 6 in R101), to cover sign-off reading up to 1.3 ps below the flow at FF on registers behind clock gates (`make top-hold-compare` on R101-T)
- `TOP_CORES` defaults to 8, so that `RELEASE=1 make signoff` with no other variable rebuilds the release; `scripts/signoff.sh` keeps each pair of branches within the 15 cores

Run R102, `RELEASE=1 make signoff` on a clean clone of c0758cf with an empty build folder, from 19:58 UTC on 28 December 2026 (`runs/top_route.rst`, section "Release run (R102)"):

| Level | Run | `signoff run --release`, in `make signoff` | Figures |
|---|---|---|---|
| slice | R102-S | SIGNOFF PASS: 29 passed | as E2E-S, figure for figure: setup +22.2 ps at SS, hold +9.6 ps at FF, clock-pin slew 48.5 ps, IR 0.40%; the `--record` run on the same database gave SIGNOFF PASS, 28 passed, and changed no row of `runs/signoff.csv` |
| ECO slice | R102-SE | SIGNOFF PASS: 30 passed, 3 cells added | as E2E-SE: setup +18.3 ps, hold +9.3 ps, IR 0.40% |
| top | R102-T | not ended when this README was written | |
| ECO top | R102-TE | not ended when this README was written | |

The slice's layout took 2 h 22 min on eight threads (to 22:20 UTC), with CI and other runs beside it for its first hour; its repair stage gave E2E-S's figures. `make check-handoff-sdc` on the twelve delivered files of R102's slice and ECO slice, run by hand on the run's build folder, passed: every port timed and within 0.001 ps of the mode file's timing, the `shift` files included (2 clock and constant ports exempt). `make test-check-handoff-sdc` there passed its three bad cases; `gates_closed` fails with 236 port checks unconstrained. The writer of 55c518c, run on R102-S's database for the `shift` file at FF, gives a file that the check fails: 236 port checks (118 ports) left unconstrained, INF against INF.

The top's layout on R102-S's views, with the RTL of e35f5fb and the hold margins above: the spine synthesized to 22,444 cells, the tree stage added 1,544 hold buffers and 7 delay cells at the 16 chain heads, global routing 46 more, and detailed routing took 2 h 06 min on eight threads (to 00:55 UTC). In the repair stage's own timing the routed top had setup +13.5 ps and hold +2.3 ps, so the 12 ps margin before routing did not carry through the detailed route. The stage added 9 hold buffers (hold +7.0 ps before routing) and was routing their 18 nets, which costs a detailed route of the whole top, when this README was written at 01:15 UTC. No sign-off figure of R102-T or R102-TE exists yet, and the own checks of `make signoff` have not run on R102's layouts but the delivered-SDC check of both slices.

Run R101 (`RELEASE=1 make signoff` started on 5be44cb and resumed on 538aaf1, on the RTL before e35f5fb) signed off its slice and ECO slice as E2E, and its top failed only the tool's DRC row, with hold +4.8 ps at FF, +17.1 ps at TT and +26.5 ps at SS and setup +18.7 ps at SS (`runs/top_route.rst`, section "Release run (R101)"). A second attempt at the hold target on R101-T, a 7 ps margin in the repair stage alone, added 7 hold buffers, and its detailed route of the whole top stopped on a pin without access point; it ended with its session and gave no figure.

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 25 to 35 minutes): elaboration at 12, 16 and 20 positions, lock, design, bench, coverage and mutants at both levels, the four-state simulation, the reset-split bench, the slice through global placement with its checks and the pin check, the top's synthesis and the early sign-off runs |
| `make signoff` | both levels from their sources to GDS and their hand-off views, `signoff run` on each, the ECO of both levels with its sign-off, diff and flat timing, then the project's own checks and their bad cases (`scripts/signoff.sh`); `RELEASE=1 make signoff`, with no other variable, is the release run, each sign-off run under the release bars |
| `make check-handoff-sdc`, `make test-check-handoff-sdc` | each delivered SDC of both levels, frozen and ECO, in a plain `sta` session from its views folder, and the check on its three bad cases |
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
