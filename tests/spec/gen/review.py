from gen import *


class ClockCase(Case):
    """pins that carry the paths of several clocks: the arrival is the latest
    over the clocks and the setup slack the least, each clock's paths taking
    the required time less its setup_shift, as OpenSTA gives them"""

    def sta(self, corner, required=None):
        pn = self.pin_net()
        arrivals = {clock: self.launched(corner, clock, pn) for clock in self.clocks}
        shift = {}
        for clock in self.clocks:
            value = self.setup_shift.get(clock, 0.0)
            shift[clock] = value[corner] if isinstance(value, dict) else value

        # without the shifts the plain timing gives each pin's required time over the latest arrival
        kept, self.setup_shift = self.setup_shift, {}
        try:
            if required is None:
                _, plain, endpoints = Case.sta(self, corner)
                required = {}
                for e in endpoints:
                    s, _ = self.targets[e][corner]
                    need = max(arrivals[c][e] + shift[c] for c in self.clocks if arrivals[c][e] is not None)
                    required[e] = (need + s, plain[e][1])
            res, required, endpoints = Case.sta(self, corner, required)
        finally:
            self.setup_shift = kept
        for p, r in res.items():
            sreq = r['setup'] + r['arrival']
            r['setup'] = min(sreq - shift[c] - arrivals[c][p] for c in self.clocks if arrivals[c][p] is not None)
        return res, required, endpoints


def pin_slacks(c, label, pins):
    for corner in ('slow', 'fast'):
        base = c.sta(corner)[0]
        print('  %-10s %-6s %s' % (label, corner, '  '.join(
            '%s S%+.2f H%+.2f' % (p, base[p]['setup'], base[p]['hold']) for p in pins)))


def arrivals(c, corner, pins):
    res = c.sta(corner)[0]
    return '  '.join('%s %.2f' % (p, res[p]['arrival']) for p in pins)


def t1_opposite_edges(emit):
    # the XNOR of s9_rise_fall drives FFz/D, whose falling edge fails, and
    # FFw/D, whose rising edge is just above the margin
    for sub, near in (('split', 6), ('room', 30)):
        c = EdgeCase('t1_opposite_edges')
        c.cell('FFa', 'DFFHQNx1_L', 4, 20)
        c.cell('FFb', 'DFFHQNx1_L', 6, 20)
        c.cell('X', 'XNOR2x1_L', 5, 60)
        c.cell('FFz', 'DFFHQNx1_L', 5, 80)
        c.cell('FFw', 'DFFHQNx1_L', 7, 80)
        c.net('na', 'FFa/QN', ['X/A'])
        c.net('nb', 'FFb/QN', ['X/B'])
        c.net('nx', 'X/Y', ['FFz/D', 'FFw/D'])
        c.target('FFz/D', slow=((20, -10), 40), fast=(150, 60))
        c.target('FFw/D', slow=((near, 50), 40), fast=(150, 60))
        c.anchor()

        print(c.name, sub)
        c.report(label='base')
        up = c.resized('X', 'XNOR2x2_L')
        c.report(up, 'X x2')
        for corner in ('slow', 'fast'):
            base, new = c.sta(corner)[0], up.sta(corner, required=c.sta(corner)[1])[0]
            print('  %-6s X/Y setup r/f %+.2f/%+.2f > %+.2f/%+.2f, arrival r/f %.2f/%.2f > %.2f/%.2f' % (
                (corner,) + base['X/Y']['setup'] + new['X/Y']['setup'] + base['X/Y']['arrival'] +
                new['X/Y']['arrival']))
        emit(c, sub)


