# Full tile: the frozen start at 870 ps and 65% utilization

The tile is the release's test block. Its RTL, parameters, constraints,
corners, Vt libraries and repair steps are those of the 875 ps tile in
`runs/tile-full.md`; only the core is smaller (CORE_UTILIZATION 60 against
55), and the period search was run again on it
(`runs/tile-period-search.md`). 870 ps is the pick, and its routed database
is frozen by `tests/cases/tile/manifest.txt` (89091da).

## Start

The figures come from `scripts/start_figures.sh` on the routed candidate
(`build/tile/periods-u60/p870`): sign-off's timing and placement checks on
its own extraction, the per-scenario report and the block figures.
`tests/cases/tile/start_figures.txt` records them for the release run's
check (`scripts/start_check.py`).

| Figure | 870 ps, 65% | 875 ps, 59.8% (development tile) |
|---|---|---|
| setup WNS, func slow | -68.8 ps (7.9%) | -74.9 ps (8.6%) |
| setup TNS, func slow | -4503.2 ps, 200 endpoints | -5672.8 ps, 204 endpoints |
| low-speed hold misses, slow and fast | 56, -244.1 and -130.9 ps | 56, -248.8 and -133.5 ps |
| slew, capacitance, fanout violations | 0 | 0 |
| standard cells (sign-off's placed cells) | 36,476 | 36,628 |
| standard-cell area | 4,402.88 um2 | 4,430.25 um2 |
| Vt area, LVT / RVT / SLVT | 33.2 / 35.4 / 31.4% | 32.8 / 34.4 / 32.7% |
| utilization (sign-off) | 65.0% | 59.8% |
| core area | 13,441.6 um2 | 14,657.4 um2 |
| sign-off `clocks` | pass | fail, one FIFO clock pin at 154.4 ps |

The cell count stays as the RTL gives it, about 36,500 against the
planned 45,000, with neither padding nor cuts. The stock flow's own Vt mix
is kept.

```
check clocks pass
check electrical pass
check placement pass
check sdc pass
item slack/setup/func/SS fail: -0.068794 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][31]$_DFF_P_/D; 200 of 2940 endpoints miss, by 4.503 ns in all
item slack/hold/lowspeed/SS fail: -0.24414 ns (at least 0), response_fifo.read_gray[0]$_DFFE_PN0P_/QN to response_fifo.read_gray_meta[0]$_DFF_PN0_/D; 56 of 2940 endpoints miss, by 8.421 ns in all
figure utilisation_pct 65.04252038092068
```

![full tile at 870 ps and 65% utilization, the frozen start](pictures/tile-start-870.png)

## Not yet run

The baseline and the ECO runs on this start have not been made, so no bar
is judged on it. The engine of 0ebee41 with the kits' settings was run once
on an export of this start (the Tcl layer's `eco_export`, `eco_extract` and
`eco_export_timing`, outside a loop) to see that it works on it. Its
decision took 49 s on four threads: 441 edits (205 resizes, 145 delay
cells, 79 pin swaps, 12 buffers), 39.0 um2 (+0.89%), hold cleared in its
own prediction, and func.slow setup TNS predicted from -4503 to -2859 ps
(-36.5%) with WNS -68.8 to -51.0 ps; half is -2252 ps. These are the
engine's predictions for one round, not measurements, and they were not
routed. `build/tile/full` must hold this start before
`make tile-full`, `tile-baseline`, `tile-eco` and `release` use it; the
manifest check of `make tile-full` compares it.
