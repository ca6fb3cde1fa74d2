# Release run from a clean checkout

`make release CORES=15` ran in a clean clone of main (`git clone`, a fresh
`build/` linked to an empty folder, an empty HOME, `env -i` with only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set) on a machine of 15 cores. CI ran beside
its first 20 minutes, and short engine builds and tests beside the rest.

## Start

The clone was of 8cbd326. The engine built in 27 s, and the stock flow
rebuilt the frozen start at 870 ps in 4080 s: synthesis 150 s, floorplan
80 s, placement 378 s, clock tree and its repair 1271 s, global route with
its repair 20 minutes and detailed route 14 minutes (2063 s for the route
stage), finish 137 s. Its `6_final.odb` has the digest that the manifest
records, so the start reproduced bit for bit.

The manifest check still failed: the digest of the resolved flow settings
named the checkout's own path, so a checkout in another folder could never
match it. 194d981 leaves that path out of the manifest's digest (the
stage keys that `scripts/flow.sh` resumes by still name it) and writes the
manifest line again from the same inputs. The clone was brought to 194d981
with `git pull`, and `make release` resumed: the engine stage was kept,
since no tool file changed, the flow resumed with nothing to redo in 16 s,
and the check passed.

```
start database identical
manifest: the start matches tests/cases/tile/manifest.txt
```

## Baseline and ECO loop

The baseline (five threads) and the two-round ECO loop (ten threads) ran
side by side from the start, and took 1241 s and 2481 s. The engine and
the Tcl layer are those of 8cbd326 (buffer removal on, as the kits set
it); no tool file changed up to 194d981. Sign-off then judged both in
fresh processes (436 s and 346 s).

| Step | Round 1 | Round 2 |
|---|---|---|
| export, engine, apply | 68.6, 39.1, 6.5 s | 150.3, 23.5, 7.4 s |
| detailed route, extraction | 762.7, 14.1 s, no router violation | 714.3, 16.7 s, no router violation |
| edits | 183 resizes, 78 pin swaps, 31 buffers removed, 10 buffers, 378 delay cells, 44 neighbours moved | 37 resizes, 10 neighbours moved |
| func.slow setup TNS, predicted and measured (tool's extraction) | -2588.6, -1995.8 ps | -1872.2, -1716.0 ps |
| func.slow setup WNS, measured | -50.71 ps | -50.56 ps |
| worst optimistic prediction, setup and hold | 4.65 ps, 10.0 ps (on an endpoint left at +8.8 ps) | 2.78 ps, 4.71 ps |
| reroute noise on untouched endpoints, setup, hold, slew, capacitance | 2.41 ps, 0.75 ps, 0.0008, 0.0002 | 0.18 ps, 0.11 ps, 0.0001, 0 |

No endpoint that the engine predicted to pass measured below zero. The
loop kept layout 2, the last, at the round limit.

## Bars, judged by sign-off

| Bar | Start (sign-off) | Baseline | After two rounds | Met |
|---|---|---|---|---|
| slew, capacitance, fanout violations | 0 | 0 | 0 | yes |
| hold misses, both modes, slow, typical and fast | 56 low-speed (-244.1 ps slow) | 56 (-243.8 ps slow) | 0, worst +4.57 ps (low-speed fast) | yes |
| setup TNS, func slow | -4503.2 ps, 200 endpoints | -4493.3 ps, 199 | -1716.0 ps, 90 (-61.9%) | yes, half is -2251.6 ps |
| setup WNS, func slow | -68.79 ps | -68.55 ps | -50.56 ps | yes |
| standard-cell area | 4,402.88 um2 | 4,402.88 um2 | 4,439.39 um2 (+0.83%) | yes, at most +3% |
| sign-off checks other than slack | clocks, electrical, placement and sdc pass (the ones run at the start) | all 11 run pass | all 11 run pass | yes |
| router violations, nets rerouted | | 0, 38 | 0, 1,406 | |
| decision pass (export and engine) | | | 108 s and 174 s a round | yes, aim 15 minutes |

The other scenarios have no setup miss at the start or after. The tool's
own measurement of the kept layout (-1716.012 ps) and sign-off's
(-1716.015 ps) agree to 0.003 ps.

```
check electrical pass
check equiv pass
check frozen pass
check placement pass
check routing pass
check slack fail
  item slack/setup/func/SS fail: -0.050561 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][46]$_DFF_P_/D; 90 of 2940 endpoints miss, by 1.716 ns in all
figure cell_area_um2 4439.3913
figure cells_added 404
figure cells_removed 33
figure cells_resized 200
figure hold_slack_ns 0.004565
figure nets_rerouted 1406
figure router_violations 0
```

The 90 setup misses left carry `fixable` (39), `other_endpoint` (33) and
`wns_guard` (18). They are product and accumulator bits of the dot units,
whose worst path starts at the pass-sequencer registers; the round limit of
the release run (two rounds) stopped the loop, and the 39 `fixable` ones
had edits left to offer.

![full tile at 870 ps after the release run, resized, swapped and moved cells and new cells in green](pictures/tile-870-release-eco.png)

## Replay on a clean copy

`make release-replay` (`scripts/replay_tile.sh`, 54291a8) replayed the
change lists of both kept rounds on a clean copy of the start, with the
ECO loop's ten router threads, in about 31 minutes. The replayed database
has the kept layout's design digest, and the NETS sections of the two
databases' DEF are the same line for line.

```
replayed cfe1f29c8e22496c682cbb15cd62decec08dc6758d00ecdaed91166c1372a110
kept cfe1f29c8e22496c682cbb15cd62decec08dc6758d00ecdaed91166c1372a110
wires 712856 lines kept 712856 replayed 0 differ
```

The same check passes on the reduced tile's CI round (51,107 lines, none
differing) and fails, as it must, when the kept layout is swapped for the
start database (2,316 lines differ, and the digests differ).

