from gen import *


class ScaledCase(Case):
    """a case whose exported timing gives some cells a delay that differs from
    the Liberty lookup by a fixed ratio, for late and early delay alike"""

    def __init__(self, name, **options):
        Case.__init__(self, name, **options)
        self.scale = {}

    def cell_delay(self, inst, corner, load):
        return Case.cell_delay(self, inst, corner, load) * self.scale.get(inst, {}).get(corner, 1.0)


def arrivals(folder, corner, pins):
    """the exported late arrivals (rise, fall) of some pins, as written"""
    out = {}
    for line in open('%s/timing/func.%s.txt' % (folder, corner)):
        fields = line.split()
        if fields[:1] == ['pin'] and fields[1] in pins:
            out[fields[1]] = (float(fields[6]), float(fields[7]))
    return out


def edit_pins(changes):
    """a timing edit that moves fields of some pin or limit records by fixed amounts"""
    def edit(lines):
        out = []
        for line in lines:
            fields = line.split()
            key = tuple(fields[:2])
            if key in changes:
                for index, amount in changes[key].items():
                    fields[index] = '%.2f' % (float(fields[index]) + amount)
                line = ' '.join(fields)
            out.append(line)
        return out
    return edit


def v1_removal_delay(emit, root):
    # FFa launches through D, a dont_touch BUFx2_L, onto n1, and B, a BUFx2_L
    # 5.4 um further along row 4, drives n2. the export gives B the delay
    # of its lookup times a ratio per corner, and the downstream arrivals and
    # required times carry it, so the slacks are those of the targets
    exports = ('slower', 'slower_removed', 'edges', 'faster', 'changed_load')
    for sub in exports:
        c = ScaledCase('v1_removal_delay')
        c.cell('FFa', 'DFFHQNx1_L', 4, 10)
        c.cell('D', 'BUFx2_L', 4, 40)
        c.cell('B', 'BUFx2_L', 4, 140)
        c.cell('FFz', 'DFFHQNx1_L', 4, 160)
        c.inst_marked.add('D')
        c.net('n0', 'FFa/QN', ['D/A'])
        c.net('n1', 'D/Y', ['B/A'])
        if sub == 'slower':
            # a second load on n2 whose fast hold lies between the two losses.
            # its setup slack is within 10 ps of FFz/D, so no shield is offered
            c.cell('FFh', 'DFFHQNx1_L', 5, 160)
            c.net('n2', 'B/Y', ['FFz/D', 'FFh/D'], cw=0.4)
            c.target('FFh/D', slow=(1, 40), fast=(150, 14.6))
        else:
            c.net('n2', 'B/Y', ['FFz/D'], cw=1.0)
        setup = {'slower': -8, 'slower_removed': -13, 'edges': -13, 'faster': -5, 'changed_load': -8}[sub]
        c.target('FFz/D', slow=(setup, 40), fast=(150, 30))
        ratio = 0.75 if sub == 'faster' else 1.25
        c.scale['B'] = {'slow': ratio, 'fast': ratio}

        # no upsize of B, so the removal is the only edit on the path
        c.setting('dont_use', 'BUFx4*')
        for key in ('setup_pairs', 'setup_joint', 'setup_rebuffer'):
            c.setting(key, '0')
        c.setting('wire_res', '200')
        c.setting('wire_cap', '0.2')
        c.anchor()

        print(c.name, sub)
        c.report(label='base')
        distance = (c.insts['B']['site'] - c.insts['D']['site']) * SITE_W / DBU
        r1 = 200 * distance
        c2 = c.load('n2')
        print('  D to B %.2f um, R1 %.0f ohm, C2 %.2f fF, R1 x C2 %.4f ps' % (distance, r1, c2, r1 * c2 * 1e-3))
        for corner in ('slow', 'fast'):
            before, after = c.load('n1'), c.load('n1') - 0.6 + c2
            driver = delay('BUFx2_L', corner, after) - delay('BUFx2_L', corner, before)
            lookup = delay('BUFx2_L', corner, c2)
            scaled = lookup * c.scale['B'][corner]
            late = driver + r1 * c2 * 1e-3 - scaled
            plain = driver + r1 * c2 * 1e-3 - lookup
            early = plain if scaled < lookup else late
            print('  %-6s D %+.4f ps, B lookup %.4f ps, exported %.4f ps, late %+.4f (x1.05 %+.4f), '
                  'early %+.4f (x0.95 %+.4f), lookup alone %+.4f (x1.05 %+.4f, x0.95 %+.4f)' % (
                      corner, driver, lookup, scaled, late, 1.05 * late, early, 0.95 * early,
                      plain, 1.05 * plain, 0.95 * plain))

            # the setup pass judges an edit without hold gains, so D's extra early delay is left out
            print('  %-6s early at B/Y alone x0.95 %+.4f, lookup alone %+.4f' % (
                corner, 0.95 * (r1 * c2 * 1e-3 - max(scaled, lookup)), 0.95 * (r1 * c2 * 1e-3 - lookup)))

        # the falling edge carries the larger exported delay, the rising edge less
        edits = {}
        if sub == 'edges':
            for corner in ('slow', 'fast'):
                less = 0.15 * delay('BUFx2_L', corner, c2)
                edits[corner] = edit_pins({('pin', 'B/Y'): {6: -less}, ('pin', 'FFz/D'): {6: -less}})

        # the slow export gives B/Y 0.02 fF more load than the parasitics give
        if sub == 'changed_load':
            edits['slow'] = edit_pins({('limit', 'B/Y'): {3: 0.02}})
        emit(c, sub, edits or None)

        folder = os.path.join(root, c.name, sub)
        for corner in ('slow', 'fast'):
            got = arrivals(folder, corner, ('B/A', 'B/Y'))
            rise, fall = (got['B/Y'][i] - got['B/A'][i] for i in (0, 1))
            print('  %-6s exported delay of B %.2f rise, %.2f fall, ratio %.4f' % (
                corner, rise, fall, max(rise, fall) / delay('BUFx2_L', corner, c2)))


def write(emit, root):
    v1_removal_delay(emit, root)
