# Descriptor read latency, and starts inside the WNS window

Two targets that held before the reset mend (a0202ad) did not hold on its
layouts: a descriptor read of an idle DMA engine took six bus cycles
against the five of `doc/dma.rst` (Memory map), and the starts of the DMA
engine (-328.2 ps, 4.4% of 7,500 ps) and of the drop (-10.38 ps, 1.2% of
870 ps) lay below the 5 to 10% window in which the requirements judge the
setup TNS bar. This record gives the RTL change, its test, the period
searches and the new starts, and the tool's runs on them.

## Descriptor read: cause and fix

Timeline of a read of descriptor word 0x123 on the RTL of 3ffb38a, taken on
bus edge T, in system edges s from that edge (bus edges are the even ones;
a bus edge never takes what the system edge at the same time launched):

| Edge | Before the fix (3ffb38a) | After the fix (4937adf) |
|---|---|---|
| s0, bus edge T | the port takes the read into `taken` | the same |
| s2, bus edge T + 1 | carry: `desc_toggle` inverts | the same |
| s3 | the engine sees the toggle and sets `desc_pending` | the engine sees the toggle and grants the read (`desc_new`) |
| s4 | the read is granted | the macro samples the read |
| s5 | the macro samples the read | |
| s7 | | `desc_ack_toggle` inverts |
| s8, bus edge T + 4 | `desc_ack_toggle` inverts, unseen by this bus edge | the port sets `bus_rsp_valid` |
| s10, bus edge T + 5 | the port sets `bus_rsp_valid` | the bench samples it high |
| s12, bus edge T + 6 | the bench samples it high | |

The edges are worked out from the RTL; the bench measured the last row.

The port's carry (a0202ad) put the toggle one bus edge later, and the
engine's `desc_pending` register cost one more system edge, so the answer
landed on a bus edge, which the port takes only on the next one. The fix
leaves the register port, and so the Resets section, as it was: the engine
grants a descriptor access on the edge that first sees the toggle
(`desc_new = rst_n && desc_toggle != desc_seen`) and keeps `desc_pending`
only for an access that waits for the memory. A fetch yields to `desc_new`
as it yields to `desc_pending`.

## Test

`test=desc_latency` of `tests/cases/dma/tb/dma_tb.sv` writes 0x5A5A to
descriptor word 0x123 (address 0x148C), waits 20 bus cycles and reads it,
with the bus clock rising with the system clock (`+bus_lag_ns=0`; the run
fails with any other lag), and fails if the read is answered after bus
edge T + 5 or returns other data. `tests/cases/dma/tb/desc_latency.sh`
builds the bench and runs it at the recorded period, in `make dma-tb`
(CI).

    desc_latency: FAIL time 603.750 ns, system cycle 80: descriptor read answered on bus edge T + 6, more than five bus cycles   # dma_engine.sv of 3ffb38a
    desc_latency: pass (descriptor write answered on bus edge T + 3, read on T + 5, read data 00005a5a)                          # 4937adf

On 4937adf, in Verilator: the 12 bench runs of `tests/cases/dma/design.json`
pass, and so do sign-off's design and bench checks on the full (16 of 16
items), reduced and long-segment (9 of 9) configurations, `early_read.sh`,
`reset_faults.sh` (3 runs) and every reset-skew run (`start_bus_reset`,
desc 4 seeds, start 4, sys 2, tile 20, drop 20).

## DMA engine: period search on the RTL of 4937adf

`scripts/period_search.sh build/dma/periods-desc "7000 7250 7500" 6 dma`,
two cores a candidate beside the drop's search on nine. The candidates and
the pick rule are those of `runs/dma-period-search.md`: the shortest
candidate whose slow-corner WNS is 5 to 10% of its period, timed by
sign-off's own extraction.

| Period (ps) | End of repair after the tree (ns) | End of the global-route repair (ns) | Setup WNS, slow (ns) | WNS / period | Setup TNS, slow (ns) | Failing endpoints | From an SRAM |
|---|---|---|---|---|---|---|---|
| 7,000 | -0.737 | -1.489 | -1.027 | 14.7% | -307.1 | 645 of 4,138 | 0 |
| 7,250 | -0.474 | -1.509 | -1.074 | 14.8% | -280.5 | 658 of 4,138 | 0 |
| 7,500 | -0.215 | -0.957 | -0.604 | 8.1% | -72.58 | 410 of 4,138 | 0 |

```
fail setup/func/slow_1p08V_125C: -0.60416 ns (at least 0), engine.drain.crc_data[1]$_DFFE_PP_/Q to engine.drain.crc_value[13]$_DFFE_PP_/D; 410 of 4138 endpoints miss, by 72.58 ns in all
```

