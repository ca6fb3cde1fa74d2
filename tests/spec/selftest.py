#!/usr/bin/env python3
import argparse
import os
import shutil
import stat
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.normpath(os.path.join(HERE, '..', 'cases', 'engine'))
RUNNER = os.path.join(HERE, 'run_case.py')

FAKE = '''#!/bin/sh
canned=%s
while [ $# -gt 0 ]; do
  case $1 in
    -out) out=$2; shift ;;
    -report) report=$2; shift ;;
  esac
  shift
done
if [ -f "$canned/changes.txt" ]; then cp "$canned/changes.txt" "$out"; fi
if [ -f "$canned/report.txt" ]; then cp "$canned/report.txt" "$report"; fi
if [ -f "$canned/stderr.txt" ]; then cat "$canned/stderr.txt" >&2; fi
exit $(cat "$canned/status")
'''


def header(case):
    fields = dict(line.split(None, 1) for line in open(os.path.join(case, 'design.txt')) if ' ' in line)
    return ['eco-changes 1', 'design ' + fields['design'].strip(), 'digest ' + fields['digest'].strip(),
            'round ' + fields['round'].strip()]


def report(*left, round_=1):
    return ['eco-report 1', 'design eco_spec', 'round %d' % round_] + list(left) + ['summary edits 0', 'end']


R3 = os.path.join(CASES, 'r3_two_edits_one_path')
R3_FIX = 'e1 delay eco_r1_1 HB1x1_L 2328 1680 R0 n0 eco_r1_1_net B1/A'
R3_LEFT = 'left hold func.fast FF5/D -13 5 setup_guard'
BAD = os.path.join(CASES, 'bad_record')
BAD_ERROR = 'eco-engine: error: /tmp/export/design.txt:81: unknown record track'
S2 = os.path.join(CASES, 's2_slow_hold')
R2 = os.path.join(CASES, 'r2_false_path_hold')
BLOCKAGES = os.path.join(CASES, 'blockage_kinds')
NEAR = 'e1 delay eco_r1_1 HB1x1_R 5298 3030 MX n1 eco_r1_1_net FFb/D'

# name, case, change list, report, stderr, exit status, runner passes, text the runner must print
RUNS = [
    ('good_fix', R3, header(R3) + [R3_FIX, 'end 1'], report(R3_LEFT), None, 0, True, 'PASS'),
    ('both_fixes', R3, header(R3) + [R3_FIX, 'e2 delay eco_r1_2 HB1x1_L 6162 2220 R0 n2 eco_r1_2_net B3/A', 'end 2'],
     report(), None, 0, False, '2 edits, expected = 1'),
    ('no_end', R3, header(R3) + [R3_FIX, 'end 1'], report(R3_LEFT)[:-1], None, 0, False, 'no end line'),
    ('bad_kind', R3, header(R3) + ['e1 resize B1 BUFx4_L', 'end 1'], report(R3_LEFT), None, 0, False, 'not an edit line'),
    ('bad_count', R3, header(R3) + [R3_FIX, 'end 2'], report(R3_LEFT), None, 0, False, '"end 2" but 1 edits'),
    ('stale_digest', R3, header(R3)[:2] + ['digest 00', 'round 1', R3_FIX, 'end 1'], report(R3_LEFT), None, 0,
     False, 'header'),
    ('overlap', R3, header(R3) + [R3_FIX.replace('2328', '2166'), 'end 1'], report(R3_LEFT), None, 0, False,
     'overlaps FFc'),
    ('off_site', R3, header(R3) + [R3_FIX.replace('2328', '2330'), 'end 1'], report(R3_LEFT), None, 0, False,
     'off the sites'),
    ('wrong_load', R3, header(R3) + [R3_FIX.replace('B1/A', 'G2/B'), 'end 1'], report(R3_LEFT), None, 0, False,
     'is not on n0'),
    ('dont_touch_net', R3, header(R3) + ['e1 delay eco_r1_1 HB1x1_L 2328 1680 R0 n1 eco_r1_1_net FF3/D', 'end 1'],
     report('left hold func.fast FF3/D -12 5 setup_guard'), None, 0, False, 'dont_touch'),
    ('dont_use', R3, header(R3) + [R3_FIX.replace('HB1x1_L', 'BUFx2_L'), 'end 1'], report(R3_LEFT), None, 0,
     False, 'dont_use'),
    ('wrong_reason', R3, header(R3) + [R3_FIX, 'end 1'], report(R3_LEFT.replace('setup_guard', 'fixable')), None, 0,
     False, 'reason not in setup_guard'),
    ('unknown_reason', R3, header(R3) + [R3_FIX, 'end 1'], report(R3_LEFT.replace('setup_guard', 'best_effort')),
     None, 0, False, 'bad left line'),
    ('extra_left', R3, header(R3) + [R3_FIX, 'end 1'], report(R3_LEFT, 'left hold func.fast FFk2/D 6 5 no_site'),
     None, 0, False, 'unexpected violation left'),
    ('unknown_record', R3, header(R3) + [R3_FIX, 'end 1'], report(R3_LEFT, 'note all fine'), None, 0, False,
     'unknown or malformed record'),
    ('error_on_good', R3, header(R3) + [R3_FIX, 'end 1'], report(R3_LEFT), BAD_ERROR, 0, False, 'error line on a good run'),
    ('ignored', S2, header(S2) + ['end 0'], report(), None, 0, False, 'neither fixed nor left'),
    ('handled', S2, header(S2) + ['e1 delay eco_r1_1 HB1x1_R 2760 1410 MX n1 eco_r1_1_net FFb/D', 'end 1'],
     report(), None, 0, True, 'PASS'),
    ('bad_accepted', BAD, header(BAD) + ['end 0'], report(), None, 0, False, 'exit status 0, expected 2'),
    ('bad_writes', BAD, header(BAD) + ['end 0'], None, BAD_ERROR, 2, False, 'written on bad input'),
    ('bad_unlocated', BAD, None, None, 'eco-engine: error: unknown record track', 2, False, 'FILE:LINE'),
    ('bad_clean', BAD, None, None, BAD_ERROR, 2, True, 'PASS'),
    ('crash', BAD, None, None, None, 139, False, 'exit status 139'),
    ('on_hard', BLOCKAGES, header(os.path.join(BLOCKAGES, 'hard')) + [NEAR, 'end 1'], report(), None, 0, False,
     'lies in a hard blockage'),
    ('on_halo', BLOCKAGES, header(os.path.join(BLOCKAGES, 'halo')) + [NEAR, 'end 1'], report(), None, 0, False,
     'lies in a halo blockage'),
    ('on_keepout', BLOCKAGES, header(os.path.join(BLOCKAGES, 'keepout')) + [NEAR, 'end 1'], report(), None, 0, False,
     'lies in a keepout blockage'),
]

