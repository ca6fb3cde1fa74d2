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
4. Route. ``eco_route`` checks the pin access of the edited cells against
   the wires of the other nets, destroys the wires of the touched nets and of
   the nets that the check releases, closes the incremental global route,
   marks the wires to keep (section Kept wires) and runs detailed route. If detailed route stops with DRT-1231 on a pin
   without access, the wires of the nets it names are destroyed as well and
   detailed route runs once more. Those nets are written to the round
   record, so a replay repeats the step.
5. Write and check. The result is written as ``round-N/eco.odb``, and
   ``check_drc`` runs on it in a session of its own (section Route check).
6. Extract. The parasitics of each RC corner are extracted into
   ``round-N/``.

A round never overwrites its input. If a step of a round, the engine among
them, or the export of the last layout fails, ``eco_run`` copies that
round's input to ``final.odb`` as the result, writes the run summary
(``run.txt``) of the layouts judged so far with the failure as its reason,
and stops with the message ``ROUND failed and layout N is kept: CAUSE``,
where ROUND is ``round N`` or ``export of layout N``. Where the start itself
was never exported, no summary can be written and the message says so. The
engine's own words are in ``engine.out`` beside its log, and the message
names that file. A step that fails on objects that belong to edits is
handled first as given in section Refused edits.

Each round runs in an OpenROAD session of its own, started by the session
of ``eco_run``, which reads the results from the round's files. The reason
is given in section Kept wires.

Each round is judged on its fresh extraction, not on the engine's
prediction, because the reroute also changes the coupling of nets that no
edit touched. The
next export compares the engine's predicted slack with the measured one.
On endpoints that no edit touched, the 95th percentile of the absolute
difference is the round's reroute noise, and the next round's setup and
hold margins are raised to it (``noise_setup`` and ``noise_hold`` in the
design part). An endpoint in the fan-out cone of an accepted edit counts as
touched even where the engine predicted no change for it (``reach`` lines,
Data formats, section Report), because an upsize can speed up paths that the
engine's bounded credit does not follow. The area allowance is counted
against the start across all rounds, as given in Engine, section Area.

Refused edits
-------------

Four steps can fail on named objects: the pin access check before the
reroute (on an instance), ``check_placement`` (on instances), detailed
route when the nets named by DRT-1231 still fail after the second route,
and the route check after the database is written (on an instance or a
net).
The step then leaves the objects in ``::eco::refusal`` as items ``{STEP KIND
NAME}``, where KIND is ``inst`` or ``net``, and the round drops the edits
that own them. An edit owns an instance that it adds, resizes, moves, swaps
pins on or removes. It owns a net that it creates or whose connections it
changes, and every net with a pin on a cell that it adds, resizes or moves.

Every edit that depends on a dropped edit is dropped as well, and so on
down the list. An edit depends on an earlier one when it names a cell or
net that the earlier edit creates, edits a cell that the earlier edit
edits, names a pin that the earlier edit moved to another net, or lands on
sites that the earlier edit vacated by a move, a resize or a removal. The
list is followed in order on the netlist and placement of the round's
export, so no object needs to be looked up in the changed database.

The rest of the list is then applied again on the round's input, read
afresh in a new OpenROAD session (``session-round-N-2.log`` in the run
folder). The first application left the database changed, and the router
keeps wires only in the first detailed route of a session. The second
application uses the round's export and change list as they are, with no
new export and no new engine run, and routes in ``round-N/route-2``.
Steps that both applications time are recorded the second time with the
suffix ``_2`` (``apply_2``, ``route_2``).

The round fails whole only when the second application fails too, or when
none of the named objects belongs to an edit, in which case the message
names them. Where every edit is dropped, nothing is applied again and the
round ends as a round with no edit.

The round record gives one ``dropped`` line for each dropped edit, with
the step and the object that it refused, or ``depends`` and the edit that
it depends on, and ``attempts`` with the number of applications. Every
later export of the run carries a ``refused`` record for each edit that an
earlier round dropped, before its ``end`` line, so the engine does not
offer the edit again. The decision pass on the kept layout may read an
export that was written before the drop. It then reads a copy of that
export's design part with the missing records added, in
``decide-N/export`` beside the same timing files.

