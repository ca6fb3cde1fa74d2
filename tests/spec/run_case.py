#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys

REASONS = {'no_site', 'no_tracks', 'dont_touch', 'macro_limited', 'setup_guard', 'other_endpoint',
           'wns_guard', 'electrical_limit', 'small_gain', 'best_size', 'area_budget', 'fixable', 'tns_met',
           'dropped'}
# a refusal on slack names its endpoint, with the rule that refused it
BLOCKED_RULES = {'other_endpoint': 'margin', 'wns_guard': 'worst'}
VIOLATIONS = {'slew', 'cap', 'fanout', 'hold', 'setup'}
CHECKS = {'setup', 'hold'}
EDITS = {'size', 'move', 'buffer', 'delay', 'swap_pins', 'unbuffer'}
OPERATORS = {'=', '<=', '>='}
REPORT_STEP = 0.001
ERROR_LINE = re.compile(r'^eco-engine: error: (\S+):(\d+): \S.*$')
EPSILON = 1e-6


class Failure(Exception):
    pass


def number(text):
    if text == 'inf':
        return float('inf')
    if text == '-inf':
        return float('-inf')
    return float(text)


def compare(value, operator, limit):
    if operator == '=':
        return abs(value - limit) <= EPSILON
    if operator == '<=':
        return value <= limit + EPSILON
    return value >= limit - EPSILON


def records(path):
    for lineno, raw in enumerate(open(path, encoding='utf-8'), 1):
        fields = raw.split()
        if fields and not fields[0].startswith('#'):
            yield lineno, fields


# expectation file

class Section:
    def __init__(self, folder):
        self.folder = folder
        self.status = None
        self.args = []
        self.error = None
        self.checks = []


def alternatives(token):
    return token.split('|')


def parse_edit_spec(token, where):
    kind, _, target = token.partition(':')
    kinds = alternatives(kind)
    if not target or not set(kinds) <= EDITS:
        raise Failure('%s: bad edit %r (want KIND:OBJECT)' % (where, token))
    return kinds, alternatives(target)


def parse_expect(path):
    sections = []
    implicit = Section('.')
    current = implicit
    for lineno, fields in records(path):
        where = '%s:%d' % (os.path.basename(os.path.dirname(path)) + '/expect', lineno)
        key, rest = fields[0], fields[1:]
        if key == 'export':
            if len(rest) != 1:
                raise Failure('%s: export takes one folder' % where)
            if implicit.status is not None or implicit.args or implicit.checks or implicit.error is not None:
                raise Failure('%s: lines before the first export' % where)
            current = Section(rest[0])
            sections.append(current)
        elif key == 'status':
            if len(rest) != 1 or not rest[0].isdigit() or current.status is not None:
                raise Failure('%s: status takes one code, once per export' % where)
            current.status = int(rest[0])
        elif key == 'args':
            if not rest:
                raise Failure('%s: args needs at least one argument' % where)
            current.args += rest
        elif key == 'error':
            if len(rest) > 1 or current.error is not None:
                raise Failure('%s: error takes at most one TEXT|TEXT list, once per export' % where)
            current.error = alternatives(rest[0]) if rest else []
        elif key in ('edits', 'area', 'violations'):
            if len(rest) != 2 or rest[0] not in OPERATORS:
                raise Failure('%s: %s takes an operator (= <= >=) and a number' % (where, key))
            try:
                limit = float(rest[1])
            except ValueError:
                raise Failure('%s: %r is not a number' % (where, rest[1]))
            current.checks.append((where, key, rest[0], limit))
        elif key in ('has', 'not'):
            if len(rest) not in (2, 3) or not set(alternatives(rest[0])) <= EDITS:
                raise Failure('%s: %s takes KIND OBJECT [MASTER]' % (where, key))
            kinds = alternatives(rest[0])
            if len(rest) == 3 and set(kinds) & {'move', 'swap_pins', 'unbuffer'}:
                raise Failure('%s: move, swap_pins and unbuffer lines carry no master' % where)
            master = alternatives(rest[2]) if len(rest) == 3 else None
            current.checks.append((where, key, kinds, alternatives(rest[1]), master))
        elif key in ('left', 'optional'):
            if len(rest) != 4 or rest[0] not in VIOLATIONS:
                raise Failure('%s: %s takes KIND SCENARIO PIN REASON' % (where, key))
            reasons = set(alternatives(rest[3]))
            if reasons == {'any'}:
                reasons = REASONS - {'fixable'}
            elif not reasons <= REASONS:
                raise Failure('%s: unknown reason in %r' % (where, rest[3]))
            current.checks.append((where, key, rest[0], rest[1], alternatives(rest[2]), reasons))
        elif key == 'blocked':
            if len(rest) != 6 or rest[0] not in VIOLATIONS or not set(alternatives(rest[5])) <= CHECKS:
                raise Failure('%s: blocked takes KIND SCENARIO PIN BY_SCENARIO BY_PIN setup|hold' % where)
            current.checks.append((where, 'blocked', rest[0], rest[1], alternatives(rest[2]),
                                   alternatives(rest[3]), alternatives(rest[4]), alternatives(rest[5])))
        elif key == 'handled':
            if len(rest) < 4 or rest[0] not in VIOLATIONS:
                raise Failure('%s: handled takes KIND SCENARIO PIN EDIT...' % where)
            specs = [parse_edit_spec(token, where) for token in rest[3:]]
            current.checks.append((where, 'handled', rest[0], rest[1], alternatives(rest[2]), specs))
        elif key == 'predict':
            if len(rest) not in (4, 5) or rest[2] not in CHECKS or (len(rest) == 4) != (rest[3] == 'none'):
                raise Failure('%s: predict takes SCENARIO PIN setup|hold and VALUE TOLERANCE or none' % where)
            if '|' in rest[0] + rest[1]:
                raise Failure('%s: predict names one scenario and one pin' % where)
            value = tolerance = None
            if len(rest) == 5:
                try:
                    value, tolerance = float(rest[3]), float(rest[4])
                except ValueError:
                    raise Failure('%s: %r or %r is not a number' % (where, rest[3], rest[4]))
                if not (math.isfinite(value) and math.isfinite(tolerance)) or tolerance < 0:
                    raise Failure('%s: predict takes a finite VALUE and a TOLERANCE of at least 0' % where)
            current.checks.append((where, 'predict', rest[0], rest[1], rest[2], value, tolerance))
        else:
            raise Failure('%s: unknown expectation %r' % (where, key))
    if not sections:
        sections = [implicit]
    for section in sections:
        if section.status is None:
            raise Failure('%s: export %s has no status line' % (path, section.folder))
        if section.status == 0 and section.error is not None:
            raise Failure('%s: error expected with status 0' % path)
        if section.status != 0 and (section.error is None or section.checks):
            raise Failure('%s: a failing run takes only status, args and error' % path)
    return sections


