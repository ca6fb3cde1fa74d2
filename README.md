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
(`doc/tool.rst`), the block owner's guide (`doc/guide.rst`), the engine's
rules (`doc/engine.rst`), the file formats (`doc/formats.rst`), the bars and
how each is measured (`doc/bars.rst`), the review table
(`doc/design_review.rst`), and the two test blocks, the compute tile with its
netlist drop (`doc/tile.rst`) and the DMA engine (`doc/dma.rst`).

## Build and test

Needs the tools of this machine: OpenROAD, Yosys, the ORFS flow in
`$FLOW_HOME` with the ASAP7 and IHP SG13G2 platforms, `signoff`, CMake, g++
and zlib.

    make engine          # build/engine/eco-engine
    make test-unit       # unit and specification tests (ctest)
    make test-tcl        # Tcl layer tests on the ORFS gcd example of both kits
    make ci              # the test command of CI

`make ci` builds the engine and runs its unit and specification tests. It
then takes the reduced tile and the reduced DMA engine through the stock
flow, with the Tcl layer tests, sign-off's bench on both reduced
configurations, the DMA engine's early-read, reset-fault, descriptor-latency
and reset-drop bench runs, and the gate-level reset-skew runs of the reduced tile, the drop's core and the
reduced DMA engine beside them. Last, it runs one round of the tool on each reduced block and
judges it with sign-off's checks that bear on it, beside the planted faults
of `tests/faults/faults.tsv`. The DMA engine's judgement also requires
sign-off's `electrical` check and no slew or capacitance violation in the
per-scenario report, which reads the tool's own limits. Specification cases that
the engine is known to fail are listed in `tests/spec/misses.txt`, which
holds one at present: the `same_area` export of `no_vt`, a size of the same
footprint and Liberty area on a kit with one Vt.

## Full-size runs

Full-size runs are make targets, run outside CI. `build/` may be a link to a
cache folder; each flow stage is redone only when the resolved settings or
the content of the files they name change (`scripts/flow.sh`).

    make tile-periods    # candidate core periods side by side, timed by sign-off
    make tile-full       # the frozen start at the recorded period
    make tile-freeze     # the tile through the stock flow, its manifest written
    make tile-start      # its figures: sign-off timing and placement, per-scenario report, area, Vt mix
    make tile-baseline   # the start through apply, reroute and extraction with no edit
    make tile-eco        # the full loop (TILE_ECO_ROUNDS, default 4)
    make tile-judge      # sign-off's checks and the per-scenario report
    make results         # all of the above from committed files
    make release         # the tile, the drop and the DMA engine side by side: each frozen
                         # start checked against its manifest, its figures, baseline, ECO
                         # run (RELEASE_ROUNDS) and judgement, resuming by stage
    make release-replay  # the tile's kept rounds of the release run replayed on a clean copy of its start
    make tool-record     # the tool's commit and trees for a run record
    make tile-drop-periods # candidate core periods of the drop side by side, timed by sign-off
    make tile-drop-freeze  # the tile's netlist drop through the stock flow, its manifest written
    make tile-drop-start tile-drop-baseline tile-drop-eco tile-drop-judge
                           # its start figures, baseline, ECO run and judgement
    make dma-reduced dma-reduced-eco-judge
                           # the reduced DMA engine, one round and its judgement, as in CI
    make dma-periods     # candidate system clock periods of the DMA engine, with the SRAM share
    make dma-full        # the DMA engine's frozen start at the recorded period
    make dma-start       # its figures, as for the tile
    make dma-stubs       # the stub of every loaded SRAM signal pin of its start, at most 48 fF

## Status

The frozen starts of this checkout are those of the mended RTL. Since
a0202ad every reset of the test blocks but the DMA register port's own
asserts in step with its clock, and the port carries a taken request across
from one register a bus edge later (review rows B1 to B3), so a reset of one
domain no longer splits a command between registers that it does not clear.
The tests that show it fail on the RTL of f544625 and pass on a0202ad. The
tile was then laid out again by the stock flow at its recorded period and
settings (`runs/reset-mend.md`). The drop takes a core period of its own,
830 ps, the shortest candidate of its period search whose WNS lies in the
5 to 10% window, with the tile's settings (`runs/window-starts.md`). Since 4937adf the DMA
engine issues a descriptor access on the system edge that first sees it, so
a descriptor read of an idle engine is answered on the fifth bus edge after
the one that took it, with the bus clock rising with the system clock
(`test=desc_latency`, which fails on the RTL before). Since ac1a323 the
DMA engine sees the memory's ready and valid inputs through the same gate
on sys_rst_n that shuts the memory port, so it counts only the handshakes
that the port makes, and a write shut by the pin no longer completes a
dropped transfer (review row B4; `test=reset_drop`, which fails on the RTL
of 4937adf). The DMA engine was laid out on that RTL by the stock flow at
its recorded 7,500 ps, where its WNS came to 11.8% of the period, outside
the window, and at 7,750 ps, where it is 5.3%; 7,750 ps is now its
recorded period (`runs/reset-drop.md`). The tool of 54b8be0 ran two rounds
on each start, and sign-off judged each start, baseline and ECO run in
fresh processes:

| Block, start | Setup TNS, slow | Setup WNS, slow | Hold, slew, capacitance | Area | Routing, clock wires | Open |
|---|---|---|---|---|---|---|
| tile, 870 ps, ASAP7 (manifest of 6f358af, WNS 7.1% of the period) | -5195.2 to -1643.1 ps (-68.4%) | -61.72 to -47.40 ps | 0, 0, 0 (hold 56 to 0) | +0.76% | pass, 0 of 192 clock nets changed | setup slack left at 82 endpoints (known issue 1); 36,597 cells against 45,000 (known issue 2) |
| drop, 830 ps, ASAP7 (manifest of b2477ca, WNS 7.6% of the period), `reach_rows` 40 | -4,641.5 to -1,887 ps (-59.3%) | -63.47 to -50.75 ps | 0, 0, 0 (hold 56 to 0) | +1.60% | pass, 0 of 195 | with the kit's settings (the figure of record) 3 hold misses are left with `no_site`, and 2 with `reach_rows` 20 (known issue 36); setup slack left at 97 endpoints |
| DMA engine, 7,750 ps, IHP SG13G2 (manifest of beb1213, WNS 5.3% of the period) | -7,286.8 to -3,302.1 ps (-54.7%) | -410.0 to -293.4 ps | 0, 0, 0 (hold 45 to 0) | +0.03% | pass, 0 of 891 | setup slack left at 24 endpoints; sign-off's `sdc` item on the bus clock's source latency (known issue 19) |

