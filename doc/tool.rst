ECO tool
========

The ECO tool takes a block that the stock flow has placed, routed and
extracted, and returns local edits that clear max slew, max capacitance and
hold violations and cut setup TNS in all modes and at all corners at once.
It has two parts. A Tcl package runs inside OpenROAD, where it exports the
design and the timing of each scenario (one mode at one corner) and later
applies the edits, reroutes the nets they touch and extracts again. The
engine, ``eco-engine``, is a separate C++ program that reads the export and
makes the decisions. The two parts exchange files only, in the formats given
in Data formats, so a decision pass can be repeated from its export folder
and a change list can be replayed on a clean copy of the block.

The edits are cell swaps within an equivalence class (a new size, a new Vt
or both), new buffers, delay cells, pin swaps on symmetric inputs, and
neighbours moved to make room for a swap. A fix is made only where the block
has room for it. The engine places each new or grown cell on exact legal
sites, checks for spare tracks along its new wires and keeps to an area
budget for each region of the floorplan and for the block. OpenROAD serves
as timer, database, placement checker and router. The engine knows a kit
from its Liberty files and settings and knows no block by name.

Rounds
------

The tool works in rounds, each of which starts from a routed and extracted
database and ends with a new one.

1. Export. ``eco_export`` writes the design part. The timing of each
   scenario is written by a child ``openroad -exit`` session of its own,
   all started side by side. Each child reads the round's database, the
   corner's Liberty files and SPEF and the mode's SDC, propagates the clocks
   and runs ``eco_export_timing``.
2. Decide. ``eco-engine`` reads the export folder and writes the change list
   and the report of what it leaves.
3. Apply. ``eco_apply`` checks the whole list against a copy of the netlist
   and site map. Only then does it open the incremental global route, remove
   fillers where cells land or move, apply the edits in list order, check the
   placement of the edited cells and restore the fillers.
4. Route. ``eco_route`` destroys the wires of the touched nets, closes the
   incremental global route and runs detailed route. If detailed route stops
   with DRT-1231 on a pin without access, the wires of the nets it names are
   destroyed as well and detailed route runs once more. Those nets are
   written to the round record, so a replay repeats the step.
5. Write and extract. The result is written as ``round-N/eco.odb`` and the
   parasitics of each RC corner are extracted into ``round-N/``.

A round never overwrites its input. If a step fails, the round's input is
kept as the result and the message names the failed step.

Each round is judged on its fresh extraction, not on the engine's
prediction, because the router also moves nets that no edit touched. The
next export compares the engine's predicted slack with the measured one.
On endpoints that no edit touched, the 95th percentile of the absolute
difference is the round's reroute noise, and the next round's setup and
hold margins are raised to it (``noise_setup`` and ``noise_hold`` in the
design part). The area allowance is counted against the start across all
rounds, as given in Engine, section Area.

Stop rule and the kept round
----------------------------

The loop stops when the engine's report shows all bars met, when a round
makes no edit, or after the round limit (``rounds``, default 4).

The kept round is then chosen by the bars, as measured on each round's
extraction. It is the round with the fewest slew, capacitance and hold
violations over all scenarios, then the smallest setup TNS, then the least
added area. A decision pass (``eco-engine
-decide_only``) runs on the kept round's extraction, and its report is the
run's final list of reasons, so the reasons describe the layout that is
handed back. If that pass reports a violation as ``fixable`` and the round
limit is not reached, the loop continues from the kept round's layout.
Otherwise the run ends, the kept round's database is written as
``final.odb`` in the run folder, and each missed bar is named in the run
summary.

Commands
--------

``source tcl/eco/eco.tcl`` inside ``openroad`` defines the commands.

=============================================  ===========================  ======================================================
Command                                        Runs in                      Action
=============================================  ===========================  ======================================================
``eco_config FILE``                            OpenROAD                     Reads a block configuration.
``eco_export DIR``                             OpenROAD                     Writes ``DIR/design.txt`` for the database in memory.
``eco_export_timing DIR -mode M -corner C``    OpenROAD, a session of its   Writes ``DIR/timing/M.C.txt`` with OpenSTA's per-pin
                                               own for each scenario        slacks, arrivals, slews and limits.
``eco-engine DIR -out LIST``                   shell                        Decides the edits and writes the change list and
                                                                            the report.
``eco_apply LIST``                             OpenROAD                     Checks the whole list, then applies it.
``eco_route``                                  OpenROAD                     Reroutes the touched nets.
``eco_extract DIR``                            OpenROAD                     Extracts each RC corner into ``DIR/CORNER.spef``.
``eco_run``                                    OpenROAD                     Runs the loop for the configuration read last.
``eco_replay START ROUNDDIR...``               OpenROAD                     Replays the given rounds on a clean copy of START.
=============================================  ===========================  ======================================================