PREDICT = ['predict func.fast FF3/D hold 7 0.05', 'predict func.slow FF3/D setup 9.5 0.05',
           'predict func.fast FF5/D hold none']
HOLD = 'predict func.fast FF3/D hold 7.032'
SETUP = 'predict func.slow FF3/D setup 9.516'

# name, lines added to the expectation of r3, predict lines of the report, runner passes, text the runner must print
PREDICT_RUNS = [
    ('predict_match', PREDICT, [HOLD, SETUP], True, 'PASS'),
    ('predict_wrong', PREDICT, [HOLD.replace('7.032', '7.2'), SETUP], False,
     'predicted func.fast FF3/D hold 7.2, expected 7 within 0.05'),
    ('predict_missing', PREDICT, [SETUP], False, 'no predict func.fast FF3/D hold in the report'),
    ('predict_silent', PREDICT, [], False, 'no predict func.slow FF3/D setup in the report'),
    ('predict_unwanted', PREDICT, [HOLD, SETUP, 'predict func.fast FF5/D hold 2'], False,
     'unexpected prediction func.fast FF5/D hold 2'),
    ('predict_nan', PREDICT, [HOLD.replace('7.032', 'nan'), SETUP], False, 'predicted func.fast FF3/D hold nan'),
    ('predict_twice', PREDICT, [HOLD, SETUP, HOLD], False, 'second prediction of func.fast FF3/D hold'),
    ('predict_not_endpoint', PREDICT, [HOLD, SETUP, 'predict func.fast B1/A hold 3'], False,
     'B1/A is no hold endpoint of func.fast'),
    ('predict_short', ['predict func.fast FF3/D hold 7'], [HOLD], False, 'predict takes SCENARIO PIN'),
    ('predict_bad_kind', ['predict func.fast FF3/D slew 7 0.05'], [HOLD], False, 'predict takes SCENARIO PIN'),
    ('predict_bad_value', ['predict func.fast FF3/D hold seven 0.05'], [HOLD], False, 'is not a number'),
    ('predict_bad_tolerance', ['predict func.fast FF3/D hold 7 -0.05'], [HOLD], False, 'TOLERANCE of at least 0'),
    ('predict_alternatives', ['predict func.fast FF3/D|FF5/D hold none'], [HOLD], False,
     'one scenario and one pin'),
    ('predict_unknown_pin', ['predict func.fast FF33/D hold none'], [HOLD], False,
     'FF33/D is no hold endpoint of func.fast'),
    ('predict_unknown_scenario', ['predict func.typ FF3/D hold none'], [HOLD], False, 'unknown scenario func.typ'),
]

