# DMA engine, second start

The second start of the DMA engine differs from the first
(`runs/dma-start.md`) by the three changes of `doc/dma.rst`: a stub
buffer on every loaded SRAM pin, the outside delays held at 2.5 ns and 5 ns
at every period, and the bus clock's lag at each corner. The period
(7,500 ps) and every other setting are the first start's.

## Tool fixed before the start is built

The tool that the first run on this start uses is that of 242d47e, fixed before
the start was built. Its files, as git trees of that commit:

| Path | Tree |
|---|---|
| `src` | 27017c7de948d81d29382b14dbb339c3cacc9791 |
| `tcl` | 6b6322f039d9bb04d2d5d51852198f594f161f45 |
| `kits` | 5c6a68ae64f523730f0557601ac5f76941ab3232 |
| `CMakeLists.txt` | 0a5a420a24425f7fa1973bad364408133b0830a6 |

It carries the round record's reach lines (`runs/dma-noise.md`) and the
corner variables of the export (ECO_CORNER, ECO_ROLE). The first tool run
on this start is the figure of record for every bar. A tool change after
it is a new attempt, recorded as such.

## Frozen start

`scripts/flow.sh` took the block through the stock flow at 7,500 ps in a
checkout of faa9a5a (6 cores, beside the release run's tile and drop
flows and CI) in 48 minutes (synthesis 39 s, floorplan 28 s, placement
138 s, clock tree and repair 838 s, routing 1,727 s, finish 105 s), and
`scripts/manifest.sh` wrote `tests/cases/dma/manifest.txt` from it. The
macro step put 184 stub buffers in (1,916 um2): 104 sg13g2_buf_1 on the
loaded inputs and 80 sg13g2_buf_4 on the outputs. Synthesis gave 27,501
cells. `scripts/start_figures.sh ... dma` on 6 cores gave the figures,
which `tests/cases/dma/start_figures.txt` keeps.

| Figure | Second start | First start (`runs/dma-start.md`) |
|---|---|---|
| setup WNS, slow | -742.2 ps (9.9% of the period) | -586.7 ps (7.8%) |
| setup TNS, slow | -40,506 ps, 268 endpoints | -39,021 ps, 191 endpoints |
| failing endpoints behind an SRAM | 0 of 268 | 0 of 191 |
| hold WNS, fast and slow | -105.6 and -187.0 ps, 18 and 17 endpoints | -44.9 and -125.9 ps, 9 and 9 |
| slew and capacitance misses | 0 and 0 | 3 and 13 |
| standard cells, area | 34,351, 499,177.7 um2 | 34,156, 497,657.3 um2 |
| utilization (sign-off) | 64.7% | 64.6% |

The WNS is inside the 5 to 10% window, so the period stands. The worst
setup path runs from `engine.job_channel[2]` into the scheduler, and no
port path sets it. Every hold miss is at an SRAM input, the worst at
A_DIN[11] of the descriptor memory from `engine.descriptors.wdata[11]`,
now through its stub buffer. Since the net before that buffer is an
ordinary one, these misses are the tool's to clear. Sign-off's checks pass
but slack and `sdc`, whose one item, a source latency on the generated bus
clock, is a `tool:` row of `signoff/pending` (`doc/dma.rst`, Bus clock
lag). Its port budgets now pass.

```
check sdc open
  item sdc/no_help/func fail: bus_clk: a source latency on a generated clock replaces the measured one
check slack fail
  item slack/setup/func/slow_1p08V_125C fail: -0.74217 ns (at least 0), engine.job_channel[2]$_DFFE_PN0P_/Q to _47900_/D; 268 of 4048 endpoints miss, by 40.51 ns in all
  item slack/hold/func/fast_1p32V_m40C fail: -0.1056 ns (at least 0), engine.descriptors.wdata[11]$_DFFE_PP_/Q to engine.descriptors.macro[0].narrow.sram/A_DIN[11]; 18 of 4047 endpoints miss, by 0.9969 ns in all
```

### SRAM stubs