Every other sign-off check passes on each ECO run, as on its baseline, but
the DMA engine's `sdc` item (known issue 19). The drop meets the hold bar
only with `reach_rows` 40; with the kit's settings, its figure of record,
two rounds leave 3 hold misses: setup TNS -4,641.5 to -1,899 ps (-59.1%),
WNS -50.73 ps, +1.59% (known issue 36).

What is met, with the run and commit each figure comes from, on the starts
of the RTL before the reset mend. On the
compute tile at 870 ps and 65.0% utilization, the release run from a clean
checkout meets every bar of the first release, as judged by sign-off in
fresh processes: slew, capacitance and hold cleared in both modes at every
corner, setup TNS -4503 to -1716 ps (-61.9%) with WNS -68.8 to -50.6 ps,
and +0.83% standard-cell area (`runs/release.md`; tool of 8cbd326, run at
194d981). Release 1.0 is tagged on 9595bc5, whose tool is that of the
release run. Earlier ECO figures come from the tile frozen at 875 ps and
59.8%, on which the engine was developed.

Since then the reroute keeps the clock and dont-touch wires, and a pin
access check refuses or releases what would block a new pin. Two rounds on
the release start with the tool of 91b3a2d meet every bar under sign-off
with routing clean and every clock net's DEF wires as in the start, setup
TNS -4503 to -1649 ps (-63.4%) (`runs/kept-wires.md`). A round survives a
refused edit by dropping it and applying the rest again. On the tile's
netlist drop, built at the tile's period and settings after the tool was
fixed at f9a06bd and never run on before, the tool's first run meets every
bar under sign-off: setup TNS -875.5 to -193.7 ps (-77.9%), WNS -43.1 to
-21.5 ps, hold 56 to 0, +1.01% area, routing clean and clock wires
unchanged (`runs/tile-drop.md`). The DMA engine on
IHP SG13G2 is written and reviewed, and its reduced configuration goes
through the stock flow and one round in CI. Its first full-size start at
7,500 ps (`runs/dma-start.md`) left misses on dont-touch SRAM pins that no
tool could reach, and two tool runs on it (`runs/dma-eco.md`) met the
setup bar but left one hold, one slew and 13 capacitance misses there. The
block was frozen a second time with a stub buffer on every loaded SRAM pin,
absolute port budgets and the bus clock's lag at each corner
(`runs/dma-start2.md`): WNS -742.2 ps (9.9%), TNS -40,506 ps, every stub
7.8 to 22.0 fF. The tool's first run on it, fixed at 242d47e before the
start was built, meets every bar under sign-off but routing: slew,
capacitance and hold 0 at every corner, setup TNS -40,506 to -10,523 ps
(-74.0%), WNS -742.2 to -450.5 ps, -0.01% area and clock wires unchanged,
with one Metal2 short between a moved cell's new wire and a kept clock
wire that the router did not count. Since 54b8be0 each round checks its
routed database for such markers in a fresh session and drops the edit
that owns one. A second run on the same start with that tool meets every
bar under sign-off, routing included, at the same figures (-74.0%, WNS
-450.5 ps, -0.01% area).

Release 2.0 ran `make release CORES=15` from a clean checkout of e8330a8
over the tile, the drop and the DMA engine's second start side by side, all
three on the RTL before the reset mend
(`runs/release2.md`; tool of 54b8be0, release tool of 3ede061). Each start
rebuilt bit for bit against its manifest, and every bar is met on each
block under sign-off in fresh processes, with routing clean and every
clock net's wires as in the start:

| Block | Setup TNS, slow | Setup WNS, slow | Hold, slew, capacitance | Area | Open |
|---|---|---|---|---|---|
| tile, 870 ps, ASAP7 | -4503.2 to -1605.1 ps (-64.4%) | -68.79 to -47.70 ps | 0, 0, 0 (hold 56 to 0) | +0.83% | setup slack left at 89 endpoints (known issue 1); 36,476 cells against 45,000 (known issue 2) |
| drop, 870 ps, ASAP7 | -875.6 to -193.7 ps (-77.9%) | -43.11 to -21.47 ps | 0, 0, 0 (hold 56 to 0) | +1.01% | setup slack left at 18 endpoints |
| DMA engine, 7,500 ps, IHP SG13G2 | -40,506 to -10,523 ps (-74.0%) | -742.2 to -450.5 ps | 0, 0, 0 (hold 18 to 0) | -0.01% | setup slack left at 56 endpoints; sign-off's `sdc` item on the bus clock's source latency (known issue 19); the figure of record, the first tool run on this start, missed routing (known issue 20) |

Release 2.0 is tagged v2.0 on fc9b8cc, whose tool is that of the release run
and whose release tool differs from it only by the replay target's engine path.