# in r3 the worst hold slack of the mode is -13 ps (FF5/D) and the hold margin 5 ps
MARGIN_LEFT = R3_LEFT.replace('setup_guard', 'other_endpoint')
MARGIN_BY = 'blocked hold func.fast FF5/D func.fast FF3/D hold -12.5 -12 margin'
WORST_LEFT = R3_LEFT.replace('setup_guard', 'wns_guard')
WORST_BY = 'blocked hold func.fast FF5/D func.fast FF5/D hold -13.5 -13 worst'
REASONS = 'setup_guard|other_endpoint|wns_guard|small_gain'
EXPECT_BY = 'blocked hold func.fast FF5/D func.fast FF3/D hold'


def without_margin(case):
    path = os.path.join(case, 'design.txt')
    lines = open(path).readlines()
    open(path, 'w').write(''.join(line for line in lines if not line.startswith('set margin_hold ')))


def without_pin(case):
    path = os.path.join(case, 'timing', 'func.fast.txt')
    lines = open(path).readlines()
    open(path, 'w').write(''.join(line for line in lines if not line.startswith('pin FF5/D ')))


# name, reasons of the left line of r3, lines added to its expectation, report lines after round, edit of the
# case copy, runner passes, text the runner must print
BLOCKED_RUNS = [
    ('blocked_margin', REASONS, [EXPECT_BY], [MARGIN_LEFT, MARGIN_BY], None, True, 'PASS'),
    ('blocked_worst', REASONS, [EXPECT_BY.replace('FF3/D', 'FF5/D')], [WORST_LEFT, WORST_BY], None, True, 'PASS'),
    ('new_reason', REASONS, [], [R3_LEFT.replace('setup_guard', 'small_gain')], None, True, 'PASS'),
    ('blocked_missing', REASONS, [], [MARGIN_LEFT], None, False, 'other_endpoint has no blocked line'),
    ('blocked_twice', REASONS, [], [MARGIN_LEFT, MARGIN_BY, MARGIN_BY], None, False, 'second blocked line'),
    ('blocked_after_guard', REASONS, [], [R3_LEFT, MARGIN_BY], None, False,
     'blocked line after a left line with reason setup_guard'),
    ('blocked_alone', REASONS, [], [MARGIN_BY, MARGIN_LEFT], None, False, 'does not follow a left line'),
    ('blocked_other_pin', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('FF5/D func.fast', 'FF3/D func.fast', 1)],
     None, False, 'does not repeat the left line'),
    ('blocked_short', REASONS, [], [MARGIN_LEFT, MARGIN_BY.rsplit(' ', 1)[0]], None, False,
     'unknown or malformed record'),
    ('blocked_unknown_scenario', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('func.fast FF3/D', 'func.typ FF3/D')],
     None, False, 'unknown scenario func.typ'),
    ('blocked_bad_kind', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('FF3/D hold', 'FF3/D slew')], None, False,
     'slew is not setup or hold'),
    ('blocked_not_endpoint', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('FF3/D', 'B1/A')], None, False,
     'B1/A is no hold endpoint of func.fast'),
    ('blocked_bad_number', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('-12.5', 'low')], None, False, 'bad number'),
    ('blocked_nan', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('-12.5', 'nan')], None, False, 'must be finite'),
    ('blocked_bad_rule', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('margin', 'floor')], None, False,
     'rule floor is not margin or worst'),
    ('blocked_rule_reason', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('margin', 'worst')], None, False,
     'rule worst with reason other_endpoint'),
    ('blocked_above_floor', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('-12.5', '-11.5')], None, False,
     'is above its floor'),
    ('blocked_margin_below_worst', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('-12.5', '-13.5')], None, False,
     'so the rule is worst'),
    ('blocked_worst_floor_low', REASONS, [], [WORST_LEFT, WORST_BY.replace('-13.5 -13', '-14.5 -14')], None, False,
     'is below the worst hold slack -13'),
    ('blocked_floor_above_margin', REASONS, [], [MARGIN_LEFT, MARGIN_BY.replace('-12.5 -12', '5.5 6')], None, False,
     'is above the hold margin 5'),
    ('blocked_no_margin', REASONS, [], [MARGIN_LEFT, MARGIN_BY], without_margin, False, 'sets no margin_hold'),
    ('worst_no_pin', REASONS, [], [MARGIN_LEFT, MARGIN_BY], without_pin, False, 'FF5/D of func.fast.txt has no pin'),
    ('blocked_expect_wrong_pin', REASONS, [EXPECT_BY], [WORST_LEFT, WORST_BY], None, False,
     'expected func.fast FF3/D hold'),
    ('blocked_expect_no_line', REASONS, [EXPECT_BY], [R3_LEFT], None, False, 'setup_guard has no blocked line'),
    ('blocked_expect_no_left', REASONS, [EXPECT_BY.replace('FF5/D', 'FF3/D', 1)], [MARGIN_LEFT, MARGIN_BY], None,
     False, 'no left hold func.fast FF3/D in the report'),
    ('blocked_expect_short', REASONS, ['blocked hold func.fast FF5/D FF3/D'], [MARGIN_LEFT, MARGIN_BY], None, False,
     'blocked takes KIND SCENARIO PIN'),
    ('blocked_expect_bad_kind', REASONS, [EXPECT_BY.replace('FF3/D hold', 'FF3/D slew')], [MARGIN_LEFT, MARGIN_BY],
     None, False, 'blocked takes KIND SCENARIO PIN'),
]


