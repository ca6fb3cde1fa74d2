# sheepshead-eco

A post-route timing ECO tool for OpenROAD. On a routed and extracted block it
clears max slew, max capacitance and hold violations and cuts setup TNS in
every mode at every corner at once, with local edits placed on free legal
sites within reach, with spare tracks for their wires and within the area
budget of their region. A C++ engine (`eco-engine`) makes the decisions; a
Tcl layer inside OpenROAD exports the design and the timing of each scenario
and applies, reroutes and extracts the edits. The change list of every round
replays on a clean copy of the start.

The reference manual is in `doc/`: the tool and its commands
(`doc/tool.rst`), the engine's rules (`doc/engine.rst`), the file formats
(`doc/formats.rst`), the bars and how each is measured (`doc/bars.rst`), the
review table (`doc/design_review.rst`) and the compute tile used as test
block (`doc/tile.rst`).

## Build and test

Needs the tools of this machine: OpenROAD, Yosys, the ORFS flow in
`$FLOW_HOME` with the ASAP7 platform, `signoff`, CMake, g++ and zlib.

    make engine          # build/engine/eco-engine
    make test-unit       # unit and specification tests (ctest)
    make test-tcl        # Tcl layer tests on the ORFS gcd example
    make ci              # the test command of CI

`make ci` builds the engine and runs its unit and specification tests,
takes the reduced tile through the stock flow, runs one round of the tool on
it, judges the result with sign-off's checks that bear on it, and runs the
planted faults of `tests/faults/faults.tsv`.

## Full-size runs

Full-size runs are make targets, run outside CI. `build/` may be a link to a
cache folder; each flow stage is redone only when the resolved settings or
the content of the files they name change (`scripts/flow.sh`).

    make tile-periods    # candidate core periods side by side, timed by sign-off
    make tile-full       # the frozen start at the recorded period
    make tile-start      # its figures: sign-off timing and placement, per-scenario report, area, Vt mix
    make tile-baseline   # the start through apply, reroute and extraction with no edit
    make tile-eco        # the full loop (TILE_ECO_ROUNDS, default 4)
    make tile-judge      # sign-off's checks and the per-scenario report
    make results         # all of the above from committed files

## Status

What is met, with the run and commit each figure comes from:

| Item | State | Figure | Run, commit |
|---|---|---|---|
| Specification and review table | written | `doc/`, review rows R1 to R11 and S1 to S5 | 7840c46 and later |
| Engine unit and specification tests | pass | 32 of 32 ctest tests | CI on a clean clone, 440c08a |
| Tcl layer tests (apply, bad lists, port loads, replay, loop, scenario report) | pass | 10 of 10 scripts of `tests/tcl` | CI on a clean clone, 440c08a |
| Planted faults | caught | 4 of 4 active rows (F002, F007, F008, F009) | CI on a clean clone, 440c08a |
| CI run time | over the aim | 1501 s against about 20 minutes, on a loaded machine | `runs/ci-time.md`, 440c08a |
| Compute tile RTL and bench | pass | 9 runs in Verilator, bclk 1.2 ns, cclk 0.75 ns | `tests/cases/tile/tb`, 8fa344d |
| Reduced tile through the stock flow and one round | runs, bar missed | low-speed hold misses 53 to 30 per scenario, hold TNS -6278 to -3690 ps (slow), area +2.49%; every sign-off check on the round's layout passes but slack | `runs/tile-reduced.md` (Hold fixed below the join), 9ec31a1 |
| Engine prediction against measurement | within the margin | worst optimistic error 2.2 ps setup, 3.8 ps hold on the reduced tile | `runs/engine-accuracy.md` |
| Full-size tile period | open | candidates at 830, 870, 890 and 910 ps in the stock flow | `runs/tile-period-search.md` |
| Full-size start, baseline and ECO run | open | none yet | |

The bars of the requirements (slew, capacitance and hold cleared in every
mode and corner, setup TNS halved with WNS no worse, area at most +3%, other
counts no worse than the baseline, decision pass under 15 minutes) are not yet
measured on the full-size tile.