def t2_clock_sets(emit):
    # G2 joins two pins that each carry clk and bclk paths, G1/Y (like the
    # read mux of a FIFO) and G0/Y, so both inputs are launched by both clocks
    for sub, reconverge in (('joined', None), ('no_reconverge', '0')):
        c = ClockCase('t2_clock_sets')
        c.clocks = {'clk': 500, 'bclk': 1000}
        # every register names its own clock, so the engine has to find that clk and bclk both
        # launch each input of G2. without the records the loss would pass whole by default
        c.launch = True
        c.cell('FFa', 'DFFHQNx1_L', 4, 10)
        c.cell('D1', 'INVx1_R', 4, 40)
        c.cell('U1', 'BUFx2_L', 4, 60)
        c.cell('FFc', 'DFFHQNx1_L', 4, 90)
        c.cell('FFy', 'DFFHQNx1_L', 7, 10, clock='bclk')
        c.cell('G0', 'AND2x2_L', 6, 60)
        c.cell('FFb', 'DFFHQNx1_L', 8, 10)
        c.cell('FFx', 'DFFHQNx1_L', 9, 10, clock='bclk')
        c.cell('G1', 'AND2x2_L', 8, 60)
        c.cell('G2', 'AND2x2_L', 7, 90)
        c.cell('FFw', 'DFFHQNx1_L', 7, 110)
        c.inst_marked.add('D1')
        c.net('n1', 'FFa/QN', ['D1/A'])
        c.net('ns', 'D1/Y', ['U1/A', 'G0/A'])
        c.net('nc', 'U1/Y', ['FFc/D'], cw=10, rw=100)
        c.net('ny', 'FFy/QN', ['G0/B'])
        c.net('ng0', 'G0/Y', ['G2/B'])
        c.net('nb', 'FFb/QN', ['G1/A'])
        c.net('nx', 'FFx/QN', ['G1/B'])
        c.net('ng1', 'G1/Y', ['G2/A'])
        c.net('nw', 'G2/Y', ['FFw/D'])
        c.latency['FFx'] = {'slow': 200, 'fast': 140}
        # bclk paths get 300 ps more, as under a looser bound on the crossing
        c.setup_shift['bclk'] = -300.0
        c.target('FFc/D', slow=(-30, 80), fast=(150, 80))
        c.target('FFw/D', slow=(6, 80), fast=(150, 80))
        if reconverge is not None:
            c.setting('reconverge', reconverge)
            c.setting('setup_pairs', '0')
        c.anchor()

        print(c.name, sub)
        c.report(label='base')
        pins = ['G0/A', 'G2/A', 'G2/B', 'FFw/D']
        res = c.sta('slow')[0]
        print('  slow setup', '  '.join('%s %+.2f' % (p, res[p]['setup']) for p in pins))
        print('  slow arrival', arrivals(c, 'slow', pins))
        for clock in c.clocks:
            late = c.launched('slow', clock, c.pin_net())
            print('  slow %s arrival %s' % (clock, '  '.join(
                '%s %s' % (p, '-' if late[p] is None else '%.2f' % late[p]) for p in pins)))
        print('  slow D1 %.3f ps for 0.6 fF, U1 x2_L %.3f x4_L %.3f ps' % (
            delay('INVx1_R', 'slow', c.load('ns') + 0.6) - delay('INVx1_R', 'slow', c.load('ns')),
            delay('BUFx2_L', 'slow', c.load('nc')), delay('BUFx4_L', 'slow', c.load('nc'))))
        c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
        emit(c, sub)


