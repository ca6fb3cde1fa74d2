from gen import *
from removal import arrivals


class PortCase(Case):
    """a case with top-level output ports on signal nets, unconstrained"""

    def __init__(self, name, **options):
        Case.__init__(self, name, **options)
        self.ports = {}

    def port(self, name, net):
        self.ports[name] = net

    def conns(self):
        return Case.conns(self) + [(net, '/' + name) for name, net in sorted(self.ports.items())]

    def write(self, folder, libdir, corrupt=None):
        ports = sorted(self.ports.items())

        def design(lines):
            last = max(i for i, line in enumerate(lines) if line.startswith('port '))
            return lines[:last + 1] + ['port %s output %s' % (name, net) for name, net in ports] + lines[last + 1:]

        def timing(corner):
            res = self.sta(corner)[0]

            def add(lines):
                # the port takes the arrival and slew of its driver, with no check on it
                out = list(lines)
                for name, net in ports:
                    driver = res[self.nets[net]['driver']]
                    i = max(k for k, line in enumerate(out) if line.startswith('pin '))
                    out.insert(i + 1, 'pin /%s inf inf inf inf %s' % (name, ' '.join(
                        '%.*f' % (self.digits, value)
                        for value in (driver['arrival'], driver['arrival'], driver['slew'], driver['slew']))))
                    i = max(k for k, line in enumerate(out) if line.startswith('limit '))
                    out.insert(i + 1, 'limit /%s %g inf inf inf inf' % (name, self.slew_limit))
                return out
            return add

        Case.write(self, folder, libdir, dict(design=design, slow=timing('slow'), fast=timing('fast')))

        # the port as a pin of its net's RC tree, with no capacitance of its own
        path = folder + '/parasitics.spef'
        text = open(path).read()
        for name, net in ports:
            index = self.order.index(net) + 1
            start = text.index('*D_NET *%d ' % index)
            conn = text.index('*CONN\n', start) + len('*CONN\n')
            text = text[:conn] + '*P %s O\n' % name + text[conn:]
            end = text.index('*END', start)
            count = text[text.index('*RES\n', start):end].count('\n')
            text = text[:end] + '%d *%d:1 %s 1.0000\n' % (count, index, name) + text[end:]
        open(path, 'w').write(text)


def v1_unbuffer(emit, root):
    # FFa launches through D, a dont_touch BUFx2_L, onto n1, and B, a BUFx2_L
    # of fanout 1 five and a half microns further along row 4, drives FFz/D.
    # D and B have one master in one row, so their distance is the same
    # between origins and between centres
    exports = ('removed', 'shared', 'cap_limit', 'off', 'port', 'dont_touch', 'bad_value')
    for sub in exports:
        c = PortCase('v1_unbuffer')
        # arrivals as the export writes them, derated and to 0.001 ps, so
        # that B's exported delay is its derated lookup
        c.derate = 0.05
        c.digits = 3
        c.cell('FFa', 'DFFHQNx1_L', 4, 10)
        c.cell('D', 'BUFx2_L', 4, 40)
        c.cell('B', 'BUFx2_L', 4, 140)
        c.cell('FFz', 'DFFHQNx1_L', 4, 160)
        c.inst_marked.add('D')
        c.net('n0', 'FFa/QN', ['D/A'])
        loads = ['B/A']
        if sub == 'shared':
            c.cell('FFo', 'DFFHQNx1_L', 5, 60)
            loads.append('FFo/D')
            c.target('FFo/D', slow=(6, 40), fast=(150, 30))
        c.net('n1', 'D/Y', loads, cw=44.6 if sub == 'cap_limit' else 0.3)
        c.net('n2', 'B/Y', ['FFz/D'], cw=1.0)
        c.target('FFz/D', slow=(-30 if sub == 'shared' else -8, 40), fast=(150, 30))
        if sub == 'port':
            c.port('out', 'n2')
        if sub == 'dont_touch':
            c.inst_marked.add('B')
        if sub == 'cap_limit':
            # the driver's own limit decides, as in the electrical_limit export of s11_reasons
            c.setting('margin_cap', '0')
        for key in ('setup_pairs', 'setup_joint', 'setup_rebuffer'):
            c.setting(key, '0')
        c.setting('wire_res', '200')
        c.setting('wire_cap', '0.2')
        # removed keeps the default of setup_unbuffer
        if sub != 'removed':
            c.setting('setup_unbuffer', {'off': '0', 'bad_value': '2'}.get(sub, '1'))
        c.setting('derate', '0.05')
        c.anchor()

        print(c.name, sub)
        c.report(label='base')
        distance = (c.insts['B']['site'] - c.insts['D']['site']) * SITE_W / DBU
        r1 = 200 * distance
        c2 = c.load('n2')
        print('  D to B %.2f um, R1 %.0f ohm, C2 %.2f fF, R1 x C2 %.4f ps, R1 x (C2 - 0.6) %.4f ps' % (
            distance, r1, c2, r1 * c2 * 1e-3, r1 * (c2 - 0.6) * 1e-3))
        for corner in ('slow', 'fast'):
            before, after = c.load('n1'), c.load('n1') - 0.6 + c2
            change = delay('BUFx2_L', corner, after) - delay('BUFx2_L', corner, before)
            own = r1 * c2 * 1e-3 - delay('BUFx2_L', corner, c2)
            print('  %-6s D load %.2f > %.2f fF, D %+.4f ps, FFz/D own %+.4f ps, total %+.4f ps, '
                  'late x1.05 %+.4f, early x0.95 %+.4f' % (corner, before, after, change, own, change + own,
                                                          1.05 * (change + own), 0.95 * (change + own)))
            up = delay('BUFx2_L', corner, before + 0.6) - delay('BUFx2_L', corner, before)
            print('  %-6s B to BUFx4_L: D %+.4f ps, B %+.4f ps' % (
                corner, up, delay('BUFx4_L', corner, c2) - delay('BUFx2_L', corner, c2)))
        c.report(c.resized('B', 'BUFx4_L'), 'B x4_L')
        emit(c, sub)

        folder = os.path.join(root, c.name, sub)
        for corner in ('slow', 'fast'):
            got = arrivals(folder, corner, ('B/A', 'B/Y'))
            rise, fall = (got['B/Y'][i] - got['B/A'][i] for i in (0, 1))
            lookup = 1.05 * delay('BUFx2_L', corner, c2)
            print('  %-6s exported delay of B %.3f rise, %.3f fall, derated lookup %.4f ps, ratio %.4f' % (
                corner, rise, fall, lookup, max(rise, fall) / lookup))


def write(emit, root):
    v1_unbuffer(emit, root)