Kept wires
----------

The repair passes of detailed route rip up and reroute nets near their
markers, and these include nets that no edit touched, clock nets among them.
To avoid this, the wires of nets outside the reroute set get the wire type
FIXED before detailed route. The reroute set is the edited nets (the nets
that the edits create or whose pins they change, and every signal net of a
resized or moved cell), the nets that the access check releases (below),
and for the second attempt after a DRT-1231 stop also the nets it names.
The kit setting ``reroute_keep`` says which nets are marked:

==============  ===============================================================
Value           Nets marked
==============  ===============================================================
``all``         Every net that has a wire and is not in the reroute set.
``dont_touch``  The clock and dont-touch nets among them, which are the nets
                that the design part flags ``clock`` or ``dont_touch``. This
                is the kits' setting.
``none``        None.
==============  ===============================================================

After detailed route, and also after a failed one, every marked net gets its
previous wire type back, so the database written differs from an unmarked
run only in the routing.

The router takes the type of a wire from the wire's first path, not from the
net, so each marked wire is encoded again with FIXED paths and is checked to
be otherwise unchanged. The router also reads the wires once in an OpenROAD
session and keeps its own copy, in which a net read as FIXED stays fixed.
Wires can therefore be kept only in the first detailed route of a session.
``eco_route`` refuses a later one unless ``reroute_keep`` is ``none``. For
this reason each round of ``eco_run`` runs in a session of its own, and
``eco_replay`` replays the rounds before the last in another session. Other
commands that read the design into the router, such as ``check_drc``, count
as well. ``eco_route`` cannot see them beforehand, but a kept wire that comes
back from detailed route with paths other than FIXED was written anew by the
router, and ``eco_route`` then fails.

If detailed route fails or leaves unrouted nets while wires are kept, the
round fails with a message that gives the number of kept nets. A DRT-1231
stop that names a kept net fails the round too, because the router cannot
route that net again in the session. There is no fallback to an unmarked
route.

The router does not count every spacing rule between a new wire and a kept
one. On the full tile, with every wire kept, it reported no violation while
sign-off found four M2 markers (corner spacing and end-of-line keep-out)
between rerouted and kept signal wires (runs/kept-wires.md). The kits
therefore keep the clock and dont-touch wires only.

Pin access check
~~~~~~~~~~~~~~~~

A kept wire cannot move out of the way of a new pin. A new or resized cell
may bring a pin or obstruction shape under it, and a wire on the first
routing layer may cover every via position of a new pin, which the router
then reports as a short it cannot repair or as a pin without access
(DRT-1231). ``eco_route`` therefore checks the pin access of every cell that
the change list adds, resizes or moves, at its new place and with its new
master. The check runs after ``eco_apply`` has made the edits and restored
the fillers, and before any wire is destroyed or the incremental global
route is closed, so a refusal leaves every wire in place. Three layers count, each with its
minimum spacing from the technology: the pin layer (the lowest routing
layer), the cut layer above it and the routing layer above that.

===========  ==========  ==========  ==========
Kit          Pin layer   Cut layer   Route layer
===========  ==========  ==========  ==========
ASAP7        M1          V1          M2
IHP SG13G2   Metal1      Via1        Metal2
===========  ==========  ==========  ==========

The via between the pin layer and the route layer is the first via of the
technology marked DEFAULT between them (``VIA12`` on ASAP7, ``Via1_XX`` on
IHP SG13G2), or the first via between them where none is marked.

Only the wires that the reroute keeps can block a pin, since the router
may rip up the others. The check therefore reads the nets that
``reroute_keep`` marks and the special wires of the supply nets, and with
``none`` the supply wires alone.

A net outside the edited set is near a cell when the box of its wire comes
within the largest spacing of the three layers plus the largest extent of
that via from its centre. Only near nets are decoded, and only their shapes
within that distance of a cell are written. Supply rails and their vias
count as shapes of their dont-touch nets. A via with several cuts, such as
the via arrays of the ASAP7 rails, gives one box per layer, the bounding
box of its cuts.