# export folder

class Design:
    pass


def canonical_digest(path):
    classes, insts, nets = {}, [], {}
    for _, fields in records(path):
        if fields[0] == 'master' and len(fields) > 2:
            classes[fields[1]] = fields[2]
        elif fields[0] == 'inst' and len(fields) > 5:
            insts.append(fields)
        elif fields[0] == 'conn' and len(fields) == 3:
            nets.setdefault(fields[1], []).append(fields[2])
    lines = []
    for fields in sorted(insts, key=lambda f: f[1]):
        if classes.get(fields[2]) not in ('filler', 'decap'):
            lines.append(' '.join(fields[1:6]))
    for net in sorted(nets):
        lines.append('%s: %s' % (net, ' '.join(sorted(nets[net]))))
    return hashlib.sha256(''.join(line + '\n' for line in lines).encode()).hexdigest()


def read_design(folder):
    design = Design()
    design.masters, design.insts, design.nets, design.pins = {}, {}, {}, {}
    design.rows, design.blockages, design.settings, design.kinds = [], [], {}, {}
    design.shapes, design.kept = {}, {}
    design.name = design.digest = None
    design.round, design.dbu = 1, 1000
    for _, fields in records(os.path.join(folder, 'design.txt')):
        key = fields[0]
        if key == 'design':
            design.name = fields[1]
        elif key == 'digest':
            design.digest = fields[1]
        elif key == 'dbu':
            design.dbu = int(fields[1])
        elif key == 'core':
            design.core = tuple(int(v) for v in fields[1:5])
        elif key == 'round':
            design.round = int(fields[1])
        elif key == 'set':
            design.settings[fields[1]] = fields[2:]
        elif key == 'master':
            design.masters[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
        elif key == 'row':
            design.rows.append((int(fields[3]), int(fields[4]), fields[5], int(fields[6]), int(fields[7])))
        elif key == 'inst':
            design.insts[fields[1]] = dict(master=fields[2], x=int(fields[3]), y=int(fields[4]),
                                           orient=fields[5], status=fields[6],
                                           flags=set(fields[7].split(',')) - {'-'})
        elif key == 'net':
            design.nets[fields[1]] = set(fields[3].split(',')) - {'-'}
            design.kinds[fields[1]] = fields[2]
        elif key == 'conn':
            design.pins[fields[2]] = fields[1]
        elif key == 'master_shape' and fields[3] == 'pin':
            design.shapes.setdefault((fields[1], fields[2]), []).append(tuple(int(v) for v in fields[4:8]))
        elif key == 'kept_shape':
            design.kept.setdefault(fields[1], []).append((fields[2], tuple(int(v) for v in fields[3:7])))
        elif key == 'blockage' and fields[5] != 'soft':
            design.blockages.append((tuple(int(v) for v in fields[1:5]), fields[5]))

    # a driver pin is one whose limit record gives it a load
    design.drivers = set()
    timing = os.path.join(folder, 'timing')
    for entry in sorted(os.listdir(timing)) if os.path.isdir(timing) else []:
        for _, fields in records(os.path.join(timing, entry)):
            if fields[0] == 'limit' and len(fields) == 7 and fields[3] != 'inf':
                design.drivers.add(fields[1])
    return design


def scenarios(folder):
    """scenario name to its endpoint checks, as (pin, setup|hold) pairs"""
    names = {}
    timing = os.path.join(folder, 'timing')
    for entry in sorted(os.listdir(timing)):
        mode = corner = None
        checks = set()
        for _, fields in records(os.path.join(timing, entry)):
            if fields[0] == 'mode':
                mode = fields[1]
            elif fields[0] == 'corner':
                corner = fields[1]
            elif fields[0] == 'endpoint' and len(fields) == 3:
                kinds = CHECKS if fields[2] == 'both' else {fields[2]}
                checks.update((fields[1], kind) for kind in kinds)
        if mode is None or corner is None:
            raise Failure('case input: %s names no mode or corner' % entry)
        names['%s.%s' % (mode, corner)] = checks
    return names


def start_worst(folder):
    """scenario name to the worst exported endpoint slack of each kind over the scenarios of its mode"""
    worst, modes = {}, {}
    timing = os.path.join(folder, 'timing')
    for entry in sorted(os.listdir(timing)):
        mode = corner = None
        slacks, kinds = {}, {}
        for _, fields in records(os.path.join(timing, entry)):
            if fields[0] == 'mode':
                mode = fields[1]
            elif fields[0] == 'corner':
                corner = fields[1]
            elif fields[0] == 'pin' and len(fields) == 10:
                slacks[fields[1]] = {'setup': min(number(fields[2]), number(fields[3])),
                                     'hold': min(number(fields[4]), number(fields[5]))}
            elif fields[0] == 'endpoint' and len(fields) == 3:
                kinds[fields[1]] = CHECKS if fields[2] == 'both' else {fields[2]}
        modes['%s.%s' % (mode, corner)] = mode
        for pin, checks in kinds.items():
            if pin not in slacks:
                raise Failure('case input: endpoint %s of %s has no pin line' % (pin, entry))
            for kind in checks:
                worst[mode, kind] = min(worst.get((mode, kind), float('inf')), slacks[pin][kind])
    return {name: {kind: worst.get((mode, kind), float('inf')) for kind in CHECKS} for name, mode in modes.items()}


def prepare(source, target):
    """copy the export and make the liberty and spef paths absolute, relative to the source export"""
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    timing = os.path.join(target, 'timing')
    for entry in os.listdir(timing):
        path = os.path.join(timing, entry)
        lines = []
        for raw in open(path, encoding='utf-8'):
            fields = raw.split()
            if len(fields) == 2 and fields[0] in ('liberty', 'spef') and not os.path.isabs(fields[1]):
                raw = '%s %s\n' % (fields[0], os.path.normpath(os.path.join(os.path.abspath(source), fields[1])))
            lines.append(raw)
        open(path, 'w', encoding='utf-8').write(''.join(lines))


# change list

def parse_changes(path, design):
    lines = [(n, f) for n, f in records(path)]
    first = open(path, encoding='utf-8').readline().split()
    if first != ['eco-changes', '1']:
        raise Failure('change list: first line is %r, not "eco-changes 1"' % ' '.join(first))
    header = lines[1:4]
    expected = [['design', design.name], ['digest', design.digest], ['round', str(design.round)]]
    if [f for _, f in header] != expected:
        raise Failure('change list: header %s, expected %s' % ([' '.join(f) for _, f in header],
                                                               [' '.join(f) for f in expected]))
    body = lines[4:]
    if not body or body[-1][1][0] != 'end':
        raise Failure('change list: last line is not "end COUNT"')
    edits = []
    for lineno, fields in body[:-1]:
        where = 'change list line %d' % lineno
        match = re.fullmatch(r'e(\d+)', fields[0])
        if not match or len(fields) < 2 or fields[1] not in EDITS:
            raise Failure('%s: not an edit line: %s' % (where, ' '.join(fields)))
        number_ = int(match.group(1))
        kind = fields[1]
        sizes = {'size': 4, 'move': 6, 'swap_pins': 5, 'unbuffer': 3}
        if kind in sizes and len(fields) != sizes[kind]:
            raise Failure('%s: %s takes %d fields' % (where, kind, sizes[kind]))
        if kind in ('buffer', 'delay') and len(fields) < 10:
            raise Failure('%s: %s needs NEW MASTER X Y ORIENT NET NEWNET LOAD...' % (where, kind))
        if not edits or number_ != edits[-1]['number']:
            if number_ != len(edits) + 1:
                raise Failure('%s: edit e%d out of sequence' % (where, number_))
            edits.append(dict(number=number_, lines=[]))
        edit = edits[-1]
        if kind == 'move' and any(line['kind'] != 'move' for line in edit['lines']):
            raise Failure('%s: a move comes after its edit' % where)
        edit['lines'].append(dict(kind=kind, fields=fields, where=where))
    for edit in edits:
        if all(line['kind'] == 'move' for line in edit['lines']):
            raise Failure('change list: edit e%d holds only moves' % edit['number'])
    end = body[-1][1]
    if len(end) != 2 or not end[1].isdigit() or int(end[1]) != len(edits):
        raise Failure('change list: "%s" but %d edits' % (' '.join(end), len(edits)))
    return edits


def master_area(design, master):
    _, width, height = design.masters[master]
    return width * height / float(design.dbu * design.dbu)


def apply_changes(edits, design):
    """replay the list on the design and return the area it adds; every illegal step fails"""
    insts = {name: dict(data) for name, data in design.insts.items()}
    pins = dict(design.pins)
    nets = dict(design.nets)
    dont_use = design.settings.get('dont_use', [])
    buffers = set(design.settings.get('buffers', []))
    delays = set(design.settings.get('delay_cells', [])) | buffers
    new_name = re.compile(r'eco_r%d_\d+' % design.round)
    touched, added = set(), 0.0

    def usable(master, where):
        if master not in design.masters or design.masters[master][0] != 'core':
            raise Failure('%s: %s is not a core master of the design' % (where, master))
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in dont_use):
            raise Failure('%s: %s is dont_use' % (where, master))

    def inst(name, where):
        if name not in insts:
            raise Failure('%s: unknown instance %s' % (where, name))
        return insts[name]

    for edit in edits:
        for line in edit['lines']:
            fields, where, kind = line['fields'], line['where'], line['kind']
            if kind == 'size':
                cell = inst(fields[2], where)
                usable(fields[3], where)
                old = design.masters[cell['master']]
                new = design.masters[fields[3]]
                if 'physical' in cell['flags']:
                    raise Failure('%s: %s is a physical cell' % (where, fields[2]))
                if 'dont_touch' in cell['flags'] and old[1:] != new[1:]:
                    register_resize(fields[2], cell, fields[3], where, pins, nets, design)
                added += master_area(design, fields[3]) - master_area(design, cell['master'])
                cell['master'] = fields[3]
                touched.add(fields[2])
            elif kind == 'move':
                cell = inst(fields[2], where)
                if cell['flags'] & {'dont_touch', 'physical'} or cell['status'] != 'placed':
                    raise Failure('%s: %s may not move (%s, %s)' % (where, fields[2], cell['status'],
                                                                    ','.join(sorted(cell['flags'])) or '-'))
                cell['x'], cell['y'], cell['orient'] = int(fields[3]), int(fields[4]), fields[5]
                touched.add(fields[2])
            elif kind in ('buffer', 'delay'):
                name, master, net, new_net, loads = fields[2], fields[3], fields[7], fields[8], fields[9:]
                if not new_name.fullmatch(name) or name in insts:
                    raise Failure('%s: new instance %s is not a fresh eco_r%d_<n> name' % (where, name, design.round))
                if not re.fullmatch(new_name.pattern + '_net', new_net) or new_net in nets:
                    raise Failure('%s: new net %s is not a fresh eco_r%d_<n>_net name' % (where, new_net, design.round))
                usable(master, where)
                if master not in (buffers if kind == 'buffer' else delays):
                    raise Failure('%s: %s is not a %s master of the settings' % (where, master, kind))
                if net not in nets:
                    raise Failure('%s: unknown net %s' % (where, net))
                if 'dont_touch' in nets[net]:
                    raise Failure('%s: net %s is dont_touch' % (where, net))
                for load in loads:
                    if pins.get(load) != net:
                        raise Failure('%s: load %s is not on %s' % (where, load, net))
                    pins[load] = new_net
                insts[name] = dict(master=master, x=int(fields[4]), y=int(fields[5]), orient=fields[6],
                                   status='placed', flags=set())
                nets[new_net] = set()
                added += master_area(design, master)
                touched.add(name)
            elif kind == 'unbuffer':
                added -= remove_buffer(fields[2], where, insts, pins, nets, design, buffers | delays)
                touched.discard(fields[2])
            else:
                cell = inst(fields[2], where)
                for pin in fields[3:5]:
                    net = pins.get(fields[2] + '/' + pin)
                    if net is None:
                        raise Failure('%s: %s/%s is not connected' % (where, fields[2], pin))
                    if 'dont_touch' in nets.get(net, set()):
                        raise Failure('%s: %s/%s is on dont_touch net %s' % (where, fields[2], pin, net))
                first, second = fields[2] + '/' + fields[3], fields[2] + '/' + fields[4]
                pins[first], pins[second] = pins[second], pins[first]
    check_placement(insts, touched, design)
    return added


