# Resets of one domain: the mend, its tests and the new starts

Two faults in the test blocks' reset design had one cause: a reset that one
domain asserts at once cleared logic whose result is read by registers that
the same reset does not clear.

- DMA engine: a start taken on a bus edge with bus_rst_n falling before the
  next system edge ran descriptor 0 at low priority. The port reset cleared
  CH_CTRL's `first` and `high`, while the start toggle, a link flop, kept
  the start, and the engine copied the fields a system period later.
- Tile, drop and DMA engine: a reset asserted near an edge reached the D
  inputs of registers that it does not clear, each through its own path, and
  split a command between them (the tile's sequencer ran 256 words into
  uncleared accumulators; the DMA engine wrote a descriptor word that nobody
  wrote).

## Fix

a0202ad. Every reset synchronizer but the DMA register port's own samples
its pins on its clock (`tile_reset_sample`, `dma_reset_sample`), so each
reset asserts just after an edge like any register output. The DMA port's
reset must still assert at once, because bus_req_ready falls with
bus_rst_n, so the port takes a request into one register (`taken`) that
bus_rst_n does not clear, and the crossing registers load from it and from
the request's fields one bus edge later. A start carries its descriptor
and priority across in registers cleared only with the link
(`start_first`, `start_high`). The DMA memory port's valid and ready
outputs are gated by sys_rst_n itself, since the engine's reset now
follows the pin two edges late. Sign-off's bench passed on the full,
reduced and long-segment configurations of both blocks and the drop
before the layouts were started.

## Tests, and their failure on the unmended RTL

