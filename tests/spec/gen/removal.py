from gen import *

DERATE = 0.05


class ScaledCase(Case):
    """a case whose exported timing gives some cells a delay that differs from
    the Liberty lookup by a fixed ratio, for late and early delay alike, with
    the derates and the three decimals of a real export"""

    def __init__(self, name, **options):
        Case.__init__(self, name, **options)
        self.scale = {}
        self.derate = DERATE
        self.digits = 3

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
                    fields[index] = '%.3f' % (float(fields[index]) + amount)
                line = ' '.join(fields)
            out.append(line)
        return out
    return edit


def removal(driver, wire, lookup, ratio):
    """late and early change at a load of the removed buffer, underated, for a
    ratio of the exported delay to the derated lookup (None for the lookup alone)"""
    late = driver + wire - lookup * (ratio or 1.0)
    early = driver + wire - lookup * max(ratio or 1.0, 1.0)
    return late, early


def v1_removal_delay(emit, root):
    # FFa launches through D, a dont_touch BUFx2_L, onto n1, and B, a BUFx2_L
    # 5.4 um further along row 4, drives n2. the export gives B the delay
    # of its lookup times a ratio per corner, and the downstream arrivals and
    # required times carry it, so the slacks are those of the targets
    exports = ('slower', 'slower_removed', 'edges', 'faster', 'changed_load', 'swapped')
    for sub in exports:
        c = ScaledCase('v1_removal_delay')
        c.cell('FFa', 'DFFHQNx1_L', 4, 10)
        c.cell('D', 'BUFx2_L', 4, 40)
        c.cell('B', 'BUFx2_R' if sub == 'swapped' else 'BUFx2_L', 4, 140)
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
        setup = {'slower': -8, 'faster': -5, 'changed_load': -8}.get(sub, -13)
        c.target('FFz/D', slow=(setup, 40), fast=(150, 30))
        ratio = 0.75 if sub == 'faster' else 1.25
        c.scale['B'] = {'slow': ratio, 'fast': ratio}

        # no upsize of B, so the removal is the only edit on the path
        c.setting('dont_use', 'BUFx4*')
        for key in ('setup_pairs', 'setup_joint', 'setup_rebuffer'):
            c.setting(key, '0')
        c.setting('wire_res', '200')
        c.setting('wire_cap', '0.2')
        c.setting('derate', '%g' % DERATE)
        c.anchor()

        print(c.name, sub)
        c.report(label='base')
        distance = (c.insts['B']['site'] - c.insts['D']['site']) * SITE_W / DBU
        r1 = 200 * distance
        c2 = c.load('n2')
        wire = r1 * c2 * 1e-3
        print('  D to B %.2f um, R1 %.0f ohm, C2 %.2f fF, R1 x C2 %.4f ps' % (distance, r1, c2, wire))
        for corner in ('slow', 'fast'):
            before, after = c.load('n1'), c.load('n1') - 0.6 + c2
            driver = delay('BUFx2_L', corner, after) - delay('BUFx2_L', corner, before)
            exported = (1 + DERATE) * c.cell_delay('B', corner, c2)
            lookup = delay(c.insts['B']['master'], corner, c2)
            print('  %-6s D %+.4f ps, B %s lookup %.4f ps (x1.05 %.4f), exported %.4f ps, ratio %.4f, '
                  'taken without the derate %.4f' % (corner, driver, c.insts['B']['master'], lookup,
                                                     (1 + DERATE) * lookup, exported,
                                                     exported / ((1 + DERATE) * lookup), exported / lookup))
            for label, taken in (('corrected', exported / ((1 + DERATE) * lookup)), ('lookup alone', None),
                                 ('not derated', exported / lookup)):
                late, early = removal(driver, wire, lookup, taken)
                print('  %-6s %-12s late %+.4f (x1.05 %+.4f), early %+.4f (x0.95 %+.4f)' % (
                    corner, label, late, (1 + DERATE) * late, early, (1 - DERATE) * early))

            # the setup pass judges an edit without hold gains, so D's extra early delay is left out
            if sub == 'slower':
                for label, taken in (('corrected', ratio), ('lookup alone', 1.0), ('not derated', ratio * 1.05)):
                    print('  %-6s %-12s early at B/Y alone x0.95 %+.4f' % (
                        corner, label, (1 - DERATE) * (wire - lookup * taken)))

            # the faster Vt swap that the setup pass takes before it removes B
            if sub == 'swapped':
                present = delay('BUFx2_L', corner, c2)
                swap = present - lookup
                print('  %-6s B to BUFx2_L %+.4f ps (x1.05 %+.4f, x0.95 %+.4f)' % (
                    corner, swap, (1 + DERATE) * swap, (1 - DERATE) * swap))
                for label, taken in (('lookup alone', None), ('exported', exported / ((1 + DERATE) * present)),
                                     ('old ratio', exported / ((1 + DERATE) * lookup))):
                    late, early = removal(driver, wire, present, taken)
                    print('  %-6s then %-12s late %+.4f (x1.05 %+.4f), early %+.4f (x0.95 %+.4f)' % (
                        corner, label, late, (1 + DERATE) * late, early, (1 - DERATE) * early))

        # B rises at 1.1 times its lookup and falls at 1.25 times, late and
        # early alike, which moves the rising slacks of the whole path
        edits = {}
        if sub == 'edges':
            path = ('FFa/QN', 'D/A', 'D/Y', 'B/A', 'B/Y', 'FFz/D')
            for corner in ('slow', 'fast'):
                less = 0.15 * delay('BUFx2_L', corner, c2)
                changes = {('pin', p): {2: (1 + DERATE) * less, 4: -(1 - DERATE) * less} for p in path}
                for p in ('B/Y', 'FFz/D'):
                    changes[('pin', p)][6] = -(1 + DERATE) * less
                edits[corner] = edit_pins(changes)
                print('  %-6s rising setup %+.4f, hold %+.4f, arrival at B/Y and FFz/D %+.4f' % (
                    corner, (1 + DERATE) * less, -(1 - DERATE) * less, -(1 + DERATE) * less))

        # the slow export gives B/Y 0.02 fF more load than the parasitics
        # give, the fast one 0.008 fF more
        if sub == 'changed_load':
            edits['slow'] = edit_pins({('limit', 'B/Y'): {3: 0.02}})
            edits['fast'] = edit_pins({('limit', 'B/Y'): {3: 0.008}})
        emit(c, sub, edits or None)

        folder = os.path.join(root, c.name, sub)
        for corner in ('slow', 'fast'):
            got = arrivals(folder, corner, ('B/A', 'B/Y'))
            rise, fall = (got['B/Y'][i] - got['B/A'][i] for i in (0, 1))
            print('  %-6s exported delay of B %.3f rise, %.3f fall, ratio %.4f' % (
                corner, rise, fall, max(rise, fall) / ((1 + DERATE) * delay(c.insts['B']['master'], corner, c2))))


def write(emit, root):
    v1_removal_delay(emit, root)
