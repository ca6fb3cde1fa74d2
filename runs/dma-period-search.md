# DMA engine: system clock period search

The full DMA engine's system clock period is settled once, by taking the
full configuration through the stock flow at candidate periods side by side
and reading the slow-corner setup WNS of the main mode from sign-off's own
extraction (`make dma-periods`, `scripts/period_search.sh ... dma`). The
pick is the shortest candidate whose WNS is 5 to 10% of its period. The bus
clock follows at twice the period. The runs were held to 6 cores in all
(7 for about two minutes), beside a full-size tile flow on the rest of the
machine.

## Where the period lies

The synthesized netlist (DMA_PERIOD 10000, slow corner, ideal clocks, no
wires) has two kinds of limit:

| Path | Arrival | Cycles | Shortest period it allows |
|---|---|---|---|
| checksum loop, `engine.drain.crc_value[0]` to `crc_value[21]`, 45 cells | 7.36 ns | 1 | 7.67 ns |
| descriptor memory read, A_CLK to `engine.descriptors.rsp_data[10]` | 7.62 ns (7.47 in the macro) | 2 | 3.97 ns |

The shortest periods include setup time and the 0.1 ns uncertainty. The
reduced block routed at 4,000 ps misses by 0.148 ns on exactly that memory
read (`runs/dma-reduced.md`), which puts the floor that the SRAMs set near
4.1 ns. The checksum sets the period, so the candidates were taken between
5 and 8 ns and the share of failing endpoints behind an SRAM is expected to
be small.

## Attempt 1: 5,000 to 8,000 ps at CORE_UTILIZATION 58