7,500 ps, the recorded period, is the shortest candidate inside the window.
Its folder was copied to `build/dma/full` and frozen (`make dma-freeze`,
which resumed it with nothing to redo and wrote
`tests/cases/dma/manifest.txt`). The 7,500 ps flow took 3,399 s on two
cores beside other work (tree 603 s, global route with the repair 669 s,
detailed route 1,841 s).

### DMA engine, fourth start: figures

`make dma-start` on the frozen copy (`scripts/start_figures.sh`, sign-off
timing and placement, `tests/cases/dma/start_figures.txt` written by
`scripts/start_check.py`):

| Figure | Third start (c15c420) | Fourth start (a6e4c27) |
|---|---|---|
| setup WNS, slow | -328.2 ps (4.4%) | -604.2 ps (8.1%) |
| setup TNS, slow | -19,482 ps (150 endpoints) | -72,579 ps (410 endpoints, none behind an SRAM) |
| hold misses | 20 fast, 16 slow | 12 fast, 10 slow, worst -93.5 ps slow at the data buffer's A_DIN[13] |
| slew, capacitance | 0, 0 | 0, 0 |
| cells, standard-cell area | 34,600, 506,654.9 um2 | 34,342, 502,026.3 um2 |
| utilization (sign-off) | 64.9% | 64.5% |

Sign-off at the start: `clocks`, `constrained`, `corners`, `electrical`,
`exceptions`, `parasitics` and `placement` pass; `sdc` is open on its
`tool:` row, as on every DMA start (sign-off 1.6d, run again on the third
start before this one was built, fails the item the same way).

![DMA engine, fourth start](pictures/window-dma-start.png)

### DMA engine, fourth start: tool run

The tool of 54b8be0 (its `src`, `tcl`, `kits` and `CMakeLists.txt`
unchanged since) ran the baseline and two rounds on 4 threads
(`make dma-baseline`, `make dma-eco`), beside the drop's search, and
sign-off judged both in fresh processes (`scripts/judge.sh`,
`scripts/clock_wires.sh`). This is the first tool run on this start, and
its figures are those of record.

| Bar | Baseline | Two rounds |
|---|---|---|
| setup TNS, slow | -72,578.7 ps | -18,164.4 ps (-75.0%), 139 endpoints |
| setup WNS, slow | -604.2 ps | -517.3 ps |
| hold | 22 misses | 0, worst +21.3 ps (slow) |
| slew, capacitance | 0, 0 | 0, 0 (`electrical` pass) |
| standard-cell area | 502,026.34 um2 | 502,162.42 um2 (+0.03%) |
| routing, placement, equiv, frozen, clocks, electrical | pass | pass |
| sdc | open (`tool:` row) | open (`tool:` row) |
| nets_rerouted, router violations | 0, 0 | 696, 0 |
| clock nets with other wires | | 0 of 895 |

Round 1 made 237 edits (97 pin swaps, 76 sizes, 58 moves, 37 buffer
removals, 16 delay cells, 11 buffers) and round 2 80; detailed route took
469 s in each round and the route check 76 and 90 s. Round 1 predicted
-51,355 ps and the extraction after it read -30,094 ps. Of the 212 setup
endpoints that round 2 left, 156 were refused for other endpoints and 31
by the WNS guard.

```
check routing pass
  item slack/setup/func/slow_1p08V_125C fail: -0.51728 ns (at least 0), engine.drain.crc_data[1]$_DFFE_PP_/Q to engine.drain.crc_value[13]$_DFFE_PP_/D; 139 of 4138 endpoints miss, by 18.16 ns in all
figure cell_area_um2 502162.416
figure hold_slack_ns 0.021261
figure nets_rerouted 696
clock nets 895, wire lines 28620, nets that differ 0
```

## Drop: period search

The drop had run at the tile's period (870 ps), where its start of a0202ad
read -10.38 ps (1.2%). It now takes a period of its own
(`tests/cases/tile_drop/period.txt`, used by its make targets, its ECO runs
and judgement and the release run's drop stages), found by the same search
and pick rule as the tile's and the DMA engine's, with every other setting
the tile's (`scripts/period_search.sh OUT "P ..." CORES tile_drop`, timed
by `signoff/tile-drop.toml`).

First search, `build/tile/drop-periods "825 840 855" 9`, three cores a
candidate beside the DMA engine's search and tool run:

| Period (ps) | End of repair after the tree (ps) | End of the global-route repair (ps) | Setup WNS, slow (ps) | WNS / period | Setup TNS, slow (ps) | Failing endpoints | Flow (s) |
|---|---|---|---|---|---|---|---|
| 825 | -126.6 | -87.6 | -84.8 | 10.3% | -9,959 | 307 of 2,972 | 8,261 |
| 840 | -41.9 | -29.6 | -35.1 | 4.2% | -727.4 | 67 of 2,972 | 10,026 |
| 855 | -15.0 | -23.8 | -33.2 | 3.9% | -879.4 | 84 of 2,972 | 7,695 |

No candidate lies in the window: 825 ps is 0.3 points above it, 840 and
855 ps below it. As on the tile (`runs/tile-period-search.md`), the WNS of
the routed block does not follow the period closely (840 and 855 ps read
within 2 ps of each other). A second search took the two periods between
825 and 840 ps that a straight line between those two figures puts at
about 8% and 5.7%: `build/tile/drop-periods2 "830 835" 12`, six cores a
candidate.

| Period (ps) | End of repair after the tree (ps) | End of the global-route repair (ps) | Setup WNS, slow (ps) | WNS / period | Setup TNS, slow (ps) | Failing endpoints | Flow (s) |
|---|---|---|---|---|---|---|---|
| 830 | -65.6 | -67.7 | -63.5 | 7.6% | -4,642 | 207 of 2,972 | 5,860 |
| 835 | -44.6 | -48.6 | | | | | stopped in detailed routing |

```
fail setup/func/SS: -0.063465 ns (at least 0), core.step_beat[0][5]$_DFF_P_/Q to core.product[1][46]$_DFF_P_/D; 207 of 2972 endpoints miss, by 4.642 ns in all
```

830 ps is inside the window, and with 825 ps above it, it is the shortest
candidate inside, so 835 ps cannot be the pick and was stopped in detailed
routing. 830 ps is the drop's period (`tests/cases/tile_drop/period.txt`).
Its folder was copied to `build/tile/drop` and frozen (`make
tile-drop-freeze`, which resumed it with nothing to redo and wrote
`tests/cases/tile_drop/manifest.txt`). The sign-off configurations of the
drop (`signoff/tile-drop.toml`, `signoff/tile-drop-eco.toml`) take 830 ps
as their default period. The design description
(`tests/cases/tile_drop/design.json`) keeps the tile's clock entries of
0.87 ns, which give the bench its period; they were not changed.

### Drop, 830 ps start: figures

`scripts/start_figures.sh` with `signoff/tile-drop.toml` on the frozen
copy (`tests/cases/tile_drop/start_figures.txt` written by
`scripts/start_check.py`):

| Figure | Start at 870 ps (7ae34f4) | Start at 830 ps (b2477ca) |
|---|---|---|
| setup WNS, slow | -10.38 ps (1.2%) | -63.47 ps (7.6%) |
| setup TNS, slow | -28.9 ps (10 endpoints) | -4,641.5 ps (207 endpoints) |
| low-speed hold misses | 56 (-292.7 ps slow, -168.5 ps fast) | 56 (-294.0 ps slow, -160.0 ps fast) |
| slew, capacitance, fanout | 0 | 0 |
| cells, standard-cell area | 36,400, 4,457.09 um2 | 36,892, 4,505.37 um2 |
| Vt area L/R/SL | 34.9/38.1/27.0% | 33.3/32.9/33.8% |
| utilization (sign-off) | 64.8% | 65.2% |

Every sign-off check of the start but slack passes (`clocks`,
`constrained`, `corners`, `electrical`, `exceptions`, `parasitics`,
`placement`, `sdc`).

![drop, 830 ps start](pictures/window-drop-start.png)

### DMA engine: the fourth start rebuilt from a clean clone

`make dma-full CORES=4` in a clean clone of c7a4f2e, at nice 10 beside the
drop's flows and tool runs, took the DMA engine through the stock flow
from synthesis in 2204 s and found it equal to its manifest:

```
manifest: the start matches tests/cases/dma/manifest.txt
rc 0 in 2204 s
```

### Drop, 830 ps start: tool runs

The tool of 54b8be0 ran two rounds on the frozen start with the kit's
settings (`TILE_PERIOD=830 scripts/eco_tile.sh build/tile/drop
build/eco/drop 2 6`), which is the first run on this start and the figure
of record, and beside it two rounds with `reach_rows` 20, the setting that
met the hold bar on the 870 ps start (`ECO_TILE_SETTINGS="reach_rows 20"`,
5 threads). The baseline ran after the start figures. Sign-off judged all
three in fresh processes (`scripts/judge.sh signoff/tile-drop-eco.toml`,
`scripts/clock_wires.sh`).

