#!/usr/bin/env python3
import argparse
import concurrent.futures
import decimal
import glob
import hashlib
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / 'tests' / 'faults' / 'faults.tsv'
COLUMNS = ['id', 'file', 'line', 'digest', 'operator', 'original', 'planted', 'check', 'status']

CODE_OPERATORS = ['relational', 'arithmetic', 'constant', 'and-or', 'negate', 'delete']
CONSTRAINT_OPERATORS = ['scale', 'derate', 'exception', 'delete']
CHECKS = {'cxx': 'engine', 'tcl': 'tcl', 'sdc': 'sdc', 'flow': 'sdc'}

# masked characters stand for comments and quoted text, and match no operator
BLANK = '\x01'

decimal.getcontext().prec = 60

BUILD_TIMEOUT = 900
TEST_TIMEOUT = 900
ENGINE_TIMEOUT = 600
SIGNOFF_TIMEOUT = 900
SIGNOFF_CHECKS = ('sdc', 'constrained', 'exceptions')
TILE_NETLIST = 'results/asap7/tile/base/1_2_yosys.v'


class Failure(Exception):
    pass


def file_kind(path):
    if path.suffix in ('.cpp', '.cc', '.h', '.hpp'):
        return 'cxx'
    if path.suffix == '.sdc':
        return 'sdc'
    if path.suffix == '.mk':
        return 'flow'
    if path.suffix == '.tcl' and path.parts[0] == 'tcl':
        return 'tcl'
    raise Failure('%s: no fault operators for this kind of file' % path)


def digest(text):
    return hashlib.sha256(text.strip().encode()).hexdigest()[:12]


def escape(text):
    return text.replace('\\', '\\\\').replace('\t', '\\t').replace('\n', '\\n')


def unescape(text):
    return re.sub(r'\\(.)', lambda match: {'t': '\t', 'n': '\n'}.get(match.group(1), match.group(1)), text)


# table

def read_table(path):
    if not path.exists():
        return []
    return parse_table(path.read_text(), path)


