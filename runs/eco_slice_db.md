# Run record: aliasing ECO on the routed slice database

## 1. Stage

`make eco-slice` folds each stack entry's taken bit into bit 6 of its row
(Totnes-BPU specification, section 10) on the routed slice database and
writes the flow variant `eco`. Its steps are given in the table below. Each
runs in an OpenROAD or Yosys session of its own, on 4 threads.

| Step | Work | Result |
|---|---|---|
| synthesis | the patched RTL, as the netlist that sign-off's equivalence check compares with | `1_2_yosys.v` |
| fold round | one spare XOR2 a position, incremental global and detailed routing of the touched nets, antennas, fill | `6_1_fill_fold.odb`, `6_eco_fold.spef`, hold list |
| hold round | hold buffers ahead of each endpoint that the fold round left short of the hold margin, routed as above | `6_1_fill.odb` |
| report, GDS | the flow's own `do-6_report` and `do-gds` | `6_final.*` |

Row bit 6 of a position is the XOR2 or XNOR2 of the entry's hash bit and the
registered address part. The fold gate is put on the address input of that
gate, so that the hash bit's path, which sets the row's arrival, gains nothing
and the row gate keeps its loads, the row mux and the index store. The taken
bit is taken from its input buffer's net, never from the pin's own net, which
must stay within 10 fF.

The positions with the least setup slack choose their spare first, each the
free XOR2 of its own column with the least wire out from the row gate and
back, plus the wire from the taken net. A new fold gate is put beside the row
gate only where the spare's setup, projected from the start's extraction by
the change that placement estimates give, falls below 60 ps, and a repeater
at the taken pin is added where even that gate stays short. The stage stops
with `FLW-1110` when a column has fewer free XOR2 spares than positions. It
is redone when the content of its start database, parasitics, constraints,
script, configuration or RTL changes, and a new date alone redoes nothing.

## 2. Trial on V4b

The trial ran on copies of V4b's routed database, before its repair stage,
with `ECO_SLICE_ODB`, `ECO_SLICE_SPEF` and `ECO_SLICE_WORK` set on the command
line and the patched sources in a copy of their own. That database misses
setup on 11 column-sum registers (-39.3 ps) and hold on six input-port
registers (-3.9 ps), which the repair stage mends and which are left as they
are here. The timing of the whole slice at each step is given in the table
below, extracted and read at each corner.

| Step | Setup (ps) | Setup misses | Hold (ps) | Slew misses | Cells added |
|---|---|---|---|---|---|
| start | -39.3 | 11 | -3.9 | 28 | |
| after the fold round | -38.5 | 11 | -3.6 | 24 | 0 |
| after the hold round | -38.9 | 11 | -4.5 | 24 | 7 |

The flow's final report reads the extraction once for both corners. On the
ECO layout it gives -38.89 ps of setup (TNS -230.61 ps) and six hold misses,
the worst at -5.76 ps. Read the same way, the start gave -39.33 ps
(TNS -216.57 ps) and no hold miss.

Every position took a spare, so no fold gate or repeater was added. The row
paths through the fold are given in the table below, with setup projected
before routing and both slacks taken through the row gate's output before and
after the fold round.