| Item | State | Figure | Run, commit |
|---|---|---|---|
| Specification and review table | written | `doc/`, review rows R1 to R11, S1 to S5, T1 to T11, U1 to U9, V1 to V4, D1 to D5, W1 to W10, E1 to E5 and B1 to B4 | 7840c46 and later |
| Block owner's guide | written, tried | followed on the stock ORFS gcd at two corners: setup TNS -253.8 to -234.0 ps (-7.8%), replay gave the same digest | `runs/guide-trial.md`, 09d9d08 |
| Engine unit and specification tests | pass, one listed miss | 58 of 58 ctest tests, spec checker selftest 139 of 139; cases for review rows T6, T7, T11, V4, D5, pin access, register resize and a kit with no Vt among them; the `same_area` export of `no_vt` is a listed miss (known issue 27) | CI on a clean clone of e8330a8 |
| Tcl layer tests | pass | 24 of 24 scripts of `tests/tcl` on the gcd of ASAP7 and IHP SG13G2: a kept clock wire over a new pin's only access refused, a kept signal wire released and rerouted, a round that drops a refused edit and replays, kept round, kept wires, the noise of reached endpoints, the export's corner variables, the bus clock's lag against the kit's Liberty, the SRAM stub check, the release run's stage keys and its blocks side by side among them | make test-tcl at 8c7d6df; CI on a clean clone of e8330a8 (25 of 25 scripts, the route check among them) |
| Pin access check and kept wires (review row D1) | written, tested, run at full size | two rounds on the 870 ps release start with the clock and dont-touch wires kept: every sign-off check but slack passes, routing clean, 0 of 195 clock nets with other DEF wires, setup TNS -4503.2 to -1605.1 ps (-64.4%), WNS -68.79 to -47.70 ps, hold 56 to 0, area +0.83%, nets_rerouted 1,352, detailed route 555 s and 533 s; the tool of 91b3a2d gave -63.4% with 1,760 nets rerouted | `runs/kept-wires.md`, tool of 69ab5a9 |
| Every untouched wire kept (`reroute_keep all`) | tried at full size, not the kits' setting | one round: router 0 violations, sign-off 4 M2 markers (corner spacing, end-of-line) between new and kept signal wires | `runs/kept-wires.md`, engine 242d4bf |
| Rounds that survive a refused edit (review row D2) | written, tested | drop_round: a planted buffer under a kept clock wire is dropped with its step, the round completes with `attempts 2` and replays to its digest | Tcl tests at 1d4df03 |
| Register resize on a kit with one Vt | written, tested | spec case `r_register_resize`, unit tests on the IHP pin figures; not run at full size | 63fe2bc |
| Planted faults | caught | 4 of 4 active rows (F002, F007, F008, F009) | CI on clean clones of ffa0447 and eaf8b95 |
| CI run time | 31 s over the aim at 3be3b99 | a clean clone of 3be3b99 passed in 1231 s on a quiet machine (aim about 1200 s), the reduced DMA engine's flow (744 s), its round, route check and judgement setting the pace; at 5f7d888 it took 1105 s (known issue 31) | `runs/ci-time.md` |
| Compute tile RTL and bench | pass | 9 runs through sign-off's bench for the full and for the reduced configuration | `runs/tile-reduced.md`, 97f84d0 |
| Reduced tile through the stock flow and one round | runs, bar missed | low-speed hold misses 53 to 30 per scenario, area +2.49%; every sign-off check on the round's layout passes but slack; with the wires of 2,877 untouched nets kept, DRC 0, setup reroute noise 0.46 ps | `runs/tile-reduced.md`, 9ec31a1; kept wires at 1a62224 |
| Full-size tile at 875 ps, 59.8% | frozen, development tile | setup WNS -74.9 ps, TNS -5673 ps (204 endpoints); 56 low-speed hold misses; slew, capacitance and fanout 0; 36,628 cells, 4,430.25 um2 | `runs/tile-full.md`, cc9b8b4 |
| Why the setup pass stops | recorded | of 23,378 refused setup edits on the 875 ps start, 11,323 by a passing endpoint at the margin and 11,442 for a gain of 0.5 ps or less | `runs/setup-cause.md`, a0804fd |
| Full-size ECO run, 875 ps, engine 6065d6b | one bar missed | every bar met but setup TNS: -5673 to -3500 ps (-38.3%), WNS -74.2 ps, hold cleared, area +0.78% | `runs/tile-full.md` (second run) |
| Full-size ECO run, 875 ps, engine a0804fd | one bar missed | setup TNS -5673 to -3147 ps (-44.5%), WNS -73.0 ps (-64.7 ps after round 1), hold cleared, area +0.82%; worst optimistic setup prediction 16.8 ps in round 2, from the faults that the review found in this engine | `runs/tile-full.md` (third run) |
| Full-size ECO run, 875 ps, engine c2c0cff, every untouched wire kept | stopped | the reroute held two M2/M3 shorts through ten router iterations | `runs/tile-full.md` (fourth run) |
| Full-size ECO run, 875 ps, engine c2c0cff, clock wires kept, one round | two bars missed (setup TNS, routing) | setup TNS -5673 to -3375 ps (-40.5%), WNS -63.8 ps, hold cleared, area +0.78%; sign-off's routing check fails on a short against a kept clock wire and one corner spacing; 21 passing endpoints measured below zero, from a rebuffered far group predicted 17 ps too well | `runs/tile-full.md` (fifth run) |
| Full-size tile period at CORE_UTILIZATION 60 | settled | 870 ps, routed slow-corner WNS -68.8 ps (7.9%) on sign-off's extraction, the shortest candidate in the window; 875, 880 and 885 ps were stopped unrouted | `runs/tile-period-search.md`, 89091da |
| Full-size start at 870 ps | frozen | setup WNS -68.8 ps, TNS -4503 ps (200 endpoints); 56 low-speed hold misses (-244.1 ps slow, -130.9 ps fast); slew, capacitance and fanout 0; 36,476 cells, 4,402.88 um2, Vt area 33.2/35.4/31.4% (L/R/SL), utilization 65.0%; `clocks`, `electrical`, `placement` and `sdc` pass | `runs/tile-870.md`, `tests/cases/tile/manifest.txt`, f6eeba3 |
| Why the setup pass stops at 870 ps | recorded | on 150 of 178 explained failing endpoints the worst path holds one to four buffers of fanout one or two, at 20 to 32 ps each | `runs/tile-870.md`, engine 0ebee41 with `-explain` |
| Buffer removal on the worst setup path (`setup_unbuffer`) | written, tested, run at full size | on the 870 ps start, predicted setup TNS -2589 ps for round 1 against -2859 ps without it; 31 buffers removed in the release run | `runs/tile-870.md`, `runs/release.md`, 19324e7; spec case `v1_unbuffer` |
| First ECO run on the 870 ps start, engine 0ebee41 | round 1 measured by the tool, not judged by sign-off; stopped by a machine change | setup TNS -4503 to -2182 ps (-51.5%), WNS -68.8 to -49.5 ps, hold cleared, no router violation | `runs/tile-870.md`, f58dda4 |
| Release run from a clean checkout, 870 ps, two rounds | every bar met (sign-off); replays to the same layout | start rebuilt bit for bit (4080 s); setup TNS -4503.2 to -1716.0 ps (-61.9%, 90 endpoints left), WNS -68.79 to -50.56 ps, hold 56 low-speed misses to 0 (worst +4.57 ps), slew and capacitance 0, area 4,402.88 to 4,439.39 um2 (+0.83%); every sign-off check but slack passes, as on the baseline; no router violation; decision pass 108 s and 174 s a round; ECO loop 2481 s; both change lists replayed on a clean copy give the kept layout's digest and its nets line for line | `runs/release.md`, tool of 8cbd326, run at 194d981 |
| Tile netlist drop: RTL and bench | pass | sign-off's bench passes on the full and reduced drop at both settings of the result register and fails with saturation removed; synthesis +198 cells (+0.63%) | `runs/tile-drop-rtl.md`, 8919267 |
| Tile netlist drop: frozen start | frozen, WNS outside the window | 870 ps: setup WNS -43.11 ps (4.96% of the period, recorded as it came), TNS -875.5 ps (66 endpoints); 56 low-speed hold misses; slew, capacitance and fanout 0; 36,548 cells, 4,442.19 um2, 65.0%; baseline: no net rerouted, every check but slack passes | `runs/tile-drop.md`, `tests/cases/tile_drop/manifest.txt`, a8fe52e |
| Tile netlist drop: first tool run (figure of record) | every bar met (sign-off) | tool of f9a06bd, two rounds: setup TNS -875.5 to -193.7 ps (-77.9%, 18 endpoints left), WNS -43.11 to -21.47 ps, hold 56 to 0 (worst +4.52 ps), slew and capacitance 0, area +1.01%; every other check passes; routing clean, 0 of 193 clock nets with other DEF wires, nets_rerouted 920; decision pass 17.7 s and 6.9 s | `runs/tile-drop.md`, run at a8fe52e |
| DMA engine RTL, bench and review | written, reviewed, fixed | sign-off's bench passes on the full (16 items), reduced and long-segment configurations; ten review rows W1 to W10 found by working cases, each with a bench test that fails on the unfixed RTL; full configuration 27,499 cells and two SRAMs at synthesis | `doc/dma.rst`, `doc/design_review.rst`, 93ec282 |
| Reduced DMA engine through the stock flow and one round | runs; setup misses left behind SRAMs | 3,565 cells at synthesis, 4,000 ps, routed clean; sign-off judged the round: placement, routing, equiv and frozen pass, hold +27.8 ps, slew and capacitance 0 with the SRAM read-data pins held to 64 fF, 16 setup misses from SRAM read data (`macro_limited`) | `runs/dma-reduced.md`, 1d4df03 |
| Reduced DMA engine with stubs, absolute port budgets and the bus clock's lag | runs in CI; setup misses from the port budgets | 3,567 cells at synthesis, 132 stub buffers, 5,053 routed cells; start: setup -0.795 ns (193 endpoints, memory port inputs), hold -5.1 ps at one SRAM input, electrical pass, `sdc` open on its `tool:` row only; CI's round: electrical pass and no slew or capacitance miss in the per-scenario report | `runs/dma-start2.md`, CI on a clean clone of f9bfa3c |
| Full-size DMA engine, first start: baseline and tool runs | setup and area met; hold, slew and capacitance missed on dont-touch SRAM pins | baseline: no net rerouted. Tool of dd3bac2: TNS -37.4%, its extraction read the start at -7,982 ps against sign-off's -39,021 ps. Tool of 015f9e6 with the capacitance spread: TNS -39,021 to -7,792 ps (-80.0%), WNS -586.7 to -357.9 ps, hold 9 to 1, slew 3 to 1, capacitance 13 to 13, area -0.08%, routing, equivalence and frozen pass, 0 of 906 clock nets changed, decision pass 6.0 s and 3.4 s | `runs/dma-eco.md`, 015f9e6 |
| Four rounds from the release start | every bar met (sign-off) | setup TNS -1601.3 ps (-64.4%, 85 endpoints left: 14 fixable, 46 other_endpoint, 25 wns_guard), WNS -50.61 ps, hold cleared, area +0.84%, routing pass | `runs/release.md`, 6060e0e |
| Full-size DMA engine period at CORE_UTILIZATION 55 | settled | 7,500 ps, routed slow-corner WNS -586.7 ps (7.8%) on sign-off's extraction, the shortest candidate in the window (7,250 ps 11.0%, 7,750 ps 5.4%); no failing endpoint starts at an SRAM | `runs/dma-period-search.md` |
| Full-size DMA engine, first start at 7,500 ps | frozen, replaced by the second start | setup WNS -586.7 ps, TNS -39,021 ps (191 endpoints); 9 hold misses at the data buffer's inputs (-125.9 ps slow, -44.9 ps fast); 3 slew and 13 capacitance misses (slow); 34,156 cells, 497,657 um2, utilization 64.6% | `runs/dma-start.md`, `tests/cases/dma/manifest.txt` |
| Round 2's setup reroute noise on the first DMA start | cause found, fixed | 309.6 ps came from an upsize's gain on 1,495 endpoints with no `predict` line; the report now names reached endpoints (`reach`), and the recorded exports give 9.8 ps; on the second start the rounds recorded 4.2 and 1.9 ps | `runs/dma-noise.md`, 2794a5f |
| DMA constraints: port budgets and the bus clock's lag | written, tested | outside delays 2.5 and 5 ns at every period; bus clock lag 0.274/0.268, 0.174/0.168 and 0.116/0.114 ns (slow, typical, fast) from the kit's Liberty, the range in the flow; crossings' slack positive at every corner of the second start (hold 0.225 ns at the least) | `doc/dma.rst`, `runs/dma-start2.md`, 242d47e |
| Full-size DMA engine, second start at 7,500 ps | frozen | setup WNS -742.2 ps (9.9%), TNS -40,506 ps (268 endpoints, none behind an SRAM); 18 hold misses at SRAM inputs behind their stubs (-105.6 ps fast, -187.0 ps slow); slew and capacitance 0; 184 stub buffers, every stub 7.8 to 22.0 fF at the slow corner; 34,351 cells, 499,177.7 um2, utilization 64.7%; baseline: no net rerouted | `runs/dma-start2.md`, `tests/cases/dma/manifest.txt`, de0e860 |
| DMA engine, second start: first tool run (figure of record) | every bar met but routing (sign-off) | tool of 242d47e, two rounds: setup TNS -40,506 to -10,523 ps (-74.0%, 56 endpoints left), WNS -742.2 to -450.5 ps, hold 18 to 0 (worst +20.1 ps fast), slew and capacitance 0, area -0.01% (24 hold cells, 292.2 um2); placement, equiv, frozen, electrical and clocks pass, 0 of 895 clock nets changed; routing fails on one Metal2 short against a kept clock wire; nets_rerouted 610; decision pass 11.6 s and 8.3 s | `runs/dma-start2.md`, run at de0e860 |
| Route check after the reroute | written, tested, run at full size | check_drc on each round's written database in a fresh session; a marker between a routed net and another refuses the nearest edited cell, whose edit is dropped (route_check test on the IHP gcd); on the DMA engine's second start it found the first run's short and dropped e187, and the second run there met every bar under sign-off: routing pass, setup TNS -74.0%, WNS -450.5 ps, hold, slew and capacitance 0, area -0.01%, 0 of 895 clock nets changed; 58 to 82 s a check on a loaded machine | `runs/dma-start2.md`, tool of 54b8be0 |
| Release 2.0 run from a clean checkout, three blocks side by side, two rounds each | every bar met on each block (sign-off) | starts rebuilt bit for bit (tile 4078 s, drop 5858 s, DMA engine 2281 s on 5 cores each); tile -64.4%, WNS -47.70 ps, +0.83%, 1,352 nets rerouted; drop -77.9%, WNS -21.47 ps, +1.01%, 920 nets; DMA engine -74.0%, WNS -450.5 ps, -0.01%, 603 nets, the short of its first run found by the route check and its edit dropped; hold, slew and capacitance 0, routing clean, 0 clock nets changed on all three; each figure equals the last run of the same tool on the same start ; the tile's two change lists replayed on a clean copy give the kept digest and 712,757 wire lines with none different | `runs/release2.md`, run at e8330a8, tool of 54b8be0 |
| DMA descriptor read of an idle engine | met | answered on bus edge T + 5 after the edge that took it (a write on T + 3), with the bus clock rising with the system clock; T + 6 on the RTL of 3ffb38a; run in CI by `make dma-tb` | `runs/window-starts.md`, 4937adf |
| Full-size DMA engine period on the RTL of 4937adf | settled | 7,500 ps, routed slow-corner WNS -604.2 ps (8.1%) on sign-off's extraction, the shortest candidate in the window (7,000 ps 14.7%, 7,250 ps 14.8%); no failing endpoint starts at an SRAM | `runs/window-starts.md` |
| Full-size DMA engine, fourth start at 7,500 ps | frozen, replaced by the fifth start | setup WNS -604.2 ps, TNS -72,579 ps (410 endpoints); 10 slow and 12 fast hold misses at SRAM inputs (-93.5 ps slow); slew and capacitance 0; 34,342 cells, 502,026.34 um2, utilization 64.5%; baseline: no net rerouted | `runs/window-starts.md`, `tests/cases/dma/manifest.txt`, a6e4c27 |
| DMA engine, fourth start: first tool run | every bar met (sign-off) but the `sdc` tool row | tool of 54b8be0, two rounds: setup TNS -72,578.7 to -18,164.4 ps (-75.0%, 139 endpoints left), WNS -604.2 to -517.3 ps, hold 22 to 0 (worst +21.3 ps), slew and capacitance 0, area +0.03%; routing, placement, equiv, frozen, electrical and clocks pass, 0 of 895 clock nets changed; nets_rerouted 696 | `runs/window-starts.md`, start of a6e4c27 |
| Tile netlist drop: period search on the RTL of a0202ad | settled | 830 ps, routed slow-corner WNS -63.5 ps (7.6%) on sign-off's extraction, the shortest candidate in the window (825 ps 10.3%, 840 ps 4.2%, 855 ps 3.9%; 835 ps stopped in detailed routing) | `runs/window-starts.md` |
| Tile netlist drop: start at 830 ps | frozen | setup WNS -63.47 ps, TNS -4,641.5 ps (207 endpoints); 56 low-speed hold misses (-294.0 ps slow, -160.0 ps fast); slew, capacitance and fanout 0; 36,892 cells, 4,505.37 um2, utilization 65.2%; every sign-off check but slack passes; baseline: no net rerouted | `runs/window-starts.md`, `tests/cases/tile_drop/manifest.txt`, b2477ca |
| Tile netlist drop, 830 ps start: first tool run (figure of record) | every bar met but hold (sign-off); met with `reach_rows` 40 | tool of 54b8be0, two rounds, kit settings: setup TNS -4,641.5 to -1,899 ps (-59.1%, 97 endpoints left), WNS -63.47 to -50.73 ps, hold 56 to 3 misses with `no_site` (known issue 36), slew and capacitance 0, area +1.59%; routing, placement, equiv, frozen, clocks, electrical and sdc pass, 0 of 195 clock nets changed; with `reach_rows` 20 hold 56 to 2, -58.4%, +1.64%; with `reach_rows` 40 every bar met: hold 56 to 0 (worst +4.57 ps), -59.3%, WNS -50.75 ps, +1.60% | `runs/window-starts.md`, start of b2477ca |
| DMA memory handshakes under a system reset (review row B4) | met | the engine takes a read request, a read response and a write exactly when the memory port does; a write or response shut by sys_rst_n is dropped with no completion; `test=reset_drop` fails on the RTL of 4937adf and passes on ac1a323 at 7.5 ns and at the recorded period; run in CI by `make dma-tb` | `runs/reset-drop.md`, ac1a323 |
| Full-size DMA engine, RTL of ac1a323, at 7,500 ps | outside the window | routed slow-corner WNS -886.8 ps (11.8%) on sign-off's extraction, TNS -94,009 ps (439 endpoints), worst path the checksum loop | `runs/reset-drop.md` |
| Full-size DMA engine, fifth start at 7,750 ps | frozen | setup WNS -410.0 ps (5.3%), TNS -7,286.8 ps (46 endpoints, none behind an SRAM); 21 slow and 24 fast hold misses at SRAM inputs (-119.0 ps slow); slew and capacitance 0; 34,586 cells, 504,461.26 um2, utilization 64.8%; baseline: no net rerouted | `runs/reset-drop.md`, `tests/cases/dma/manifest.txt`, beb1213 |
| DMA engine, fifth start: first tool run (figure of record) | every bar met (sign-off) but the `sdc` tool row | tool of 54b8be0, two rounds: setup TNS -7,286.8 to -3,302.1 ps (-54.7%, 24 endpoints left), WNS -410.0 to -293.4 ps, hold 45 to 0 (worst +21.5 ps), slew and capacitance 0, area +0.03%; routing, placement, equiv, frozen, electrical and clocks pass, 0 of 891 clock nets changed; nets_rerouted 228 | `runs/reset-drop.md`, start of beb1213 |

