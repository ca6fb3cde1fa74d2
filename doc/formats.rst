Data formats
============

The Tcl layer and the engine meet only through the files below. Every file
is plain text, one record a line, with fields separated by spaces. A line
that starts with ``#`` is a comment. The first line names the format and its
version, and a reader refuses a file whose first line or version it does not
know, a record it does not know, or a record with the wrong number of fields.

Units are fixed for every kit. Times are in ps, capacitances in fF, areas in
um2 and coordinates in database units (DBU), whose size the design part
gives. A value with no limit, or a slack with no constrained path, is written
``inf``.

Names are the flat names of the database. An instance name may contain
``/``, a pin of a cell never does, so an instance pin is written ``INST/PIN``
and split at the last ``/``. A top-level port is written ``/PORT``.

Export folder
-------------

``eco_export DIR`` writes ``DIR/design.txt``, and ``eco_export_timing DIR
-mode M -corner C`` writes ``DIR/timing/M.C.txt``. The engine reads the folder
and nothing else, apart from the Liberty and SPEF files that the timing files
name.

Design part
~~~~~~~~~~~

``design.txt`` starts with ``eco-design 1``. Its records:

============================================  ===========================================================
Record                                        Meaning
============================================  ===========================================================
``design NAME``                               Top block name.
``digest HEX``                                SHA-256 of the canonical netlist and placement (below).
``dbu N``                                     DBU per um.
``die X0 Y0 X1 Y1``                           Die box.
``core X0 Y0 X1 Y1``                          Core box.
``start_area A``                              Standard-cell area of the start database, um2.
``spent_area A``                              Standard-cell area added by earlier rounds, um2.
``round N``                                   Round that this export starts (1 for the start).
``set KEY VALUE...``                          Kit setting or limit (table below).
``master NAME CLASS W H``                     Every master of the database's libraries; W, H in DBU.
                                              CLASS is ``core``, ``tap``, ``filler``, ``decap``,
                                              ``tie``, ``block`` or ``other``.
``row NAME SITE X Y ORIENT COUNT STEP``       A placement row: origin, site count and site step (DBU).
``site NAME W H``                             A site of the rows, DBU.
``inst NAME MASTER X Y ORIENT STATUS FLAGS``  Every instance. STATUS is ``placed``, ``fixed``,
                                              ``firm`` or ``locked``. FLAGS is ``-`` or a
                                              comma list of ``dont_touch``, ``physical``.
``port NAME DIR NET``                         A top-level port (``input``, ``output``, ``inout``).
``port_at NAME X Y``                          Centre of the box of the port's first pin, DBU. It
                                              follows the ``port`` record of each port whose pin
                                              is placed, and is absent otherwise.
``net NAME KIND FLAGS``                       Every net. KIND is ``signal``, ``clock``, ``power``
                                              or ``ground``. FLAGS is ``-`` or a comma list of
                                              ``dont_touch``, ``macro_pin``, ``marked``.
``conn NET INST/PIN``                         A connection of an instance pin or port to a net.
``blockage X0 Y0 X1 Y1 KIND``                 A placement blockage: KIND ``hard``, ``halo``
                                              (around a macro) and ``keepout`` (pin access
                                              of a macro) are closed to new cells, ``soft``
                                              is open to them.
``layer NAME INDEX DIR PITCH``                A routing layer, DIR ``h`` or ``v``, pitch in DBU.
``gcell_x X0 X1 ... XN``                      Global-routing grid lines in x, DBU.
``gcell_y Y0 Y1 ... YN``                      Global-routing grid lines in y, DBU.
``gcell LAYER IX IY CAPACITY USAGE``          Tracks of one layer in one grid cell: how many the
                                              cell offers and how many routed wires take.
``access_layer ROLE NAME SPACING``            One of the three layers of pin access (below): ROLE
                                              ``pin``, ``cut`` or ``route``, the layer's name and its
                                              minimum spacing, DBU.
``access_via ROLE X0 Y0 X1 Y1``               One box of the default via from the pin layer to the
                                              route layer on the layer of ROLE, relative to the
                                              via's centre, DBU. Three records, one per role.
``master_shape MASTER PIN ROLE X0 Y0 X1 Y1``  A shape of a core master on an access layer, in the
                                              master's own frame (R0, origin at its lower left
                                              corner), DBU. PIN is ``-`` for an obstruction. Supply
                                              pins are left out.
``kept_shape NET ROLE X0 Y0 X1 Y1``           A wire segment or a via box of a dont_touch net on an
                                              access layer, special wires of supply nets included,
                                              DBU.
