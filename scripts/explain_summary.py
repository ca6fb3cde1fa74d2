#!/usr/bin/env python3
"""Tables of an engine explain log (eco-engine -explain) for a run record.

usage: explain_summary.py EXPLAIN [PATHS]

Prints, in Markdown, one row for each endpoint, the stage-by-stage path of
the first PATHS endpoints (default 2), the endpoints that refused the most
edits, and the refusals of the whole run by rule.
"""
import collections
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().splitlines()
    if not lines or lines[0] != 'eco-explain 1' or lines[-1] != 'end':
        sys.exit('explain_summary: %s is not a whole explain log' % sys.argv[1])
    paths = int(sys.argv[2]) if len(sys.argv) == 3 else 2

    endpoints = []
    current = None
    blockers = collections.Counter()
    tally = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        kind = fields[0]
        if kind == 'endpoint':
            current = dict(pin=fields[1], scenario=fields[2], start=float(fields[4]), stages=[],
                           offers=collections.Counter(), by=collections.Counter())
            endpoints.append(current)
        elif kind == 'stage':
            current['stages'].append(dict(zip(fields[3::2], fields[4::2]), name=fields[1], master=fields[2]))
        elif kind == 'offer':
            if ' good ' in line:
                current['offers']['good'] += 1
            elif ' refused gain' in line:
                current['offers']['gain'] += 1
            elif ' by ' in line:
                by = fields[fields.index('by') + 1:]
                rule = by[6]
                current['offers'][rule] += 1
                if by[1] != current['pin']:
                    current['by'][by[1]] += 1
                    blockers[by[1]] += 1
            else:
                current['offers']['other'] += 1
        elif kind == 'pair':
            current['offers']['pair'] += 1
        elif kind == 'result':
            current['end'] = float(fields[3])
            current['reason'] = fields[5]
        elif kind == 'refusals':
            tally.append((' '.join(fields[1:-1]), int(fields[-1])))
        else:
            sys.exit('explain_summary: %s:%d: unknown record %s' % (sys.argv[1], number, kind))

    print('| Endpoint | Slack before (ps) | After the pass | Reason | Stages | Good | Gain | Worst (rule 3) | Margin (rule 2) | Other | Refused most by |')
    print('|---|---|---|---|---|---|---|---|---|---|---|')
    for entry in endpoints:
        offers = entry['offers']
        by = entry['by'].most_common(1)
        print('| `%s` | %.1f | %.1f | %s | %d | %d | %d | %d | %d | %d | %s |' % (
            entry['pin'], entry['start'], entry.get('end', float('nan')), entry.get('reason', '-'),
            len(entry['stages']), offers['good'], offers['gain'], offers['worst'], offers['margin'],
            offers['other'], '`%s` (%d)' % by[0] if by else '-'))

    for entry in endpoints[:paths]:
        print()
        print('Path of `%s` (%s, %.1f ps), launch first:' % (entry['pin'], entry['scenario'], entry['start']))
        print()
        print('| Cell | Master | Vt | Fanout | Arrival (ps) | Cell delay (ps) | Wire delay (ps) |')
        print('|---|---|---|---|---|---|---|')
        for stage in entry['stages']:
            print('| `%s` | %s | %s | %s | %s | %s | %s |' % (stage['name'], stage['master'], stage['vt'],
                                                        stage['fanout'], stage['arrival'], stage['cell'],
                                                        stage['wire']))

    print()
    print('| Endpoint that refused | Edits refused on the explained paths |')
    print('|---|---|')
    for pin, count in blockers.most_common(8):
        print('| `%s` | %d |' % (pin, count))

    print()
    print('| Refusals over the run (pass, reason, rule, state, corner) | Count |')
    print('|---|---|')
    for key, count in tally:
        print('| %s | %d |' % (key, count))
    return 0


if __name__ == '__main__':
    sys.exit(main())