def parse_table(text, path):
    rows = []
    lines = text.splitlines()
    if not lines or lines[0].split('\t') != COLUMNS:
        raise Failure('%s: the first line must name the columns %s' % (path, ' '.join(COLUMNS)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise Failure('%s:%d: %d fields, want %d' % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, [unescape(field) for field in fields]))
        if not row['line'].isdigit():
            raise Failure('%s:%d: bad line number %r' % (path, number, row['line']))
        if not re.fullmatch(r'active|(retired|equivalent): \S.*', row['status']):
            raise Failure('%s:%d: status must be active, or retired or equivalent with a reason' % (path, number))
        if row['check'] not in set(CHECKS.values()):
            raise Failure('%s:%d: unknown check %r' % (path, number, row['check']))
        if row['operator'] not in CODE_OPERATORS + CONSTRAINT_OPERATORS:
            raise Failure('%s:%d: unknown operator %r' % (path, number, row['operator']))
        if any(row['id'] == other['id'] for other in rows):
            raise Failure('%s:%d: %s is listed twice' % (path, number, row['id']))
        rows.append(row)
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    text = '\t'.join(COLUMNS) + '\n'
    for row in rows:
        text += '\t'.join(escape(str(row[column])) for column in COLUMNS) + '\n'
    path.write_text(text)


def find_row(rows, name):
    for row in rows:
        if row['id'] == name:
            return row
    raise Failure('no fault %s in the table' % name)


# masking of comments and quoted text

def mask_cxx(lines):
    masked = []
    in_comment = False
    for text in lines:
        characters = list(text)
        if not in_comment and text.lstrip().startswith('#'):
            masked.append(BLANK * len(text))
            continue
        index = 0
        while index < len(text):
            if in_comment:
                end = text.find('*/', index)
                stop = len(text) if end < 0 else end + 2
                characters[index:stop] = BLANK * (stop - index)
                in_comment = end < 0
                index = stop
            elif text.startswith('//', index):
                characters[index:] = BLANK * (len(text) - index)
                break
            elif text.startswith('/*', index):
                characters[index:index + 2] = BLANK * 2
                in_comment = True
                index += 2
            elif text[index] in '"\'':
                end = index + 1
                while end < len(text) and text[end] != text[index]:
                    end += 2 if text[end] == '\\' else 1
                characters[index:end + 1] = BLANK * (min(end + 1, len(text)) - index)
                index = end + 1
            else:
                index += 1
        masked.append(''.join(characters))
    return masked


def mask_tcl(lines):
    masked = []
    for text in lines:
        characters = list(text)
        if text.lstrip().startswith('#'):
            masked.append(BLANK * len(text))
            continue
        index = 0
        while index < len(text):
            if text[index] == '\\':
                index += 2
            elif text[index] == '"':
                end = index + 1
                while end < len(text) and text[end] != '"':
                    end += 2 if text[end] == '\\' else 1
                characters[index:end + 1] = BLANK * (min(end + 1, len(text)) - index)
                index = end + 1
            elif text.startswith(';#', index):
                characters[index + 1:] = BLANK * (len(text) - index - 1)
                break
            else:
                index += 1
        masked.append(''.join(characters))
    return masked


def mask_make(lines):
    masked = []
    for text in lines:
        cut = re.search(r'(?<!\\)#', text)
        masked.append(text if cut is None else text[:cut.start()] + BLANK * (len(text) - cut.start()))
    return masked


MASKS = {'cxx': mask_cxx, 'tcl': mask_tcl, 'sdc': mask_tcl, 'flow': mask_make}


# operators

RELATIONAL = {'<': '<=', '<=': '<', '>': '>=', '>=': '>', '==': '!=', '!=': '==', 'eq': 'ne', 'ne': 'eq'}
ARITHMETIC = {'+': '-', '-': '+', '*': '/', '/': '*', '+=': '-=', '-=': '+=', '*=': '/=', '/=': '*='}
LOGICAL = {'&&': '||', '||': '&&'}
CXX_RELATIONAL = re.compile(r'(?<=\s)(<=|>=|==|!=|<|>)(?=\s)')
TCL_RELATIONAL = re.compile(r'(?<=\s)(<=|>=|==|!=|<|>|eq|ne)(?=\s)')
ARITHMETIC_TOKEN = re.compile(r'(?<=\s)(\+=|-=|\*=|/=|\+|-|\*|/)(?=\s)')
LOGICAL_TOKEN = re.compile(r'&&|\|\|')
CODE_NUMBER = re.compile(r'(?<![\w.])(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)(?=[uUlLfF]{0,3}(?![\w.]))')
SETTING_NUMBER = re.compile(r'(?<![\w.$])(\d+(?:\.\d+)?)(?![\w.])')
CXX_CONDITION = re.compile(r'\b(if|while)\s*\(')
TCL_CONDITION = re.compile(r'\b(if|elseif|while)\s+\{')
EXCEPTION_COMMAND = re.compile(r'\b(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\b')
EXCEPTION_FLAG = re.compile(r'\s-(hold|setup)(?=\s|$)')
MAKE_DIRECTIVE = re.compile(r'^(ifeq|ifneq|ifdef|ifndef|else|endif|define|endef|include|-include)\b')


def replace(text, start, end, new):
    return text[:start] + new + text[end:]


def number_text(value):
    return format(value.normalize(), 'f')


def closing(masked, start, opening, close):
    depth = 0
    for index in range(start, len(masked)):
        if masked[index] == opening:
            depth += 1
        elif masked[index] == close:
            depth -= 1
            if depth == 0:
                return index
    return None


def balanced(masked):
    return all(masked.count(opening) == masked.count(close) for opening, close in ('()', '[]', '{}'))


def token_sites(pattern, table, text, masked):
    return [replace(text, match.start(), match.end(), table[match.group(0)])
            for match in pattern.finditer(masked)]


def constant_sites(text, masked):
    sites = []
    for match in CODE_NUMBER.finditer(masked):
        value = decimal.Decimal(match.group(1)) + 1
        # a large literal stays the same double after adding one, so it offers no fault
        if float(value) != float(match.group(1)):
            sites.append(replace(text, match.start(1), match.end(1), number_text(value)))
    return sites


def negate_sites(kind, text, masked):
    sites = []
    if kind == 'cxx':
        for match in CXX_CONDITION.finditer(masked):
            opening = match.end() - 1
            close = closing(masked, opening, '(', ')')
            if close is not None:
                inner = text[opening + 1:close]
                sites.append(replace(text, opening + 1, close, '!(' + inner + ')'))
    else:
        for match in TCL_CONDITION.finditer(masked):
            opening = match.end() - 1
            close = closing(masked, opening, '{', '}')
            if close is not None:
                inner = text[opening + 1:close]
                sites.append(replace(text, opening + 1, close, '!(' + inner + ')'))
    return sites


def deletable(kind, masked):
    body = masked.strip()
    if not body or BLANK * len(body) == body:
        return False
    if kind == 'cxx':
        if not body.endswith(';') or '{' in body or '}' in body or not balanced(body):
            return False
        if re.match(r'(return\s+\S|case\b|default\b|public\b|private\b|protected\b)', body):
            return False
        return True
    if kind == 'flow':
        return not MAKE_DIRECTIVE.match(body) and not body.endswith('\\')
    return (balanced(body) and not body.endswith('{') and not body.startswith('}')
            and not body.endswith('\\') and not re.match(r'(proc|namespace|else|elseif)\b', body))


def line_sites(kind, text, masked):
    body = masked.strip()
    if not body or set(body) == {BLANK}:
        return {}
    sites = {}
    if kind in ('cxx', 'tcl'):
        relational = CXX_RELATIONAL if kind == 'cxx' else TCL_RELATIONAL
        sites['relational'] = token_sites(relational, RELATIONAL, text, masked)
        sites['arithmetic'] = token_sites(ARITHMETIC_TOKEN, ARITHMETIC, text, masked)
        sites['constant'] = constant_sites(text, masked)
        sites['and-or'] = token_sites(LOGICAL_TOKEN, LOGICAL, text, masked)
        sites['negate'] = negate_sites(kind, text, masked)
    else:
        scaled = []
        for match in SETTING_NUMBER.finditer(masked):
            for factor in ('0.5', '2'):
                value = decimal.Decimal(match.group(1)) * decimal.Decimal(factor)
                scaled.append(replace(text, match.start(1), match.end(1), number_text(value)))
        sites['scale'] = scaled
        if kind == 'sdc' and 'set_timing_derate' in masked:
            sites['derate'] = [replace(text, match.start(1), match.end(1), '1.0')
                               for match in SETTING_NUMBER.finditer(masked)
                               if decimal.Decimal(match.group(1)) != 1]
        if kind == 'sdc' and EXCEPTION_COMMAND.search(masked):
            sites['exception'] = [replace(text, match.start(), match.end(), '')
                                  for match in EXCEPTION_FLAG.finditer(masked)]
    if deletable(kind, masked):
        sites['delete'] = ['']
    sites = {operator: [site.strip() for site in found if site.strip() != text.strip()]
             for operator, found in sites.items()}
    return {operator: found for operator, found in sites.items() if found}


# build check of a drawn fault, before it enters the table

def planted_lines(lines, index, planted):
    text = lines[index]
    ending = text[len(text.rstrip('\r\n')):]
    indent = text[:len(text) - len(text.lstrip())]
    changed = list(lines)
    changed[index] = (indent + planted if planted else '') + ending
    return changed


def builds(kind, relative, content):
    with tempfile.TemporaryDirectory(prefix='faults-') as scratch:
        scratch = Path(scratch)
        if kind == 'cxx':
            folder = scratch / relative.parent
            shutil.copytree(ROOT / relative.parent, folder)
            (folder / relative.name).write_text(content)
            if relative.suffix in ('.cpp', '.cc'):
                units = [folder / relative.name]
            else:
                include = '#include "%s"' % relative.name
                units = [unit for unit in sorted(folder.glob('*.cpp')) if include in unit.read_text()]
                units += [unit for unit in sorted((ROOT / 'tests' / 'unit').glob('*.cpp'))
                          if include in unit.read_text()]
            for unit in units:
                result = subprocess.run(['g++', '-std=c++17', '-fsyntax-only', '-I', str(folder),
                                         '-DECO_ENGINE_BINARY="eco-engine"', str(unit)],
                                        capture_output=True, text=True)
                if result.returncode != 0:
                    return False
            return True
        planted_file = scratch / relative.name
        planted_file.write_text(content)
        if kind == 'flow':
            result = subprocess.run(['make', '-n', '-f', str(planted_file), '--eval', 'faults-parse: ; @:',
                                     'faults-parse'], cwd=scratch, capture_output=True, text=True)
            return result.returncode == 0
        result = subprocess.run(['tclsh'], input='puts [info complete [read [open {%s}]]]\n' % planted_file,
                                capture_output=True, text=True)
        return result.stdout.strip() == '1'


# draw

def draw(arguments):
    rows = read_table(arguments.table)
    used = {(row['file'], row['digest']) for row in rows}
    files = []
    for pattern in arguments.files:
        matches = sorted(glob.glob(str(ROOT / pattern), recursive=True))
        if not matches:
            raise Failure('no file matches %s' % pattern)
        files += [Path(match).relative_to(ROOT) for match in matches]
    files = sorted(set(files))

    candidates = []
    for relative in files:
        kind = file_kind(relative)
        lines = (ROOT / relative).read_text().splitlines(keepends=True)
        masked = MASKS[kind]([line.rstrip('\r\n') for line in lines])
        seen = set()
        for index, line in enumerate(lines):
            text = line.rstrip('\r\n')
            key = (str(relative), digest(text))
            if key in used or key in seen:
                continue
            sites = line_sites(kind, text, masked[index])
            if sites:
                seen.add(key)
                candidates.append((relative, kind, index, text, sites, lines))
    generator = random.Random(arguments.seed)
    number = max([int(row['id'][1:]) for row in rows] + [0])
    added = []
    while len(added) < arguments.count:
        if not candidates:
            raise Failure('only %d faults could be drawn from these files' % len(added))
        relative, kind, index, text, sites, lines = candidates.pop(generator.randrange(len(candidates)))
        operator = generator.choice(sorted(sites))
        planted = generator.choice(sites[operator])
        if not builds(kind, relative, ''.join(planted_lines(lines, index, planted))):
            print('skipped %s:%d %s: does not build' % (relative, index + 1, operator))
            continue
        number += 1
        row = {'id': 'F%03d' % number, 'file': str(relative), 'line': str(index + 1), 'digest': digest(text),
               'operator': operator, 'original': text.strip(), 'planted': planted, 'check': CHECKS[kind],
               'status': 'active'}
        added.append(row)
        print('%s %s:%s %s' % (row['id'], row['file'], row['line'], operator))
    write_table(arguments.table, rows + added)
    return 0


# status changes

def locate(row, root=ROOT):
    path = root / row['file']
    if not path.exists():
        return None, []
    lines = path.read_text().splitlines(keepends=True)
    wanted = int(row['line']) - 1
    if 0 <= wanted < len(lines) and digest(lines[wanted]) == row['digest']:
        return wanted, lines
    found = [index for index, line in enumerate(lines) if digest(line) == row['digest']]
    if not found:
        return None, lines
    return min(found, key=lambda index: abs(index - wanted)), lines


def retire(arguments):
    rows = read_table(arguments.table)
    row = find_row(rows, arguments.id)
    if row['status'] != 'active':
        raise Failure('%s is already %s' % (row['id'], row['status']))
    if arguments.gone:
        index, _ = locate(row)
        if index is not None:
            raise Failure('%s: the line is still in %s at line %d' % (row['id'], row['file'], index + 1))
        row['status'] = 'retired: the line is gone from %s' % row['file']
    else:
        row['status'] = 'retired: does not build (%s)' % arguments.no_build
    write_table(arguments.table, rows)
    print('%s %s' % (row['id'], row['status']))
    return 0


def equivalent(arguments):
    rows = read_table(arguments.table)
    row = find_row(rows, arguments.id)
    if row['status'] != 'active':
        raise Failure('%s is already %s' % (row['id'], row['status']))
    row['status'] = 'equivalent: %s' % arguments.reason
    write_table(arguments.table, rows)
    print('%s %s; draw another with the draw command' % (row['id'], row['status']))
    return 0


def audit(arguments):
    rows = read_table(arguments.table)
    relative = arguments.table.resolve().relative_to(ROOT)
    shown = subprocess.run(['git', 'show', '%s:%s' % (arguments.against, relative)], cwd=ROOT,
                           capture_output=True, text=True)
    if shown.returncode != 0:
        print('no table at %s, so every row is new' % arguments.against)
        return 0
    before = parse_table(shown.stdout, '%s:%s' % (arguments.against, relative))
    problems = table_changes(before, rows)
    for problem in problems:
        print(problem)
    print('%d rows kept, %d added, %d problems' % (len(before), len(rows) - len(before), len(problems)))
    return 1 if problems else 0


def table_changes(before, rows):
    problems = []
    for index, old in enumerate(before):
        row = rows[index] if index < len(rows) else None
        if row is None or row['id'] != old['id']:
            problems.append('%s was removed or moved' % old['id'])
            continue
        changed = [column for column in COLUMNS if column != 'status' and row[column] != old[column]]
        if changed:
            problems.append('%s: %s changed' % (old['id'], ', '.join(changed)))
        if row['status'] != old['status'] and old['status'] != 'active':
            problems.append('%s: status %s cannot change' % (old['id'], old['status'].split(':')[0]))
    return problems


def committed(path):
    listed = subprocess.run(['git', 'ls-files', '--error-unmatch', str(path)], cwd=ROOT, capture_output=True)
    if listed.returncode != 0:
        return False
    return subprocess.run(['git', 'diff', '--quiet', 'HEAD', '--', str(path)], cwd=ROOT).returncode == 0


# copies of the project

def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    listing = subprocess.run(['git', 'ls-files', '-z', '--cached', '--others', '--exclude-standard'],
                             cwd=ROOT, capture_output=True, check=True).stdout.decode()
    for name in listing.split('\0'):
        source = ROOT / name
        if not name or not os.path.lexists(source) or os.path.isdir(source):
            continue
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination, follow_symlinks=False)