def placed(box, cell, master, design):
    """a master shape at the cell's origin and orientation"""
    _, width, height = design.masters[master]
    x0, y0, x1, y1 = box
    if cell['orient'] in ('MY', 'R180'):
        x0, x1 = width - x1, width - x0
    if cell['orient'] in ('MX', 'R180'):
        y0, y1 = height - y1, height - y0
    return cell['x'] + x0, cell['y'] + y0, cell['x'] + x1, cell['y'] + y1


def register_resize(name, cell, master, where, pins, nets, design):
    """a dont_touch register may change footprint only in place, with its new clock pin over every part of the
    clock net's kept shapes on the pin and cut layers that its old clock pin held"""
    refused = '%s: %s is dont_touch and %s changes its footprint' % (where, name, master)
    held = [(pin.rsplit('/', 1)[1], net) for pin, net in pins.items()
            if pin.rsplit('/', 1)[0] == name and 'dont_touch' in nets.get(net, set())]
    if not held or any(design.kinds.get(net) != 'clock' for _, net in held):
        raise Failure(refused)
    for pin, net in held:
        old = [placed(box, cell, cell['master'], design) for box in design.shapes.get((cell['master'], pin), [])]
        new = [placed(box, cell, master, design) for box in design.shapes.get((master, pin), [])]
        parts = [(role, shape, (max(shape[0], box[0]), max(shape[1], box[1]), min(shape[2], box[2]),
                                min(shape[3], box[3])))
                 for role, shape in design.kept.get(net, []) if role != 'route' for box in old if overlap(shape, box)]
        if not parts:
            raise Failure('%s (no kept shape of clock net %s on %s/%s)' % (refused, net, name, pin))
        for role, shape, part in parts:
            if uncovered(part, new):
                raise Failure('%s: %s/%s of %s does not cover the kept %s shape %s of %s' % (
                    where, name, pin, master, role, ' '.join(map(str, shape)), net))