With ``-baseline``, ``eco_run`` takes the start through one round with an
empty change list, which gives the baseline defined in Bars.

Each command checks its arguments and stops with a message that names the
missing file, the bad line or the failed step. Outputs are written under a
temporary name and renamed, so a failed command leaves no half-written file.

``eco_apply`` checks, before it changes anything, the header and design
name, the digest against the database, each instance, net, pin and master
that the list names, the new names that must not exist yet, and the
legality of the end state with each line's effect taken in list order (no
overlap, on rows and sites, inside the core, off blockages). A failure names
the list line, and the database in memory is left as it was.

``eco-engine`` takes these options:

=================  ===========================================================
Option             Meaning
=================  ===========================================================
``DIR``            The export folder.
``-out LIST``      The change list to write.
``-report FILE``   The report of the violations left, with their reasons.
``-decide_only``   Write no edits. A violation for which an edit was found is
                   reported with the reason ``fixable``.
``-threads N``     Threads for evaluating edits whose cones and driver nets
                   do not overlap.
``-log FILE``      Time of each phase, and for each pass and kind of edit the
                   candidates judged, accepted and refused, by reason.
=================  ===========================================================

It exits with 0 on success. On bad input it exits with 2, prints one line
``eco-engine: error: FILE:LINE: message`` and writes no output file. The
checks on its input are given in Engine, section Input checks.

Block configuration
-------------------

A block configuration is a Tcl file read by ``eco_config``. It holds
everything that belongs to the block. Kit settings do not go in it.

=====================  =========================================================
Key                    Value
=====================  =========================================================
``database``           The routed start database.
``lef``                LEF files to read first, where the database has none.
``corners``            Corner names, each with its role, ``slow`` or ``fast``.
``liberty CORNER``     Liberty files of the corner, standard cells and macros.
``rc CORNER``          The kit's RC corner whose extraction rules the corner
                       uses.
``modes``              Mode names. The first is the main mode.
``sdc MODE``           SDC files of the mode.
``vars MODE``          Tcl and environment variables set before the mode's SDC
                       is read (the tile's ``TILE_MODE``, for example).
``clock_ports``        Clock source ports, from which the clock nets are
                       traced.
``kit``                The kit settings file.
``engine``             Path of ``eco-engine``.
``rounds``             Round limit, default 4.
``run_dir``            The run folder.
``settings``           Overrides of engine settings as key and value pairs
                       (margins, reach and so on).
=====================  =========================================================

Kit settings
------------

The kit settings are in ``kits/asap7.tcl`` and ``kits/ihp-sg13g2.tcl``. The
keys that reach the engine, with their ASAP7 defaults, are listed in Data
formats, section Design part, and the margins of both kits in Engine,
section Acceptance. IHP SG13G2 has one Vt, so the engine makes no Vt swap
there. The kit file also holds:

====================  ==========================================================
Key                   Value
====================  ==========================================================
``wire_res``          Wire resistance that the engine uses for a net with no
                      extracted RC, ohm/um.
``wire_cap``          Wire capacitance for the same nets, fF/um. On ASAP7
                      both are the platform's signal wire RC.
``fillers``           Filler masters, restored after each apply.
``rcx``               Extraction rules for each RC corner of the kit (one set
                      on ASAP7, minimum and maximum on IHP SG13G2).
====================  ==========================================================

On ASAP7 the HB delay cells are on the stock flow's dont-use list. The tool
may place them, so the kit's ``dont_use`` setting for the engine leaves
them out.

Run folder
----------

=========================  =====================================================
File                       Contents
=========================  =====================================================
``round-N/``               The round's export folder, change list and report.
``round-N/eco.odb``        The round's database.
``round-N/CORNER.spef``    The round's parasitics for each RC corner.
``round-N/round.txt``      The round record.
``final.odb``              The kept round's database.
``run.txt``                The run summary.
=========================  =====================================================

The round record, whose format is given in Data formats, section Round
record, holds the input database and its digest, the change list, the nets
routed again after a DRT-1231 stop, the time of each step, the predicted
and measured slack of each touched endpoint in each scenario, edit counts by
kind and area by region. The run summary gives each round's violation
counts, setup WNS and TNS per scenario, area spent and reroute noise, the
kept round, the counts of the final reasons and the bars missed.

Replay
------

``eco_replay`` applies each round's change list to a clean copy of the
start in round order and repeats that round's ``drt1231`` step, with the
router settings of the run. The result must have the netlist and placement
of the last round replayed, and so the same design digest, and the same
routing. Each list carries the digest of the design it was made against, so
a list given out of order or for another database is refused before
anything changes.
