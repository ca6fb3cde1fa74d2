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
| Engine unit and specification tests | pass | 35 of 35 ctest tests | CI on a clean clone, ccb2b40 |
| Tcl layer tests (apply, bad lists, port loads, replay, loop, scenario report) | pass | 10 of 10 scripts of `tests/tcl` | CI on a clean clone, ccb2b40 |
| Planted faults | caught | 4 of 4 active rows (F002, F007, F008, F009) | CI on a clean clone, ccb2b40 |
| CI run time | over the aim | 1215 s against about 20 minutes (9d946b9); 1501 to 1519 s on a loaded machine, 2007 s (aac6549) and 1942 s (ccb2b40) on four and five pinned cores beside the full-size runs | `runs/ci-time.md` |
| Compute tile RTL and bench | pass | 9 runs in Verilator, bclk 1.2 ns, cclk 0.75 ns | `tests/cases/tile/tb`, 8fa344d |
| Reduced tile through the stock flow and one round | runs, bar missed | low-speed hold misses 53 to 30 per scenario, hold TNS -6278 to -3690 ps (slow), area +2.49%; every sign-off check on the round's layout passes but slack | `runs/tile-reduced.md` (Hold fixed below the join), 9ec31a1; same in CI at ccb2b40 |
| Engine prediction against measurement | over the margin on the full tile | worst optimistic error 2.2 ps setup, 3.8 ps hold on the reduced tile; on the frozen tile 10.2 ps setup, 10.3 ps hold in round 1 and 6.8 and 2.8 ps in round 2 (6065d6b), 14.0 ps setup on the worst endpoint with c9ddfc0; 12.4 to 33.8 ps setup on the candidates | `runs/engine-accuracy.md`; `runs/tile-full.md`, c9ddfc0; `runs/tile-full-870.md`, `runs/tile-full-880.md`, `runs/tile-full-890.md` |
| Full-size tile period | settled | 875 ps, routed slow-corner WNS -74.9 ps (8.6%) on sign-off's extraction; candidates 870 ps (10.5%), 880 ps (4.5%), 890 ps (4.5%) outside the window | `runs/tile-period-search.md`, cc9b8b4 |
| Full-size start | frozen | setup WNS -74.9 ps, TNS -5673 ps (204 endpoints); 56 low-speed hold misses (-248.8 ps slow, -133.5 ps fast); slew, capacitance and fanout 0; 36,628 cells, 4,430.25 um2, Vt mix 32.8/34.4/32.7% (L/R/SL area); `sdc`, `electrical`, `placement` pass, `clocks` fails on one FIFO clock pin (154 ps) | `runs/tile-full.md`, `tests/cases/tile/manifest.txt`, cc9b8b4 |
| Full-size ECO run, frozen start | runs end to end, one bar missed | every bar met but setup TNS: hold cleared in both modes at every corner (56 low-speed misses to 0), slew, capacitance and fanout 0, WNS -74.9 to -74.2 ps, area +0.78%, DRC 0, decision pass 3 min 20 s, equiv, frozen, placement, routing, electrical and sdc pass, `clocks` as at the start and baseline; setup TNS -5673 to -3500 ps (-38.3%, half not reached) | `runs/tile-full.md` (second run), engine 6065d6b |
| Full-size ECO run, frozen start, earlier engine | two bars missed | as above with setup TNS -5673 to -3589 ps (-36.7%) and WNS -74.9 to -77.2 ps, from the rise and fall lumping that 6065d6b removed | `runs/tile-full.md` (first run), engine c9ddfc0 |
| Full-size ECO run, 870 ps candidate | runs end to end, one bar missed | hold cleared in every scenario, slew, capacitance and fanout 0, WNS -91.4 to -90.0 ps, area +1.25%, decision pass 3 min 43 s, equiv, frozen, placement and routing pass; setup TNS -8608 to -5798 ps (-32.7%, half not reached) | `runs/tile-full-870.md`, engine a81b31e |
| Full-size ECO run, 890 ps candidate | runs end to end, one bar missed | setup TNS -1795 to -569 ps (-68.3%; -52.4% of the baseline's -1197 ps), WNS -40.4 to -35.8 ps, slew misses 42 to 0, area +1.63%, decision pass 3 min 45 s, equiv, frozen, placement, routing, electrical and clocks pass; low-speed hold misses 56 to 7 (-117.7 ps slow, -68.3 ps fast), left for want of room at the request FIFO | `runs/tile-full-890.md`, engine a81b31e |
| Full-size ECO run, 880 ps candidate | runs end to end, one bar missed by 8.6 ps | hold cleared in every scenario, slew, capacitance and fanout 0, WNS -39.4 to -39.2 ps, area +1.01%, decision pass 3 min 52 s, equiv, frozen, placement, routing, electrical and clocks pass; setup TNS -972 to -495 ps (-49.1%, half is -486 ps) | `runs/tile-full-880.md`, engine cb49f3a |

The bars of the requirements (slew, capacitance and hold cleared in every
mode and corner, setup TNS halved with WNS no worse, area at most +3%, other
counts no worse than the baseline, decision pass under 15 minutes) were
measured on the frozen tile at 875 ps. With the engine of 6065d6b every
bar is met but setup TNS, which fell by 38.3% against the half asked for. On the candidates around it, 870 ps met all but
setup TNS (-32.7%), 880 ps all but setup TNS (-49.1%), and 890 ps all but
hold (7 of 56 low-speed misses left). The release run from a clean
checkout has not been made.

## Known issues

1. On the frozen tile setup TNS fell by 38.3% against the half asked for
   (`runs/tile-full.md`, engine 6065d6b). The misses left are the
   multiplier products behind the SRAM word registers, which share their
   first stages, and most setup edits left are refused because an endpoint
   that passes would fall below the 5 ps margin (item 6). Register
   duplication or logic restructuring, which the tool does not make, would
   reach further. Best figures: -38.3% on the frozen tile, -49.1% at 880 ps,
   -32.7% at 870 ps before the setup trade. WNS ended 0.7 ps better than
   the start, but no edit touched the worst path, so that is reroute noise
   (round 1 had moved it 1.4 ps the other way). The first run on the frozen
   tile, with the engine of c9ddfc0, ended with WNS 2.3 ps worse: the engine
   took a cell's late delay as the worst arc over rise and fall together,
   and credited an XNOR2x2 to XNOR2x1 downsize on the worst path with 11 ps
   from its falling arc while the rising edge set the slack (+7.4 ps
   predicted, -6.6 ps measured). 6065d6b takes the change per edge. The
   loop keeps the layout with the fewest violations and then the best TNS,
   so a round that makes WNS worse is still kept. At 890 ps 7 of the 56
   low-speed hold misses were left (`runs/tile-full-890.md`), for want of
   sites and area budget around the request FIFO; on the frozen tile and
   at 870 and 880 ps every one was cleared.
2. In the low-speed mode the constraints now name the core's branch of bclk
   (`core_bclk`), and sign-off's `clocks` check passes on the reduced tile;
   before that, bclk's mean arrival took in the core's late tree, and the
   bus registers failed their port skew. The 830, 870 and 910 ps candidates
   ran their flow under the earlier constraints, whose main mode is the
   same; 880 and 890 ps run under the current ones
   (`runs/tile-period-search.md`).
3. The reduced tile's low-speed hold bank needs about 22 um2 of delay cells
   against its 12.2 um2 allowance (10.2 um2 in round 1). Its FIFO read-data
   misses can only be fixed below the join of the read pointer, one chain
   on each word input; one round clears 23 of the 53 endpoints that way and
   leaves 30 with `area_budget`, the four synchronizer inputs (-191 ps at the
   slow corner) among them (`runs/tile-reduced.md`, engine at 9ec31a1). The
   worst optimistic hold prediction of that round, 5.1 ps, used up the 5 ps
   hold margin at one endpoint, which still measured +2.7 ps.
4. Output ports carry no location in the export, so the wire to a delay cell
   placed before an output port is estimated; hold there was predicted 26 ps
   too well (109 against 83 ps), and under the earlier low-speed constraints
   5 to 18 output ports were left 5 to 16 ps short.
5. The engine's predictions on the full tile erred by up to 12.4 ps
   (setup) and 10.3 ps (hold) on the optimistic side at 870 ps, and by up to
   33.8 ps (setup) at 890 ps, on a FIFO read-data endpoint whose read-pointer
   path picked up a new buffer on a 54-sink net and two delay cells from
   other endpoints' hold fixes, against margins of 5 ps. 17 of 558 (870 ps)
   and 5 of 338 (890 ps) touched setup endpoints measured below the smaller
   of their start slack and zero, by at most 6 and 8.5 ps; the kept layouts
   still have a better WNS than the start (`runs/tile-full-870.md`,
   `runs/tile-full-890.md`).
6. An endpoint may lose up to `min_gain` (0.5 ps) in a round to edits made for
   other violations; without it the few tenths of a ps that a larger input pin
   adds to a shared driver blocked almost every swap. In the setup pass an
   endpoint that already fails setup may lose more, when the edit's net gain
   in TNS is over `min_gain` (`setup_trade`, commit af7467f). Endpoints that
   pass keep the rule. On the 880 ps candidate's second-round export, 2,919
   of the 3,038 edits refused on setup slack (all passes) were refused for
   an endpoint at the slow corner that passed and would have fallen below
   the 5 ps margin, and 119 for the worst endpoint of the mode (counted with
   a build of the engine that logs each refusal, not committed).
7. Every round's `detailed_route` costs about as much as the flow's own.
   Its first three passes route only the nets without wires when the block
   is routed, but they still visit every tile of the die, and pin access and
   track assignment run on the whole block; the later repair passes may
   rip up untouched nets, clock nets included (seen on gcd). Marking the
   untouched wires FIXED kept them byte for byte but saved no time, and
   running the passes one at a time saved about a fifth on gcd, so neither
   was adopted. A round's reroute took 435 to 586 s on the reduced tile.
8. The DRT-1231 recovery (destroying the named nets and routing again) is
   tested only as a replay step; the stop itself was never provoked.
9. The frozen full tile has 36,628 placed cells as sign-off counts them
    (31,400 after synthesis at TAPS 1, 12 SRAMs) against the planned
    45,000, and sign-off reads its utilization as 59.8% against the planned
    65%. Both follow from the floorplan that every candidate shares
    (CORE_UTILIZATION 55, TAPS 1), so changing them means taking the tile
    through the period search again.
10. CI runs for longer than its 20-minute aim: 1215 s on a quiet machine,
    about 1500 s beside full-size runs, mostly in detailed routing
    (`runs/ci-time.md`).
11. The IHP SG13G2 DMA engine and its kit settings are not built or tested;
    `kits/ihp-sg13g2.tcl` has been checked against the platform's LEF files
    only.
12. Sign-off's bench runs the tile's default (full) configuration only; the
    reduced configuration was simulated from edited copies of the bench.
13. The slew and capacitance margins are a fixed 5% of the limit; unlike the
    setup and hold margins they are not yet raised to a measured reroute
    noise, since the round record measures slack noise only.
14. Candidate periods were run with 3 cores each beside other work, so the
    stage times in `runs/tile-period-search.md` are not those of a free
    machine.
15. At the frozen start the stock clock tree leaves one request-FIFO
    storage clock pin at 154.4 ps of slew at the typical corner, against
    sign-off's 60 ps for ASAP7, so sign-off's `clocks` check fails at the
    start; the tree is dont-touch for the tool. The 870 ps candidate had
    the same miss (127 ps), and the 880 and 890 ps candidates pass
    `clocks`.
16. The per-scenario report accepts OpenSTA's own violation count being
    lower than the listed endpoints only by endpoints within 0.001 ps of
    zero, which OpenSTA treats as met and sign-off counts.
17. The fix below a join is tested by `s6_hold_below_join` for two branches
    and for a branch that ends at a register; its limits (48 pins, 16
    chains), its area check and a fix whose later chains fail after the
    first went in are not tested.
18. The per-edge late change (6065d6b) has no specification case: the
    specification tests' Liberty gives every cell equal rise and fall
    delays and has no XNOR, so no case could tell the rule from the earlier
    one. It was exercised only by the second full-size run in
    `runs/tile-full.md`.