def uncovered(piece, boxes):
    """whether some area of piece lies outside every box"""
    pieces = [piece]
    for box in boxes:
        left = []
        for p in pieces:
            if not overlap(p, box):
                left.append(p)
                continue
            x0, x1 = max(p[0], box[0]), min(p[2], box[2])
            left += [q for q in ((p[0], p[1], box[0], p[3]), (box[2], p[1], p[2], p[3]),
                                 (x0, p[1], x1, box[1]), (x0, box[3], x1, p[3])) if q[0] < q[2] and q[1] < q[3]]
        pieces = left
    return bool(pieces)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def remove_buffer(name, where, insts, pins, nets, design, buffers):
    """take a buffer out: its output net's loads move to its input net; return its area"""
    if name not in insts:
        raise Failure('%s: unknown instance %s' % (where, name))
    cell = insts[name]
    if cell['flags'] & {'dont_touch', 'physical'} or cell['status'] == 'fixed':
        raise Failure('%s: %s may not be removed (%s, %s)' % (where, name, cell['status'],
                                                              ','.join(sorted(cell['flags'])) or '-'))
    # every buffer and delay cell of the test library is named in the settings
    if cell['master'] not in buffers:
        raise Failure('%s: %s is not a buffer or delay cell of the settings' % (where, cell['master']))
    own = sorted(pin for pin in pins if pin.rsplit('/', 1)[0] == name)
    outputs = [pin for pin in own if pin in design.drivers]
    if len(own) != 2 or len(outputs) != 1:
        raise Failure('%s: %s has pins %s, not one input and one output' % (where, name, ' '.join(own)))
    source, sink = pins[[pin for pin in own if pin not in outputs][0]], pins[outputs[0]]
    for net in (source, sink):
        if design.kinds.get(net) != 'signal' or 'dont_touch' in nets.get(net, set()):
            raise Failure('%s: net %s of %s is not a signal net that may change' % (where, net, name))
        if any(pin.startswith('/') for pin, on in pins.items() if on == net):
            raise Failure('%s: net %s of %s carries a port' % (where, net, name))
    drivers = [pin for pin, on in pins.items() if on == source and pin in design.drivers]
    if len(drivers) != 1:
        raise Failure('%s: input net %s of %s has drivers %s' % (where, source, name, ' '.join(sorted(drivers))))
    loads = [pin for pin, on in pins.items() if on == sink and pin not in own]
    if not loads:
        raise Failure('%s: output net %s of %s has no load' % (where, sink, name))
    for pin in loads:
        pins[pin] = source
    for pin in own:
        del pins[pin]
    del nets[sink]
    del insts[name]
    return master_area(design, cell['master'])


