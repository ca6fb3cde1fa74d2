Engine
======

The engine reads one export folder and decides the edits of a round over
all scenarios together. It runs no full timing analysis. It starts from
OpenSTA's per-pin slacks in the timing files and applies to them the change
that its own delay model predicts for each edit. Slacks therefore keep the
exceptions, case analysis, multicycle paths and clock latency that OpenSTA
gave them, and the engine never reads an SDC. Edits are judged one at a
time against the timing left by the edits before them, in all scenarios,
and are placed through the room rules below before they are written.

Data model
----------

===================  ===========================================================
Part                 Contents
===================  ===========================================================
Library              Liberty cells of each corner, plain or gzip: pins and
                     their direction, capacitance, max_transition,
                     max_capacitance and function, timing arcs with NLDM delay
                     and transition tables, ff and latch groups, and area.
                     Units are converted to ps and fF.
Classes              Cells with the same input and output pin names and the
                     same output functions. For registers and latches the key
                     also holds the whole sequential group (clocked_on,
                     next_state, clear, preset, enable, data_in,
                     clear_preset_var) and the timing types of the clock
                     arcs, so a rising-edge and a falling-edge flop, or a
                     high and a low latch, are in separate classes.
Vt groups            Taken from the ``vt`` setting's name patterns, slowest
                     first. A class member of the same footprint (master
                     width and height) in another Vt group is a Vt swap. The
                     other members are sizes.
Symmetric inputs     Two inputs of a cell whose exchange leaves the truth
                     table of each output unchanged.
Netlist              Instances, pins, nets and ports of the design part, with
                     their flags. Tap, filler, decap and tie cells are marked
                     physical.
Parasitics           For each corner, from SPEF: the total wire capacitance of
                     each net, with coupling capacitance counted to ground,
                     and the Elmore delay of the RC tree from the driver to
                     each sink. A net with no ``*D_NET`` gets a lumped
                     estimate from its pin positions and the ``wire_res`` and
                     ``wire_cap`` settings.
Scenarios            For each mode and corner: setup and hold slack, late
                     arrival and slew (rise and fall) at each pin of a
                     signal net, the limits that apply, the endpoints, the
                     clock periods and the corner's role.
Site map             Rows and sites of the core. A site is taken by a placed
                     cell, or blocked by a macro, its halo, a hard placement
                     blockage or a pin-access keep-out. Fillers and decaps
                     count as free.
Routing map          For each global-routing cell and layer, the track
                     capacity and the tracks that routed wires use.
Regions              Square regions of side max(core's shorter side / 8,
                     ``region_rows`` row heights), the last row and column of
                     regions taking the remainder. Each has a budget of added
                     cell area (below).
Dont-touch           Clock nets (traced from each clock source port through
                     buffers, inverters, clock gates and the clock mux to the
                     clock pins of registers and macros), nets on a macro
                     pin, supply nets, and cells and nets marked dont_touch
                     in the database. A cell with a pin on a dont-touch net
                     is dont-touch as well, apart from the register rule
                     of Room for an edit.
===================  ===========================================================

Timing
------

Cell delays and output slews come from the NLDM tables by bilinear lookup,
with the index order of each table's template and a load of the pin
capacitances plus the net's wire capacitance. As in OpenSTA, early delays
take the low end of each pin's ``rise_capacitance_range`` and
``fall_capacitance_range``, and late delays the pin capacitance. Where a
cell has several arcs between one pair of pins (one for each state of the
other inputs, as in a full adder), late delays take the worst of them and
early delays the best. The export carries late slews only, so the early
delay of a new cell is taken at 0.8 of its input slew, which errs on the
safe side for a hold fix. An output port loads its net with what the
driver's exported load leaves after the wire and the cell pins (the
constraints' ``set_load``). A port whose pin is placed (``port_at``) is a
sink point like a cell pin, so a new or changed wire to it is estimated
from the distance with ``wire_res`` and ``wire_cap``, for early and late
delay alike. A port without a placed pin is taken at the die edge nearest
the cells of its net, and for late delay a new wire to it is taken as at
least the wire that reached the port before. Wire delay is the Elmore delay
to the sink.