43ed240 adds test=start_bus_reset to the DMA bench and three gate-level
scripts (`tests/cases/dma/tb/reset_skew.sh`,
`tests/cases/tile/tb/reset_skew.sh` for the tile and for the drop's core).
Each maps the reduced block to generic gates with Yosys, gives every gate
and flop a seeded random delay of 5 to 40 ps and sweeps a reset pin across
the other clock's edge, allowing only the outcomes that the chapters state.
Run on an extract of f544625 (the RTL before the mend):

    dma_reset_skew: FAIL start_bus_reset: time 14891.250 ns, system cycle 1985: read of 00001000, which the start of channel 0 (descriptor 5, source 2000) does not read
    dma_reset_skew: FAIL desc seed 1 (197 trials, 47 carried out, 147 dropped, 3 wrong): desc, reset -0.136 ns after the bus edge that takes the request: descriptor word 00000000 reads 0000b8e3, expected 1000, since only word 040 was written
    dma_reset_skew: FAIL start seed 1 (283 trials, 79 carried out, 72 dropped, 132 wrong): start, reset -0.100 ns after the bus edge that takes the request: channel 0 read 00000100, which descriptor 5 does not read (status 00000002)
    tile_reset_skew: FAIL start seed 2 (512 trials, 145 carried out, 348 dropped, 19 wrong): start, reset 2.550 ns after the bus edge that takes the command: accumulator 000021f7, neither the pass of words 0 to 7 (00003f5e) nor no pass (00000012)
    tile_drop_reset_skew: FAIL start seed 5 (361 trials, 126 carried out, 231 dropped, 4 wrong): start, reset 2.502 ns after the bus edge that takes the command: busy 100 ns after the reset, longer than a pass of words 0 to 7

| Script | f544625 | a0202ad |
|---|---|---|
| DMA, test=start_bus_reset (RTL) | fails | passes |
| DMA, gate level (desc 4 seeds, start 4, sys 2) | 7 of 10 runs fail (desc 3, start 4) | 10 of 10 pass |
| tile, gate level (start 16 seeds, write 4) | 5 of 20 fail (start seeds 2, 3, 9, 12, 14) | 20 of 20 pass |
| drop's core, gate level | 7 of 20 fail (start seeds 1, 2, 3, 5, 13, 15, 16) | 20 of 20 pass |

The tile's split needs the path to `pass_last` or `pass_first` to be faster
than the path to `pass_busy`, so it shows only in some delay seeds; the
seed list is fixed, so a run gives the same result each time. The runs of
the other direction (crst_n alone near a bclk edge, sys_rst_n alone near a
bus edge) found nothing on either RTL. A copy of the DMA RTL with only the
start-field copies of the fix passed test=start_bus_reset but still failed
the gate-level start runs, which is why the port carries the request from
`taken`.

## Layouts

The three blocks were laid out again by the stock flow at their recorded
periods (870 ps for the tile and the drop, 7,500 ps for the DMA engine) and
settings, side by side on 5 cores each beside other work, and frozen with
new manifests (`make tile-freeze`, `make tile-drop-freeze`,
`make dma-freeze`). The tool of 54b8be0 (engine and Tcl layer unchanged
since) then ran its baseline and two rounds on each, and sign-off judged
them in fresh processes (`scripts/judge.sh`, `scripts/clock_wires.sh`).

### Tile, 870 ps

The flow took 5,707 s (CTS 1,893 s, route 3,325 s) on 5 cores beside the
other two blocks.

| Figure | Start of f544625's RTL | Start of a0202ad |
|---|---|---|
| setup WNS, slow | -68.79 ps | -61.72 ps |
| setup TNS, slow | -4,503.2 ps (200 endpoints) | -5,195.2 ps (263 endpoints) |
| low-speed hold misses | 56 (-244.1 ps slow) | 56 (-247.8 ps slow, -142.4 ps fast) |
| slew, capacitance, fanout | 0 | 0 |
| cells, standard-cell area | 36,476, 4,402.88 um2 | 36,597, 4,415.23 um2 |
| Vt area L/R/SL | 33.2/35.4/31.4% | 33.4/33.8/32.7% |
| utilization (sign-off) | 65.0% | 65.1% |

Every sign-off check of the start but slack passes. The first ECO run was
killed by the kernel in round 1's detailed route (11.7 GB) while CI, the
drop's flow and the DMA engine's ECO ran beside it; the run was repeated
with nothing changed.

| Bar | Baseline | Two rounds |
|---|---|---|
| setup TNS, slow | -5,195.2 ps | -1,643.1 ps (-68.4%), 82 endpoints |
| setup WNS, slow | -61.72 ps | -47.40 ps |
| hold | 56 misses (low-speed) | 0, worst +5.46 ps |
| slew, capacitance | 0, 0 | 0, 0 |
| standard-cell area | 4,415.23 um2 | 4,448.96 um2 (+0.76%) |
| routing, placement, equiv, frozen, clocks, electrical, sdc | pass | pass |
| nets_rerouted, router violations | 0, 0 | 1,314, 0 |
| clock nets with other wires | | 0 of 192 |

Round 1 made 427 edits and round 2 70; detailed route took 814 and 718 s.
The tool's report of round 2 leaves 89 setup endpoints, 61 for other
endpoints and 28 by the WNS guard.

### Drop, 870 ps

The flow took 7,249 s (CTS 2,389 s, route 4,405 s).

| Figure | Start of f544625's RTL | Start of a0202ad |
|---|---|---|
| setup WNS, slow | -43.11 ps | -10.38 ps |
| setup TNS, slow | -875.5 ps (66 endpoints) | -28.9 ps (10 endpoints) |
| low-speed hold misses | 56 | 56 (-292.7 ps slow, -168.5 ps fast) |
| cells, standard-cell area | 36,548, 4,442.19 um2 | 36,400, 4,457.09 um2 |
| Vt area L/R/SL | 33.4/36.0/30.6% | 34.9/38.1/27.0% |
| utilization (sign-off) | 65.0% | 64.8% |

| Bar | Baseline | Two rounds |
|---|---|---|
| setup TNS, slow | -28.9 ps | -7.7 ps (-73.4%), 2 endpoints |
| setup WNS, slow | -10.38 ps | -6.72 ps |
| hold | 56 misses (low-speed) | 1 miss: `request_fifo.read_data[1]/D`, -119.0 ps slow, -92.0 ps typical, -75.5 ps fast |
| slew, capacitance | 0, 0 | 0, 0 |
| standard-cell area | 4,457.09 um2 | 4,504.94 um2 (+1.07%) |
| routing, placement, equiv, frozen, clocks, electrical, sdc | pass | pass |
| nets_rerouted, router violations | 0, 0 | 687, 0 |
| clock nets with other wires | | 0 of 194 |

The hold bar is missed at one endpoint. Both rounds left it with reason
`no_site`: no free legal site for a delay cell within `reach_rows` (10 rows
of 0.27 um) of the register's D pin, whose hold paths come from the request
FIFO's storage registers in the low-speed mode.

The block owner's guide gives a wider reach as the remedy for `no_site`,
so a second run on the same start set `reach_rows` to 20 for this block
(`ECO_TILE_SETTINGS="reach_rows 20" scripts/eco_tile.sh build/tile/drop
build/eco/drop-reach20 2 5`), with the tool unchanged. Sign-off judged it:

| Bar | Two rounds, `reach_rows` 20 |
|---|---|
| setup TNS, slow | -7.7 ps (-73.4%), 2 endpoints |
| setup WNS, slow | -6.72 ps |
| hold | 0, worst +5.04 ps (low-speed fast) |
| slew, capacitance | 0, 0 |
| standard-cell area | 4,503.18 um2 (+1.03%) |
| routing, placement, equiv, frozen, clocks, electrical, sdc | pass |
| nets_rerouted, router violations | 653, 0 |
| clock nets with other wires | 0 of 194 |

Round 1 made 167 edits, 152 of them delay cells; detailed route took 847
and 477 s. Every bar is met. The kit keeps 10 rows, so the drop's figure
holds with this setting only.

### DMA engine: two failed flow attempts

The first attempt stopped in the global route stage after the timing
repair:

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The stage's first route had 0 overflow (Metal2 59.50% of its adjusted
resources). The same sequence run by hand from `4_cts.odb` reproduced the
overflow at the last incremental route, and a full `global_route` with 30
congestion iterations on the repaired placement that it left routed with 0
overflow (Metal2 59.75%). The incremental route has no rip-up iterations,
so d39978c skips the stock incremental repair and runs the same repair in
`tests/cases/dma/flow/grt_repair.tcl`, each route in full. The second
attempt stopped at once in that script:

    [INFO GRT-0015] Inserted 8 diodes.
    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

