# Full tile at 870 ps: the first full-size ECO runs

The 870 ps candidate of the period search (`build/tile/periods/p870`) was the
first full-size tile to finish the stock flow. Its sign-off WNS lies 4 ps
outside the 5 to 10% window (`runs/tile-period-search.md`), so it is not the
frozen start, but the tool was run on it end to end while the 890 ps
candidate was still in the flow. The runs found one fault in the engine,
which was fixed before the second run.

## Start

Figures from `scripts/start_figures.sh build/tile/periods/p870 870 ...`
(sign-off's timing and placement checks, the per-scenario report on
sign-off's SPEF, `scripts/block_figures.tcl`). Slacks in ps.

| Scenario | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func, slow | -91.4 | -8608.4 | 254 | 0 | 0 | 0 |
| func, fast | 0 | 0 | 0 | 0 | 0 | 0 |
| lowspeed, slow | 0 | 0 | 0 | -253.8 | -8441.3 | 56 |
| lowspeed, fast | 0 | 0 | 0 | -136.0 | -4344.2 | 56 |

| Figure | Value |
|---|---|
| slew, capacitance, fanout violations | 0, 0, 0 in every scenario |
| standard cells, SRAMs (sign-off's placed_cells) | 36,528, 12 |
| standard-cell area | 4,424.72 um2 |
| Vt mix by area (LVT, RVT, SLVT) | 32.9%, 34.4%, 32.6% (8,317, 15,735 and 12,476 cells) |
| utilization (sign-off) | 59.8% |
| clock latency, skew (sign-off) | 429 ps, 50 ps |

```
fail setup/func/SS: -0.09139 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[1][47]$_DFF_P_/D; 254 of 2940 endpoints miss, by 8.608 ns in all
fail hold/lowspeed/FF: -0.13598 ns (at least 0), request_fifo.write_gray[0]$_DFFE_PN0P_/QN to request_fifo.write_gray_meta[0]$_DFF_PN0_/D; 56 of 2940 endpoints miss, by 4.344 ns in all
item clocks/slew/func/TT fail: 127.32 ps (at most 60), request_fifo.storage[6][35]$_DFFE_PP_/CLK; 1 of 2440 pins over
```

The stock tree leaves one FIFO storage clock pin at 127 ps of slew at the
typical corner, against sign-off's 60 ps for ASAP7. The tree is dont-touch
for the tool, so this stays. The `sdc` items that fail at this start compare
the 870 ps with the limits file, which carries 0.8 ns until the period is
settled.

## Baseline

The start through apply, reroute and extraction with an empty change list
(`scripts/eco_tile.sh build/tile/periods/p870 build/eco/p870-baseline 0 3`):
detailed route 3,042 s on 3 threads, no DRC violation. Sign-off on the
baseline (`scripts/judge.sh`, TILE_FLOW and TILE_PERIOD set to the
candidate): equiv, frozen, placement, routing, electrical pass; setup WNS
-93.0 ps and TNS -8508.1 ps (248 misses) at the slow corner, the 56
low-speed hold misses as at the start. Rerouting alone moved the WNS by
1.6 ps.

## First run: a fault in the setup prediction

Engine of commit 2db21d6, two rounds planned
(`build/eco/p870-full-deficit`). Round 1 placed 495 delay cells (193
chains), 337 resizes, 85 pin swaps and 12 buffers (+51.6 um2, +1.17%), and
routed clean in 1,818 s on 7 threads. The engine had predicted every hold
miss cleared and no new setup miss, but its own extraction of the round
showed 12 FIFO read-data endpoints failing setup in the main mode by up to
74 ps:

```
slack func.slow request_fifo.read_data\[36\]$_DFFE_PP_/D setup 98.800 -60.93
```

A chain of four HB4xp67 (332 ps at the slow corner) had gone on the write
data of a FIFO word after the read pointer joined it. The engine cut the
delay by how much earlier that input arrived than the cell's latest input,
and then took the cut delay off the edited pin's own, better slack, so the
lead was counted twice. It also compared arrivals launched by bclk with
arrivals launched by cclk. The rule now takes the whole delay off the larger
of the two slacks (doc/engine.rst, Prediction; commit a81b31e, with the unit
test of that rule rewritten from the corrected text). On the same export the
fixed engine predicts no read-data miss and the same setup TNS within 2%.
The run was stopped during its second round.

## Second run

Engine of commit a81b31e, two rounds (`build/eco/p870-full`, 7 threads),
judged by `scripts/judge.sh signoff/tile-eco.toml build/eco/p870-full 4` with
TILE_FLOW and TILE_PERIOD set to the candidate, and the per-scenario report
on sign-off's extraction.

| Step | Round 1 | Round 2 |
|---|---|---|
| export (four scenarios side by side) | 84.8 s | 118.3 s |
| engine | 15.5 s | 7.3 s |
| apply | 6.7 s | 6.1 s |
| detailed route, DRC left | 1,355 s, 0 | 1,299 s, 0 |
| extraction | 13.5 s | 22.3 s |
| delay cells, resized, pin swaps, buffers, neighbours moved | 533, 308, 67, 10, 70 | 3, 47, 6, 3, 16 |
| worst optimistic prediction, setup / hold | 12.4 / 10.3 ps | 11.0 / 3.3 ps |
| reroute noise on untouched endpoints, setup / hold | 1.96 / 0.28 ps | 2.44 / 2.18 ps |

The decision pass on the final extraction took 3 min 43 s, from the end of
the extraction to its report, the export of the four scenarios included
(5.8 s in the engine). The loop kept round 2.

| Bar | Start | Baseline | After | Met |
|---|---|---|---|---|
| slew, capacitance, fanout violations | 0 | 0 | 0 | yes |
| hold misses, fast corner (func, lowspeed) | 0, 56 (-136.0 ps) | 0, 56 (-134.2 ps) | 0, 0 | yes |
| hold misses, slow corner (func, lowspeed) | 0, 56 (-253.8 ps) | 0, 56 (-251.8 ps) | 0, 0 | yes |
| setup TNS, slow corner, func | -8608.4 ps | -8508.1 ps | -5797.6 ps (-32.7%) | no, half is -4304.2 ps |
| setup WNS, slow corner, func | -91.4 ps | -93.0 ps | -90.0 ps | yes |
| setup at the slow corner, lowspeed | met | met | met | yes |
| standard-cell area | 4,424.72 um2 | 4,424.72 um2 | 4,480.14 um2 (+1.25%) | yes |
| DRC after routing | 0 | 0 | 0 | yes |
| clock pins over the slew limit (sign-off `clocks`) | 1 (127.3 ps) | 1 (127.3 ps) | 1 (127.8 ps) | no worse in count |
| decision pass | | | 3 min 43 s | yes |

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check electrical pass
item slack/setup/func/SS fail: -0.089999 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[1][47]$_DFF_P_/D; 167 of 2940 endpoints miss, by 5.798 ns in all
func	slow	-89.999	-5797.603	0.000	0.000	167	0	0	0	0
lowspeed	fast	0.000	0.000	0.000	0.000	0	0	0	0	0
```

Sign-off's `sdc` check fails here as at the start, on the limits file's
0.8 ns; every other check but `slack` and `clocks` passes. The per-scenario
report first stopped on this layout: OpenSTA's own count missed one
endpoint 0.0008 ps short, which report_checks and sign-off count. The
report now allows that difference for endpoints within 0.001 ps of zero
(commit d3da8e2).

Reasons left by the decision pass for the 167 setup misses: `best_size` 121
(no edit of the pass helps), `fixable` 36 (an edit exists, the round limit
was reached), `no_site` 9, `no_tracks` 1.

![full tile at 870 ps after two rounds, new and resized cells in green](pictures/tile-full-870-eco.png)

## What limits setup

Every hold miss and the area bar are met with most of the allowance left
(55 of 133 um2), but setup TNS fell by a third, not by half. The misses are
the multiplier products: the SRAM word registers (`core.step_beat`) fan out
to four or eight multipliers across the core, and the paths share most of
their stages. The acceptance rule lets no failing endpoint get worse, so an
upsize or a faster Vt that helps one product bit and loads a stage that
another failing bit uses is refused (1,248 of the 1,717 Vt swaps judged in
the decision pass were refused on setup). Round 2 gained 290 ps of TNS, so
more rounds alone will not reach half. Splitting the word registers' nets
(register duplication) or restructuring the adder trees is outside the edits
that the tool makes.
