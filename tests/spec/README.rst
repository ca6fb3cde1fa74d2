Engine specification tests
==========================

Each case is a small export folder in ``tests/cases/engine/<case>`` whose
right answer is known from the cell model below. It holds ``design.txt``,
``timing/func.slow.txt``, ``timing/func.fast.txt``, ``parasitics.spef`` and an
``expect`` file. A case with more than one export keeps each in a subfolder.
The runner ``run_case.py`` copies the export into the build folder, makes its
Liberty and SPEF paths absolute (they are written relative to the export
folder), runs ``eco-engine DIR -out LIST -report REPORT`` and checks the exit
status, the change list and the report against ``expect``. The engine is
treated as a black box, and the formats are those of *Data formats*.

An export that the engine is known to fail is listed in ``misses.txt`` with
its cause. The runner prints its failures as ``MISS`` lines and does not
count them, but it fails the case when a listed export passes or names no
export of the case, so the list is taken off as fixes land.

Every case has one mode (``func``) at a slow and a fast corner, a clock
``clk`` of 500 ps (``r2_false_path_hold``, ``s8_side_input_cap`` and
``t2_clock_sets`` add ``bclk`` at 1000 ps) and 20 rows
of 200 sites (54 x 270 DBU, 1000 DBU per um). The settings name the cells of
the test library and otherwise keep the ASAP7 defaults. ``s9_rise_fall`` and
``t1_opposite_edges`` are built on the rise/fall library instead, which has
none of the buffers, delay cells and inverters that the settings name, so the
engine can only resize there. ``r_register_resize`` loads the L flavour
alone and sets ``vt`` to the one group ``std *``, as on a kit with one Vt,
and its settings name only L cells. Cases that are not
about area set ``area_allowance`` to 0.5, so that the allowance never decides
their outcome, and ``start_area`` is the area of the instances. Where a case
must have no room near its cells, it sets ``reach_rows`` to 4 and covers the
empty sites 0 to 139 of every row with hard blockages, so the free room lies
out of reach and still counts for the region's budget. ``r3_two_edits_one_path`` bars the
buffers with ``dont_use`` and ``s4_hold_reserve`` keeps ``HB1x1_R`` as its only
delay cell. The ``no_trade`` export of ``s7_setup_trade`` sets ``setup_trade`` to 0.
The ``electrical_limit`` export of ``s11_reasons`` sets ``margin_cap`` to 0,
so that its driver's load lies below the limit itself and an added input pin
crosses it.
The ``no_reconverge`` export of ``t2_clock_sets`` sets ``reconverge`` and
``setup_pairs`` to 0, and the ``pair_room`` export of ``t3_double_credit``
sets ``area_allowance`` so that the round may add 0.04 um2.
Every export of ``u8_loss_past_bound`` sets ``setup_pairs`` and
``setup_joint`` to 0, as the kits do.
Every export of ``v1_unbuffer`` sets ``setup_pairs``, ``setup_joint`` and
``setup_rebuffer`` to 0, as the kits do, and ``wire_res`` to 200 ohm/um, so
that the straight wire of a removal weighs in the prediction. Its ``removed``
export keeps the default of ``setup_unbuffer``, and the others set it. Its
``cap_limit`` export sets ``margin_cap`` to 0, as the ``electrical_limit``
export of ``s11_reasons`` does, and its ``port`` export has an unconstrained
output port ``out`` on the output net of the buffer, the only port on a
signal net in these cases.
Every export of ``v1_removal_delay`` sets the same, with ``wire_cap`` at
0.2 fF/um, and also bars the BUFx4 cells with ``dont_use``, so that the
buffer cannot be upsized. Both cases set ``derate`` to 0.05, the derate that
their timing files carry.
``t6_arc_order``, ``t7_two_outputs`` and ``t11_reasons_kept`` carry the
derate and three decimals as the ``v1`` cases do, and set ``setup_unbuffer``,
``setup_pairs`` and ``setup_joint`` to 0. ``t6_arc_order`` and
``t11_reasons_kept`` add a register pair ``FFx`` to ``FFy`` at -60 ps of
setup, the worst endpoint of the mode, so that rule 3 refuses no edit there.
``d5_hold_cells`` keeps ``HB1x1_R`` as its only delay cell, as
``s4_hold_reserve`` does, and sets ``setup_unbuffer`` to 0. The ``access``
cases other than ``access_partly_blocked`` bar ``BUFx4_R`` with ``dont_use``,
so that one upsize is the only edit of their setup miss.
``access_partly_blocked`` bars ``DFFHQNx1_R`` instead, because the register
rule of Engine, section Room for an edit, would let the launching register
take that slower flavour and clear the hold miss without a delay cell.
The ``area_block`` and ``area_region`` exports of ``s10_below_join_limits``
set ``area_allowance`` to 0.062 and ``region_share`` to 0.002, and its
``later_chain`` export bars the HB and BUFx2 cells with ``dont_use``.

The timing files name the clock at every register's clock pin (``launch``
records), as the export writes them, so that the arrivals at a join of one
clock compare (Engine, section Timing). The ``unlaunched`` export of
``launch_records`` has no such records, and its ``one_record`` export has none
for ``FFb``, nor have the ``refused`` and ``charged`` exports of
``u8_loss_past_bound``. In the cases with two clocks each register names its
own clock. The joins of ``r2_false_path_hold`` and ``s8_side_input_cap`` take
one input from each clock, so the records change no figure there. In
``t2_clock_sets`` they are what the case tests: clk and bclk both launch each
input of the join ``G2``, and its arrivals must not compare.

