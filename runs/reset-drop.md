# A write shut by sys_rst_n: the mend and the DMA engine's fifth start

Since a0202ad the DMA engine's memory port is shut by sys_rst_n itself
(`mem_rd_valid`, `mem_rsp_ready` and `mem_wr_valid` are ANDed with the
pin), while the engine's reset asserts only after the second system edge
after the pin falls. On the RTL of 4937adf the engine still took
`mem_rd_ready`, `mem_rsp_valid` and `mem_wr_ready` as they arrived, so on
those two edges it saw handshakes that the port did not make. A write
presented on edge E with the pin falling 1 ns later was counted by the
engine on edge E + 1, though the memory never took it; the drain
completed, `done_toggle` (a link flop, which a system reset alone keeps)
crossed, and the register port set IRQ_STATUS bit 0 and bus_irq for a
dropped transfer. This record gives the mend, its test, and the layout of
the mended RTL.

## Mend

`dma_top.sv` (ac1a323) gives the engine the three inputs through the same
gate on the pin as the port's outputs:

    assign engine_rd_ready  = mem_rd_ready && sys_rst_n;
    assign engine_rsp_valid = mem_rsp_valid && sys_rst_n;
    assign engine_wr_ready  = mem_wr_ready && sys_rst_n;

The engine's handshake on each of the three is then the port's: valid
and ready of the engine and the pin, all high at the edge. The
register port, the synchronizers and the engine are unchanged, so the
Resets section's table, the descriptor read within five bus cycles and the
rates stand. The new paths run from the reset pin into the engine's data
and enable inputs, under the constraints' existing `set_max_delay` of one
system period from the reset pins (`tests/cases/dma/sdc/dma.sdc`, not
changed).

## Test

`test=reset_drop` of `tests/cases/dma/tb/dma_tb.sv` runs the case in two
parts, full configuration, with the bus clock 0.2 ns behind: IRQ_ENABLE 1; descriptor 0 moves 8 bytes from 0x1000 to
0x8000 in one row, last in the chain; the memory holds `mem_rd_ready` and
`mem_wr_ready` high and answers a read two cycles after taking it. Channel
0 is started, and sys_rst_n falls 1 ns after the system edge on which
`mem_wr_valid` is first seen high, for 4.5 system periods. The bench then
requires that the memory took no write, that bus_irq stayed low on every
bus edge from the fall of the pin, and that IRQ_STATUS, CH_STATUS 0 and
BUSY read 0. The second part does the same with the pin falling after the
edge on which the memory presents the read response. A last transfer must
then run and complete. `tests/cases/dma/tb/handshakes.sv`, compiled in by
`tests/cases/dma/tb/reset_drop.sh`, checks on every system edge that the
engine and the port agree on the read request, the read response and the
write. The script runs the test at 7.5 ns, as the case was reported, and
at the recorded period (7,750 ps since beb1213), in `make dma-tb`, and so
in CI.

