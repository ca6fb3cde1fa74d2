# Drop RTL: bench and synthesis

The drop's core (`tests/cases/tile_drop/rtl/tile_core.sv`) and testbench
were checked on the tree of b81d902 with the drop's files added. Nothing of
the drop has been through the rest of the stock flow yet, so it has no start
or baseline figures.

## Bench

Sign-off's bench check ran on both configurations, on 2 cores each:

```
signoff run signoff/tile-drop-bench.toml --only design,bench -j 2
signoff run signoff/tile-drop-reduced-bench.toml --only design,bench -j 2
```

| Figure | Full (`tile-drop-bench.toml`) | Reduced (`tile-drop-reduced-bench.toml`) |
|---|---|---|
| design items | 14 of 14 pass | 14 of 14 pass |
| bench items (10 runs, dut, two clocks, reset) | 14 of 14 pass | 14 of 14 pass |
| periods applied, cclk / bclk (ns) | 0.87 / 1.2 | 0.7 / 1.2 |
| bench_cycles (func run) | 10678 | 11051 |
| responses checked in the rounding run | 2404 | 852 |
| bench check time | 25 s | 14 s |

The full func run takes 10678 bus cycles against the tile's 10734, because
the out-of-range control reads of its random traffic now start at 0x2002.

With the two saturation branches removed from the drop's core, both checks
failed in the rounding run alone and passed again with the file restored:

```
FAIL  bench        13 of 14 items passed, 24 s
run/test=rounding: read 4654 returned ffff8000, expected 00007fff      (full)
run/test=rounding: read 1164 returned ffff8000, expected 00007fff      (reduced)
```

Five more faults were simulated outside sign-off, by the same bench built
with Verilator on edited copies of the core. Each failed the rounding run.

| Fault | Config | First failure |
|---|---|---|
| lower saturation removed | reduced | returned 00007fff, expected ffff8000 |
| ties rounded away from zero | reduced | returned ffffffff, expected 00000000 |
| setting taken at the response, not at the read | reduced | returned 00000000, expected 0000003f |
| register reset by the link reset | reduced | 0x2001 read after the bus reset returned 00000000, expected 00000001 |
| accumulator selected one stage late | full | returned 00000108, expected 00000000 (func fails too) |

## Synthesis

Yosys (0.69, slang frontend) ran the flow's synthesis step
(`make synth`, `TILE_CORE_PERIOD=870`) on the full tile and the full drop.

| Figure | Tile | Drop | Change |
|---|---|---|---|
| cells | 31,387 | 31,585 | +198 (+0.63%) |
| flip-flops | 2,440 | 2,470 | +30 |
| standard-cell area (um2) | 3,876.2 | 3,921.7 | +45.5 (+1.17%) |
| area with the 12 SRAMs (um2) | 8,004.0 | 8,049.5 | +45.5 |

The tile's cell count and area equal those of the release start's synthesis.

Sign-off's gate-level check (`--only gatesim`, from a configuration like
`tile-drop-bench.toml` that names this netlist as `files.synth`, kept outside
the project) ran the ten runs on the drop's synthesized netlist from three
random starts and from all ones, and all 40 passed. Its half on the final
netlist could not run, because the drop has no routed database yet.

## Not checked

Coverage and mutants of the drop were not run, nor gate-level runs on a
final netlist. The settings digest of `scripts/flow.sh` reads the exported
names from the configuration file that it is given and not from the files
that this one includes, so for the drop's configuration it covers
`VERILOG_FILES` alone.