def t3_double_credit(emit):
    # FFw/D is reached by two branches that join at G, A arriving 1 ps after B.
    # one judgement speeds branch A and delays branch B through D1 (a larger
    # input on ns): in 'upsize' one upsize of C does both, in the pair exports
    # the lift L (or K below G) speeds A and the upsize of U1, refused alone,
    # delays B
    for sub in ('upsize', 'pair', 'pair_below', 'pair_room'):
        c = Case('t3_double_credit', area_case=sub == 'pair_room')
        c.cell('FFa', 'DFFHQNx1_L', 4, 10)
        c.cell('D1', 'INVx1_R', 4, 40)
        c.cell('G', 'AND2x2_L', 7, 80)
        c.cell('FFw', 'DFFHQNx1_L', 7, 130)
        c.cell('FFc', 'DFFHQNx1_L', 4, 120)
        c.inst_marked.add('D1')
        c.net('n1', 'FFa/QN', ['D1/A'])
        if sub == 'upsize':
            # C/A arrives after C/B, so D1 delays only the branch through Y1 and Y2
            c.cell('FFp', 'DFFHQNx1_L', 6, 10)
            c.cell('C', 'AND2x2_L', 6, 60)
            c.cell('Y1', 'HB1x1_L', 8, 50)
            c.cell('Y2', 'BUFx2_L', 8, 70)
            c.net('ns', 'D1/Y', ['C/B', 'Y1/A'])
            c.net('np', 'FFp/QN', ['C/A'])
            c.net('nc', 'C/Y', ['G/A', 'FFc/D'], cw=10, rw=100)
            c.net('ny1', 'Y1/Y', ['Y2/A'])
            c.net('ny2', 'Y2/Y', ['G/B'])
            launch, edits = 'FFp', [('C', 'AND2x4_L')]
        else:
            c.cell('U1', 'BUFx2_L', 4, 60)
            c.cell('FFb', 'DFFHQNx1_L', 8, 10)
            c.cell('L', 'BUFx2_L' if sub == 'pair_room' else 'BUFx2_R', 8, 60)
            c.net('ns', 'D1/Y', ['U1/A', 'G/B'])
            c.net('nc', 'U1/Y', ['FFc/D'], cw=10, rw=100)
            c.net('nb', 'FFb/QN', ['L/A'])
            c.net('nl', 'L/Y', ['G/A'])
            launch, edits = 'FFb', [('U1', 'BUFx4_L'), ('L', 'BUFx4_L' if sub == 'pair_room' else 'BUFx2_L')]
            c.latency['FFa'] = 10.0
        if sub in ('pair_below', 'pair_room'):
            c.cell('K', 'BUFx2_R' if sub == 'pair_below' else 'BUFx2_L', 7, 100)
            c.net('ng', 'G/Y', ['K/A'])
            c.net('nw', 'K/Y', ['FFw/D'], cw=0.3 if sub == 'pair_below' else 10)
            edits.append(('K', 'BUFx2_L' if sub == 'pair_below' else 'BUFx4_L'))
        else:
            c.net('nw', 'G/Y', ['FFw/D'])
        c.target('FFc/D', slow=(-30, 80), fast=(150, 80))
        c.target('FFw/D', slow=(5.2, 80), fast=(150, 80))
        c.anchor()

        # the launch of branch A is set so that G/A arrives 1 ps after G/B at the slow corner
        low, high = -50.0, 100.0
        for _ in range(60):
            middle = (low + high) / 2
            c.latency[launch] = {'slow': middle, 'fast': 0.0}
            res = c.sta('slow')[0]
            if res['G/A']['arrival'] - res['G/B']['arrival'] < 1.0:
                low = middle
            else:
                high = middle
        c.latency[launch] = {'slow': round(high, 2), 'fast': 0.0}
        if sub != 'upsize':
            # the kits leave pairs off
            c.setting('setup_pairs', '1')
        if sub == 'pair_room':
            # room for one upsize of two sites, over the 0.5% held back in round 1
            c.setting('area_allowance', '%.6f' % ((0.04 + 0.005 * c.cell_area()) / c.cell_area()))

        print(c.name, sub, '%s latency' % launch, c.latency[launch])
        c.report(label='base')
        pin_slacks(c, 'pins', ['G/A', 'G/B', 'FFw/D'])
        print('  slow arrival', arrivals(c, 'slow', ['G/A', 'G/B'] + (['C/A', 'C/B'] if sub == 'upsize' else [])))
        print('  slow D1 %.3f ps for 0.6 fF' % (
            delay('INVx1_R', 'slow', c.load('ns') + 0.6) - delay('INVx1_R', 'slow', c.load('ns'))))
        for inst, master in edits:
            c.report(c.resized(inst, master), '%s %s' % (inst, master))
        if sub != 'upsize':
            up = c.resized('U1', 'BUFx4_L')
            for inst, master in edits[1:]:
                c.report(up.resized(inst, master), 'U1+%s' % inst)
        emit(c, sub)