| RTL | Result |
|---|---|
| 4937adf, without the handshake check | `bus_irq high after a system reset that dropped the transfer` at system cycle 170 (write part) |
| 4937adf, `reset_drop.sh` | `FAIL time 1248.750 ns, system cycle 166: the engine and the memory port disagree on a write` |
| 4937adf, the response part alone (`+reset_from=response`) | without the check: passes (the engine's reset asserts before the drain reaches the write); with the check: `the engine and the memory port disagree on a read response` |
| ac1a323, `reset_drop.sh` | `pass (write and read response shut by the pin, both dropped with no completion; engine and port agree on every handshake, 4 edges with the pin low and the engine running)` |
| 4937adf, `reset_drop.sh` of beb1213 | `FAIL at 7.500 ns ... system cycle 166: the engine and the memory port disagree on a write`, and the same at 7.750 ns |
| beb1213, `reset_drop.sh` | `pass at 7.500 ns (...)`, `pass at 7.750 ns (...)`, 4 edges with the pin low and the engine running in each |

On ac1a323, in Verilator: sign-off's design and bench checks pass on the
full (16 of 16 items), reduced (14 of 14) and long-segment (9 of 9)
configurations, and `make dma-tb` passes: early_read, reset_faults (3
runs), desc_latency (read on T + 5), reset_drop and every reset-skew run
(`start_bus_reset`, desc 4 seeds, start 4, sys 2, tile 20, drop 20).

## Reduced DMA engine

`make dma-reduced-eco-judge CORES=4` on ac1a323, as CI runs it: the flow,
one round and sign-off's judgement passed. The antenna check after
detailed routing in the flow found 0 net and 0 pin violations on this
layout (`[INFO ANT-0002] Found 0 net violations.`), and sign-off's
antenna check passes on it (`signoff run signoff/dma-reduced.toml --only
antenna`, outside CI: `PASS  antenna      1 of 1 items passed`). The flow
still skips the stock repair after detailed routing (README, known issue
37).

```
check electrical pass
check equiv pass
check frozen pass
check placement pass
check routing pass
check sdc open
  item sdc/no_help/func fail: bus_clk: a source latency on a generated clock replaces the measured one
  item slack/setup/func/slow_1p08V_125C fail: -0.89282 ns (at least 0), mem_rd_ready to engine.read_addr[4]$_DFFE_PN0P_/D; 185 of 725 endpoints miss, by 87.1 ns in all
judge: per-scenario slew and capacitance pass in 2 scenarios
```

## DMA engine: the stock flow at 7,500 ps

`make dma-freeze CORES=10` on ac1a323, the stock flow from synthesis at
the recorded 7,500 ps and the settings of the fourth start, took 1,272 s
(synthesis 26 s, floorplan 17, placement 102, tree 214, routing 823, finish
90) beside the bench runs, the reduced DMA engine's flow and, at its end,
the 7,750 ps candidate below. Sign-off timed it (`scripts/start_figures.sh`):

```
item slack/setup/func/slow_1p08V_125C fail: -0.8868 ns (at least 0), engine.drain.crc_data[1]$_DFFE_PP_/Q to engine.drain.crc_value[3]$_DFFE_PP_/D; 439 of 4138 endpoints miss, by 94.01 ns in all
```

That is 11.8% of the period, outside the 5 to 10% window. The worst path
is the checksum's loop inside the drain, as at the fourth start
(-604.2 ps, 8.1%), not a path through the new gates; the global-route
repair ended at -1.043 ns against -0.957 ns there. Other figures: TNS
-94,008.7 ps, hold 15 slow and 16 fast misses, 34,860 cells,
507,235.48 um2, 65.0%. The folder is kept as
`build/dma/full-7500-ac1a323`.

Its folder was damaged after the figures were taken: `make dma-start`,
`make dma-baseline` and `make dma-eco`, started side by side, each
resumed `scripts/flow.sh` in the same folder, and their concurrent
re-stamping of the results made make redo global routing there. The runs
were stopped in detailed routing; `6_final.odb` still matched the
manifest written by the freeze, but the logs of global and detailed
routing are those of the stopped run. Since then the start's figures,
baseline and tool run are started by their scripts after one
`make dma-full`, not by three make targets that each resume the flow.

## DMA engine: 7,750 ps

While the 7,500 ps run was in detailed routing, its global-route repair
(-1.043 ns against -0.957 ns at the fourth start) suggested a WNS near the
window's upper edge, so the next candidate of the search grid ran beside
it: `scripts/period_search.sh build/dma/periods-drop "7750" 3 dma`, three
cores (2,558 s: synthesis 25 s, floorplan 18, placement 116, tree 205,
routing 2,110, finish 84).

| Period (ps) | Setup WNS, slow (ns) | WNS / period | Setup TNS, slow (ns) | Failing endpoints | From an SRAM |
|---|---|---|---|---|---|
| 7,500 | -0.887 | 11.8% | -94.01 | 439 of 4,138 | 0 |
| 7,750 | -0.410 | 5.3% | -7.29 | 46 of 4,137 | 0 |

7,750 ps is the shortest candidate of the two inside the window, and so
the recorded period (`tests/cases/dma/period.txt`, and the `period` of
`signoff/dma.toml` and `signoff/dma-eco.toml`, beb1213). Shorter
candidates were not run: on the RTL of 4937adf, 7,000 and 7,250 ps lay
at 14.7% and 14.8%, and the mend adds gates in front of the engine. Its
folder was copied to `build/dma/full` and frozen (`make dma-freeze`,
which resumed it with nothing to redo and wrote
`tests/cases/dma/manifest.txt`).

### DMA engine, fifth start: figures

`scripts/start_figures.sh` on the frozen copy (sign-off timing and
placement; `tests/cases/dma/start_figures.txt` written by
`scripts/start_check.py`):

| Figure | Fourth start (a6e4c27, 7,500 ps) | Fifth start (beb1213, 7,750 ps) |
|---|---|---|
| setup WNS, slow | -604.2 ps (8.1%) | -410.0 ps (5.3%) |
| setup TNS, slow | -72,579 ps (410 endpoints) | -7,286.8 ps (46 endpoints, none behind an SRAM) |
| hold misses | 12 fast, 10 slow | 24 fast, 21 slow; worst -119.0 ps slow at the data buffer's A_DIN[15] |
| slew, capacitance | 0, 0 | 0, 0 |
| cells, standard-cell area | 34,342, 502,026.3 um2 | 34,586, 504,461.3 um2 |
| utilization (sign-off) | 64.5% | 64.8% |

Sign-off at the start: `clocks`, `constrained`, `corners`, `electrical`,
`exceptions`, `parasitics` and `placement` pass; `sdc` is open on its
`tool:` row, as on every DMA start.

```
item slack/setup/func/slow_1p08V_125C fail: -0.40998 ns (at least 0), engine.drain.crc_data[0]$_DFFE_PP_/Q to engine.drain.crc_value[6]$_DFFE_PP_/D; 46 of 4137 endpoints miss, by 7.287 ns in all
item slack/hold/func/slow_1p08V_125C fail: -0.11902 ns (at least 0), engine.buffer.ram.wdata[15]$_DFFE_PP_/Q to engine.buffer.ram.macro[0].depth256.sram/A_DIN[15]; 21 of 4133 endpoints miss, by 1.374 ns in all
```

![DMA engine, fifth start](pictures/reset-drop-dma-start.png)

### DMA engine, fifth start: rebuilt from a clean clone

`make dma-full CORES=4` in a clean clone of beb1213, at nice 10 beside the
tool run and judgement below, took the DMA engine through the stock flow
from synthesis and found it equal to its manifest:

```
manifest: the start matches tests/cases/dma/manifest.txt
rc 0 in 2510 s
```

### DMA engine, fifth start: tool run

The tool of 54b8be0 (its `src`, `tcl`, `kits` and `CMakeLists.txt`
unchanged since, as are `scripts/eco_dma.sh` and
`tests/cases/dma/eco/dma.tcl`) ran the baseline on 3 threads and two
rounds on 7 (`scripts/eco_dma.sh`, as `make dma-baseline` and
`make dma-eco` call it), side by side, and sign-off judged both in fresh
processes (`scripts/judge.sh`, `scripts/clock_wires.sh`, as
`make dma-judge` calls them). This is the first tool run on this start,
and its figures are those of record.

| Bar | Baseline | Two rounds |
|---|---|---|
| setup TNS, slow | -7,286.8 ps | -3,302.1 ps (-54.7%), 24 endpoints |
| setup WNS, slow | -410.0 ps | -293.4 ps |
| hold | 45 misses (21 slow, 24 fast) | 0, worst +21.5 ps |
| slew, capacitance | 0, 0 | 0, 0 (`electrical` pass) |
| standard-cell area | 504,461.26 um2 | 504,588.27 um2 (+0.03%) |
| routing, placement, equiv, frozen, clocks, electrical | pass | pass |
| sdc | open (`tool:` row) | open (`tool:` row) |
| nets_rerouted, router violations | 0, 0 | 228, 0 |
| clock nets with other wires | | 0 of 891 |

Round 1 made 88 edits (35 pin swaps, 24 delay cells, 12 sizes, 11 buffer
removals, 6 moves) and round 2 33; detailed route took 290 and 281 s and
the route check 47 s in each round. The tool's own extraction read
-4,992.8 ps after round 1 and -3,302.1 ps after round 2, as sign-off did.
Of the 27 setup endpoints that round 2's decision left, 22 were refused by
the WNS guard, 4 for other endpoints and 1 as dont-touch. The per-scenario
report also lists a fanout of 9 at `place12786/X`, whose ninth load is an
antenna diode (README, known issue 26), left with `no_site`.

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check sdc open
  item sdc/no_help/func fail: bus_clk: a source latency on a generated clock replaces the measured one
check slack fail
  item slack/setup/func/slow_1p08V_125C fail: -0.29341 ns (at least 0), engine.drain.crc_data[0]$_DFFE_PP_/Q to engine.drain.crc_value[4]$_DFFE_PP_/D; 24 of 4137 endpoints miss, by 3.302 ns in all
figure cell_area_um2 504588.2688
figure hold_slack_ns 0.021479
figure nets_rerouted 228
clock nets 891, wire lines 28494, nets that differ 0
```

No ECO script or metal patch was tied to the fourth start, so none had to
be kept for it.
