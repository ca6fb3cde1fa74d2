# Kept clock and dont-touch wires on the 870 ps tile

With `reroute_keep dont_touch` the reroute keeps the wires of clock nets,
nets on macro pins and other dont-touch nets FIXED. On the 875 ps tile the
router then counted no violation, but sign-off found a short against a kept
clock wire (`runs/tile-full.md`, fifth run), so the kits route with
`reroute_keep none`. This run looked for the cause on the release start.

## Run

The engine and Tcl layer of 6060e0e ran two rounds from the release start
with 12 threads (`ECO_TILE_SETTINGS="reroute_keep dont_touch"
scripts/eco_tile.sh build/release/start build/eco/r-keep 2 12`). Round 1
kept the wires of 821 nets and routed in 591 s (763 s without keeping)
with no router violation. Its reroute noise on untouched endpoints was
2.29 ps on setup and 0.31 ps on hold, against 2.41 and 0.75 ps in the
release run. Sign-off judged round 1's layout
(`scripts/judge.sh ... round-1/eco.odb`): every check passed but routing
and slack, 1,225 nets rerouted against 1,406 in the release run.

```
check routing fail
  item routing/rules/Short/M2 fail: 1 in .../signoff/routing/violations.txt: _06738_ and net14193 at 61.947 40.419 um
  item routing/shorts fail: 1 shorts: _06738_ to net14193 on V2 at 61.929 40.419 um
figure router_violations 1
```

## Cause

`net14193` feeds an SRAM address pin (`core.act_ram[3].sram/addr_in[5]`),
so it is dont-touch and its wire was kept. `_06738_` is the net of pin B
of `_41914_`, which round 1 resized in place from XOR2x2 to XOR2x1 (SLVT). The
smaller master's pin B carries an M2 bar, 0.46 um long, which lands at y 40.410 to
40.428 um, x 61.519 to 61.979 um in the cell's mirrored placement. The
kept M2 wire of `net14193` runs along y 40.419 um from x 61.929 um, with a
via to M3 at that point, so it crosses the end of the new pin bar. The
router could not move the FIXED wire, and its own count did not include
the overlap of a kept wire with a pin shape; sign-off's check, which reads
every wire as routed, did.

So a kept wire is safe only where no edit brings a new pin or obstruction
shape under it. A resize or a move that adds an M1 or M2 shape over a
kept wire needs either the engine to refuse it, which it cannot do now
because the export carries no wire shapes, or the reroute to release that
wire. Releasing it would reroute a clock wire in that case too. Neither
was built; the kits stay at `reroute_keep none`.

Round 2 of this run was not judged.

## Every wire kept, with the access check