V1 = os.path.join(CASES, 'v1_unbuffer')
S1 = os.path.join(CASES, 's1_current_slack')
REMOVED = ['status 0', 'edits = 1', 'has unbuffer B', 'area = -0.0729', 'violations = 0']
NEW_BUFFER = 'e2 buffer eco_r1_2 BUFx2_L 8160 1680 R0 n2 eco_r1_2_net FFz/D'

# name, export of v1_unbuffer, its expectation, edits of the list, runner passes, text the runner must print
UNBUFFER_RUNS = [
    ('unbuffer_good', 'removed', REMOVED, ['e1 unbuffer B'], True, 'PASS'),
    ('unbuffer_missing', 'removed', REMOVED, [], False, 'no unbuffer line names B'),
    ('unbuffer_area', 'removed', REMOVED[:3] + ['area = 0'], ['e1 unbuffer B'], False,
     'the list adds -0.07290 um2, expected = 0'),
    ('unbuffer_forbidden', 'removed', ['status 0', 'not unbuffer B'], ['e1 unbuffer B'], False,
     'forbidden edit: e1 unbuffer B'),
    ('unbuffer_fields', 'removed', REMOVED, ['e1 unbuffer B BUFx2_L'], False, 'unbuffer takes 3 fields'),
    ('unbuffer_twice', 'removed', REMOVED, ['e1 unbuffer B', 'e2 unbuffer B'], False, 'unknown instance B'),
    ('unbuffer_then_buffer', 'removed', REMOVED, ['e1 unbuffer B', NEW_BUFFER], False, 'unknown net n2'),
    ('unbuffer_driver', 'removed', REMOVED, ['e1 unbuffer D'], False, 'D may not be removed'),
    ('unbuffer_marked', 'dont_touch', REMOVED, ['e1 unbuffer B'], False, 'B may not be removed'),
    ('unbuffer_port', 'port', REMOVED, ['e1 unbuffer B'], False, 'net n2 of B carries a port'),
    ('unbuffer_expect_master', 'removed', ['status 0', 'has unbuffer B BUFx2_L'], ['e1 unbuffer B'], False,
     'carry no master'),
]

V1_DELAY = os.path.join(CASES, 'v1_removal_delay')
CORRECTED = ['predict func.slow FFz/D setup 2.511', 'predict func.fast FFz/D setup 160.313',
             'predict func.slow FFz/D hold 25.967', 'predict func.fast FFz/D hold 20.669']
LOOKUP = ['left setup func.slow FFz/D -1.269 0 best_size', 'predict func.slow FFz/D setup -1.269',
          'predict func.fast FFz/D setup 157.667', 'predict func.slow FFz/D hold 29.387',
          'predict func.fast FFz/D hold 23.063']
NOT_DERATED = ['predict func.slow FFz/D setup 3.456', 'predict func.fast FFz/D setup 160.975',
               'predict func.slow FFz/D hold 25.112', 'predict func.fast FFz/D hold 20.071']
EDGES = ['predict func.slow FFz/D setup 2.511', 'predict func.fast FFz/D setup 160.313',
         'predict func.slow FFz/D hold 23.915', 'predict func.fast FFz/D hold 19.233']
RISING = ['predict func.slow FFz/D setup 0.243', 'predict func.fast FFz/D setup 158.726',
          'predict func.slow FFz/D hold 25.967', 'predict func.fast FFz/D hold 20.670']
FASTER = ['predict func.slow FFz/D setup 2.951', 'predict func.fast FFz/D setup 155.021']
LOOKUP_HOLD = ['predict func.slow FFz/D hold 29.387', 'predict func.fast FFz/D hold 23.063']
SWAP = ['e1 size B BUFx2_L', 'e2 unbuffer B']
SWAPPED = ['predict func.slow FFz/D setup 7.078', 'predict func.fast FFz/D setup 163.510',
           'predict func.slow FFz/D hold 21.834', 'predict func.fast FFz/D hold 17.776']
SWAP_LOOKUP = ['predict func.slow FFz/D setup 2.385', 'predict func.fast FFz/D setup 160.225',
               'predict func.slow FFz/D hold 26.081', 'predict func.fast FFz/D hold 20.749']
MASTER_IGNORED = ['predict func.slow FFz/D setup 10.732', 'predict func.fast FFz/D setup 166.068',
                  'predict func.slow FFz/D hold 18.528', 'predict func.fast FFz/D hold 15.462']