## Known issues

1. Setup misses remain. On the tile's start of the mended RTL two rounds
   leave 82 endpoints of func.slow under sign-off, the product bits of the
   dot units behind the beat-select registers; the tool's report of round
   2 gives 61 of its 89 as `other_endpoint` and 28 as `wns_guard`
   (`runs/reset-mend.md`). The drop leaves 97 (`runs/window-starts.md`),
   and the DMA engine's fifth start 24, of which round 2's decision left 22
   to the WNS guard (`runs/reset-drop.md`). On the
   tile's start before the mend the release run left 90 endpoints of
   func.slow, the product and accumulator bits of the dot units, whose
   worst path starts at the pass-sequencer registers (`runs/release.md`). The two
   rounds of the release run stopped at the round limit with 39 of them
   `fixable`, 33 `other_endpoint` and 18 `wns_guard`; four rounds leave
   85 at -1601.3 ps, of which 14 are `fixable`. With the dont-touch wires
   kept, two rounds leave 92 (`runs/kept-wires.md`), and on the drop 18
   are left after its two rounds (`runs/tile-drop.md`). Register duplication
   or logic restructuring, which the tool does not make, would reach
   further. On the 875 ps development tile the best figure was -44.5%
   (`runs/tile-full.md`).
2. The tile has 36,597 placed cells at its start (36,476 before the reset
   mend), as its RTL gives them, against the planned 45,000 of the
   requirements; it was neither padded nor cut (`runs/tile-870.md`,
   `runs/reset-mend.md`).