| Position | Spare | Distance (um) | Projected (ps) | Setup before | Setup after | Hold before | Hold after |
|---|---|---|---|---|---|---|---|
| 0 | `spare_0_XOR2x1_3` | 39.4 | 153.4 | 304.8 | 134.4 | 24.2 | 35.9 |
| 1 | `spare_0_XOR2x1_2` | 28.5 | 172.1 | 301.3 | 160.4 | 22.8 | 36.6 |
| 2 | `spare_0_XOR2x1_1` | 32.8 | 128.0 | 263.8 | 106.1 | 25.2 | 25.1 |
| 3 | `spare_0_XOR2x1_0` | 33.9 | 112.1 | 301.1 | 102.3 | 31.5 | 32.4 |
| 4 | `spare_1_XOR2x1_0` | 40.3 | 128.2 | 277.0 | 136.2 | 44.1 | 49.4 |
| 5 | `spare_1_XOR2x1_3` | 36.2 | 168.5 | 309.4 | 157.9 | 28.5 | 35.2 |
| 6 | `spare_1_XOR2x1_2` | 33.7 | 102.8 | 291.7 | 131.0 | 42.0 | 43.1 |
| 7 | `spare_1_XOR2x1_1` | 27.5 | 153.2 | 301.6 | 164.5 | 26.5 | 29.2 |
| 8 | `spare_2_XOR2x1_1` | 40.8 | 160.0 | 334.9 | 146.1 | 22.4 | 23.2 |
| 9 | `spare_2_XOR2x1_3` | 12.7 | 281.0 | 383.6 | 247.1 | 8.4 | 9.4 |
| 10 | `spare_2_XOR2x1_0` | 5.8 | 296.3 | 359.0 | 314.6 | 16.8 | 16.9 |
| 11 | `spare_2_XOR2x1_2` | 7.4 | 217.9 | 289.7 | 245.8 | 32.2 | 49.1 |
| 12 | `spare_3_XOR2x1_2` | 35.7 | 224.2 | 336.0 | 195.7 | 14.0 | 13.3 |
| 13 | `spare_3_XOR2x1_3` | 11.7 | 205.9 | 306.2 | 191.2 | 34.2 | 34.2 |
| 14 | `spare_3_XOR2x1_1` | 4.7 | 231.8 | 321.7 | 231.6 | 34.0 | 35.1 |
| 15 | `spare_3_XOR2x1_0` | 5.5 | 205.4 | 282.8 | 237.0 | 28.8 | 40.8 |
| 16 | `spare_4_XOR2x1_0` | 25.0 | 124.7 | 223.2 | 158.6 | 30.7 | 32.6 |
| 17 | `spare_4_XOR2x1_3` | 13.5 | 193.5 | 279.9 | 229.4 | 13.7 | 11.2 |
| 18 | `spare_4_XOR2x1_1` | 5.2 | 149.8 | 268.5 | 178.7 | 52.5 | 64.6 |
| 19 | `spare_4_XOR2x1_2` | 3.9 | 243.9 | 274.8 | 237.7 | 65.9 | 64.1 |

The distance is from the row gate to the spare. The routed setup lay between
33.9 ps below and 35.9 ps above its projection, against up to 52 ps below on
V3, so the 60 ps margin stands. The least setup on a row path is 102.3 ps
(position 3).

## 3. Hold lost by routing

The first trial had the fold round alone. Its extraction put a new endpoint
at the head of the hold report, the write data of the index store that holds
the taken bit of position 10 (`g_store[1].u_store/u_macro/wdata_in[23]`),
which needs 50 ps of hold. The taken bit leaves its input buffer `input290`
on `net289`. The hold path at FF, on the start database and after the fold
round, runs as quoted below.

```
     2   27.15   91.52   21.80  187.47 ^ input290/Y (BUFx2_ASAP7_75t_R)
                211.27   61.32  248.79 ^ g_position[10].u_position/_563_/A (BUFx2_ASAP7_75t_L)
                                 41.09   slack (MET)

     3   16.81   59.84   24.98  190.53 ^ input290/Y (BUFx2_ASAP7_75t_R)
                 79.07   17.20  207.73 ^ g_position[10].u_position/_563_/A (BUFx2_ASAP7_75t_L)
                                 -3.58   slack (VIOLATED)
```

In V4b the router had given `net289` 27.2 fF and 61 ps of wire, and the
store's hold rested on it. Once the net gained the spare's input and was
routed again, it came out at 16.8 fF with 17 ps of wire. Placement estimates
did not foresee this, and put the same pin at 39.0 ps of hold after the fold.
Three other endpoints on the taken nets of positions 10, 11 and 15 fell from
about 40 ps to below the flow's 10 ps hold margin.

The stage therefore lists, after the fold round's extraction, every endpoint
below the hold margin that lost more than 1 ps, and the hold round puts
`BUFx2_ASAP7_75t_L` hold buffers ahead of each until the margin is met, with
the edited nets timed on their pins only. The tolerance of 1 ps is there
because the extraction of unchanged nets moved slack by up to 0.4 ps. The
endpoints are given in the table below.