Every case with good input also holds an anchor pair (``FFk1`` to ``FFk2``)
with +6 ps of slow setup and +6 ps of fast hold. It stays the worst endpoint
of the mode, so that an edit which leaves an endpoint above the margin never
worsens the mode's worst endpoint. The ``later_chain`` export of
``s10_below_join_limits`` has an endpoint at +3 ps of setup and moves the
anchor's setup to +1 ps to keep it the worst. In ``u8_loss_past_bound``
FFx/D has +1 ps of setup, below the anchor, and the failing FFc/D is the
worst endpoint of the mode.

Test library
------------

``tests/cases/engine/liberty`` holds four Liberty files: ``slow_r``,
``slow_l``, ``fast_r`` and ``fast_l``, in ps and fF. Every arc is linear in the
output load C and independent of the input slew, so the tables interpolate
exactly. Rise and fall are equal.

==============  =====  ========  ========  ===========  ========  ============
Cell            Sites  Input fF  Delay ps  Delay ps/fF  Slew ps   Slew ps/fF
==============  =====  ========  ========  ===========  ========  ============
BUFx2           5      0.6       12        1.5          8         3.0
BUFx4           7      1.2       12        0.75         8         1.5
AND2x2          6      0.6       16        1.5          10        3.0
AND2x4          8      1.2       16        0.75         10        1.5
INVx1           3      0.5       6         3.0          6         4.0
INVx2           4      1.0       6         1.5          6         2.0
DFFHQNx1        20     0.6 (D)   40        1.5          10        3.0
DFFLQNx1        20     0.6 (D)   40        1.5          10        3.0
==============  =====  ========  ========  ===========  ========  ============

The figures are those of the L flavour at the slow corner. The R flavour
scales the fixed delay and slew by 1.25 and the slopes by 1.2, and the fast
corner scales everything by 0.7. The clock pin of both flops is 0.8 fF.
``HB1x1`` (5 sites) is a delay cell with a flat delay of 29 ps (R) and 25 ps
(L) at the slow corner and 21 ps and 18 ps at the fast corner.
``DFFHQNx1`` captures on the rising edge and exists in both flavours.
``DFFLQNx1`` captures on the falling edge and exists only as L, so a class
key that ignores the clock edge would offer ``DFFHQNx1_R`` as its slower
flavour. Setup is 20 ps (L) and 25 ps (R) and hold 5 and 6.25 ps at the
slow corner.

Rise/fall library
~~~~~~~~~~~~~~~~~

``tests/cases/engine/liberty_rf`` holds ``slow_l`` and ``fast_l`` for
``s9_rise_fall``, with unequal rise and fall delays and an XNOR in two sizes.
The arcs are linear in C as above, the transition is 10 + 3.0 C ps on both
edges, and the fast corner scales everything by 0.7. Each XNOR input has a
positive unate arc, taken when the other input is high, and a negative unate
arc, taken when it is low.

==============  =====  ========  ===========  ============  ============
Cell            Sites  Input fF  Arc          Rise ps       Fall ps
==============  =====  ========  ===========  ============  ============
DFFHQNx1_L      20     0.6 (D)   CLK to QN    40 + 1.5 C    50 + 1.5 C
XNOR2x1_L       8      0.6       positive     18 + 1.5 C    30 + 1.5 C
\                                negative     20 + 1.5 C    30 + 1.5 C
XNOR2x2_L       10     0.6       positive     12 + 1.5 C    19 + 1.5 C
\                                negative     26.6 + 1.5 C  19 + 1.5 C
==============  =====  ========  ===========  ============  ============

The flop's setup is 20 ps and its hold 5 ps on both edges of D. The two XNOR
sizes share their slopes and input capacitance, so a resize moves only the
fixed delays and leaves the driver's load as it was. The XNOR2x2_L rises
faster than the XNOR2x1_L through its positive arcs and slower through its
negative ones, and falls faster through both.

Case Liberty
~~~~~~~~~~~~

``t6_arc_order`` and ``t7_two_outputs`` load a Liberty of their own in
``liberty/slow.lib`` and ``liberty/fast.lib`` of the case folder, after the
test library, with one cell each in the same units and model (fast corner
0.7 of slow). ``AND2Nx1_L`` (6 sites, 0.6 fF inputs) has an arc of
-4 + 1.5 C ps from A and 5 + 1.5 C ps from B, so that a strong stage behind
a slow input transition has a negative delay. ``FAx1_L`` (10 sites, inputs
A, B and CI of 0.6 fF) is a full adder with the inverted outputs of the
kit's FAx1, CON at 14 + 1.5 C ps and SN at 18 + 1.5 C ps from every input.
Both have a transition of 10 + 3.0 C ps.

Each export of ``r_register_resize`` loads ``liberty/slow.lib`` and
``liberty/fast.lib`` of its own folder, with one cell, ``DFFHQNx2_L``, in the
same units and model. It is in the class of ``DFFHQNx1_L`` (the same pins,
ff group, 20 ps setup, 5 ps hold and rising clock arc) in 22 sites, with a
clock to QN delay of 40 + 0.75 C ps at the slow corner. Its clock pin is 0.806 fF, 0.75% above
that of ``DFFHQNx1_L``, and 0.816 fF (+2%) in the ``cap`` export.