# name, export of v1_removal_delay whose own expectation is run, edits of the list, report lines, runner
# passes, text the runner must print
REMOVAL_RUNS = [
    ('removal_corrected', 'slower_removed', ['e1 unbuffer B'], CORRECTED, True, 'PASS'),
    ('removal_lookup', 'slower_removed', ['e1 unbuffer B'], LOOKUP, False,
     'predicted func.slow FFz/D setup -1.269, expected 2.5106 within 0.01'),
    ('removal_not_derated', 'slower_removed', ['e1 unbuffer B'], NOT_DERATED, False,
     'predicted func.slow FFz/D setup 3.456, expected 2.5106 within 0.01'),
    ('removal_edges', 'edges', ['e1 unbuffer B'], EDGES, True, 'PASS'),
    ('removal_edges_falling_hold', 'edges', ['e1 unbuffer B'], CORRECTED, False,
     'predicted func.slow FFz/D hold 25.967, expected 23.9146 within 0.01'),
    ('removal_rising_ratio', 'edges', ['e1 unbuffer B'], RISING, False,
     'predicted func.slow FFz/D setup 0.243, expected 2.5106 within 0.01'),
    ('removal_faster', 'faster', ['e1 unbuffer B'], FASTER + LOOKUP_HOLD, True, 'PASS'),
    ('removal_faster_not_derated', 'faster', ['e1 unbuffer B'],
     ['predict func.slow FFz/D setup 3.518', 'predict func.fast FFz/D setup 155.418'] + LOOKUP_HOLD, False,
     'predicted func.slow FFz/D setup 3.518, expected 2.9506 within 0.01'),
    ('removal_load', 'changed_load', ['e1 unbuffer B'],
     ['predict func.slow FFz/D setup 3.731', 'predict func.fast FFz/D setup 160.313',
      'predict func.slow FFz/D hold 29.387', 'predict func.fast FFz/D hold 20.669'], True, 'PASS'),
    ('removal_hold_refused', 'slower', [], ['left setup func.slow FFz/D -8 0 setup_guard'], True, 'PASS'),
    ('removal_hold_taken', 'slower', ['e1 unbuffer B'],
     ['predict func.slow FFz/D setup 3.731', 'predict func.fast FFh/D hold 7.663'], False,
     'forbidden edit: e1 unbuffer B'),
    ('removal_early_scaled', 'faster', ['e1 unbuffer B'],
     FASTER + ['predict func.slow FFz/D hold 32.807', 'predict func.fast FFz/D hold 25.457'], False,
     'predicted func.slow FFz/D hold 32.807, expected 29.3866 within 0.01'),
    ('removal_load_ignored', 'changed_load', ['e1 unbuffer B'],
     ['predict func.slow FFz/D setup 7.511', 'predict func.fast FFz/D setup 160.313',
      'predict func.slow FFz/D hold 25.967', 'predict func.fast FFz/D hold 20.669'], False,
     'predicted func.slow FFz/D setup 7.511, expected 3.7306 within 0.01'),
    ('removal_load_exact', 'changed_load', ['e1 unbuffer B'],
     ['predict func.slow FFz/D setup 3.731', 'predict func.fast FFz/D setup 157.667'] + LOOKUP_HOLD, False,
     'predicted func.fast FFz/D setup 157.667, expected 160.313 within 0.01'),
    ('removal_swapped', 'swapped', ['e1 unbuffer B'], SWAPPED, True, 'PASS'),
    ('removal_master_ignored', 'swapped', ['e1 unbuffer B'], MASTER_IGNORED, False,
     'predicted func.slow FFz/D setup 10.732, expected 7.0781 within 0.01'),
    ('removal_swap_kept', 'swapped', SWAP, SWAPPED, False, '2 edits, expected = 1'),
    ('removal_swapped_lookup', 'swapped', ['e1 unbuffer B'], SWAP_LOOKUP, False,
     'predicted func.slow FFz/D setup 2.385, expected 7.0781 within 0.01'),
]


T6 = os.path.join(CASES, 't6_arc_order')
T7 = os.path.join(CASES, 't7_two_outputs')
T11 = os.path.join(CASES, 't11_reasons_kept')
V4 = os.path.join(CASES, 'v4_swap_then_remove')
D5 = os.path.join(CASES, 'd5_hold_cells')
KEPT = os.path.join(CASES, 'access_kept_wire')
PARTLY = os.path.join(CASES, 'access_partly_blocked')
DROPPED = os.path.join(CASES, 'access_refused_record')
REGISTER = os.path.join(CASES, 'r_register_resize')
REGISTER_SIZE = ['e1 size FFa DFFHQNx2_L']
REGISTER_LEFT = ['left setup func.slow FFz/D -10 0 dont_touch']
WORST = 'left setup func.slow FFy/D -60 0 dont_touch'
T6_LEFT = ['left setup func.slow FFc/D -30 0 other_endpoint',
           'blocked setup func.slow FFc/D func.slow FFw/D setup 3.732 4.5 margin', WORST]
