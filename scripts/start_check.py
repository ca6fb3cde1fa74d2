#!/usr/bin/env python3
"""Records the figures of a frozen start, or checks a rebuilt start against them.

usage: start_check.py write FIGURES_DIR > tests/cases/tile/start_figures.txt
       start_check.py check REFERENCE FIGURES_DIR

FIGURES_DIR is the output of scripts/start_figures.sh.
"""
import sys
from pathlib import Path

# figure: (absolute tolerance, share of the recorded value)
TOLERANCE = {
    'setup_wns': (5.0, 0.0),
    'setup_tns': (0.0, 0.05),
    'hold_wns': (5.0, 0.0),
    'hold_violations': (0.0, 0.05),
    'setup_violations': (0.0, 0.05),
    'standard_cells': (0.0, 0.005),
    'standard_cell_area_um2': (0.0, 0.005),
    'utilisation_pct': (0.5, 0.0),
}


def read_figures(folder):
    folder = Path(folder)
    figures = {}
    lines = (folder / 'scenarios.tsv').read_text().splitlines()
    header = lines[0].split('\t')
    for line in lines[1:]:
        row = dict(zip(header, line.split('\t')))
        scenario = row['mode'] + '.' + row['corner']
        for key in ('setup_wns', 'setup_tns', 'hold_wns', 'setup_violations', 'hold_violations'):
            figures[key + ' ' + scenario] = float(row[key])
    for line in (folder / 'block.tsv').read_text().splitlines()[1:]:
        key, value = line.split('\t')
        if key in ('standard_cells', 'standard_cell_area_um2'):
            figures[key] = float(value)
    for line in (folder / 'signoff.txt').read_text().splitlines():
        fields = line.split()
        if fields[:2] == ['figure', 'utilisation_pct']:
            figures['utilisation_pct'] = float(fields[2])
    for key in TOLERANCE:
        if not any(name.split()[0] == key for name in figures):
            sys.exit('start_check: no figure %s in %s' % (key, folder))
    return figures


def main():
    if len(sys.argv) == 3 and sys.argv[1] == 'write':
        print('# figures of the frozen start, written by scripts/start_check.py')
        for key, value in sorted(read_figures(sys.argv[2]).items()):
            print('%s %.3f' % (key, value))
        return 0
    if len(sys.argv) != 4 or sys.argv[1] != 'check':
        sys.exit(__doc__)
    recorded = {}
    for line in Path(sys.argv[2]).read_text().splitlines():
        if line and not line.startswith('#'):
            name, value = line.rsplit(' ', 1)
            recorded[name] = float(value)
    rebuilt = read_figures(sys.argv[3])
    failed = 0
    for name, value in sorted(recorded.items()):
        absolute, share = TOLERANCE[name.split()[0]]
        allowed = max(absolute, share * abs(value))
        if name not in rebuilt:
            print('missing %s' % name)
            failed += 1
            continue
        difference = rebuilt[name] - value
        state = 'pass' if abs(difference) <= allowed + 1e-9 else 'FAIL'
        failed += state == 'FAIL'
        print('%s %s recorded %.3f rebuilt %.3f allowed %.3f' % (state, name, value, rebuilt[name], allowed))
    print('start_check: %d of %d figures outside their tolerance' % (failed, len(recorded)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