Each export of ``no_vt`` loads the L flavour alone, as ``r_register_resize``
does, and ``liberty/slow.lib`` and ``liberty/fast.lib`` of its own folder
with one cell, ``BUFx3_L``. It is in the class of ``BUFx2_L`` and has its 5
sites, with 0.9 fF on A, a delay of 12 + 1.0 C ps and a transition of
8 + 2.0 C ps at the slow corner. Its Liberty area is that of ``BUFx2_L`` in
the ``same_area`` export, as ``sg13g2_and3_2`` has that of ``sg13g2_and3_1``
on IHP SG13G2, and 0.081 um2 in ``larger_area``. The settings name only L
cells, set ``vt`` to ``std *``, bar ``BUFx4_L`` and set ``setup_unbuffer``,
``setup_pairs`` and ``setup_joint`` to 0.

The ``access`` cases carry the access records of Data formats, section
Design part: M1, V1 and M2 with 18 DBU spacing, a via of 18 by 18 DBU on M1
and V1 and 36 by 18 DBU on M2, and every signal pin as an M1 bar 18 DBU
wide from y 54 to 216 of its master, inputs from the second site (the first
on an inverter, every other site on a register) and the output two sites
from the right edge. The access records of ``r_register_resize`` are the
same, with the clock pin of ``DFFHQNx2_L`` on site 3, as on ``DFFHQNx1_L``,
or on site 5 in the ``uncovered`` export. Its clock net has a kept via on
every register clock pin, 126 DBU above the foot of the pin, with an M2 stub
that runs 108 DBU to the left of the via's M2 box. The ``no_kept`` export
has no ``kept_shape`` records.

The per-pin figures of each timing file agree with this model and the Elmore
delays of the SPEF: every slack is the worst path through its pin, and the
endpoint required times are set to give the slacks that the case names. A
slew that must exceed its limit at a sink is given by the degradation of a
long wire, so that the driver pin stays below its limit. In
``s8_side_input_cap`` the bclk paths into ``FFd/D`` have less required time
than the clk paths, and the setup slack of a pin is the least over the paths
of both clocks through it, as OpenSTA gives it. The exports of
``s9_rise_fall`` are timed on each edge apart: a positive arc carries an
input edge to the same output edge and a negative arc to the other one, and
the endpoint's required times are set for each edge. In
``s10_below_join_limits`` the launching flops of the branches have clock
latencies a whole number of gate delays apart, so that every branch reaches
the endpoint at the same time at both corners. In ``t2_clock_sets`` the paths
of each clock are timed apart, the bclk paths into ``FFw/D`` have 300 ps more
required time than the clk paths, and a pin's arrival is the latest over both
clocks and its setup slack the least, as OpenSTA gives them.

The timing files of ``v1_unbuffer`` and ``v1_removal_delay`` are timed as
the export times a scenario, with the 5% derates on every cell and wire
delay (1.05 for arrivals and setup required times, 0.95 for hold), and they
give every figure to 0.001 ps, as the export writes it. The difference of
two late arrivals is then a derated delay, which is what the engine
compares with a removed buffer's lookup (Engine, section Passes). In
``v1_removal_delay`` the timing files give the buffer ``B`` its lookup times
a ratio (1.25, or 0.75 in ``faster``), for late and early delay alike, and
every arrival and required time after it follows. In the ``edges`` export
``B`` rises at 1.1 times its lookup, so the rising arrivals of ``B/Y`` and
``FFz/D`` are earlier, every rising setup slack of the path is larger and
every rising hold slack smaller, each by 0.15 of the derated lookup. The
slow file of ``changed_load`` gives ``B/Y`` a load 0.02 fF above that of the
SPEF and the fast file 0.008 fF above it. In ``swapped`` the buffer is
exported as ``BUFx2_R``.

Cases
-----

=========================  ===================================================================================
Case                       Aim
=========================  ===================================================================================
r1_hold_setup_upsize       The one upsize that helps a -20 ps setup endpoint takes its fast hold from +4 to
                           -9.3 ps. No edit is made and the setup endpoint is left with ``setup_guard``.
r1_final_electrical        The upsize that clears a slew violation takes a +6 ps hold endpoint to -4.2 ps. It
                           is refused and the slew is left (``setup_guard`` or ``no_site``). A copy with
                           +20 ps of hold must take the upsize.
r1_wns_worse               An upsize lifts TNS from -70 to -61.8 ps but loads the driver of the -60 ps worst
                           endpoint. It is refused and FFE/D is left with ``wns_guard``, naming the worst
                           endpoint. A copy where the gate has its own driver must take it, and the worst
                           endpoint, behind dont_touch cells, is left with ``dont_touch``.
r2_false_path_hold         A register input with +35 ps of hold, fed by a false-path-for-hold bus path and a
                           real path. No edit is made.
r3_two_edits_one_path      Two hold endpoints 12 and 13 ps short, whose only fixes cost 25 to 29 ps of the
                           +40 ps carry path. Exactly one fix is made and the other endpoint is left with
                           ``setup_guard``.
r4_edge_classes            A falling-edge flop whose only "slower" class member would be a rising-edge flop.
                           It is never resized and its hold miss is left. A rising-edge copy of the pair,
                           where the same swap is legal, must take it.
r5_flop_neighbour          An upsize that fits only if a dont_touch flop moves. No flop moves, the gate keeps
                           its size and the slew is left with ``dont_touch``. A copy with a plain buffer in
                           place of the flop must move the buffer and upsize the gate.
r10_area_rounds            Round 1 keeps 0.5% of the start area back (two of seven upsizes), round 2 with 2.9%
                           spent adds nothing and leaves every slew with ``area_budget``.
s1_current_slack           A setup fix takes an endpoint from -20 to +3 ps, after which every fix of its -1 ps
                           hold would eat that gain. The setup fix is kept and the hold miss is left with
                           ``setup_guard``.