3. The reduced tile's low-speed hold bank needs about 22 um2 of delay cells
   against its 12.2 um2 allowance, so one round clears 23 of the 53
   endpoints below the join of the FIFO read pointer and leaves 30 with
   `area_budget` (`runs/tile-reduced.md`).
4. A hold fix before an output port was predicted 26 ps too well on the
   reduced tile (109 against 83 ps). Ports now have a location in the
   export (`port_at`), which moved that prediction by about 2 ps only, so
   the error lies in the delay chain's own delay into the port.
5. On the full tile the engine's worst optimistic prediction was 10 to
   17 ps against a 5 ps margin in the runs recorded in `runs/tile-full.md`,
   and 33.8 ps at 890 ps on a FIFO read-data endpoint. In the fifth run a
   BUFx8 for a far group of 11 sinks was credited 17 ps at an accumulator
   input that measured 14.7 ps worse, since the new wires are estimated on
   a straight line, and 21 endpoints that were to pass fell below zero; the
   kits now leave `setup_rebuffer` off. The arrival-order pass also stopped
   a loss at a pin whose bound kept its slack (fixed in 0ebee41).
6. An endpoint may lose up to `min_gain` (0.5 ps) in a round to edits made
   for other violations, and a failing one more in a setup trade
   (`setup_trade`). A passing endpoint keeps the smaller of its slack and
   the margin, which is what refuses most setup edits on the tile.
