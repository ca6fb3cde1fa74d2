Block owner's guide
===================

The tool takes a block that the stock flow has placed, routed and filled and
closes what the flow's repair steps left open after extraction. It clears
max slew, max capacitance and hold violations and cuts setup TNS, in every
mode at every corner at once, with local edits: new sizes and Vts, buffers,
delay cells, pin swaps on symmetric inputs, removal of buffers from a setup
path and small moves of neighbours.
Each edit is placed on free legal sites near its cell, with spare tracks for
its new wires and within an area budget, and every round is rerouted,
extracted and judged again. The block owner gets back a database, the
change list of every round, which replays on a clean copy of the start, and
a report that gives a reason for every violation left.

What the tool needs
-------------------

================================  ==============================================================
Input                             Notes
================================  ==============================================================
Routed database                   The flow's final database (``6_final.odb`` in ORFS), placed,
                                  routed and with fillers. Its technology and libraries must be
                                  in it, or be named with ``lef``.
Liberty files per corner          Normally one slow and one fast corner. Each corner lists every
                                  Liberty file that the block's cells come from, every Vt flavor
                                  and every macro included.
Constraints per mode              One SDC file per mode. The first mode is the main mode.
Extraction rules per RC corner    The kit settings give them for the kit's RC corners.
Tools                             ``openroad`` on the path (or ``ECO_OPENROAD``), the engine
                                  built with ``make engine`` (``build/engine/eco-engine``) from
                                  the same checkout as the Tcl layer and the kit settings, and
                                  ``FLOW_HOME`` set, since the kit settings find the platform
                                  files through it.
================================  ==============================================================

The tool extracts the start database itself, so no SPEF is needed. A
scenario is one mode at one corner, and each scenario's timing is written
by an OpenROAD session of its own. The sessions run side by side, so a
block with two modes and two corners runs four timing sessions at once. A
corner with the role ``typical`` is accepted but never exported, so it has
no part in the decisions.