s2_slow_hold               A hold miss at the slow corner only is fixed or left with a reason.
s3_near_margin             A +1 ps hold endpoint (5 ps margin) and a 99 ps slew (100 ps limit, 5% margin) are
                           each fixed or left with a reason.
s4_hold_reserve            Hold needs 0.1458 of the 0.15856 um2 that the round may add. Both hold fixes are
                           made and all seven setup misses are left with ``area_budget``.
s6_hold_below_join         A -14 ps hold miss through two branches that a setup-critical flop joins at G1 and
                           G2, so only G1/A and G2/A have setup room. Each takes its own chain and nothing is
                           placed from the joins to the register. In a copy where A2 launches late at the slow
                           corner, the branch through G2/A reaches A2 with no room. No edit is made and the
                           miss is left with ``setup_guard``.
s7_setup_trade             Two failing paths share the dont_touch inverter D1. U1 to BUFx4_L lifts FFc/D from
                           -30 to -16.4 ps and costs FFo/D 1.8 ps, so the slow TNS goes from -40 to -28.2 ps,
                           and the setup pass must make that trade. With the derate the report predicts
                           -15.67 ps at FFc/D and -11.89 ps at FFo/D. It is refused with ``setup_trade 0``,
                           with FFo/D at +2 ps, and where FFo/D is the worst endpoint of the mode. Each
                           failing endpoint left is named with ``other_endpoint`` or ``wns_guard`` and the
                           endpoint that refused its edits.
s8_side_input_cap          U1 to BUFx4_L saves 20.95 ps on the path into G/A of the AND gate before FFd/D
                           (-12 ps), whose G/B input from bclk arrives 154.56 ps earlier but has -11.80 ps
                           of slack. The gain is held to 0.20 ps, below ``min_gain``, and no edit is made.
                           With G/B at -8 ps the upsize is made and FFd/D is left failing, predicted at
                           -8.000 ps, since the 0.945 ps that the upsize costs FFa is weighed against its gain
                           at U1/Y. The upsize of G takes FFd/D itself below the worst slack of the mode in
                           both exports, and a refusal on slack comes before a small gain, so FFd/D is left
                           with ``wns_guard`` and names itself.
s9_rise_fall               An XNOR upsize on the rise/fall library makes X/Y rise 6.60 ps later, from the
                           falling input through the negative arc, and fall 11.00 ps earlier. With the
                           rising edge setting FFz/D (-10 ps rising, -2 ps falling) it is refused, where a
                           change of the latest arrival credits it with 3.57 ps. With the falling edge
                           setting the slack it is taken and predicted at +1.55 ps (+20 and -10 ps), and
                           at -8.93 ps where the rising edge sets it after the upsize (-2 and -10 ps).
s10_below_join_limits      A hold miss whose branches each need their own chain below the join. No edit is
                           made when the search passes 48 pins (16 branches behind 18 buffers) or needs
                           17 chains, and 16 chains are placed within 48 pins. With room for one chain but
                           not two in the block allowance or the region's budget the miss is left with
                           ``area_budget``. Where the second chain would take a +3 ps setup endpoint past
                           its round's allowance, the first chain stays and the miss is left with
                           ``setup_guard``.
s11_reasons                One export for each reason of a setup miss whose edits were refused, and one
                           where no edit exists. An upsize that takes a +2 ps endpoint below its margin
                           (``other_endpoint``) or a -60 ps endpoint below the worst slack of the mode
                           (``wns_guard``), each naming that endpoint, an upsize that takes its driver past
                           the 46 fF capacitance limit (``electrical_limit``), a Vt swap whose gain a side
                           input holds to 0.20 ps (``small_gain``), and a path at its largest sizes and
                           fastest Vt (``best_size``).
t1_opposite_edges          The XNOR upsize of ``s9_rise_fall`` with a second sink. It lifts FFz/D from -10 to
                           +1.55 ps on the falling edge and takes FFw/D from +6 to -0.93 ps on the rising edge,
                           so it is refused. With FFw/D at +30 ps it is taken, and FFw/D is predicted at
                           +23.07 ps.
t2_clock_sets              An upsize for FFc/D (-30 ps) loads D1, whose branch sets FFw/D (+6 ps) through a
                           join whose other input carries a late bclk arrival, and both inputs of the join are
                           launched by clk and bclk. FFw/D would fall to +3.73 ps, so the upsize is refused,
                           also with ``reconverge 0``.
t3_double_credit           One judgement that speeds one branch into a join and delays the other: an upsize,
                           and a pair of a lift above the join with a refused upsize. FFw/D would fall from
                           +5.2 to +3.932 ps, so neither is made. A lift below the join makes the pair good
                           (+7.3655 ps), and where only one of the two fits in the area allowance nothing is
                           made and FFc/D is left with ``area_budget``.
launch_records             An upsize for FFc/D (-30 ps) loads D1, whose branch enters the join G 1 ps before
                           the other input. With a launch record naming clk at every register, FFw/D loses
                           only the 1.268 ps by which that branch then passes the other and is predicted at
                           +18.732 ps.
                           With no launch records, or none at the register that launches the other input,
                           the loss passes whole and FFw/D is predicted at +17.732 ps.
u8_loss_past_bound         An upsize for FFc/D (-30 ps) loads D2 (+5 ps), whose loss passes the join G whole,
                           because G/B comes from a register with no launch record. G/Y (+1 ps) keeps its slack
                           under the bound, and FFq/D behind it (+6 ps) must still be charged, to +3.732 ps, so
                           the upsize is refused and FFq/D named. With FFq/D at +20 ps the upsize is made and
                           FFq/D is predicted at +17.732 ps. With a launch record at FFb the loss ends at G and
                           the upsize is made.