7. Untouched signal wires may still be rerouted. The kits keep the clock
   and dont-touch wires (`reroute_keep dont_touch`), because with every
   untouched wire kept the full tile's round had four M2 markers (corner
   spacing, end-of-line keep-out) between new and kept signal wires that
   sign-off saw and the router did not count (`runs/kept-wires.md`).
   Sign-off counted 1,352 nets rerouted over two rounds with the tool of
   69ab5a9, against 1,406 in the release run that kept none. Every round's
   `detailed_route` still visits every tile and runs pin access on the
   whole block (476 to 492 s a round on the full tile, 405 s on the reduced
   DMA engine on two cores). Each round runs in an OpenROAD session of its
   own, because the router reads the wires once a session. A wire with data
   that the re-encoder does not know (colours, for example) fails the round.
8. The pin access rule is an approximation (Engine, section Pin access):
   only the kit's default via in one orientation is tried (``Via1_XX`` on
   IHP SG13G2, where the review's example uses ``Via1_YY``), via centres
   may lie off the routing tracks, a pin reached by a pin-layer wire alone
   is not considered, and each layer has one spacing, with no wide-wire,
   end-of-line or adjacent-cut rule. In the decision pass only dont-touch
   shapes count, and the new cells of one list are not checked against each
   other. The engine offers a resize that the check refused again and again
   (51 times in one gcd run), since only gain and slack refusals are cached.
   The DRT-1231 recovery is tested only as a replay step; the stop itself
   was never provoked, and its refusal path, like a refusal from the
   placement check, has not been exercised.