`scripts/stub_caps.sh` on the start with sign-off's slow SPEF: 452 signal
pins on the two SRAMs, 184 loaded, each with its stub buffer, and every
stub between 7.8 and 22.0 fF against the 48 fF bar (median 9.9 fF). The
largest is A_ADDR[6] of the descriptor memory, whose buffer stands in the
third row out, since the address pins are 0.51 um apart.

```
stub_caps: 2 SRAMs, 452 signal pins, 184 loaded, 184 with a stub buffer, 0 failures
```

### Crossings

`scripts/crossings.sh` on sign-off's timing sessions of the start, each
with its own corner's bus clock lag, in ns:

| Corner | sys to bus setup | sys to bus hold | bus to sys setup | bus to sys hold |
|---|---|---|---|---|
| slow | 2.608 | 0.811 | 3.227 | 0.658 |
| typical | 4.481 | 0.495 | 4.881 | 0.381 |
| fast | 5.540 | 0.323 | 5.816 | 0.225 |

![DMA engine, second start at 7,500 ps](pictures/dma-start2-7500.png)

## Reduced configuration

The reduced block takes the same three changes at its fixed 4,000 ps. CI
built it on a clean clone of f9bfa3c: synthesis 3,567 cells, 132 stub
buffers (1,539 um2), 5,053 routed cells without fill against 4,857 before
the changes, and 78,848 um2 of cells at sign-off. Sign-off on that start
(`--only slack,electrical,sdc,placement`):

| Figure | With stubs, new constraints | Without stubs, first constraints |
|---|---|---|
| setup WNS, slow | -0.795 ns, memory port input `mem_wr_ready` | -0.148 ns, descriptor read data |
| setup endpoints missing, slow | 193 of 686 | 16 of 686 |
| hold WNS, fast | -5.1 ps at A_ADDR[4] of the descriptor memory (1 endpoint) | +2.1 ps |
| electrical | pass | pass |
| sdc | open on the `tool:` row only | fail on the port budgets |

With the first constraints and the stubs (a build of 037e410), the
descriptor read data read -0.242 ns, 0.094 ns more than without them, the
delay of the sg13g2_buf_4 stub buffer (16 endpoints in both). The
absolute outside delays leave the memory port's paths 1.5 ns at 4,000 ps,
so they set the reduced block's WNS, as `doc/dma.rst` foresees.

## Baseline

`scripts/eco_dma.sh` with no round (checkout of de0e860, 4 cores) put the
start through apply, reroute and extraction with no edit, before any tool
run on this start. Sign-off judged it (`scripts/judge.sh
signoff/dma-eco.toml`): no net rerouted, no cell changed, and the same
figures as the start. Every check passes but slack, and `sdc`, which is
open on its `tool:` row.

## First tool run, the figure of record

Two rounds with the tool of 242d47e (`scripts/eco_dma.sh ... 2 6`,
checkout of de0e860), judged by sign-off in fresh processes
(`scripts/judge.sh signoff/dma-eco.toml`, 6 cores) and by
`scripts/clock_wires.sh` with the export's clock nets.

| Bar | Baseline | First run | Met |
|---|---|---|---|
| slew, capacitance (every corner) | 0, 0 | 0, 0 | yes |
| hold WNS fast, typical, slow | -105.6, -127.7, -187.0 ps (18, 17, 17) | +20.1, +42.1, +71.4 ps | yes |
| setup TNS, slow | -40,506 ps (268) | -10,523 ps (56), -74.0% | yes |
| setup WNS, slow | -742.2 ps | -450.5 ps | yes |
| standard-cell area | 499,177.7 um2 | 499,117.9 um2, -0.01% | yes |
| clock wires | | 0 of 895 clock nets differ | yes |
| routing | pass | fail: one Metal2 short | no |
| placement, equiv, frozen, electrical, clocks | pass | pass | yes |

The decision pass took 11.6 s and 8.3 s, and detailed route 553 s and
526 s. Sign-off counted 610 nets rerouted. The rounds made 222 and 65
edits: 24 delay cells for hold (15 sg13g2_dlygate4sd2_1, 8 sg13g2_buf_1,
1 sg13g2_dlygate4sd3_1, 292.2 um2), every one of them on the net before a
stub buffer, and sizes, pin swaps, buffer removals and moves for setup.
The round record's setup reroute noise was 4.2 ps and 1.9 ps. The loop
kept round 2, whose TNS is lower than round 1's (-13,362 ps, WNS
-388.0 ps). Of the 56 setup endpoints left, 46 are `fixable` at the round
limit and 10 `wns_guard`.

