Design review
=============

The plan was reviewed against the requirements before design work. Each row
below is a concrete case on which the plan gave a wrong or illegal result,
with its severity, the fix made to the plan or the reason for none, and the
test or run that shows it handled. Rows R1 to R11 come from the review of
the plan, rows S1 to S5 from a second review of the revised plan. Names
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
       apart from a same-footprint Vt swap of a register with clock pin
       capacitance within 1%. Each net of a moved or grown cell joins the
       track check, the reroute and the timing window.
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