9. A round that drops refused edits (review row D2) fails whole when the
   refused object belongs to no edit (a net that the access check released,
   or an unmoved neighbour named by the placement check), and its second
   application never drops further edits. A replay record written before
   this change has no `released` line and replays with none.
10. Candidate periods were run with 3 cores each beside other work, so the
    stage times in `runs/tile-period-search.md` are not those of a free
    machine.
11. At the 875 ps start the stock clock tree leaves one request-FIFO
    storage clock pin at 154.4 ps of slew at the typical corner, against
    sign-off's 60 ps for ASAP7, so sign-off's `clocks` check fails at the
    start; the tree is dont-touch for the tool.
12. The per-scenario report accepts OpenSTA's own violation count being
    lower than the listed endpoints only by endpoints within 0.001 ps of
    zero, which OpenSTA treats as met and sign-off counts.
13. Review rows T8 (two losses of one edit at one pin do not add) and T10
    (far groups around a central driver) are open. T7 is fixed for cells
    with two outputs, but a gain that its bound stops is still not written
    to the arrivals, and the exported rise and fall slacks are not updated
    in a round. T9 is fixed in part, and T11 for every reason but that of
    a candidate whose model fails. T6 lets a disabled arc whose input
    arrives within its tolerance absorb that much of a loss
    (`doc/design_review.rst`). The fixes of T6, T7, T11, V4 and D5 pass
    their specification cases and were not run at full size.
14. Pairs and joint edits (`setup_pairs`, `setup_joint`) recovered 12 ps of
    TNS for three times the decision time on the 875 ps start, so the kits
    leave them off.
15. A removed buffer's joined net is estimated as the two extracted trees
    and a straight wire between them (review row V2). The removal delay
    correction (V1) is in main after v1.0; on the release tile it changed
    the order of two edits and no layout.
16. The reduced configuration's bench passes with either FIFO depth, so the
    bench does not tell the depths apart (`runs/tile-reduced.md`).
17. The reduced DMA engine synthesizes to 3,565 cells (3,322 without ABC's
    buffers), 19% over the planned 3,000, with one channel, 14-bit
    addresses, 8-bit lengths, no wrap windows and single-entry queues.
    Every unit is kept, and the kit's flops have no enable, so each held
    register costs a multiplexer; going lower needs a checksum of fewer
    bytes a cycle than the data path, which is not a parameter
    (`runs/dma-reduced.md`).
18. The reduced DMA engine's data buffer is a 64x64 macro, 784.48 um wide,
    and the macro placer needs it with its halos inside the core, so the
    reduced block runs at 24% utilization (26.3% at sign-off) instead of
    near 65% (`doc/dma.rst`, Flow settings).
19. Sign-off's `sdc` check stays open on both DMA engines on one item. It
    takes a source latency on a generated clock as replacing the measured
    one, but the bus clock's divider is outside the block, so OpenSTA
    measures none (STA-1062) and the divider's lag can be given only as
    source latency. The item is a `tool:` row of `signoff/pending`, and
    `tests/tcl/bus_clock_lag.sh` and `scripts/crossings.sh` stand in. The
    port budgets, which failed there before, now pass. Sign-off 1.6d, run
    again on the reduced DMA engine at e8330a8, fails the item the same
    way, and so does sign-off on the third, fourth and fifth starts
    (`runs/reset-mend.md`, `runs/window-starts.md`, `runs/reset-drop.md`).
    Declaring bus_clk as a clock of its own at the port, with the lag as
    its source latency, might clear it; that was not tried, since it
    changes the constraints of the frozen starts.
20. On the DMA engine's second start the tool's first run, the figure of
    record and the third attempt on the DMA bars, misses the routing bar:
    one Metal2 short between `_13413_`, the new wire to a cell that round 1
    moved and upsized, and the kept wire of `clknet_leaf_247_sys_clk_regs`
    (`runs/dma-start2.md`). The pin access check refuses a cell only when
    every access point of a pin is closed, the router took one under the
    kept wire, and detailed route does not count a short against a FIXED
    wire, so the round recorded `drc 0`. The route check of 54b8be0 finds
    it and drops the edit, and a second run with it met every bar. The
    route check refuses only the edited cell nearest a marker, counts
    markers between routed nets alone without refusing anything, is not
    run by `eco_replay`, and adds one to two minutes a round on the DMA
    engine. Its test draws the short with odb, since the router could not
    be made to produce one on the small design. On the first start the two
    attempts left one hold, one slew and 13 capacitance misses on
    dont-touch SRAM pins (`runs/dma-eco.md`), which the stubs of the second
    start removed.
21. Weaknesses of the engine found by its tests and not fixed: a hold
    endpoint whose slack is positive but below the margin gets no `left`
    line; a delay cell's ideal point is taken at the centre of the register
    it feeds, not at the pin; register resize passes its specification case
    and unit tests but has not been applied in a Tcl test or at full size,
    and a register keeps the corner that its master's origin maps to (the
    lower right in MY and R180).
22. Sign-off holds the SRAM read-data pins to 64 fF under
    `[[timing.macro_pin]]`, so its `electrical` check passes with or
    without the tool's `macro_pin_cap`. Only the per-scenario report, which
    the CI judgement of the reduced DMA engine now requires to be free of
    slew and capacitance violations, fails without it (32 capacitance
    violations in each scenario, `runs/ci-time.md`). The full-size DMA
    judgement does not require it.
23. `tests/cases/engine/access_mode` is written by hand, not by the
    specification generator.
24. The drop's bench does not model a result register write still in
    flight when a bus reset asserts, its directed values reach unit 0 only,
    and the rounding run has no low-speed mode (`runs/tile-drop-rtl.md`).
25. The DMA engine's reset faults of review rows W1 and W2 are modelled in
    simulation, not measured on a layout, and 48 outputs of the reduced
    block's 64x64 macro are left open, so they get no stub. The skew of
    review rows B1 to B3 is modelled on generic gates with random delays of
    5 to 40 ps on the reduced blocks, not with the kits' cells or extracted
    delays, and the tile's split shows only in 5 of its 16 start seeds on
    the old RTL (`runs/reset-mend.md`). No run stops a clock.
