# Release 2.0: the tile, the drop and the DMA engine from a clean checkout

`make release CORES=15` (`scripts/release.sh build/release 2 15`) ran in a
clean clone of e8330a8, with `build/` empty, an empty HOME and FLOW_HOME
and PDK_ROOT set, from 11:22 to 13:59 on a machine of 15 cores with
nothing else running. The three blocks ran side by side on 5 cores each,
each from its flow to its judgement. e8330a8 differs from 3ede061 only in
`runs/ci-time.md`, so the tool is that of 54b8be0 (route check) and the
release tool that of 3ede061. Every block passed every stage; the
summary's verdicts are below, and `make release-replay` replayed the
tile's kept rounds afterwards (last section).

## Attempts before this run

Two earlier invocations, on a machine that was replaced before their
results could be kept, failed and led to two fixes. Their logs went with
that machine, so the figures below come from the notes made at the time,
not from files:

- `RELEASE_BLOCKS="tile drop" make release CORES=12` at 658943b (tool of
  242d47e) rebuilt the tile (4864 s) and the drop (8154 s) bit for bit. The
  tile's ECO run gave the kept-wires figures (setup TNS -64.4%, WNS
  -47.70 ps, +0.83% area, 1,352 nets rerouted), but the `clock_wires` stage
  failed with "no clock net found": OpenROAD's DEF marks no net USE CLOCK.
  3ede061 takes the clock nets from the ECO run's export
  (`round-1/export/design.txt`), and the `release_run` test fails without it.
- `RELEASE_BLOCKS=dma make release CORES=4` at de0e860 rebuilt the DMA
  engine's second start bit for bit (3370 s); its ECO run reproduced the
  Metal2 short of the first tool run (`runs/dma-start2.md`), and the judge
  stage failed on routing. The route check of 54b8be0 is the fix.

## Starts

| Block | Flow | Check |
|---|---|---|
| tile, 870 ps | 4078 s | start database identical to `tests/cases/tile/manifest.txt` |
| drop, 870 ps | 5858 s | start database identical to `tests/cases/tile_drop/manifest.txt` |
| DMA engine, 7,500 ps | 2281 s | start database identical to `tests/cases/dma/manifest.txt` |

Each start's `6_final.odb` has the digest that its manifest records, so
each start, and every figure recorded on it, reproduced bit for bit.

## Bars, judged by sign-off in fresh processes

Two rounds each. Sign-off's figures from `build/release/BLOCK/baseline/judge.txt`
and `build/release/BLOCK/eco/judge.txt`; clock wires from
`eco/clock-wires/clock_wires.txt`.

| Bar | Tile | Drop | DMA engine |
|---|---|---|---|
| slew, capacitance | 0, 0 | 0, 0 | 0, 0 |
| hold, worst after | 56 to 0, +4.55 ps (low-speed fast) | 56 to 0, +4.52 ps (low-speed fast) | 18 to 0, +20.1 ps (fast) |
| setup TNS, slow | -4503.2 to -1605.1 ps (-64.4%), 200 to 89 endpoints | -875.6 to -193.7 ps (-77.9%), 66 to 18 | -40,506 to -10,523 ps (-74.0%), 268 to 56 |
| setup WNS, slow | -68.79 to -47.70 ps | -43.11 to -21.47 ps | -742.2 to -450.5 ps |
| standard-cell area | 4,402.88 to 4,439.35 um2 (+0.83%) | 4,442.19 to 4,487.27 um2 (+1.01%) | 499,177.7 to 499,112.4 um2 (-0.01%) |
| clock nets with other wires | 0 of 195 | 0 of 193 | 0 of 895 |
| routing, placement, equiv, frozen, electrical, clocks | pass | pass | pass |
| other checks | every one passes, as on the baseline | every one passes, as on the baseline | `sdc` open on its `tool:` row, as on the baseline |
| nets_rerouted (sign-off) | 1,352 | 920 | 603 |
| router violations | 0 | 0 | 0 |

