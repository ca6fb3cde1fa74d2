# Reduced tile: start and one round of the tool

The reduced tile (LANES 1, ACT_BANKS 1, TAPS 1, FIFO depths 2, two SRAMs)
went through the stock flow at 700 ps (`make tile-reduced`, 3 cores, beside
the full-size candidates), then one round of the tool
(`scripts/eco_tile.sh build/tile/reduced build/eco/reduced-3 1`) and the judge
(`scripts/judge.sh signoff/tile-reduced-eco.toml build/eco/reduced-3 3`).
Engine and Tcl layer as of commit 933e114.

Four BUFx2 cells between the clock mux and the core's tree stand in for the
deeper tree of the full tile, so that the low-speed mode has its bank of
bus-to-core hold misses (design-review R9).

## Flow

| Stage | Seconds |
|---|---|
| synth | 54 |
| floorplan | 117 |
| place | 180 |
| cts | 50 |
| route | 954 |
| finish | 99 |

## Figures

Sign-off's extraction; WNS, TNS and counts from `scripts/scenario_report.sh`
on sign-off's SPEF, slacks in ps.

| Scenario | Start hold WNS | Start hold TNS | Start hold misses | After hold WNS | After hold TNS | After hold misses |
|---|---|---|---|---|---|---|
| func, slow | 0 | 0 | 0 | 0 | 0 | 0 |
| func, fast | 0 | 0 | 0 | 0 | 0 | 0 |
| lowspeed, slow | -191.8 | -9135.6 | 87 | -191.1 | -5189.9 | 53 |
| lowspeed, fast | -111.0 | -5559.6 | 87 | -110.5 | -3490.9 | 70 |

| Figure | Start | After |
|---|---|---|
| func setup WNS at SS (ps) | 17.5 | 16.1 |
| slew, capacitance, fanout violations | 0 | 0 |
| standard-cell area (um2) | 407.09 | 417.25 (+2.50%) |
| placed cells | 2873 | 3001 |
| edits | | 128 delay cells, 14 resized |
| cells moved | | 0 |

Sign-off (`build/eco/reduced-3/signoff`): placement, routing, equiv, frozen
(logic, ports, pins, outline, clock tree kept), parasitics, electrical,
corners, sdc, constrained and exceptions pass. `slack` fails on the
low-speed hold bank, as at the start, and `clocks` fails on the low-speed port
skew, as at the start (see Known issues in README.md).

```
check equiv pass
check frozen pass
item slack/hold/lowspeed/FF fail: -0.11051 ns (at least 0), request_fifo.write_gray[0]$_DFFE_PN0P_/QN to request_fifo.write_gray_meta[0]$_DFF_PN0_/D; 53 of 556 endpoints miss
```

Round record: export 18.3 s, engine 3.4 s, apply 0.9 s, route 435 s, extract
2.0 s; reroute noise (95th percentile on untouched endpoints) 0.65 ps setup
and 0.15 ps hold.

![reduced tile after one round, new cells in green](pictures/tile-reduced-eco.png)

## What limits it

The bank needs about 22 um2 of delay cells, against the 3% allowance of 12.2
um2 (10.2 um2 in round 1, with 0.5% held back). The engine fixes the smallest
misses first: the 34 bus outputs cleared, and the 49 FIFO output registers and
4 synchronizer inputs (short by 65 to 111 ps at the fast corner) were left as
fixable or setup_guard. The full tile's allowance is about 15 times larger
for a bank of the same kind.

An earlier round (`build/eco/reduced-2`) had made loops in the written netlist,
which the equivalence check refused: a delay cell in front of an output port
had moved the port to the new net, while the netlist writer names a port's net
after the port. The apply step now keeps the port on its net and moves the
driver instead; `build/eco/reduced-3` passes equiv and frozen.

Output-port hold was predicted 26 ps too well at the fast corner of the main
mode (109 predicted, 83 measured): the export gives no port locations, so the
new wire to the port is estimated. No violation came of it there, but 5 to 18
low-speed output ports are left 5 to 16 ps short at sign-off.

## Under the low-speed mode's own core clock

With `core_bclk` in the constraints (the reduced tile taken through the flow
again, `build/eco/reduced`, then `scripts/judge.sh ... round-1/eco.odb`),
the bus outputs no longer miss hold and sign-off's `clocks` check passes. The
bank is the 53 register endpoints alone. One round placed 156 delay cells and
resized 4 (10.2 um2): every check but `slack` passes on the round's layout,
hold TNS went from -6278 to -3652 ps at the slow corner and from -3852 to
-2559 ps at the fast one, and the worst endpoint stayed at -191 ps (slow) and
-111 ps (fast). No endpoint cleared, because the hold pass spread the area
over partial fixes, so the loop kept the start (`kept 0`).

```
check clocks pass
check equiv pass
check frozen pass
item slack/hold/lowspeed/SS fail: -0.19127 ns (at least 0), ...; 53 of 556 endpoints miss, by 3.652 ns in all
```

With the hold pass taking only chains that clear their miss when the
allowance is short (`build/eco/reduced-wh`), the same start gave 14 delay
cells and 14 resized cells (+1.43 um2, +0.35%), 4 endpoints cleared (53 to
49 per low-speed scenario) and the round was kept. The other 49 need delay at
more than one pin of their path, which the pass does not offer as one fix, so
8.7 um2 of the allowance stayed unspent. On sign-off's extraction of that
round's layout (CI at 38a7f2b) the worst low-speed hold slack went from -191.8
to -130.8 ps at the slow corner and from -111.0 to -78.5 ps at the fast one,
with 49 misses in each.

## Hold fixed below the join

