# ECO engine: prediction and repair on routed blocks

These runs measured the engine's predicted slack against the slack after
reroute and re-extraction (`slack` lines of each round record) and led to the
changes described in the engine manual, sections Timing, Selection and Passes.
Each round used 4 cores.

## Unchecked limits

The reduced tile's first probe left `left cap func.fast _4203_/Y inf 46.080`
and upsized the inverter three times in round 1. The export gives `inf` for
the load of a pin that OpenSTA does not check (the clock-mux select, held
constant by case analysis), and the engine read that as an infinite load
against its own Liberty limit. A pin with a limit record now takes its limits
from the export alone. On the same export the engine makes no edit and leaves
nothing.

## Hold predictions on gcd

Round 1 on the gcd example predicted +70.8 ps at `ctrl.state.out[1]/D` (fast)
and +71.8 ps (slow) where +37.9 and +6.8 ps were measured. OpenSTA's path
after the round shows why:

```
            8.474    0.089   85.733 ^ _356_/A1 (AOI21x1_ASAP7_75t_R)
   0.652    6.269    6.730   92.463 v _356_/Y (AOI21x1_ASAP7_75t_R)
            6.271    0.050   92.514 v ctrl.state.out[1]$_DFF_P_/D (DFFHQx4_ASAP7_75t_R)
                             37.861   slack (MET)
```

The delay went on the reset input of `_356_`, and once that branch was late
enough the other input (+38.0 ps fast, +7.2 ps slow) set the slack. The engine
credited the whole delay to every pin whose slack matched. Two smaller causes
added to it: early delays used the Liberty pin capacitance where OpenSTA takes
the low end of `rise_capacitance_range` (0.696 fF against 0.415 fF behind a new
HB1xp67, which made its early delay 13.1 ps against 12.1 ps before derating),
and a full adder's first arc stood for all of its conditional arcs (0.8 ps
predicted, 5.5 ps measured for 0.2 fF more load).
The five new hold misses of that round were endpoints already between +0.1
and +0.25 ps that no fix could reach (area_budget and no_site on gcd), moved
by 0.3 to 0.45 ps of reroute noise.

## Setup repair

The reduced tile has no setup miss, so a round was run with an 80 ps faster
core clock (`TILE_CORE_PERIOD=630`) on an earlier round's layout (start
`build/engine2/run-3/round-1/eco.odb`), which gives 51 failing endpoints and
a slow-corner WNS of -52.8 ps. With the gains counted over all endpoints but
the losses still carried in full, the setup pass judged 1,200 candidates and
took 29. Most refusals were `slack_setup`, where the larger input pin of a
faster cell slows a shared driver and every failing endpoint behind it loses
up to its 0.5 ps allowance, and `slack_hold`, where the same cell is on a
low-speed hold miss. A later arrival is now carried only as far as it stays
the latest input of each cell, which took the `slack_setup` refusals of Vt
swaps from 216 to 65. The engine before these changes predicted a TNS of
-1118.7 ps on the same export (46 setup edits) and was not taken through a
round.

## Results

| Run | Engine | Violations start / after | Setup TNS start / after (ps) | Setup WNS start / after (ps) | Worst optimistic error, setup / hold (ps) |
|---|---|---|---|---|---|
| gcd, round 1 | before | 2 / 5 | -30887 / -30912 | -837.3 / -836.7 | -6.5 / -64.9 |
| gcd, round 1 | after | 2 / 0 | -30887 / -30828 | -837.3 / -829.0 | -1.3 / -0.8 |
| reduced tile, round 1 | before (`build/eco/reduced`) | 174 / 166 | 0 / 0 | 18.6 / 15.9 | -3.4 / -1.1 |
| reduced tile, round 1 | after (`build/engine2/run-7`) | 174 / 106 | 0 / 0 | 17.5 / 16.1 | -2.2 / -3.8 |
| reduced tile at 630 ps | after (`build/engine2/run-6`) | 106 / 100 | -1547.6 / -540.2 | -52.8 / -51.6 | -4.4 / -4.6 |

The two reduced-tile rows start from two builds of the same flow, which
differ by 1 ps of setup WNS. Reroute noise on untouched endpoints (95th percentile) was 0.4 to 0.6 ps for
setup and 0.1 to 0.3 ps for hold in the tile rounds. In `run-7`, 4 of 296
touched setup slacks and 2 of 346 touched hold slacks came out more than 2 ps
below their prediction, the worst by 3.8 ps, inside the 5 ps margin. The
engine takes 3.5 s on the reduced tile and 15 to 30 s on two synthetic
45,000-cell exports with four scenarios.

## Left open

The reduced tile cannot clear hold within its allowance. At the fast corner
of the low-speed mode the 49 `request_fifo.read_data` endpoints miss by 65
to 79 ps, four synchronizer inputs by 98 to 111 ps and the 34 bus outputs by
24 to 57 ps. The engine puts that at 22.0 um2 of delay cells against 10.2 um2
left of 3% of 407 um2, so it takes the smaller misses first: the bus outputs
are cleared, and the read data bank and the synchronizers (53 misses per
low-speed scenario) stay. In the 630 ps run the hold reserve took the whole
allowance, so no setup upsize was possible and the 14 failing multiplier and
accumulator endpoints were left `area_budget`. The full tile was not run.
The `run-6` start carried earlier edits, so that run is no replay of a flow
start, and it used the engine before its last change to the bookkeeping of
later arrivals, which only made the accepted edits' predictions more
pessimistic.
