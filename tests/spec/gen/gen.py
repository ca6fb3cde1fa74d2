import hashlib, os, copy, math
from lib import *

CORE = (600, 600, 11400, 6000)
DIE = (0, 0, 12000, 6600)
NROWS, NSITES = 20, 200
INF = float('inf')

DEFAULT_SETTINGS = [
    ('buffers', 'BUFx2_R BUFx4_R BUFx2_L BUFx4_L'),
    ('delay_cells', 'HB1x1_R HB1x1_L'),
    ('inverters', 'INVx1_R INVx2_R INVx1_L INVx2_L'),
    ('vt', 'R *_R L *_L'),
    ('margin_setup', '5'),
    ('margin_hold', '5'),
    ('margin_slew', '0.05'),
    ('margin_cap', '0.05'),
    ('reach_rows', '10'),
    ('region_rows', '50'),
    ('region_share', '0.5'),
    ('region_util', '0.85'),
    ('area_allowance', '0.03'),
    ('area_reserve', '0.005'),
    ('max_moves', '4'),
    ('min_gain', '0.5'),
]


def fmt_area(value):
    return ('%.6f' % value).rstrip('0').rstrip('.')


def row_orient(row):
    return 'R0' if row % 2 == 0 else 'MX'


class Case:
    def __init__(self, name, slew_limit=320, start_area=None, spent_area=0.0, round_=1, area_case=False):
        self.name = name
        self.insts = {}       # name -> dict(master, row, site, status)
        self.nets = {}        # name -> dict(driver, sinks, cw, rw, flags, extra)
        self.order = []
        self.targets = {}     # endpoint -> {corner: (S, H)}
        self.latency = {}
        self.clock_of = {}    # flop -> clock net
        self.clocks = {'clk': 500}
        self.false_hold = set()
        self.blockages = []
        self.settings = list(DEFAULT_SETTINGS)
        self.slew_limit = slew_limit
        self.start_area, self.spent_area, self.round = start_area, spent_area, round_
        self.inst_marked = set()
        if not area_case:
            self.setting('area_allowance', '0.5')

    def cell(self, inst, master, row, site, status='placed', clock='clk'):
        self.insts[inst] = dict(master=master, row=row, site=site, status=status)
        if is_flop(master):
            self.clock_of[inst] = clock

    def net(self, name, driver, sinks, cw=0.3, rw=20, marked=False, extra=0.0):
        self.nets[name] = dict(driver=driver, sinks=list(sinks), cw=cw, rw=rw, marked=marked, extra=extra)
        self.order.append(name)

    def target(self, pin, slow, fast):
        self.targets[pin] = {'slow': slow, 'fast': fast}

    def setting(self, key, value):
        for i, (k, v) in enumerate(self.settings):
            if k == key:
                self.settings[i] = (key, value)
                return
        self.settings.append((key, value))

    def anchor(self, row=19, site=150):
        self.cell('FFk1', 'DFFHQNx1_L', row, site - 40)
        self.cell('FFk2', 'DFFHQNx1_L', row, site)
        self.net('nk', 'FFk1/QN', ['FFk2/D'])
        self.target('FFk2/D', slow=(6, 30), fast=(60, 6))

    def cell_area(self):
        return sum(area(d['master']) for d in self.insts.values())

    def block_left(self, last_site, windows):
        """hard blockages over the empty sites 0..last_site of every row, except the (row, site0, site1) windows"""
        x0, y0, _, _ = CORE
        taken = {}
        for d in self.insts.values():
            for site in range(d['site'], d['site'] + width(d['master']) // SITE_W):
                taken.setdefault(d['row'], set()).add(site)
        for row, s0, s1 in windows:
            taken.setdefault(row, set()).update(range(s0, s1 + 1))
        band = None
        for row in range(NROWS + 1):
            if row < NROWS and not taken.get(row):
                band = row if band is None else band
                continue
            if band is not None:
                self.blockages.append((x0, y0 + band * ROW_H, x0 + (last_site + 1) * SITE_W, y0 + row * ROW_H))
                band = None
            if row == NROWS:
                break
            site = 0
            while site <= last_site:
                if site in taken[row]:
                    site += 1
                    continue
                first = site
                while site <= last_site and site not in taken[row]:
                    site += 1
                self.blockages.append((x0 + first * SITE_W, y0 + row * ROW_H, x0 + site * SITE_W, y0 + (row + 1) * ROW_H))

    def block_all_but(self, windows):
        """hard blockages over the core except the given (row, site0, site1) windows"""
        # rows with windows get split, other rows merged into bands
        rows = {}
        for row, s0, s1 in windows:
            rows.setdefault(row, []).append((s0, s1))
        x0, y0, x1, y1 = CORE
        band_start = 0
        for row in range(NROWS + 1):
            if row == NROWS or row in rows:
                if row > band_start:
                    self.blockages.append((x0, y0 + band_start * ROW_H, x1, y0 + row * ROW_H))
                if row == NROWS:
                    break
                cursor = 0
                for s0, s1 in sorted(rows[row]):
                    if s0 > cursor:
                        self.blockages.append((x0 + cursor * SITE_W, y0 + row * ROW_H, x0 + s0 * SITE_W, y0 + (row + 1) * ROW_H))
                    cursor = s1 + 1
                if cursor < NSITES:
                    self.blockages.append((x0 + cursor * SITE_W, y0 + row * ROW_H, x1, y0 + (row + 1) * ROW_H))
                band_start = row + 1

    # connectivity
    def pin_net(self):
        m = {}
        for n, d in self.nets.items():
            m[d['driver']] = n
            for s in d['sinks']:
                m[s] = n
        return m

    def load(self, net):
        d = self.nets[net]
        return d['cw'] + sum(cin(self.insts[p.split('/')[0]]['master'], p.split('/')[1]) for p in d['sinks'])

    def elmore(self, net, sink):
        d = self.nets[net]
        inst, pin = sink.split('/')
        return (d['rw'] * self.load(net) + 1.0 * cin(self.insts[inst]['master'], pin)) * 1e-3

    def dont_touch_nets(self):
        out = {n for n, d in self.nets.items() if d['marked']}
        return out | set(self.clocks)

    def inst_flags(self, inst):
        if inst in self.inst_marked:
            return 'dont_touch'
        pn = self.pin_net()
        dt = self.dont_touch_nets()
        if inst in self.clock_of:
            return 'dont_touch'
        for p, n in pn.items():
            if p.split('/')[0] == inst and n in dt:
                return 'dont_touch'
        return '-'

    # timing
    def sta(self, corner, required=None):
        pn = self.pin_net()
        late, early, sl = {}, {}, {}

        def arrive(pin):
            if pin in late:
                return
            inst, name = pin.split('/')
            master = self.insts[inst]['master']
            net = pn[pin]
            nd = self.nets[net]
            if nd['driver'] == pin:
                ld = self.load(net)
                dl = delay(master, corner, ld)
                sl[pin] = slew(master, corner, ld)
                if is_flop(master):
                    lat = self.latency.get(inst, 0.0)
                    lat = lat[corner] if isinstance(lat, dict) else lat
                    t = lat + dl
                    late[pin] = t
                    early[pin] = None if inst in self.false_hold else t
                else:
                    ins = [inst + '/' + a for a in BASE[split(master)[0]]['inputs']]
                    for a in ins:
                        arrive(a)
                    late[pin] = max(late[a] for a in ins) + dl
                    es = [early[a] for a in ins if early[a] is not None]
                    early[pin] = min(es) + dl if es else None
            else:
                drv = nd['driver']
                arrive(drv)
                w = self.elmore(net, pin)
                late[pin] = late[drv] + w
                early[pin] = None if early[drv] is None else early[drv] + w
                sl[pin] = sl[drv] + nd['extra']

        for p in pn:
            arrive(p)

        endpoints = [p for p in pn if is_flop(self.insts[p.split('/')[0]]['master']) and p.endswith('/D')]
        if required is None:
            required = {}
            for e in endpoints:
                s, h = self.targets[e][corner]
                required[e] = (late[e] + s, None if early[e] is None else early[e] - h)

        sreq, hreq = {}, {}

        def back(pin):
            if pin in sreq:
                return
            if pin in required:
                sreq[pin], hreq[pin] = required[pin]
                return
            inst, name = pin.split('/')
            master = self.insts[inst]['master']
            net = pn[pin]
            nd = self.nets[net]
            rs, rh = [], []
            if nd['driver'] == pin:
                for s in nd['sinks']:
                    back(s)
                    w = self.elmore(net, s)
                    rs.append(sreq[s] - w)
                    if hreq[s] is not None:
                        rh.append(hreq[s] - w)
            else:
                if is_flop(master):
                    raise Exception('unconstrained flop pin ' + pin)
                y = inst + '/' + out_pin(master)
                back(y)
                dl = delay(master, corner, self.load(pn[y]))
                rs.append(sreq[y] - dl)
                if hreq[y] is not None:
                    rh.append(hreq[y] - dl)
            sreq[pin] = min(rs)
            hreq[pin] = max(rh) if rh else None

        for p in pn:
            back(p)
        out = {}
        for p in pn:
            ss = sreq[p] - late[p]
            hs = INF if (early[p] is None or hreq[p] is None) else early[p] - hreq[p]
            out[p] = dict(setup=ss, hold=hs, arrival=late[p], slew=sl[p])
        return out, required, endpoints

    # what-if
    def resized(self, inst, master):
        c = copy.deepcopy(self)
        c.insts[inst]['master'] = master
        return c

    def inserted(self, new, master, net, sinks):
        c = copy.deepcopy(self)
        c.insts[new] = dict(master=master, row=0, site=0, status='placed')
        c.nets[net]['sinks'] = [s for s in c.nets[net]['sinks'] if s not in sinks] + [new + '/A']
        c.nets[new + '_net'] = dict(driver=new + '/Y', sinks=list(sinks), cw=0.3, rw=20, marked=False,
                                     extra=c.nets[net]['extra'])
        c.order.append(new + '_net')
        return c

    def report(self, other=None, label=''):
        for corner in ('slow', 'fast'):
            base, req, eps = self.sta(corner)
            line = []
            if other is not None:
                new, _, _ = other.sta(corner, required=req)
            for e in sorted(eps):
                if other is None:
                    line.append('%s S%+.2f H%+.2f' % (e, base[e]['setup'], base[e]['hold']))
                else:
                    line.append('%s S%+.2f>%+.2f H%+.2f>%+.2f' % (e, base[e]['setup'], new[e]['setup'], base[e]['hold'], new[e]['hold']))
            print('  %-10s %-6s %s' % (label, corner, '  '.join(line)))

    # output
    def place(self, inst):
        d = self.insts[inst]
        return CORE[0] + d['site'] * SITE_W, CORE[1] + d['row'] * ROW_H, row_orient(d['row'])

    def check_overlap(self):
        rows = {}
        for i, d in self.insts.items():
            w = width(d['master']) // SITE_W
            for s in range(d['site'], d['site'] + w):
                key = (d['row'], s)
                if key in rows:
                    raise Exception('%s overlaps %s' % (i, rows[key]))
                if s >= NSITES:
                    raise Exception('%s off row' % i)
                rows[key] = i

    def conns(self):
        out = []
        for n in self.order:
            d = self.nets[n]
            out.append((n, d['driver']))
            out += [(n, s) for s in d['sinks']]
        for clk in self.clocks:
            out.append((clk, '/' + clk))
            for ff in sorted(self.clock_of):
                if self.clock_of[ff] == clk:
                    out.append((clk, ff + '/CLK'))
        return out

    def digest(self):
        lines = []
        for i in sorted(self.insts):
            x, y, o = self.place(i)
            lines.append('%s %s %d %d %s' % (i, self.insts[i]['master'], x, y, o))
        pins = {}
        for n, p in self.conns():
            pins.setdefault(n, []).append(p)
        for n in sorted(pins):
            lines.append('%s: %s' % (n, ' '.join(sorted(pins[n]))))
        text = ''.join(l + '\n' for l in lines)
        return hashlib.sha256(text.encode()).hexdigest()

    def write(self, folder, libdir, corrupt=None):
        self.check_overlap()
        os.makedirs(folder + '/timing', exist_ok=True)
        dg = self.digest()
        d = []
        d.append('eco-design 1')
        d.append('design eco_spec')
        d.append('digest ' + dg)
        d.append('dbu %d' % DBU)
        d.append('die %d %d %d %d' % DIE)
        d.append('core %d %d %d %d' % CORE)
        d.append('start_area %s' % fmt_area(self.cell_area()))
        d.append('spent_area %s' % fmt_area(self.spent_area))
        d.append('round %d' % self.round)
        for k, v in self.settings:
            d.append('set %s %s' % (k, v))
        for m in masters():
            d.append('master %s core %d %d' % (m, width(m), ROW_H))
        d.append('master TAPCELLx1 tap %d %d' % (2 * SITE_W, ROW_H))
        d.append('master FILLERx1 filler %d %d' % (SITE_W, ROW_H))
        for r in range(NROWS):
            d.append('row ROW_%d coreSite %d %d %s %d %d' % (r, CORE[0], CORE[1] + r * ROW_H, row_orient(r), NSITES, SITE_W))
        d.append('site coreSite %d %d' % (SITE_W, ROW_H))
        for i in sorted(self.insts):
            x, y, o = self.place(i)
            d.append('inst %s %s %d %d %s %s %s' % (i, self.insts[i]['master'], x, y, o, self.insts[i]['status'], self.inst_flags(i)))
        for clk in self.clocks:
            d.append('port %s input %s' % (clk, clk))
        for clk in self.clocks:
            d.append('net %s clock dont_touch' % clk)
        for n in self.order:
            d.append('net %s signal %s' % (n, 'dont_touch,marked' if self.nets[n]['marked'] else '-'))
        for n, p in self.conns():
            d.append('conn %s %s' % (n, p))
        for b in self.blockages:
            d.append('blockage %d %d %d %d hard' % b)
        d.append('layer M2 2 h 36')
        d.append('layer M3 3 v 36')
        gx = [0, 3000, 6000, 9000, 12000]
        gy = [0, 3300, 6600]
        d.append('gcell_x ' + ' '.join(map(str, gx)))
        d.append('gcell_y ' + ' '.join(map(str, gy)))
        for layer in ('M2', 'M3'):
            for ix in range(len(gx) - 1):
                for iy in range(len(gy) - 1):
                    d.append('gcell %s %d %d 83 12' % (layer, ix, iy))
        d.append('end')
        if corrupt and 'design' in corrupt:
            d = corrupt['design'](d)
        open(folder + '/design.txt', 'w').write('\n'.join(d) + '\n')

        # parasitics
        names = {n: i + 1 for i, n in enumerate(self.order)}
        s = ['*SPEF "IEEE 1481-1998"', '*DESIGN "eco_spec"', '*DATE "unknown"', '*VENDOR "spec"',
             '*PROGRAM "spec"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', '*DIVIDER /',
             '*DELIMITER :', '*BUS_DELIMITER [ ]', '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 OHM',
             '*L_UNIT 1 HENRY', '', '*NAME_MAP', '']
        for n in self.order:
            s.append('*%d %s' % (names[n], n))
        s.append('')
        for n in self.order:
            nd = self.nets[n]
            idx = names[n]
            s.append('*D_NET *%d %.4f' % (idx, nd['cw']))
            s.append('')
            s.append('*CONN')
            for p in [nd['driver']] + nd['sinks']:
                inst, pin = p.split('/')
                s.append('*I %s:%s %s *D %s' % (inst, pin, 'O' if p == nd['driver'] else 'I', self.insts[inst]['master']))
            s.append('')
            s.append('*CAP')
            s.append('1 *%d:1 %.4f' % (idx, nd['cw']))
            s.append('')
            s.append('*RES')
            inst, pin = nd['driver'].split('/')
            s.append('1 %s:%s *%d:1 %.4f' % (inst, pin, idx, nd['rw']))
            for j, p in enumerate(nd['sinks']):
                inst, pin = p.split('/')
                s.append('%d *%d:1 %s:%s 1.0000' % (j + 2, idx, inst, pin))
            s.append('*END')
            s.append('')
        open(folder + '/parasitics.spef', 'w').write('\n'.join(s))

        # timing
        pn = self.pin_net()
        for corner in ('slow', 'fast'):
            res, req, eps = self.sta(corner)
            t = ['eco-timing 1', 'design eco_spec', 'digest ' + dg, 'mode func', 'corner ' + corner, 'role ' + corner]
            for vt in ('r', 'l'):
                t.append('liberty %s/%s_%s.lib' % (libdir, corner, vt))
            t.append('spef parasitics.spef')
            for clk, period in self.clocks.items():
                t.append('clock %s %g' % (clk, period))

            def f(x):
                return 'inf' if x == INF else '%.2f' % x
            for n in self.order:
                nd = self.nets[n]
                for p in [nd['driver']] + nd['sinks']:
                    r = res[p]
                    t.append('pin %s %s %s %s %s %s %s %s %s' % (p, f(r['setup']), f(r['setup']), f(r['hold']), f(r['hold']),
                                                                  f(r['arrival']), f(r['arrival']), f(r['slew']), f(r['slew'])))
            for n in self.order:
                nd = self.nets[n]
                t.append('limit %s %g %.2f 46 %d inf' % (nd['driver'], self.slew_limit, self.load(n), len(nd['sinks'])))
                for p in nd['sinks']:
                    t.append('limit %s %g inf inf inf inf' % (p, self.slew_limit))
            for e in sorted(eps):
                t.append('endpoint %s both' % e)
            t.append('end')
            if corrupt and corner in corrupt:
                t = corrupt[corner](t)
            open('%s/timing/func.%s.txt' % (folder, corner), 'w').write('\n'.join(t) + '\n')