``eco_route`` writes the cells, the nets on their pins and the near shapes
to ``access.txt`` in its folder, runs ``eco-engine -access access.txt
access-result.txt`` with the engine of the block configuration, and reads
the result (Data formats, section Access check). The geometry is given in
Engine, section Pin access.

===========  ====================================  ==================================
Result       Condition                             Action
===========  ====================================  ==================================
Released     A net that is not dont-touch          The net's wire is destroyed and the
             overlaps a shape of the cell,         net joins the reroute set. It is
             widened by the layer spacing, or      returned under ``released`` and
             blocks an access point of one of      written to the round record.
             its pins.
Refused      A dont-touch net (clock, macro pin,   The access step fails and names
             supply or marked) overlaps a shape    each refused instance, pin and net.
             of the cell, or the dont-touch
             shapes alone block every access
             point of a pin.
===========  ====================================  ==================================

A dont-touch net is never released. The engine applies the same rule to its
own placements from the ``kept_shape`` records of the export and refuses
such an edit with the reason ``dont_touch``, so a refusal in the reroute
means that the export and the database disagree. The round then drops the
edit that owns the refused instance (section Rounds).

A replay passes the nets that the round released with ``-release NETS``.
The check still runs, and ``eco_route`` fails when it releases another set,
because the replayed routing would then differ from the round's.

Refused objects
~~~~~~~~~~~~~~~

A step that fails on named objects leaves them in ``::eco::refusal``, a list
of ``{STEP KIND NAME}`` items, for the round to drop the edits that own
them. ``eco_apply`` clears the list when it starts.

====================  ====  ==========================================================
STEP                  KIND  Named when
====================  ====  ==========================================================
``access``            inst  The access check refuses a pin or shape of the instance.
``check_placement``   inst  The placement checker's marker report names the instance.
                            Both cells of an overlap are named.
``detailed_route``    net   The second detailed route after a DRT-1231 stop stops
                            again with DRT-1231 on the net, or the first names a net
                            whose wire was kept.
``route_check``       inst  A ``check_drc`` marker joins a routed net to another net
                            or shape, and the instance is the edited cell with the
                            routed net's pin nearest the marker.
``route_check``       net   As above, where no edited cell has a pin on the routed
                            net.
====================  ====  ==========================================================

Other failures leave the list empty.

Route results
~~~~~~~~~~~~~

``eco_route`` records the wire codes of every net outside the edited set
before the check and compares them after detailed route and the restoring
of the wire types. It returns a dict:

================  ===========================================================
Key               Value
================  ===========================================================
``drt1231``       Nets destroyed and routed again after a DRT-1231 stop.
``violations``    Number of router markers in ``drc.rpt``.
``nets``          Number of touched nets of the change lists applied.
``edited_nets``   Number of those nets present in the database, whose wires
                  the reroute made anew.
``kept``          Number of nets whose wires were marked FIXED.
``released``      Nets released by the access check, sorted.
``changed_nets``  Nets outside the edited and released sets whose wire codes
                  differ after the route, sorted. The DRT-1231 nets are among
                  them.
``routed``        The edited nets present in the database and the released
                  nets, sorted.
``cells``         The cells that the change lists added, resized or moved.
================  ===========================================================

The round record gives ``kept`` as ``kept_wires`` and the other counts and
lists under their own names (Data formats, section Round record).

Route check
~~~~~~~~~~~

Detailed route does not count a short or spacing marker between a new
wire and a FIXED one, and it may take a pin access point under a kept wire
that the access check left open. On the DMA engine's second start it drew
a new Metal2 net over a kept clock wire and reported no violation, while
sign-off's routing check found the short (runs/dma-start2.md, section The
short). The router also keeps its own copy of the design for the rest of
the session, in which the kept nets stay FIXED. After the round's database
is written, ``eco_run`` therefore runs ``eco_check_route`` on it in a new
OpenROAD session (``route/check_drc.tcl`` and ``check_drc.log``). The
command runs ``check_drc`` on the whole die and writes ``check_drc.rpt``
and the marker count ``check_drc.count``.