v1_unbuffer                A BUFx2_L of fanout 1 on the path of FFz/D (-8 ps) is removed, since its 14.4 ps
                           outweigh the 1.5 ps that its output net adds to the driver and the 1.728 ps of the
                           straight wire that replaces it. FFz/D is predicted at +3.7306 ps, and its other three
                           slacks are checked too. The removal is refused where a +6 ps endpoint on the driver's
                           net would fall to +3.291 ps (``other_endpoint``, naming it), where the driver's load
                           would pass its 46 fF limit (``electrical_limit``, while the upsize, the only other
                           edit, is refused for its gain), and it is not offered with ``setup_unbuffer 0``, with
                           a port on the output net or with the buffer dont_touch. ``setup_unbuffer 2`` is
                           refused as a bad setting. B's exported delay is its derated lookup, so a removal
                           corrected by the export predicts what the lookups predict.
v1_removal_delay           The buffer of ``v1_unbuffer``, whose exported delay is 1.25 times its derated
                           lookup. A second load whose +14.6 ps of fast hold would fall to +4.27 ps with the
                           corrected loss (+6.67 ps with the lookup) refuses the removal, and FFz/D is left
                           with ``setup_guard``. Where the buffer is removed, FFz/D (-13 ps) is predicted at
                           +2.5106 ps with the corrected gain (-1.2694 ps with the lookup, +3.4556 ps with a
                           ratio to the lookup without its derate), also where the rising edge shows a ratio
                           of only 1.1, whose smaller hold slack then decides. At 0.75 the setup gain is
                           scaled down and the hold loss is the lookup's. Where the slow export's load differs
                           from the SPEF's by 0.02 fF, the slow figures are the lookup's, and the fast ones,
                           0.008 fF apart, are corrected. A buffer exported as BUFx2_R takes its Vt swap first
                           and is then removed, judged against BUFx2_R, and the swap leaves the list.
t6_arc_order               U1 to BUFx4_L loads D1 by 2.268 ps, which reaches FFw/D (+6 ps) through a join. In
                           ``disabled`` the later input of the join has an arc that does not time, and in
                           ``negative`` the input that sets the join's output arrives after it, through an arc
                           of -2.78 ps. Both take FFw/D to +3.732 ps, so the upsize is refused. In ``timed``
                           the arc times and absorbs the loss, and the upsize is made. With FFw/D at +12 ps
                           (``negative_room``) it is made and FFw/D predicted at +9.732 ps.
t7_two_outputs             A full adder. A load on SN leaves the +5.2 ps endpoint on CON without a prediction
                           (``sum_load``). A carry gain that the sum path would floor moves CON 7.4 ps earlier,
                           so a later loss at the next stage passes whole and FFw/D is predicted at +7.731 ps
                           (``carry_drift``).
t11_reasons_kept           A stage skipped after it gave nothing to three endpoints keeps the fourth at
                           ``setup_guard``. An edit that lifts FFv/D by 11.6 ps and costs five failing payers
                           11.34 ps is refused naming a payer, not with ``small_gain``. A refusal cached one
                           edit earlier is judged again once another edit has lifted the endpoint that refused
                           it, and made.
v4_swap_then_remove        The ``swapped`` export of ``v1_removal_delay``: the list removes B without the Vt
                           swap before it.
d5_hold_cells              Four hold misses 3 ps below the margin need 0.2916 um2 in whole HB1x1_R cells and
                           0.0417 um2 at the delay per area. The round may add 0.3066 um2, so the setup pass
                           may take no upsize, every hold miss is fixed and the nine setup misses are left with
                           ``area_budget``.
access_kept_wire           An upsize whose new Y pin lands on a kept M1 piece of the clock net is refused with
                           ``dont_touch`` (``overlap``), and made with the piece 50 DBU away (``clear``).
access_partly_blocked      The one place in reach for a delay cell has a kept M2 piece over its A pin. The cell
                           goes there while some via centres of A are free (``partly``), and the miss is left
                           with ``dont_touch`` when none is (``fully``).
access_refused_record      A ``refused`` record of the only upsize keeps it from being offered, and the miss is
                           left with ``dropped``. Without the record the upsize is made.
r_register_resize          On one Vt, a -10 ps setup miss whose only edit is the launching register to
                           ``DFFHQNx2_L``, 15.45 ps faster. It is made where the larger clock pin holds the kept
                           clock via and is 0.75% above the old one (``covered``). It is refused with
                           ``dont_touch`` where the pin lies two sites away (``uncovered``), where it is 2% above
                           (``cap``), and without kept shapes (``no_kept``), where only a Vt swap is allowed.
no_vt                      On one Vt group, a -20 ps setup miss whose one edit is ``BUFx3_L``, a size of the
                           same footprint as ``BUFx2_L``. It is made whether its Liberty area equals that of
                           ``BUFx2_L`` (``same_area``) or exceeds it (``larger_area``), and the miss is left at
                           -15.15 ps with ``best_size``. The unit test ``unit.engine.no_vt`` runs the same
                           exports with ``-explain`` and requires that no Vt swap is offered.
bad_digest                 A timing file with a digest that differs from ``design.txt``.
bad_master                 An instance of a master that no Liberty file has.
bad_corner                 A timing file that names a missing Liberty file.
bad_record                 An unknown record in ``design.txt``.
bad_setting                A ``set`` record whose key the settings table does not list, misspelled
                           (``setup_trad``) in one export and a bare stem (``margin``) in another. A third
                           export with ``setup_trade`` spelled out must be accepted.