## A run with the removal delay correction

The engine of 133305d, which scales a removed buffer's delay by the export
(review row V1), ran the same two rounds from the release start on five
threads (`ECO_ENGINE=BUILD/eco-engine scripts/eco_tile.sh
build/release/start build/eco/r-v1 2 5`, with the engine built from
133305d and the Tcl layer and kits of the release run). Its round-1 prediction moved from -2588.6 to -2585.4 ps,
and one removal (`place7831`) moved ahead of a resize in the list. Both
rounds' databases are the same byte for byte as the release run's, so
sign-off's judgement above holds for it, and the router gave the same
wires with five threads as with ten. The correction therefore changed no
layout on this tile; it was not judged separately.

## Two more rounds

A copy of the release run's folder was resumed to four rounds
(`eco_run -resume` with `rounds 4`, 12 threads, engine and Tcl layer of
6060e0e, which gave the release run's first two rounds byte for byte as
shown above). Rounds 3 and 4 made 26 and 13 edits and rerouted in 577 s
and 530 s, and sign-off judged the kept layout 4 in the same way.

| Figure (sign-off) | After round 2 | After round 4 |
|---|---|---|
| setup TNS, func slow | -1716.0 ps, 90 endpoints (-61.9%) | -1601.3 ps, 85 endpoints (-64.4%) |
| setup WNS, func slow | -50.56 ps | -50.61 ps |
| worst hold slack | +4.57 ps | +4.62 ps |
| standard-cell area | +0.83% | +0.84% |
| routing, nets rerouted | pass, 1,406 | pass, 1,462 |
| reasons left | 39 fixable, 33 other_endpoint, 18 wns_guard | 14 fixable, 46 other_endpoint, 25 wns_guard |

Every other sign-off check passes, as after round 2. Rounds 3 and 4 gain
115 ps of TNS together, and most of what is left is now refused for the
sake of another endpoint or of the mode's WNS. WNS is 0.05 ps worse than
after round 2 and still 18.2 ps better than the start.
