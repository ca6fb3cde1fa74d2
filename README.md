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
    make tile-baseline   # the start through apply, reroute and extraction with no edit
    make tile-eco        # the full loop
    make tile-judge      # sign-off's checks and the per-scenario report
    make results         # all of the above from committed files

## Status

Work in progress; see Known issues.

## Known issues