``check_drc`` works in tiles of 7 by 7 gcells. The routed gcells of the
DMA engine give tiles of about 50 um, on which the check did not finish
within 3 minutes with 2 threads. The session sets gcells of 29/7 um, which
brings the check to 90 s with 4 threads on the round-1 database of the DMA
engine's second start. It writes no database, so the changed grid is not
kept.

The session of ``eco_run`` reads the report back. Each marker is sorted by
the nets that its sources name, where a routed net is one of ``routed``
(section Route results):

==============================  ==============================================
Marker names                    Action
==============================  ==============================================
A routed net and any other      The step fails and names the owner of each
source                          routed net in ``::eco::refusal``, so the
                                round drops the owning edit (section Refused
                                edits).
Routed nets only                Counted. The router counts these as well.
No routed net, and a net in     The round fails, because no edit owns the
``changed_nets``                marker.
No routed net and no changed    Counted. The marker lies on wires that the
net                             round did not touch and was in its input.
==============================  ==============================================

A missing count file, a report line that is not part of a marker, a marker
without a box or a number of markers other than the count fails the step.
A replay does not run the check.

Stop rule and the kept round
----------------------------

The loop stops when the engine's report shows all bars met, when a round
makes no edit, or after the round limit (``rounds``, default 4).

The kept round is then chosen by the bars, measured on each layout's
extraction with the figures that its export gives. Layout 0 is the start,
and a slow scenario is one whose corner has the slow role.

==========  ===================================================================
Bar         Met when
==========  ===================================================================
``slew``    No scenario has a max slew violation.
``cap``     No scenario has a max capacitance violation.
``hold``    No scenario has a hold violation.
``tns``     In each slow scenario, setup TNS is at most half the start's. A
            scenario whose start TNS is 0 needs 0.
``wns``     In each slow scenario, setup WNS (the worst negative slack, 0 where
            every endpoint passes) is no worse than the start's.
``area``    The area added since the start is at most ``area_allowance``
            times the start's cell area.
==========  ===================================================================

A bar that the start meets and a layout misses is broken by that layout.
Layouts are compared by the number of bars they break, then by the number
of bars they miss, then by the slew, capacitance and hold violations over
all scenarios, then by setup TNS over the slow scenarios and last by the
added area. A full tie keeps the earlier layout. A round that makes WNS
worse than the start's is therefore never kept over a layout that keeps it,
whatever its violation counts. A decision pass (``eco-engine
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
``eco_route``                                  OpenROAD                     Checks pin access and reroutes the touched nets.
``eco_extract DIR``                            OpenROAD                     Extracts each RC corner into ``DIR/CORNER.spef``.
``eco_run [-baseline | -resume]``              OpenROAD                     Runs the loop for the configuration read last.
``eco_replay START ROUNDDIR... -out FILE``     OpenROAD                     Replays the given rounds on a clean copy of START
                                                                            and writes the result to FILE.
=============================================  ===========================  ======================================================

With ``-baseline``, ``eco_run`` takes the start through one round with an
empty change list, which gives the baseline defined in Bars. With
``-resume`` it goes on from the last round that wrote both its database and
its round record, and starts afresh when there is none. The ``rounds``
setting then counts from round 1, so a run of two rounds that is resumed
with ``rounds 4`` adds rounds 3 and 4.

Each command checks its arguments and stops with a message that names the
missing file, the bad line or the failed step. Outputs are written under a
temporary name and renamed, so a failed command leaves no half-written file.

``eco_apply`` checks, before it changes anything, the header and design
name, the digest against the database, each instance, net, pin and master
that the list names, the new names that must not exist yet, and the
legality of the end state with each line's effect taken in list order (no
overlap, on rows and sites, inside the core, off blockages). A failure names
the list line, and the database in memory is left as it was. An ``unbuffer``
line needs a buffer that is neither dont-touch nor fixed, input and output
nets that are signal nets with no port, macro pin, clock or dont_touch mark,
an output net with no other driver and at least one load, and no later line
that names the buffer or its output net.

``eco-engine`` takes these options:

================== ==========================================================
Option             Meaning
================== ==========================================================
``DIR``            The export folder.
``-out LIST``      The change list to write.
``-report FILE``   The report of the violations left, with their reasons.
``-decide_only``   Write no edits. A violation for which an edit was found is
                   reported with the reason ``fixable``.