Each mode's SDC is sourced at the global level of the timing session, after
the mode's variables are set, and not read with ``read_sdc``. The session
then propagates every clock and applies a derate of 1 + ``derate`` to late
and 1 - ``derate`` to early delays (5% on both kits), which replaces any
derate that the SDC sets. The start figures of a run are therefore worse
than those of the flow's own final report, which has no derate. The
constraints that the flow was closed with are the ones to give. An SDC that
depends on a variable of the flow (``clock_tree_built``, for example) gets
it with ``-vars`` or ``-env`` on its mode. Each session holds one corner,
and the export tells the SDC which in ``ECO_CORNER`` (the corner's name) and
``ECO_ROLE`` (``slow``, ``typical`` or ``fast``), both as Tcl and
environment variables. Constraints that differ by corner, such as the lag
of a clock divided outside the block, read them there and take a range
where neither is set.

The Liberty lists are best taken from the flow itself, because a platform
folder often holds stand-in views and newer copies beside the ones the flow
used (the ASAP7 folder has ``FAKE`` views of some flops and a second
``SIMPLE`` file for the fast corner, so a glob picks up too much). With
ORFS, ``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... print-SLOW_LIB_FILES
print-FAST_LIB_FILES`` prints the lists of a block that sets ``CORNERS =
slow fast``. An instance whose master has no cell in a corner's Liberty
files stops the engine.

The engine refuses any setting that it does not know, and the kit settings
and the Tcl layer write the settings, so an engine built from an older
checkout stops in round 1 with ``unknown setting``. Rebuild it whenever the
checkout changes.

Kit settings
------------

Kit settings describe a kit, not a block, and are shared by every block on
the kit. ``kits/asap7.tcl`` and ``kits/ihp-sg13g2.tcl`` are supplied. A kit
settings file is plain Tcl that sets global variables and nothing else. It
is sourced in an interpreter of its own, with ``env`` available.
``eco_config`` refuses a file that sets an array or leaves out any key that
the Tcl layer or the engine reads. These are the keys of the table below,
which groups the settings of Data formats, section Design part (less the
``noise_`` keys, which the run writes) with those of the Tcl layer. Other
variables (``platform_dir`` in the supplied files) serve the file itself
and are ignored.

=================  ===============================================================  ============
Group              Keys                                                             New kit
=================  ===============================================================  ============
Cells to place     ``buffers``, ``inverters``, ``delay_cells`` (densest first),      Rewrite
                   ``vt`` (name and pattern pairs, slowest first), ``dont_use``
Margins            ``margin_setup``, ``margin_hold`` (ps), ``margin_slew``,         Review
                   ``margin_cap`` (shares of the limit), ``derate``
Room and area      ``reach_rows``, ``region_rows``, ``region_share``,               Keep
                   ``region_util``, ``area_allowance``, ``area_reserve``,
                   ``max_moves``, ``min_gain``, ``reconverge`` and the
                   ``setup_`` switches of the setup pass
Macros             ``macro_halo``, ``macro_pin_keepout`` (um)                       Review
Wire RC            ``wire_res`` (ohm/um), ``wire_cap`` (fF/um)                      Rewrite
Physical cells     ``filler_masters``, ``decap_masters``, ``tie_masters``           Rewrite
Routing            ``signal_layers``, ``clock_layers``, ``layer_adjustment``,        Rewrite
                   ``detailed_route_args``, ``reroute_keep``
Extraction         ``rc_corners`` (RC corner name and rules file pairs),             Rewrite
                   ``rc_scale`` (RC corner name and capacitance factor pairs)
Run                ``threads``, ``child_timeout`` (s)                               Keep
=================  ===============================================================  ============

The cell lists are glob patterns of master names. On ASAP7 each pattern
ends in ``*`` to take in every Vt, and the ``vt`` setting sorts the matches
into the groups R, L and SL by their suffix. A Vt group whose Liberty files
are not loaded simply has no members, so a block built in one Vt gets no Vt
swaps. A kit with one Vt sets ``vt`` to one group that matches every cell.
``dont_use`` is the flow's own list, less any cell the tool may use. The
ASAP7 file takes the HB delay cells out of it, because they give the most
hold delay per area.

The setup and hold margins are absolute, in ps, and should stand for the
slack that a reroute moves on an untouched endpoint (5 ps on ASAP7, 20 ps
on IHP SG13G2). The tool raises them to the noise it measures after each
round. ``derate`` must be the derate that sign-off applies.

``wire_res`` and ``wire_cap`` are the platform's signal wire RC per um (the
``set_wire_rc -signal`` values of its RC script). ``filler_masters`` lists
every filler and decap master of every Vt, because the fillers are taken
out where a cell lands and put back after each apply. The routing layers
are those of the flow's global route, and ``rc_corners`` pairs each RC
corner name with its extraction rules file. ``rc_scale`` multiplies every
capacitance of an RC corner's extraction, which IHP SG13G2 needs because
its one rule deck serves both corners and sign-off spreads them by 12% (an
empty list leaves them as extracted). ``reroute_keep`` is
``dont_touch`` on both kits, so the clock and dont-touch wires stay as they
are and the access check refuses an edit whose new pin they would block
(ECO tool, section Kept wires). ``threads`` is the thread count
of the engine's file reading and of the router, and ``child_timeout`` the
limit of each timing and extraction session.

The room and area group holds the tool's own rules (Engine, sections Area
and Room for an edit), which hold on any kit. ``area_allowance`` is the
share of the start's standard-cell area that every round together may add
(0.03). On a small block it is small: a block of 41.3 um2 of cells had
1.03 um2 left in round 1, after the 0.5% held back, which is about 14 of
the smallest ASAP7 buffers. The engine log gives it on its ``area
allowance left`` line.

A kit with one Vt
~~~~~~~~~~~~~~~~~

IHP SG13G2 has one standard-cell Vt, and its kit settings name one group
in ``vt`` (``std sg13g2_*``). The engine then finds no Vt class and makes
no Vt swap. Setup is cut by sizing, buffers, pin swaps and buffer removal,
and a register may take another size only where its new clock pin covers
the clock wire on the old one and its clock pin capacitance stays within
1% (Engine, section Register resize). Hold delay comes from
``sg13g2_dlygate4sd1_1`` to ``sd3_1`` and the buffers, in whole cells, so
the hold area grows in steps of 7 to 16 um2 a cell; the hold area of a
block is best worked out before the run, as ``doc/dma.rst`` does for the
DMA engine. The kit's one rule deck serves both RC corners, and
``rc_scale`` spreads them as sign-off does; without it the tool's slow
corner read the DMA engine's start at a fifth of sign-off's TNS
(``runs/dma-eco.md``). The kit's SRAM Liberty gives the read-data pins a
capacitance limit in the wrong unit, so a block with those SRAMs sets
``macro_pin_cap`` to the 64 fF that its constraints give.