For an edit, the engine computes in each scenario the change of late and
early delay at the output of each stage that the edit touches: the cell
itself, its driver (whose load changes), moved cells and new cells. The
change is the model's delay after the edit less its delay before, scaled by
the constraints' derates (1 + ``derate`` for late delay, 1 - ``derate`` for
early delay, as sign-off applies them), so only
the predicted difference reaches the exported slacks, not the model's
absolute error. The late change at a cell output is found for its rising
and its falling edge apart. Each arc from each input, with the input's
exported late rise and fall arrivals, gives the output's latest rise and
latest fall before and after the edit, so a load change counts through
every input and not only the critical one, and a cell with both a positive
and a negative arc from one input (an XNOR) maps each input edge through
each arc. The early change is the least change over the inputs. The late
changes of one edit in one scenario are then carried together through
combinational arcs, and stop at register and macro pins:

* The fan-out cone is taken in the topological order of the timing graph,
  so that every input of a cell is settled before its output and a gain
  and a loss of one edit that meet at a cell are weighed against each
  other. The order of the arrivals would not do, because behind a negative
  cell delay an input arrives after the output it sets. A net's sinks take
  the change of its driver. A cell output takes the change of its latest
  arrival, with each input's own change applied to the arrival through
  that input (the arrival at the input plus the arc's delay). A gain on
  one input so counts only as far as the next input allows, two branches
  of one trunk that meet again both carry it, and a loss on an input that
  had time to spare costs only what it takes past the latest one. The
  arrivals carry the changes of the round's accepted edits, except a gain
  that the bound below stops, which goes no further. A pin's new slack is
  its slack less its change.
* An input whose arc does not time (``set_disable_timing``, or case
  analysis on a mux select) stays out of that comparison. It is known by
  an exported setup slack that is infinite where the output's is not, or
  by an arrival through the arc that passes the output's exported arrival
  by more than half the arc's delay and at least 1 ps, which leaves room
  for the model's error on the input that does set the output.
* A cell output whose edit changes its two edges apart passes on the later
  of the two changes, since a pin further on may take either edge. At the
  sinks of its own net, each edge of the sink's exported rise and fall
  slacks moves by its own change, because the two edges can meet different
  required times (a register's setup time differs for a rising and a
  falling D).
* Arrivals at the inputs of a cell compare only when one and the same clock
  of the mode launches every path into them. The timing part names the
  clocks at each register's clock pin (``launch`` records), and the engine
  carries them forward. Where the inputs of a cell differ, or a path starts
  at a port, a macro or a register with no ``launch`` record, a loss on any
  input is passed on whole, since a later input may belong to a clock with
  more required time (a FIFO's read-data mux, whose inputs come from bclk
  and cclk registers).
* A loss never takes a pin below a bound: a path through a changed pin p
  and through q had at least the larger of their two slacks, and it loses
  at most the losses on its way, so the new slack of q is at least
  max(S(p), S(q)) less those losses. The fan-in cone of each changed pin
  gets this bound as its new slack, because the worst path through a pin
  upstream may run through p.
* A gain leaves the setup slack of a cell output at or below the least
  setup slack of its inputs, because every path through an input runs
  through the output too. That bound holds whatever clocks launch the
  paths. On a cell with more than one output (a full adder) an input's
  slack can come from paths through the other output, so the bound at each
  output is taken over the paths through it alone: for each input with an
  arc to it, the output's slack before the edit, plus the input's gap to
  the latest input, plus what the input gained. A cell whose own delay the
  edit changes is exempt, since its inputs' required times move with it.
  In the fan-in cone only the pins whose setup slack is within 0.5 ps of
  S(p) gain.
* A trial leaves out a loss whose changed pin keeps the margin and the
  mode's worst slack after it, since every path through it does too.
* With ``reconverge 0`` the changes of an edit are carried one at a time
  by the earlier rule: a loss takes every pin to the bound above, a gain
  reaches a pin only through cells whose latest arrival comes from p,
  limited at each to the gap to the next latest input less what earlier
  edits of the round took from it, and the change at a cell output whose
  edges move apart is that of its own setup slack, the smaller of its
  rise and fall slacks each moved by its own change.
* Early arrivals act on hold slack with the opposite sign. More early delay
  g at p raises the hold slack H(q) of a pin q in the fan-out cone to
  min(H(q) + g, max(H(q), F)), where F is the least hold slack of the side
  inputs of the cells between p and q. Every path to q that does not run
  through p joins at one of those inputs, so it has at least F. The same
  holds in the fan-in cone, where the side pins are the other sinks of each
  net. Less early delay lowers hold slack through both cones as above.

The side inputs matter because a delay on one branch of the logic before a
register soon lifts that branch's paths past those of the other branches,
which then set the register's hold slack.

Gains are credited narrowly and losses widely, so the prediction errs on
the safe side. While an edit is judged, only the gains that its pass is
judged by are carried, which are the setup gains at the slow corners in the
setup pass and the hold gains in the hold pass. The accepted edit carries
all of them. Delay changes under 0.05 ps are dropped. All changes of one
edit start from the slacks before that edit: losses take the minimum and
gains add. The slacks are updated after each accepted edit, before the next
edit is judged, so two edits cannot spend the same slack. Edits are judged
one at a time; ``-threads`` speeds up reading the Liberty, SPEF and timing
files only. The predicted slack of each touched
endpoint is written to the report (``predict`` lines), and the round record
sets it beside the measured slack after the reroute.

Selection
---------

A pass works on these violations, in any scenario:

==============  ==============================================================
Kind            Selected when
==============  ==============================================================
Slew            The pin's slew exceeds its limit less ``margin_slew`` of it.
Capacitance     The driver's load exceeds its limit less ``margin_cap`` of it.
Fanout          The driver's fanout exceeds its limit.
Hold            The endpoint's hold slack is below ``margin_hold``, at slow
                and fast corners alike.
Setup           The endpoint's setup slack is negative at the slow corner of
                any mode.
==============  ==============================================================

Hold is selected at the slow corners too because sign-off judges hold at
all corners, and a pin close to its limit is selected because the reroute
moves slews, loads and slacks by the noise that the margins stand for.
When the export carries a larger ``noise_slew`` or ``noise_cap``, the
measured share of the limit by which the last reroute moved slews or loads,
``margin_slew`` or ``margin_cap`` is raised to it.

The limits are those of the pin's ``limit`` record. An ``inf`` there is a
check that OpenSTA does not make, for example on a net held constant by case
analysis, so it is no violation and no edit is made for it. The engine's own
Liberty limits serve only pins that the export gives no record for, such as
those of new cells, and a cell that is resized takes the new cell's Liberty
limit unless the exported one is tighter than the old cell's.

Acceptance
----------

An edit is accepted only if it meets these rules in every scenario (all
modes, at slow and fast corners):

1. No pin gets a new or worse slew, capacitance or fanout violation. The
   limits of new or changed nets are shrunk by ``margin_slew`` and
   ``margin_cap`` for this test.
2. Each endpoint's new setup and hold slack is at least the smaller of its
   slack just before this edit and the margin. An endpoint may lose at most
   ``min_gain`` in total over a round to edits made for other violations,
   so that the few tenths of a ps that a larger input pin adds to a shared
   driver do not block every swap.
3. No endpoint's new setup or hold slack falls below the worst setup or
   hold slack of its mode just before this edit, taken over every endpoint
   of the mode at slow and fast corners alike.
4. The edit improves what it was chosen for by more than ``min_gain``.

In the setup pass, rule 2 does not hold for an endpoint whose setup slack
at a slow corner is already negative just before the edit. Such an endpoint
may lose slack there, because the edit is judged by the setup it recovers
over every endpoint at every slow corner, each counted up to
``margin_setup`` and losses included, so a trade counts only when that sum
gains more than ``min_gain``. Slack lost in a trade spends the endpoint's
allowance of rule 2 as any other loss does. Rule 3 still holds, and the
fast corners, the hold slacks and every endpoint at or above zero keep
rule 2. A trade whose sum gains ``min_gain`` or less, while the edit lifts
its own endpoint by more, is refused on slack by the failing endpoints that
paid for it, each judged by rule 2 as if there were no trade, so the
violation is left with ``other_endpoint`` naming a payer and not with
``small_gain``. Without the trade, an upsize that
helps one product bit of a multiplier and loads a stage that other failing
bits share is refused however much it gains. It is turned off with
``setup_trade 0``.

Rule 2 compares with the slack just before the edit, not at the start of
the round, so a later pass cannot undo a fix that an earlier edit of the
same round made. A slack below the margin cannot get worse, and one above
the margin cannot fall below it. This is what keeps a hold fix at the fast corner
from eating setup at the slow one, a setup fix from making hold misses in
the other mode, and the last electrical pass from undoing either.

The setup and hold margins are absolute and set per kit (``margin_setup``
and ``margin_hold``, 5 ps on ASAP7 and 20 ps on IHP SG13G2). When the
export carries ``noise_setup`` or ``noise_hold``, the margin is raised to
that measured reroute noise. A fix aims at the margin, not at zero. The
slew and capacitance margins of rule 1 are raised in the same way (Selection).

Passes
------

The passes run in this order, and each takes the worst violation first.

1. Electrical. Max capacitance, max slew and fanout. The driver is upsized
   within its class. Where that does not help, the sinks are split and a new
   buffer, placed near the centroid of the far group, drives that group.
2. Setup. Endpoints with negative slack at the slow corner of any mode. The
   worst path is walked back from the endpoint, taking at each stage the
   input whose late arrival plus arc delay is latest. The whole path is then
   offered in three tiers, cheapest first: pin swaps onto a faster symmetric
   input and faster Vt swaps of the same footprint, then upsizes and
   removals of buffers, then downsizes of off-path loads on a stage's output
   net and new buffers that take a group of that net's sinks off it. An edit is judged by the setup
   it recovers over every endpoint at the slow corners, each counted up to
   ``margin_setup``, and within a tier the edit that recovers most per um2
   is taken (an edit that adds no area counts as 0.02 um2), so the weakest
   stage goes first wherever it sits on the path. The path is walked again
   after each edit. This is the greedy resizing, buffering and pin
   permutation of "Layout-driven Logic Optimization", Sections 4.3.1, 4.3.2
   and 4.3.5. An edit refused on slack or gain is not judged again until 16
   more edits have been made, unless later edits have lifted every
   endpoint that refused it on slack by at least what that endpoint fell
   short, in which case it is judged again at once. A stage whose edits
   helped none of three endpoints is not offered again, and a later
   endpoint behind it takes the reason that those edits gave last, so it is
   not left with ``best_size``. The pass stops when no edit helps, or when
   the TNS of each slow scenario is at most half of its value at the start
   of the round with the setup margin to spare.

   The new buffer is timing-driven rebuffering in the sense of Section
   4.3.2: the critical sinks stay on the driver and a group of the others
   goes behind a buffer at the group's centroid. The groups are the sinks
   with 2, 1 and half a ``margin_setup`` more slack than the path's own
   sink, and on a net of four sinks or more the farthest quarter, half and
   three quarters of the sinks from the driver, so that a long net whose
   sinks are all critical can still lose its far end. Each group is tried
   with four buffers of the fastest Vt, spread from the smallest to the
   largest. The output net of the launching register is offered like any
   other stage's. With ``setup_rebuffer 0``, the kits' setting, only the
   first group is offered, with the first three buffers of the ``buffers``
   setting: on the full tile a BUFx8 for a far group of 11 sinks was
   predicted to gain 17 ps at an accumulator input that then measured
   14.7 ps worse, since the new wires are estimated from a straight line
   and not from their route.

   A buffer stage of the path may also be removed, which is the buffering
   of Section 4.3.2 in reverse. Any cell whose one output is a non-inverting
   copy of its one input qualifies, delay cells included, when neither the
   cell nor its two nets is dont-touch, neither net has a port, the input
   net has exactly one driver, a cell output, and the output net has at
   least one load. The loads of the output net move to the input net. The
   driver's load then loses the buffer's input pin and gains the output
   net's wire and pins, and its change is modelled as for a resize. The
   wires of both nets are kept, joined by a straight wire from the driver to
   the buffer input (``wire_res`` and ``wire_cap``, Manhattan distance)
   that now carries the output net's capacitance C2. Each load so loses the
   buffer's delay and gains the extra Elmore delay R1 x C2 of that straight
   wire of resistance R1, for late and early delay alike.

   The buffer's delay is looked up at its exported input slew and present
   load, and corrected by the export where the lookup can be compared with
   it. In each scenario where its output load is the exported one within
   0.01 fF and both of its pins have exported late arrivals for both edges,
   the exported delay is the larger over the two edges of the late arrival
   at the output less that at the input. The load compared is the one that
   the lookup takes (the wire and pins of the output net) against that of
   the output pin's ``limit`` record. The exported arrivals carry the late
   derate (1 + ``derate``), so the ratio of the exported delay to the late
   lookup of the exported master is taken with the lookup derated, and it
   scales the late delay that the loads lose. An exported delay that is not
   positive is not compared. The early delay
   that they lose is the early lookup, scaled by the same ratio only where
   the ratio is above one, so a removal is never charged less hold loss
   than the lookup gives. Without the export's arrivals the lookups stand
   alone. On the 870 ps tile the lookup gave 19.5 ps for one BUFx2 where
   OpenSTA gave 22.9 ps. The new slew of each load is the driver's new slew
   degraded by the whole wire to it. The other sinks of the input net take
   R1 x (C2 less the buffer's input pin) for late delay only. The part that
   every load shares is applied at the buffer's output pin as a change of
   the buffer's own delay, so that the gain at the loads is not bounded by
   the slack of the buffer's input, which that delay sets. A removal adds
   no area and ranks at 0.02 um2. ``setup_unbuffer 0`` turns it off. A
   buffer added earlier in the same round is never removed.

   A buffer that the round has already resized (a Vt swap in the cheapest
   tier, most often) is taken at the corrected delay of its exported master
   plus the change that the resize was credited with, so its removal is
   judged as a removal from the start. The resize then leaves the change
   list together with its moves. The moved neighbours keep their old
   places, which stay free because the buffer held them until it was
   removed.

   Where no edit on the path meets the rules because a passing endpoint
   would fall below the margin (rule 2) by no more than three setup
   margins, the edit is judged together with a lift of that endpoint: a
   pin swap, Vt swap or upsize on the endpoint's own worst path, away from
   the cells on the nets of the refused edit, whose model the lift would
   change. The lift is applied to the timing and to the arrivals first and
   must meet the rules on its own. The refused edit is then judged on the
   lifted timing. The pair is taken only if both meet the rules, together
   recover more than ``min_gain`` and both fit in the area left. Up to six
   refused edits and 24 lifts each are tried for one walk. ``setup_pairs``
   turns this on; on the 875 ps tile it recovered 11 ps of TNS together
   with the joint edits below, for three times the decision time, so the
   kits leave it off.

   An upsize that pays only when the stage before it grows as well is
   judged together with a faster Vt or one of the three next sizes of the
   cell that drives its critical input. The upsize is modelled on the
   netlist with that driver changed, and both are judged as one edit
   against the timing before them. The pair is taken when the driver's
   change alone meets the rules, the two together meet them and recover
   more than ``min_gain``. The eight cheapest refused upsizes of a walk are
   tried. Should the upsize find no room once its driver is in, the driver
   stays alone, which the rules allow. ``setup_joint`` turns this on; the
   kits leave it off, as ``setup_pairs``.
3. Hold. Endpoints below the hold margin in any scenario. The hold path is
   walked back by the per-pin hold slacks, and delay may go at any pin of it
   where all scenarios have setup room for it, that is where S_setup(p)
   less the added late delay is at least ``margin_setup`` at slow and fast
   corners alike. Delay cells of the ``delay_cells`` setting and buffers are
   tried in chains of up to four cells, smallest area first, and at each pin
   the first chain that covers the miss is that pin's offer. A pin upstream
   may serve several failing endpoints at once (the two words of a FIFO
   behind one input, for example), so the offers are compared by the hold
   they recover over all endpoints per um2. When no chain covers the miss,
   the one that recovers most per um2 is taken and the endpoint is tried
   again. The new cell drives only the failing sink. Where the sink's net is
   dont-touch (a macro input), the delay goes one stage upstream.

   Where a setup-critical path joins the hold path (the read pointer at a
   FIFO's output mux, for example), no pin from the join to the endpoint has
   setup room. The miss is then fixed below the join: from the endpoint, the
   search goes back through every cell input whose hold slack is below the
   margin until it reaches a pin with setup room where one chain lifts that
   pin's own hold slack to the margin. Such a pin takes a chain and is not
   searched further.
   The fix is taken only when every branch ends in such a pin, within 48
   pins and 16 chains, and the chains' area is within the area left in the
   block and the region. A branch that reaches a register, a port or a
   dont-touch net ends the search with no edit, and the miss keeps the
   reason of the search along the path (``setup_guard`` where setup barred
   every chain). The chains are then placed
   and judged one at a time, each on the timing the ones before it left.
   Should one of them fail, those already placed stay, since each passed
   the acceptance rule on its own.

   Where no pin has room, a slower Vt or a smaller size on the hold path is
   tried, the launching register included (Register resize).
   When the area that the misses need, counted in whole cells as in Area
   below, exceeds the area left, the smallest misses go first and only
   a chain that clears its miss is taken, so that the allowance clears as
   many endpoints as it can and no area goes on a fix that leaves the
   endpoint failing. An endpoint that neither a single chain nor a fix
   below the join clears is then left with ``area_budget``.
4. Electrical again, on the new cells and their nets.

Area
----

The area allowance is counted against the start database, across all rounds:

   allowance = ``area_allowance`` x ``start_area`` - ``spent_area``

In round 1, ``area_reserve`` x ``start_area`` is held back from it. From
round 2 on, nothing is held back.

A removed buffer gives its area back to the block allowance and to the
region of its origin, and ``area_added`` goes down by that area.

Before the setup pass the engine estimates the area that hold needs and
reserves it in each region and for the block, so setup and electrical edits
cannot spend it. Hold delay is bought in whole cells, so the estimate counts
cells of the densest delay cell. That is the delay cell or buffer of the
settings with the most delay per area at the fast corner, taken at a load
of twice its input pin plus 0.5 fF. Each selected hold endpoint needs the
delay to its margin divided by that cell's delay, rounded up, times the
cell's area. A miss of a few ps so costs a whole cell, where a division of
the delay by the delay per area would count a small part of one.

Room for an edit
----------------

A new cell goes on the nearest free legal sites to its ideal point (the
centroid of its loads for a buffer, the pin for a delay cell). The search
runs outward row by row up to ``reach_rows`` row heights above and below and
the same distance to each side. The nearest site is taken by Manhattan
distance, ties going to the lower y and then the lower x. A legal place is
whole contiguous free sites in one row, on the site grid, inside the core
and the row, and clear of macros, halos, hard blockages and pin-access
keep-outs. The cell's orientation follows the row.

The region at that place must have budget left and the block allowance must
cover the cell's area, or the next site is tried. A region's budget is
``region_share`` of its free area at the start, capped so that its
utilization does not pass ``region_util``. A site where a kept shape would
block the cell is skipped as well (Pin access).

A grown cell takes free sites to its right, its left or both. Otherwise up
to ``max_moves`` neighbours in its row (four by default) are shifted by at
most the growth. Only a movable cell may be shifted: one that is not
dont-touch, has no pin on a dont-touch net, is not fixed and is not a macro,
tap or tie cell. A cell with a pin on a dont-touch net is never moved or
resized, except under the register rule below.

The new wires of an edit are checked on an L-shaped route between
consecutive points (driver, new cell, sinks). Each global-routing cell on
the horizontal leg needs a spare track (capacity less usage at least one) on
some horizontal layer at or above the lowest signal layer, and likewise for
the vertical leg. Each net of a new, grown or moved cell is checked this
way, joins the reroute set and belongs to the edit's timing window. An
accepted edit takes its sites, area and tracks from the maps before the
next edit is judged.

A removal needs no site and takes no track. Its input net joins the reroute
set. From then on the engine's netlist and parasitics have the loads on the
input net, with the joined wires above, and no later edit of the round may
name the removed buffer or its output net. Its sites stay taken until the
next export, so no new cell of the same list lands where the buffer was.

Register resize
~~~~~~~~~~~~~~~

A register whose only pin on a dont-touch net is its clock pin, and that
net a clock net, may take another master of its class (a new size, a new
Vt or both) when the clock net can keep its wires. The new master must meet
all of these:

1. Its clock pin capacitance is within 1% of that of the exported master
   in every corner.
2. Every kept shape of the clock net (``kept_shape``) that lands on the
   exported clock pin also lands on the new one, with the register in its
   orientation and at the place given below. A kept shape lands on a pin
   where it overlaps a shape of the pin on the same layer with positive
   area, and a via cut lands on the pin layer below it as well. The part of
   the kept shape that lies on the old pin must lie on the new pin, so a
   wire that leaves the pin needs only its end covered.
3. Its shapes pass the rules of Pin access against the other kept shapes,
   as for every resize.

The register keeps the corner at its master's own origin, which is the
lower left corner in R0 and MX and the lower right corner in MY and R180.
A pin at the same place in the frames of both masters then stays under its
via. A wider register grows away from that corner, shifting neighbours as
above, and a narrower one in MY or R180 moves toward its right edge by whole
sites. A register that could grow only by moving that corner is refused
with ``dont_touch``, because the clock wire cannot follow it. On IHP SG13G2
the CLK pin of sg13g2_dfrbpq_2 (x 6.365 to 6.99 um, y 1.335 to 1.935 um)
holds that of sg13g2_dfrbpq_1 (x 6.45 to 6.99 um, y 1.52 to 1.84 um), and
its capacitance is 0.25 to 0.34% higher in the six Liberty corners of the
kit. On ASAP7 DFFHQNx1 to DFFHQNx3 share one CLK pin.

The register is offered wherever the passes offer sizes: as the driver of
an electrical violation, as a stage of a setup path (the launching register
included, with its Vt swaps in the first tier and its sizes in the second)
and as the slower Vt or smaller size on a hold path. Every master of the
class is offered when a kept shape of the clock net lands on the exported
clock pin. One that breaks the rule is refused by the room check after it
has met the acceptance rules, so the violation is left with ``dont_touch``.
When no kept shape lands on that pin, as in an export without
``kept_shape`` records, only a Vt swap of the same footprint with the clock
pin capacitance within 1% is offered.

Pin access
----------

A new cell on free sites can still be unroutable, because the wires and
vias kept through the reroute lie over the sites. On IHP SG13G2 every pin is
on Metal1 and routing starts on Metal2, so a kept Metal2 wire over a pin can
leave no place for its Via1. When the design part has ``access_layer``
records, the engine checks every cell that an edit adds, resizes or moves
against the kept shapes (``kept_shape``), which are the wires and vias of
the dont-touch nets on the three access layers, supply rails included.
Without those records no check is made, and the report says so with
``summary access_check off``. ``eco-engine -access`` applies the same rules
to the shapes of every untouched net before the reroute (below).

Master shapes are placed by the cell's origin (x, y) and orientation. With
``MX`` a shape from y0 to y1 of a master of height H spans y + H - y1 to
y + H - y0, ``MY`` mirrors x in the same way with the master's width W, and
``R180`` does both. W and H come from the ``master`` records.

The rules are these:

1. Overlap. A shape of the cell (signal pin or obstruction) overlaps a
   foreign shape on the same access layer when the cell's shape, widened on
   every side by the layer's spacing, meets the foreign shape with positive
   area. A foreign shape exactly at the spacing is clear.
2. Own net. A foreign shape on the net of the pin never counts, for overlap
   or for access.
3. Access points. A signal pin with a shape on the ``route`` layer that
   overlaps no foreign shape is reachable. Otherwise its candidate via
   centres are the points c at which the ``pin`` box of the default via
   (``access_via``), moved to c, lies inside one ``pin``-layer rectangle of
   the pin. A foreign shape S on the layer of role r blocks c when the
   via's r box, moved to c and widened by r's spacing, meets S with positive
   area. The pin has no access when every candidate is blocked. A pin with
   no net is checked for overlap only.
4. Refusal. An edit is refused with ``dont_touch`` when a kept shape
   overlaps a shape of a cell it adds, resizes or moves, or leaves one of
   that cell's signal pins with no access. A resize is checked with the new
   master at its place and every neighbour it moves at the neighbour's new
   place. The site search of a new cell skips a refused site, and fails with
   ``dont_touch`` only when every site within reach and budget was skipped
   for this cause.

The access test is exact, not sampled. The candidate centres of a pin form
closed rectangles, one per pin-layer rectangle that holds the via, and each
foreign shape blocks an open rectangle of centres. The open rectangles are
subtracted one by one, each cut leaving up to four closed pieces. A centre
on the edge of a blocked rectangle stays, because the via there is exactly
at the spacing. On IHP SG13G2, pin A of sg13g2_dlygate4sd1_1 spans x 0.24 to
0.835 um, so a Via1 centre must lie in 0.345 to 0.73 um, and a 0.2 um Metal2
wire at 0.21 um spacing centred strictly between 0.32 and 0.755 um closes the
pin. Centred at 0.32 um it leaves the one column at 0.73 um.

Kept shapes are held in a grid of bins. The bins around a cell are looked
up first, so the geometry runs only where kept shapes lie within reach of
the cell's shapes (a layer's spacing plus twice the via's extent).

The access check before the reroute reads the ``eco-access`` file of Data
formats, section Access check, and writes a ``release`` record for every
net that is not dont-touch and that overlaps a shape of a listed cell, or
whose blocked centres meet the candidate centres of one of its signal pins.
It writes a ``refuse`` record for every dont-touch net that overlaps a cell
shape, and for every signal pin left with no access when only dont-touch
shapes are counted. The released nets are rerouted with the edited ones, so
they do not count toward closing a pin. A closed pin names the first, by
name, of the dont-touch nets that block it. The check exits with status 0
whenever it has run, refusals included, and with 2 for bad input.

The rules leave these cases approximate:

* Only the default via, in its given orientation, is tried. A pin none of
  whose pin-layer rectangles holds the via's ``pin`` box has no candidate
  and is checked for overlap only, although a router may still reach it
  with a rotated or another via.
* Candidate centres are taken anywhere on the pin, on or off the routing
  tracks, so a pin counts as reachable through a centre that the router's
  own access points may not include.
* A pin reached by a wire on the pin layer alone, with no via, is not
  considered, so a pin that the rules call closed may still route.
* Each layer has its one least spacing. Wide-wire, end-of-line and cut
  rules beyond that are not modelled.
* In the decision pass only kept shapes count. Untouched signal wires and
  the other new cells of the same list are left to the check before the
  reroute.
* A cell in an orientation other than the four above is not checked.

Edits refused earlier
---------------------

An edit that a round's apply or reroute dropped comes back as a
``refused`` record in the next export. The engine refuses such an edit with
the reason ``dropped`` before judging it, and counts it like any other
refusal, in the log and in the ``refusals`` lines of ``-explain``. The match
follows the kind of the edit (Data formats, section Design part), so a delay
chain is matched by its first line and a different master for the same
loads is still offered. A ``dropped`` refusal goes before every other reason
of the violation, since the dropped edit was the fix of an earlier round.

Reasons for what is left
------------------------

Each violation that the engine leaves is written to the report (``left``
lines, Data formats, section Report) with one of these reasons:

====================  ==========================================================
Reason                Meaning
====================  ==========================================================
``no_site``           No legal site within reach.
``no_tracks``         No spare track on the route of a new or moved net.
``area_budget``       Sites were free, but the region's budget or the block's
                      allowance was spent.
``dont_touch``        The only cells or nets that could change, or the only
                      neighbours in the way, are dont-touch, or kept
                      dont-touch shapes block every place of the edit (Pin
                      access).
``dropped``           The edit that would fix it was refused by the apply or
                      the reroute of an earlier round (Edits refused earlier).
``setup_guard``       Every hold fix found would break setup in some
                      scenario, or the reverse.
``other_endpoint``    Edits were found and refused on slack. The endpoint that
                      refused most of them would have fallen below the
                      smaller of its slack and the margin (Acceptance,
                      rule 2).
``wns_guard``         As ``other_endpoint``, but that endpoint would have
                      fallen below the worst slack of its mode (rule 3). In
                      a setup trade it can be the violation's own endpoint.
``electrical_limit``  Every edit found would make a new or worse slew,
                      capacitance or fanout violation (rule 1).
``small_gain``        Every edit found improves the violation by ``min_gain``
                      or less (rule 4).
``macro_limited``     The path starts or ends at a macro pin and no edit was
                      found on it.
``best_size``         No edit was found. Driver and buffering are at their
                      limits.
``fixable``           An edit exists but was not applied, because of
                      ``-decide_only`` or because the pass ended.
``tns_met``           A setup endpoint left negative after the TNS target of
                      its slow scenario was met with margin.
====================  ==========================================================

A room reason of an edit that met the acceptance rules comes before a
refusal on the rules. Among refusals, slack comes before the electrical
limits and those before a small gain. For ``other_endpoint`` and
``wns_guard`` the report names the endpoint that refused, with its
predicted slack and the least slack that the rule allowed it (``blocked``
lines).

Input checks
------------

The engine refuses its input, with exit status 2 and no output file, for a
record it does not know, a setting that the table of Data formats, section
Design part, does not list, a ``setup_unbuffer`` other than 0 or 1, a
record with the wrong number of fields, a timing file whose digest differs
from the design part's, a missing Liberty file, corner or cell, and any
missing file. The access records are refused for an access role other than
``pin``, ``cut`` and ``route``, a box whose corners are out of order, a
``master_shape`` of an unknown master, a ``kept_shape`` of an unknown net,
access records without all three layers and via boxes, an access or
``master_shape`` record after the first ``inst`` record, a ``conn`` record
after a ``kept_shape`` or ``refused`` record, and a ``refused`` record that is
not a change list line.