## Known issues

1. The full-size tile's core period is not settled. The stock repair after
   the clock tree works through every violating endpoint at about three
   seconds an iteration, so that step took 65, 99 and 112 minutes at 910,
   870 and 830 ps. No start database is frozen, and no full-size
   figure exists (`runs/tile-period-search.md`). Until it is settled,
   `tests/cases/tile/period.txt`, the sign-off limits (0.8 ns) and
   `design.json` (0.7 ns) carry the reduced tile's 700 ps.
2. The full-size baseline and ECO run have not been made, so every bar of the
   requirements is unmeasured on the tile, the decision pass time included
   (15 to 30 s on synthetic exports of 45,000 cells, `runs/engine-accuracy.md`).
3. In the low-speed mode the constraints now name the core's branch of bclk
   (`core_bclk`), and sign-off's `clocks` check passes on the reduced tile;
   before that, bclk's mean arrival took in the core's late tree, and the
   bus registers failed their port skew. The full-size candidates ran their
   flow under the earlier constraints, whose main mode is the same
   (`runs/tile-period-search.md`).
4. The reduced tile's low-speed hold bank needs about 22 um2 of delay cells
   against its 12.2 um2 allowance (10.2 um2 in round 1). Its FIFO read-data
   misses can only be fixed below the join of the read pointer, one chain
   on each word input; one round clears 23 of the 53 endpoints that way and
   leaves 30 with `area_budget`, the four synchronizer inputs (-191 ps at the
   slow corner) among them (`runs/tile-reduced.md`, engine at 9ec31a1). The
   worst optimistic hold prediction of that round, 5.1 ps, used up the 5 ps
   hold margin at one endpoint, which still measured +2.7 ps.
5. Output ports carry no location in the export, so the wire to a delay cell
   placed before an output port is estimated; hold there was predicted 26 ps
   too well (109 against 83 ps), and under the earlier low-speed constraints
   5 to 18 output ports were left 5 to 16 ps short.
6. Setup repair was measured only on gcd and on a reduced tile with its clock
   tightened to 630 ps (TNS -1548 to -540 ps, WNS -52.8 to -51.6 ps); the
   reduced tile at its own period has no setup miss.
7. An endpoint may lose up to `min_gain` (0.5 ps) in a round to edits made for
   other violations; without it the few tenths of a ps that a larger input pin
   adds to a shared driver blocked almost every swap.
8. Every round's `detailed_route` costs about as much as the flow's own.
   Its first three passes route only the nets without wires when the block
   is routed, but they still visit every tile of the die, and pin access and
   track assignment run on the whole block; the later repair passes may
   rip up untouched nets, clock nets included (seen on gcd). Marking the
   untouched wires FIXED kept them byte for byte but saved no time, and
   running the passes one at a time saved about a fifth on gcd, so neither
   was adopted. A round's reroute took 435 to 586 s on the reduced tile.
9. The DRT-1231 recovery (destroying the named nets and routing again) is
   tested only as a replay step; the stop itself was never provoked.
10. The full tile synthesises to 31,400 cells at TAPS 1 against the planned
    45,000 (52,100 at TAPS 2); the placed count is not known yet.
11. CI runs for longer than its 20-minute aim, mostly in detailed routing
    (`runs/ci-time.md`).
12. The IHP SG13G2 DMA engine and its kit settings are not built or tested;
    `kits/ihp-sg13g2.tcl` has been checked against the platform's LEF files
    only.
13. Sign-off's bench runs the tile's default (full) configuration only; the
    reduced configuration was simulated from edited copies of the bench.
14. The slew and capacitance margins are a fixed 5% of the limit; unlike the
    setup and hold margins they are not yet raised to a measured reroute
    noise, since the round record measures slack noise only.
15. Candidate periods were run with 3 cores each beside other work, so the
    stage times in `runs/tile-period-search.md` are not those of a free
    machine.
