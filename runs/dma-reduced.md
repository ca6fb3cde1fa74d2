# Reduced DMA engine: size, stock flow and the SRAM read-data limit

The reduced configuration was cut down by top parameters only. Four new
parameters (ADDR_W, LEN_W, WRAP, and CHANNELS of 1) were added to the RTL
so that the full configuration elaborates exactly as before. The reduced one
then went through the stock flow at 4,000 ps (`make dma-reduced`, 4 cores,
beside other work) and was judged by sign-off on timing, placement and
routing (`signoff/dma-reduced.toml`).

## Size

Synthesis in the stock flow (`synth` stage, `ABC_AREA`), two SRAMs left out
of the counts. Each row adds its change to the one above.

| Parameters | Cells | ABC buffers | Flops |
|---|---|---|---|
| CHANNELS 2, BYTES 2, SEG_BYTES 32, READS 2, TOKENS 2 (before) | 9,245 | 566 | 1,308 |
| ADDR_W 16, LEN_W 12, still two channels | 6,478 | 441 | 1,028 |
| CHANNELS 1 | 4,899 | 341 | 818 |
| SEG_BYTES 16, WRAP 0 | 4,398 | 287 | 764 |
| SEG_BYTES 8, READS 1, TOKENS 1, LEN_W 8 | 4,026 | 268 | 701 |
| ADDR_W 14 (the committed reduced configuration) | 3,792 | 244 | 679 |

The planned 3,000 cells are missed by 26% (README, Known issues). A channel
costs about 1,600 cells at 16-bit addresses, and an address bit about 100.
What is left is mostly fixed: the kit's flip-flops have no enable, so every
held register costs a multiplexer, and the two SRAM interfaces, the data
buffer, the 32-bit register port and the two-byte checksum stay. The
checksum alone is about 270 cells before ABC's mapping for delay, and a
narrower one would need its own bytes-a-cycle parameter, which it does not
have.

The full configuration was synthesized after each RTL change. Its
`1_2_yosys.v` is identical to main's apart from the source-line attributes
(27,491 cells, 2,447 buffers, 3,970 flops). Two intermediate forms of the
descriptor's high address half changed it (27,678 and 27,739 cells) and
were dropped, as was a wrap switch written as a condition inside the
expression (27,405 cells).

The bench takes the reduced parameters under `DMA_REDUCED` with a 16 KiB
memory, rows of at most 256 bytes and no wrap windows. Sign-off's bench
check passes both configurations, 14 of 14 items each (reduced
bench_cycles 3540, full 3936, the same as before the change), and every
full-configuration run prints the same cycle and transfer counts as the
previous RTL. A copy of the reduced RTL whose row start took the segment's
next address in place of the stride failed the strides, stalls and
channels runs (`byte 00002ab0 written as 6c, expected 1b`).

## Flow

The first run stopped in global placement:

```
[ERROR RSZ-0169] Max cap for driver engine.descriptors.macro\[0\].sram/A_DOUT[9] of type RM_IHPSG13_1P_1024x16_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF
```

The second run has the read-data nets dont-touch from the floorplan
(`POST_FLOORPLAN_TCL`, 32 nets) and routed to `6_final.odb`.

| Stage | Seconds |
|---|---|
| synth | 7 |
| floorplan | 7 |
| place | 26 |
| cts | 10 |
| route | 391 (global 87, detailed 300) |
| finish | failed at the GDS merge |

`finish` wrote `6_final.odb` and its report, then stopped because the
settings gave no GDS for the SRAM (`LEF Cell 'RM_IHPSG13_1P_1024x16_c2_bm_bist'
has no matching GDS/OAS cell`). `ADDITIONAL_GDS` now names the kit's GDS of
the macro. That changes the flow's settings key, so `make dma-reduced` from
this checkout starts afresh, and the figures below are from the run before
the change; the stage was not run again.

Repair left setup misses at every stage, as intended for the tool's round:

| Stage | WNS (ns) | Endpoints | Worst endpoint |
|---|---|---|---|
| after the tree | -0.221 | 35 | `engine.descriptors.rsp_data[2]` (SRAM read) |
| global route | -0.278 | 102 | `engine.claimed[9]` (from the memory port's ready inputs) |

Sign-off (`signoff run signoff/dma-reduced.toml --only timing,placement,routing`,
`build/signoff-dma-reduced`):

```
PASS  placement    3 of 3 items passed, 2 s
PASS  parasitics   3 of 3 items passed, 5 s
FAIL  slack        20 of 21 items passed, 5 s
        fail setup/func/slow_1p08V_125C: -0.18763 ns (at least 0), engine.descriptors.macro[0].sram/A_DOUT[2] to engine.descriptors.rsp_data[2]$_DFFE_PP_/D; 35 of 732 endpoints miss, by 3.852 ns in all
PASS  electrical   10 of 10 items passed, 5 s
        note: 32 listed macro pins are held to the SDC's limits in place of their own
PASS  corners      9 of 9 items passed, 5 s
PASS  routing      4 of 4 items passed, 111 s
PASS  constrained  12 of 12 items passed, 117 s
PASS  clocks       8 of 8 items passed, 117 s
FAIL  sdc          11 of 13 items passed, 117 s
figures: die_area_um2=5.3975e+05 core_area_um2=4.8642e+05 cell_area_um2=76047 wire_length_um=1.4419e+05 period_ns=4 setup_slack_ns=-0.18763 hold_slack_ns=0.002463
```

| Figure | Value |
|---|---|
| setup WNS, slow corner | -0.188 ns (4.7% of the period) |
| setup TNS, failing endpoints | -3.852 ns, 35 of 732 |
| hold WNS | +0.002 ns |
| standard-cell area | 76,047 um2 |
| core area | 486,420 um2 |

The worst setup paths that sign-off prints are all SRAM reads into
`engine.descriptors.rsp_data`, whose first stage is a dont-touch net, so
the tool's round in CI would have little it may change on them. The
standard-cell misses seen at global route (`engine.claimed`) are not among
the printed worst paths after extraction.

`sdc` fails on the port budgets: `dma.limits.toml` asks for at least 2.5 ns
(memory port) and 5 ns (register port) of outside delay, figures set for a
10 ns period, while the constraints give 25% of the period (1 and 2 ns at
4 ns). The limits are the specification's and were not changed, and the
constraints were left as they are; the full block will meet the same check
at any period under 10 ns.

## SRAM read-data limit (review row D3)

Every RM_IHPSG13 view declares `capacitive_load_unit (1,pf)` and
`max_capacitance : "6.4e-14"` on A_DOUT, with a load table that ends at
0.064 pF. On the reduced block there are 32 such pins (16 on the descriptor
memory, 16 on the data buffer), each driving one register.

| Tool | What it does with the limit | Count |
|---|---|---|
| Stock flow, unchanged | Timing-driven global placement's repair stops on RSZ-0169 (above) | 1 stop |
| Stock flow, nets dont-touch | `repair_design` skips them; a rerun on the failed placement: no RSZ-0169, 31 buffers on 5 fanout nets | 0 |
| OpenSTA, 4_cts at the slow corner | `report_check_types -max_capacitance`: limit 0.000000 pF, 33 violations of which 32 are A_DOUT | 32 |
| ECO export (`eco::pin_limits` on 4_cts) | `limit engine.buffer.ram.macro[0].sram/A_DOUT[0] slew 1000.000 cap 11.013 max_cap 0.000`, every A_DOUT pin over its limit and no other | 32 |
| Sign-off electrical | With the pins under `[[timing.macro_pin]]`: passes, "32 listed macro pins are held to the SDC's limits in place of their own" | 0 |

OpenSTA keeps the tighter of a Liberty and an SDC limit, so the constraints'
`set_max_capacitance 0.064` on the SRAM outputs does not reach the flow or
the export. The flow and the tool both keep the nets dont-touch, and
sign-off holds the pins to 0.064 pF through `[[timing.macro_pin]]`. What
remains is the export's figure: it still reads 0 fF for the 32 pins, so the
engine will list them as dont-touch misses instead of seeing them pass. The
cause is OpenSTA's rule above; the fix is a kit setting that names the macro
pins whose limit comes from the constraints, read by `eco::pin_limits`, and
it is not written.

## Not run

No round of the tool was run on the block. The floorplan, grid and antenna
checks of sign-off, DRC and the equivalence check were left out. The stage
times are from a machine shared with other runs. The closing notes' track
pitches and global-route adjustment for this kit were not tried.

# Reduced DMA engine after the review fixes

The fixes for review rows W1 to W10 were merged with the reduced
configuration, which keeps its parameters (CHANNELS 1, BYTES 2, SEG_BYTES 8,
READS 1, TOKENS 1, ADDR_W 14, LEN_W 8, WRAP 0). The block changed in three
ways that matter here: the data buffer is sized to what it can hold, which
on the reduced block is 10 words in a 64x64 macro instead of a 1024x16 one,
the reset links have a third synchronizer, and every SRAM access enables the
macro on its first edge only. The run below is `make dma-reduced` and
`make dma-reduced-judge` with 4 cores and a build folder of its own, beside
other work.

## Size

Synthesis in the stock flow (`synth` stage, `ABC_AREA`), two SRAMs left out
of the counts.

| Configuration | Cells | ABC buffers | Flops | SRAMs |
|---|---|---|---|---|
| reduced, before the fixes | 3,792 | 244 | 679 | two 1024x16 (159,347 um2) |
| reduced, merged | 3,565 | 243 | 639 | 1024x16 and 64x64 (130,163 um2) |
| full, merged (DMA_PERIOD 10000) | 27,499 | 2,486 | 3,949 | 1024x16 and 256x64 (172,854 um2) |

The full configuration gives the same figures as the fixes alone (27,499
cells, 573,908 um2 with the SRAMs), so the new top parameters still change
nothing at their defaults. The reduced block lost 227 cells: the buffer's
pointers and fill count shrank from 10 and 11 bits to 4 and 5, the count of
claimed words went, and the read counters are 3 bits, against 2 flops of the
new synchronizer.

## Floorplan

The first two runs stopped in the floorplan, because every 64-bit macro of
the kit is 784.48 um wide:

```
[ERROR IFP-0002] engine.buffer.ram.macro\[0\].depth64.sram (784.480um, 64.360um) does not fit in the core area: (17.500um, 17.500um) - (662.535um, 662.535um)
[ERROR MPL-0006] Found macro that does not fit in the core.
   Width  |            864.48 |   848.16
```

The first was at the earlier CORE_UTILIZATION of 45, the second at 26. The
macro placer wants the macro and a 40 um halo on each side inside the core,
so the reduced block now runs at 24%, which gives a core of 882.7 by
880.7 um. The data buffer stands along the top edge and the descriptor
memory along the bottom, as on the full block. The floorplan makes 80 read-data
nets dont-touch (`dont_touch: 80 SRAM read-data nets`): 16 on the
descriptor memory and 64 on the 64x64 macro, of which 48 drive nothing.

## Flow

The third run routed to `6_final.odb` and also wrote `6_final.gds`, since
`ADDITIONAL_GDS` now names the GDS of every macro.

| Stage | Seconds |
|---|---|
| synth | 6 |
| floorplan | 7 |
| place | 32 |
| cts | 6 |
| route | 271 (global 64, detailed 201) |
| finish | 59 |

Repair left setup misses at the descriptor memory's read data only:

| Stage | WNS (ns) | Endpoints | Worst endpoint |
|---|---|---|---|
| after the tree | -0.131 | 16 | `engine.descriptors.rsp_data[1]` |
| global route | -0.193 | 18 | `engine.descriptors.rsp_data[1]` |

Detailed route ended with no violations, and no antenna violation was found.

## Sign-off

`signoff run signoff/dma-reduced.toml --only timing,placement,routing`, run
by `make dma-reduced-judge`, which now passes the run folder to sign-off
(`-D run=...`) so that a build folder other than `build/` is judged:

```
PASS  placement    3 of 3 items passed, 4 s
PASS  parasitics   3 of 3 items passed, 8 s
FAIL  slack        20 of 21 items passed, 8 s
        fail setup/func/slow_1p08V_125C: -0.14808 ns (at least 0), engine.descriptors.macro[0].narrow.sram/A_DOUT[1] to engine.descriptors.rsp_data[1]$_DFFE_PP_/D; 16 of 686 endpoints miss, by 1.938 ns in all
PASS  electrical   10 of 10 items passed, 8 s
        note: 80 listed macro pins are held to the SDC's limits in place of their own
PASS  routing      4 of 4 items passed, 136 s
PASS  clocks       8 of 8 items passed, 140 s
PASS  constrained  12 of 12 items passed, 140 s
PASS  exceptions   3 of 3 items passed, 140 s
FAIL  sdc          11 of 13 items passed, 140 s
```

| Figure | Before the fixes | Merged |
|---|---|---|
| setup WNS, slow corner | -0.188 ns | -0.148 ns (3.7% of the period) |
| setup TNS, failing endpoints | -3.852 ns, 35 of 732 | -1.938 ns, 16 of 686 |
| hold WNS | +0.002 ns | +0.002 ns (fast corner) |
| standard-cell area | 76,047 um2 | 74,309 um2 |
| core area | 486,420 um2 | 777,447 um2 |
| utilization, SRAMs counted | 48.4% | 26.3% |
| wire length | 144,190 um | 178,994 um |
| listed macro pins | 32 | 80 |

The 16 failing endpoints are the descriptor memory's 16 read-data
registers. The data buffer's read path has 1.92 ns of slack at the slow
corner (OpenSTA on sign-off's extraction, clock to A_DOUT 5.48 ns on the
64x64 macro). At the slow corner the system clock's insertion is 0.99 ns and
the bus clock's 0.51 ns, a difference that the crossings carry, and hold
still passes. The `sdc` check fails on the port budgets for the same reason
as before. The `exceptions` check notes that the two-cycle SRAM paths need
the project's own proof, which is the read-data assertion in `dma_sram`.

The block configuration for the ECO tool (`tests/cases/dma/eco/dma.tcl`)
now loads the Liberty of every macro the configurations use and gives A_DOUT
of every RM_IHPSG13 macro 64 fF. An export of the slow scenario of this
database wrote `max_cap 64.000000` for all 80 read-data pins, and 0.000 for
all 80 with the `macro_pin_cap` line taken out.

## Not run

No round of the tool was run on this block. The floorplan, grid, antenna,
DRC and equivalence checks of sign-off were left out, as before. The low
utilization comes from the macro's width and leaves the standard cells
spread over a large core, which lengthens the wires. A narrower data buffer
macro (the 1024x16) would fit the old core but is larger and mostly idle
(review row W6), so it was not tried.