T6_MADE = ['left setup func.slow FFc/D -23.92 0 small_gain', WORST]
T7_DRIFT = ['left setup func.slow FFs/D -22.598 0 best_size', 'left setup func.slow FFd/D -3.92 0 best_size']
T11_SKIPPED = ['left setup func.slow FF%d/D %g 0 setup_guard' % (i, -4 + 0.5 * i) for i in range(1, 5)] + [WORST]
T11_PAYERS = ['left setup func.slow FFp%d/D %d 0 small_gain' % (i, -4 - i) for i in range(1, 6)] + [WORST]
T11_CACHED = ['left setup func.slow FF%d/D %s 0 best_size' % pin for pin in ((1, -15.74), (2, -10.74), (3, -13.74))]
D5_LEFT = ['left setup func.slow FFz%d/D %d 0 area_budget' % (i, -39 - i) for i in range(1, 10)]
D5_DELAYS = ['e%d delay eco_r1_%d HB1x1_R 8160 %d MX k%d eco_r1_%d_net FFq%d/D' % (j, j, 600 + (2 * j - 1) * 270, j, j, j)
             for j in range(1, 5)]
PARTLY_DELAY = ['e1 delay eco_r1_1 HB1x1_R 4920 1680 R0 k eco_r1_1_net FFq/D']

# name, case, export whose own expectation is run, edits of the list, report lines, runner passes, text the
# runner must print
REVIEW_RUNS = [
    ('t6_refused', T6, 'disabled', [], T6_LEFT, True, 'PASS'),
    ('t6_disabled_arc_sets', T6, 'disabled', ['e1 size U1 BUFx4_L'], T6_MADE, False,
     'forbidden edit: e1 size U1 BUFx4_L'),
    ('t6_negative_charged', T6, 'negative_room', ['e1 size U1 BUFx4_L'],
     T6_MADE + ['predict func.slow FFw/D setup 9.732'], True, 'PASS'),
    ('t6_negative_dropped', T6, 'negative_room', ['e1 size U1 BUFx4_L'], T6_MADE, False,
     'no predict func.slow FFw/D setup in the report'),
    ('t7_sum_only', T7, 'sum_load', ['e1 size U3 BUFx4_L'], ['left setup func.slow FFs/D -12.597 0 best_size'], True,
     'PASS'),
    ('t7_carry_moved', T7, 'sum_load', ['e1 size U3 BUFx4_L'],
     ['left setup func.slow FFs/D -12.597 0 best_size', 'predict func.slow FFw/D setup 4.255'], False,
     'unexpected prediction func.slow FFw/D setup 4.255'),
    ('t7_drift_kept', T7, 'carry_drift', ['e1 size U0 BUFx4_L', 'e2 size U2 BUFx4_L'],
     T7_DRIFT + ['predict func.slow FFw/D setup 7.731'], True, 'PASS'),
    ('t7_drift_stale', T7, 'carry_drift', ['e1 size U0 BUFx4_L', 'e2 size U2 BUFx4_L'], T7_DRIFT, False,
     'no predict func.slow FFw/D setup in the report'),
    ('t7_drift_no_gain', T7, 'carry_drift', ['e1 size U0 BUFx4_L'], T7_DRIFT, False, '1 edits, expected = 2'),
    ('t11_skipped_kept', T11, 'skipped_stage', [], T11_SKIPPED, True, 'PASS'),
    ('t11_skipped_best_size', T11, 'skipped_stage', [],
     T11_SKIPPED[:3] + ['left setup func.slow FF4/D -2 0 best_size', WORST], False,
     'left setup func.slow FF4/D -2 0 best_size, reason not in setup_guard'),
    ('t11_trade_named', T11, 'trade_total', [],
     ['left setup func.slow FFv/D -40 0 other_endpoint',
      'blocked setup func.slow FFv/D func.slow FFp1/D setup -7.268 -5.5 margin'] + T11_PAYERS, True, 'PASS'),
    ('t11_trade_small_gain', T11, 'trade_total', [], ['left setup func.slow FFv/D -40 0 small_gain'] + T11_PAYERS,
     False, 'left setup func.slow FFv/D -40 0 small_gain, reason not in other_endpoint|wns_guard'),
    ('t11_cached_judged', T11, 'cached_refusal', ['e1 size Y BUFx4_L', 'e2 size U BUFx4_L'], T11_CACHED + [WORST],
     True, 'PASS'),
    ('t11_cached_kept', T11, 'cached_refusal', ['e1 size Y BUFx4_L'], T11_CACHED + [WORST], False,
     'no size line names U'),
    ('v4_removal_alone', V4, '.', ['e1 unbuffer B'], [], True, 'PASS'),
    ('v4_swap_kept', V4, '.', ['e1 size B BUFx2_L', 'e2 unbuffer B'], [], False, '2 edits, expected = 1'),
    ('d5_whole_cells', D5, '.', D5_DELAYS, D5_LEFT, True, 'PASS'),
    ('d5_continuous', D5, '.', ['e%d size U%d BUFx4_L' % (10 - i, i) for i in range(9, 0, -1)],
     [line.replace('area_budget', 'best_size') for line in D5_LEFT], False, 'no delay|buffer line names FFq1/D'),
    ('access_overlap_refused', KEPT, 'overlap', [], ['left setup func.slow FFz/D -20 0 dont_touch'], True, 'PASS'),
    ('access_overlap_taken', KEPT, 'overlap', ['e1 size U1 BUFx4_L'],
     ['left setup func.slow FFz/D -12.597 0 best_size'], False, 'forbidden edit: e1 size U1 BUFx4_L'),
    ('access_partly_placed', PARTLY, 'partly', PARTLY_DELAY, [], True, 'PASS'),
    ('access_partly_skipped', PARTLY, 'partly', [], ['left hold func.fast FFq/D -2 0 dont_touch'], False,
     '0 edits, expected = 1'),
    ('access_fully_placed', PARTLY, 'fully', PARTLY_DELAY, [], False, '1 edits, expected = 0'),
    ('access_dropped', DROPPED, 'refused', [], ['left setup func.slow FFz/D -20 0 dropped'], True, 'PASS'),
    ('access_offered_again', DROPPED, 'refused', ['e1 size U1 BUFx4_L'],
     ['left setup func.slow FFz/D -12.597 0 best_size'], False, '1 edits, expected = 0'),
    ('access_dropped_unnamed', DROPPED, 'refused', [], ['left setup func.slow FFz/D -20 0 best_size'], False,
     'reason not in dropped'),
    ('register_covered_made', REGISTER, 'covered', REGISTER_SIZE, [], True, 'PASS'),
    ('register_covered_kept', REGISTER, 'covered', [], REGISTER_LEFT, False, '0 edits, expected = 1'),
    ('register_uncovered_refused', REGISTER, 'uncovered', [], REGISTER_LEFT, True, 'PASS'),
    ('register_uncovered_made', REGISTER, 'uncovered', REGISTER_SIZE, [], False,
     'FFa/CLK of DFFHQNx2_L does not cover the kept pin shape 780 1851 798 1869 of clk'),
    ('register_cap_refused', REGISTER, 'cap', [], REGISTER_LEFT, True, 'PASS'),
    ('register_cap_made', REGISTER, 'cap', REGISTER_SIZE, [], False, 'forbidden edit: e1 size FFa DFFHQNx2_L'),
    ('register_no_kept_refused', REGISTER, 'no_kept', [], REGISTER_LEFT, True, 'PASS'),
    ('register_no_kept_made', REGISTER, 'no_kept', REGISTER_SIZE, [], False,
     'no kept shape of clock net clk on FFa/CLK'),
    ('register_no_kept_best_size', REGISTER, 'no_kept', [], [REGISTER_LEFT[0].replace('dont_touch', 'best_size')],
     False, 'reason not in dont_touch'),
]