``-threads N``     Threads for reading the Liberty, SPEF and timing files.
``-time_budget S`` Seconds of decisions, after which every violation not yet
                   worked on is left as ``fixable`` (default 300).
``-log FILE``      Time of each phase, for each pass and kind of edit the
                   candidates judged, accepted and refused, by reason, and
                   ``refusals`` lines that count the refused edits by pass,
                   reason and, for a refusal on slack, the rule, whether the
                   endpoint that refused passed or failed, and its corner.
``-explain FILE``  The setup pass's account of its first endpoints, worst
                   first (Data formats, section Explain log).
``-explain_count`` How many endpoints ``-explain`` covers (default 20).
``-access IN OUT`` Instead of a decision pass, the pin access check of the
                   cells in IN (Engine, section Pin access), with the result
                   written to OUT. It takes no other option.
================== ==========================================================

It exits with 0 on success. On bad input it exits with 2, prints one line
``eco-engine: error: FILE:LINE: message`` and writes no output file. The
checks on its input are given in Engine, section Input checks. The access
check exits with 0 whenever it has run, also when it refuses cells.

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

A timing session holds one scenario. Before the mode's SDC is sourced, the
export sets ``ECO_CORNER`` to the corner's name and ``ECO_ROLE`` to its role
(``slow`` or ``fast``), each both as a global Tcl variable and as an
environment variable. They are set after the mode's own variables, so a mode
cannot change them. Constraints that differ by corner can take their figures
from them, as the DMA engine's do for the bus clock's lag (DMA engine,
section Constraints). ``scripts/scenario_report.sh`` sets the same two
variables in each of its sessions.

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
``reroute_keep``      The wires that detailed route must keep, ``all``,
                      ``dont_touch`` or ``none`` (section Kept wires). Both
                      kits set ``dont_touch``. ``eco_config`` refuses any
                      other value.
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
``round-N/route/``         The access check's input and result (``access.txt``,
                           ``access-result.txt``), the router's log and its
                           marker report (``drc.rpt``).
``final.odb``              The kept round's database.
``run.txt``                The run summary.
``session-NAME.log``       The log of a round's own session (``round-N``), of
                           the second application of its list
                           (``round-N-2``) or of the export of the last
                           layout (``decide-N``).
=========================  =====================================================

The round record, whose format is given in Data formats, section Round
record, holds the input database and its digest, the change list, the nets
routed again after a DRT-1231 stop, the time of each step, the predicted
and measured slack of each touched endpoint in each scenario, edit counts by
kind, area by region and the number of nets whose wires were kept. It also
gives the nets that the edits rerouted, the nets that the access check
released, the other nets whose wires the reroute changed, the dropped edits
and the number of applications. The edit counts and areas cover the edits
that were applied. The run summary gives each round's violation counts,
setup WNS and TNS per scenario, area spent and reroute noise, the bars that
each layout meets, misses and breaks, the kept round and the counts of the
final reasons.

Replay
------

``eco_replay`` applies each round's change list to a clean copy of the
start in round order and repeats that round's ``drt1231`` step, with the
router settings of the run. It leaves out the edits that the round record
drops and passes the recorded ``released`` nets to
``eco_route -release``, which fails when its own access check releases
other nets. A round whose edits were all dropped leaves the design as it
was. Before anything changes, each round record is checked against its
list, and the replay stops when a ``dropped`` line names an edit that is
not in the list or names one twice, gives an unknown step, or depends on an
edit that is not dropped above it, or when ``attempts 2`` comes with no
dropped edit. It marks the kept wires through the same ``eco_route`` code,
so ``reroute_keep`` must be the run's. Where the round record has a
``kept_wires`` line, the replay stops with a message unless its own reroute
kept as many nets. The rounds before the last are replayed in
another session, which writes ``replay-ROUNDDIR.odb`` beside the output
(ROUNDDIR being the last of them), so that each round's detailed route is
the first of its session. The result must have the netlist and placement
of the last round replayed, and so the same design digest, and the same
routing. Each list carries the digest of the design it was made against, so
a list given out of order or for another database is refused before
anything changes.