``refused EDIT_LINE...``                      An edit that an earlier round dropped (Round record),
                                              as its change list line without the edit number.
                                              The engine does not offer it again.
``end``                                       Last line; a file without it is incomplete.
============================================  ===========================================================

The access layers are the lowest routing layer of the technology, which
holds the cells' pins (``pin``, M1 on ASAP7 and Metal1 on IHP SG13G2), the
cut layer above it (``cut``) and the routing layer above that (``route``).
``access_*`` and ``master_shape`` records come before the first ``inst``
record, ``kept_shape`` and ``refused`` records after the last ``conn``
record.

A ``refused`` edit is matched by kind: ``size`` on its instance and master,
``buffer`` and ``delay`` on their master, input net and the set of loads
(the new names are not compared), ``swap_pins`` on its instance and pins,
and ``unbuffer`` on its instance. A ``move`` line is never refused alone.

A ``port_at`` record must come after the ``port`` record of its port, and a
port has at most one. The engine takes a port without ``port_at`` as having
no location (Engine, section Timing).

A net is ``clock`` when it belongs to a clock network, traced from each clock
source port through buffers, inverters, clock gates and the clock mux to the
clock pins of registers and macros. ``dont_touch`` is set on every clock net,
every net with a pin on a macro (``macro_pin``), the supply nets and every net
or cell marked dont_touch in the database (``marked``). An instance is
``dont_touch`` when it is marked in the database or has a pin on a
dont_touch net. ``physical`` marks tap, filler, decap and tie cells and
anything else with no signal pin.

The digest is taken over this text, built from the database with fillers and
decaps left out: one line ``NAME MASTER X Y ORIENT`` for each instance in
sorted order, then one line ``NET: PIN PIN ...`` for each net in sorted order
with its pins sorted. Export and apply compute it with the same procedure.

Settings (``set`` records) come from the kit settings and the block
configuration:

=====================  ===================================================  ===========================
Key                    Value                                                ASAP7 default
=====================  ===================================================  ===========================
``buffers``            buffer masters the engine may add                    BUFx2 to BUFx12f, each Vt
``delay_cells``        delay masters, densest first                         HB4xp67 to HB1xp67, each Vt
``inverters``          inverter masters                                     INVx1 to INVx13
``vt``                 ``NAME PATTERN`` pairs, slowest Vt first              R, L, SL by name suffix
``dont_use``           patterns of masters the engine never places
``margin_setup``       setup margin, ps                                     5
``margin_hold``        hold margin, ps                                      5
``margin_slew``        slew margin, share of the limit                      0.05
``margin_cap``         capacitance margin, share of the limit               0.05
``derate``             early and late timing derate, share of the delay     0.05
``reach_rows``         reach of a new or grown cell, in row heights          10
``region_rows``        least side of a region, in row heights               50
``region_share``       share of a region's free area that edits may use     0.5
``region_util``        utilization that no region may pass                  0.85
``area_allowance``     share of the start's cell area that edits may add    0.03
``area_reserve``       share held back in round 1                           0.005
``max_moves``          neighbours that one edit may move                    4
``min_gain``           least improvement that an edit must bring, ps        0.5
``setup_trade``        1 lets the setup pass trade failing setup slacks     1
``setup_rebuffer``     1 offers sink groups by distance and sized buffers   0
``setup_pairs``        1 judges a refused edit with a lift of the endpoint  0
                       that refused it
``setup_joint``        1 judges a refused upsize with a faster driver       0
``setup_unbuffer``     1 offers the removal of buffers on the setup path,   1
                       0 turns it off (no other value is accepted)
``reconverge``         1 takes setup changes through the fan-out cone by    1
                       arrival order (Engine, section Timing)
``noise_setup``        setup reroute noise measured in the last round, ps   0
``noise_hold``         hold reroute noise measured in the last round, ps    0
``noise_slew``         slew reroute noise measured in the last round,       0
                       share of the limit
``noise_cap``          capacitance reroute noise measured in the last       0
                       round, share of the limit
``wire_res``           resistance of a new wire, ohm/um                     from the platform's RC
``wire_cap``           capacitance of a new wire, fF/um                     from the platform's RC
=====================  ===================================================  ===========================

Timing part
~~~~~~~~~~~

One file for each scenario (one mode at one corner), written by its own
OpenROAD session with that corner's Liberty and SPEF and that mode's SDC,
clocks propagated. It starts with ``eco-timing 1``. Its records:

=======================================  =====================================================
Record                                   Meaning
=======================================  =====================================================
``design NAME``, ``digest HEX``          As in the design part; the engine refuses a mismatch.
``mode M``, ``corner C``                 The scenario.
``role R``                               ``slow`` or ``fast`` (``typical`` is not exported).
``liberty PATH``                         Each Liberty file loaded, in load order.
``spef PATH``                            The parasitics read for this corner.
``clock NAME PERIOD``                    Each clock of the mode, ps.
``pin P SR SF HR HF AR AF SLR SLF``      Every pin of a signal net: setup slack rise and fall,
                                         hold slack rise and fall, late arrival rise and fall
                                         (with the late derate), slew rise and fall (late).
``limit P MAXSLEW CAP MAXCAP FO MAXFO``  Every pin with a limit: the slew limit that applies, the
                                         load on a driver pin and its limit, fanout and its
                                         limit (``inf`` where none applies).
``endpoint P KIND``                      A timing endpoint: KIND is ``setup``, ``hold`` or
                                         ``both``. Its ``pin`` slacks are the endpoint's.
``launch P CLOCK...``                    The clocks of the mode that reach a register's clock
                                         pin P, by name. A register without one launches
                                         paths whose arrivals the engine does not compare.
``end``                                  Last line.
=======================================  =====================================================

Slacks are OpenSTA's own per-pin figures (the worst path through the pin, or
the endpoint's own at an endpoint), which already carry exceptions, case
analysis, multicycle paths and clock latency. The engine never reads an SDC.

Access check
------------

After the edits are applied and before the reroute, ``eco_route`` writes
``access.txt`` in its folder and runs ``eco-engine -access access.txt
access-result.txt``. The input starts with ``eco-access 1``, carries the
``dbu``, ``access_layer`` and ``access_via`` records of the design part, and
the ``master`` and ``master_shape`` records of the masters it names, and
then:

=============================================  =====================================================
Record                                         Meaning
=============================================  =====================================================
``cell INST MASTER X Y ORIENT``                A new, resized or moved cell as it is placed now.
``pin_net INST PIN NET``                       The net on a signal pin of such a cell.
``shape NET FLAG ROLE X0 Y0 X1 Y1``            A wire segment or via box, on an access layer, of a
                                               net that no edit touched, near one of the cells.
                                               FLAG is ``dont_touch`` or ``-``.
``end``                                        Last line.
=============================================  =====================================================

The result starts with ``eco-access-result 1``:

=============================================  =====================================================
Record                                         Meaning
=============================================  =====================================================
``release NET INST PIN WHY``                   An untouched net that is not dont_touch and that
                                               overlaps a shape of the cell (WHY ``overlap``) or
                                               blocks an access point of the pin (``access``).
                                               The first cell and pin found are named.
``refuse INST PIN NET WHY``                    A dont_touch net that overlaps a new shape of the
                                               cell (``overlap``) or blocks every access point of
                                               the pin (``access``). PIN is ``-`` for an
                                               obstruction.
``end COUNT``                                  Last line: the number of records above.
=============================================  =====================================================

The geometry is that of Engine, section Pin access. A ``refuse`` record
fails the pin access step of the round on the instance it names.

Change list
-----------

The engine writes one list for a round. It starts with a header:

.. code-block:: text

   eco-changes 1
   design tile_top
   digest 9c4e...e1
   round 2

The digest is the design part's: the list applies only to the netlist and
placement it was made against. Each edit is one or more lines that start
with its number (``e1``, ``e2``, ...). Locations are a cell's origin in DBU.

=========================================================  ==========================================================
Line                                                       Edit
=========================================================  ==========================================================
``eN size INST MASTER``                                    New master of the same class (size, Vt or both).
``eN move INST X Y ORIENT``                                A neighbour moved for edit N, or the resized cell itself
                                                           (Engine, section Room for an edit); listed before its
                                                           edit.
``eN buffer NEW MASTER X Y ORIENT NET NEWNET LOAD...``     New buffer: input on NET, output on the new net NEWNET,
                                                           which takes the listed loads from NET (but see below
                                                           for a port among the loads).
``eN delay NEW MASTER X Y ORIENT NET NEWNET LOAD...``      A delay cell, written as a buffer.
``eN swap_pins INST PIN PIN``                              Exchange of the nets on two symmetric inputs.
``eN unbuffer INST``                                       Removal of a buffer. The loads of its output net move to
                                                           its input net, and the buffer and its output net are
                                                           deleted.