def check_placement(insts, touched, design):
    def box(name):
        cell = insts[name]
        _, width, height = design.masters[cell['master']]
        return cell['x'], cell['y'], cell['x'] + width, cell['y'] + height

    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    solid = [name for name, cell in insts.items() if design.masters[cell['master']][0] not in ('filler',)]
    for name in sorted(touched):
        cell = insts[name]
        area = box(name)
        rows = [row for row in design.rows if row[1] == cell['y']]
        if not rows:
            raise Failure('placement: %s at y %d is on no row' % (name, cell['y']))
        x0, _, orient, count, step = rows[0]
        if (cell['x'] - x0) % step or cell['x'] < x0 or area[2] > x0 + count * step:
            raise Failure('placement: %s at x %d is off the sites of its row' % (name, cell['x']))
        if cell['orient'] != orient:
            raise Failure('placement: %s has orient %s on a %s row' % (name, cell['orient'], orient))
        for other in solid:
            if other != name and overlap(area, box(other)):
                raise Failure('placement: %s overlaps %s' % (name, other))
        for blockage, kind in design.blockages:
            if overlap(area, blockage):
                raise Failure('placement: %s lies in a %s blockage' % (name, kind))


# report

def parse_report(path, design, names, worst):
    first = open(path, encoding='utf-8').readline().split()
    if first != ['eco-report', '1']:
        raise Failure('report: first line is %r, not "eco-report 1"' % ' '.join(first))
    left, predictions, seen, ended = [], {}, set(), False
    previous = None
    for lineno, fields in list(records(path))[1:]:
        where = 'report line %d' % lineno
        if ended:
            raise Failure('%s: text after end' % where)
        key = fields[0]
        try:
            if key == 'design' and len(fields) == 2:
                if fields[1] != design.name:
                    raise Failure('%s: design %s, expected %s' % (where, fields[1], design.name))
            elif key == 'round' and len(fields) == 2:
                if fields[1] != str(design.round):
                    raise Failure('%s: round %s, expected %d' % (where, fields[1], design.round))
            elif key == 'left' and len(fields) == 7:
                kind, scenario, pin, value, limit, reason = fields[1:]
                number(value), number(limit)
                if kind not in VIOLATIONS or scenario not in names or reason not in REASONS:
                    raise Failure('%s: bad left line: %s' % (where, ' '.join(fields)))
                if pin not in design.pins and not pin.startswith('eco_r'):
                    raise Failure('%s: unknown pin %s' % (where, pin))
                left.append(dict(kind=kind, scenario=scenario, pin=pin, reason=reason, blocked=None,
                                 text=' '.join(fields)))
            elif key == 'blocked' and len(fields) == 10:
                if previous is not None and previous[0] == 'blocked':
                    raise Failure('%s: second blocked line for %s' % (where, left[-1]['text']))
                if previous is None or previous[0] != 'left':
                    raise Failure('%s: blocked line does not follow a left line' % where)
                blocked_line(where, fields, previous, left[-1], names, design, worst)
            elif key == 'summary' and len(fields) >= 2:
                pass
            elif key == 'predict' and len(fields) == 5:
                scenario, pin, kind = fields[1:4]
                if scenario not in names:
                    raise Failure('%s: unknown scenario %s' % (where, scenario))
                if (pin, kind) not in names[scenario]:
                    raise Failure('%s: %s is no %s endpoint of %s' % (where, pin, kind, scenario))
                if (scenario, pin, kind) in predictions:
                    raise Failure('%s: second prediction of %s %s %s' % (where, scenario, pin, kind))
                predictions[scenario, pin, kind] = number(fields[4])
            elif key == 'reach' and len(fields) == 4:
                scenario, pin, kind = fields[1:4]
                if scenario not in names:
                    raise Failure('%s: unknown scenario %s' % (where, scenario))
                if (pin, kind) not in names[scenario]:
                    raise Failure('%s: %s is no %s endpoint of %s' % (where, pin, kind, scenario))
                if (scenario, pin, kind) in predictions:
                    raise Failure('%s: %s %s %s is both predicted and reached' % (where, scenario, pin, kind))
            elif key == 'end' and len(fields) == 1:
                ended = True
            else:
                raise Failure('%s: unknown or malformed record: %s' % (where, ' '.join(fields)))
        except ValueError:
            raise Failure('%s: bad number in: %s' % (where, ' '.join(fields)))
        seen.add(key)
        previous = fields
    for key in ('design', 'round', 'end'):
        if key not in seen:
            raise Failure('report: no %s line' % key)
    for entry in left:
        if entry['reason'] in BLOCKED_RULES and entry['blocked'] is None:
            raise Failure('report: %s has no blocked line' % entry['text'])
    return left, predictions