def plant(row, tree):
    index, lines = locate(row, tree)
    if index is None:
        raise Failure('line gone: %s no longer holds a line with digest %s' % (row['file'], row['digest']))
    (tree / row['file']).write_text(''.join(planted_lines(lines, index, row['planted'])))
    moved = '' if index + 1 == int(row['line']) else ' (moved from line %s)' % row['line']
    return '%s:%d%s' % (row['file'], index + 1, moved)


RUNNING = set()
STOPPING = []


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def interrupted(number, frame):
    STOPPING.append(number)
    for process in list(RUNNING):
        stop(process)
    sys.exit(128 + number)


# each tool runs in a session of its own, so that a time-out or a stopped run
# also ends the tool's own children (openroad, ctest's tests)
def command(arguments, log, cwd=None, timeout=None, env=None):
    if STOPPING:
        raise Failure('stopped')
    with open(log, 'w') as output:
        process = subprocess.Popen(arguments, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        RUNNING.add(process)
        if STOPPING:
            stop(process)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            process.wait()
            return None
        finally:
            RUNNING.discard(process)


def tail(log, count=5):
    try:
        lines = Path(log).read_text(errors='replace').splitlines()
    except OSError:
        return []
    return lines[-count:]


# engine check: unit and spec tests, and a replay on an export

def build_engine(tree, folder, cores):
    configure = command(['cmake', '-S', str(tree), '-B', str(folder), '-DCMAKE_BUILD_TYPE=Release',
                         '-DCMAKE_CXX_FLAGS_RELEASE=-O2'], folder.parent / 'cmake.log', timeout=BUILD_TIMEOUT)
    if configure != 0:
        raise Failure('cmake failed, see %s' % (folder.parent / 'cmake.log'))
    log = folder.parent / 'build.log'
    built = command(['cmake', '--build', str(folder), '-j', str(cores)], log, timeout=BUILD_TIMEOUT)
    if built is None:
        raise Failure('build timed out after %d s, see %s' % (BUILD_TIMEOUT, log))
    if built != 0:
        raise Failure('does not build, see %s' % log)


def engine_tests(folder, work, cores):
    junit = work / 'tests.xml'
    if junit.exists():
        junit.unlink()
    log = work / 'ctest.log'
    status = command(['ctest', '--test-dir', str(folder), '-R', r'^(unit|spec)\.', '-j', str(cores),
                      '--output-junit', str(junit)], log, timeout=TEST_TIMEOUT)
    if status is None:
        raise Failure('tests timed out after %d s, see %s' % (TEST_TIMEOUT, log))
    if not junit.exists():
        raise Failure('ctest wrote no results, see %s' % log)
    results = {}
    for case in ElementTree.parse(junit).getroot().iter('testcase'):
        results[case.get('name')] = case.get('status') == 'run' and case.find('failure') is None
    if not results:
        raise Failure('no unit or spec tests found, see %s' % log)
    return results


def replay(engine, export, work):
    folder = work / 'replay'
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    log = folder / 'engine.log'
    status = command([str(engine), str(export), '-out', str(folder / 'changes.txt'),
                      '-report', str(folder / 'report.txt')], log, timeout=ENGINE_TIMEOUT)
    outputs = {}
    for name in ('changes.txt', 'report.txt'):
        path = folder / name
        outputs[name] = path.read_text().splitlines() if path.exists() else None
    return {'status': status, 'outputs': outputs, 'log': log}


def engine_check(tree, work, export, cores, prebuilt=None):
    if prebuilt is None:
        folder = work / 'engine'
        build_engine(tree, folder, cores)
    else:
        folder = prebuilt
    engine = folder / 'eco-engine'
    if not engine.exists():
        raise Failure('no engine at %s' % engine)
    result = {'tests': engine_tests(folder, work, cores), 'engine': engine}
    if export is not None:
        result['replay'] = replay(engine, export, work)
    return result


def compare_replay(faulty, clean):
    def state(run):
        if run['status'] is None:
            return 'timed out after %d s' % ENGINE_TIMEOUT
        return 'exit %d' % run['status']
    if faulty['status'] != clean['status']:
        message = tail(faulty['log'], 1)
        return 'faulty engine %s, clean %s%s' % (state(faulty), state(clean),
                                                 ': ' + message[0] if message else '')
    if clean['status'] != 0:
        return 'both engines %s, see %s' % (state(clean), clean['log'])
    differences = []
    for name in ('changes.txt', 'report.txt'):
        before, after = clean['outputs'][name] or [], faulty['outputs'][name] or []
        if before != after:
            changed = sum(1 for left, right in zip(before, after) if left != right) + abs(len(before) - len(after))
            differences.append('%s differs in %d of %d lines' % (name, changed, len(before)))
    if not differences:
        return 'same change list and report as the clean engine'
    return ', '.join(differences)


# tcl check: the layer's tests in openroad

def tcl_check(tree, work):
    scripts = [script for script in sorted((tree / 'tests' / 'tcl').glob('*.sh'))
               if script.name != 'common.sh' and 'common.sh' in script.read_text()]
    if not scripts:
        raise Failure('no Tcl tests in tests/tcl')
    environment = dict(os.environ)
    environment.setdefault('ECO_GCD_DIR', str(ROOT / 'build' / 'tcl-dev' / 'gcd'))
    results = {}
    for script in scripts:
        log = work / ('tcl.%s.log' % script.stem)
        status = command(['bash', str(script)], log, cwd=tree, timeout=TEST_TIMEOUT, env=environment)
        results['tcl.' + script.stem] = status == 0
    return {'tests': results}


# sdc check: sign-off's constraint checks, early, on the synthesised netlist

def signoff_check(tree, work, options, cores):
    out = work / 'signoff'
    run = ['signoff', 'run', options.signoff, '--early', str(options.netlist), '--out', str(out),
           '-j', str(cores)]
    for setting in options.define:
        run += ['-D', setting]
    log = work / 'signoff.log'
    status = command(run, log, cwd=tree, timeout=SIGNOFF_TIMEOUT)
    if status is None:
        raise Failure('sign-off timed out after %d s, see %s' % (SIGNOFF_TIMEOUT, log))
    report = out / 'report.json'
    if not report.exists():
        raise Failure('sign-off wrote no report (exit %d): %s' % (status, ' / '.join(tail(log, 2))))
    checks = json.loads(report.read_text()).get('checks', {})
    items = {}
    for name in SIGNOFF_CHECKS:
        check = checks.get(name)
        if check is None:
            raise Failure('sign-off did not run %s, see %s' % (name, log))
        if check.get('status') == 'error':
            errors = [item.get('text', '') for item in check.get('items', []) if item.get('status') == 'error']
            raise Failure('sign-off could not run %s: %s' % (name, '; '.join(errors) or 'error'))
        for item in check.get('items', []):
            if item.get('status') == 'error':
                raise Failure('sign-off could not judge %s/%s: %s' % (name, item.get('name'), item.get('text')))
            items['%s:%s' % (name, item.get('name'))] = (item.get('status') != 'fail', item.get('text', ''))
    if not items:
        raise Failure('sign-off judged no constraint item, see %s' % log)
    return {'tests': {name: passed for name, (passed, _) in items.items()},
            'texts': {name: text for name, (_, text) in items.items()}}


# run

def signoff_defaults(options):
    if options.signoff is None:
        reduced = ROOT / 'signoff' / 'tile-reduced.toml'
        options.signoff = 'signoff/tile-reduced.toml' if reduced.exists() else 'signoff/tile.toml'
    tile_run = Path(options.tile_run)
    if not tile_run.is_absolute():
        tile_run = ROOT / tile_run
    if options.netlist is None:
        options.netlist = tile_run / TILE_NETLIST
    options.netlist = Path(options.netlist).resolve()
    if not any(setting.startswith('run=') for setting in options.define):
        options.define.append('run=%s' % tile_run)


def clean_task(check, work, options):
    folder = work / 'clean'
    tree = folder / 'tree'
    cores = options.cores_per_task
    progress('clean copy: %s check' % check)
    if check == 'engine':
        prebuilt = None if options.clean_build is None else Path(options.clean_build).resolve()
        return engine_check(tree, folder, options.export, cores, prebuilt)
    if check == 'tcl':
        return tcl_check(tree, folder)
    return signoff_check(tree, folder, options, cores)


def fault_task(row, work, options):
    folder = work / row['id']
    tree = folder / 'tree'
    copy_tree(tree)
    place = plant(row, tree)
    progress('%s planted at %s' % (row['id'], place))
    cores = options.cores_per_task
    if row['check'] == 'engine':
        return place, engine_check(tree, folder, options.export, cores)
    if row['check'] == 'tcl':
        return place, tcl_check(tree, folder)
    return place, signoff_check(tree, folder, options, cores)


def progress(message):
    print('faults: ' + message, file=sys.stderr, flush=True)


def describe(row):
    planted = row['planted'] if row['planted'] else '(line deleted)'
    return '%s: %s  ->  %s' % (row['operator'], row['original'], planted)


def run(arguments):
    rows = read_table(arguments.table)
    active = [row for row in rows if row['status'] == 'active']
    if arguments.rows:
        active = [find_row(rows, name) for name in arguments.rows]
        inactive = [row['id'] for row in active if row['status'] != 'active']
        if inactive:
            raise Failure('not active: %s' % ' '.join(inactive))
    work = Path(arguments.work)
    if not work.is_absolute():
        work = ROOT / work
    if arguments.export is not None:
        arguments.export = Path(arguments.export).resolve()
        if not (arguments.export / 'design.txt').exists():
            raise Failure('%s holds no design.txt' % arguments.export)
    signoff_defaults(arguments)
    arguments.cores_per_task = min(4, arguments.cores)
    workers = max(1, arguments.cores // 4)

    problems = []
    if not committed(arguments.table) and not arguments.uncommitted:
        problems.append('%s differs from the committed table, and a run counts only on a committed one'
                        % arguments.table)
    if not arguments.rows:
        if len(active) < 3:
            problems.append('the table has %d active faults, at least 3 are needed' % len(active))
        if not any(row['check'] == 'sdc' for row in active):
            problems.append('the table has no active fault in constraints or flow settings')

    needed = {row['check'] for row in active}
    if 'sdc' in needed and not arguments.netlist.exists():
        problems.append('no synthesised netlist at %s' % arguments.netlist)
    work.mkdir(parents=True, exist_ok=True)
    if needed:
        copy_tree(work / 'clean' / 'tree')
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        clean = {check: pool.submit(clean_task, check, work, arguments)
                 for check in ('engine', 'sdc', 'tcl') if check in needed}
        faults = {row['id']: pool.submit(fault_task, row, work, arguments) for row in active}

        references = {}
        for check, future in clean.items():
            try:
                references[check] = future.result()
            except Exception as error:
                problems.append('clean %s check could not run: %s' % (check, error))
                continue
        for check in sorted(references):
            results = references[check]['tests']
            failing = sorted(name for name, passed in results.items() if not passed)
            if failing:
                problems.append('clean copy fails the %s check (not counted as catches): %s'
                                % (check, ', '.join(failing)))
            else:
                print('clean copy passes the %s check (%d items)' % (check, len(results)))

        passed = failed = 0
        for row in active:
            caught, details = judge(row, faults[row['id']], references)
            if caught:
                passed += 1
                print('fault %s caught by %s' % (row['id'], row['check']))
            else:
                failed += 1
                print('fault %s NOT caught' % row['id'])
            for detail in details:
                print('  ' + detail)
    for problem in problems:
        print(problem)
    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 and not problems else 1


def judge(row, future, references):
    details = [describe(row)]
    try:
        place, result = future.result()
    except Exception as error:
        details.insert(0, '%s:%s' % (row['file'], row['line']))
        details.append('could not run: %s' % error)
        return False, details
    details.insert(0, place)
    reference = references.get(row['check'])
    if reference is None:
        details.append('could not run: no clean %s result to compare with' % row['check'])
        return False, details
    clean_failing = {name for name, passed in reference['tests'].items() if not passed}
    failing = sorted(name for name, passed in result['tests'].items() if not passed)
    new = [name for name in failing if name not in clean_failing]
    old = [name for name in failing if name in clean_failing]
    if new:
        texts = result.get('texts', {})
        details.append('failing: ' + ', '.join('%s (%s)' % (name, texts[name]) if name in texts else name
                                               for name in new))
    else:
        details.append('no check that passes on the clean copy fails')
    if old:
        details.append('also failing on the clean copy: ' + ', '.join(old))
    if 'replay' in result and 'replay' in reference:
        details.append('replay: ' + compare_replay(result['replay'], reference['replay']))
    elif row['check'] == 'engine':
        details.append('replay: not run, no export folder given')
    return bool(new), details


def main():
    parser = argparse.ArgumentParser(prog='faults.py')
    parser.add_argument('--table', type=Path, default=TABLE)
    commands = parser.add_subparsers(dest='command', required=True)

    draw_parser = commands.add_parser('draw', help='draw new faults and add them to the table')
    draw_parser.add_argument('count', type=int)
    draw_parser.add_argument('--seed', type=int, required=True)
    draw_parser.add_argument('--files', nargs='+', required=True, help='globs relative to the project root')
    draw_parser.set_defaults(action=draw)

    run_parser = commands.add_parser('run', help='plant each active fault in a copy and require its check to fail')
    run_parser.add_argument('--work', default='build/faults-dev')
    run_parser.add_argument('--cores', type=int, default=8)
    run_parser.add_argument('--export', help='an export folder of the reduced tile, replayed by both engines')
    run_parser.add_argument('--clean-build', help='a built clean engine of this tree, used instead of building one')
    run_parser.add_argument('--tile-run', default='build/tile/reduced', help='flow folder of the reduced tile')
    run_parser.add_argument('--netlist', help='synthesised netlist for sign-off (default from --tile-run)')
    run_parser.add_argument('--signoff', help='sign-off configuration (default signoff/tile-reduced.toml if present)')
    run_parser.add_argument('-D', dest='define', action='append', default=[], help='NAME=VALUE for sign-off')
    run_parser.add_argument('--uncommitted', action='store_true', help='allow a table that is not committed')
    run_parser.add_argument('rows', nargs='*', help='fault ids to run (default every active one)')
    run_parser.set_defaults(action=run)

    retire_parser = commands.add_parser('retire', help='retire a fault whose line is gone or that does not build')
    retire_parser.add_argument('id')
    reason = retire_parser.add_mutually_exclusive_group(required=True)
    reason.add_argument('--gone', action='store_true')
    reason.add_argument('--no-build', metavar='ERROR')
    retire_parser.set_defaults(action=retire)

    equivalent_parser = commands.add_parser('equivalent', help='mark a fault shown to change nothing')
    equivalent_parser.add_argument('id')
    equivalent_parser.add_argument('--reason', required=True)
    equivalent_parser.set_defaults(action=equivalent)

    audit_parser = commands.add_parser('audit', help='check that the table only added rows since a commit')
    audit_parser.add_argument('--against', default='HEAD')
    audit_parser.set_defaults(action=audit)

    arguments = parser.parse_args()
    signal.signal(signal.SIGTERM, interrupted)
    signal.signal(signal.SIGINT, interrupted)
    try:
        return arguments.action(arguments)
    except Failure as error:
        print('faults: error: %s' % error, file=sys.stderr)
        return 2
    finally:
        for process in list(RUNNING):
            stop(process)


if __name__ == '__main__':
    sys.exit(main())