| Endpoint | Start (ps) | After fold (ps) | Buffers | After hold round (ps) |
|---|---|---|---|---|
| `g_store[1].u_store/u_macro/wdata_in[23]` | 41.1 | -3.6 | 2 | 34.0 |
| `g_position[10].u_position/f3_taken$_DFF_P_/D` | 40.6 | 1.6 | 3 | 57.5 |
| `g_store[1].u_store/u_macro/wdata_in[31]` | 43.4 | 8.2 | 1 | 15.8 |
| `g_store[1].u_store/u_macro/wdata_in[63]` | 42.2 | 9.7 | 1 | 18.4 |

Setup at these endpoints stayed at 392 ps or more.

Both rounds also moved nets that they did not touch. The detailed router
rips up neighbours and clock trunks, and the ECO diff counts 80 nets routed
again with the same pins, among them `clknet_0_clk` and the roots of the
gated trees. The six input-port registers that already missed hold lost
1.0 ps between the rounds (`clear_valid` of position 0 from -3.5 to -4.5 ps),
and five column-sum registers that already missed setup lost 3.5 to 3.9 ps
(`f4_column_sum[1][79]` from -21.7 to -25.4 ps). No endpoint that met timing
at the start misses it after the stage. The fold round warns of every setup
miss that lost more than the tolerance, and the hold round of every setup or
hold miss that did, here the five column-sum registers after the fold and
five of the six input-port registers after the hold round:

```
[WARNING FLW-1131] f4_column_sum[1][79]$_DFF_P_/D misses setup by 24.9 ps after the fold, against -21.7 ps before
[WARNING FLW-1132] g_position[0].u_position/clear_valid$_DFF_P_/D misses hold by 4.5 ps after the hold round, against -3.5 ps before it
```

## 4. Routing, time and memory

Each detailed route swept the whole slice, so each took most of an hour
however few nets it had to route. The markers after each pass are given in
the table below. Neither round left an antenna violation.

| Round | Nets routed again | Markers after each pass | Detailed route |
|---|---|---|---|
| fold | 45 and 20 new | 728, 93, 88, 8, 5, 4, 4, 0 | 58 min |
| hold | 4 and 7 new | 58, 38, 39, 1, 1, 0 | 44 min |

The stage took 2 h 0 min on 4 threads: synthesis 2.4 min, the fold round
65 min, the hold round 50 min, the final report 2.1 min and the GDS 13 s. Its
peak resident memory was 12.7 GB, in the fold round's detailed route. Two
earlier runs of the same rounds gave the same markers and slacks, and took
up to 14 min longer with other routes running beside them.

## 5. Checks

Sign-off's `equiv` and `rtl` checks, on a copy of the ECO configuration that
names the trial's files and the V4b database as the start, passed:

```
PASS  equiv        6 of 6 items passed, 38 s
PASS  rtl          7 of 7 items passed, 168 s
        note: not a full proof: 47 of 8676 compare points rest on 20000 random cycles
```

`make eco-diff` between V4b's database and the trial's passed, with every
change in the index logic, a spare, a repair buffer or fill:

```
PASS  instance  added    buffer         7
PASS  instance  rewired  index         20
PASS  instance  rewired  spare         20
PASS  net       added    new           27
PASS  net       rewired  index         43
PASS: 151 changes, every one allowed (8.5 s)
```

`make test-eco-slice` takes one XOR2 spare of column 0 and runs the fold round
on that database, which stops before any change:

```
pass: Column 0 has 3 free XOR2x1 spares for 4 positions
```

## 6. Open points

- The trial ran on V4b's database before its repair stage. The stage's own
  start is the signed-off repair variant, and V4c's was written while the
  trial ran. The stage has not been run on it, so its figures there are not
  known.
- A new fold gate or a taken-bit repeater is added only where a spare cannot
  serve, which never happened on V4b, so that part of the script has not run
  in this version. The ECO diff's allowance has no class for an added XOR2,
  so such a layout would fail `make eco-diff` until the allowance names it.
- The drift of 1.0 ps of hold and up to 3.9 ps of setup from nets that the
  router moved on its own is not mended by the stage. On a start with less
  margin than that it would turn into misses, which the warnings name.
- The hold round costs a second detailed route of about 45 minutes whenever
  the fold round leaves an endpoint short, however few nets it changes.
- The frozen-layout, routing, antenna, DRC, LVS and timing checks of sign-off
  were not run on the trial.