def export_section(case, export):
    """the lines of a case's expectation that apply to one export"""
    lines, inside = [], False
    for line in open(os.path.join(case, 'expect')):
        if line.startswith('export '):
            inside = line.split()[1] == export
        if inside:
            lines.append(line)
    return ''.join(lines)


def canned(folder, changes, report_, stderr, status):
    os.makedirs(folder)
    for name, lines in (('changes.txt', changes), ('report.txt', report_)):
        if lines is not None:
            open(os.path.join(folder, name), 'w').write('\n'.join(lines) + '\n')
    if stderr is not None:
        open(os.path.join(folder, 'stderr.txt'), 'w').write(stderr + '\n')
    open(os.path.join(folder, 'status'), 'w').write('%d\n' % status)
    engine = os.path.join(folder, 'engine.sh')
    open(engine, 'w').write(FAKE % folder)
    os.chmod(engine, os.stat(engine).st_mode | stat.S_IXUSR)
    return engine


def run(engine, case, work):
    result = subprocess.run([sys.executable, RUNNER, '--engine', engine, '--case', case, '--work', work],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=60)
    return result.returncode, result.stdout.decode('utf-8', 'replace')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True)
    work = os.path.abspath(parser.parse_args().work)
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    failures, judged = [], []

    def judge(name, code, output, passes, text):
        judged.append(name)
        if (code == 0) != passes or text not in output:
            failures.append(name)
            print('%s: runner exit %d, expected %s with %r\n%s' % (name, code, 'pass' if passes else 'fail', text, output))
        else:
            print('%s: ok' % name)

    for name, case, changes, report_, stderr, status, passes, text in RUNS:
        engine = canned(os.path.join(work, name, 'canned'), changes, report_, stderr, status)
        code, output = run(engine, case, os.path.join(work, name, 'run'))
        judge(name, code, output, passes, text)

    # a clean engine output on a case whose expectation or input is broken
    good = canned(os.path.join(work, 'clean', 'canned'), header(R2) + ['end 0'], report(), None, 0)
    for name, edit, text in (
            ('unknown_expectation', lambda case: open(os.path.join(case, 'expect'), 'a').write('frobnicate 3\n'),
             'unknown expectation'),
            ('no_status', lambda case: open(os.path.join(case, 'expect'), 'w').write('edits = 0\n'), 'no status line'),
            ('stale_case', lambda case: open(os.path.join(case, 'design.txt'), 'a').write('conn nd /extra\n'),
             'is stale')):
        case = os.path.join(work, name, 'r2_false_path_hold')
        shutil.copytree(R2, case)
        edit(case)
        code, output = run(good, case, os.path.join(work, name, 'run'))
        judge(name, code, output, False, text)

    # predicted slacks against a copy of r3 with predict lines in its expectation
    for name, expected, predicted, passes, text in PREDICT_RUNS:
        case = os.path.join(work, name, 'r3_two_edits_one_path')
        shutil.copytree(R3, case)
        open(os.path.join(case, 'expect'), 'a').write(''.join(line + '\n' for line in expected))
        engine = canned(os.path.join(work, name, 'canned'), header(R3) + [R3_FIX, 'end 1'],
                        report(R3_LEFT, *predicted), None, 0)
        code, output = run(engine, case, os.path.join(work, name, 'run'))
        judge(name, code, output, passes, text)

    # blocked lines against a copy of r3 whose left line takes the reasons of a refusal
    for name, reasons, expected, lines, edit, passes, text in BLOCKED_RUNS:
        case = os.path.join(work, name, 'r3_two_edits_one_path')
        shutil.copytree(R3, case)
        path = os.path.join(case, 'expect')
        expect = open(path).read().replace('FF5/D setup_guard', 'FF5/D ' + reasons)
        open(path, 'w').write(expect + ''.join(line + '\n' for line in expected))
        if edit:
            edit(case)
        engine = canned(os.path.join(work, name, 'canned'), header(R3) + [R3_FIX, 'end 1'], report(*lines), None, 0)
        code, output = run(engine, case, os.path.join(work, name, 'run'))
        judge(name, code, output, passes, text)

    # removals against a copy of v1_unbuffer that runs one export
    for name, export, expected, edits, passes, text in UNBUFFER_RUNS:
        case = os.path.join(work, name, 'v1_unbuffer')
        shutil.copytree(V1, case)
        open(os.path.join(case, 'expect'), 'w').write('\n'.join(['export ' + export] + expected) + '\n')
        engine = canned(os.path.join(work, name, 'canned'),
                        header(os.path.join(V1, export)) + edits + ['end %d' % len(set(e.split()[0] for e in edits))],
                        report(), None, 0)
        code, output = run(engine, case, os.path.join(work, name, 'run'))
        judge(name, code, output, passes, text)

    # the exports of v1_removal_delay against corrected and uncorrected outputs
    for name, export, edits, lines, passes, text in REMOVAL_RUNS:
        case = os.path.join(work, name, 'v1_removal_delay')
        shutil.copytree(V1_DELAY, case)
        open(os.path.join(case, 'expect'), 'w').write(export_section(V1_DELAY, export))
        engine = canned(os.path.join(work, name, 'canned'),
                        header(os.path.join(V1_DELAY, export)) + edits + ['end %d' % len(edits)],
                        report(*lines), None, 0)
        code, output = run(engine, case, os.path.join(work, name, 'run'))
        judge(name, code, output, passes, text)

    # the cases of the later review rows and of pin access, each export against a good and a bad output
    for name, case, export, edits, lines, passes, text in REVIEW_RUNS:
        copy = os.path.join(work, name, os.path.basename(case))
        shutil.copytree(case, copy)
        if export != '.':
            open(os.path.join(copy, 'expect'), 'w').write(export_section(case, export))
        engine = canned(os.path.join(work, name, 'canned'),
                        header(os.path.join(case, export)) + edits + ['end %d' % len(edits)],
                        report(*lines), None, 0)
        code, output = run(engine, copy, os.path.join(work, name, 'run'))
        judge(name, code, output, passes, text)

    # a removal of a cell that is no buffer, on s1_current_slack
    engine = canned(os.path.join(work, 'unbuffer_gate', 'canned'), header(S1) + ['e1 unbuffer U2', 'end 1'], report(),
                    None, 0)
    code, output = run(engine, S1, os.path.join(work, 'unbuffer_gate', 'run'))
    judge('unbuffer_gate', code, output, False, 'AND2x2_L is not a buffer or delay cell of the settings')

    code, output = run(good, R2, os.path.join(work, 'clean', 'run'))
    judge('clean', code, output, True, 'PASS')
    code, output = run(os.path.join(work, 'no_such_engine'), R2, os.path.join(work, 'missing', 'run'))
    judge('missing_engine', code, output, False, 'not found')

    print('%d of %d checker runs as expected' % (len(judged) - len(failures), len(judged)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
