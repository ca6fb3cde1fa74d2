# ECO runs on the full DMA engine at 7,500 ps

The tool ran on the frozen start of `runs/dma-start.md` after its baseline
was recorded. Each run has two rounds, as on the tile, and sign-off judged
its kept layout in fresh processes (`scripts/judge.sh signoff/dma-eco.toml`
with `JUDGE_BLOCK=dma`), with `scripts/clock_wires.sh` on every clock net.
The start, by sign-off: setup TNS -39,021 ps and WNS -586.7 ps at the slow
corner (191 endpoints), 9 hold misses at every corner (-125.9 ps slow,
-44.9 ps fast), 3 slew and 13 capacitance misses at the slow corner, all on
SRAM pins, and 497,657 um2 of standard cells. The baseline passes every
check that the start passes, with no net rerouted.

## First run: stopped in the export (tool of 58d9571)

The first export of the start stopped in both timing sessions:

```
Error: timing.func.slow.tcl, 4 eco_export_timing: cannot parse limit report line 107538: _47181_/Y                                 8      9        (VIOLATED)
```

OpenSTA writes a fanout line of its limit report without a slack figure,
which the tile never had. The export's reader now takes that form
(dd3bac2). No edit was made.

## Attempt 1: tool of dd3bac2

| Figure | Start (sign-off) | Tool's own extraction, start | Round 1 | Round 2 (kept) |
|---|---|---|---|---|
| edits | | | 67 | 32 |
| setup TNS, slow | -39,021 ps | -7,982 ps | | -24,410 ps (-37.4%) |
| setup WNS, slow | -586.7 ps | -349.2 ps | | -386.2 ps |
| hold misses | 9 | 2 | | 1 (A_MEN of the data buffer, -40.8 ps slow) |
| slew misses | 3 | 0 | | 2 (descriptor memory A_MEN, A_DIN) |
| capacitance misses | 13 | 12 | | 13 |
| standard-cell area | 497,657 um2 | | | 497,572 um2 (-0.02%) |
| nets_rerouted | | | | 206 |
| clock nets whose DEF wires differ | | | | 0 of 906 |

Sign-off passes placement, routing, equivalence and frozen, as every other
check that the start passes. The setup bar is missed, and hold and slew
are not cleared. The cause is the extraction. The tool's export read the
start at TNS -7,982 ps where sign-off reads -39,021 ps, so the engine fixed
the paths it saw failing and stopped. Sign-off spreads the IHP rule deck's
capacitance by 1.12 at its maximum RC corner and 0.88 at its minimum, and
the tool extracted both corners with the deck unscaled. The kit setting
`rc_scale` now applies the same spread to the tool's extraction
(015f9e6), and the test `rc_scale` fails without it.

## Attempt 2: tool of 015f9e6, with the capacitance spread

With `rc_scale` the tool's own extraction of the start reads setup TNS
-39,020.7 ps and WNS -586.744 ps at the slow corner, sign-off's figures to
the picosecond. Two rounds on 6 threads, then sign-off:

| Figure | Start | Round 1 | Round 2 (kept) |
|---|---|---|---|
| edits (moves apart) | | 189 | 68 |
| edited nets | | 355 | 146 |
| other nets whose wires changed | | 24 | 10 |
| detailed route step | | 357 s | 318 s |
| decision pass (engine step) | | 6.0 s | 3.4 s |
| setup TNS, slow (sign-off) | -39,021 ps | | -7,792 ps (-80.0%) |
| setup WNS, slow (sign-off) | -586.7 ps | | -357.9 ps |
| setup misses | 191 | | 36 |
| hold misses, every corner | 9 | | 1 (A_MEN of the data buffer, -40.7 ps slow, -36.0 ps fast) |
| slew misses, slow | 3 | | 1 (A_DIN[6] of the descriptor memory, 597.5 ps against 595.2 ps) |
| capacitance misses, slow / typical / fast | 13 / 5 / 4 | | 13 / 5 / 4 |
| standard-cell area | 497,657 um2 | | 497,262 um2 (-0.08%) |
| nets_rerouted | | | 561 |
| clock nets whose DEF wires differ | | | 0 of 906 |

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check electrical fail
  item electrical/slew/func/slow_1p08V_125C fail: 1 pins over; worst engine.descriptors.macro[0].narrow.sram/A_DIN[6] 0.5975 ns (at most 0.5952)
  item electrical/capacitance/func/slow_1p08V_125C fail: 13 pins over; worst engine.buffer.ram.macro[0].depth256.sram/A_DOUT[59] 122 fF (at most 64)
check slack fail
  item slack/setup/func/slow_1p08V_125C fail: -0.35792 ns (at least 0), engine.drain.crc_data[3]$_DFFE_PP_/Q to engine.drain.crc_value[3]$_DFFE_PP_/D; 36 of 4048 endpoints miss, by 7.792 ns in all
  item slack/hold/func/fast_1p32V_m40C fail: -0.036018 ns (at least 0), engine.buffer.ram.enable$_DFF_PN0_/Q to engine.buffer.ram.macro[0].depth256.sram/A_MEN; 1 of 4047 endpoints miss
figure nets_rerouted 561
clock nets 906, wire lines 28284, nets that differ 0
```

The setup bar is met (TNS -80.0%, WNS better), the area falls, routing,
equivalence and the frozen check pass, and the clock wires are those of
the start. The `sdc` check fails as on the start, on the specification's
absolute port budgets (README known issues). Three bars are missed, each
on SRAM pins whose nets are dont-touch:

- Hold: the data buffer's enable register drives A_MEN directly, so the
  net that would take delay is the macro pin's own. The engine leaves the
  miss with `dont_touch`; a slower register, which register resize could
  offer, was not found by the hold pass.
- Slew: A_DIN[6] of the descriptor memory is 2.3 ps over its limit, on a
  macro pin net whose driver the tool may not resize. Left with
  `dont_touch`.
- Capacitance: the 13 read-data pins of the data buffer carry up to 122 fF
  against the 64 fF that the constraints give them. Their nets are
  dont-touch from the flow on (`runs/dma-reduced.md`, row D3), so no repair
  has buffered them, and the tool lists them with `dont_touch`.

Round 2's record gives a setup reroute noise of 309.6 ps (95th
percentile), against 12.2 ps in round 1; its cause was not found, and the
next round's margin would take it. Two attempts have been made on these
bars; a third is open.

![DMA engine with the edits of attempt 2](pictures/dma-eco-7500.png)