decide_only                With ``-decide_only`` the list is empty, a fixable hold miss is left as ``fixable``
                           and a slew behind dont_touch nets as ``dont_touch``.
blockage_kinds             A -2 ps hold miss that only a new cell can fix, with the free sites beside it under
                           a hard blockage, a halo or a keep-out (one export each) and more free sites three
                           rows away. The delay cell goes to the far sites. In a fourth export a soft blockage
                           covers the near sites, nothing else is free within reach, and the cell goes on the
                           soft sites.
=========================  ===================================================================================

The comment at the top of each ``expect`` file gives the arithmetic of its
case. A copy in a second export is a control: it shows that the edit refused
in the first one is made once the rule under test no longer forbids it.

Expectations
------------

An ``expect`` file holds one check a line, and ``#`` starts a comment. A line
that the runner does not know, or one with the wrong fields, fails the case.
Alternatives are separated by ``|``.

====================================  ==========================================================================
Line                                  Check
====================================  ==========================================================================
``export DIR``                        The lines that follow apply to the export in ``DIR``. Without it the case
                                      folder is the export.
``status N``                          Exit status of the engine. Required once for every export.
``args ARG...``                       Extra engine arguments, for example ``-decide_only``.
``error [TEXT]``                      With status 2: stderr holds exactly one line ``eco-engine: error:
                                      FILE:LINE: message``, which contains ``TEXT``, and neither output exists.
``edits OP N``                        Number of edits in the list. ``OP`` is ``=``, ``<=`` or ``>=``.
``area OP A``                         Cell area that the list adds, um2.
``violations OP N``                   Number of ``left`` lines in the report.
``has KIND OBJECT [MASTER]``          A line of ``KIND`` names ``OBJECT``: the instance of a ``size``, ``move``,
                                      ``swap_pins`` or ``unbuffer`` line, or the net, new instance or a load of
                                      a ``buffer`` or ``delay`` line. ``*`` matches any object.
``not KIND OBJECT [MASTER]``          No such line.
``left KIND SCENARIO PIN REASON``     The report leaves this violation, with one of the reasons. ``any`` means
                                      any reason except ``fixable``.
``optional KIND SCENARIO PIN R``      The report may leave this violation, and then with one of the reasons.
``handled KIND SCENARIO PIN E...``    The violation is left with a reason other than ``fixable``, or the list
                                      holds one of the edits ``E`` (``KIND:OBJECT``).
``predict SCENARIO PIN K VALUE TOL``  The report predicts the ``K`` slack (``setup`` or ``hold``) of ``PIN`` in
                                      ``SCENARIO`` within ``TOL`` ps of ``VALUE``.
``predict SCENARIO PIN K none``       The report has no such prediction.
``blocked KIND SCENARIO PIN S P K``   The report leaves this violation with a ``blocked`` line that names the
                                      endpoint ``P`` of scenario ``S``, which refused by its ``K`` slack
                                      (``setup`` or ``hold``).
====================================  ==========================================================================

Every ``left`` line of the report must match a ``left``, ``optional`` or
``handled`` line of the expectation, so a violation that the case does not
expect fails it.

A ``predict`` line names one scenario, pin and kind, without alternatives,
and the pin must be an endpoint of that kind in the scenario's timing file.
A misspelled pin therefore fails the case instead of passing as ``none``. A
line with a value fails when the report holds no prediction for the pin.
Predictions that no ``predict`` line names are not compared.

A ``blocked`` line of the expectation takes alternatives in every field but
KIND and SCENARIO. It fails when no ``left`` line of the report matches the
violation, or when one that matches has no ``blocked`` line or names another
endpoint. It does not replace the ``left`` line of the same violation, which
must still be expected. The report's ``blocked`` lines that the expectation
does not name are checked by the rules below, but their endpoint is not
compared.

Apart from the expectation, every run with status 0 must give a change list
and a report that parse completely. The list header must carry the design,
digest and round of ``design.txt``, and edits are numbered from ``e1`` with
moves ahead of their edit and ``end`` giving their count. The list is then
replayed on the design, and it fails when:

- a master is not a core master of the design, is ``dont_use``, or is not a
  buffer (``buffer`` lines) or a delay cell or buffer (``delay`` lines) of the
  settings
- a new instance or net is not a fresh ``eco_r<round>_<n>`` or
  ``eco_r<round>_<n>_net`` name, or a load is not on the net it is taken from
- a new cell goes on a dont_touch net, a dont_touch, physical or non-placed
  cell moves, or a dont_touch cell changes footprint, unless it is a register
  whose only dont_touch nets are clock nets and whose new clock pin holds
  every part of the kept ``pin`` and ``cut`` shapes of its clock net that the
  old clock pin held, with at least one such part
- an ``unbuffer`` line names a cell that is not a buffer or delay cell of the
  settings (the test library has no other), is dont_touch, physical or fixed,
  or has other pins than one input and one output, where the output is the
  pin whose ``limit`` record gives it a load, or one of its nets is not a
  signal net, is dont_touch or carries a port, or its input net has more or
  fewer than one driver or its output net no load. The loads then move to
  the input net, and the buffer and its output net leave the design, so a
  later line that names them fails, and the buffer's area counts against
  the area that the list adds
- a new, moved or resized cell is off the sites of a row, has the wrong orient,
  overlaps another cell or lies in a hard blockage, a halo or a keep-out

A ``predict`` line of the report must name an endpoint of its kind in its
scenario, and at most once.

