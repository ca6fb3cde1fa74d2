# Netlist drop of the compute tile

The drop is the tile with the rounding and saturating result stage of
doc/tile.rst, section Drop configuration, built by the stock flow at the
tile's recorded period (870 ps) and flow settings
(`tests/cases/tile_drop/flow/config.mk`). The 870 ps tile stays as it is.

## Tool fixed before the start is built

The tool that the drop's first run uses is that of f9a06bd, fixed before the
drop's start was built. Its files, as git trees of that commit:

| Path | Tree |
|---|---|
| `src` | e6ca3dcd302771f84b808f13738a3c55e6fdd66b |
| `tcl` | 0bf895427af9de64c1258dc07166d3df3d2f769b |
| `kits` | ad6cac97ef29bc8b823abf4561257c24effa0ccb |
| `CMakeLists.txt` | 0a5a420a24425f7fa1973bad364408133b0830a6 |

The kits route with `reroute_keep dont_touch` and the access check before
the reroute. The first tool run on the drop is the figure of record for
every bar; a tool change after it is a new attempt, recorded as such.

## Frozen start

`make tile-drop-freeze` (checkout of a8fe52e, 9 cores beside the DMA
engine's period search) took the drop through the stock flow at 870 ps in
88 minutes (synthesis 99 s, floorplan 50 s, placement 170 s, clock tree
993 s, routing 3,863 s, finish 96 s) and wrote
`tests/cases/tile_drop/manifest.txt`. `scripts/start_figures.sh` with
`signoff/tile-drop.toml` gave the start figures, which
`tests/cases/tile_drop/start_figures.txt` keeps.

| Figure | Drop start | Tile start (870 ps) |
|---|---|---|
| setup WNS, func.slow | -43.11 ps | -68.79 ps |
| setup TNS, func.slow | -875.5 ps (66 endpoints) | -4503.2 ps (200) |
| hold misses, low-speed mode | 56 (-279.1 ps slow, -161.4 ps fast) | 56 (-244.1, -130.9) |
| slew, capacitance, fanout | 0 | 0 |
| placed cells | 36,548 standard cells | 36,476 |
| standard-cell area | 4,442.19 um2 | 4,402.88 um2 |
| utilization (sign-off) | 65.0% | 65.0% |
| Vt area, L / R / SL | 33.4 / 36.0 / 30.6% | 33.2 / 35.4 / 31.4% |

The start's WNS is 4.96% of the period, just outside the 5 to 10% window.
It is recorded as it came; the period and the flow settings are the tile's
and were not changed. Every sign-off check of the start but slack passes
(`clocks`, `constrained`, `corners`, `electrical`, `exceptions`,
`parasitics`, `placement`, `sdc`).

```
item slack/setup/func/SS fail: -0.043113 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][111]$_DFF_P_/D; 66 of 2970 endpoints miss
item slack/hold/lowspeed/SS fail: -0.27914 ns (at least 0), request_fifo.write_gray[0]$_DFFE_PN0P_/QN to request_fifo.write_gray_meta[0]$_DFF_PN0_/D; 56 of 2970 endpoints miss
```

The baseline, the start through apply, reroute and extraction with an
empty change list (`scripts/eco_tile.sh ... drop-baseline 0`), was written
before the tool ran on the drop.

![drop start placement](pictures/tile-drop-start.png)

## First tool run: the figure of record

The tool of f9a06bd (checkout of a8fe52e) ran two rounds on the frozen
drop start on 11 threads, as the release run did on the tile
(`scripts/eco_tile.sh build/tile/drop build/eco/drop 2 11`). Sign-off then
judged the kept layout and the baseline in fresh processes
(`scripts/judge.sh signoff/tile-drop-eco.toml`), and
`scripts/clock_wires.sh` compared the DEF routing of every clock net with
the start's. This is the first run of the tool on the drop, and its figures
are those of record for every bar.

| Figure | Start | Baseline | Round 1 | Round 2 (kept) |
|---|---|---|---|---|
| edits (moves apart) | | 0 | 578 | 23 |
| kept wires | | | 816 | 816 |
| edited nets | | | 860 | 46 |
| other nets whose wires changed | | | 9 | 1 |
| nets released or refused by the access check | | | 0 | 0 |
| detailed route step | | | 497 s | 376 s |
| decision pass (engine step) | | | 17.7 s | 6.9 s |
| setup reroute noise (p95) | | | 0.84 ps | 0.25 ps |
| setup TNS, func.slow (sign-off) | -875.5 ps | | | -193.7 ps (-77.9%) |
| setup WNS, func.slow (sign-off) | -43.11 ps | | | -21.47 ps |
| setup misses | 66 | | | 18 |
| hold misses, all scenarios | 56 | | | 0 (worst +4.52 ps) |
| slew, capacitance, fanout | 0 | | | 0 |
| standard-cell area | 4,442.19 um2 | | | 4,487.27 um2 (+1.01%) |
| utilization (sign-off) | 65.0% | | | 65.3% |
| nets_rerouted (sign-off) | | 0 | | 920 |
| clock nets whose DEF wires differ | | | | 0 of 193 |

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check slack fail
  item slack/setup/func/SS fail: -0.021465 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][111]$_DFF_P_/D; 18 of 2970 endpoints miss, by 0.1937 ns in all
figure router_violations 0
figure nets_rerouted 920
clock nets 193, wire lines 16925, nets that differ 0
```

Every bar is met: slew, capacitance and hold are cleared in both modes at
every corner, setup TNS is cut by 77.9% with WNS better, the area grows by
1.01%, and every other sign-off check passes, as on the baseline (which
passes every check but slack, with no net rerouted). The 18 setup misses
left carry the reasons `fixable` (9), `wns_guard` (7) and `other_endpoint`
(2); the run stopped at its two-round limit. The run used the recorded tool.
Main took register resize (63fe2bc) and the kept clock net of a resized
register while the drop's start was being built; neither has been run on
the drop.

![drop placement with the edits of both rounds](pictures/tile-drop-eco.png)
