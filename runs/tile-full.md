# Full tile: the frozen start at 875 ps

The full tile was frozen at 875 ps, the candidate whose routed slow-corner
WNS in the main mode is 8.6% of its period on sign-off's extraction
(`runs/tile-period-search.md`). `tests/cases/tile/manifest.txt` holds the
digests of its RTL, constraints, flow settings and start database, and
`make tile-full` checks them.

## Start

Figures from `make tile-start` (`scripts/start_figures.sh build/tile/full
875 build/tile/start`): sign-off's timing and placement checks, the
per-scenario report on sign-off's extraction, and
`scripts/block_figures.tcl`. Slacks in ps.

| Scenario | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func, slow | -74.9 | -5672.8 | 204 | 0 | 0 | 0 |
| func, fast | 0 | 0 | 0 | 0 | 0 | 0 |
| lowspeed, slow | 0 | 0 | 0 | -248.8 | -7974.7 | 56 |
| lowspeed, fast | 0 | 0 | 0 | -133.5 | -3956.2 | 56 |

| Figure | Value |
|---|---|
| slew, capacitance, fanout violations | 0, 0, 0 in every scenario |
| standard cells, SRAMs (sign-off's placed_cells) | 36,628, 12 |
| standard-cell area | 4,430.25 um2 |
| Vt mix by area (LVT, RVT, SLVT) | 32.8%, 34.4%, 32.7% (8,314, 15,786 and 12,528 cells) |
| utilization (sign-off) | 59.8% |
| clock latency, skew (sign-off) | 423 ps, 54 ps |

```
check sdc pass
check electrical pass
check placement pass
item slack/setup/func/SS fail: -0.074903 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][190]$_DFF_P_/D; 204 of 2940 endpoints miss, by 5.673 ns in all
item slack/hold/lowspeed/FF fail: -0.13354 ns (at least 0), request_fifo.write_gray[1]$_DFFE_PN0P_/QN to request_fifo.write_gray_meta[1]$_DFF_PN0_/D; 56 of 2940 endpoints miss, by 3.956 ns in all
item clocks/slew/func/TT fail: 154.4 ps (at most 60), request_fifo.storage[5][35]$_DFFE_PP_/CLK; 1 of 2440 pins over
```

As at the 870 ps candidate, the stock tree leaves one request-FIFO storage
clock pin over sign-off's 60 ps clock slew limit at the typical corner
(154.4 ps), so `clocks` fails at the start. Clock nets are dont-touch for
the tool. The 56 low-speed hold misses are the bus-to-core crossings and
the request FIFO's read-data bits. In the low-speed mode the core's
registers are clocked through the clock mux, on average 99 ps (fast
corner) and 220 ps (slow corner) after the bus registers (sign-off's mean
clock arrivals of core_bclk and bclk).

![frozen start at 875 ps](pictures/tile-start-875.png)

## Baseline

The start through apply, reroute and extraction with an empty change list
(`scripts/eco_tile.sh build/tile/full build/eco/baseline 0 4`, as
`make tile-baseline` runs it): detailed route 2,190 s on 4 threads, no DRC
violation. Judged by `scripts/judge.sh signoff/tile-eco.toml
build/eco/baseline 4 baseline/eco.odb`:

```
func	slow	-75.602	-5698.481	0.000	0.000	205	0	0	0	0
lowspeed	slow	0.000	0.000	-249.280	-7967.433	0	56	0	0	0
lowspeed	fast	0.000	0.000	-133.856	-3940.349	0	56	0	0	0
```

equiv, frozen, placement, routing, electrical and sdc pass; `clocks` fails
on the same clock pin as at the start.

## ECO run

Engine of commit c9ddfc0 (the setup trade and the side-input cap; the
engine is the same at cc9b8b4), two rounds on 8 threads
(`scripts/eco_tile.sh build/tile/full build/eco/full 2 8`, which
`make tile-eco TILE_ECO_ROUNDS=2` runs), judged by `scripts/judge.sh
signoff/tile-eco.toml build/eco/full 8` in fresh processes.

| Step | Round 1 | Round 2 |
|---|---|---|
| export, engine, apply | 82.6, 12.9, 7.0 s | 95.0, 5.4, 5.7 s |
| detailed route, DRC left | 1,423 s, 0 | 1,191 s, 0 |
| extraction | 12.9 s | 13.3 s |
| delay cells, resized, pin swaps, buffers, neighbours moved | 323, 245, 61, 4, 52 | 1, 37, 8, 3, 14 |
| setup TNS, func slow, predicted and measured (tool's extraction) | -3754.7, -3964.9 ps | -3847.5, -3589.2 ps |
| setup WNS, func slow, predicted and measured | -69.9, -81.5 ps | -79.5, -77.2 ps |
| worst optimistic prediction, setup / hold | 14.0 / 10.4 ps | 3.0 / 2.7 ps |
| reroute noise on untouched endpoints, setup / hold | 2.26 / 1.61 ps | 0.76 / 0.35 ps |

The decision pass on the final extraction took 3 min 6 s (5.8 s in the
engine), and the loop kept round 2.

| Bar | Start | Baseline | After | Met |
|---|---|---|---|---|
| slew, capacitance, fanout violations | 0 | 0 | 0 | yes |
| hold misses, fast corner (func, lowspeed) | 0, 56 (-133.5 ps) | 0, 56 (-133.9 ps) | 0, 0 | yes |
| hold misses, slow corner (func, lowspeed) | 0, 56 (-248.8 ps) | 0, 56 (-249.3 ps) | 0, 0 | yes |
| setup TNS, slow corner, func | -5672.8 ps | -5698.5 ps | -3589.2 ps (-36.7%) | no, half is -2836.4 ps |
| setup WNS, slow corner, func | -74.9 ps | -75.6 ps | -77.2 ps | no, 2.3 ps worse |
| setup at the slow corner, lowspeed | met | met | met | yes |
| standard-cell area | 4,430.25 um2 | 4,430.25 um2 | 4,465.50 um2 (+0.80%) | yes |
| DRC after routing | 0 | 0 | 0 | yes |
| clock pins over the slew limit (sign-off `clocks`) | 1 (154.4 ps) | 1 (154.4 ps) | 1 (154.7 ps) | no worse in count |
| decision pass | | | 3 min 6 s | yes |

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check electrical pass
check sdc pass
item slack/setup/func/SS fail: -0.077159 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][190]$_DFF_P_/D; 121 of 2940 endpoints miss, by 3.589 ns in all
func	slow	-77.159	-3589.219	0.000	0.000	121	0	0	0	0
lowspeed	fast	0.000	0.000	0.000	0.000	0	0	0	0	0
```

Reasons left by the decision pass for the 121 setup misses: `best_size`
92, `fixable` 20, `no_site` 7, `dont_touch` 1, `no_tracks` 1.

![full tile at 875 ps after two rounds, new and resized cells in green](pictures/tile-full-eco.png)

## Why WNS got worse

Round 1's first edit resized the last stage of the worst path,
`_44135_`, from XNOR2x2 to XNOR2x1 (`core.product[0][190]`). The engine
predicted +7.4 ps at the endpoint, and the extraction measured -6.6 ps.
The engine takes a cell's late delay as the worst of its arcs, rise and
fall together, so it credited the 11 ps between the two cells' worst arcs
(32.6 and 21.4 ps at 20 ps of input slew and 1.2 fF, from the engine's own
Liberty reader). The XNOR2x2's worst arc was the B-rise to Y-fall arc
(32 ps), which the XNOR2x1 cut to 9 ps, but at the register the rising D
has 10.6 ps less required time than the falling D, and the rise was only
0.05 ps better than the fall before the edit. The rising output gained
1.4 ps, the XNOR2x1's larger inputs (1.54 against 0.93 fF) slowed the
OR3x1 before it by 2.8 ps and took its output slew from 13.9 to 19.7 ps,
and the reroute moved the arrival upstream by 2.7 ps. Round 2 upsized that OR3x1 and won back 4.4 ps, which left WNS
2.3 ps short of the start. Rise and fall must be carried apart through
the cell whose delay changes, with the slack of each (the export already
holds both), for the prediction to see this.

## What limits setup TNS

Setup TNS fell by 36.7%, as at 870 ps (32.7% before the trade) and short of
the 49.1% at 880 ps, where the misses were fewer and shallower. The 121
misses left are the multiplier products behind the SRAM word registers.
On the 880 ps round-2 export most setup edits were refused because an
endpoint that passed would have fallen below the 5 ps margin (README,
known issues).

## Second ECO run, with the late change taken per edge

The engine of commit 6065d6b takes a cell's late change on the rise and
fall slacks of its output apart (doc/engine.rst, Timing). On the frozen
round-1 export it no longer makes the XNOR resize, and it predicts setup
TNS at -3999 ps where the first run's engine predicted -3755 ps and then
measured -3965 ps. The run was repeated from the same start
(`scripts/eco_tile.sh build/tile/full build/eco/full-rf 2 12`, quiet
machine apart from a CI run on five cores) and judged in the same way.

| Step | Round 1 | Round 2 |
|---|---|---|
| export, engine, apply | 71.7, 12.4, 7.4 s | 146.8, 6.3, 8.0 s |
| detailed route, DRC left | 1,127 s, 0 | 992 s, 0 |
| delay cells, resized, pin swaps, buffers, neighbours moved | 323, 217, 61, 3, 45 | 0, 36, 8, 2, 15 |
| setup TNS, func slow, predicted and measured (tool's extraction) | -3998.6, -3903.2 ps | -3773.3, -3500.3 ps |
| setup WNS, func slow, predicted and measured | -74.9, -76.3 ps | -76.3, -74.2 ps |
| worst optimistic prediction, setup / hold | 10.2 / 10.3 ps | 6.8 / 2.8 ps |
| reroute noise on untouched endpoints, setup / hold | 2.30 / 1.57 ps | 1.56 / 0.54 ps |

No edit touched the worst path in either round. Round 1's reroute moved its
endpoint from -74.9 to -76.3 ps and round 2's back to -74.2 ps, within the
measured noise. The decision pass took 3 min 20 s (4.6 s in the engine),
and the loop kept round 2.

| Bar | Start | Baseline | After | Met |
|---|---|---|---|---|
| slew, capacitance, fanout violations | 0 | 0 | 0 | yes |
| hold misses, fast and slow corner, both modes | 56 low-speed | 56 low-speed | 0 | yes |
| setup TNS, slow corner, func | -5672.8 ps | -5698.5 ps | -3500.3 ps (-38.3%) | no, half is -2836.4 ps |
| setup WNS, slow corner, func | -74.9 ps | -75.6 ps | -74.2 ps | yes |
| standard-cell area | 4,430.25 um2 | 4,430.25 um2 | 4,464.88 um2 (+0.78%) | yes |
| DRC after routing | 0 | 0 | 0 | yes |
| clock pins over the slew limit (sign-off `clocks`) | 1 (154.4 ps) | 1 (154.4 ps) | 1 (154.7 ps) | no worse in count |
| decision pass | | | 3 min 20 s | yes |

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check electrical pass
check sdc pass
item slack/setup/func/SS fail: -0.074218 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][190]$_DFF_P_/D; 122 of 2940 endpoints miss, by 3.5 ns in all
func	slow	-74.218	-3500.258	0.000	0.000	122	0	0	0	0
lowspeed	fast	0.000	0.000	0.000	0.000	0	0	0	0	0
```

Reasons left by the decision pass for the 122 setup misses: `best_size`
103, `fixable` 12, `no_site` 6, `no_tracks` 1. Every bar but setup TNS is
met on this run. The per-edge rule has no specification case, because the
specification tests' library gives every cell equal rise and fall delays.

![full tile at 875 ps after two rounds with the per-edge change, new and resized cells in green](pictures/tile-full-rf-eco.png)

## Third ECO run, with the first arrival-order propagation

The engine of a0804fd added three setup changes for the causes that
`runs/setup-cause.md` records: setup changes carried through the fan-out
cone in arrival order (`reconverge`), rebuffering by slack and by distance
(`setup_rebuffer`) and pairs with a lift of a refusing endpoint
(`setup_pairs`), with the Tcl layer of that commit. It ran from the same
start on three threads beside the period search and a CI run
(`scripts/eco_tile.sh build/tile/full build/eco/full-a3 2 3`) and was
judged in the same way.

| Step | Round 1 | Round 2 |
|---|---|---|
| export, engine, apply | 87.0, 235.2, 7.2 s | 162.8, 181.0, 7.7 s |
| detailed route, DRC left | 3,859 s, 0 | 3,710 s, 0 |
| delay cells, resized, pin swaps, buffers, neighbours moved | 323, 213, 67, 12, 42 | 0, 55, 12, 8, 21 |
| setup TNS, func slow, predicted and measured (tool's extraction) | -3816.7, -3449.3 ps | -3260.9, -3147.1 ps |
| setup WNS, func slow, predicted and measured | -69.7, -64.7 ps | -64.7, -73.0 ps |
| worst optimistic prediction, setup / hold | 12.2 / 12.6 ps | 16.8 / 4.2 ps |
| reroute noise on untouched endpoints, setup / hold | 2.06 / 1.17 ps | 0.50 / 0.38 ps |

Round 1 took the worst endpoint from -74.9 to -64.7 ps, the first edits on
the worst path since the tile was frozen. Round 2 was predicted to keep it
there and measured -73.0 ps: its worst optimistic prediction, 16.8 ps on
`core.product[1][218]` (-9.9 predicted, -26.6 ps measured), is well over
the 5 ps margin. A review of this engine then found that a gain and a loss
of one edit meeting at a join were credited apart, that clock launch sets
were unions, and that a per-edge change reached pins set by the other edge
(doc/design_review.rst, rows T1 to T5). The loop, which then ranked
layouts by violations and TNS, kept round 2.

| Bar | Start | After | Met |
|---|---|---|---|
| slew, capacitance, fanout violations | 0 | 0 | yes |
| hold misses, fast and slow corner, both modes | 56 low-speed | 0 | yes |
| setup TNS, slow corner, func | -5672.8 ps | -3147.1 ps (-44.5%) | no, half is -2836.4 ps |
| setup WNS, slow corner, func | -74.9 ps | -73.0 ps | yes |
| standard-cell area | 4,430.25 um2 | 4,466.64 um2 (+0.82%) | yes |
| DRC after routing, nets rerouted (sign-off) | 0 | 0, 1,308 | yes |
| clock pins over the slew limit (sign-off `clocks`) | 1 (154.4 ps) | 1 (154.7 ps) | no worse in count |
| decision pass (export and engine) | | about 3.5 min | yes |

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check electrical pass
check sdc pass
item slack/setup/func/SS fail: -0.072987 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[1][223]$_DFF_P_/D; 122 of 2940 endpoints miss, by 3.147 ns in all
```

The decision pass on round 2 left the 122 misses as `fixable` 70,
`other_endpoint` 46 and `wns_guard` 6, so more rounds had edits to offer.

![full tile at 875 ps after two rounds of a0804fd, new and resized cells in green](pictures/tile-full-a3-eco.png)

## Fourth ECO run, with the repaired engine and the untouched wires kept

The engine of c2c0cff (one pass through the cone for all changes of an
edit, arrivals compared within one launch clock, rebuffering on, pairs and
joint edits off) and the Tcl layer of that commit, which keeps the wires of
every untouched net FIXED (`reroute_keep all`), ran from the same start on
three threads (`scripts/eco_tile.sh build/tile/full build/eco/full-a4 2 3`).
Round 1's engine predicted func.slow TNS -3817.8 ps and WNS -71.0 ps, with
323 delay cells, 211 resizes, 72 pin swaps, 7 buffers and 46 neighbours
moved, and left the 132 misses as `other_endpoint` 124, `wns_guard` 7 and
`no_tracks` 1.

Its detailed route did not finish. With 36,928 nets kept FIXED, the router
brought its violations from 1,043 to 36, 11, 4 and then 2 by the fifth
iteration, and held two shorts on M2 and M3 through the fifteenth
iteration, about 75 minutes in, with no progress:

```
[INFO DRT-0199]   Number of violations = 2.
Viol/Layer          M2     M3
Short                1      1
```

The run was stopped there. Keeping every untouched wire routes clean on
gcd and on the reduced tile, but not on the full tile. The nets of the two
shorts were not read; a short against a kept wire would stay, since the
router does not rip a FIXED wire up. The run was
repeated with `reroute_keep dont_touch`, which keeps the clock and other
dont-touch nets only (fifth run, `build/eco/full-a4b`, one round).

## Fifth ECO run, with the repaired engine and the clock wires kept

The fourth run was repeated with `reroute_keep dont_touch`, which keeps the
wires of the clock and other dont-touch nets only (849 nets), for one round
on five threads (`ECO_TILE_SETTINGS='reroute_keep dont_touch'
scripts/eco_tile.sh build/tile/full build/eco/full-a4b 1 5`, engine and Tcl
layer of c2c0cff), and judged in the same way.

| Step | Round 1 |
|---|---|
| export, engine, apply | 89.1, 73.1, 8.0 s |
| detailed route, violations counted by the router | 2,101 s, 0 |
| delay cells, resized, pin swaps, buffers, neighbours moved | 323, 211, 72, 7, 46 |
| setup TNS, func slow, predicted and measured (tool's extraction) | -3817.8, -3375.2 ps |
| setup WNS, func slow, predicted and measured | -71.0, -63.8 ps |
| worst optimistic prediction, setup / hold | 33.0 / 8.5 ps, both on endpoints with over 280 ps of slack |
| reroute noise on untouched endpoints, setup / hold / slew / capacitance | 2.10 / 0.25 ps / 0.0006 / 0.0002 |

| Bar | Start | After one round | Met |
|---|---|---|---|
| slew, capacitance, fanout violations | 0 | 0 | yes |
| hold misses, fast and slow corner, both modes | 56 low-speed | 0 | yes |
| setup TNS, slow corner, func | -5672.8 ps | -3375.2 ps (-40.5%) | no, half is -2836.4 ps |
| setup WNS, slow corner, func | -74.9 ps | -63.8 ps | yes |
| standard-cell area | 4,430.25 um2 | 4,464.95 um2 (+0.78%) | yes |
| routing (sign-off) | 0 | 2 violations, 1,090 nets rerouted | no |
| decision pass (export and engine) | | about 2 min | yes |

```
check equiv pass
check frozen pass
check placement pass
check electrical pass
check sdc pass
item routing/rules/Short/M2 fail: 1 in .../signoff/routing/violations.txt: _07981_ and clknet_leaf_105_clock_mux.core_clk_regs at 88.317 36.099 um
item routing/rules/Corner_Spacing/M2 fail: 1 in .../signoff/routing/violations.txt: _06777_ and net14135 at 49.563 84.339 um
item slack/setup/func/SS fail: -0.063782 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[1][47]$_DFF_P_/D; 142 of 2940 endpoints miss, by 3.375 ns in all
```

One round of the repaired engine took setup TNS further than two rounds of
6065d6b and WNS 11.1 ps better than the start, with every prediction on a
failing endpoint within the margin. The router counted no violation, but
sign-off found a short between the touched net `_07981_` and the kept
clock net `clknet_leaf_105_clock_mux.core_clk_regs`, and one M2 corner
spacing. So the kits went back to `reroute_keep none` (ee803c8), with which
every earlier full-tile run passed sign-off's routing check; keeping the
clock wires through the reroute is open. The decision pass left the 142
misses as `fixable` 99, `other_endpoint` 29, `wns_guard` 13 and
`no_tracks` 1, so further rounds had edits to make.

![full tile at 875 ps after one round of c2c0cff, new and resized cells in green](pictures/tile-full-a4b-eco.png)

The round's `slack` lines show why more than the router failed. 21 setup
endpoints predicted to pass measured below zero, the worst
`core.acc[22][20]` at -7.6 ps where +24.0 ps was predicted, and 381
touched endpoints erred by more than the 5 ps margin. Replaying the
engine's decision on the round's export and logging each accepted edit
that changed that endpoint showed one: a BUFx8 taking 11 far sinks of net
`_11916_`, credited with 17 ps at the accumulator input, while both of its
edges measured 14.7 ps later. The new wires of a rebuffered group are
estimated on a straight line from driver to buffer to sinks, which the
routed tree did not follow. The kits now leave `setup_rebuffer` off
(0ebee41). Reading the engine for the same fault also showed that the
arrival-order pass stopped a loss at a pin whose cone bound kept its slack,
so that pins further on with more slack were not charged; 0ebee41 carries a
loss through the whole cone. Neither fix has been run on the full tile.
