Bars
====

A run is judged on the kept round's database after sign-off has extracted
it afresh, by tools that share no code with the engine. ``signoff run
CONFIG --only CHECKS`` runs the sign-off checks named below. The project
script ``scripts/scenario_report.sh`` reads sign-off's parasitics into a
fresh OpenSTA session for each mode and corner of the block configuration
and writes setup WNS and TNS, hold WNS and TNS and the counts of setup,
hold, max slew, max capacitance and max fanout violations, one line for each
scenario. It is the only source of per-scenario TNS, which sign-off does not
give. Each bar applies in every mode.

Start and baseline
------------------

The start is the routed database that the stock flow gives with its own
repair steps on, at the recorded period, with its sources, settings and
database frozen. Its figures are recorded before the tool is run on it, by
the same checks and script as the result.

The baseline is the start taken through the same apply, reroute and
extraction with an empty change list (``eco_run -baseline``, run beside
round 1). The router moves unedited nets, so the baseline shows what the
reroute alone does. Setup TNS, WNS and area are compared with the start.
The other violation counts are compared with the baseline.

The bars
--------

===========================================  ==========  ======================================================
Bar                                          Against     Measured by
===========================================  ==========  ======================================================
Max slew and max capacitance violations are  none        The ``electrical`` check, and the slew and capacitance
zero, apart from listed cases, at every                  counts of the scenario report.
corner.
Hold violations are zero, apart from listed  none        Hold WNS and count in the scenario report, and the
cases, at every corner.                                  hold items of the ``slack`` check.
Setup TNS at the slow corner is at most      start       Setup TNS and WNS at the slow corner in the scenario
half of the start's, and WNS there is no                 report.
worse.
Standard-cell area is at most 3% above the   start       The ``cell_area_um2`` figure of the ``placement``
start's.                                                 check.
Other violation counts are no worse.         baseline    The other counts of the scenario report (setup at the
                                                         fast corner, fanout), the recovery, removal and
                                                         pulse-width items of the ``slack`` check, and the
                                                         ``router_violations`` figure.
Placement is legal.                          none        The ``placement`` check.
No new DRC or routing violation.             baseline    The ``routing`` check (the router's rules run afresh,
                                                         opens and shorts).
Logic is equal to the synthesized netlist.   none        The ``equiv`` check, and the ``frozen`` check set to
                                                         keep logic, ports and the clock tree of the start,
                                                         which allows only sizes, buffers and swaps of like
                                                         pins.
The decision pass (export and engine,        none        The step times in each round record on the full tile,
without the reroute) takes under 15 minutes              for each round and for the final decision pass.
on the tile.
===========================================  ==========  ======================================================

The ``electrical`` and ``slack`` checks belong to the ``timing`` group,
which also holds the ``sdc`` check (the 5% derates, early and late) and the
``corners`` check (a slow corner with maximum RC and a fast one with minimum
RC). So ``--only timing,placement,routing,equiv,frozen`` covers all bars but
TNS and the decision time.

A listed case is a violation left in the final report with one of the
reasons ``no_site``, ``no_tracks``, ``area_budget``, ``dont_touch``,
``macro_limited``, ``setup_guard`` or ``best_size``. A violation left as
``fixable`` is not a listed case, and its bar is missed.

The ``slack`` check fails while any setup endpoint stays negative, which
the setup bar allows, so the setup bar is read from the scenario report.
The setup endpoints left negative, and the listed cases, stand in
sign-off's pending list with their reasons.

Release run
-----------

``make release`` (``scripts/release.sh``) rebuilds the compute tile, its
netlist drop and the DMA engine from committed files, each in a folder of
its own under ``build/release``. The three blocks run side by side, and
each keeps a third of the cores from its flow to its judgement. A block
goes through these stages in order:

==============  ==============================================================
Stage           Work
==============  ==============================================================
flow            The stock flow at the recorded period (``scripts/flow.sh``).
figures         The start figures (``scripts/start_figures.sh``).
check           The start against its manifest. A start whose database alone
                differs passes when its figures are within the tolerances of
                ``scripts/start_check.py`` of the recorded ones
                (``start_figures.txt`` of the block's case).
baseline        The baseline on a third of the block's cores.
eco             ``RELEASE_ROUNDS`` rounds of the tool on the other two thirds.
judge_baseline  Sign-off's judgement of the baseline (``scripts/judge.sh``).
judge           Sign-off's judgement of the ECO result.
clock_wires     The clock wires of the ECO result against the start.
==============  ==============================================================

The tile's and the drop's baselines run beside their ECO loops. The DMA
engine's baseline ends before its ECO loop starts, and its judgement runs
beside the loop. The engine is built once, before the blocks. A failed
stage stops its own block, and the others go on. The run then ends with a
non-zero status, and ``summary.txt`` gives each block's state, start check,
judgements and clock-wire comparison. The seconds of every finished stage
are added to ``stage_seconds.txt``.

A stage is skipped when its stamp (``STAGE.done`` in the block's folder)
holds its key. The key covers the content of the committed files that the
stage reads and the key of the stage whose result it reads, so an edit of
any other file redoes nothing, and a path of a key that is not a committed
file stops the run.

=======================  ======================================================
Stage                    Files in the key
=======================  ======================================================
engine                   ``src``, ``tcl``, ``kits``, ``CMakeLists.txt``
flow                     The block's ``rtl``, ``sdc`` and ``flow`` folders and
                         ``period.txt`` (the drop's with the tile's),
                         ``scripts/flow.sh``, the stock flow's Makefile,
                         scripts and kit platform, and the OpenROAD and Yosys
                         versions
figures                  ``scripts/start_figures.sh`` and the scripts it runs,
                         ``tcl/eco/util.tcl`` and ``config.tcl``, the block's
                         ``eco`` folder and kit settings, the start's sign-off
                         configuration and the sign-off version
check                    The manifest, the recorded start figures,
                         ``scripts/manifest.sh`` and ``scripts/start_check.py``
baseline, eco            The block's ``eco`` folder and ``scripts/eco_tile.sh``
                         or ``eco_dma.sh``, and for eco the round count
judge_baseline, judge    The ECO sign-off configuration, ``scripts/judge.sh``,
                         ``scripts/scenario_report.*`` and the sign-off version
clock_wires              ``scripts/clock_wires.sh`` and ``clock_wires.py``
=======================  ======================================================

A sign-off configuration counts with the limits file it includes and the
files it names (constraints, macro models, the design file and its
sources). The bench, model and specification that a design file names are
left out, because they serve checks that no stage of the release runs.
With ``RELEASE_DRY=1`` the script prints every stage's key and command, or
that it was done before, and runs nothing.

Hold area on the tile
---------------------

The low-speed mode puts the core on the bus clock through the clock mux,
so the crossings from bus to core become synchronous paths. The core's
branch of the clock passes the mux and the larger core tree, so it reaches
the core registers later than the bus branch reaches the FIFO storage, and
the bus-to-core endpoints miss hold at the fast corner by about that skew.
They are the core-side request register (49 bits) and the first stages of
the pointer synchronizers, about 56 endpoints. The budget below is sized
for 64. The miss is taken as 150 ps, the figure of the design review (R9),
until the start database gives the measured one.

The delays are the kit's Liberty tables for the RVT cells, the slowest Vt
at the fast corner, read at an input slew of 20 ps and a load of 1.44 fF
(one HB4xp67 input and a short wire). The fast-corner figures are from
``asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz`` and the slow-corner figures
from ``asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz``, both from the
``cell_rise`` and ``cell_fall`` tables (template ``delay_template_7x7_x1``,
index_1 = 20, index_2 = 1.44). Hold gains the smaller of the rise and fall
delay, less the 5% early derate. Setup pays the larger, plus the 5% late
derate.

==============  ==========  ===========  ============  ============  ==========
Cell (RVT)      Area, um2   FF rise/     Hold gain,    Hold per      SS late
                            fall, ps     ps            area, ps/um2  cost, ps
==============  ==========  ===========  ============  ============  ==========
BUFx2           0.0729      17.1 / 18.2  16.3          223           34.6
HB1xp67         0.05832     20.4 / 21.2  19.4          332           41.8
HB2xp67         0.0729      28.4 / 30.9  27.0          371           64.4
HB3xp67         0.08748     36.5 / 41.0  34.6          396           89.7
HB4xp67         0.10206     45.1 / 52.3  42.8          420           117.2
==============  ==========  ===========  ============  ============  ==========

Each endpoint needs 150 + 5 = 155 ps with the ASAP7 hold margin. Four
HB4xp67 give 4 x 42.8 = 171 ps in 4 x 0.10206 = 0.408 um2, so the bank of 64
needs 64 x 0.408 = 26.1 um2. BUFx2 alone would need ten cells an endpoint
(0.729 um2), 46.7 um2 for the bank, and more cells than one chain may hold.

The plan put the tile at about 5,000 um2 of standard cells; the 910 ps
candidate had 4,095 um2 after its clock tree (8,223 um2 with the twelve
SRAMs), which gives an allowance of 123 um2. At the planned size the
allowance is
0.03 x 5,000 = 150 um2, of which round 1 may spend 150 - 0.005 x 5,000 =
125 um2. The bank takes 21% of that, and leaves 99 um2 in round 1 and 25 um2
more from round 2 for setup and electrical edits. The smallest region is
50 rows of 0.27 um, 13.5 um a side, or 182 um2 of sites. At 65% utilization
its budget is min(0.5 x 35%, 85% - 65%) x 182 = 31.9 um2, so the whole bank
fits in the budget of one region, and the reach window of an endpoint
touches up to four.

Setup room in the main mode bounds where the delay may go. There the same
pins lie on the bus-to-core crossing, which the tile's constraints bound by
one core period without clock latency. The chain of four cells with the
least setup cost that gives 155 ps is three HB4xp67 and one HB2xp67, which
costs 3 x 117.2 + 64.4 = 416 ps at the slow corner. It fits where the path's
own slow-corner delay (clock to output, read mux, wire and the register's
setup time) is under the period less 5 + 416 ps, which at the 830 to 910 ps
of the candidate periods leaves 409 to 489 ps. Each ps of setup room that
such a path leaves buys between 0.37 ps (HB4xp67) and 0.47 ps (BUFx2) of
hold.

Measured figures replace the estimate as they come. On the full tile's
clock-tree database at 910 ps (placement parasitics, fast corner) the
worst bus-to-core hold slack is -136 ps and the hold TNS -5293 ps
(``runs/tile-period-search.md``). On the reduced tile the slow corner misses
by more than the fast one (-192 against -111 ps), and its 53 endpoints need
about 22 um2, or 0.41 um2 each, which puts the full tile's bank at about
23 um2, within the estimate above.

The estimate holds where one chain at the register serves an endpoint. The
FIFO read-data registers take their hold fix below the read pointer's join,
one chain on each word input, so a bit of the eight-word request FIFO costs
up to eight chains. On the 870 ps candidate the whole bank of 56 endpoints
cleared with 533 delay cells, in a round that added 54.3 um2 with its setup
edits; on the 890 ps candidate 679 delay cells left 8 of them (7 after a
second round), for want of sites and region budget around the request FIFO
(``runs/tile-full-870.md``, ``runs/tile-full-890.md``). On the frozen tile
at 875 ps, 323 delay cells cleared all 56 in round 1, in a round that added
34.6 um2 with its setup edits (``runs/tile-full.md``). On the release tile
at 870 ps and 65% utilization, 378 delay cells cleared all 56 in round 1,
in a round that added 35.2 um2 with its setup edits and buffer removals
(``runs/release.md``).