5,000, 6,000, 7,000 and 8,000 ps started side by side on one core each,
then 6,500 and 7,500 ps. The floorplan step's repair is limited to cells
of the same footprint on this kit (the platform's MATCH_CELL_FOOTPRINT), so
its WNS is the netlist's, almost exactly 7.67 ns minus the period. The
placed figures are OpenSTA on `3_place.odb` with placement parasitics and
ideal clocks.

| Period (ps) | Floorplan WNS (ns) | Placed WNS (ns) | Repair after the tree (ns) | State |
|---|---|---|---|---|
| 5,000 | -2.537 | | | stopped in the floorplan |
| 6,000 | -1.670 | -3.10 | -2.114, 1,481 endpoints, still repairing | stopped |
| 6,500 | -1.170 | | | stopped in placement |
| 7,000 | -0.670 | -1.58 | -1.720 to -0.827, still repairing | stopped |
| 7,500 | -0.170 | | | stopped in placement |
| 8,000 | +0.330 | -0.59 | -0.789 to -0.010 | stopped in the global-route repair at -0.379 |

At 8,000 ps the global-route estimate read 0.904 ns worse than the end of
the tree's repair (-0.914 ns at the start of the repair there), the shift
that sign-off's closing notes describe for this kit at size.

The utilization was missed. The core came out at 984,497 um2 (58.3% of
the synthesized 573,973 um2), and the block read 62.7% after placement at
7,000 ps but 67.7% after the tree step at 8,000 ps, above the 63 to 67%
that the period must be found at. The tree took 953 sg13g2_buf_16
(43,228 um2) and the hold repair 424 sg13g2_dlygate4sd3_1 (6,924 um2), so
the cells grew 23% from synthesis, not the 15 to 20% of the estimate.
Fix: CORE_UTILIZATION 55 for the full configuration only
(`DMA_UTILIZATION` in `tests/cases/dma/flow/config.mk`), which gives a
1,038,133 um2 core. The tree step then read 64.9% at 7,000 ps and 64.4% at
7,500 ps (sign-off's rule: cells and macros over the core, fill and decap
left out). All candidates were stopped and started afresh.

## Attempt 2: 7,000, 7,250 and 7,500 ps at 55

From attempt 1, a period near 7.5 ns left about a quarter of a nanosecond
after the tree's repair, and 8,000 ps almost nothing. Because the global
route reads about 0.9 ns worse and the extraction better again by an amount
not yet known, the candidates were put a quarter nanosecond apart below
8,000 ps.

| Period (ps) | Tree repair (ns) | Global-route repair (ns) | End of repair / period |
|---|---|---|---|
| 7,000 | -1.526 to -0.756 | -1.942 to -1.486 | 21.2% |
| 7,250 | -1.187 to -0.482 | -1.630 to -1.209 | 16.7% |
| 7,500 | -1.313 to -0.256 | -1.160 to -0.869 | 11.6% |

7,250 and 7,500 ps stopped in the incremental global route after the
repair. 7,000 ps passed it and was stopped early in detailed routing, since
the fix below starts every candidate afresh.

```
[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
violation type: Vertical congestion
	srcs: net:mem_rsp_data[57]
	comment: capacity:0 usage:1 overflow:1
	bbox = (518.4000, 1022.4000) - (525.6000, 1029.6000) on Layer -
```

All 480 congested cells of 7,500 ps lay above y = 900 um, on the nets of
`mem_rsp_data`, `mem_rsp_valid` and `mem_rsp_ready`. The pin placer had put
those ports on the top edge, right across the 784 um wide data buffer.
The macro blocks Metal1 to Metal4 and the top routing layer (Metal5) runs
across it, so there is no vertical capacity over it, and a pin there
reaches the logic only around the macro. The first global route found
those detours in its extra iterations, the incremental one after the
repair did not. Fix: `tests/cases/dma/flow/io_regions.tcl`
(PRE_IO_PLACEMENT_TCL, full configuration) keeps pins off the die edge
across each SRAM and its 40 um halo, here top 96.3 to 960.7 um and bottom
369.9 to 686.7 um.

## Attempt 3: 7,250, 7,500 and 7,750 ps

With the global-route repair ending at 11.6% of the period at 7,500 ps, the
window lies at 7,500 ps or above unless extraction recovers more than about
0.4 ns, so 7,000 ps was dropped and 7,750 ps added. Each candidate ran on
two cores.

| Period (ps) | Tree repair (ns) | Global-route repair (ns) | End of repair / period |
|---|---|---|---|
| 7,250 | -1.284 to -0.452 | -1.877 to -1.254 | 17.3% |
| 7,500 | -1.498 to -0.203 | -1.717 to -0.857 | 11.4% |
| 7,750 | -0.874 to -0.070 | -1.194 to -0.730 | 9.4% |

Every candidate passed the incremental global route with no overflow and
finished detailed routing with no violation (about 3,600 to 3,800 after the
first pass). The antenna repair at global route started from 12 to 18
violations, and the flow's own check found none on the routed blocks.
Sign-off timed each routed block on its own extraction (`signoff run
signoff/dma.toml --only slack -D run=... -D period=...`), and
`scripts/macro_share.sh` counted the failing endpoints whose worst path
starts at an SRAM, in OpenSTA on sign-off's netlist and slow-corner SPEF.

| Period (ps) | Global-route repair (ns) | Setup WNS, slow (ns) | WNS / period | Setup TNS, slow (ns) | Failing endpoints | From an SRAM | Route stage (s) |
|---|---|---|---|---|---|---|---|
| 7,250 | -1.254 | -0.799 | 11.0% | -175.7 | 638 of 4,048 | 0 | 2,863 |
| 7,500 | -0.857 | -0.587 | 7.8% | -39.02 | 191 of 4,048 | 0 | 3,022 |
| 7,750 | -0.730 | -0.415 | 5.4% | -14.47 | 82 of 4,048 | 0 | 3,259 |

```
fail setup/func/slow_1p08V_125C: -0.58674 ns (at least 0), engine.job_channel[2]$_DFFE_PN0P_/Q to _47669_/D; 191 of 4048 endpoints miss, by 39.02 ns in all
macro_share failing 191 from_macro 0 share 0.0000 wns_ps -586.7 macros 2
```

Extraction read 0.27 to 0.46 ns better than the end of the global-route
repair. 7,500 ps is the shortest candidate inside the window, so it is the
period (`tests/cases/dma/period.txt`), with the bus clock at 15,000 ps.
7,750 ps is also inside it. No failing endpoint at 7,250, 7,500 or 7,750 ps
has a worst path that starts at an SRAM, since the two-cycle reads have
several nanoseconds to spare. At 7,500 ps the 191 are 102 registers that
synthesis left unnamed, all reached from `engine.job_channel` (the channel
table's write-back), 58 address registers (`engine.ch_dst`, `ch_src`,
`ch_dst_row`) and 31 bits of `engine.drain.crc_value`. OpenSTA's worst
slack (-586.7 ps) and failing count equal sign-off's.

## Freezing the start

The 7,500 ps folder was copied to `build/dma/full`, and
`tests/cases/dma/manifest.txt` was written from it (`MANIFEST_TITLE="the
DMA engine" scripts/manifest.sh write tests/cases/dma/manifest.txt
build/dma/full` with the RTL, constraints and flow files). The settings
key of the copy equals the candidate's.

The first `make dma-start` on the copy resumed cleanly, but the second
reran the flow from synthesis, and was stopped in detailed routing. The
resume in `scripts/flow.sh` touched every result in the order of its
times, and the kernel's coarse clock gave files touched within one tick
the same time. Ties then sorted by name on the next resume, which put
`clock_period.txt` after `1_1_yosys_canonicalize.rtlil`:

```
Prerequisite '.../results/ihp-sg13g2/dma/base/clock_period.txt' is newer than target '.../results/ihp-sg13g2/dma/base/1_1_yosys_canonicalize.rtlil'.
```

Fix: the resume gives each distinct old time a new one, a microsecond
apart, and files that shared a time keep sharing one. Three resumes in a
row on a fresh copy then reran only the GDS merge, which the finish stage's
own log times ask for. The copy was made again from the candidate and
`make dma-start` ran on it (`runs/dma-start.md`). The tile's flows take
the same resume, and the fault can have hit them the same way.

## Not run or unchecked

The candidates ran on two cores each beside a full-size tile flow, so the
stage times are not those of a free machine. 7,000 ps was not routed at 55%
once the pins were moved, so the pick does not show that 7,000 ps misses
the window, only that 7,250 ps does. `make dma-periods` itself was not run
end to end. The candidates were started one by one with `scripts/flow.sh`,
as the set changed between attempts, and timed with the commands that the
target runs.