```
check routing fail
  item routing/rules/Short/Metal2 fail: 2 in .../signoff/routing/violations.txt: _13413_ and clknet_leaf_247_sys_clk_regs at 619.680 595.747 um, _13413_ and clknet_leaf_247_sys_clk_regs at 619.680 595.980 um
  item routing/shorts fail: 1 shorts: _13413_ to clknet_leaf_247_sys_clk_regs on Metal2 at 619.680 595.770 um
check slack fail
  item slack/setup/func/slow_1p08V_125C fail: -0.45053 ns (at least 0), engine.drain.crc_data[2]$_DFFE_PP_/Q to engine.drain.crc_value[8]$_DFFE_PP_/D; 56 of 4048 endpoints miss, by 10.52 ns in all
figure hold_slack_func_fast_1p32V_m40C_ns 0.02014
```

### The short

Round 1 moved and upsized `_34214_` (edit e187, sg13g2_a21oi_2 at
619.20, 593.46 um). The router reached its A2 pin with a Via1 at
x = 619.68 um, where the kept wire of `clknet_leaf_247_sys_clk_regs` runs
upright on Metal2 from y = 587.58 to 599.34 um, and drew the new net
`_13413_` over it. The router's last iteration reported no violation, and
the round recorded `drc 0`. The clock wire is as in the start, byte for
byte. The pin access check, which refuses a cell only when dont-touch shapes
close every access point of a pin (Engine, section Pin access), passed
it. The router then took an access point under the wire and did not count
the short against a FIXED wire, the same blind spot as the spacing markers
of `runs/kept-wires.md`. Which other access points of A2 the check found
open was not looked into. A check of shorts
against the kept wires after the route, in a fresh session, that drops
the edit owning the cell through the refused-edit path (ECO tool, Refused
edits) would remove it. This run is the third attempt on the DMA engine's
bars, so the routing miss stays listed with this figure.

![DMA engine, second start, after the first tool run](pictures/dma-start2-eco.png)

## Second tool run, with the route check

The route check of 54b8be0 (ECO tool, Route check) runs check_drc on each
round's written database in a fresh session and refuses the edit object
nearest a marker between a routed net and any other. It came after the
first run, so this run is a new attempt on the same start, and the first
run stays the figure of record. Two rounds (`scripts/eco_dma.sh ... 2 6`,
checkout of 54b8be0, beside the release run), judged by sign-off in fresh
processes.

In round 1 the check found the short of the first run and dropped e187
(the move and upsize of `_34214_`). The round applied the other 221
edits again and routed them clean (`attempts 2`), and the second check
found only the 17 single-net spacing markers that check_drc also reports
on the start.

```
step route 715.0
step route_check 82.0
step apply_2 2.8
step route_2 428.8
step route_check_2 66.2
route_check 17 0
dropped e187 route_check _34214_
attempts 2
```

| Bar | Baseline | Second run | Met |
|---|---|---|---|
| slew, capacitance (every corner) | 0, 0 | 0, 0 | yes |
| hold WNS fast, typical, slow | -105.6, -127.7, -187.0 ps | +20.1, +42.1, +71.4 ps | yes |
| setup TNS, slow | -40,506 ps (268) | -10,523 ps (56), -74.0% | yes |
| setup WNS, slow | -742.2 ps | -450.5 ps | yes |
| standard-cell area | 499,177.7 um2 | 499,112.4 um2, -0.01% | yes |
| clock wires | | 0 of 895 clock nets differ | yes |
| routing | pass | pass, no router violation | yes |
| placement, equiv, frozen, electrical, clocks | pass | pass | yes |

Every check that passes on the baseline passes on this run, and slack is
left only at the slow corner's setup. The decision pass took 16.2 s and
5.1 s, and the route check 82 s, 66 s and 58 s on a loaded machine.
Sign-off counted 603 nets rerouted.