Every bar is met on every block. What sign-off still fails is setup slack
at the slow corner, which the bar asks to halve and not to clear, and on
the DMA engine the `sdc` row that `signoff/pending` holds (known issue
19). Sign-off 1.6d, run again on the reduced DMA engine at e8330a8, fails
that item the same way ("a source latency on a generated clock replaces
the measured one").

## Rounds

| | Tile | Drop | DMA engine |
|---|---|---|---|
| round 1 export, engine | 38.8, 24.4 s | 39.4, 13.6 s | 24.8, 6.8 s |
| round 2 export, engine | 88.6, 11.4 s | 81.9, 6.0 s | 45.5, 4.0 s |
| detailed route | 1006.5, 873.1 s | 879.3, 863.6 s | 688.3 and 541.2 (round 1, two attempts), 533.2 s |
| route check | 32.2, 30.9 s | 30.9, 31.0 s | 91.4, 89.0, 90.7 s |
| round 1 edits | 173 sizes, 78 pin swaps, 31 buffers removed, 10 buffers, 44 moves, 378 delay cells | 35, 59, 15, 7, 22, 462 | 49, 94, 47, 9, 32, 22 |
| round 2 edits | 37, 15, 1, 4, 11, 10 | 10, 5, 4, 3, 2, 1 | 24, 23, 11, 5, 14, 2 |
| left at the round limit | 89: 55 fixable, 17 other_endpoint, 17 wns_guard | 18: 9, 2, 7 | 56: 46 fixable, 10 wns_guard |
| ECO stage, judge stage | 2498 s, 262 s | 2325 s, 255 s | 2351 s, 317 s |

On the DMA engine the route check of round 1 found the same short as in
the first tool run and refused the same cell:

```
round 1: eco_run: step route_check failed: _34214_ (Short net:_13413_ net:clknet_leaf_247_sys_clk_regs at 619580 595415 619780 596080), ...
round 1: dropped e187 route_check _34214_
```

The round applied the rest again and routed clean at its second attempt.
The checks on the tile and the drop found no marker of a round.

## Against earlier runs

Every ECO figure equals that of the last run of the same tool behaviour on
the same start:

- tile: the kept-wires run (`runs/kept-wires.md`, tool of 69ab5a9),
  -64.4%, WNS -47.70 ps, +0.83%, 1,352 nets. Release 1.0 gave -61.9% with
  the tool of 8cbd326, which rerouted the clock and dont-touch wires
  (1,406 nets, `runs/release.md`); the kept wires make the difference.
- drop: the first tool run (`runs/tile-drop.md`, tool of f9a06bd), -77.9%,
  WNS -21.47 ps, +1.01%, 920 nets.
- DMA engine: the second tool run on the second start
  (`runs/dma-start2.md`, tool of 54b8be0), -74.0%, WNS -450.5 ps,
  499,112.4 um2, 603 nets.

The tool changed between those runs and this one by register resize, the
route check and the clock-wire stage; on the tile and the drop none of
them made a different edit, and the route check passed each round.
Detailed route took 873 to 1007 s a round on the tile against 476 to
492 s in the kept-wires run, on 4 threads here against more there.

## Replay

`make release-replay` replays the tile's kept rounds on a clean copy of
its start with the ECO loop's threads. Its first try failed at once: the
target did not give the replay the engine that the release run built
("engine '' is not an executable"), since the pin access step of the
replay runs the engine. The Makefile now passes
`ECO_ENGINE=$(CURDIR)/build/engine/eco-engine`, and the replay was run
again with it.

Both kept change lists, replayed on a clean copy of the tile's start
with 4 threads, give the kept layout's design digest and its wires line
for line:

```
replayed 166cdaea2233a60d90e4ec51b3d06c49eb64674205eca90b5970af73293db34e
kept 166cdaea2233a60d90e4ec51b3d06c49eb64674205eca90b5970af73293db34e
wires 712757 lines kept 712757 replayed 0 differ
```

The drop's and the DMA engine's change lists were not replayed.

## Pictures

Placement after the two rounds; new cells and resized cells highlighted.

![tile after the release run](pictures/release2-tile.png)
![drop after the release run](pictures/release2-drop.png)
![DMA engine after the release run](pictures/release2-dma.png)