``end COUNT``                                              Last line: the number of edits.
=========================================================  ==========================================================

Where the loads of a buffer or delay cell include a top-level port, the
port keeps its net, because the netlist writer names a port's net after the
port: the driver and the loads that are not listed move to NEWNET, the new
cell's input goes on NEWNET and its output on NET. The connections are the
same as in the ordinary case, with the two net names exchanged.

New instances are named ``eco_r<round>_<n>`` and new nets
``eco_r<round>_<n>_net``, so the same export gives the same list.

Report
------

The engine's report of what it leaves starts with ``eco-report 1`` and the
design and round. Each violation left after the pass is one line:

.. code-block:: text

   left KIND SCENARIO OBJECT VALUE LIMIT REASON

KIND is ``slew``, ``cap``, ``fanout``, ``hold`` or ``setup``; SCENARIO is
``MODE.CORNER``; OBJECT is the pin; VALUE is the slack, slew, load or fanout
and LIMIT its limit. The reasons are those of the acceptance and room rules
(doc/engine.rst). A ``left`` line with the reason ``other_endpoint`` or
``wns_guard`` is followed by the endpoint that refused the edits:

.. code-block:: text

   blocked KIND SCENARIO OBJECT BY_SCENARIO BY_PIN BY_KIND SLACK FLOOR RULE

The first three fields repeat the ``left`` line. BY_KIND is ``setup`` or
``hold``, SLACK is the refusing endpoint's predicted slack had the edit gone
in, FLOOR is the least slack that the rule allowed it, and RULE is
``margin`` (rule 2) or ``worst`` (rule 3).

The engine's own prediction follows for each endpoint
and scenario whose predicted slack an accepted edit changed, as ``predict
SCENARIO PIN KIND SLACK`` (KIND ``setup`` or ``hold``), and the round record compares it with the next extraction.
An endpoint in the fan-out cone of an accepted edit's delay change whose
predicted slack did not move is listed as ``reach SCENARIO PIN KIND``. The
engine credits a gain only as far as the side inputs of the cells on the way
allow, so such an endpoint can gain in the extraction although its predicted
slack stays. The
report ends with ``summary`` lines (counts, WNS and TNS per scenario, area
spent, and ``summary access_check on`` or ``off`` for the check of Engine,
section Pin access) and ``end``. The edits are counted as ``summary edits N`` and, for
each kind made, ``summary edits_KIND N`` with KIND ``size``, ``buffer``,
``delay``, ``swap_pins`` or ``unbuffer``. A removal counts its area as
negative in ``area_added``.

Explain log
-----------

``eco-engine -explain FILE`` writes the setup pass's account of its first
endpoints (``-explain_count``, default 20), worst first, as the pass meets
them. It starts with ``eco-explain 1`` and ends with ``end``:

===================================================  ======================================================
Record                                               Meaning
===================================================  ======================================================
``endpoint PIN SCENARIO slack S``                    An endpoint, with its worst slow scenario and slack.
``stage INST MASTER vt V fanout F arrival A``        One stage of its worst path, from the launch onward:
``cell C wire W slack S``                            the Vt group (0 is the slowest), the sinks on the
                                                     output net, the late arrival at the output, the
                                                     cell delay from the critical input (``-`` at a
                                                     register), the wire delay to the next stage and the
                                                     output's setup slack, all from the exported timing.
``offer EDIT good gain G area A``                    An edit offered on the path that met the rules.
``offer EDIT refused REASON``                        An edit refused. For a refusal on slack, ``by``
``[by SCENARIO PIN KIND BEFORE NOW FLOOR RULE]``     names the endpoint that refused, its slack before
                                                     and after, the least slack the rule allowed and the
                                                     rule.
``result PIN slack S reason R``                      The endpoint's slack and reason after the pass.
``refusals PASS REASON [RULE STATE ROLE] COUNT``     Refused edits over the whole run, by pass and
                                                     reason, and for slack by rule (``margin``,
                                                     ``worst``), state of the refusing endpoint
                                                     (``passing``, ``failing``) and corner role.
===================================================  ======================================================

EDIT is the kind (``vt``, ``upsize``, ``downsize``, ``swap_pins``,
``buffer``, ``unbuffer``) followed by the instance and its old and new
master, the two pins, the net, cell count and cell and the number of loads,
or for ``unbuffer`` the buffer, its master and the number of loads that
move.

Round record
------------

Every round writes ``round.txt`` beside its database. It starts with
``eco-round 1`` and ends with ``end``:

==========================================  =========================================================
Record                                      Meaning
==========================================  =========================================================
``round N``                                 The round.
``input PATH DIGEST``                       The database the round started from.
``output PATH DIGEST``                      The database it wrote.
``changes PATH``, ``report PATH``           The change list and the engine's report.
``drt1231 NET...``                          Nets destroyed and routed again after a DRT-1231 stop.
``step NAME SECONDS``                       Time of each step (export, engine, apply, route, route_check, extract).
``edits KIND COUNT``                        Edits by kind.
``area REGION UM2``                         Area added in one region (column and row of the grid).
``area_total START ADDED``                  Start cell area and area added by the round.
``drc COUNT``                               Router markers after the reroute.
``kept_wires COUNT``                        Nets whose wires the reroute kept FIXED (ECO tool,
                                            section Kept wires).
``route_check MARKERS ROUTED``              Markers that ``check_drc`` found on the written
                                            database, and those of them that name routed nets
                                            only (ECO tool, section Route check).
``edited_nets COUNT``                       Nets whose wires the edits destroyed and the reroute
                                            made anew.
``released NET...``                         Untouched nets released by the access check and
                                            rerouted with the edited nets, in sorted order.
``changed_nets COUNT [NET...]``             Nets outside the two sets above whose wires the
                                            reroute changed, with their names when there are 20
                                            or fewer.
``dropped EDIT STEP OBJECT``                An edit dropped after step STEP (``access``,
                                            ``check_placement``, ``detailed_route`` or
                                            ``route_check``) refused
                                            OBJECT, or because it depends on a dropped edit
                                            (STEP ``depends`` and OBJECT the edit it depends on).
``attempts N``                              Applications of the change list in the round, 1 or 2.
``noise KIND P95 COUNT``                    Reroute noise of the round and the number of pins it
                                            was taken over (KIND ``setup``, ``hold``, ``slew`` or
                                            ``cap``, below).
``slack SCENARIO PIN KIND PRED MEAS``       Predicted and measured slack of a touched endpoint.
``failed MESSAGE``                          The step that failed; the round's input is kept.
==========================================  =========================================================

The setup and hold noise is the 95th percentile of the absolute difference
between predicted and measured slack, in ps, on the endpoints that no edit
touched. An endpoint counts as touched when the report has a ``predict`` or
``reach`` line for it in any scenario. The slew and capacitance noise is
taken at the slow corners over the signal nets that no edit touched, which are those with no pin on a cell
that the change list adds, resizes, moves or swaps pins on. For each pin of
such a net with a finite slew limit, the slew (the larger of rise and fall)
of the export that started the round is compared with that of the export of
the round's extraction, and the absolute difference is divided by the slew
limit of the first export. A pin counts once, with its largest share over
the slow scenarios, and the slew noise is the 95th percentile of these
shares. The capacitance noise is the same over the drivers of those nets,
with the driver's load and its capacitance limit. Both are shares of the
limit, not ps or fF.

A replay reads the change list and the ``drt1231``, ``kept_wires``,
``released`` and ``dropped`` lines. It leaves out the dropped edits, releases
the recorded nets and fails when its own access check releases others. The digest also
covers supply connections, which ``design.txt`` leaves out, so it is
computed by the Tcl layer alone and copied by the engine.

Run summary
-----------

``eco_run`` writes ``run.txt`` in the run folder. It starts with
``eco-run 1`` and the design, then gives one ``layout N violations V
setup_tns T setup_wns W area A`` line for the start (0) and each round,
each followed by a ``bars N MET MISSED BROKEN`` line and by ``scenario N
MODE.CORNER slew S cap C hold H tns T wns W`` lines per scenario, the ``step``, ``edits`` and ``failed`` lines of each round
prefixed by ``round N``, ``kept N`` with its ``reason``, the ``left`` and ``blocked``
lines of the decision pass on the kept round, and ``end``. Hold counts
cover every corner.

In a ``bars`` line, MET and MISSED are comma lists of the bars ``slew``,
``cap``, ``hold``, ``tns``, ``wns`` and ``area`` that the layout meets and
misses, in that order, or ``-`` when a list is empty. BROKEN is the number
of bars that the start meets and the layout misses. The bars and the
ranking that uses them are given in ECO tool, section Stop rule and the
kept round.

Conventions
-----------

Orientations use the database's names (``R0``, ``MX``, ``MY``, ``R180``).
``gcell_x`` and ``gcell_y`` end with the die edge. In a change list each
edit ends with exactly one line that is not a ``move``, and edits are
numbered from ``e1`` without gaps.
