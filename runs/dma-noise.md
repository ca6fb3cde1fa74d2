# Setup reroute noise of round 2 on the DMA engine

Round 2 of attempt 2 (`runs/dma-eco.md`, tool of 015f9e6, run folder
`/var/cache/sheepshead/runs/dma-eco2`) recorded a setup reroute noise of
309.6 ps against 12.2 ps in round 1. The figure was not reroute noise. It
came from the round's own edits, on endpoints that the record counted as
untouched.

## Cause

The round record counts an endpoint as touched only when the engine's
report has a `predict` line for it, that is when the engine's predicted
slack moved. The engine credits a gain only as far as the side inputs of
the cells on the way allow, so an endpoint in the fan-out of an upsize can
keep its predicted slack while its real slack rises. Such endpoints went
into the noise.

In round 2 the electrical pass resized `_47223_` from `sg13g2_nor3_1` to
`sg13g2_nor3_2` (edit e2). Its output net `_23634_` carries 129 fF in the
slow export against a limit of 300 fF, and the rise slew of its driver was
2,490 ps. The export of the round's extraction (decide-2) reads:

| `_47223_/Y`, func.slow | Before (round-2 export) | After (decide-2 export) |
|---|---|---|
| rise arrival | 4,079.1 ps | 3,206.0 ps |
| rise slew | 2,490.3 ps | 1,327.8 ps |
| setup slack | 44.5 ps | 1,036.1 ps |
| load | 129.1 fF | 135.6 fF |

The endpoints behind it gained up to 1,000 ps at the slow corner and 100
to 300 ps at the fast corner. Of the 1,688 endpoints in the fan-out of
`_47223_/Y`, 193 had a `predict` line at the slow corner, often with part
of the gain (`engine.ch_row_left[0]` at 975.8 ps, measured 1,707.5 ps), and
the other 1,495 had none. The ten largest differences
were all in the fan-out of `_47223_/Y` and had no `predict` line:

| Endpoint (func.slow setup) | Before | Measured | Difference |
|---|---|---|---|
| `engine.ch_length[128]$_DFFE_PN0P_/D` | 1,566.7 ps | 2,567.2 ps | +1,000.6 ps |
| `engine.ch_length[130]$_DFFE_PN0P_/D` | 1,135.3 ps | 2,135.7 ps | +1,000.3 ps |
| `engine.ch_length[125]$_DFFE_PN0P_/D` | 1,513.1 ps | 2,513.4 ps | +1,000.3 ps |
| `engine.ch_length[123]$_DFFE_PN0P_/D` | 1,928.5 ps | 2,928.7 ps | +1,000.2 ps |
| `engine.ch_length[129]$_DFFE_PN0P_/D` | 1,133.5 ps | 2,133.6 ps | +1,000.1 ps |
| `engine.ch_length[60]$_DFFE_PN0P_/D` | 1,422.7 ps | 2,422.7 ps | +1,000.0 ps |
| `engine.ch_length[53]$_DFFE_PN0P_/D` | 1,431.8 ps | 2,431.8 ps | +1,000.0 ps |
| `engine.ch_length[127]$_DFFE_PN0P_/D` | 1,598.8 ps | 2,598.4 ps | +999.7 ps |
| `engine.ch_length[59]$_DFFE_PN0P_/D` | 1,500.9 ps | 2,500.0 ps | +999.1 ps |
| `engine.ch_length[29]$_DFFE_PN0P_/D` | 1,241.9 ps | 2,237.8 ps | +995.9 ps |

For an endpoint without a `predict` line the predicted slack is the one
exported before the round. Of the 12,626 endpoints that the record took,
1,092 differ by more than 100 ps, and every one of them lies in the
fan-out cone of an edited cell by OpenSTA's `get_fanout` on the round's
input (round-1 `eco.odb`). Over the endpoints outside every edit's cone
the 95th percentile is 9.8 ps, and no difference exceeds 88.4 ps (A_MEN of
the descriptor memory).

The other candidate causes were ruled out:

- Both RC corners carry the spread in every round. The SPEF files of
  round-0, round-1 and round-2 have `*C_UNIT 1.12 PF` (max) and
  `*C_UNIT 0.88 PF` (min), and the slow scenario reads max.spef and the
  fast one min.spef in every export session.
- The export that round 2 predicted from is round-1's extraction of its
  output. `round-2/export` is byte for byte `decide-1/export`, and its
  digest 829f1300... is the input digest in round 2's record.
- Only `func.slow` and `func.fast` are exported, each with its own Liberty
  corner and SPEF.
- The clock wires did not change (0 of 906 nets differ), and the hold
  noise stayed at 3.3 ps, which a shift of clock latency would not allow.
- The 10 nets that the reroute changed without an edit moved by at most
  1 fF (`_18103_` 0.55 to 0.92 fF, `net16705` 9.12 to 10.08 fF,
  `net14812` 42.43 to 42.26 fF, slow corner).

## Fix

The engine now lists every endpoint in the fan-out cone of an accepted
edit's delay change whose predicted slack did not move, as
`reach SCENARIO PIN KIND` in its report, and the round record counts those
endpoints as touched. The unit test `unit.engine.flow` checks that the
upsize of `b1` names `/out1` in both scenarios, and the Tcl test
`noise_lines` checks that a reached endpoint stays out of the noise. Each
was seen to fail with the fix taken out (2 and 1 failed checks). With the
fix, `make test` passes its 56 unit and specification tests and its 19 Tcl
scripts.

The engine of 180524a with the fix (the engine source has not changed since
015f9e6), run again on the kept exports of both rounds with 4 threads
(`/var/cache/sheepshead/noise/replay`),
gives the change lists and reports of the run apart from the new lines.
Its `reach` lines name all 1,495 slow endpoints behind `_47223_/Y` that
had no `predict` line.
The noise, computed with `eco::compare_rounds` from the kept exports:

| Round | Setup noise (endpoints) | Hold noise (endpoints) |
|---|---|---|
| 1, as recorded | 12.2 ps (12,560) | 2.4 ps (12,538) |
| 1, with `reach` | 4.3 ps (9,558) | 2.5 ps (9,536) |
| 2, as recorded | 309.6 ps (12,626) | 3.3 ps (12,604) |
| 2, with `reach` | 9.8 ps (8,934) | 8.8 ps (8,912) |

The hold noise of round 2 rises, because the endpoints with no change at
all in the edits' cones now leave the sample.

## Not checked

No round was run again through routing and extraction with the fix, so
the margins that a third round would take from these figures were not
exercised. The engine's prediction error on the resized NOR3 (about
730 ps short of the measured gain at `engine.ch_row_left[0]`) was not
examined. The descriptor memory pins that remain outside every cone
(A_MEN +88.4 ps, A_ADDR[2] -52.0 ps) were not traced to a net.