Block configuration
-------------------

The block configuration is a Tcl file read with ``eco_config FILE``. It is
evaluated in an interpreter of its own that knows the commands below and
plain Tcl. The variables ``config_dir`` (the file's folder) and
``repo_root`` (the tool's checkout) are set, and ``env`` can be read. A
relative path is taken from the file's folder. Every timing, round and
extraction session reads the file again, so it must give the same result
in each of them.

====================================================  ==========================================================
Command                                               Meaning
====================================================  ==========================================================
``database FILE``                                     The routed start database. Required.
``lef FILE...``                                       LEF files to read after the database, for a database
                                                      without its libraries.
``kit NAME``                                          The kit settings, ``kits/NAME.tcl``, or a path ending in
                                                      ``.tcl``. Required.
``clock_ports PORT...``                               Clock source ports, from which the clock nets are traced.
                                                      Required.
``corner NAME -role ROLE -rc RC -liberty FILES``      A corner. ROLE is ``slow``, ``fast`` or ``typical``. RC is
                                                      an RC corner of the kit or of ``rc_rules``.
``mode NAME -sdc FILE ?-vars LIST? ?-env LIST?``      A mode, with Tcl variables (``-vars``) and environment
                                                      variables (``-env``), as name and value pairs, set before
                                                      its SDC is sourced. The first mode is the main mode.
``rc_rules RC FILE``                                  Extraction rules of an RC corner, added to the kit's or
                                                      replacing one of them.
``macro_pin_cap MASTER PIN FF``                       A maximum capacitance for the pins PIN (a pattern) of the
                                                      macros MASTER (a pattern), in fF, in place of their
                                                      Liberty limit. For a limit that the Liberty gets wrong
                                                      and the constraints and sign-off replace.
``engine FILE``                                       The engine. Without it, ``ECO_ENGINE`` names it.
``run_dir DIR``                                       The run folder. Required for ``eco_run``.
``rounds N``                                          Round limit, default 4.
``setting KEY VALUE``                                 Override of one kit setting for this block, for example
                                                      ``threads`` or ``reach_rows``.
====================================================  ==========================================================

At least one corner and one mode are required, and every file named must
be readable when the configuration is read.

A configuration for a small block on ASAP7, routed by ORFS with
``CORNERS = slow fast`` in the RVT flavor, with a main mode and a test mode
that share one SDC:

.. code-block:: tcl

   set lib $env(FLOW_HOME)/platforms/asap7/lib/NLDM
   set groups {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
               SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib}

   database flow/results/asap7/fir/base/6_final.odb
   kit asap7
   clock_ports clk

   corner slow -role slow -rc typ \
       -liberty [lmap group $groups {format $lib/asap7sc7p5t_$group RVT_SS}]
   corner fast -role fast -rc typ \
       -liberty [lmap group $groups {format $lib/asap7sc7p5t_$group RVT_FF}]

   mode func -sdc fir.sdc -env {FIR_MODE func}
   mode test -sdc fir.sdc -env {FIR_MODE test}

   engine $repo_root/build/engine/eco-engine
   run_dir eco
   rounds 2
   setting threads 2

The run
-------

``eco_run`` runs in an ``openroad`` session with no design loaded, and
reads the start database itself. With these lines saved as ``eco.tcl``,
the run is started with ``openroad -no_init -exit eco.tcl > eco.log 2>&1``:

.. code-block:: tcl

   source /path/to/checkout/tcl/eco/eco.tcl
   eco_config fir.tcl
   eco_run

The run first extracts the start into ``round-0/``. Each round then exports
the design and the timing of every scenario, runs the engine, applies its
change list, reroutes the nets it touched, writes the database and
extracts it again (ECO tool, section Rounds). Each round runs in an
OpenROAD session of its own. The loop stops when the engine's report has no
violation left as ``fixable``, when a round makes no edit, or at the round
limit. The layout that breaks the fewest bars is kept, with ties going to
the fewest violations and then the best setup TNS (ECO tool, section Stop
rule and the kept round). A decision pass on the kept layout's extraction
then gives the final reasons. Where that pass still finds an edit and the
round limit is not reached, the run goes on from the kept layout in a new
session (``continue-N.log``), so a run can take more rounds than the first
round's report suggests.

A failure in the apply, reroute or extraction of a round keeps the last
good layout as ``final.odb``, writes the summary with the round's
``failed`` line, and stops ``eco_run`` with an error. A failure in the
export or the engine stops ``eco_run`` with an error that names the log,
and leaves no ``final.odb`` or ``run.txt``. The engine's own messages are
in ``round-N/engine.out``.

A fresh run deletes the earlier rounds in its run folder. ``eco_run
-resume`` continues a stopped run from the last round that wrote its
database. ``eco_run -baseline`` takes the start through one apply, reroute
and extraction with an empty change list, in ``baseline/`` of the run
folder, which shows what the reroute alone does to the block.

==========================  ===========================================================
Run folder                  Contents
==========================  ===========================================================
``final.odb``               The kept layout. It is the start itself when no round
                            beat it.
``run.txt``                 The run summary.
``round-0/``                The start's extraction, one SPEF per RC corner.
``round-N/eco.odb``         Round N's database, and ``round-N/RC.spef`` its extraction.
``round-N/changes.txt``     Round N's change list.
``round-N/report.txt``      The engine's report of round N.
``round-N/round.txt``       The round record (Data formats, section Round record).
``round-N/export/``         The export that round N started from, with the logs of its
                            timing sessions in ``logs/``.
``round-N/engine.log``      The engine's log, with its refusals by reason, and
                            ``engine.out``, its messages.
``round-N/route/``          The detailed route log and DRC report of the reroute.
``decide-N/``               The export of layout N and the decision pass on it
                            (``report.txt``).
``session-NAME.log``        The log of a round's session (``round-N``) or of the
                            export of a layout for its decision pass (``decide-N``).
``continue-N.log``          The session that went on from the kept layout with round N.
==========================  ===========================================================

Most of a round is detailed route. On a block of 670 instances with one
mode and two corners, a round took under a minute, of which the reroute
took 32 to 49 s, against 93 s for the flow's own detailed route. On a block
of about 3,000 cells the reroute of a round took 7 to 10 minutes.

Reading the results
-------------------

``run.txt`` (Data formats, section Run summary) gives each layout in turn,
0 being the start. These lines are taken from a two-round run on a block of
670 instances with one mode (``func``) and two corners:

.. code-block:: text

   layout 0 violations 0 setup_tns -253.760 setup_wns -146.835 area 41.2906
   bars 0 slew,cap,hold,wns,area tns 0
   scenario 0 func.fast slew 0 cap 0 hold 0 tns 0.000 wns 414.028
   scenario 0 func.slow slew 0 cap 0 hold 0 tns -253.760 wns -146.835
   layout 2 violations 0 setup_tns -234.005 setup_wns -132.167 area 41.4656
   bars 2 slew,cap,hold,wns,area tns 0
   round 2 step route 49.0
   round 2 edits buffer 1
   kept 2
   reason decision pass found no edit
   left setup func.slow /resp_msg[14] -23.804 0.000 other_endpoint
   blocked setup func.slow /resp_msg[14] func.slow /resp_msg[12] setup 4.176 4.500 margin

The ``layout`` line totals the slew, capacitance and hold violations of
every scenario, and the setup TNS and WNS of the slow ones, in ps, with
the area in um2. The ``bars`` line lists the bars met, those missed and the
number broken, that is missed by the layout and met by the start. A start
with negative setup TNS always misses ``tns``, since the bar asks for half
of it. The ``round`` lines give each round's step times and edits.
``kept`` names the layout in ``final.odb`` and ``reason`` says why the loop
stopped (``decision pass found no edit``, ``round limit reached with N
fixable violations`` or ``round N failed``). The ``left`` and ``blocked``
lines are the final decision pass's.

Each violation left is one ``left`` line::

   left KIND SCENARIO OBJECT VALUE LIMIT REASON

KIND is ``slew``, ``cap``, ``fanout``, ``hold`` or ``setup``, OBJECT the pin,
and VALUE and LIMIT the slack or the electrical figure and its limit. The
reasons, and what the block owner can do about each:

====================  ==========================================  ==========================================
Reason                What it says                                What can be done
====================  ==========================================  ==========================================
``no_site``           No legal site within reach of the cell.     Free room near the cell in the flow (a
                                                                  lower placement density, a wider channel
                                                                  at a macro), or raise ``reach_rows``,
                                                                  which lengthens the new wires.
``no_tracks``         No spare track on the new or moved net's    Relieve the congestion there in the flow.
                      route.
``area_budget``       Sites were free, but the region's budget    Spread the violations' logic in the
                      or the block's allowance was spent.         floorplan, or raise ``area_allowance``,
                                                                  ``region_share`` or ``region_util`` where
                                                                  the block's own area limit allows it.
``dont_touch``        Only dont-touch cells or nets could         Check that the marks are meant. A clock
                      change, or only such neighbours are in      net's own slew is a matter for the tree
                      the way.                                    builder.
``setup_guard``       Every hold fix found would break setup,     The path has no slack to trade in some
                      or the reverse.                             scenario. Check the constraints (a
                                                                  missing false or multicycle path) and
                                                                  the clock skew at the endpoint.
``other_endpoint``    Edits were found and refused because        Read the ``blocked`` line. Where the
                      another endpoint would have fallen below    refusing endpoint can itself be fixed, a
                      its slack or the margin.                    further round may free the edit.
``wns_guard``         As ``other_endpoint``, but that endpoint    Fix the mode's worst path first, in the
                      would have fallen below its mode's worst    flow or by hand.
                      slack.
``electrical_limit``  Every edit found would make a new or        Add stronger buffers to the kit's lists,
                      worse slew, capacitance or fanout           if the kit has any left out.
                      violation.
``small_gain``        Every edit found gains ``min_gain``         The path is at what local edits can
                      (0.5 ps) or less.                           reach. Change the logic or relax the
                                                                  constraint.
``macro_limited``     The path starts or ends at a macro pin      Move the macro or its logic closer, or
                      and no edit was found on it.                check the macro's constraints.
``best_size``         No edit was found. Driver and buffering     The tool makes no logic change. Duplicate
                      are at their limits.                        registers, restructure or pipeline the
                                                                  path in the RTL or synthesis.
``fixable``           An edit exists but was not applied: the     Raise ``rounds`` and run ``eco_run
                      round limit was reached or the engine's     -resume``.
                      time budget (300 s a round) ran out.
``tns_met``           A setup miss left after the slow            Nothing in the tool. The setup pass
                      scenario's TNS had come to half of its      stops at half of the round's starting
                      value at the start of the round, with       TNS and leaves the rest to later rounds
                      margin.                                     or to the flow.
====================  ==========================================  ==========================================

A ``left`` line with ``other_endpoint`` or ``wns_guard`` is followed by the
endpoint that refused the edits::

   blocked KIND SCENARIO OBJECT BY_SCENARIO BY_PIN BY_KIND SLACK FLOOR RULE

It reads as follows. Had the edit gone in, BY_PIN would have had the slack
SLACK in BY_SCENARIO, below the least slack FLOOR that the rule allowed.
RULE is ``margin`` when the endpoint would have dropped below the smaller
of its slack and the margin, and ``worst`` when it would have dropped below
the worst slack of its mode (Engine, section Acceptance). FLOOR takes in
the endpoint's ``min_gain`` allowance, so a passing endpoint at a 5 ps
margin has a floor of 4.5 ps, as in the example above.

BY_PIN can be the violation's own endpoint. With ``wns_guard`` this means
that every edit found on the worst path of the mode would have made that
path itself worse, so the path is at what local edits reach and the advice
for ``best_size`` applies.

The engine can be run again by hand on a round's export to see more, for
example ``eco-engine round-1/export -out /tmp/x.txt -report /tmp/r.txt
-decide_only -explain /tmp/explain.txt``, which writes the setup pass's
account of its first endpoints (Data formats, section Explain log). It
changes nothing in the run.

Replaying a change list
-----------------------

Each round's change list, with its round record, replays on a clean copy of
the start and gives the same netlist, placement and routing. In a fresh
``openroad`` session with the block configuration read and no design
loaded:

.. code-block:: tcl

   source /path/to/checkout/tcl/eco/eco.tcl
   eco_config fir.tcl
   eco_replay flow/results/asap7/fir/base/6_final.odb eco/round-1 eco/round-2 -out replay.odb

The round folders are given in round order, up to the kept round, and
``-out`` names the database to write. ``eco_replay`` returns the design
digest of the result, which must equal the digest on the ``output`` line of
the last round's ``round.txt``. A list given out of order or for another
database is refused before anything changes. The rounds before the last
are replayed in a session of their own, which writes
``replay-round-N.odb`` beside the output.

What the tool never touches
---------------------------

* Clock nets, traced from ``clock_ports`` through buffers, inverters, clock
  gates and muxes to the clock pins of registers and macros, and every net
  that clock tree synthesis marked as clock. A cell with a pin on such a net
  is never moved or resized. The one exception is a register's Vt swap of
  the same footprint whose clock pin capacitance is within 1% of the old
  one.
* Macros, their halos (``macro_halo``), the keep-out at their pins
  (``macro_pin_keepout``) and every net on a macro pin. A hold delay meant
  for a macro input goes one stage upstream.
* Supply nets, and cells and nets marked dont-touch in the database (with
  ``set_dont_touch`` in OpenROAD before the database is written), and any
  cell with a pin on a dont-touch net.
* Cells placed ``FIXED`` or ``LOCKED``, which are neither resized nor moved,
  and ``FIRM`` cells, which are not moved. Tap and tie cells are never
  moved. Fillers and decaps are removed where a new cell lands and restored
  after each apply.
* Masters that match ``dont_use`` are never placed.
* Hard placement blockages. Soft ones are open to new cells.
* The wires of clock and dont-touch nets, which the kits keep in place
  during the reroute (``reroute_keep dont_touch``). An edit whose new pin
  they would block is refused, and its violation is left with
  ``dont_touch``. Other untouched wires may be moved by the router, unless
  ``reroute_keep`` is ``all``.
* The start database and each round's database are never overwritten.

Limits
------

* The edits are sizes, Vt swaps, buffers, delay cells, pin swaps, buffer
  removals and moves of neighbours. A removal joins two nets, and the
  joined net's wire is estimated as the two extracted trees and a straight
  wire between them until the reroute gives its real tree. The tool never duplicates registers, restructures logic or
  changes the clock tree. Setup misses on paths that share their first
  stages (the products of a wide multiplier) can keep most of their TNS,
  and on such a block setup TNS may not fall by half.
* Cells that the kit has in one size only (on ASAP7 the full and half
  adders, FAx1 and HAxp5) leave nothing to size, and a block built in one
  Vt gets no Vt swaps. On a block of 670 instances whose worst path was a
  chain of such adders, two rounds cut setup TNS by 7.8% and WNS by 14.7 ps.
* The engine predicts each edit's effect with its own delay model on top of
  OpenSTA's slacks. On a block of 36,000 cells its optimistic error reached
  10 to 34 ps on single endpoints against margins of 5 ps, so a few touched
  endpoints can end a few ps below their start. Each round is judged on
  its own extraction, and the kept layout is the best one measured.
* An endpoint may lose up to ``min_gain`` (0.5 ps) in a round to edits made
  for other violations, and a failing setup endpoint may lose more in a
  trade that gains more TNS elsewhere.
* The reroute of a round visits the whole die, so it takes a large share
  of the time of the flow's own detailed route (about a third to a half on
  a block of 670 instances, about as much on one of 36,000 cells). It also
  moves the slack of endpoints that no edit touched, by 2 ps at the 95th
  percentile on the smaller block.
* A hold fix needs delay cell area. A bank of hold misses whose delay does
  not fit the area allowance keeps the smallest misses fixed and the rest
  as ``area_budget``. A fix below the join of a setup-critical path is
  limited to 48 pins and 16 delay chains.
* The wire to a port whose pin is not placed is estimated from the die
  edge nearest the port's net, and has been off by 26 ps for a hold delay
  in front of an output.
* The recovery from a DRT-1231 stop in detailed route has been run only in
  a replay, never on a real stop.
* The clock tree is dont-touch, so a clock slew violation at the start
  stays.
* The IHP SG13G2 kit settings have been checked against the platform's
  LEF files only, not on a routed block.