| Bar | Baseline | Two rounds, kit settings (figure of record) | Two rounds, `reach_rows` 20 |
|---|---|---|---|
| setup TNS, slow | -4,641.5 ps | -1,899 ps (-59.1%), 97 endpoints | -1,930 ps (-58.4%), 99 endpoints |
| setup WNS, slow | -63.47 ps | -50.73 ps | -50.89 ps |
| hold | 56 misses (low-speed) | 3 misses: `request_fifo.read_data[44]`, `[36]`, `[15]`, worst -161.0 ps slow, -95.4 ps fast | 2 misses: `request_fifo.read_data[44]`, `[35]`, worst -121.5 ps slow, -73.8 ps fast |
| slew, capacitance | 0, 0 | 0, 0 | 0, 0 |
| standard-cell area | 4,505.37 um2 | 4,576.78 um2 (+1.59%) | 4,579.36 um2 (+1.64%) |
| routing, placement, equiv, frozen, clocks, electrical, sdc | pass | pass | pass |
| nets_rerouted, router violations | 0, 0 | 1,831, 0 | 1,833, 0 |
| clock nets with other wires | | 0 of 195 | 0 of 195 |

Round 1 made 553 edits with the kit's settings (267 delay cells, 166
sizes, 73 pin swaps, 37 buffer removals, 10 buffers) and 549 with
`reach_rows` 20; round 2 made 80 and 67. Detailed route took 686 and 649 s
(kit) and 797 and 760 s (`reach_rows` 20), the route check 25 to 29 s a
round.

The hold bar is missed in both runs. Every hold endpoint left is a read-data
register of the request FIFO in the low-speed mode (sign-off's worst path
to `read_data[44]` starts at a storage register of the FIFO), and both
rounds of both runs left each with reason `no_site`: no free legal site
for a delay cell within `reach_rows` of its D pin. Round 1's report has 22
such `left hold` lines (both low-speed scenarios) with 10 rows and 10 with
20 rows, round 2's 6 and 4.

A third run set `reach_rows` to 40 (14 threads), since each wider reach had
left fewer `no_site` endpoints, and sign-off judged it the same way:

| Bar | Two rounds, `reach_rows` 40 |
|---|---|
| setup TNS, slow | -1,887 ps (-59.3%), 97 endpoints |
| setup WNS, slow | -50.75 ps |
| hold | 0, worst +4.57 ps (low-speed fast) |
| slew, capacitance | 0, 0 |
| standard-cell area | 4,577.42 um2 (+1.60%) |
| every sign-off check but slack | pass |
| nets_rerouted, router violations | 1,801, 0 |
| clock nets with other wires | 0 of 195 |

Round 1 made 521 edits (235 delay cells) and left 4 `left hold` lines,
round 2 made 64 and left none; detailed route took 345 and 335 s. Every
bar is met with this setting. The kit keeps 10 rows, so the drop's 830 ps
start meets the hold bar with `reach_rows` 40 only.

```
check routing pass
  item slack/setup/func/SS fail: -0.050749 ns (at least 0), core.step_beat[0][5]$_DFF_P_/Q to core.product[1][127]$_DFF_P_/D; 97 of 2972 endpoints miss, by 1.887 ns in all
figure cell_area_um2 4577.42016
figure hold_slack_ns 0.004573
figure nets_rerouted 1801
clock nets 195, wire lines 17153, nets that differ 0
```

```
# kit settings
check routing pass
  item slack/setup/func/SS fail: -0.050725 ns (at least 0), core.step_beat[0][5]$_DFF_P_/Q to core.product[1][127]$_DFF_P_/D; 97 of 2972 endpoints miss, by 1.899 ns in all
  item slack/hold/lowspeed/SS fail: -0.16105 ns (at least 0), request_fifo.storage[2][44]$_DFFE_PP_/Q to request_fifo.read_data[44]$_DFFE_PP_/D; 3 of 2970 endpoints miss, by 0.306 ns in all
figure cell_area_um2 4576.77864
figure nets_rerouted 1831
clock nets 195, wire lines 17153, nets that differ 0
# reach_rows 20
  item slack/hold/lowspeed/SS fail: -0.12152 ns (at least 0), request_fifo.storage[0][44]$_DFFE_PP_/Q to request_fifo.read_data[44]$_DFFE_PP_/D; 2 of 2970 endpoints miss, by 0.1384 ns in all
figure cell_area_um2 4579.3593
```

## Not run or unchecked

- The drop's candidates ran on three or six cores beside other work, so
  their stage times are not those of a free machine. 835 ps was stopped
  in detailed routing once 830 ps was known to be inside the window.
- The drop's and the tile's starts were not rebuilt from a clean checkout,
  and no change list of these runs was replayed on a clean copy.
- The DMA engine's reduced block in CI skips the stock antenna repair after
  detailed routing (README, known issue 37).
