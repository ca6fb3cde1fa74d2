# Why the setup pass stops on the 875 ps tile

The setup pass was asked to account for itself on the frozen 875 ps tile's
first export (`build/eco/full-rf/round-1/export`, the start as the first
round sees it). The engine of a0804fd ran the decision once with its three
new setup settings off (`setup_rebuffer 0`, `setup_pairs 0`, `reconverge 0`,
added to a copy of the export's design part), which is the method of 6065d6b
that made the frozen run's figures, and wrote its explain log:

    eco-engine EXPORT -out changes.txt -report report.txt -log engine.log -explain explain.txt
    scripts/explain_summary.py explain.txt 1

The tables below are that summary. The pass left func.slow TNS at -4000 ps
(-5673 ps at the start) and WNS at -74.9 ps, as the frozen run's first round
predicted (-3999 ps).

## The 20 worst endpoints

Every one is a product bit of a dot unit. Their paths run 25 to 30 stages
from a pass-sequencer register (`step_beat`) through a buffer tree into the
partial products and the adder tree. Nearly every cell on them is already
SLVT, the fastest Vt. "Good" counts the offered edits that met every rule;
the pass then took the one that recovered most per um2. "Gain" counts edits
that recovered `min_gain` (0.5 ps) or less, "Worst" those that would have
taken an endpoint below the mode's worst slack (rule 3), and "Margin" those
that would have taken a passing endpoint below the smaller of its slack and
the 5 ps margin (rule 2).

| Endpoint | Slack before (ps) | After the pass | Reason | Stages | Good | Gain | Worst (rule 3) | Margin (rule 2) | Other | Refused most by |
|---|---|---|---|---|---|---|---|---|---|---|
| `core.product\[0\]\[190\]$_DFF_P_/D` | -74.9 | -74.9 | wns_guard | 28 | 0 | 30 | 64 | 88 | 1 | `core.product\[0\]\[187\]$_DFF_P_/D` (24) |
| `core.product\[1\]\[239\]$_DFF_P_/D` | -71.5 | -71.1 | wns_guard | 28 | 1 | 77 | 28 | 89 | 0 | `core.product\[1\]\[138\]$_DFF_P_/D` (24) |
| `core.product\[1\]\[47\]$_DFF_P_/D` | -69.6 | -64.2 | wns_guard | 27 | 4 | 87 | 4 | 115 | 0 | `core.product\[1\]\[42\]$_DFF_P_/D` (52) |
| `core.product\[1\]\[254\]$_DFF_P_/D` | -64.6 | -62.5 | wns_guard | 27 | 1 | 65 | 13 | 155 | 0 | `core.product\[1\]\[252\]$_DFF_P_/D` (66) |
| `core.product\[1\]\[238\]$_DFF_P_/D` | -61.0 | -60.3 | wns_guard | 27 | 1 | 87 | 20 | 77 | 0 | `core.product\[1\]\[138\]$_DFF_P_/D` (15) |
| `core.product\[0\]\[174\]$_DFF_P_/D` | -62.0 | -52.8 | wns_guard | 27 | 10 | 221 | 20 | 84 | 1 | `core.product\[0\]\[139\]$_DFF_P_/D` (16) |
| `core.product\[1\]\[223\]$_DFF_P_/D` | -61.6 | -55.3 | wns_guard | 27 | 8 | 180 | 4 | 76 | 0 | `core.product\[1\]\[138\]$_DFF_P_/D` (22) |
| `core.product\[1\]\[94\]$_DFF_P_/D` | -61.5 | -61.5 | other_endpoint | 28 | 0 | 46 | 6 | 112 | 0 | `core.product\[1\]\[90\]$_DFF_P_/D` (74) |
| `core.product\[0\]\[158\]$_DFF_P_/D` | -60.1 | -46.5 | wns_guard | 28 | 4 | 166 | 11 | 74 | 0 | `core.product\[0\]\[139\]$_DFF_P_/D` (18) |
| `core.product\[1\]\[45\]$_DFF_P_/D` | -57.8 | -57.8 | wns_guard | 25 | 0 | 59 | 4 | 93 | 0 | `core.product\[1\]\[42\]$_DFF_P_/D` (32) |
| `core.product\[0\]\[255\]$_DFF_P_/D` | -58.3 | -57.5 | other_endpoint | 28 | 1 | 116 | 8 | 48 | 0 | `core.product\[0\]\[249\]$_DFF_P_/D` (14) |
| `core.product\[0\]\[142\]$_DFF_P_/D` | -57.9 | -52.4 | other_endpoint | 28 | 3 | 48 | 3 | 110 | 0 | `core.product\[0\]\[139\]$_DFF_P_/D` (61) |
| `core.product\[0\]\[79\]$_DFF_P_/D` | -57.7 | -57.7 | other_endpoint | 30 | 0 | 70 | 3 | 123 | 0 | `core.product\[0\]\[74\]$_DFF_P_/D` (64) |
| `core.product\[1\]\[237\]$_DFF_P_/D` | -55.8 | -55.0 | wns_guard | 27 | 1 | 84 | 20 | 21 | 0 | `core.product\[1\]\[239\]$_DFF_P_/D` (13) |
| `core.product\[0\]\[254\]$_DFF_P_/D` | -56.5 | -39.1 | other_endpoint | 27 | 1 | 122 | 2 | 35 | 0 | `core.product\[0\]\[249\]$_DFF_P_/D` (13) |
| `core.product\[1\]\[235\]$_DFF_P_/D` | -57.1 | -47.2 | wns_guard | 27 | 1 | 35 | 1 | 11 | 0 | `core.product\[0\]\[74\]$_DFF_P_/D` (4) |
| `core.product\[0\]\[221\]$_DFF_P_/D` | -57.1 | -41.2 | other_endpoint | 25 | 5 | 141 | 10 | 65 | 0 | `core.product\[0\]\[217\]$_DFF_P_/D` (17) |
| `core.product\[0\]\[173\]$_DFF_P_/D` | -54.3 | -38.2 | wns_guard | 26 | 3 | 155 | 5 | 35 | 0 | `core.product\[0\]\[217\]$_DFF_P_/D` (10) |
| `core.product\[0\]\[239\]$_DFF_P_/D` | -56.6 | -54.9 | other_endpoint | 27 | 3 | 79 | 3 | 93 | 0 | `core.product\[0\]\[235\]$_DFF_P_/D` (29) |
| `core.product\[0\]\[175\]$_DFF_P_/D` | -54.5 | -54.5 | other_endpoint | 27 | 0 | 86 | 3 | 15 | 0 | `core.product\[0\]\[169\]$_DFF_P_/D` (4) |

## The worst path

One path shows the pattern. Three of its stages carry more than half of
its cell and wire delay outside the adder tree: the 56-sink net of the
BUFx16f `place13898` (22.5 ps of wire to this sink), the OA211x2 `_31606_`
(60 ps with 14 ps of wire) and two LVT BUFx6f. The AND3x1 `_32552_` is RVT.

| Cell | Master | Vt | Fanout | Arrival (ps) | Cell delay (ps) | Wire delay (ps) |
|---|---|---|---|---|---|---|
| `core.step_beat\[0\]\[4\]$_DFF_P_` | DFFHQx4_ASAP7_75t_SL | 2 | 4 | 406.055 | - | 0.613 |
| `rebuffer15099` | BUFx6f_ASAP7_75t_SL | 2 | 2 | 427.988 | 21.320 | 0.946 |
| `rebuffer14380` | BUFx3_ASAP7_75t_SL | 2 | 1 | 448.165 | 19.231 | 0.442 |
| `place13898` | BUFx16f_ASAP7_75t_SL | 2 | 56 | 474.415 | 25.808 | 22.480 |
| `_31604_` | NAND2x1_ASAP7_75t_SL | 2 | 1 | 515.754 | 18.859 | 0.046 |
| `_31606_` | OA211x2_ASAP7_75t_SL | 2 | 4 | 575.858 | 60.058 | 14.105 |
| `_32413_` | NOR2x2_ASAP7_75t_SL | 2 | 3 | 618.050 | 28.087 | 1.458 |
| `place12903` | BUFx6f_ASAP7_75t_L | 1 | 6 | 654.007 | 34.499 | 6.428 |
| `place12901` | BUFx6f_ASAP7_75t_L | 1 | 14 | 694.630 | 34.195 | 2.364 |
| `_32469_` | NAND2x1_ASAP7_75t_SL | 2 | 2 | 719.410 | 22.416 | 0.089 |
| `_32473_` | XNOR2x2_ASAP7_75t_SL | 2 | 2 | 758.961 | 39.462 | 0.383 |
| `_32484_` | XNOR2x1_ASAP7_75t_SL | 2 | 6 | 792.763 | 33.419 | 0.701 |
| `_32552_` | AND3x1_ASAP7_75t_R | 0 | 1 | 839.003 | 45.539 | 0.065 |
| `_32553_` | AO221x1_ASAP7_75t_SL | 2 | 1 | 861.426 | 22.358 | 0.089 |
| `_32554_` | XNOR2x2_ASAP7_75t_SL | 2 | 2 | 895.761 | 34.246 | 0.114 |
| `_32863_` | OR2x2_ASAP7_75t_SL | 2 | 1 | 917.811 | 21.936 | 0.085 |
| `_32864_` | MAJx2_ASAP7_75t_SL | 2 | 1 | 942.458 | 24.562 | 0.098 |
| `_32865_` | MAJx2_ASAP7_75t_SL | 2 | 2 | 969.413 | 26.857 | 0.240 |
| `_32871_` | OR3x1_ASAP7_75t_SL | 2 | 1 | 994.994 | 25.341 | 0.041 |
| `_32874_` | OA211x2_ASAP7_75t_SL | 2 | 3 | 1036.895 | 41.860 | 0.983 |
| `_32876_` | OR2x2_ASAP7_75t_SL | 2 | 3 | 1067.302 | 29.424 | 0.267 |
| `_32881_` | AO21x1_ASAP7_75t_SL | 2 | 1 | 1089.910 | 22.341 | 0.081 |
| `_32882_` | MAJx2_ASAP7_75t_SL | 2 | 2 | 1118.255 | 28.264 | 0.155 |
| `_32883_` | OAI21x1_ASAP7_75t_SL | 2 | 4 | 1134.140 | 15.730 | 0.390 |
| `_44126_` | AND3x1_ASAP7_75t_SL | 2 | 1 | 1161.868 | 27.338 | 0.022 |
| `_44128_` | OA21x2_ASAP7_75t_SL | 2 | 1 | 1181.901 | 20.011 | 0.047 |
| `_44134_` | OR3x1_ASAP7_75t_SL | 2 | 1 | 1197.655 | 15.707 | 0.077 |
| `_44135_` | XNOR2x2_ASAP7_75t_SL | 2 | 1 | 1229.688 | 31.956 | 0.084 |

On this path the pass offered 183 edits and took none. Pin swaps and
upsizes on the adder tree made the endpoint itself worse: the tree's
inputs arrive within a few ps of each other, so a faster cell gains
little while its larger input pins slow the stage before, which the old
rule charged in full to every endpoint after it. An RVT to SLVT swap of
`_32552_` (45.5 ps) was credited with under 0.5 ps, because the gain was
cut at each cell to the gap between its two latest inputs, and in a
multiplier both inputs of most adder cells come from the same trunk.
Shield buffers were offered with the first three buffers of the
`buffers` setting, all BUFx2: on the 56-sink net a BUFx2 for the 53
sinks with more slack broke 163 to 181 endpoints.

## Who refuses

A few passing product bits, each between 0 and 15 ps and sharing the
first stages with the failing ones, refuse most edits. An endpoint at 2.6 ps
(`product[0][139]`) may lose only 0.5 ps in a round, since it sits below the
margin.

| Endpoint that refused | Edits refused on the explained paths |
|---|---|
| `core.product\[0\]\[139\]$_DFF_P_/D` | 159 |
| `core.product\[0\]\[74\]$_DFF_P_/D` | 159 |
| `core.product\[1\]\[42\]$_DFF_P_/D` | 141 |
| `core.product\[1\]\[90\]$_DFF_P_/D` | 118 |
| `core.product\[1\]\[138\]$_DFF_P_/D` | 100 |
| `core.product\[0\]\[187\]$_DFF_P_/D` | 85 |
| `core.product\[0\]\[201\]$_DFF_P_/D` | 68 |
| `core.product\[1\]\[252\]$_DFF_P_/D` | 66 |

Over the whole run the refusals were, by pass, reason and, for a refusal
on slack, the rule, the state of the endpoint that refused and its corner:

| Refusals over the run (pass, reason, rule, state, corner) | Count |
|---|---|
| hold gain | 2245 |
| hold slack_hold margin failing fast | 3280 |
| hold slack_hold margin passing fast | 6 |
| hold slack_hold worst failing slow | 2334 |
| hold slack_setup margin passing slow | 2109 |
| hold slack_setup worst passing slow | 1761 |
| setup electric | 4 |
| setup gain | 11442 |
| setup slack_setup margin passing slow | 11323 |
| setup slack_setup worst failing slow | 606 |
| setup slack_setup worst passing slow | 3 |

Of the setup pass's 23,378 refused edits, 11,323 were refused by a passing
endpoint at rule 2 and 11,442 for a gain of `min_gain` or less; 609 by rule
3. The same log with every endpoint that each edit breaks counted
(`breaks` in the explain log of a0804fd with all settings on) shows that
30% of the rule-2 refusals break exactly one endpoint and 39% break five
or more.

## What followed

Three causes were read from this. The gain rule cut a faster trunk to
nothing where its branches met again, the loss rule charged a slower input
in full where another input was later, and long nets whose sinks were all
critical had no buffering on offer. The endpoints that refuse alone
suggested judging a refused edit with a lift of its blocker, and upsizes
that only pay with a stronger driver suggested joint edits. Each is a
setting of the engine (doc/engine.rst, sections Timing and Passes).

The first arrival-order rule (a0804fd) was broken by a review with concrete
cases (doc/design_review.rst, rows T1 to T5): a gain and a loss of one edit
were credited apart at a join, launch sets were unions of clocks, and a
per-edge change was carried to pins that the other edge sets. 9007715
takes all late changes of an edit through the cone in one pass and
compares arrivals only where the timing part's launch records name one
clock for every input. On the same start, exported again with launch
records (the Tcl layer of 1a62224), the decision pass of 9007715 predicts:

| Settings | func.slow TNS (ps) | WNS (ps) | Setup edits | Setup pass (s) |
|---|---|---|---|---|
| all off (6065d6b's method) | -4000 | -74.9 | 280 | 33 |
| `reconverge` | -3837 | -71.0 | 295 | 37 |
| `reconverge`, `setup_rebuffer` | -3818 | -71.0 | 290 | 73 |
| the above, `setup_pairs`, `setup_joint` | -3806 | -71.0 | 309 | 235 |

The times are those of the engine on two or three threads beside four flow
runs. Pairs and joint edits add 12 ps for three times the decision time,
so the kits leave them off. Rebuffering alone, on the export without launch
records and the engine of a0804fd, recovered 1 ps: its far groups slow the
product bits behind them by more than the driver's lighter net saves.
Half the start's TNS is -2836 ps, so no setting reaches it in one round.