def blocked_line(where, fields, previous, entry, names, design, worst):
    """check one blocked line against the left line just before it and record it there"""
    text = ' '.join(fields)
    if fields[1:4] != previous[1:4]:
        raise Failure('%s: %s does not repeat the left line before it' % (where, text))
    if entry['reason'] not in BLOCKED_RULES:
        raise Failure('%s: blocked line after a left line with reason %s' % (where, entry['reason']))
    by_scenario, by_pin, by_kind, slack, floor, rule = fields[4:]
    if by_scenario not in names:
        raise Failure('%s: unknown scenario %s' % (where, by_scenario))
    if by_kind not in CHECKS:
        raise Failure('%s: %s is not setup or hold' % (where, by_kind))
    if (by_pin, by_kind) not in names[by_scenario]:
        raise Failure('%s: %s is no %s endpoint of %s' % (where, by_pin, by_kind, by_scenario))
    slack, floor = number(slack), number(floor)
    if not (math.isfinite(slack) and math.isfinite(floor)):
        raise Failure('%s: slack and floor must be finite: %s' % (where, text))
    if rule not in BLOCKED_RULES.values():
        raise Failure('%s: rule %s is not margin or worst' % (where, rule))
    if rule != BLOCKED_RULES[entry['reason']]:
        raise Failure('%s: rule %s with reason %s' % (where, rule, entry['reason']))
    # the report rounds to 0.001 ps, so a slack printed equal to its floor passes
    if slack > floor:
        raise Failure('%s: slack %g is above its floor %g' % (where, slack, floor))

    # rule 3 never lets the worst slack of a mode drop during a round, so the
    # worst at the start bounds the worst just before any edit
    start = worst[by_scenario][by_kind]
    if rule == 'worst' and floor < start - REPORT_STEP:
        raise Failure('%s: floor %g is below the worst %s slack %g of the mode at the start'
                      % (where, floor, by_kind, start))
    if rule == 'margin' and slack < start - REPORT_STEP:
        raise Failure('%s: slack %g is below the worst %s slack %g of the mode, so the rule is worst'
                      % (where, slack, by_kind, start))
    if rule == 'margin':
        if 'margin_' + by_kind not in design.settings:
            raise Failure('%s: the design sets no margin_%s' % (where, by_kind))
        margin = max(number(design.settings['margin_' + by_kind][0]),
                     number(design.settings.get('noise_' + by_kind, ['0'])[0]))
        if floor > margin + REPORT_STEP:
            raise Failure('%s: floor %g is above the %s margin %g' % (where, floor, by_kind, margin))
    entry['blocked'] = dict(scenario=by_scenario, pin=by_pin, kind=by_kind, text=text)


