# Block owner's guide tried on the stock ORFS gcd

The stock ASAP7 gcd of the installed flow (`$FLOW_HOME/designs/asap7/gcd`)
was taken through the flow with two corners and then through two rounds of
the tool, with the block configuration written from the Block owner's
guide alone. The work folder was `build/guide` (not committed), with 2
cores. Engine built from commit a0804fd (`build/guide/engine`). The run was
made with `git log -1` at 4721f34, whose `src/`, `tcl/` and `kits/` are
those of a0804fd, and the Tcl layer and kit settings carried the working
tree's uncommitted kept-wires changes of that time (the round records have
`kept_wires` lines).

## Flow

The config was copied to `build/guide/gcd` with these changes only:
`SDC_FILE` pointing at a copy of `constraint.sdc`, `CORNERS = slow fast`,
`SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)` and `FAST_LIB_FILES =
$(BC_NLDM_LIB_FILES)`, as sign-off's closing notes (Every kit, asap7) give
them. The design is built in RVT only, the platform's default.

The stock 310 ps suits the flow's default fast corner. At the slow corner
the floorplan report gave WNS -630 ps at 310 ps, and a full run at 800 ps
ended with WNS -386 ps (`core_clock period_min = 1186.23`), so the period
had to be relaxed, not tightened, to leave a modest miss. At 1150 ps the
flow's final report reads:

    tns max -126.54
    wns max -96.03
    hold violation count 0

That is 8.3% of the period. The misses are the paths from `dpath.a_reg`
through the 16-bit ripple-carry chain of FAx1 and HAxp5 cells to the
`resp_msg` output ports, whose output delay is 20% of the period. Hold was
repaired by the flow at the fast corner and has 50 ps to spare there, so
the trial has setup misses and no hold misses. The flow took 275 s (route
93 s), 670 instances.

## Run

`build/guide/gcd.tcl` (one mode `func`, corners `slow` and `fast` on RC
corner `typ`, `rounds 2`, `setting threads 2`), started with `openroad
-no_init -exit eco.tcl`: 2 min 9 s. Round 1 found no fixable violation, but
the decision pass on its extraction found one (`resp_msg[14]`), so the run
went on with round 2 (`continue-2.log`).

Figures from the run summary (`build/guide/eco/run.txt`), on the tool's own
extraction with its 5% derate, in ps and um2:

| Figure | Start | Round 1 | Round 2 (kept) |
|---|---|---|---|
| Setup WNS, func.slow | -146.835 | -132.104 | -132.167 |
| Setup TNS, func.slow | -253.760 | -235.973 | -234.005 |
| Setup misses, func.slow | 3 | 3 | 3 |
| Setup WNS, func.fast | 414.028 | 419.606 | 419.585 |
| Hold, slew, capacitance violations | 0 | 0 | 0 |
| Standard-cell area | 41.2906 | 41.3927 | 41.4656 (+0.42%) |
| Edits | | 2 sizes, 2 moves, 1 buffer | 1 buffer |
| Reroute | | 32.3 s | 49.0 s |

    bars 2 slew,cap,hold,wns,area tns 0
    kept 2
    reason decision pass found no edit
    left setup func.slow /resp_msg[13] -78.034 0.000 wns_guard
    left setup func.slow /resp_msg[14] -23.804 0.000 other_endpoint
    left setup func.slow /resp_msg[15] -132.167 0.000 wns_guard
    blocked setup func.slow /resp_msg[14] func.slow /resp_msg[12] setup 4.176 4.500 margin
    blocked setup func.slow /resp_msg[15] func.slow /resp_msg[15] setup -136.861 -132.167 worst

Setup TNS fell by 7.8% against the half asked for, and WNS improved by
14.7 ps. The start figures are worse than the flow's (-96.03 ps) because of
the 5% derate, which the guide states. The worst path has 29 stages, most
of them FAx1 and HAxp5, which ASAP7 has in one size, and the block has no
other Vt loaded. `eco-engine -decide_only -explain` on the kept layout's
export shows every pin swap and upsize on it refused because it would make
`resp_msg[15]` itself worse:

    offer upsize output43 BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R refused slack_setup by func.slow /resp_msg[15] setup -132.167 -142.344 -132.167 worst

