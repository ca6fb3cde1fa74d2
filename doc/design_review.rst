Design review
=============

The plan was reviewed against the requirements before design work. Each row
below is a concrete case on which the plan gave a wrong or illegal result,
with its severity, the fix made to the plan or the reason for none, and the
test or run that shows it handled. Rows R1 to R11 come from the review of
the plan, rows S1 to S5 from a second review of the revised plan, and rows
T1 to T11 from a review of the setup pass's arrival-order propagation
(``reconverge``), rebuffering (``setup_rebuffer``) and near-margin pairs
(``setup_pairs``) with the reasons that go with them, rows U1 to U9
from a review of the first full-size runs, rows V1 to V4 from the
buffer removal (``setup_unbuffer``), rows D1 to D5 from the review of the
second release's plan, rows W1 to W10 from a review of the DMA engine's
RTL and constraints (runs of its testbench ``tests/cases/dma/tb``), and rows
E1 to E5 from a review of the DMA engine's second start, worked with
figures from the kit's Liberty and LEF and the first start's records, and
rows B1 to B3 from a review of the test blocks' resets, and row B4 from a
fault report on the DMA engine's system reset. Names
such as ``r1_wns_worse`` are cases of the engine's specification tests
(``tests/spec``, with their inputs in ``tests/cases/engine``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Edits were accepted while the new slack stayed above min(0, old)
       less 2% of the period (16 ps at 800 ps). A setup upsize took a
       fast-corner hold endpoint from +4 to -10 ps, the last electrical pass
       took a +6 ps hold endpoint to -4 ps, and a -60 ps worst endpoint went
       to -76 ps, the loss compounding edit by edit.
     - high
     - New slack must be at least min(slack before, margin) in all
       scenarios, and each mode's worst endpoint gets no worse. Margins are
       absolute, set per kit and raised to the measured reroute noise.
     - r1_hold_setup_upsize, r1_final_electrical, r1_wns_worse
     - passes (ctest spec.r1_*)
   * - R2
     - A register input fed by a FIFO word that is a false path for hold
       (arrival 130 ps) and by a real path (hold required 225 ps). Worst
       arrival less worst required gave -95 ps where OpenSTA reports
       +35 ps, so about 190 ps of delay would have gone on 32 bits for a miss
       that sign-off never sees.
     - high
     - OpenSTA's own per-pin setup and hold slacks are exported for each
       scenario, and the engine applies only its predicted change to them.
     - r2_false_path_hold
     - passes (ctest spec.r2_false_path_hold)
   * - R3
     - Two hold endpoints 12 ps short, each fixed by a buffer on one carry
       path with +40 ps of setup slack that costs 25 to 30 ps at the slow
       corner. Judged against the same timing each left +12 ps, together
       they left -15 ps.
     - high
     - Each accepted edit updates the slacks of its cone before the next is
       judged. Only edits with disjoint cones and driver nets are committed
       together.
     - r3_two_edits_one_path
     - passes (ctest spec.r3_two_edits_one_path)
   * - R4
     - DFFHQNx1_ASAP7_75t_R and DFFLQNx1_ASAP7_75t_L have the same pins,
       function and footprint in different Vt libraries, so the falling-edge
       flop passed for a slower Vt of the rising-edge one, and a hold fix
       would have changed the capturing edge. DHLx1 and DLLx1 paired alike.
     - high
     - The class key holds the whole sequential group and the timing types
       of the clock arcs.
     - r4_edge_classes
     - passes (ctest spec.r4_edge_classes, unit.engine.classes)
   * - R5
     - Growing AND2x2 to AND2x4 in a full row shifted four neighbours, one
       of them a flop whose dont-touch clock leaf then had to be rerouted.
       A moved SRAM input driver dragged an SRAM pin net along, the
       electrical pass could upsize a clock buffer, and no moved net was
       checked for tracks.
     - high
     - A cell with a pin on a dont-touch net is never moved or resized,
       apart from a register whose clock pin capacitance stays within 1%
       and whose new clock pin covers the kept clock wire on the old one
       (a same-footprint Vt swap where the export has no kept shapes). Each
       net of a moved or grown cell joins the track check, the reroute and
       the timing window, but for a resized register's clock net, which is
       kept.
     - r5_flop_neighbour
     - passes (ctest spec.r5_flop_neighbour)
   * - R6
     - Round 4 fixed 120 low-speed hold misses to +1 to +5 ps. Its reroute
       moved them by up to 7 ps, some ended at -2 ps, and the loop stopped
       at its limit with these listed as rerouted, which proves nothing.
     - high
     - Fixes aim at margins raised to the measured reroute noise. A decision
       pass runs on the kept round's extraction to give the reasons, the run
       keeps the best round, and "rerouted" is no reason.
     - Full-size run record in runs/ (predicted against measured slack per
       round, final reasons)
     - two rounds on the frozen tile (runs/tile-full.md): predicted against measured slack per round, reroute noise 2.26 and 0.76 ps setup, reasons from the decision pass on the kept round; the loop keeps a round whose WNS is worse than the start when it has fewer violations
   * - R7
     - Locations were checked against the unchanged database, so a buffer on
       sites freed by a listed move was refused and two new cells on the
       same sites both passed, breaking placement half-way. Edits made before
       global_route -start_incremental were not routed, and a DRT-1231 stop
       left an edited database with destroyed wires and no copy.
     - high
     - The check replays the whole list on a copy of netlist and site map.
       The incremental global route opens before the first edit, each round
       writes a new database, DRT-1231 nets are destroyed, routed once more
       and recorded for replay, and a failure keeps the round's input.
     - tests/tcl apply tests of bad lists, and the replay test
     - passes (tests/tcl apply_bad.sh, replay.sh)
   * - R8
     - The 5 to 10% WNS window is about 37 ps wide at 750 ps, while routing
       moved setup by 20 to 45 ps and legalization by up to 130 ps, so two or
       three flow attempts were likely, each from synthesis. Two attempts
       with four rounds took 5.6 to 8.1 hours.
     - high
     - The period is settled once as a recorded step with candidates run
       side by side. The release runs once at that period, its stages resume
       after a stop, the baseline runs beside round 1, and each RC corner
       is extracted once.
     - Recorded period run in runs/, and a release run
     - settled at 875 ps (8.6%) after 870, 880 and 890 ps landed outside the window at 10.5%, 4.5% and 4.5%, so four candidates were routed; the release run from a clean checkout is open (runs/tile-period-search.md)
   * - R9
     - A 64-bit bus-to-core register misses hold by about 150 ps at the fast
       corner in the low-speed mode. Nine BUFx2 an endpoint make 42 um2,
       while a 20-row region held 29 um2 with a budget of 1.5 to 5 um2, so a
       third to four fifths of the endpoints would have ended as no_site.
     - high
     - Regions are an eighth of the core side and at least 50 rows. Delay
       may go at any pin of the hold path, the HB delay cells are allowed,
       and the hold area is derived in Bars, section Hold area on the tile.
     - The reduced tile's low-speed hold bank in CI
     - the reduced tile's bank misses by 111 ps at the fast corner, against 136 ps on the full tile after its tree; with fixes below the join, one round clears 23 of its 53 endpoints before the 3% allowance runs out (runs/tile-reduced.md, Hold fixed below the join); specification case s6_hold_below_join
   * - R10
     - Each round allowed 3% against its own export, so four rounds could
       add 12.6%. If round 1 spent it all, later rounds had nothing for the
       violations that its reroute made.
     - medium
     - Exports carry the start area and the area spent. A round may spend
       3% of the start less what was spent, with 0.5% held back in round 1.
     - r10_area_rounds
     - passes (ctest spec.r10_area_rounds)
   * - R11
     - The reduced block through the flow (8 to 10 minutes), four rounds (12
       to 16), the baseline, the judging and three planted faults that each
       needed a flow or tool run came to 45 to 60 minutes in CI.
     - medium
     - A reduced block of at most about 3,000 cells and one round in CI.
       Engine faults are replayed on that run's export files, and the
       constraint or flow fault is caught by sign-off's constraint checks
       without a new flow run.
     - CI's recorded run time
     - CI's time is printed by .ci/run; measured in runs/ci-time.md
   * - S1
     - The acceptance rule compared with the slack at the start of the
       round, so a later pass of the same round could undo an earlier fix.
       A hold endpoint that the hold pass had brought above the margin could
       be pushed below zero again by the last electrical pass, as long as it
       ended no worse than at the start of the round.
     - high
     - New slack is compared with the slack just before each edit.
     - s1_current_slack
     - passes (ctest spec.s1_current_slack)
   * - S2
     - Hold was selected and judged at the fast corner only, so a hold miss
       at the slow corner was neither repaired nor kept from getting worse,
       while sign-off judges hold at every corner.
     - high
     - Hold is selected below the margin in all scenarios, slow corners
       included, and acceptance judges it there too.
     - s2_slow_hold
     - passes (ctest spec.s2_slow_hold)
   * - S3
     - Pins just inside a limit had no margin. Hold endpoints at +1 ps and a
       slew at 99% of its limit were left alone, and the last reroute pushed
       them over, making new violations in the final layout.
     - high
     - Hold is selected below the hold margin. Slew and capacitance limits
       are shrunk by margins sized to the reroute noise, in selection and in
       acceptance.
     - s3_near_margin
     - passes (ctest spec.s3_near_margin)
   * - S4
     - The setup pass runs before the hold pass and could spend the area
       that hold needed. The 0.5% kept back for later rounds was kept back
       in every round, so it could not be spent.
     - high
     - The area hold needs is estimated and reserved, per region and for the
       block, before the setup pass. The 0.5% is held back in round 1 only.
     - s4_hold_reserve
     - passes (ctest spec.s4_hold_reserve)
   * - S5
     - The final reason pass ran on the last round's extraction, which may
       not be the round the run keeps, so the reasons could describe a
       layout that was not handed back.
     - medium
     - The best round is chosen first and the decision pass runs on its
       extraction. If it finds an edit and rounds are left, the loop
       continues from that layout. Otherwise the missed bar is reported.
     - The eco_run loop test
     - passes (tests/tcl eco_run.sh, with a stand-in engine)
   * - T1
     - An upsize of C on a -30 ps path speeds branch A into the join G and,
       through its larger B input on the net of D1, delays branch B by
       2.268 ps. G/A arrived 1 ps after G/B, so FFw/D falls from +5.2 to
       +3.932 ps. The trial takes the gain and the loss each against the
       arrivals before the edit, credits the join with a 1 ps gain and a
       1.268 ps loss, judges FFw/D at +4.932 ps and accepts the upsize. The
       commit, whose loss pass sees the gain already in the arrivals, then
       predicts +3.932 ps, below the floor of 4.5 ps, and is not checked
       again. With ``reconverge 0`` the upsize is refused.
     - high
     - Every late change of one edit in a scenario now goes through the
       fan-out cone in one pass by arrival order, so the gain and the loss
       meet at G and the later branch sets it, in the trial as in the
       commit (Engine, section Timing).
     - t3_double_credit (export upsize)
     - passes (ctest spec.t3_double_credit, export upsize)
   * - T2
     - The same join with the upsize of U1 delaying branch B, refused alone,
       and the lift L (BUFx2_R to BUFx2_L, 3.43 ps) on branch A above G. The
       lift is applied to the slacks only, so the upsize is judged against
       the arrivals before the lift. FFw/D is credited the 1 ps gap by the
       lift and charged 1.268 ps by the upsize, judged at +4.932 ps, and the
       pair is made. Branch B sets the join once the lift is in, so FFw/D
       ends at +3.932 ps, which the commit itself predicts and which the
       upsize alone gives. The lift's spend of the round allowance and the
       worst slack of the mode are not refreshed before the upsize is judged
       either.
     - high
     - A lift now moves the arrivals as a committed edit does, and they are
       put back after the judgement. The pair setting is off in the kits,
       since on the full tile it recovered little for three times the
       decision time.
     - t3_double_credit (export pair, with pair_below, a lift below the
       join, as the control)
     - passes (ctest spec.t3_double_credit; pair_below carries launch
       records, which the comparison of arrivals now needs)
   * - T3
     - The refused edit's room is checked only after the lift is committed.
       With 0.04 um2 left in the round, the lift K to BUFx4_L (0.029 um2) goes
       in, U1 to BUFx4_L then finds no area, and K stays alone. It recovers
       no setup, against rule 4, FFc/D stays at -30 ps, and FFc/D is left
       with other_endpoint naming FFw/D at +3.932 ps from a cached refusal,
       while FFw/D is predicted at +12.6 ps and the area budget stops the
       upsize.
     - medium
     - A pair is taken only if the area of both fits in what is left and
       the refused edit passes its room check before the lift goes in; a
       pair that does not fit leaves the room reason.
     - t3_double_credit (export pair_room)
     - passes (ctest spec.t3_double_credit, export pair_room)
   * - T4
     - An XNOR2x1 to XNOR2x2 upsize makes X/Y rise 6.60 ps later and fall
       11.00 ps earlier. X/Y drives FFz/D, failing on its falling edge
       (-10 ps), and FFw/D, +6 ps on its rising edge. The change of X/Y's
       slack, from min(+6, -10) to min(-0.93, +1.55), is carried through the
       fan-out cone as a 9.07 ps gain, so FFw/D is predicted at +15.07 ps and
       the upsize is made, while FFw/D falls to -0.93 ps. With FFw/D at
       +30 ps the prediction is +41.55 ps against +23.07 ps. A path through
       p and q then loses more than d, the change of S(p), whenever it runs
       on the edge that lost more.
     - high
     - An output whose edges move apart now passes on the later of its two
       changes, and only the sinks of its own net take each edge's change on
       their own rise and fall slacks.
     - t1_opposite_edges (export split, and room for the prediction)
     - passes (ctest spec.t1_opposite_edges)
   * - T5
     - Arrivals at a join are compared when its inputs have the same set of
       launching clocks, but the sets are unions and a pin's exported
       arrival is the latest over all its clocks. G1 joins a bclk register
       launched 200 ps late with a clk register, as a FIFO read mux does, and
       G0 joins the branch of D1 with a bclk register, so both inputs of G2
       are launched by clk and bclk. G2/A's arrival (258.74 ps) comes from
       bclk paths with 300 ps more required time, and FFw/D's +6 ps is set by
       the clk path through G2/B (71.52 ps). An upsize for FFc/D delays D1 by
       2.268 ps, FFw/D falls to +3.73 ps, below its floor of 4.5 ps, and the
       engine finds no loss at G2/Y and makes the upsize. On the tile in func
       mode the read data of each FIFO passes mux stages that join word
       paths from bclk with pointer and take paths from cclk, and every
       input there is traced to both ports because the core registers are
       clocked through the clock mux. Multicycle paths, delay bounds that
       ignore clock latency, arcs that case analysis disables (T6) and a
       divided clock traced back to its master's port break the comparison
       alike.
     - high
     - The timing part now names the clocks of the mode at each register's
       clock pin (launch records), and arrivals are compared only where one
       and the same clock launches every input of a cell. Elsewhere a loss
       passes whole, bounded by the cone rule. Multicycle paths and delay
       bounds within one clock are not told apart by this and stay open.
       Arcs that do not time are handled under T6.
     - t2_clock_sets (export joined, with no_reconverge as the control)
     - passes (ctest spec.t2_clock_sets)
   * - T6
     - A join compares the exported arrivals of its inputs, taken in their
       order, and an input's arrival can exceed what it gives the output
       where its arc to the output does not time (a mux input that case
       analysis on the select disables, an arc under set_disable_timing).
       That arrival then stands as the latest at the join and absorbs the
       loss of the input that does pass, as the bclk arrival does in T5.
       Where a cell delay is negative, the output is settled before the
       input that sets it is reached, so that input's loss is dropped and
       nothing of it reaches the fan-out, not even the bound of the first
       item in Engine, section Timing. Reasoned from the code, not run.
     - medium
     - The cone is taken in the topological order of the timing graph. An
       input whose exported setup slack is infinite where the output's is
       not, or whose arrival through its arc passes the output's by more
       than half the arc and 1 ps, stays out of the comparison (Engine,
       section Timing). A disabled arc whose input arrives within that
       tolerance can still absorb up to that much of a loss.
     - t6_arc_order (disabled, an arc under set_disable_timing; negative
       and negative_room, an arc of -2.78 ps in the case's own Liberty;
       timed as the control); disabled, negative and negative_room fail on
       the engine of b81d902
     - fixed, passes (ctest spec.t6_arc_order); not run at full size
   * - T7
     - Arrivals carry the round's accepted changes only where a slack was
       credited. A gain that the floor stops is not written to the arrivals
       at that pin or beyond, though the arrival did move. On a full adder
       the floor of CO is the least slack of its inputs, which the sum path
       sets whenever it is the worse, so a gain through a carry chain is
       neither credited nor written, and a later loss on a side input of the
       next stage is compared with the stale, later carry and absorbed. A
       loss predicted too small (T4, T5) leaves arrivals too early, so that a
       later gain on a side input counts for more than it gives, and the
       exported rise and fall slacks that the per-edge change reads are never
       updated. Reasoned from the code, not run, because the test library has
       no cell with two outputs.
     - medium
     - The gain bound at each output of a cell with several outputs is
       taken over the paths through that output (Engine, section Timing),
       so the carry gain is credited and its arrival written. A gain that
       the bound stops on a cell with one output is still not written, and
       rise and fall are not kept apart in the arrivals.
     - t7_two_outputs, on a full adder of the case's own Liberty (sum_load,
       a load on SN that must leave CON; carry_drift, a carry gain that a
       later loss at the next stage must see); carry_drift fails on the
       engine of b81d902. The exported rise and fall slacks read by the
       per-edge change have no case
     - partly fixed, passes (ctest spec.t7_two_outputs); arrivals of
       gains that are not credited and the per-edge slacks are open
   * - T8
     - The losses of one edit take the least of their bounds, so two losses
       on one path do not add. An AND2 upsize whose two inputs share a net
       gives the driver two deltas of 2.268 ps for 0.6 fF each, and the
       driver's cone is charged 2.268 ps instead of 4.536 ps. In a run of
       such a block with ``reconverge 0`` a passing endpoint behind the
       driver was predicted at +3.73 ps where the model gives +1.46 ps. A
       delay chain whose input is larger than the sink it takes off is
       charged alike, with the larger of the driver's and the chain's loss
       and not their sum.
     - low
     - None yet. Deltas of one edit at one pin should be summed, and a loss
       behind another loss of the same edit should add to it.
     - no test yet
     - open
   * - T9
     - The rebuffering groups take any sink of a stage's net, and neither the
       engine nor the check of ``eco_apply`` refuses a load on a cell marked
       dont_touch in the database, whose flag the export does not tell from
       that of a register. OpenROAD refuses to reconnect such a pin
       ("Attempt to connect iterm of dont_touch instance"), so the apply
       stops part way, the round fails, and the next round offers the same
       buffer. The split of the electrical pass has the same gap. Reasoned
       from the code and the installed OpenROAD's messages, not run.
     - medium
     - The rebuffering groups now leave out the pins of every dont-touch
       cell other than a register, whose flag may come from its clock pin
       alone. A register marked dont_touch in the database is not told apart
       by the export, and the electrical split and ``eco_apply`` are
       unchanged.
     - no test yet
     - partly fixed, open
   * - T10
     - With the driver in the middle of a long net, the farthest quarter
       holds sinks at both ends. The buffer goes to their centroid, next to
       the driver, and its net spans the whole width, so no far end is taken
       off. The route check joins the loads in the order of their pin
       numbers, so a group that alternates between the ends asks for a spare
       track in every global-routing cell of the span once per crossing and,
       when the edit is accepted, takes them all. Reasoned from the code, not
       run.
     - low
     - None yet. Far sinks should be grouped by side of the driver, and the
       route check should join them nearest first.
     - no test yet
     - open
   * - T11
     - Reasons that mislead. A stage that gave nothing for three endpoints is
       no longer offered, so a later endpoint whose edits would all be
       refused by a passing endpoint reads best_size. small_gain is given on
       the total of a trade, so an edit that lifts the violation by 12 ps and
       costs other failing endpoints 11.8 ps reads as one that improves it
       by 0.2 ps or less. A candidate whose model fails counts as best_size.
       These three are reasoned from the code, not run. A refusal cached for
       16 commits keeps its blocked line after its endpoint has moved (T3).
     - medium
     - A skipped stage keeps the reason its edits gave last. A trade whose
       total falls short while the edit lifts its own endpoint by more
       than ``min_gain`` is refused by the failing endpoints that paid for
       it, judged by rule 2 without the trade. A cached refusal is judged
       again once later edits have lifted every endpoint that refused it by
       what it fell short (Engine, sections Acceptance and Passes). A
       candidate whose model fails still counts as best_size.
     - t3_double_credit (export pair_room) shows the room reason now
       given; t11_reasons_kept (skipped_stage, trade_total,
       cached_refusal) fails on the engine of b81d902 in all three. A
       candidate whose model fails has no case
     - fixed, passes (ctest spec.t11_reasons_kept and
       spec.t3_double_credit); a candidate whose model fails is open
   * - U1
     - The reasons were not true. An edit refused because another endpoint
       would break, a gain under ``min_gain`` and an electrical refusal were
       all reported as ``best_size``, which means that driver and buffering
       are at their limits, so a block owner was told that nothing could be
       done where an edit existed that broke another endpoint. On the frozen
       tile's round-1 export 134 of the 139 setup misses read ``best_size``.
     - medium
     - New reasons ``other_endpoint`` and ``wns_guard`` with a ``blocked``
       line that names the endpoint that refused most edits, its predicted
       slack and the floor its rule allowed, ``electrical_limit`` and
       ``small_gain``; ``best_size`` and ``macro_limited`` now mean that no
       edit was found. The first round of the frozen tile's run with the
       engine of c2c0cff left 124 ``other_endpoint``, 7 ``wns_guard`` and one
       ``no_tracks`` (``runs/tile-full.md``).
     - s11_reasons, and the blocked-line rules of the spec checker
       (selftest); r1_wns_worse, s7_setup_trade and s8_side_input_cap
       updated
     - passes (ctest spec.s11_reasons, spec.checker)
   * - U2
     - The loop kept a round with fewer violations even when its setup WNS
       was worse than the start's, so a run could hand back a layout that
       broke a bar the start met.
     - medium
     - Layouts are ranked by the bars the start met and they break, then by
       the bars they miss, then by violations, TNS and area. WNS is the
       worst negative slack, so a positive slack that shrinks is no worse.
     - kept_round (a round with fewer violations and a worse WNS than the
       start is not kept)
     - passes (tests/tcl kept_round.sh)
   * - U3
     - The repair passes of ``detailed_route`` ripped up nets that no edit
       touched, clock nets included: on gcd five untouched nets changed,
       three of them clock nets, and sign-off counted 25 rerouted nets on
       the frozen tile's baseline, which has no edit.
     - high
     - ``reroute_keep`` marks untouched wires FIXED path by path and
       restores them after the route; each round routes in a session of its
       own, since the router reads the wires once a session. With every
       untouched wire kept the full tile's reroute held two shorts through
       ten iterations, so the kits keep the clock and dont-touch wires only
       (``dont_touch``), and untouched signal nets may still be rerouted.
     - kept_wires (clock wires byte for byte after a reroute; fails with the
       marking removed)
     - passes (tests/tcl kept_wires.sh); the full-tile runs are in
       ``runs/tile-full.md``
   * - U4
     - The per-edge late change of 6065d6b had no case, since the test
       library gives rise and fall equal delays.
     - low
     - A Liberty with unequal rise and fall delays and an XNOR in two sizes
       (``tests/cases/engine/liberty_rf``).
     - s9_rise_fall (fails on c9ddfc0, passes after)
     - passes (ctest spec.s9_rise_fall)
   * - U5
     - The slew and capacitance margins were a fixed 5% of the limit, while
       setup and hold margins follow the measured reroute noise.
     - low
     - The round record measures slew and capacitance noise over untouched
       nets, and the next round raises ``margin_slew`` and ``margin_cap`` to
       it. On the full tile it was 0.0006 and 0.0002 of the limit, below
       the 5%.
     - noise_lines
     - passes (tests/tcl noise_lines.sh)
   * - U6
     - Output ports had no location in the export, so a wire to a port was
       estimated; a hold fix before an output port was predicted 26 ps too
       well on the reduced tile.
     - medium
     - ``port_at`` records give each placed port's pin centre, and the
       engine estimates wires to it. On the reduced tile the hold
       prediction at those ports moved by about 2 ps only, so the error lies
       in the delay chain's own delay into the port, which stays open.
     - port_locations
     - passes (tests/tcl port_locations.sh); the 26 ps error is open
   * - U7
     - The fix below a join was untested at its limits, in its area check and
       for a fix whose later chains fail after the first went in. The 17th
       chain of a 17-branch miss was placed, because the count was checked
       before the last pin only.
     - medium
     - The pin and chain limits are checked after the search too.
     - s10_below_join_limits (48 and 50 pins, 16 and 17 chains, block and
       region area, a later chain refused)
     - passes (ctest spec.s10_below_join_limits)
   * - U8
     - The arrival-order pass stopped a loss at a pin whose cone bound kept
       its slack, and did not carry it on, so a pin further on that had more
       slack than that one was never charged. Found by reading the engine
       after the fifth full-tile run (``runs/tile-full.md``).
     - high
     - A loss now goes on through the whole fan-out cone, whether or not a
       pin on the way lost slack; a gain goes on only as far as it is
       credited (0ebee41).
     - u8_loss_past_bound (``refused``, with ``charged`` and ``launched``
       as controls), which fails on the engine of c2c0cff
     - fixed, passes (ctest spec.u8_loss_past_bound)
   * - U9
     - A rebuffered far group: a BUFx8 taking 11 far sinks of one net was
       credited with 17 ps at an accumulator input, which measured 14.7 ps
       worse on both edges after the reroute, one of 21 passing endpoints
       that fell below zero in that round. The new wires of the group are
       estimated on a straight line from the driver to the buffer and on to
       the sinks, and the routed tree did not follow it.
     - high
     - The kits leave ``setup_rebuffer`` off. The estimate of a split net's
       wires should follow the global route before it is offered again.
     - the fifth full-tile run (``runs/tile-full.md``)
     - open; the setting is off
   * - V1
     - A removed buffer's delay is taken from the engine's own model, not
       from the export, so its error reaches the prediction whole. For
       place7831 on the 870 ps tile the model gives 19.5 ps where OpenSTA
       gives 22.9 ps. The setup gain is then under-predicted, which is safe,
       but the hold loss is under-predicted too.
     - medium
     - The lookup is scaled by the ratio of the exported delay to the
       derated lookup where the buffer keeps its exported master and load,
       and the early delay is never taken below the lookup (Engine, setup
       pass).
     - v1_removal_delay (slower, slower_removed, edges, faster,
       changed_load, swapped)
     - fixed, passes; not run at full size
   * - V2
     - The joined net's wire is taken as the two extracted trees plus a
       straight wire from the driver to the buffer's input. The router
       builds a new tree for the joined net, so a detoured input net makes
       R1 too small, and the driver sees the output net as one lumped load
       with no resistive shielding, which overstates its delay on a long net
       (two BUFx24 were removed on the 870 ps tile).
     - medium
     - None yet. The prediction is measured against the reroute in the
       round record, as for every edit.
     - the full-tile run with removal (``runs/tile-870.md``)
     - open
   * - V3
     - Reasons after a removal is offered. One refusal on rule 3 by an
       endpoint makes the reason ``wns_guard`` although most of the edits
       refused for that violation were refused on the margin (rule 2). Five
       cases written before the removal changed reason or edit when it was
       offered on their paths (``s7_setup_trade``, ``s8_side_input_cap``,
       ``s11_reasons``, ``t2_clock_sets``, ``t3_double_credit``).
     - low
     - Those cases set ``setup_unbuffer 0``, since they test other rules,
       and ``v1_unbuffer`` tests the removal. The reason rule is unchanged.
     - v1_unbuffer
     - open for the reason rule
   * - V4
     - Ten of the 31 removals on the 870 ps tile follow a Vt swap of the
       same buffer earlier in the list, so the list carries size lines whose
       effect is then erased. The removal is judged on the timing after the
       swap, so the prediction holds, but the swap was a step the pass did
       not need.
     - low
     - A buffer that the round has resized is judged for removal against
       its exported master, with the change that the resize was credited
       with, and the resize leaves the list with its moves (Engine, section
       Passes).
     - v4_swap_then_remove, which fails on the engine of b81d902, and
       v1_removal_delay (swapped), whose expectation now wants the removal
       alone with the slacks of a removal from the start
     - fixed, passes (ctest spec.v4_swap_then_remove and
       spec.v1_removal_delay); not run at full size
   * - D1
     - The check of kept wires looked at the wrong layers. On IHP SG13G2
       every cell pin is on Metal1 and routing starts on Metal2, so no kept
       wire overlaps a new pin shape. What blocks a new pin is the Metal2
       above it: pin A of sg13g2_dlygate4sd1_1 spans x 0.24 to 0.835 um,
       a Via1 centre must lie in 0.345 to 0.73 um, and a fixed vertical
       Metal2 wire centred in 0.32 to 0.755 um blocks every access point.
       On ASAP7 a resize to XOR2x1 put its M2 pin bar on a kept SRAM
       address wire, which the router did not count and sign-off did
       (``runs/kept-wires.md``).
     - high
     - Before the reroute the pin access of every new, resized or moved
       cell is checked against kept shapes on the pin layer, the first via
       layer and the first routing layer, widened by their spacing, with
       the exact access points of the default via (Engine, section Pin
       access). Untouched nets that block are released and rerouted and
       named in the round record. The engine refuses an edit with
       ``dont_touch`` when dont-touch shapes overlap a new shape or close
       every access point, and the export carries those shapes.
     - unit.engine.access (the IHP example), access_kept_wire,
       access_partly_blocked, access_refused_record, and the Tcl tests
       access_asap7 and access_ihp (a kept clock wire refused, a kept
       signal wire released, and without the release a short that
       check_drc sees)
     - fixed, passes
   * - D2
     - A round whose placement check or reroute failed kept its input and
       ended the run, so one blocked pin in round 1 returned the start
       after 30 to 50 minutes, and the same input would give the same list
       again.
     - high
     - The edits that own the objects a step names, and those that depend
       on them, are dropped, and the rest is applied again on a fresh copy
       in a new session within the same round. The dropped edits go to the
       round record with the step, to the next exports as ``refused``
       records (reason ``dropped``) and to replay (ECO tool, section
       Refused edits).
     - drop_round (a planted buffer under a kept clock wire is dropped,
       the round completes with ``attempts 2`` and replays to its digest);
       access_refused_record
     - fixed, passes
   * - D3
     - The IHP SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in
       a library whose unit is the picofarad, against a load table that
       ends at 0.064 pF. Every loaded read-data pin fails at every corner,
       80 or more pins on the full DMA engine, and the stock flow's repair
       stops on them (RSZ-0169).
     - high
     - The constraints set 0.064 pF on the SRAM outputs, the flow makes the
       read-data nets dont-touch, sign-off holds the pins to the
       constraints' figure as listed macro pins, and the block
       configuration gives the export the same figure (``macro_pin_cap``).
       No kit file is copied.
     - the reduced DMA engine's flow and sign-off electrical check
       (``runs/dma-reduced.md``); rc_scale and the full DMA engine's runs
       (``runs/dma-eco.md``)
     - fixed in the flow, the export and sign-off; at full size 13
       read-data pins of the data buffer are over 64 fF on dont-touch nets
       and are left listed
   * - D4
     - Clock to A_DOUT of the 1024x16 SRAM is 7.1 ns at the slow corner
       against 0.39 ns for a register, so a period chosen for 5 to 10% WNS
       would put nearly every failing endpoint behind an SRAM, whose first
       stage is dont-touch.
     - high
     - SRAM read data is captured two cycles after the read with the
       address and enable held, declared as a two-cycle path, with an
       assertion in the SRAM model; the share of failing endpoints that
       start at a macro is recorded with the period. Buffer removal and
       register resize (the new clock pin over the old via, its
       capacitance within 1%) are in the edit table.
     - ``tests/cases/dma/tb/early_read.sh`` (the assertion fails with data
       taken a cycle early); r_register_resize and unit.engine.register
       (IHP pin figures)
     - the period record (7,500 ps, no failing endpoint of 191 starts at
       an SRAM, ``runs/dma-period-search.md``); register resize passes its
       cases and was not applied at full size
   * - D5
     - The area that hold needs was estimated as the delay needed over the
       delay per area, but each fix costs whole cells. On IHP SG13G2 one
       sg13g2_buf_1 (7.26 um2) gives about 100 ps at the fast corner and one
       sg13g2_dlygate4sd3_1 about 330 ps for 16.3 um2. 500 crossing
       endpoints 40 ps short of a 20 ps margin then need 1,500 um2 by the
       formula and 3,600 to 7,300 um2 in whole cells, against about
       11,000 um2 of allowance for every edit.
     - medium
     - The estimate counts whole cells of the densest delay cell per
       endpoint: the delay needed over that cell's fast-corner delay,
       rounded up, times its area (Engine, section Area). The hold pass
       uses the same count to decide whether the allowance is short.
     - d5_hold_cells, which fails on the engine of b81d902
     - fixed in the engine, passes (ctest spec.d5_hold_cells); on the DMA
       engine's second start the derivation gave 294 um2 for its 18 hold
       misses and the first tool run placed 292.2 um2 (DMA engine, Hold
       area)
   * - W1
     - Either reset pin cleared the toggle pairs of the crossing in both
       domains at once, through two reset trees. With the bus-side tree
       0.5 ns late, bus_rst_n alone falling 0.2 ns before a system edge
       started idle channel 0 again from descriptor 0 (BUSY read 1), and
       sys_rst_n alone raised IRQ_STATUS with no completion.
       bus_req_ready was cleared asynchronously by sys_rst_n while the
       bus master kept sampling it.
     - high
     - The link flops are cleared only when both pins are low. The
       register port sees a system reset through a two-flop synchronizer
       on the bus clock, which gates bus_req_ready and the zero answer. A
       start taken on the first two bus edges of a system reset is dropped
       (DMA engine, Resets).
     - reset_faults.sh (bus_skew, sys_skew); the ready check of every run
       (test=sys_reset, test=sys_reset_traffic)
     - fixed, passes; fails on the RTL of 2cfc40a
   * - W2
     - bus_reset and bus_link_reset both sample the rise of bus_rst_n, and
       bus_req_ready used only the link reset. With bus_reset's first flop
       one edge late, a waiting start was taken while the port was still
       in reset and never answered.
     - medium
     - Each domain stays in reset until both of its synchronizers have
       released, and bus_req_ready includes the port's own reset.
     - reset_faults.sh (bus_late)
     - fixed, passes; fails on the RTL of 2cfc40a
   * - W3
     - seg_reads and reads_left were 7 bits for any parameters. With
       BYTES 2 and SEG_BYTES 256 a 256-byte segment needs 128 reads, which
       became 0, so the writes took the next segment's words.
     - medium
     - Both counters are sized from SEG_WORDS = floor((SEG_BYTES +
       2 x BYTES - 2) / BYTES). SEG_BYTES has a stated range, and a third
       bench configuration has BYTES 2 and SEG_BYTES 256.
     - test=segment and test=copy of ``dma_long_segment``
     - fixed, passes; fails on the RTL of 2cfc40a
   * - W4
     - A_MEN stayed high through the middle edge, so the macro read again
       there. That launch was covered by the two-cycle exception, and at a
       6 ns period the one-period path from it missed by 1.95 ns unseen.
     - medium
     - A_MEN is high on the first edge only, so the middle edge is idle
       and the exception is exact. The model asserts that A_MEN is low on
       the middle edge.
     - the SRAM model's assertion in every run; early_read.sh (next)
     - fixed, passes; every run fails on the RTL of 2cfc40a; STA not
       repeated
   * - W5
     - Overlap of a running transfer's source with a destination had no
       stated outcome. One 1,024-byte row from 0x1000 to 0x1100 under 90%
       write stalls left 744 bytes unlike a byte-serial move.
     - medium
     - Such destination bytes, and the checksum, are undefined (DMA engine,
       Descriptors). The bench's planner keeps every random transfer apart.
     - test=overlap (the 256 defined bytes exact)
     - fixed in the document; the RTL is unchanged, so the run also passes
       on 2cfc40a
   * - W6
     - The 1,024-word data buffer never held more than (TOKENS + 1)
       segments, 165 words in the full configuration. Four 1024x16 macros
       (318,695 um2) were at least 84% idle.
     - medium
     - The buffer holds (TOKENS + 1) x SEG_WORDS words in the smallest
       64-bit kit SRAM that fits, one 256x64 macro (93,181 um2) in the full
       configuration (DMA engine, Data buffer). The guard on claimed words,
       which never bound, is gone.
     - synthesis of the full configuration (two SRAMs, 573,908 um2);
       test=stalls (a row under 97% write stalls)
     - fixed; a size fault, so no run fails on 2cfc40a
   * - W7
     - The SRAM assertion checked held inputs only. A port that took read
       data on the middle edge with the inputs held passed it.
     - low
     - ``dma_sram`` asserts that read data is taken exactly two edges after
       the macro samples the read.
     - early_read.sh (early)
     - fixed, passes; fails on the RTL of 2cfc40a
   * - W8
     - bus_irq was registered from irq_pending, so it was still high on the
       edge where the response to its clear was seen.
     - low
     - bus_irq is driven from irq_pending and irq_enable directly.
     - test=registers
     - fixed, passes; fails on the RTL of 2cfc40a with W9 fixed
   * - W9
     - CH_CRC read 0xFFFFFFFF after reset, not the CRC-32 of no bytes.
     - low
     - The checksum register resets to all ones, so CH_CRC reads 0.
     - test=registers
     - fixed, passes; fails on the RTL of 2cfc40a
   * - W10
     - The document gave the latency that READS covers as 4 x READS cycles.
       At a fixed 32 cycles the rate was 1.72 bytes per cycle, 86% of the
       peak.
     - low
     - The covered latency is 4 x (READS - 1) cycles (DMA engine, Rates),
       where the rate is 1.93 bytes per cycle.
     - test=rate (fails at +latency=32)
     - fixed in the document, passes
   * - E1
     - A_MEN of the data buffer was driven straight from a dfrbpq register
       and missed hold by 36.0 ps at the fast corner (56 ps with the 20 ps
       margin). The register's other size is at most 8 ps slower there, and
       the output pins of sg13g2_buf_1 and buf_2 do not overlap in any
       orientation, so the pin-cover rule refuses every driver upsize and
       the slew miss at A_DIN[6] would stay too.
     - high
     - Every loaded SRAM signal pin, input or output, gets a buffer beside
       the pin at the halo edge, fixed before global placement, and only the
       stub between them stays dont-touch (DMA engine, SRAM pin stubs).
       Driver resize on dont-touch nets was left out of the edit table.
     - the second start's stubs (``scripts/stub_caps.sh``, fails on the
       first start with 184 unbuffered pins up to 122 fF), and its hold and
       slew misses at SRAM pins after the first tool run
       (``runs/dma-start2.md``)
     - fixed; every stub of the second start is 7.8 to 22.0 fF, and after
       the first tool run no hold or slew miss is left at an SRAM pin (its
       24 hold cells all stand before stub buffers)
   * - E2
     - The limits file held the specification's outside delays, 2.5 ns at
       the memory port and 5 ns at the register port, while the constraints
       gave 25% of the period (1.875 and 3.75 ns at 7,500 ps, 1.0 and 2.0
       ns at 4,000 ps). Moving the limits to a share would have passed the
       sdc check by easing the target.
     - high
     - The outside delays are absolute at every period in the limits file,
       the constraints and the specification (DMA engine, Constraints).
     - sign-off's ``sdc`` check on the reduced block and on the second
       start
     - fixed; the budget items pass on both, and the check stays open on
       the bus clock's source latency only (E3)
   * - E3
     - One source-latency range on the bus clock mistimes the crossings at
       every corner. With -early 0.17 -late 0.37 ns on bus_clk, a
       system-to-bus hold check at the fast corner took 0.37 ns for the
       capture edge, and its slack went from +0.12 to -0.25 ns against
       -0.05 ns with the fast corner's own lag; setup took 0.17 ns even at
       the slow corner.
     - medium
     - A session that holds one corner gives bus_clk that corner's lag,
       named by sign-off (SIGNOFF_ROLE) or by the ECO export and the
       scenario report (ECO_ROLE); only a session of several corners takes
       the range. The lags come from the kit's Liberty
       (``scripts/bus_clock_lag.tcl``): 0.274/0.268, 0.174/0.168 and
       0.116/0.114 ns rise/fall at the slow, typical and fast corners.
     - bus_clock_lag (fails with a changed figure), export_corner (fails
       without the variables); the crossings' setup and hold slack at each
       corner of the second start (``runs/dma-start2.md``)
     - fixed; sign-off bars a source latency on a generated clock, which
       is a ``tool:`` row of ``signoff/pending``
   * - E4
     - Clock nets are dont-touch, so a rule to resize the driver of a
       dont-touch net would reach every clock buffer. A buf_16 to buf_8
       swap moves the A pin from x 10.26 to 11.44 um to x 0.57 to 1.51 um,
       which leaves the kept input via on no pin.
     - medium
     - The driver-resize rule was not added (E1).
     - none needed; the edit table is unchanged
     - no change
   * - E5
     - The stub buffer's input or output is on the dont-touch stub, so the
       tool can neither resize nor remove it. On the reduced block a buf_1
       adds about 0.16 ns at the slow corner to read-data paths that
       already use 7.6 of 8 ns.
     - low
     - The stub buffer's size is set when it is inserted (sg13g2_buf_1 on
       inputs, sg13g2_buf_4 on outputs), and the tool works on the net
       beyond it.
     - the reduced block's start with the stubs in place
       (``runs/dma-start2.md``)
     - recorded; the reduced block's descriptor read data went from -0.148
       to -0.242 ns at the slow corner with its sg13g2_buf_4 stubs (16
       endpoints in both, constraints of the first start)
   * - B1
     - A start taken by the DMA register port on a bus edge, with bus_rst_n
       falling before the next system edge, ran descriptor 0 at low
       priority. The port reset cleared CH_CTRL's first and high fields
       while the start toggle, which only both resets clear, survived, and
       the engine copied the fields a system period after the take.
     - high
     - A start carries its descriptor and priority across with the toggle,
       in registers cleared only with the link, and the engine copies them
       from there (DMA engine, Resets).
     - test=start_bus_reset, run by ``tests/cases/dma/tb/reset_skew.sh``
     - fixed, passes; fails on the RTL of f544625
   * - B2
     - A bus reset alone that fell near a core edge cleared the request
       FIFO's read side at once, so a start vanished in mid-cycle under the
       sequencer registers, which only crst_n clears. Some loaded the start
       and others did not, and the tile ran 256 words from the old pass's
       words into uncleared accumulators.
     - high
     - The core's resets sample their pins on core_clk and assert just
       after a core edge (Compute tile, Resets).
     - ``tests/cases/tile/tb/reset_skew.sh`` on the tile and on the drop's
       core
     - fixed, passes; fails on the RTL of f544625 in 5 of 20 runs (tile)
       and 7 of 20 (drop)
   * - B3
     - In the DMA register port, bus_req_ready falls at once with
       bus_rst_n, so a descriptor access could flip the crossing toggle
       while its address loaded only in part, and the engine wrote a word
       that nobody wrote. The engine's reset reached the crossing registers
       of the other direction in mid-cycle in the same way.
     - high
     - The port takes a request into one register that bus_rst_n does not
       clear, and the crossing registers load from it on the next bus
       edge. Every other reset samples its pins on its clock (DMA engine,
       Resets).
     - ``tests/cases/dma/tb/reset_skew.sh`` (desc, start, sys)
     - fixed, passes; fails on the RTL of f544625 in 7 of 10 runs
   * - B4
     - The DMA engine's memory port was shut by sys_rst_n, but the engine
       took mem_rd_ready, mem_rsp_valid and mem_wr_ready as they arrived,
       and its reset asserts only after the second system edge. With the
       pin falling 1 ns after the edge that presented a write, the engine
       counted the write that the port never made, the drop completed,
       and IRQ_STATUS and bus_irq rose for a transfer that was dropped. A
       read response shut by the pin was taken in the same way.
     - high
     - The engine sees the three inputs through the same gate on the pin
       as the port's outputs, so it counts exactly the handshakes that the
       port makes (DMA engine, Resets).
     - ``tests/cases/dma/tb/reset_drop.sh`` (test=reset_drop with the
       handshake check of ``tb/handshakes.sv``)
     - fixed, passes; fails on the RTL of 4937adf, on the write (bus_irq,
       and the handshake check) and on the read response alone (the
       handshake check)