# checks

def edit_matches(line, kinds, objects, masters=None):
    if line['kind'] not in kinds:
        return False
    fields = line['fields']
    if line['kind'] in ('buffer', 'delay'):
        names, master = [fields[2], fields[7]] + fields[9:], fields[3]
    else:
        names, master = [fields[2]], fields[3] if line['kind'] == 'size' else None
    if '*' not in objects and not set(names) & set(objects):
        return False
    return masters is None or master in masters


def evaluate(section, edits, area, left, predictions, names):
    failures = []
    lines = [line for edit in edits for line in edit['lines']]
    covered = set()
    for check in section.checks:
        where, key = check[0], check[1]
        if key == 'edits' and not compare(len(edits), check[2], check[3]):
            failures.append('%s: %d edits, expected %s %g' % (where, len(edits), check[2], check[3]))
        elif key == 'violations' and not compare(len(left), check[2], check[3]):
            failures.append('%s: %d violations left, expected %s %g' % (where, len(left), check[2], check[3]))
        elif key == 'area' and not compare(area, check[2], check[3]):
            failures.append('%s: the list adds %.5f um2, expected %s %g' % (where, area, check[2], check[3]))
        elif key in ('has', 'not'):
            found = [line for line in lines if edit_matches(line, check[2], check[3], check[4])]
            if key == 'has' and not found:
                failures.append('%s: no %s line names %s' % (where, '|'.join(check[2]), '|'.join(check[3])))
            if key == 'not' and found:
                failures.append('%s: forbidden edit: %s' % (where, ' '.join(found[0]['fields'])))
        elif key in ('left', 'optional', 'handled'):
            kind, scenario, objects = check[2], check[3], check[4]
            mine = [entry for entry in left
                    if entry['kind'] == kind and entry['scenario'] == scenario and entry['pin'] in objects]
            covered.update(id(entry) for entry in mine)
            if key in ('left', 'optional'):
                if key == 'left' and not mine:
                    failures.append('%s: no left %s %s %s in the report' % (where, kind, scenario, '|'.join(objects)))
                for entry in mine:
                    if entry['reason'] not in check[5]:
                        failures.append('%s: %s, reason not in %s' % (where, entry['text'], '|'.join(sorted(check[5]))))
            else:
                reasoned = [entry for entry in mine if entry['reason'] != 'fixable']
                fixed = [line for line in lines for kinds, targets in check[5] if edit_matches(line, kinds, targets)]
                if not reasoned and not fixed:
                    failures.append('%s: %s %s %s is neither fixed nor left with a reason'
                                    % (where, kind, scenario, '|'.join(objects)))
        elif key == 'blocked':
            kind, scenario, objects, by_scenarios, by_pins, by_kinds = check[2:]
            mine = [entry for entry in left
                    if entry['kind'] == kind and entry['scenario'] == scenario and entry['pin'] in objects]
            if not mine:
                failures.append('%s: no left %s %s %s in the report' % (where, kind, scenario, '|'.join(objects)))
            for entry in mine:
                by = entry['blocked']
                if by is None:
                    failures.append('%s: %s has no blocked line' % (where, entry['text']))
                elif by['scenario'] not in by_scenarios or by['pin'] not in by_pins or by['kind'] not in by_kinds:
                    failures.append('%s: %s, expected %s %s %s' % (where, by['text'], '|'.join(by_scenarios),
                                                                   '|'.join(by_pins), '|'.join(by_kinds)))
        elif key == 'predict':
            scenario, pin, kind, value, tolerance = check[2:]
            predicted = predictions.get((scenario, pin, kind))
            if scenario not in names:
                failures.append('%s: unknown scenario %s' % (where, scenario))
            elif (pin, kind) not in names[scenario]:
                failures.append('%s: %s is no %s endpoint of %s' % (where, pin, kind, scenario))
            elif value is None and predicted is not None:
                failures.append('%s: unexpected prediction %s %s %s %g' % (where, scenario, pin, kind, predicted))
            elif value is not None and predicted is None:
                failures.append('%s: no predict %s %s %s in the report' % (where, scenario, pin, kind))
            elif value is not None and not abs(predicted - value) <= tolerance + EPSILON:
                failures.append('%s: predicted %s %s %s %g, expected %g within %g'
                                % (where, scenario, pin, kind, predicted, value, tolerance))
    for entry in left:
        if id(entry) not in covered:
            failures.append('unexpected violation left: %s' % entry['text'])
    return failures