A ``left`` line with ``other_endpoint`` or ``wns_guard`` must be followed at
once by exactly one ``blocked`` line, and no other line may be. The
``blocked`` line must repeat the kind, scenario and pin of its ``left`` line,
name an endpoint of its kind in a known scenario, give finite numbers for
SLACK and FLOOR, and give the rule ``margin`` with ``other_endpoint`` and
``worst`` with ``wns_guard``. SLACK must not be above FLOOR, because the
endpoint fell below what the rule allowed it. The report rounds to 0.001 ps,
so a SLACK printed equal to its FLOOR passes. Rule 3 never lets the worst
slack of a mode fall during a round, so the worst slack of that kind over
the mode's scenarios in the timing files is a lower bound for the worst just
before any edit. A ``worst`` FLOOR may not lie below it, and a ``margin``
SLACK below it fails, because the endpoint then also fell below the worst
slack of its mode and the reason is ``wns_guard``. A ``margin`` FLOOR may not
lie above the kind's margin (``margin_setup`` or ``margin_hold``, raised to
``noise_setup`` or ``noise_hold``).

Running
-------

The top-level ``CMakeLists.txt`` includes ``spec.cmake``, which registers every
case as ``spec.<case>`` and the checker's own test as ``spec.checker``. The
engine is ``ECO_ENGINE`` when it is set, else the ``eco-engine`` target:

.. code-block:: sh

   cmake -S . -B build/spec-dev
   cmake --build build/spec-dev --target eco-engine -j 4
   ctest --test-dir build/spec-dev -L spec -j 4

One case can be run by hand:

.. code-block:: sh

   python3 tests/spec/run_case.py --engine build/spec-dev/eco-engine \
       --case tests/cases/engine/r3_two_edits_one_path --work /tmp/r3

The work folder keeps the copied export, ``changes.txt``, ``report.txt`` and
the engine's stdout and stderr. The runner checks the ``digest`` of every
``design.txt`` against its netlist and placement before it runs the engine.
After a case is edited, ``run_case.py --digest FILE`` prints the digest to
write into ``design.txt`` and the timing files. It is taken over one line
``NAME MASTER X Y ORIENT`` for each instance that is not a filler or decap,
then one line ``NET: PIN PIN ...`` for each net, each sorted and each line
ending in a newline.

``spec.checker`` runs the runner on 139 canned engine outputs, among them a
good fix, an extra fix, a missing ``end``, an unknown edit kind, an overlap, a
delay cell on a hard blockage, on a halo and on a keep-out, a load on the
wrong net, a dont_use master, a wrong or unknown reason, an unexpected
violation, a crash, an output written on bad input and a broken expectation
file. For each of the cases from ``t6_arc_order`` to ``access_refused_record``
it has a good output for at least one export and an output that shows the
fault of its review row, which must fail. For ``r_register_resize`` it has
the right output of each export, the resize left out in ``covered``, and the
resize made in each of the others, which the replay refuses in ``uncovered``
and ``no_kept`` and the expectation in ``cap``, and ``best_size`` in place of
``dont_touch`` in ``no_kept``. For ``unbuffer`` it has a good removal, a missing or forbidden one, a
wrong area, a line with a master, a buffer removed twice or a new buffer on
its gone output net, the removal of a dont_touch driver, of a dont_touch
buffer, of a buffer whose output net carries a port and of an AND gate, and
an expectation that gives a master. Against the expectations of
``v1_removal_delay`` it has a corrected output for each export, and outputs
that take the lookup alone, take the ratio against the lookup without its
derate, take it from the rising edge, miss the rising hold slack, remove the
buffer behind the hold endpoint, scale the hold loss down, ignore the load
test or want the loads equal, and, for a buffer whose master the round has
changed, outputs that keep the Vt swap, judge the removal on the lookups of
the new master or take the whole exported delay at the new master. For
``predict`` it has a predicted slack that is wrong, missing, not a number,
unwanted, given twice or not at an endpoint, and malformed ``predict`` lines
in the expectation.
For ``blocked`` it has a line that is
missing, given twice, after a ``left`` line of another reason or of another
pin, on its own, short, with an unknown scenario, kind or endpoint, with a
SLACK that is not a number, not finite or above its FLOOR, with an unknown
rule or the rule of the other reason, with a ``margin`` SLACK below the
worst slack of the mode, a ``worst`` FLOOR below it or a ``margin`` FLOOR
above the margin, and against a design without ``margin_hold`` or a timing
file without an endpoint's ``pin`` line. The expectation's ``blocked`` line
is run against a wrong endpoint, a violation left with another reason or not
left, and in two malformed forms. It fails unless each good output passes
and each bad one fails for its own reason.

Regenerating the inputs
-----------------------

Every file in ``tests/cases/engine`` except the ``expect`` files is written by
the generator in ``tests/spec/gen``. ``mklib.py`` writes the test library from
the cell model in ``lib.py`` and the rise/fall library from ``lib_rf.py``, and
``cases.py`` writes the export of every case with the timing of ``gen.py``,
taking ``t1_opposite_edges``, ``t2_clock_sets``, ``t3_double_credit`` and
``u8_loss_past_bound`` from ``review.py``, ``v1_unbuffer`` from
``unbuffer.py``, ``v1_removal_delay`` from ``removal.py``, ``t6_arc_order``
and ``t7_two_outputs`` with their Liberty from ``arc_order.py``,
``t11_reasons_kept``, ``v4_swap_then_remove`` and ``d5_hold_cells`` from
``refusals.py``, the ``access`` cases from ``access.py``, and
``r_register_resize`` with its Liberty from ``register.py``, and ``no_vt``
with its Liberty from ``no_vt.py``. A case with
more than one clock must set whether its registers carry ``launch`` records, or ``cases.py``
stops with an error.
Each generated file names its script in a comment after the format line
(inside the library group of a Liberty file, after the header of a SPEF file).
A case is changed in the generator and the inputs are then written again, from
the repository root:

.. code-block:: sh

   python3 tests/spec/gen/mklib.py tests/cases/engine/liberty tests/cases/engine/liberty_rf
   python3 tests/spec/gen/cases.py tests/cases/engine

``cases.py`` prints the slacks of each case before and after the edits that
the case is about, and the arithmetic in the ``expect`` comments is taken from
them. The output does not change from run to run, so the committed inputs
must match a fresh regeneration:

.. code-block:: sh

   mkdir -p /tmp/cases/liberty /tmp/cases/liberty_rf
   python3 tests/spec/gen/mklib.py /tmp/cases/liberty /tmp/cases/liberty_rf
   python3 tests/spec/gen/cases.py /tmp/cases
   diff -r -x expect tests/cases/engine /tmp/cases

The errors of ``bad_record`` and ``bad_setting`` are expected at a line
number of their ``design.txt``. A line added to the head of ``design.txt``
moves them. The new numbers must then be carried into both ``expect`` files,
and that of ``bad_record`` also into the canned error of ``selftest.py``.

Limits
------

The figures in the comments of the cases are the model's delays without
the 5% derate that the engine applies to every delay change (doc/engine.rst,
Timing), so a predicted slack in the report can differ from them by up to
5% of the change. No edit or ``left`` line depends on that difference. The
comments of ``s8_side_input_cap``, of the ``trade`` export of
``s7_setup_trade``, of ``s9_rise_fall``, of the ``later_chain`` export of
``s10_below_join_limits`` and of ``t1_opposite_edges``,
``t3_double_credit``, ``launch_records``, ``u8_loss_past_bound``,
``v1_unbuffer`` and ``v1_removal_delay`` carry the derate, and only those
exports check predicted slacks. Their tolerance
of 0.01 ps covers the three decimals of the report and is below the
derate's share of every slack they check, which is least at FFq/D of
``later_chain`` (0.0225 ps). The one exception is the -8.000 ps of the
``cap`` export of ``s8_side_input_cap``, which the slack of G/B sets and
which carries no derate.

In the setup pass a failing endpoint may lose slack to a trade, so the edits
of ``r1_wns_worse`` and of the ``worst`` export of ``s7_setup_trade`` are
refused by the rule on the worst endpoint of the mode alone. No case shows that
rule apart from the rule on every endpoint in the other passes. Whether a
positive worst endpoint is also held where it is goes untested, because the
anchor pair keeps the worst endpoint of every mode away from the edits.

The reasons that the cases expect for what is left follow Engine, section
Reasons for what is left, read three ways where the text leaves it open. An
edit that takes several endpoints below their floors is refused by each of
them, so all of them count towards the endpoint that refused most. An edit
that breaks a rule on slack and rule 4 as well is a refusal on slack. The
launching register is a stage of the path, so a shield buffer may take the
other sinks off its output net. Where the reason of a violation that a case
is not about still depends on which buffers a shield is tried with, or on
whether an edit with no site is judged, the case lists each reason that the
text allows (the worst endpoint of the ``shared`` export of
``r1_wns_worse``).

The runner does not time the design. Hold and setup after an accepted edit are
known only from the cases' own arithmetic, the reach of a new cell is not
measured, and placement is checked for the cells that the list touches. Only
the setup predictions of ``s7_setup_trade``, ``s8_side_input_cap``,
``s9_rise_fall``, ``s10_below_join_limits``, ``t1_opposite_edges``,
``t3_double_credit``, ``launch_records`` and ``u8_loss_past_bound`` are
compared with a figure, at the fast corner only in the ``fall`` export of
``s9_rise_fall``. The ``removed`` export of ``v1_unbuffer`` compares setup
and hold at both corners. Its hold figures take the driver's extra early
delay and the removed buffer's early delay as one change at the load, which
the text implies where no side input lies between the driver and the load.
So do the exports of ``v1_removal_delay`` that remove the buffer. A
missing arrival and an exported delay that is not positive are not tested.
The formats do not say how the export writes a pin that has no late
arrival, and on a buffer whose endpoint fails setup both pins are timed.
The other hold predictions, and those of every other case that makes an
edit, are parsed but not compared.

Each cell of a delay chain is an edit of its own in the change list, so the
edit counts of ``s10_below_join_limits`` are cells, one HB1x1_R for each leaf
and two BUFx4_R in ``later_chain``. Which chain of a fix below the join goes
in first is not specified, so ``later_chain`` takes a chain on either leaf.
Whether the search's 48 pins count the endpoint is not specified either, and
the ``pins`` and ``pins_within`` exports lie beyond and within the limit
either way. The text gives no reason for a miss left at the pin or chain
limit or after a later chain fails, so those exports expect ``setup_guard``,
the reason that the search along the path keeps.

The access cases do not test a kept shape at exactly the spacing, a pin
reached on the route layer, an obstruction or the cut layer, and a ``refused``
record only for ``size``. No case tests the exported rise and fall slacks
that the per-edge change reads after an earlier edit of the round.

The replay checks where a resized register's clock pin lies, but not its
capacitance, which only the expectation of the ``cap`` export holds to 1%.
It cannot tell a register marked dont_touch in the database from one that
is dont_touch through its clock pin, because both carry the same flag.
``r_register_resize`` tests the upsize of a launching register on the setup
path only. A register that must move to grow, a smaller or slower register
on the hold path, a clock pin with a kept M1 wire that runs off the pin and a
register on an MX row are not tested.