def u8_loss_past_bound(emit):
    # U, on the -30 ps path to FFc/D, takes its B input from D2, which also
    # drives G/A. G/B from FFb arrives 4 ps after G/A, so G/Y keeps the +1 ps
    # of FFx/D. G/Y also drives B, a buffer to FFq/D, which has more slack.
    # FFb has no launch record in refused and charged, so the inputs of G do
    # not compare; in launched every register has one
    for sub, near, launched in (('refused', 6, False), ('charged', 20, False), ('launched', 6, True)):
        c = Case('u8_loss_past_bound')
        c.cell('FFa', 'DFFHQNx1_L', 4, 10)
        c.cell('FFd', 'DFFHQNx1_L', 6, 10)
        c.cell('D2', 'INVx1_R', 6, 40)
        c.cell('U', 'AND2x2_L', 4, 60)
        c.cell('FFc', 'DFFHQNx1_L', 4, 90)
        c.cell('FFb', 'DFFHQNx1_L', 8, 10)
        c.cell('G', 'AND2x2_L', 7, 60)
        c.cell('FFx', 'DFFHQNx1_L', 7, 90)
        c.cell('B', 'BUFx2_L', 8, 60)
        c.cell('FFq', 'DFFHQNx1_L', 8, 90)
        c.inst_marked.add('D2')
        c.net('na', 'FFa/QN', ['U/A'])
        c.net('nd', 'FFd/QN', ['D2/A'])
        c.net('ns', 'D2/Y', ['U/B', 'G/A'])
        c.net('nc', 'U/Y', ['FFc/D'], cw=10, rw=100)
        c.net('nb', 'FFb/QN', ['G/B'])
        c.net('ng', 'G/Y', ['FFx/D', 'B/A'])
        c.net('nq', 'B/Y', ['FFq/D'])
        c.target('FFc/D', slow=(-30, 80), fast=(150, 80))
        c.target('FFx/D', slow=(1, 80), fast=(150, 80))
        c.target('FFq/D', slow=(near, 80), fast=(150, 80))
        c.launch = True
        if not launched:
            c.unlaunched = {'FFb'}
        # as the kits set them, so that no lift or joint upsize takes part
        c.setting('setup_pairs', '0')
        c.setting('setup_joint', '0')
        c.anchor()

        # U/A 40 ps after U/B, G/B 4 ps after G/A, at the slow corner
        c.latency['FFa'] = {'slow': 0.0, 'fast': 0.0}
        c.latency['FFb'] = {'slow': 0.0, 'fast': 0.0}
        res = c.sta('slow')[0]
        c.latency['FFa']['slow'] = round(res['U/B']['arrival'] + 40 - res['U/A']['arrival'], 2)
        c.latency['FFb']['slow'] = round(res['G/A']['arrival'] + 4 - res['G/B']['arrival'], 2)

        print(c.name, sub, 'FFa latency', c.latency['FFa'], 'FFb latency', c.latency['FFb'])
        c.report(label='base')
        pin_slacks(c, 'pins', ['D2/Y', 'U/B', 'G/A', 'G/Y', 'B/A'])
        print('  slow arrival', arrivals(c, 'slow', ['U/A', 'U/B', 'G/A', 'G/B']))
        print('  slow D2 %.3f ps for 0.6 fF, FFa %.3f ps for 0.6 fF, U x2_L %.3f x4_L %.3f ps' % (
            delay('INVx1_R', 'slow', c.load('ns') + 0.6) - delay('INVx1_R', 'slow', c.load('ns')),
            delay('DFFHQNx1_L', 'slow', c.load('na') + 0.6) - delay('DFFHQNx1_L', 'slow', c.load('na')),
            delay('AND2x2_L', 'slow', c.load('nc')), delay('AND2x4_L', 'slow', c.load('nc'))))
        c.report(c.resized('U', 'AND2x4_L'), 'U x4_L')
        emit(c, sub)


def write(emit):
    t1_opposite_edges(emit)
    t2_clock_sets(emit)
    t3_double_credit(emit)
    u8_loss_past_bound(emit)