26. On the full DMA engine the per-scenario report counts nets whose ninth
    load is an antenna diode as fanout misses, which sign-off does not, so
    its fanout column is not sign-off's there (`runs/dma-start.md`).
27. On a kit with one Vt, a size of the same footprint and the same
    Liberty area is never offered, since sizes are taken by larger or
    smaller area (`tests/spec/misses.txt`, `no_vt same_area`). On IHP
    SG13G2 this concerns sg13g2_and3_1 and sg13g2_and3_2 only.
28. The round record leaves out of the reroute noise every endpoint in an
    accepted edit's fan-out whose predicted slack did not move (`reach`),
    in every scenario and for setup and hold alike once it is reached in
    one. That may leave out more than needed: round 2 on the first DMA
    start took its hold noise over 8,912 endpoints instead of 12,604 (3.3
    to 8.8 ps), and its report grew from 46 kB to 472 kB. The engine
    predicted 975.8 ps at `engine.ch_row_left[0]` after an upsize into a
    2.5 ns slew that measured 1,707.5 ps, about 730 ps short, which was not
    looked into (`runs/dma-noise.md`).
29. The bus clock's lag is the divider register's clock to output only. The
    bus_clk pin's driver sees Q's edge, not an ideal one, and is 35 ps
    slower at the slow corner and 12 ps at the fast one with 5 fF on each,
    which the table leaves out. The review's range of 0.17 to 0.37 ns was
    not reproduced (0.114 to 0.274 ns). `scripts/macro_share.sh` times one
    slow-corner session without a role and so takes the range. That
    OpenSTA honours the latency was checked by hand on the reduced
    netlist, not by a committed test.
30. The release run's stage keys hash the working-tree content of tracked
    files. Sign-off enters them by its version only, OpenROAD by its
    version line, the flow key leaves out `PDK_ROOT` and
    `platforms/common`, and files named in a sign-off configuration are
    found by their quoted strings.
31. CI's time on a quiet machine was last measured on a clean clone of
    3be3b99: 1231 s, 31 s over the 20-minute aim, with the reduced DMA
    engine's flow (744 s on the netlist of ac1a323, against 636 s at
    5f7d888, where CI took 1105 s), its round with the route check and
    sign-off's judgement of it setting the pace (`runs/ci-time.md`).
32. `make release-replay` replays the tile's kept rounds only; the drop's
    and the DMA engine's change lists of the release run were not
    replayed. The target failed on its first try after the release run,
    as it gave the replay no engine (`runs/release2.md`).
33. The DMA register port takes each request into one register, `taken`,
    that bus_rst_n does not clear, so that register samples bus_req_ready
    as it falls when the reset meets a bus edge. It has a bus period
    (15 ns) to settle before anything loads from it; its settling was not
    analysed, and it is the one register of either block that a reset it
    does not clear reaches in mid-cycle.
34. The tile's core resets sample their pins on core_clk, so a reset pin
    must be held low for at least three core_clk periods while core_clk
    runs (`doc/tile.rst`, Resets). A reset given while cclk is stopped
    reaches the core only when cclk runs again, and the bus side may then
    release first. No test pulses a reset while a clock is stopped.
35. The frozen starts (tile 6f358af, drop b2477ca, DMA engine beb1213)
    were built beside other work, not by `make release`, and their change
    lists were not replayed on clean copies. The drop's and the DMA
    engine's starts are candidates of their period searches, copied and
    resumed with nothing to redo. `make dma-full` in a clean clone of
    beb1213 rebuilt the DMA engine's fifth start bit for bit against its
    manifest (2510 s on 4 cores, beside its own tool run and judgement,
    `runs/reset-drop.md`); the tile and the drop were not rebuilt from a
    clean checkout.
36. With the kit's settings the drop misses the hold bar on its 830 ps
    start (manifest of b2477ca). Two rounds with them, the figure of record,
    leave 3 low-speed hold misses under sign-off (`request_fifo.read_data`
    bits 44, 36 and 15; -161.0 ps slow, -95.4 ps fast), and two rounds with
    `reach_rows` 20, the remedy that the block owner's guide gives for
    `no_site`, leave 2 (bits 44 and 35; -121.5 ps slow). Both runs left
    them with `no_site`: no free legal site for a delay cell lies within
    `reach_rows` of the register's D pin (`runs/window-starts.md`). A
    third run with `reach_rows` 40 meets every bar under sign-off (hold 0,
    worst +4.57 ps; setup TNS -59.3%; +1.60%) and is the drop's figure in
    the status table. The kit's value was not changed, so the drop needs
    that setting. On the drop's earlier 870 ps start the kit's settings
    left one such miss and `reach_rows` 20 cleared it
    (`runs/reset-mend.md`).
37. The reduced DMA engine's flow skips the stock antenna repair after
    detailed routing. On the RTL of ac1a323 the flow's antenna check after
    detailed routing finds no violation, so the skip leaves nothing
    unrepaired there, and sign-off's antenna check, run on that layout
    outside CI, passes (`runs/reset-drop.md`). The skip stays in the flow,
    since the next netlist change may bring the crash back. On the RTL of
    4937adf that repair inserted two
    diodes, and its incremental route then stopped with GRT-0183 (heap
    underflow in 3D maze routing, on `mem_rsp_data[11]`), which failed CI
    on a clean clone of 5f8d398. With the repair skipped, the flow's own
    check leaves two input-port nets over the Metal3 cumulative ratio:
    `mem_rsp_data[11]` at 393.6 and `bus_req_wdata[12]` at 202.2, against
    200. Both come from pins on the die edge across an SRAM (the first
    above the data buffer at x = 165 um, the second below the descriptor
    memory at x = 480 um), since that block keeps the pin placement of its
    records (`doc/dma.rst`, Flow settings). Three other repairs were tried
    on the same block: a ratio margin of 20 on the antenna repair after
    global routing and a jumper-only repair after detailed routing
    repaired neither net, and a diode repair after detailed routing with
    `-allow_congestion` stopped with the same GRT-0183.
    Sign-off's antenna check is not run on the reduced block in CI.