The engine predicted -129.049 ps for `resp_msg[15]` after round 1 and the
extraction gave -132.104 ps. The setup reroute noise of round 1 was 2.006 ps
over 92 endpoints.

A fresh OpenSTA session on `final.odb` with the run's own SPEF, the slow
Liberty, the SDC, propagated clocks and the 5% derate gave `wns max
-132.17` and `tns max -234.01` (start: -146.84 and -253.76), as in the
summary. `eco_replay` of rounds 1 and 2 on the start returned the digest of
round 2's `output` line, and the replayed database wrote a DEF identical to
that of `round-2/eco.odb`.

`eco_run -resume` with `rounds 3`, on a copy of the run folder, added round
3 (2 sizes, 2 moves): TNS -233.777 ps, WNS -132.290 ps, kept 3. It had to
use an engine built from the working tree of that time (uncommitted engine
changes), since the first attempt stopped on the older engine (below).

## What the guide lacked, and the fix

| Gap | Fix in the guide |
|---|---|
| The example built Liberty paths with `string map {C RVT_SS}` over the whole path, which rewrites every capital C in it. | `format` with `%s` in the group names. |
| "Take the lists from the flow" gave no working command, and did not say why a glob fails (ASAP7 has FAKE flop views and a second SIMPLE file at FF). | `make -f $FLOW_HOME/Makefile ... print-SLOW_LIB_FILES`, and the reason. |
| Silent on why a run goes on after a round whose report has no `fixable` line. | The decision pass on the kept layout and `continue-N.log`. |
| The run folder table lacked `decide-N/`, `continue-N.log`, `round-N/route/` and `engine.out`. | Added. |
| Silent on what a failed run leaves, and on where the engine's messages are. | Failures by step, and `engine.out`. |
| Silent on an engine older than the kit settings (`unknown setting`). | Build the engine from the same checkout and rebuild it on every change. |
| `wns_guard` blocked by the violation's own endpoint, and a FLOOR of 4.5 ps at a 5 ps margin, were not explained. | Both explained. |
| The run summary example was not taken from a run, and the time of a round was not backed by a figure. | Lines and times of this run, and the reroute time of a block of about 3,000 cells. |
| Silent on how small the area allowance is on a small block. | 1.03 um2 on 41.3 um2, and the engine log line that gives it. |
| Limits were silent on single-size cells and a one-Vt block. | Added, with this run's figures. |

Two sentences of the first draft were also dropped or corrected on
rereading, not through the trial: an unsupported remark on which hold
misses are usually blocked, and `tns_met`, which is half of the round's
starting TNS, not the start's.

## Tool failures and discrepancies

The first `eco_run -resume` stopped after 12 s, because the kit settings
and the Tcl layer of the working tree had gained `setup_joint` after the
engine was built:

    Error: resume.tcl, 3 eco_run: round 3 failed: Error: session-round-3.tcl, 3 eco_run: engine failed: eco-engine: error: .../round-3/export/design.txt:30: unknown setting 'setup_joint' (log .../round-3/engine.log) (log .../session-round-3.log)

The same on a fresh run folder (`build/guide/eco-stale`) left only
`round-0/`, `round-1/export/`, `round-1/engine.out` and the session log.
Two faults show, which were not fixed:

- An engine or export failure writes no round record, no `final.odb` and no
  `run.txt`, while ECO tool, section Rounds says that the round's input is
  kept as the result.
- The message names `round-N/engine.log`, which does not exist when the
  engine refuses its input. Its message is in `round-N/engine.out`.

The reference manual differs from the commands in three places: ECO tool,
section Commands gives `eco_replay START ROUNDDIR...` without the `-out
FILE` that the command requires, names no `-resume` option of `eco_run`,
and section Block configuration lists keys (`corners`, `liberty CORNER`,
`sdc MODE` and so on) where the file uses the commands `corner`, `mode` and
`rc_rules`. The guide gives the commands as they are.

## Not checked

The result was not judged by sign-off, and no baseline was run. The hold,
electrical and below-the-join passes had nothing to do on this block. No
macro, second mode, `typical` corner, `lef`, `rc_rules` or `-baseline` was
tried. A net marked with `set_dont_touch` was seen to reach the export as
`dont_touch,marked` with its three cells flagged, but no run was made on
that database. The guide was written from the tool's sources before the
trial, so the trial tests what the guide says more than what a reader new
to the tool would miss.
