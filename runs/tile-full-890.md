# Full tile at 890 ps: ECO run on the second routed candidate

The 890 ps candidate (`build/tile/periods/p890`) misses setup by 4 ps less
than the window's lower edge (4.5% of the period,
`runs/tile-period-search.md`), so it is not the frozen start either. The tool
was run on it with the engine of commit a81b31e, the same as the second run
at 870 ps (`runs/tile-full-870.md`).

## Start

Figures from `scripts/start_figures.sh build/tile/periods/p890 890 ...`,
slacks in ps.

| Scenario | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses | Slew misses |
|---|---|---|---|---|---|---|---|
| func, slow | -40.4 | -1794.7 | 116 | 0 | 0 | 0 | 42 |
| func, fast | 0 | 0 | 0 | 0 | 0 | 0 | 44 |
| lowspeed, slow | 0 | 0 | 0 | -277.4 | -9753.5 | 56 | 42 |
| lowspeed, fast | 0 | 0 | 0 | -152.3 | -5199.9 | 56 | 44 |

| Figure | Value |
|---|---|
| capacitance, fanout violations | 0, 0 |
| standard cells, SRAMs (sign-off's placed_cells) | 36,103, 12 |
| standard-cell area | 4,377.76 um2 |
| Vt mix by area (LVT, RVT, SLVT) | 32.9%, 35.5%, 31.7% (8,207, 16,029 and 11,867 cells) |
| utilization (sign-off) | 59.5% |
| clock latency, skew (sign-off) | 440 ps, 24 ps |

```
item electrical/slew/func/SS fail: 42 pins over; worst _46998_/A 0.3704 ns (at most 0.32), _46982_/A 0.3703 ns (at most 0.32)
fail setup/func/SS: -0.040447 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][79]$_DFF_P_/D; 116 of 2940 endpoints miss, by 1.795 ns in all
fail hold/lowspeed/FF: -0.15227 ns (at least 0), request_fifo.write_gray[2]$_DFFE_PN0P_/QN to request_fifo.write_gray_meta[2]$_DFF_PN0_/D; 56 of 2940 endpoints miss, by 5.2 ns in all
```

Unlike the 870 ps candidate, this one passes sign-off's `clocks` check but
has a slew miss: one net of 54 sinks (`net13399`) reaches 370 ps at its
farthest pins against the constraints' 320 ps.

## Round 1

`scripts/eco_tile.sh build/tile/periods/p890 build/eco/p890-full 2 6`.

| Step | Round 1 |
|---|---|
| export, engine, apply | 91.2 s, 13.3 s, 6.5 s |
| detailed route, DRC left | 2,132 s, 0 |
| extraction | 20.0 s |
| delay cells, resized, pin swaps, buffers, neighbours moved | 679, 94, 62, 11, 40 |
| area | +69.1 um2 (+1.58%) |
| reroute noise on untouched endpoints, setup / hold | 11.16 / 0.30 ps |

One buffer took 54 sinks off `net13399` and cleared its slew misses. On the
tool's own extraction after the round, setup TNS went from -1795 to -606 ps
(-66%) and WNS from -40.4 to -35.7 ps. 48 of the 56 low-speed hold misses
were cleared. The 8 left are FIFO read-data bits, each of which needs a
chain on every one of its eight word inputs below the read pointer's join,
and the engine found no free site within reach for them (`no_site`); they
miss by 81.5 ps (fast) and 152.1 ps (slow).

The worst optimistic setup prediction was 33.8 ps, on one of those FIFO
read-data endpoints in the main mode (predicted +25.3 ps, measured -8.5
ps). 5 of the 338 touched setup endpoints came out below the smaller of
their start slack and zero, by at most 8.5 ps. The reroute moved untouched
endpoints by up to 11.2 ps (95th percentile), against 2 ps at 870 ps, so
part of that error is the router's.

On the round-1 export, the engine with `reach_rows` raised from 10 to 20
(not the kit's setting, an experiment on a copy of the export) left 10 hold
misses instead of 16: 2 still `no_site`, 8 then `area_budget`, because the
region around the FIFO had spent its budget. The chains that a deep FIFO
needs below its join fill the region around it.

## Baseline

The start through apply, reroute and extraction with an empty change list
(`scripts/eco_tile.sh build/tile/periods/p890 build/eco/p890-baseline 0 2`):
detailed route 4,728 s on 2 threads, no DRC violation. On sign-off's
extraction the reroute alone took setup TNS from -1794.7 to -1197.1 ps (100
misses) and WNS from -40.4 to -37.8 ps; the 56 low-speed hold misses and the
42 to 44 slew misses are as at the start. Sign-off's equiv, frozen,
placement, routing and clocks checks pass on it.

```
func	slow	-37.769	-1197.056	0.000	0.000	100	0	42	0	0
lowspeed	fast	0.000	0.000	-152.410	-5201.118	0	56	44	0	0
```

## Round 2 and the result

| Step | Round 1 | Round 2 |
|---|---|---|
| export, engine, apply | 91.2, 13.3, 6.5 s | 128.0, 7.9, 7.9 s |
| detailed route, DRC left | 2,132 s, 0 | 1,610 s, 0 |
| extraction | 20.0 s | 19.7 s |
| delay cells, resized, pin swaps, buffers, neighbours moved | 679, 94, 62, 11, 40 | 23, 18, 6, 2, 6 |
| worst optimistic prediction, setup / hold | 33.8 / 15.6 ps | 12.1 / 0.8 ps |
| reroute noise on untouched endpoints, setup / hold | 11.16 / 0.30 ps | 0.70 / 0.69 ps |

The decision pass on the final extraction took 3 min 45 s (5.4 s in the
engine), and the loop kept round 2. Judged by sign-off
(`scripts/judge.sh signoff/tile-eco.toml build/eco/p890-full 6` with
TILE_FLOW and TILE_PERIOD set to the candidate) and the per-scenario report
on sign-off's extraction:

| Bar | Start | Baseline | After | Met |
|---|---|---|---|---|
| slew violations (every scenario) | 42 to 44 | 42 to 44 | 0 | yes |
| capacitance, fanout violations | 0 | 0 | 0 | yes |
| hold misses, fast corner (func, lowspeed) | 0, 56 (-152.3 ps) | 0, 56 (-152.4 ps) | 0, 7 (-68.3 ps) | no |
| hold misses, slow corner (func, lowspeed) | 0, 56 (-277.4 ps) | 0, 56 (-277.6 ps) | 0, 7 (-117.7 ps) | no |
| setup TNS, slow corner, func | -1794.7 ps | -1197.1 ps | -569.4 ps (-68.3% of the start, -52.4% of the baseline) | yes |
| setup WNS, slow corner, func | -40.4 ps | -37.8 ps | -35.8 ps | yes |
| standard-cell area | 4,377.76 um2 | 4,377.76 um2 | 4,449.16 um2 (+1.63%) | yes |
| DRC after routing, sign-off `clocks` | 0, pass | 0, pass | 0, pass | yes |
| decision pass | | | 3 min 45 s | yes |

```
check equiv pass
check frozen pass
check electrical pass
check clocks pass
item slack/setup/func/SS fail: -0.035756 ns (at least 0), core.step_beat[0][5]$_DFF_P_/Q to core.product[1][94]$_DFF_P_/D; 54 of 2940 endpoints miss, by 0.5694 ns in all
item slack/hold/lowspeed/FF fail: -0.068323 ns (at least 0), request_fifo.storage[4][6]$_DFFE_PP_/Q to request_fifo.read_data[6]$_DFFE_PP_/D; 7 of 2940 endpoints miss, by 0.3506 ns in all
```

`sdc` fails on the limits file's 0.8 ns as at the 870 ps candidate; the
other checks of the judge pass but `slack`. The 7 hold misses left are FIFO
read-data bits: 2 with `area_budget` and 2 with `no_site` (the region around
the request FIFO is full), 3 with `fixable` (the decision pass found a fix,
the round limit was reached). Of the setup misses, 41 carry `best_size`,
7 `fixable` and 6 `no_site`.

![full tile at 890 ps after two rounds, new and resized cells in green](pictures/tile-full-890-eco.png)

## Compared with 870 ps

At 890 ps the setup misses were fewer and shallower, and the tool halved
TNS, against the start and against the baseline alike, while the same engine
cut TNS by only a third at 870 ps. A third of the gain at 890 ps came from
rerouting alone, as the baseline shows. Hold went the other way: at 870 ps every low-speed miss was cleared,
at 890 ps the request FIFO's read-data bits ran out of room, because the
hold fixes below the read pointer's join need a chain on each of the eight
word inputs of every bit, and the placement at 890 ps left less free space
around the FIFO.