The 49 FIFO read-data misses of the earlier rounds were left as
`setup_guard`: delay at `read_data/D`, or anywhere on the output mux after
the read pointer joins it, breaks the main mode's setup through the pointer,
while a chain at one word's mux input recovers nothing at the endpoint until
the other word's input has one too. The hold pass now searches below the
join and takes one chain at every input that carries the miss (doc/engine.rst,
Hold; specification case `s6_hold_below_join`).

Engine of commit 9ec31a1, same start (`build/tile/reduced`, 700 ps), one
round (`scripts/eco_tile.sh build/tile/reduced build/eco/reduced-below 1 3`),
judged by `scripts/judge.sh signoff/tile-reduced-eco.toml
build/eco/reduced-below 3`, beside three full-size flows.

| Figure | Start | After one round |
|---|---|---|
| low-speed hold misses, slow / fast | 53 / 53 | 30 / 30 |
| low-speed hold TNS, slow / fast (ps) | -6278 / -3852 | -3690.4 / -2264.5 |
| low-speed hold WNS, slow / fast (ps) | -191.8 / -111.0 | -191.1 / -110.5 |
| func setup WNS at SS (ps) | 17.53 | 17.50 |
| slew, capacitance, fanout violations | 0 | 0 |
| standard-cell area (um2) | 407.09 | 417.24 (+2.49%) |
| edits | | 105 delay cells, 13 resized, none moved |

23 read-data endpoints were cleared, each with one chain on each of its
two word inputs (0.41 to 0.53 um2 an endpoint). The allowance then ran out:
the 30 left, the four synchronizer inputs with the largest misses among
them, carry `area_budget`. Across the 214 predicted slacks of the round
record, the worst optimistic error was 1.4 ps for setup and 5.1 ps for hold
(lowspeed, slow corner, `read_data[29]`, 45.4 predicted, 40.3 measured). The
least measured hold slack of a cleared endpoint is +2.7 ps, so the 5 ps hold
margin was all but used up there.

```
check equiv pass
check frozen pass
check placement pass
check routing pass
check slack fail
lowspeed	slow	0.000	0.000	-191.099	-3690.353	0	30	0	0	0
lowspeed	fast	0.000	0.000	-110.520	-2264.520	0	30	0	0	0
```

Every other check of the judge passes (clocks, constrained, corners,
electrical, exceptions, parasitics, sdc). The round's reroute took 586 s on
3 threads.

![reduced tile after one round, new cells in green](pictures/tile-reduced-eco.png)

## Testbench on the reduced configuration

Sign-off's bench check simulates the design description's top with its
default parameters, so it ran the full tile alone, and the reduced tile was
simulated from edited copies of the testbench. The reduced tile now has a
design of its own for that check. `tile_reduced`
(`tests/cases/tile/reduced/tile_reduced.sv`) has the ports of `tile_top` and
passes it LANES 1, ACT_BANKS 1, TAPS 1, REQ_DEPTH 2 and RSP_DEPTH 2, the
parameters of the reduced flow. `tests/cases/tile/design-reduced.json` names
it, with cclk at 0.7 ns and bclk at 1.2 ns, and gives the bench the define
`TILE_REDUCED`, under which `tile_tb` instantiates `tile_reduced` and sizes its
model for one lane and one activation bank. `signoff/tile-reduced-bench.toml`
includes the tile's limits file, which `signoff validate` accepts. Without the
define the testbench preprocesses (`verilator -E -P`) to exactly the text it
had at 709e8d7.

Both runs were made on the tree of 709e8d7 with these files added, on 2 cores:

```
signoff run signoff/tile-reduced-bench.toml --only design,bench --out build/signoff-reduced-bench -j 2
signoff run signoff/tile.toml --only design,bench --out build/signoff-full-bench -j 2
```

| Figure | Full (`tile.toml`) | Reduced (`tile-reduced-bench.toml`) |
|---|---|---|
| design items | 14 of 14 pass | 14 of 14 pass |
| bench items (9 runs, dut, two clocks, reset) | 13 of 13 pass | 13 of 13 pass |
| periods applied, cclk / bclk (ns) | 0.876 / 1.2 | 0.7 / 1.2 |
| bench_cycles (func run) | 10734 | 11051 |
| responses checked, all runs | 31077 | 10960 |
| bench check time | 46 s | 24 s |

```
PASS  design       14 of 14 items passed, 1 s
PASS  bench        13 of 13 items passed, 24 s
figures: bench_cycles=11051
SIGNOFF PARTIAL tile-reduced-bench (not signed off): 2 passed; not run: ...
```

The full bench's nine run logs match those of the testbench at 709e8d7 run the
same way, apart from source line numbers and run times. Two bad inputs were
tried and sign-off failed on each. With the define left out, the bench
built the full `tile_top` and the `dut` item failed (`tile_reduced must stand
once, as dut; found: none`). With the wrapper set to LANES 2, the func,
lowspeed and bus_reset_traffic runs failed on a read that returned data
where the model expected zero (`read 3376 returned 000004d4, expected
00000000`).

Not run: gatesim, coverage and mutants on the reduced design. The reduced
flow still synthesizes `tile_top` with `VERILOG_TOP_PARAMS`, so the netlist
checks of the reduced tile stay with `signoff/tile-reduced.toml`. The bench
does not check the FIFO depths: with the wrapper set to the full depths
(REQ_DEPTH 8, RSP_DEPTH 4) every run still passed, and only bench_cycles moved
(11051 to 7844). The cclk period in the full runs is 0.876 ns, because the
half period of 0.4375 ns is rounded to the testbench's 1 ps precision, which
is within sign-off's 1% tolerance. Neither bench runs in CI.
