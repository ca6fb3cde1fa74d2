# Full DMA engine: the frozen start at 7,500 ps and 64.6% utilization

The DMA engine's start is the full configuration (eight channels, 64-bit
memory word, 32-bit addresses, a 1024x16 descriptor memory and a 256x64
data buffer) through the stock flow with its repair steps on, at the slow,
typical and fast corners, with the system clock at 7,500 ps and the bus
clock at 15,000 ps. The period comes from the search in
`runs/dma-period-search.md`. The routed database of that search's
7,500 ps candidate is frozen by `tests/cases/dma/manifest.txt`, and
`make dma-full` checks a rebuilt start against it.

## Start

The figures come from `make dma-start` (`scripts/start_figures.sh ... dma`
on `build/dma/full`, 6 cores): sign-off's timing and placement checks on
its own extraction, the per-scenario report, the SRAM share of the failing
endpoints and the block figures.

| Figure | Value |
|---|---|
| setup WNS, slow | -586.7 ps (7.8% of the period) |
| setup TNS, slow | -39,021 ps, 191 of 4,048 endpoints |
| failing endpoints whose worst path starts at an SRAM | 0 of 191 |
| setup WNS, typical and fast | +2,535 and +3,870 ps |
| hold misses, slow / typical / fast | 9 at each: -125.9 / -66.8 / -44.9 ps (TNS -651.5 / -356.0 / -250.7 ps) |
| slew misses (sign-off) | 3, slow corner |
| capacitance misses (sign-off, A_DOUT held to 64 fF) | 13 slow, 5 typical, 4 fast |
| fanout misses (sign-off) | 0 |
| standard cells (sign-off's placed cells) | 34,156 |
| standard-cell area | 497,657 um2 |
| SRAM area | 172,854 um2 (2 macros) |
| utilization (sign-off) | 64.6% |
| core area | 1,038,133 um2 (1,021.0 by 1,016.8 um) |
| clock arrival, slow: sys_clk / bus_clk | 1.676 / 0.702 ns |
| clock skew, clock slew | 173 ps, 42.6 ps |

```
check clocks pass
check constrained pass
check corners pass
check electrical fail
check exceptions pass
check parasitics pass
check placement pass
check sdc fail
check slack fail
item slack/setup/func/slow_1p08V_125C fail: -0.58674 ns (at least 0), engine.job_channel[2]$_DFFE_PN0P_/Q to _47669_/D; 191 of 4048 endpoints miss, by 39.02 ns in all
item slack/hold/func/slow_1p08V_125C fail: -0.12587 ns (at least 0), engine.buffer.ram.wdata[55]$_DFFE_PP_/Q to engine.buffer.ram.macro[0].depth256.sram/A_DIN[55]; 9 of 4047 endpoints miss, by 0.6515 ns in all
item electrical/capacitance/func/slow_1p08V_125C fail: 13 pins over; worst engine.buffer.ram.macro[0].depth256.sram/A_DOUT[59] 122 fF (at most 64), engine.buffer.ram.macro[0].depth256.sram/A_DOUT[60] 90.07 fF (at most 64)
figure utilisation_pct 64.58823827539851
```

The per-scenario report reads the same slack as sign-off. Its columns come
from OpenSTA with the Liberty limits, so they differ from sign-off's
electrical check in two places:

| Scenario | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Hold TNS (ps) | Setup misses | Hold misses | Slew | Capacitance | Fanout |
|---|---|---|---|---|---|---|---|---|---|
| func.slow | -586.7 | -39,020.7 | -125.9 | -651.5 | 191 | 9 | 3 | 80 | 4 |
| func.fast | 0 | 0 | -44.9 | -250.7 | 0 | 9 | 0 | 80 | 4 |

The 80 capacitance misses are the loaded A_DOUT pins, which OpenSTA holds
to the Liberty's 6.4e-14 pF (the unit error of `doc/dma.rst`, SRAM
read-data limit), and the 4 fanout misses are nets whose ninth load is an
antenna diode, which sign-off does not count. The report takes the block
configuration `tests/cases/dma/eco/dma.tcl` with the slow corner on the
maximum RC and the fast one on the minimum RC. It leaves out the typical
corner, as that configuration gives it the typical role.

![full DMA engine at 7,500 ps, the frozen start](pictures/dma-start-7500.png)

## What the tool is left

Every setup miss is in standard-cell logic: 102 registers of the channel
table reached from `engine.job_channel`, 58 address registers and 31 bits
of the checksum. The stock flow cleared the crossings' hold misses with
385 sg13g2_dlygate4sd3_1 (6,287 um2), and what it left is 9 inputs of the
data buffer (five A_DIN bits, A_MEN and three A_ADDR bits). The hold
repair at global route ended with A_DIN[19] at +32 ps on its own estimate,
and extraction put it at -44.9 ps at the fast corner. One sg13g2_dlygate4sd3_1 each would
cover the worst (287 ps at the fast corner), 147 um2 against the 3%
allowance of 14,930 um2. The three slew misses are inputs of the
descriptor memory (A_MEN 0.611 ns, A_ADDR[9] 0.609 ns and A_DIN[6], at
most 0.595 ns).

The 13 capacitance misses are read-data nets of the data buffer, which the
flow keeps dont-touch because of the Liberty's limit. They run to
registers placed away from the macro's pins, up to 122 fF at the slow
corner, and the flow never buffers them. They are dont-touch for the tool
too, so as the start stands they can only be listed as unfixable, which
the bar allows only for a few cases.

## Not run or unchecked

The floorplan, grid, antenna, DRC, routing and equivalence checks of
sign-off were not run on the start, nor the kit's stricter antenna deck
for the nets at the SRAMs' edges. Sign-off's `sdc` check fails on the port
budgets, which the specification gives for a 10 ns period (2.5 ns memory
port, 5 ns register port) while the constraints give 25% of the period
(1.875 and 3.75 ns). No baseline or round of the tool has been run on
this start.

## Baseline

The baseline, the start through apply, reroute and extraction with an
empty change list, was made with the tool of 58d9571 before any tool run
on the block (`scripts/eco_dma.sh build/dma/full .../dma-baseline 0 6`,
DMA_PERIOD 7500): its detailed route counted no violation, kept the wires
of the clock and dont-touch nets, and changed no other wire.
