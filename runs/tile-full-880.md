# Full tile at 880 ps: ECO run with the setup trade

The 880 ps candidate (`build/tile/periods/p880`) came out of the stock flow
at -39.4 ps, 4.5% of its period, so it is not the frozen start
(`runs/tile-period-search.md`). The tool was run on it while 875 ps was
still in the flow, with the engine of commit cb49f3a, which adds the setup
trade (doc/engine.rst, Acceptance) to the engine of the 870 and 890 ps runs.
No baseline was run at this period.

## Start

Figures from `scripts/start_figures.sh build/tile/periods/p880 880 ...`,
slacks in ps.

| Scenario | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func, slow | -39.4 | -972.3 | 82 | 0 | 0 | 0 |
| func, fast | 0 | 0 | 0 | 0 | 0 | 0 |
| lowspeed, slow | 0 | 0 | 0 | -246.4 | -8255.4 | 56 |
| lowspeed, fast | 0 | 0 | 0 | -132.6 | -4149.1 | 56 |

| Figure | Value |
|---|---|
| slew, capacitance, fanout violations | 0, 0, 0 in every scenario |
| standard cells, SRAMs (sign-off's placed_cells) | 36,414, 12 |
| standard-cell area | 4,411.25 um2 |
| Vt mix by area (LVT, RVT, SLVT) | 32.4%, 35.2%, 32.4% (8,212, 16,036 and 12,166 cells) |
| utilization (sign-off) | 59.7% |
| clock latency, skew (sign-off) | 425 ps, 20 ps |

Sign-off's `clocks` and `electrical` checks pass at this start.

## Run

`scripts/eco_tile.sh build/tile/periods/p880 build/eco/p880-full 2 4`,
judged by `scripts/judge.sh signoff/tile-eco.toml build/eco/p880-full 4`
with TILE_FLOW and TILE_PERIOD set to the candidate.

| Step | Round 1 | Round 2 |
|---|---|---|
| export, engine, apply | 101.4, 15.9, 10.1 s | 147.1, 9.1, 8.8 s |
| detailed route, DRC left | 2,910 s, 0 | 2,891 s, 0 |
| extraction | 17.0 s | 22.4 s |
| delay cells, resized, pin swaps, buffers, neighbours moved | 450, 72, 58, 6, 23 | 1, 15, 0, 2, 13 |
| setup TNS, func slow (tool's extraction) | -596.8 ps (predicted -550.2) | -494.8 ps (predicted -566.3) |
| worst optimistic prediction, setup / hold | 12.2 / 7.4 ps | 7.9 / 1.1 ps |
| reroute noise on untouched endpoints, setup / hold | 2.26 / 0.97 ps | 2.62 / 0.34 ps |

The worst setup error of round 1 is at a failing product bit
(`core.product[0][14]`, predicted -0.3 ps, measured -12.5 ps). The routes
took about twice as long as at 870 ps because they ran on 4 threads beside
three flows. The decision pass on the final extraction took 3 min 52 s
(4.9 s in the engine), and the loop kept round 2.

| Bar | Start | After | Met |
|---|---|---|---|
| slew, capacitance, fanout violations | 0 | 0 | yes |
| hold misses, fast corner (func, lowspeed) | 0, 56 (-132.6 ps) | 0, 0 | yes |
| hold misses, slow corner (func, lowspeed) | 0, 56 (-246.4 ps) | 0, 0 | yes |
| setup TNS, slow corner, func | -972.3 ps | -494.8 ps (-49.1%) | no, half is -486.2 ps |
| setup WNS, slow corner, func | -39.4 ps | -39.2 ps | yes |
| setup at the slow corner, lowspeed | met | met | yes |
| standard-cell area | 4,411.25 um2 | 4,455.93 um2 (+1.01%) | yes |
| DRC after routing | 0 | 0 | yes |
| decision pass | | 3 min 52 s | yes |

```
check clocks pass
check electrical pass
check equiv pass
check frozen pass
check placement pass
check routing pass
item slack/setup/func/SS fail: -0.039189 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[1][94]$_DFF_P_/D; 42 of 2940 endpoints miss, by 0.4948 ns in all
func	slow	-39.189	-494.818	0.000	0.000	42	0	0	0	0
lowspeed	fast	0.000	0.000	0.000	0.000	0	0	0	0	0
```

`sdc` fails on the limits file's 0.8 ns and the design's 0.7 ns target, as
at the other candidates, since the limits carried the reduced tile's values
until the period was settled. The other checks of the judge pass but
`slack`.

Reasons left by the decision pass for the 42 setup misses: `best_size` 37,
`fixable` 5.

![full tile at 880 ps after two rounds, new and resized cells in green](pictures/tile-full-880-eco.png)

## What it shows

Every low-speed hold miss was cleared in round 1 (450 delay cells, most of
them on the FIFO read-data bits below the read pointer's join). At 890 ps
the region around the request FIFO had run out of sites and budget for the
same fixes. Setup TNS fell by
49.1%, 8.6 ps short of half. Round 2 gained 102 ps where the engine had
predicted 31 ps, and the reroute moves slacks by about 2.5 ps, so the
margin between half and the result is within one round's noise. The 42
misses left are multiplier products behind the SRAM word registers, as at
870 and 890 ps.
