# CI run time

`.ci/run` ran on a clean clone of commit 7fa1506 (`git clone`, fresh
`build/`, an empty HOME, `CI=true`, the machine's environment), while three
full-size flow candidates used 9 of the 15 cores. It passed in 1520 s
(25 minutes), against an aim of about 20 minutes (design-review R11).

| Part | Seconds (from the files' times and the logs) |
|---|---|
| apt, engine build and 31 unit and specification tests | 50 |
| reduced tile, stock flow (the Tcl tests ran beside it) | 788 (synth 53, floorplan 104, place 179, cts 38, route 339, finish 75) |
| one round of the tool, with the start's extraction and the decision pass | 475 (export 19.3, engine 3.4, apply 1.2, route 410, extract 1.3) |
| sign-off checks (90) and the per-scenario report (16) | 106 |
| planted faults F002, F007, F008 and F009, each caught | 110 |

```
100% tests passed, 0 tests failed out of 31
10 passed, 0 failed
check equiv pass
check frozen pass
fault F002 caught by engine
fault F007 caught by sdc
fault F008 caught by engine
fault F009 caught by engine
4 passed, 0 failed
ci: 1520 s
```

The round's figures equal those of `runs/tile-reduced.md` to the last digit,
so a round is repeatable from the same start. Most of the time goes to
detailed routing, once in the flow and once in the round, because
`detailed_route` reroutes the whole block. The constraints changed after this
run (the low-speed mode's core clock); CI after that change has not been timed.

## Second run, after the low-speed core clock and the hold pass change

A clean clone of commit 38a7f2b passed `.ci/run` in 1683 s (28 minutes),
again beside three or four full-size candidates: flow 868 s (synth 52,
floorplan 117, place 189, cts 46, route 436, finish 78), round route 404 s.
The round cleared 4 of the 53 low-speed hold misses and was kept; sign-off's
checks on its layout all pass but `slack`, and the four planted faults were
caught.

```
100% tests passed, 0 tests failed out of 31
10 passed, 0 failed
check clocks pass
check equiv pass
check frozen pass
check slack fail
4 passed, 0 failed
ci: 1683 s
```

## Third run, with routing threads from the job's core count

A clean clone of commit 440c08a passed `.ci/run` in 1501 s (25 minutes),
beside the full tile's first ECO round (7 threads), its baseline (3 threads)
and the 890 ps candidate's flow. The round's reroute now takes the job's core
count (15) instead of the kit's 4 threads: 235 s, against 404 s at 38a7f2b.
The flow took 965 s (synth 46, floorplan 109, place 192, cts 45, route 493,
finish 79), its detailed route alone 357 s. With the hold pass fixing below
the join, the round cleared 23 of the 53 low-speed misses, as in
`runs/tile-reduced.md`.

```
100% tests passed, 0 tests failed out of 32
10 passed, 0 failed
check equiv pass
check frozen pass
check slack fail
fault F002 caught by engine
fault F007 caught by sdc
fault F008 caught by engine
fault F009 caught by engine
4 passed, 0 failed
ci: 1501 s
```

## Fourth run, after the setup prediction fix

A clean clone of commit 6b0a025 passed `.ci/run` in 1519 s, beside the
890 ps candidate's ECO run (6 threads) and baseline (2 threads), the 880 ps
candidate's flow (6 cores) and a sign-off run, with a load average of 16 on
15 cores. Flow 881 s (synth 45, floorplan 115, place 179, cts 38, route
422, finish 82), round route 281 s. The round's figures equal those of the
third run (30 low-speed misses left of 53, +2.49% area), so the corrected
setup bound changed no edit on the reduced tile.

```
100% tests passed, 0 tests failed out of 32
10 passed, 0 failed
check equiv pass
check frozen pass
check slack fail
4 passed, 0 failed
ci: 1519 s
```

## Fifth run, on a quieter machine

A clean clone of commit 9d946b9 (documents and run records changed since
6b0a025) passed `.ci/run` in 1215 s, beside one full-size flow in its
single-threaded repair steps. Flow 751 s (synth 43, floorplan 94, place 162,
cts 36, route 356, finish 60), round route 187 s, the same round figures
(30 of 53 low-speed misses left). This is 15 s over the 20-minute aim.

```
100% tests passed, 0 tests failed out of 32
10 passed, 0 failed
check equiv pass
check frozen pass
4 passed, 0 failed
ci: 1215 s
```

## Sixth run, pinned to four cores beside the full-size ECO run

A clean clone of commit aac6549 (the setup trade, the side-input cap, the
settings check and the frozen start at 875 ps) passed `.ci/run` in 2007 s,
run under `taskset -c 0-3` (so `nproc` gave 4) beside the frozen tile's ECO
run (8 threads) and baseline (4 threads), with a load average of 17 on 15
cores. Flow 1230 s (synth 43, floorplan 119, place 203, cts 41, route 765,
finish 59), round route 299 s. The round's figures equal those of the
earlier runs (30 of 53 low-speed misses left per scenario), and the new
limits file passes the reduced tile's `sdc` check.

```
100% tests passed, 0 tests failed out of 35
check equiv pass
check frozen pass
check sdc pass
4 passed, 0 failed
ci: 2007 s
```

## Seventh run, after the per-edge late change

A clean clone of commit ccb2b40 (engine of 6065d6b) passed `.ci/run` in
1942 s under `taskset -c 0-4`, beside a full-size ECO run on 12 threads.
Flow 976 s (synth 52, floorplan 113, place 175, cts 44, route 582, finish
64), round route 356 s. The reduced round's figures are those of the
earlier runs (30 of 53 low-speed misses left per scenario, hold TNS
-3690 ps slow, -2265 ps fast).

```
100% tests passed, 0 tests failed out of 35
10 passed, 0 failed
4 passed, 0 failed
ci: 1942 s
```

## Eighth run, after the kept wires, the bars ranking and the side-by-side end

A clean clone of commit a3d903a passed `.ci/run` in 2206 s under
`taskset -c 10-14` (five cores), beside the 870 ps candidate's detailed
routing (five cores), a full-size ECO run (five threads) and its sign-off
judgement, with a load average near 17 on 15 cores. Flow 1086 s (synth 54,
floorplan 107, place 169, cts 41, route 624, finish 79), round route 337 s
with the wires of 2,877 untouched nets kept and DRC 0. The engine's 42
tests, the 14 Tcl test scripts, the reduced bench (pass), the judgement and
the four planted faults all passed; the judgement and the faults ran side
by side. The round kept layout 1 under the new ranking, with the same 30
low-speed misses per scenario as before. The run was not timed on a quiet
machine.

```
100% tests passed, 0 tests failed out of 42
14 passed, 0 failed
reduced bench: pass
check equiv pass
check frozen pass
check sdc pass
4 passed, 0 failed
ci: 2206 s
```

## Ninth run, at the last code change

A clean clone of commit 0ebee41 passed `.ci/run` in 2137 s under
`taskset -c 0-7` (eight cores), on a machine that ran only a short engine
decision beside it. The flow took 914 s (synth 53, floorplan 100, place
182, cts 40, route 459, finish 80), but the Tcl tests beside it took about
1,420 s and set the pace: the four new scripts (kept round, kept wires,
noise lines, port locations) run several loops and reroutes on gcd one
after the other. The round (route 285 s) and the judgement, faults and bench
side by side took the last 11 minutes. Running the Tcl scripts side by side,
which their separate work folders allow, is the next step; it was not tried.

```
100% tests passed, 0 tests failed out of 42
14 passed, 0 failed
reduced bench: pass
4 passed, 0 failed
ci: 2137 s
```

## Tenth run, with the Tcl tests and the bench beside the flow

A clean clone of commit ffa0447 passed `.ci/run` in 1076 s under
`taskset -c 0-7` (eight cores), on a new machine of the same kind, beside
the release run's flow of the full tile, which went through synthesis,
floorplan and placement and into the clock tree step meanwhile (load
average about 12 on 15 cores). The 15 Tcl scripts now run four at a time
(longest first) and took about 400 s, and sign-off's bench of the reduced
configuration ran beside them; both ended well before the flow, which took
592 s by its own summary (route 180 s), from the end of the engine's tests at about 50 s. The
round took 233 s, and the judgement and the four planted faults side by
side the last 2.5 minutes. The round's figures equal those of the earlier
runs: 30 of 556 low-speed endpoints still miss hold, every sign-off check
but `slack` passes, 180 nets rerouted, no router violation.

| Part | From the files' times |
|---|---|
| apt, engine build and 44 unit and specification tests | about 50 s |
| reduced tile, stock flow (Tcl tests and bench beside it) | 592 s |
| one round of the tool | 233 s |
| judgement and planted faults, side by side | about 150 s |

```
100% tests passed, 0 tests failed out of 44
15 passed, 0 failed
reduced bench: pass
check equiv pass
check frozen pass
check routing pass
4 passed, 0 failed
ci: 1076 s
```

This is under the aim of about 20 minutes with a full-size flow beside it.
The run was not timed on a quiet machine.

## Eleventh run, on a quiet machine

A clean clone of commit eaf8b95 (the removal delay correction merged after
v1.0) passed `.ci/run` in 885 s on all 15 cores of a machine that ran
nothing else. The engine built in about 30 s and its 45 tests took about
20 s. The 15 Tcl scripts (321 s) and the reduced bench (20 s) ended
before the flow, which took 517 s (475 s by its own summary, detailed route
143 s). The round took
187 s, and the judgement and the planted faults side by side the last
130 s. The round's figures equal those of the earlier runs (30 of 556
low-speed endpoints still miss hold, 180 nets rerouted, no router
violation, every sign-off check but `slack` passes).

```
100% tests passed, 0 tests failed out of 45
15 passed, 0 failed
reduced bench: pass
check equiv pass
check frozen pass
check routing pass
4 passed, 0 failed
ci: 885 s
```

A clean clone of 04cff1e, which changed only run records and documents
since eaf8b95, passed again in 924 s on the same quiet machine, with the
same test counts and round figures.

## With kept wires, the IHP SG13G2 tests and the reduced DMA engine

CI now builds the IHP SG13G2 gcd beside the ASAP7 one, runs 18 Tcl scripts
six at a time (the access checks on both kits and the round that drops a
refused edit among them), takes the reduced DMA engine through the stock
flow on four cores beside the reduced tile, and judges one round on each.
A clean clone of 906ceb0 passed `.ci/run` in 999 s, on a machine whose six
other cores ran the DMA engine's period search throughout, so the figure is
not that of a quiet machine. No run on a quiet machine has been made since.

```
100% tests passed, 0 tests failed out of 56
18 passed, 0 failed
reduced bench: pass
reduced dma bench: pass
fault F002 caught by engine
fault F007 caught by sdc
fault F008 caught by engine
fault F009 caught by engine
ci: 999 s
```

The slowest Tcl scripts were access_asap7 (263 s), access_ihp (233 s) and
kept_wires (200 s).

A clean clone of 8098e09, with the test `rc_scale` added, passed `.ci/run`
in 840 s, with the DMA engine's sign-off judgement running on six cores for
its first few minutes and nothing else after. The 19 Tcl scripts passed,
the 56 ctest tests passed, both reduced benches passed and the four planted
faults were caught.

```
100% tests passed, 0 tests failed out of 56
19 passed, 0 failed
reduced bench: pass
reduced dma bench: pass
ci: 840 s
```

## The DMA engine's bench runs and the capacitance rule in CI

CI now runs `tests/cases/dma/tb/early_read.sh` and `reset_faults.sh`
(`make dma-tb`) as a fifth job beside the Tcl tests, the benches and the
two flows, and fails when either fails. The reduced DMA engine's judgement
(`make dma-reduced-eco-judge`) also requires sign-off's `electrical` check
and no slew or capacitance violation in any scenario of the per-scenario
report (`JUDGE_ELECTRICAL=1` of `scripts/judge.sh`). Sign-off holds the
SRAM read-data pins to 64 fF under `[[timing.macro_pin]]` and passes
`electrical` either way, so it is the per-scenario report, made with the
tool's block configuration, that fails when the `macro_pin_cap` line is
taken out. Without that line the tool reads the Liberty's limit of A_DOUT
as 0.000 fF, and every loaded read-data pin is over it.

The bench scripts were timed alone on 180524a with these changes, each
Verilator build on 4 threads, on a machine with a load average of 4 to 6
from other work. `make ci` was then run in a copy whose other targets were
replaced by stubs, to time the job and to see the recipe fail.

| Run | Seconds |
|---|---|
| `early_read.sh` (three bench builds and runs) | 105 |
| `reset_faults.sh` (one build, three runs) | 32 |
| `make -k dma-tb` inside `make ci`, the other jobs stubbed | about 150 |
| one round of the reduced DMA engine and its judgement, 4 cores | 386 (route 202.5, sign-off about 150) |

```
early_read: pass, both early-read variants are stopped by their assertions
reset_faults: pass bus_skew
reset_faults: pass sys_skew
reset_faults: pass bus_late
```

With `capture <= first && read_enable` planted in the copy's
`dma_sram.sv`, the same stubbed `make ci` stopped with `Error 1` before
the judgement:

```
early_read: FAIL, the unchanged RTL fails the run, see .../dma-tb/early_read/clean.log
reset_faults: FAIL bus_skew: Aborting...
reset_faults: FAIL sys_skew: Aborting...
reset_faults: FAIL bus_late: Aborting...
```

The round and its judgement were run once with the `macro_pin_cap` line of
`tests/cases/dma/eco/dma.tcl` taken out and once with it in place, on the
reduced start built from 180524a. Both rounds made the same 8 delay cells
and measured the same setup figures.

| Figure | Without `macro_pin_cap` | With it |
|---|---|---|
| sign-off `electrical` | pass ("80 listed macro pins are held to the SDC's limits") | pass |
| per-scenario capacitance violations, func.slow and func.fast | 32 and 32 | 0 and 0 |
| per-scenario slew violations | 0 and 0 | 0 and 0 |
| judgement | fails (`judge: func.slow cap_violations 32`) | passes |

The job adds about 150 s of four build threads in the first minutes of CI,
while the reduced tile's flow (517 s in the eleventh run) sets the
pace, and the judgement's new requirements add no tool run. CI is expected
to stay near its 840 s, but `.ci/run` has not been run on a clean clone
with these changes.

## With the stubs, the route check and the bench runs, beside the release run

`.ci/run` on clean clones, each with an empty HOME:

| Clone | Beside it | Result | Time |
|---|---|---|---|
| f9bfa3c | the DMA engine's second start (6 cores) and the release run's tile and drop flows (12 cores) | pass | 1471 s |
| 3ede061 | the release run's baselines, ECO loops and judgements on all 15 cores | pass | 1453 s |

At 3ede061 CI ran 58 of 58 ctest tests, 25 of 25 Tcl scripts (the route
check among them), both benches, the DMA engine's early-read and
reset-fault runs, both reduced blocks through the flow and one round, the
four planted faults, and the DMA engine's judgement with the electrical
check and the per-scenario slew and capacitance rule. The round's route
check took 174 s on the reduced DMA engine on 3 threads beside other work
(a check of the reduced tile, 16.6 s), since check_drc covers its whole
sparse die. Neither run was on a quiet machine, so the 20-minute aim is
not shown met by a measurement here: both runs shared the machine with
more than its cores of other work. The last quiet run, at 8098e09, took
840 s, before the bench runs, the stubs and the route check were added.

## A quiet clean clone at e8330a8

`.ci/run` on a clean clone of e8330a8 (whose tests are those of 3ede061;
only this record differs), with an empty HOME and nothing else running on
the machine's 15 cores, passed in 1193 s, 7 s inside the 20-minute aim. It
ran 58 of 58 ctest tests, 25 of 25 Tcl scripts, both benches, the DMA
engine's early-read and reset-fault runs, both reduced blocks through the
flow and one round, the four planted faults, and the reduced DMA engine's
judgement with the electrical check.

The reduced DMA engine sets the pace, from the log's file times:

| Step | Start | End | Time |
|---|---|---|---|
| apt-get and engine build, tests, benches | 10:27:33 | 10:28:20 | 47 s |
| reduced DMA engine through the stock flow | 10:28:20 | 10:41:06 | 766 s |
| its round: apply, reroute, extraction | 10:41:17 | 10:43:37 | 140 s |
| its route check (check_drc in a fresh session) | 10:43:38 | 10:44:44 | 66 s |
| its decision pass and export | 10:44:44 | 10:44:59 | 15 s |
| sign-off's judgement (routing check 140 s of it) | 10:44:59 | 10:47:30 | 151 s |

The reduced tile, the Tcl tests (done at 10:34:49) and the planted faults
(done at 10:45:31) ran beside it and end before it. The margin is small:
a faster CI would come from the reduced DMA engine's flow, which is most of
the time, or from a judgement that leaves out sign-off's routing check,
which the route check does not replace.

## After the reset mend

The mended RTL and its tests changed CI: the benches outside sign-off
(`make dma-tb`) now also run the gate-level reset-skew scripts of the
reduced tile, the drop's core and the reduced DMA engine, and the reduced
DMA engine's flow repairs with full global routes (`grt_repair.tcl`).

| Clean clone | Beside it | Result |
|---|---|---|
| 756dd85 | three full-size flows, one diagnostic route | failed: the reduced DMA engine's flow stopped with GRT-0116 at the stock incremental route after repair; every test, bench and script before it passed |
| ab15ef0 (full routes in the reduced flow) | three full-size flows and ECO runs, CI at nice 5 | passed in 2861 s |
| 8b46deb | one ECO run of the drop on 5 threads | passed in 1248 s; the reduced DMA engine's flow 722 s (route 561 s), its round's route 121 s and route check 34 s |
| 5f7d888 | nothing | passed in 1105 s, 95 s inside the 20-minute aim; the reduced DMA engine's flow 636 s (route 512 s), its round's route 103 s and route check 25 s; 58 of 58 ctest tests, every Tcl script, both benches and the 51 reset-skew runs passed |

The quiet run is faster than the last one at e8330a8 (1193 s), because
the reduced DMA engine's flow with full routes after repair took 636 s
against 766 s there.

## After the descriptor access fix

The descriptor access fix (4937adf) adds `tb/desc_latency.sh` to
`make dma-tb`, one more Verilator build of the DMA bench (about 50 s on 4
threads) beside the reduced tile's flow, and changes the reduced DMA
engine's netlist and so its layout.

| Clean clone | Beside it | Result |
|---|---|---|
| 5f8d398 | two full-size drop flows, CI at nice 19 | failed in 990 s: the reduced DMA engine's flow stopped with GRT-0183 in the stock antenna repair after detailed routing; the 58 ctest tests, 25 of 25 Tcl scripts, both benches, desc_latency, early_read, reset_faults and every reset-skew run passed |
| afdbfda (that repair skipped in the reduced flow) | two or three full-size drop flows and trial flows of the reduced DMA engine, CI at nice 19 | passed in 2024 s |

The time of the passing run was taken on a machine with every core in use
by other flows, so it does not show whether CI meets its 20-minute aim; no
quiet run was made after the fix.

## After the handshake mend

CI on main at 604b6d0, run after the stop that landed it, passed in
1364 s; its machine load is not on record. The handshake mend (ac1a323)
adds `tb/reset_drop.sh` to `make dma-tb`, one more Verilator build of the
DMA bench with two short runs, beside the reduced tile's flow, and changes
the reduced DMA engine's netlist and so its layout.

| Clean clone | Beside it | Result |
|---|---|---|
| 3be3b99 | nothing (load average 0.6 at the start) | passed in 1231 s: 58 of 58 ctest tests, 25 of 25 Tcl scripts, both benches, early_read, reset_faults, desc_latency, reset_drop at 7.5 and 7.75 ns and every reset-skew run passed; the four active fault rows were caught; the reduced DMA engine's flow took 744 s (detailed and global routing 466 s) |

The quiet run is 31 s over the 20-minute aim (about 1200 s), against
1105 s at 5f7d888; the reduced DMA engine's flow on its new netlist
(744 s against 636 s) sets the pace, ahead of its round and judgement.
