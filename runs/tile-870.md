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

## Engine decision on an export of the start

The engine of 0ebee41 with the kits' settings was run once on an export of
this start (the Tcl layer's `eco_export`, `eco_extract` and
`eco_export_timing`, outside a loop). Its decision took 49 s on four
threads: 441 edits (205 resizes, 145 delay cells, 79 pin swaps, 12
buffers), 39.0 um2 (+0.89%), hold cleared in its own prediction, and
func.slow setup TNS predicted from -4503 to -2859 ps (-36.5%) with WNS
-68.8 to -51.0 ps; half is -2252 ps. These are predictions for one round.

## Why the setup pass stops on this start

The same engine with `-explain -explain_count 200` on that export
explained 178 failing endpoints. On 150 of them the worst path holds one to
four buffers with a fanout of one or two, at 20 to 32 ps each at the slow
corner (BUFx2_SL 104 times, BUFx2_L 81, BUFx6f_SL 75, among others): the
buffers that the stock flow's repair left on nets it has since shortened.
The setup pass could resize those buffers but never remove them. Of its
refusals, 15,418 were for a gain under `min_gain`, 7,903 for a passing
endpoint at its margin and 1,103 for the worst failing endpoint; 128
endpoints were left with `other_endpoint` (65) or `wns_guard` (63), and
one endpoint, `core.product[1][47]`, refused 35 of the edits on its own.

This led to an engine change: buffer removal on the worst setup path
(`unbuffer`, engine 19324e7, after 0ebee41; `doc/engine.rst`, setup
pass, and review rows V1 to V4 in `doc/design_review.rst`). On the same
export the engine of 19324e7 predicted func.slow TNS -2589 ps (-42.5%,
against -2859 ps without removal) and WNS -51.7 ps, with 31 buffers
removed, in about 50 s.

## First ECO runs on this start, stopped by a machine change

Three runs were started on this start: the baseline (engine 0ebee41,
commit f58dda4), a two-round run with the engine of 0ebee41 and the kits
of f58dda4, and a two-round run with the engine of 19324e7 (buffer
removal on). The machine was replaced while they ran, and their folders
were lost with it, so none of them was judged by sign-off. What had been
read before is this:

- Baseline: the empty change list rerouted in 3991 s,
  with no router violation.
- Engine 0ebee41, round 1, measured by the tool's own OpenSTA on its own
  extraction of the rerouted layout (`round-1/round.txt`), in the table
  below.
- Engine 19324e7, round 1: predicted -2589 ps with 31 removals; it was
  routing when the run stopped.

| Figure | start | round 1 measured | engine's prediction |
|---|---|---|---|
| setup TNS, func slow | -4503 ps | -2182 ps (-51.5%) | -2859 ps |
| setup WNS, func slow | -68.8 ps | -49.5 ps | -51.0 ps |
| hold WNS, func fast | | +7.13 ps | |
| hold WNS, lowspeed fast / slow | -130.9 / -244.1 ps | +2.23 / +2.57 ps | cleared |
| edits | | 441: 205 resizes, 79 pin swaps, 12 buffers, 145 delay edits (378 cells), 52 moves | |
| reroute | | 2834 s, no router violation | |

The reroute noise of the round record was 2.114 ps on setup slack,
0.748 ps on hold, 0.0008 on slew and 0.0002 on capacitance (fractions
of the limit). The worst optimistic prediction was 2.8 ps on setup and
10.0 ps on hold (`request_fifo.read_data[21]`, lowspeed slow: 18.8 ps
predicted, 8.8 ps measured, still passing). The decision pass of round 2
found 82 violations it could still fix, and round 2 was routing when the
run stopped.

These figures are the tool's own measurements, not sign-off's, and they
decide no bar. The release run repeats the baseline and the ECO loop from
a clean checkout.