The stock antenna repair of the stage had run before the hook. b09e7e5
moves it into the script after the repair, with the kit's iteration count,
and the third attempt routed. The stages before global route, whose
settings the fix does not touch, were kept from the first attempt. CI's
reduced DMA engine then stopped with GRT-0116 at the same incremental route
(a clean clone of 756dd85, `ci: 2861 s` at ab15ef0 after the fix), so
ab15ef0 gives the reduced configuration the same script.

### DMA engine, 7,500 ps

| Figure | Second start (f544625's RTL) | Third start (a0202ad) |
|---|---|---|
| setup WNS, slow | -742.2 ps | -328.2 ps |
| setup TNS, slow | -40,506 ps (268 endpoints) | -19,482 ps (150 endpoints) |
| hold misses | 18 | 20 fast, 16 slow, worst -151.9 ps slow at the descriptor memory's A_DIN[14] |
| slew, capacitance | 0, 0 | 0, 0 |
| cells, standard-cell area | 34,351, 499,177.7 um2 | 34,600, 506,654.9 um2 |
| utilization (sign-off) | 64.7% | 64.9% |

Sign-off at the start: `clocks`, `constrained`, `corners`, `electrical`,
`exceptions`, `parasitics` and `placement` pass; `sdc` is open on its
`tool:` row (known issue 19 of the README); no failing setup endpoint
starts at an SRAM (`macro_share`).

| Bar | Baseline | Two rounds |
|---|---|---|
| setup TNS, slow | -19,482.3 ps | -6,157.8 ps (-68.4%), 58 endpoints |
| setup WNS, slow | -328.2 ps | -286.6 ps |
| hold | 36 misses | 0, worst +22.4 ps (fast) |
| slew, capacitance | 0, 0 | 0, 0 (`electrical` pass) |
| standard-cell area | 506,654.87 um2 | 506,805.47 um2 (+0.03%) |
| routing, placement, equiv, frozen, clocks | pass | pass |
| nets_rerouted, router violations | 0, 0 | 440, 0 |
| clock nets with other wires | | 0 of 900 |

Round 1 made 148 edits (47 pin swaps, 41 sizes, 30 buffer removals, 27
delay cells, 24 moves, 3 buffers) and round 2 56; detailed route took 714
and 583 s and the route check 93 and 85 s. Of the 92 setup endpoints that
round 1 left, 47 were refused by the WNS guard and 40 for other endpoints.

## Report excerpts

Sign-off on the ECO runs (`build/eco/{full,drop-reach20,dma}/judge.txt`) and the clock wire comparison:

```
# full
check equiv pass
check routing pass
  item slack/setup/func/SS fail: -0.047401 ns (at least 0), core.step_beat[0][5]$_DFF_P_/Q to core.product[0][159]$_DFF_P_/D; 82 of 2942 endpoints miss, by 1.643 ns in all
figure cell_area_um2 4448.95578
figure hold_slack_ns 0.005458
figure nets_rerouted 1314
clock nets 192, wire lines 17093, nets that differ 0
# drop-reach20
check equiv pass
check routing pass
  item slack/setup/func/SS fail: -0.006721 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][110]$_DFF_P_/D; 2 of 2972 endpoints miss, by 0.007711 ns in all
figure cell_area_um2 4503.1788
figure hold_slack_ns 0.005037
figure nets_rerouted 653
clock nets 194, wire lines 17196, nets that differ 0
# dma
check equiv pass
check routing pass
  item slack/setup/func/slow_1p08V_125C fail: -0.28656 ns (at least 0), engine.drain.crc_data[0]$_DFFE_PP_/Q to engine.drain.crc_value[27]$_DFFE_PP_/D; 58 of 4137 endpoints miss, by 6.158 ns in all
figure cell_area_um2 506805.4656
figure hold_slack_ns 0.022401
figure nets_rerouted 440
clock nets 900, wire lines 28501, nets that differ 0
```