The Tcl layer that adds the access check keeps every untouched wire
(`reroute_keep all`, now the kits' setting) and checks the pin access of
the edited cells before the reroute. With the engine of 242d4bf it ran one
round from the release start on six threads (`scripts/eco_tile.sh` with
ROUNDS 1 and THREADS 6).

The round made 679 edits (378 delay cells, 182 resizes, 78 pin swaps, 44
neighbours moved, 31 removals, 10 buffers). The access check took 576
cells against 3,858 near shapes in about 10 s, released 388 nets and
refused none. Detailed route kept 35,493 wires, rerouted the 1,257 edited
and the 388 released nets in 11 min 18 s and counted no violation. A
comparison of the wire codes of all 36,783 nets of the start and the round
found no changed wire outside those two sets. 372 of the released nets
came back with other wires.

Sign-off's routing check alone (`signoff run signoff/tile-eco.toml ...
--only routing`) passed the start with 4 of 4 items and failed the round:

```
fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _11666_ and net13892 at 6.530 17.415 um
fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _26489_ and _26537_ at 23.814 62.982 um, ...
```

`net13892` was released and `_26489_` is an edited net, while `_11666_`
and `_26537_` were kept. So each marker lies between a new wire and a kept
one, on M2, under two rules that the router's own count did not include.
There is no short and no marker against a dont-touch net, which is what
the access check was built for. The pin-access cause of the earlier runs is
gone, but keeping every wire still leaves spacing markers that only
sign-off sees.

| Figure | Start | Round 1 |
|---|---|---|
| violations (slew, capacitance, hold), tool's extraction | 112 | 0 |
| setup TNS, func slow | -4503.2 ps | -2013.4 ps |
| setup WNS, func slow | -68.8 ps | -50.8 ps |
| router violations | | 0 |
| sign-off routing markers | 0 | 4 |

The other checks of sign-off were not run, and the round was not replayed.

## Clock and dont-touch wires kept, two rounds on the release start

With every wire kept, the markers above come from signal wires only, so the
kits fall back to keeping the clock and dont-touch wires
(`reroute_keep dont_touch`), and the access check refuses an edit whose new
pin they would block. The tool of 91b3a2d ran two rounds from the release
start on 12 threads (`scripts/eco_tile.sh .../release/start
.../keep870 2 12`, from a checkout of that commit), and sign-off judged the
kept layout (`scripts/judge.sh signoff/tile-eco.toml`) in fresh processes.
`scripts/clock_wires.sh` compared the DEF routing of every clock net with
the start's.

| Figure | Start | Round 1 | Round 2 (kept) |
|---|---|---|---|
| edits | | 670 | 66 |
| kept wires | | 821 | 821 |
| edited nets | | 1,259 | 162 |
| nets released by the access check | | 388 | 61 |
| other nets whose wires changed | | 20 | 9 |
| refused by the access check | | 0 | 0 |
| detailed route step | | 492 s | 476 s |
| decision pass (engine step) | | 31 s | 10 s |
| router violations | | 0 | 0 |
| setup reroute noise (p95) | | 4.90 ps | 3.03 ps |
| setup TNS, func.slow (sign-off) | -4503.2 ps | | -1648.9 ps (-63.4%) |
| setup WNS, func.slow (sign-off) | -68.79 ps | | -49.65 ps |
| hold misses, all scenarios | 56 | | 0 (worst +4.60 ps) |
| slew, capacitance, fanout | 0 | | 0 |
| standard-cell area | 4,402.88 um2 | | 4,439.11 um2 (+0.82%) |
| utilization (sign-off) | 65.0% | | 65.3% |
| nets_rerouted (sign-off) | | | 1,760 |
| clock nets whose DEF wires differ | | | 0 of 195 |

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check slack fail
  item slack/setup/func/SS fail: -0.04965 ns (at least 0), ... 92 of 2940 endpoints miss, by 1.649 ns in all
figure router_violations 0
figure nets_rerouted 1760
clock nets 195, wire lines 17003, nets that differ 0
```

Every sign-off check but slack passes, as on the baseline, and the routing
check passes with the dont-touch wires kept. The same comparison on the
release run, which routed with `reroute_keep none`, finds 17 of the 195
clock nets rerouted, so the check is seen to fail. The 92 setup misses left
carry the reasons `fixable` (52), `wns_guard` (21) and `other_endpoint`
(19).

In this tool the access check also released untouched signal nets that the
router was free to rip up anyway (388 in round 1), which is why sign-off
counts more nets rerouted than in the release run (1,406). From 6a64830 the
check reads only the wires that the reroute keeps. That change was not run
at full size.

![placement with the edits of both rounds](pictures/tile-870-kept-eco.png)

## The same two rounds with the tool of 69ab5a9

From 6a64830 the access check reads only the wires that the reroute keeps,
and main has since taken register resize and kept the clock net of a
resized register. The tool of 69ab5a9 ran the same two rounds from the
release start on 9 threads and was judged the same way.

| Figure | Start | Round 1 | Round 2 (kept) |
|---|---|---|---|
| edits | | 670 | 67 |
| register resizes | | 0 | 0 |
| edited nets | | 1,259 | 170 |
| nets released by the access check | | 0 | 0 |
| other nets whose wires changed | | 35 | 4 |
| detailed route step | | 555 s | 533 s |
| decision pass (engine step) | | 33 s | 16 s |
| setup reroute noise (p95) | | 2.29 ps | 0.29 ps |
| setup TNS, func.slow (sign-off) | -4503.2 ps | | -1605.1 ps (-64.4%) |
| setup WNS, func.slow (sign-off) | -68.79 ps | | -47.70 ps |
| hold misses, all scenarios | 56 | | 0 (worst +4.55 ps) |
| standard-cell area | 4,402.88 um2 | | 4,439.35 um2 (+0.83%) |
| nets_rerouted (sign-off) | | | 1,352 |
| clock nets whose DEF wires differ | | | 0 of 195 |

Every sign-off check but slack passes, routing among them. With no signal
net released for nothing, sign-off counts 1,352 nets rerouted, fewer than
the 1,406 of the release run that kept no wire. The 89 setup misses left
carry the reasons `fixable` (55), `wns_guard` (17) and `other_endpoint`
(17).