def run_section(engine, case, section, work, timeout):
    source = os.path.normpath(os.path.join(case, section.folder))
    name = os.path.basename(case) if section.folder == '.' else '%s/%s' % (os.path.basename(case), section.folder)
    folder = work if section.folder == '.' else os.path.join(work, section.folder.replace('/', '_'))
    os.makedirs(folder, exist_ok=True)
    export = os.path.join(folder, 'export')
    changes = os.path.join(folder, 'changes.txt')
    report = os.path.join(folder, 'report.txt')
    for path in (changes, report):
        if os.path.exists(path):
            os.remove(path)

    stated = read_design(source).digest
    if stated != canonical_digest(os.path.join(source, 'design.txt')):
        raise Failure('case input: the digest in %s/design.txt is stale' % name)
    prepare(source, export)

    command = [engine, export, '-out', changes, '-report', report] + section.args
    print('run: ' + ' '.join(command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, timeout=timeout)
    except FileNotFoundError:
        raise Failure('engine %s not found' % engine)
    except PermissionError:
        raise Failure('engine %s cannot be run' % engine)
    except subprocess.TimeoutExpired:
        raise Failure('engine ran past %d s' % timeout)
    open(os.path.join(folder, 'stdout.txt'), 'wb').write(result.stdout)
    open(os.path.join(folder, 'stderr.txt'), 'wb').write(result.stderr)
    stderr = result.stderr.decode('utf-8', 'replace').splitlines()
    errors = [line for line in stderr if line.startswith('eco-engine: error:')]

    if result.returncode != section.status:
        tail = '\n'.join('  ' + line for line in stderr[-5:])
        raise Failure('exit status %d, expected %d\n%s' % (result.returncode, section.status, tail))

    if section.status != 0:
        failures = []
        if len(errors) != 1 or not ERROR_LINE.match(errors[0]):
            failures.append('expected exactly one "eco-engine: error: FILE:LINE: message" line, got %r' % errors)
        elif section.error and not any(text in errors[0] for text in section.error):
            failures.append('error line names none of %s: %s' % ('|'.join(section.error), errors[0]))
        for path in (changes, report):
            if os.path.exists(path):
                failures.append('%s was written on bad input' % os.path.basename(path))
        if errors:
            print(errors[0])
        return failures

    if errors:
        raise Failure('error line on a good run: %s' % errors[0])
    for path in (changes, report):
        if not os.path.exists(path):
            raise Failure('%s was not written' % os.path.basename(path))
    design = read_design(export)
    edits = parse_changes(changes, design)
    area = apply_changes(edits, design)
    names = scenarios(export)
    left, predictions = parse_report(report, design, names, start_worst(export))
    print('%d edits, %.5f um2 added, %d violations left' % (len(edits), area, len(left)))
    for edit in edits:
        for line in edit['lines']:
            print('  ' + ' '.join(line['fields']))
    for entry in left:
        print('  ' + entry['text'])
        if entry['blocked']:
            print('  ' + entry['blocked']['text'])
    for (scenario, pin, kind), slack in sorted(predictions.items()):
        print('  predict %s %s %s %g' % (scenario, pin, kind, slack))
    return evaluate(section, edits, area, left, predictions, names)


def read_misses(path, case):
    misses = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) < 3:
                raise SystemExit('%s:%d: a miss takes CASE EXPORT REASON' % (path, number))
            if fields[0] == case:
                misses[fields[1]] = ' '.join(fields[2:])
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--engine')
    parser.add_argument('--case')
    parser.add_argument('--work')
    parser.add_argument('--timeout', type=int, default=60)
    parser.add_argument('--digest', help='print the canonical digest of a design.txt and stop')
    parser.add_argument('--misses', help='listed misses: CASE EXPORT REASON... lines')
    options = parser.parse_args()
    if options.digest:
        print(canonical_digest(options.digest))
        return 0
    if not (options.engine and options.case and options.work):
        parser.error('--engine, --case and --work are needed')

    case = os.path.abspath(options.case)
    failures = []
    misses = read_misses(options.misses, os.path.basename(case)) if options.misses else {}
    try:
        sections = parse_expect(os.path.join(case, 'expect'))
        for folder in misses:
            if folder not in [section.folder for section in sections]:
                failures.append('listed miss %s names no export of the case' % folder)
        for section in sections:
            found = []
            try:
                found = run_section(options.engine, case, section, os.path.abspath(options.work), options.timeout)
            except (Failure, OSError) as error:
                found = [str(error)]
            except (IndexError, KeyError, ValueError) as error:
                found = ['unreadable input or output in %s: %r' % (section.folder, error)]
            if section.folder in misses:
                # a listed miss must still fail, or the list is out of date
                for failure in found:
                    print('MISS %s: %s' % (section.folder, failure))
                if not found:
                    failures.append('listed miss %s passes; take it off the list' % section.folder)
                else:
                    print('MISS %s listed: %s' % (section.folder, misses[section.folder]))
            else:
                failures += found
    except (Failure, OSError) as error:
        failures.append(str(error))
    for failure in failures:
        print('FAIL ' + failure)
    print('%s %s' % ('FAIL' if failures else 'PASS', os.path.basename(case)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
