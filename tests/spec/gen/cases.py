import sys, os, shutil
from gen import *

ROOT = sys.argv[1]   # tests/cases/engine


def out(case, sub=None):
    folder = os.path.join(ROOT, case.name, sub) if sub else os.path.join(ROOT, case.name)
    depth = '../../' if sub else '../'
    return folder, depth + case.library


def emit(case, sub=None, corrupt=None):
    folder, lib = out(case, sub)
    case.write(folder, lib, corrupt)


def heavy_slew_net(c, name, drv, sink, sink_slew, cw=20):
    c.net(name, drv, [sink], cw=cw, rw=100)
    c.slew_extra_for(name, sink_slew)


def set_sink_slew(c, net, sink_slew):
    """choose the wire's slew degradation so the slow-corner sink slew is exact"""
    nd = c.nets[net]
    inst = nd['driver'].split('/')[0]
    drv = slew(c.insts[inst]['master'], 'slow', c.load(net))
    nd['extra'] = sink_slew - drv


def pin_slacks(c, label, pins):
    for corner in ('slow', 'fast'):
        base = c.sta(corner)[0]
        print('  %-10s %-6s %s' % (label, corner, '  '.join(
            '%s S%+.2f H%+.2f' % (p, base[p]['setup'], base[p]['hold']) for p in pins)))


# r1_hold_setup_upsize
c = Case('r1_hold_setup_upsize')
c.cell('FFa', 'DFFHQNx1_L', 2, 40)
c.cell('U1', 'BUFx2_L', 2, 62)
c.cell('FFz', 'DFFHQNx1_L', 2, 80)
c.net('n1', 'FFa/QN', ['U1/A'])
c.net('n2', 'U1/Y', ['FFz/D'], cw=26, rw=100)
c.target('FFz/D', slow=(-20, 40), fast=(150, 4))
c.anchor()
print(c.name)
c.report(label='base')
c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
c.report(c.resized('U1', 'BUFx4_R'), 'U1 x4_R')
c.report(c.inserted('d', 'HB1x1_L', 'n2', ['FFz/D']), 'HB@FFz/D')
emit(c)

# r1_final_electrical
for sub, hold in (('tight', 6), ('loose', 20)):
    c = Case('r1_final_electrical', slew_limit=100)
    c.cell('FFa', 'DFFHQNx1_L', 5, 20)
    c.cell('B1', 'BUFx2_L', 5, 50)
    c.cell('FFh', 'DFFHQNx1_L', 9, 50)
    c.net('n1', 'FFa/QN', ['B1/A'])
    c.net('n2', 'B1/Y', ['FFh/D'], cw=20, rw=100)
    set_sink_slew(c, 'n2', 102)
    c.target('FFh/D', slow=(200, 30), fast=(300, hold))
    c.anchor()
    c.setting('reach_rows', '4')
    c.block_left(139, [(5, 55, 56)])
    print(c.name, sub)
    c.report(label='base')
    c.report(c.resized('B1', 'BUFx4_L'), 'B1 x4_L')
    c.report(c.resized('B1', 'BUFx4_R'), 'B1 x4_R')
    for m in ('BUFx4_L', 'BUFx4_R'):
        print('  slew', m, '%.2f' % (slew(m, 'slow', c.load('n2')) + c.nets['n2']['extra']))
    emit(c, sub)

# r1_wns_worse
for sub in ('shared', 'separate'):
    c = Case('r1_wns_worse')
    c.cell('FFw', 'DFFHQNx1_L', 3, 20)
    c.cell('D1', 'INVx1_L', 3, 45)
    c.cell('FFW', 'DFFHQNx1_L', 3, 60)
    c.cell('G', 'BUFx2_L', 5, 50)
    c.cell('FFE', 'DFFHQNx1_L', 5, 70)
    c.net('nw', 'FFw/QN', ['D1/A'], marked=True)
    if sub == 'shared':
        c.net('n1', 'D1/Y', ['FFW/D', 'G/A'], cw=1.0, rw=30)
    else:
        c.cell('FFg', 'DFFHQNx1_L', 5, 20)
        c.net('n1', 'D1/Y', ['FFW/D'], cw=1.0, rw=30)
        c.net('ng', 'FFg/QN', ['G/A'], cw=1.0, rw=30)
    c.net('nG', 'G/Y', ['FFE/D'], cw=20, rw=100)
    c.target('FFW/D', slow=(-60, 30), fast=(100, 20))
    c.target('FFE/D', slow=(-10, 40), fast=(150, 30))
    c.anchor()
    c.setting('reach_rows', '4')
    c.block_left(139, [(5, 55, 56)])
    print(c.name, sub)
    c.report(label='base')
    c.report(c.resized('G', 'BUFx4_L'), 'G x4_L')
    c.report(c.resized('G', 'BUFx4_R'), 'G x4_R')
    emit(c, sub)

# r2_false_path_hold
c = Case('r2_false_path_hold')
c.clocks = {'clk': 500, 'bclk': 1000}
# each register's launch record names its own clock, as the export writes it
c.launch = True
c.cell('FFbus', 'DFFHQNx1_L', 2, 20, clock='bclk')
c.cell('FFcore', 'DFFHQNx1_L', 4, 20, clock='clk')
c.cell('G', 'AND2x2_L', 3, 50)
c.cell('FFd', 'DFFHQNx1_L', 3, 70)
c.net('nb', 'FFbus/QN', ['G/A'])
c.net('nc', 'FFcore/QN', ['G/B'])
c.net('nd', 'G/Y', ['FFd/D'])
c.latency['FFcore'] = 100
c.false_hold.add('FFbus')
c.target('FFd/D', slow=(80, 60), fast=(200, 35))
c.anchor()
print(c.name)
c.report(label='base')
for corner in ('fast',):
    res, req, eps = c.sta(corner)
    c2 = copy.deepcopy(c)
    c2.false_hold = set()
    r2, _, _ = c2.sta(corner, required=req)
    print('  naive hold at FFd/D (all startpoints): %.2f' % r2['FFd/D']['hold'])
emit(c)

# r3_two_edits_one_path
c = Case('r3_two_edits_one_path')
c.cell('FFc', 'DFFHQNx1_R', 4, 10)
c.cell('B1', 'BUFx2_L', 4, 40)
c.cell('FF3', 'DFFHQNx1_R', 2, 40)
c.cell('FF5L', 'DFFHQNx1_R', 8, 10)
c.cell('G2', 'AND2x2_L', 6, 80)
c.cell('B3', 'BUFx2_L', 6, 110)
c.cell('FF5', 'DFFHQNx1_R', 6, 140)
c.net('n0', 'FFc/QN', ['B1/A'])
c.net('n1', 'B1/Y', ['G2/A', 'FF3/D'], cw=1.0, rw=30, marked=True)
c.net('n5', 'FF5L/QN', ['G2/B'], marked=True)
c.net('n2', 'G2/Y', ['B3/A'])
c.net('n3', 'B3/Y', ['FF5/D'], marked=True)
c.target('FF5/D', slow=(40, 24), fast=(150, -13))
c.target('FF3/D', slow=(150, 25), fast=(250, -12))
c.setting('dont_use', 'BUF*')
c.anchor()
print(c.name)
c.report(label='base')
for m in ('HB1x1_L', 'HB1x1_R'):
    one = c.inserted('d1', m, 'n0', ['B1/A'])
    c.report(one, 'B1/A ' + m)
    c.report(c.inserted('d2', m, 'n2', ['B3/A']), 'B3/A ' + m)
    c.report(one.inserted('d2', m, 'n2', ['B3/A']), 'both ' + m)
emit(c)

# r4_edge_classes
for sub, flop in (('falling', 'DFFLQNx1_L'), ('rising', 'DFFHQNx1_L')):
    c = Case('r4_edge_classes')
    c.cell('FFa', flop, 3, 20)
    c.cell('FFb', flop, 3, 60)
    c.net('n1', 'FFa/QN', ['FFb/D'], cw=0.5)
    c.target('FFb/D', slow=(200, 20), fast=(300, -2))
    c.anchor()
    c.setting('reach_rows', '4')
    c.block_left(139, [])
    print(c.name, sub)
    c.report(label='base')
    c.report(c.resized('FFa', 'DFFHQNx1_R'), 'FFa rise R')
    emit(c, sub)

# r5_flop_neighbour
for sub in ('flop', 'movable'):
    c = Case('r5_flop_neighbour', slew_limit=100)
    c.cell('FF1', 'DFFHQNx1_L', 5, 30)
    c.cell('G', 'BUFx2_L', 5, 50)
    c.cell('FFs', 'DFFHQNx1_L', 10, 50)
    c.net('n1', 'FF1/QN', ['G/A'])
    c.net('n2', 'G/Y', ['FFs/D'], cw=20, rw=100)
    set_sink_slew(c, 'n2', 102)
    c.target('FFs/D', slow=(200, 30), fast=(300, 40))
    if sub == 'flop':
        c.cell('FF2', 'DFFHQNx1_L', 5, 55)
        c.net('nq', 'FF2/QN', ['FF2/D'], cw=0.5)
        c.target('FF2/D', slow=(400, 40), fast=(450, 50))
        windows = [(5, 28, 29), (5, 75, 76)]
    else:
        c.cell('N1', 'BUFx2_L', 5, 55)
        c.cell('FFn', 'DFFHQNx1_L', 12, 20)
        c.cell('FFm', 'DFFHQNx1_L', 12, 60)
        c.net('nn', 'FFn/QN', ['N1/A'], cw=1.0, rw=30)
        c.net('nm', 'N1/Y', ['FFm/D'], cw=1.0, rw=30)
        c.target('FFm/D', slow=(400, 40), fast=(450, 50))
        windows = [(5, 28, 29), (5, 60, 61)]
    c.anchor()
    c.setting('reach_rows', '4')
    c.block_left(139, windows)
    print(c.name, sub)
    c.report(label='base')
    c.report(c.resized('G', 'BUFx4_L'), 'G x4_L')
    print('  slew x4_L %.2f' % (slew('BUFx4_L', 'slow', c.load('n2')) + c.nets['n2']['extra']))
    emit(c, sub)

# r10_area_rounds
def r10(sub, rnd):
    c = Case('r10_area_rounds', slew_limit=100, round_=rnd, area_case=True)
    c.cell('FFa', 'DFFHQNx1_L', 1, 10)
    for i in range(1, 8):
        c.cell('D%d' % i, 'BUFx2_L', 3, 20 + 25 * (i - 1))
        c.cell('S%d' % i, 'DFFHQNx1_L', 6, 10 + 27 * (i - 1))
    c.net('n0', 'FFa/QN', ['D%d/A' % i for i in range(1, 8)], cw=2.0, rw=30)
    for i in range(1, 8):
        c.net('m%d' % i, 'D%d/Y' % i, ['S%d/D' % i], cw=20, rw=100)
        set_sink_slew(c, 'm%d' % i, 116 - 2 * i)
        c.target('S%d/D' % i, slow=(200, 30), fast=(300, 40))
    c.anchor()
    if rnd == 2:
        c.spent_area = round(0.029 * c.cell_area(), 6)
    return c


for sub, rnd in (('round1', 1), ('round2', 2)):
    c = r10(sub, rnd)
    if rnd == 1:
        print(c.name, 'start_area %.6f, 2.5%% %.6f, 3%% %.6f, upsize %.5f' % (c.cell_area(), 0.025 * c.cell_area(), 0.03 * c.cell_area(), area('BUFx4_L') - area('BUFx2_L')))
        c.report(label='base')
        c.report(c.resized('D1', 'BUFx4_L'), 'D1 x4_L')
        print('  slew x4_L S1 %.2f' % (slew('BUFx4_L', 'slow', c.load('m1')) + c.nets['m1']['extra']))
    else:
        print('  round 2 spent %.6f, left %.6f' % (c.spent_area, 0.03 * c.cell_area() - c.spent_area))
    emit(c, sub)

# s1_current_slack
c = Case('s1_current_slack')
c.cell('FFa', 'DFFHQNx1_L', 2, 20)
c.cell('U1', 'BUFx2_L', 2, 50)
c.cell('FFh', 'DFFHQNx1_R', 4, 20)
c.cell('U2', 'AND2x2_L', 3, 60)
c.cell('FFe', 'DFFHQNx1_L', 3, 80)
c.net('n0', 'FFa/QN', ['U1/A'])
c.net('n1', 'U1/Y', ['U2/A'], cw=32, rw=100)
c.net('n3', 'FFh/QN', ['U2/B'])
c.net('n2', 'U2/Y', ['FFe/D'])
c.latency['FFh'] = 0.0
c.target('FFe/D', slow=(-20, 60), fast=(150, -1))
c.anchor()
# tune FFh launch so that the pin slack at U2/B is +3 at the slow corner
res, req, eps = c.sta('slow')
c.latency['FFh'] = {'slow': round(res['U2/B']['setup'] - 3, 2), 'fast': 0.0}
print(c.name, 'FFh latency', c.latency['FFh'])
res, req, eps = c.sta('slow')
print('  U2/B setup %.2f  U2/A setup %.2f' % (res['U2/B']['setup'], res['U2/A']['setup']))
c.report(label='base')
up = c.resized('U1', 'BUFx4_L')
c.report(up, 'U1 x4_L')
c.report(c.resized('U1', 'BUFx4_R'), 'U1 x4_R')
for m in ('HB1x1_L', 'BUFx2_L', 'BUFx2_R'):
    c.report(up.inserted('d', m, 'n2', ['FFe/D']), '+' + m + '@D')
    c.report(up.inserted('d', m, 'n3', ['U2/B']), '+' + m + '@U2B')
c.report(up.resized('U2', 'AND2x2_R'), 'U2 R')
for corner in ('slow', 'fast'):
    r, _, _ = up.sta(corner, required=c.sta(corner)[1])
    print('  after upsize %s: U2/B setup %.2f hold %.2f, U2/A hold %.2f' % (corner, r['U2/B']['setup'], r['U2/B']['hold'], r['U2/A']['hold']))
emit(c)

# s2_slow_hold
c = Case('s2_slow_hold')
c.cell('FFa', 'DFFHQNx1_L', 3, 20)
c.cell('FFb', 'DFFHQNx1_L', 3, 60)
c.net('n1', 'FFa/QN', ['FFb/D'], cw=0.5)
c.target('FFb/D', slow=(300, -6), fast=(400, 20))
c.anchor()
print(c.name)
c.report(label='base')
c.report(c.inserted('d', 'HB1x1_R', 'n1', ['FFb/D']), 'HB@FFb/D')
emit(c)

# s3_near_margin
c = Case('s3_near_margin', slew_limit=100)
c.cell('FFa', 'DFFHQNx1_L', 3, 20)
c.cell('FFb', 'DFFHQNx1_L', 3, 60)
c.cell('FFc', 'DFFHQNx1_L', 8, 20)
c.cell('U1', 'BUFx2_L', 8, 50)
c.cell('FFd', 'DFFHQNx1_L', 8, 80)
c.net('n1', 'FFa/QN', ['FFb/D'], cw=0.5)
c.net('n2', 'FFc/QN', ['U1/A'])
c.net('n3', 'U1/Y', ['FFd/D'], cw=20, rw=100)
set_sink_slew(c, 'n3', 99)
c.target('FFb/D', slow=(300, 30), fast=(400, 1))
c.target('FFd/D', slow=(250, 60), fast=(350, 40))
c.anchor()
print(c.name)
c.report(label='base')
c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
print('  slew x4_L %.2f' % (slew('BUFx4_L', 'slow', c.load('n3')) + c.nets['n3']['extra']))
emit(c)

# s4_hold_reserve
c = Case('s4_hold_reserve', area_case=True)
c.setting('delay_cells', 'HB1x1_R')
for i in range(1, 8):
    c.cell('FFs%d' % i, 'DFFHQNx1_L', 2 * i - 1, 10)
    c.cell('U%d' % i, 'BUFx2_L', 2 * i - 1, 40)
    c.cell('FFz%d' % i, 'DFFHQNx1_L', 2 * i - 1, 60)
    c.net('a%d' % i, 'FFs%d/QN' % i, ['U%d/A' % i])
    c.net('m%d' % i, 'U%d/Y' % i, ['FFz%d/D' % i], cw=20, rw=100)
    c.target('FFz%d/D' % i, slow=(-9 - i, 40), fast=(150, 30))
for j in range(1, 3):
    c.cell('FFh%d' % j, 'DFFHQNx1_L', 13 + 2 * j, 10)
    c.cell('FFq%d' % j, 'DFFHQNx1_L', 13 + 2 * j, 60)
    c.net('k%d' % j, 'FFh%d/QN' % j, ['FFq%d/D' % j], cw=0.5)
    c.target('FFq%d/D' % j, slow=(300, 20), fast=(400, -14))
c.anchor()
allowance = 0.025 * c.cell_area()
hold = 2 * area('HB1x1_R')
estimate = 2 * 19.0 / 21.0 * area('HB1x1_R')
print(c.name, 'start_area %.6f allowance %.5f hold %.5f (estimate %.5f) left for setup %.5f (%.5f)' % (
    c.cell_area(), allowance, hold, estimate, allowance - hold, allowance - estimate))
c.report(label='base')
c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
c.report(c.inserted('d', 'HB1x1_R', 'k1', ['FFq1/D']), 'HB@FFq1/D')
emit(c)

# s6_hold_below_join
for sub in ('room', 'register'):
    c = Case('s6_hold_below_join')
    c.cell('A1', 'DFFHQNx1_L', 4, 20)
    c.cell('S', 'DFFHQNx1_L', 6, 20)
    c.cell('A2', 'DFFHQNx1_L', 8, 20)
    c.cell('G1', 'AND2x2_L', 4, 60)
    c.cell('G2', 'AND2x2_L', 8, 60)
    c.cell('M', 'AND2x2_L', 6, 80)
    c.cell('C', 'DFFHQNx1_L', 6, 100)
    c.net('na1', 'A1/QN', ['G1/A'])
    c.net('na2', 'A2/QN', ['G2/A'])
    c.net('ns', 'S/QN', ['G1/B', 'G2/B'])
    c.net('ng1', 'G1/Y', ['M/A'])
    c.net('ng2', 'G2/Y', ['M/B'])
    c.net('nm', 'M/Y', ['C/D'])
    c.latency['S'] = 60
    if sub == 'register':
        # A2 launches with S at the slow corner and with A1 at the fast one
        c.latency['A2'] = {'slow': 60, 'fast': 0.0}
    c.target('C/D', slow=(8, 40), fast=(150, -14))
    c.anchor()
    print(c.name, sub)
    c.report(label='base')
    pin_slacks(c, 'pins', ['G1/A', 'G1/B', 'G2/A', 'G2/B', 'M/A', 'M/B', 'C/D'])
    one = c.inserted('d1', 'HB1x1_R', 'na1', ['G1/A'])
    both = one.inserted('d2', 'HB1x1_R', 'na2', ['G2/A'])
    c.report(one, 'HB@G1/A')
    c.report(both, 'HB@G1A+G2A')
    for corner in ('slow', 'fast'):
        req = c.sta(corner)[1]
        for label, other in (('HB@G1/A', one), ('both', both)):
            r, _, _ = other.sta(corner, required=req)
            print('  %-10s %-6s G1/A S%+.2f H%+.2f  G2/A S%+.2f H%+.2f' % (
                label, corner, r['G1/A']['setup'], r['G1/A']['hold'], r['G2/A']['setup'], r['G2/A']['hold']))
    for m in ('BUFx2_L', 'HB1x1_R'):
        c.report(c.inserted('d', m, 'nm', ['C/D']), m + '@C/D')
        c.report(c.inserted('d', m, 'ng1', ['M/A']), m + '@M/A')
        c.report(c.inserted('d', m, 'na2', ['G2/A']), m + '@G2/A')
    c.report(c.resized('A2', 'DFFHQNx1_R'), 'A2 R')
    c.report(c.resized('G1', 'AND2x2_R'), 'G1 R')
    emit(c, sub)


# s7_setup_trade
for sub, critical, other, trade in (('trade', -30, -10, None), ('no_trade', -30, -10, '0'),
                                    ('passing', -30, 2, None), ('worst', -10, -30, None)):
    c = Case('s7_setup_trade')
    c.cell('FFs', 'DFFHQNx1_L', 6, 10)
    c.cell('D1', 'INVx1_L', 6, 40)
    c.cell('U1', 'BUFx2_L', 5, 60)
    c.cell('FFc', 'DFFHQNx1_L', 5, 90)
    c.cell('U2', 'BUFx2_L', 7, 60)
    c.cell('FFo', 'DFFHQNx1_L', 7, 90)

    # nw keeps D1 dont_touch, so the shared stage can be neither sized nor swapped
    c.net('nw', 'FFs/QN', ['D1/A'], marked=True)
    c.net('ns', 'D1/Y', ['U1/A', 'U2/A'])
    c.net('nc', 'U1/Y', ['FFc/D'], cw=20, rw=100)
    c.net('no', 'U2/Y', ['FFo/D'])
    c.target('FFc/D', slow=(critical, 80), fast=(150, 80))
    c.target('FFo/D', slow=(other, 80), fast=(150, 80))
    if trade is not None:
        c.setting('setup_trade', trade)
    c.anchor()

    print(c.name, sub)
    c.report(label='base')
    pin_slacks(c, 'pins', ['D1/Y', 'U1/A', 'U2/A', 'U1/Y', 'U2/Y'])
    for m in ('BUFx4_L', 'BUFx4_R'):
        c.report(c.resized('U1', m), 'U1 ' + m)
        c.report(c.resized('U2', m), 'U2 ' + m)
    c.report(c.inserted('b', 'BUFx2_L', 'ns', ['U2/A']), 'shield U2')
    c.report(c.resized('U1', 'BUFx4_L').inserted('b', 'BUFx2_L', 'ns', ['U1/A']), 'x4+shield')
    for corner in ('slow', 'fast'):
        print('  %-6s D1 %.3f ps for 0.6 fF, U1 x2_L %.3f x4_L %.3f ps, nc slew %.2f' % (
            corner, delay('INVx1_L', corner, c.load('ns') + 0.6) - delay('INVx1_L', corner, c.load('ns')),
            delay('BUFx2_L', corner, c.load('nc')), delay('BUFx4_L', corner, c.load('nc')),
            slew('BUFx2_L', corner, c.load('nc'))))
    emit(c, sub)


# s8_side_input_cap
for sub, side in (('gain', -11.8), ('cap', -8)):
    c = Case('s8_side_input_cap')
    c.clocks = {'clk': 500, 'bclk': 1000}
    # with launch records G/A (clk) and G/B (bclk) still do not compare
    c.launch = True
    c.cell('FFa', 'DFFHQNx1_L', 4, 20)
    c.cell('U1', 'BUFx2_L', 4, 50)
    c.cell('FFx', 'DFFHQNx1_L', 6, 20, clock='bclk')
    c.cell('G', 'AND2x2_L', 5, 80)
    c.cell('FFd', 'DFFHQNx1_L', 5, 100)
    c.net('n1', 'FFa/QN', ['U1/A'])
    c.net('n2', 'U1/Y', ['G/A'], cw=26, rw=100)
    c.net('nx', 'FFx/QN', ['G/B'])
    c.net('nd', 'G/Y', ['FFd/D'])
    c.latency['FFa'] = 100
    c.target('FFd/D', slow=(-12, 40), fast=(150, 40))
    c.anchor()

    # the bclk paths into FFd/D get less required time than the clk paths, as
    # under a bound on the crossing, which sets the slack of G/B however early
    # FFx launches
    c.setup_shift['bclk'] = 0.0
    shift = round(c.sta('slow')[0]['G/B']['setup'] - side, 2)
    c.setup_shift['bclk'] = shift

    print(c.name, sub, 'bclk required time less %.2f ps' % shift)
    c.report(label='base')
    pin_slacks(c, 'pins', ['U1/Y', 'G/A', 'G/B', 'G/Y', 'FFd/D'])
    for corner in ('slow', 'fast'):
        res = c.sta(corner)[0]
        print('  %-6s arrival G/A %.2f G/B %.2f, U1 x2_L %.3f x4_L %.3f x4_R %.3f, FFa %.3f ps for 0.6 fF' % (
            corner, res['G/A']['arrival'], res['G/B']['arrival'],
            delay('BUFx2_L', corner, c.load('n2')), delay('BUFx4_L', corner, c.load('n2')),
            delay('BUFx4_R', corner, c.load('n2')),
            delay('DFFHQNx1_L', corner, c.load('n1') + 0.6) - delay('DFFHQNx1_L', corner, c.load('n1'))))
    for m in ('BUFx4_L', 'BUFx4_R'):
        c.report(c.resized('U1', m), 'U1 ' + m)
    c.report(c.resized('G', 'AND2x4_L'), 'G x4_L')
    emit(c, sub)


# s9_rise_fall
for sub, rise, fall in (('rise', -10, -2), ('fall', 20, -10), ('switch', -2, -10)):
    c = EdgeCase('s9_rise_fall')
    c.cell('FFa', 'DFFHQNx1_L', 4, 20)
    c.cell('FFb', 'DFFHQNx1_L', 6, 20)
    c.cell('X', 'XNOR2x1_L', 5, 60)
    c.cell('FFz', 'DFFHQNx1_L', 5, 80)
    c.net('na', 'FFa/QN', ['X/A'])
    c.net('nb', 'FFb/QN', ['X/B'])
    c.net('nx', 'X/Y', ['FFz/D'])
    c.target('FFz/D', slow=((rise, fall), 40), fast=(150, 60))
    c.anchor()

    print(c.name, sub)
    c.report(label='base')
    up = c.resized('X', 'XNOR2x2_L')
    c.report(up, 'X x2')
    for corner in ('slow', 'fast'):
        base, new = c.sta(corner)[0], up.sta(corner)[0]
        print('  %-6s arrival r/f X/A %.2f/%.2f X/Y %.2f/%.2f > %.2f/%.2f, change %+.2f/%+.2f' % (
            (corner,) + base['X/A']['arrival'] + base['X/Y']['arrival'] + new['X/Y']['arrival'] +
            tuple(new['X/Y']['arrival'][i] - base['X/Y']['arrival'][i] for i in (0, 1))))
        for master in ('XNOR2x1_L', 'XNOR2x2_L'):
            print('  %-6s %s arcs from A at %.2f fF: %s' % (corner, master, c.load('nx'), ', '.join(
                '%s r %.2f f %.2f' % (sense, dr, df) for pin, sense, dr, df in lib_rf.arcs(master, corner, c.load('nx'))
                if pin == 'A')))
    emit(c, sub)


# s10_below_join_limits
def join_spine(leaves, buffers, area_case=False):
    """S joins the spine at G1/B. A1 enters at G1/A and Ak at Gk/B, buffers follow the last gate"""
    c = Case('s10_below_join_limits', area_case=area_case)
    c.cell('S', 'DFFHQNx1_L', 6, 10)
    c.latency['S'] = 60

    # the A flops sit above the gates so that a chain, placed below its gate, never shortens the
    # wire from its flop. a shorter wire speeds the flop up, and C/D, the worst hold endpoint of
    # the mode, would lose a few hundredths of a ps on a chain that gains it nothing on its own
    for k in range(1, leaves + 1):
        c.cell('A%d' % k, 'DFFHQNx1_L', 12 if k % 2 else 14, 4 + 11 * (k - 1))
        c.cell('G%d' % k, 'AND2x2_L', 10, 4 + 11 * (k - 1))
    for i in range(1, buffers + 1):
        c.cell('U%d' % i, 'BUFx2_L', 3, 4 + 10 * (i - 1))
    c.cell('C', 'DFFHQNx1_L', 5, 90)

    c.net('ns', 'S/QN', ['G1/B'])
    c.net('na1', 'A1/QN', ['G1/A'])
    for k in range(2, leaves + 1):
        c.net('na%d' % k, 'A%d/QN' % k, ['G%d/B' % k])
    stages = ['G%d' % k for k in range(1, leaves + 1)] + ['U%d' % i for i in range(1, buffers + 1)]
    for k, stage in enumerate(stages):
        sink = stages[k + 1] + '/A' if k + 1 < len(stages) else 'C/D'
        c.net('n' + stage.lower(), stage + '/Y', [sink])

    # Ak launches one gate later than A(k-1), so every branch reaches C/D at once
    step = {}
    for corner in ('slow', 'fast'):
        step[corner] = delay('AND2x2_L', corner, c.load('ng1')) + c.elmore('ng1', 'G2/A' if leaves > 1 else 'C/D')
    for k in range(2, leaves + 1):
        c.latency['A%d' % k] = {corner: (k - 1) * step[corner] for corner in step}
    c.target('C/D', slow=(7, 40), fast=(150, -13))
    c.anchor()
    return c


def join_pins(c):
    """cell inputs below the hold margin, the endpoint among them"""
    fast = c.sta('fast')[0]
    return len([p for p in fast if not p.endswith(('/QN', '/Y')) and fast[p]['hold'] < 5])


for sub, leaves, buffers in (('pins', 16, 18), ('pins_within', 16, 16), ('chains17', 17, 0), ('chains16', 16, 0)):
    c = join_spine(leaves, buffers)
    print(c.name, sub, '%d branches, %d buffers, %d pins below the hold margin with C/D' % (leaves, buffers, join_pins(c)))
    c.report(label='base')
    pin_slacks(c, 'pins', ['G1/A', 'G1/B'] + ['G%d/B' % k for k in (2, leaves)] + ['G%d/Y' % leaves])
    chained = c.inserted('d1', 'HB1x1_R', 'na1', ['G1/A'])
    for k in range(2, leaves + 1):
        chained = chained.inserted('d%d' % k, 'HB1x1_R', 'na%d' % k, ['G%d/B' % k])
    c.report(chained, 'HB@leaves')
    c.report(c.resized('G1', 'AND2x2_R'), 'G1 R')
    if buffers:
        c.report(c.resized('U1', 'BUFx2_R'), 'U1 R')
    emit(c, sub)

for sub, setting, value in (('area_block', 'area_allowance', '0.062'), ('area_region', 'region_share', '0.002')):
    c = join_spine(2, 0, area_case=True)
    c.setting(setting, value)
    start = c.cell_area()
    free = NROWS * NSITES * SITE_W * ROW_H / DBU / DBU - start
    if setting == 'area_allowance':
        left = (float(value) - 0.005) * start
    else:
        c.setting('area_allowance', '0.5')
        left = float(value) * free
    print(c.name, sub, 'start_area %.5f, free %.5f, area left %.5f, one HB1x1_R %.5f, two %.5f' % (
        start, free, left, area('HB1x1_R'), 2 * area('HB1x1_R')))
    c.report(label='base')
    one = c.inserted('d1', 'HB1x1_R', 'na1', ['G1/A'])
    c.report(one, 'HB@G1/A')
    c.report(one.inserted('d2', 'HB1x1_R', 'na2', ['G2/B']), 'HB@both')
    emit(c, sub)

# later_chain: the s6 block with both branches behind one buffer B, which also feeds FFq
c = Case('s10_below_join_limits')
c.cell('A', 'DFFHQNx1_L', 2, 10)
c.cell('B', 'BUFx4_L', 2, 40)
c.cell('FFq', 'DFFHQNx1_L', 2, 60)
c.cell('S', 'DFFHQNx1_L', 6, 20)
c.cell('G1', 'AND2x2_L', 4, 60)
c.cell('G2', 'AND2x2_L', 8, 60)
c.cell('M', 'AND2x2_L', 6, 80)
c.cell('C', 'DFFHQNx1_L', 6, 100)
c.net('nw', 'A/QN', ['B/A'])
c.net('nb', 'B/Y', ['G1/A', 'G2/A', 'FFq/D'])
c.net('ns', 'S/QN', ['G1/B', 'G2/B'])
c.net('ng1', 'G1/Y', ['M/A'])
c.net('ng2', 'G2/Y', ['M/B'])
c.net('nm', 'M/Y', ['C/D'])
c.latency['S'] = 60
c.target('C/D', slow=(7, 40), fast=(150, -14))
c.target('FFq/D', slow=(3, 40), fast=(150, 40))
c.setting('dont_use', 'HB* BUFx2*')

# FFq/D is below the anchor's usual +6 ps, so the anchor drops to +1 ps to stay the worst endpoint
c.anchor()
c.target('FFk2/D', slow=(1, 30), fast=(60, 6))
print(c.name, 'later_chain')
c.report(label='base')
pin_slacks(c, 'pins', ['B/A', 'G1/A', 'G2/A', 'G1/Y', 'M/A'])
# two BUFx4_R per branch, the smallest chain that covers 19 ps once HB and BUFx2 are barred
one = c.inserted('d1', 'BUFx4_R', 'nb', ['G1/A']).inserted('d2', 'BUFx4_R', 'nb', ['d1/A'])
two = one.inserted('d3', 'BUFx4_R', 'nb', ['G2/A']).inserted('d4', 'BUFx4_R', 'nb', ['d3/A'])
c.report(one, '2xR@G1/A')
c.report(two, '2xR@both')
for corner in ('slow', 'fast'):
    print('  %-6s B %.3f ps at %.2f fF, %.3f ps with 0.6 fF more, %.3f with 1.2' % (
        corner, delay('BUFx4_L', corner, c.load('nb')), c.load('nb'), delay('BUFx4_L', corner, c.load('nb') + 0.6),
        delay('BUFx4_L', corner, c.load('nb') + 1.2)))
c.report(c.resized('B', 'BUFx4_R'), 'B R')
c.report(c.resized('B', 'BUFx2_L'), 'B x2')
c.report(c.resized('A', 'DFFHQNx1_R'), 'A R')
c.report(c.resized('G2', 'AND2x2_R'), 'G2 R')
emit(c, 'later_chain')


# decide_only
c = Case('decide_only', slew_limit=100)
c.cell('FFa', 'DFFHQNx1_L', 3, 20)
c.cell('FFb', 'DFFHQNx1_L', 3, 60)
c.cell('FFc', 'DFFHQNx1_L', 8, 20)
c.cell('D1', 'BUFx2_L', 8, 50)
c.cell('FFd', 'DFFHQNx1_L', 8, 80)
c.net('n1', 'FFa/QN', ['FFb/D'], cw=0.5)
c.net('nc', 'FFc/QN', ['D1/A'], marked=True)
c.net('nd', 'D1/Y', ['FFd/D'], cw=20, rw=100, marked=True)
set_sink_slew(c, 'nd', 105)
c.target('FFb/D', slow=(300, 30), fast=(400, -6))
c.target('FFd/D', slow=(250, 60), fast=(350, 40))
c.anchor()
print(c.name)
c.report(label='base')
emit(c)


# s11_reasons
# other_endpoint and wns_guard: FFs drives U1 and FFo/D, so U1's larger input slows FFo/D
for sub, critical, other in (('other_endpoint', -30, 2), ('wns_guard', -55, -60)):
    c = Case('s11_reasons')
    c.cell('FFs', 'DFFHQNx1_L', 6, 10)
    c.cell('U1', 'BUFx2_L', 5, 60)
    c.cell('FFc', 'DFFHQNx1_L', 5, 90)
    c.cell('FFo', 'DFFHQNx1_L', 7, 60)
    c.net('ns', 'FFs/QN', ['U1/A', 'FFo/D'])
    c.net('nc', 'U1/Y', ['FFc/D'], cw=20, rw=100)
    c.target('FFc/D', slow=(critical, 80), fast=(150, 80))
    c.target('FFo/D', slow=(other, 80), fast=(150, 80))
    c.anchor()
    print(c.name, sub)
    c.report(label='base')
    for m in ('BUFx4_L', 'BUFx4_R'):
        c.report(c.resized('U1', m), 'U1 ' + m)
    for m in ('BUFx2_L', 'BUFx4_L'):
        c.report(c.inserted('b', m, 'ns', ['FFo/D']), m + '@FFo/D')
        c.report(c.inserted('b', m, 'ns', ['U1/A']), m + '@U1/A')
    emit(c, sub)

# electrical_limit: U1's larger input takes the load of FFs past its 46 fF limit
c = Case('s11_reasons')
c.cell('FFs', 'DFFHQNx1_L', 6, 10)
c.cell('U1', 'BUFx2_L', 5, 60)
c.cell('FFc', 'DFFHQNx1_L', 5, 90)
c.net('na', 'FFs/QN', ['U1/A'], cw=45)
c.net('nc', 'U1/Y', ['FFc/D'], cw=10, rw=100)
c.target('FFc/D', slow=(-20, 80), fast=(150, 80))
c.setting('margin_cap', '0')
c.anchor()
print(c.name, 'electrical_limit')
c.report(label='base')
for m in ('BUFx4_L', 'BUFx4_R'):
    c.report(c.resized('U1', m), 'U1 ' + m)
    print('  load of na with U1 %s %.2f fF' % (m, c.resized('U1', m).load('na')))
print('  load of na %.2f fF' % c.load('na'))
emit(c, 'electrical_limit')

# small_gain: G/B arrives 0.2 ps ahead of G/A, which caps the gain of a faster U1
c = Case('s11_reasons')
c.cell('FFa', 'DFFHQNx1_L', 4, 20)
c.cell('U1', 'BUFx4_R', 4, 50)
c.cell('FFx', 'DFFHQNx1_L', 6, 20)
c.cell('G', 'AND2x4_L', 5, 80)
c.cell('FFd', 'DFFHQNx1_L', 5, 100)
c.net('n1', 'FFa/QN', ['U1/A'])
c.net('n2', 'U1/Y', ['G/A'])
c.net('nx', 'FFx/QN', ['G/B'])
c.net('nd', 'G/Y', ['FFd/D'])
c.target('FFd/D', slow=(-12, 80), fast=(150, 80))
c.anchor()
res = c.sta('slow')[0]
c.latency['FFx'] = round(res['G/A']['arrival'] - res['G/B']['arrival'] - 0.2, 2)
print(c.name, 'small_gain', 'FFx latency', c.latency['FFx'])
c.report(label='base')
pin_slacks(c, 'pins', ['G/A', 'G/B', 'FFd/D'])
res = c.sta('slow')[0]
print('  slow arrival G/A %.2f G/B %.2f, U1 R %.3f L %.3f ps' % (
    res['G/A']['arrival'], res['G/B']['arrival'],
    delay('BUFx4_R', 'slow', c.load('n2')), delay('BUFx4_L', 'slow', c.load('n2'))))
c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
emit(c, 'small_gain')

# best_size: every cell on the path is at its largest size and fastest Vt
c = Case('s11_reasons')
c.cell('FFa', 'DFFHQNx1_L', 4, 20)
c.cell('U1', 'BUFx4_L', 4, 50)
c.cell('FFz', 'DFFHQNx1_L', 4, 80)
c.net('n1', 'FFa/QN', ['U1/A'])
c.net('n2', 'U1/Y', ['FFz/D'], cw=5, rw=100)
c.target('FFz/D', slow=(-10, 80), fast=(150, 80))
c.anchor()
print(c.name, 'best_size')
c.report(label='base')
emit(c, 'best_size')


# blockage_kinds
for sub in ('hard', 'halo', 'keepout', 'soft'):
    c = Case('blockage_kinds')
    c.cell('FFa', 'DFFHQNx1_R', 10, 40)
    c.cell('FFb', 'DFFHQNx1_R', 10, 80)
    c.net('n1', 'FFa/QN', ['FFb/D'], cw=0.5)
    c.target('FFb/D', slow=(300, 30), fast=(400, -2))
    c.anchor()
    c.setting('reach_rows', '4')
    near = [(9, 60, 119), (10, 60, 79), (10, 100, 119), (11, 60, 119)]
    far = [] if sub == 'soft' else [(13, 70, 89)]
    c.block_left(139, near + far)
    for row, first, last in near:
        c.block(row, first, last, sub)
    print(c.name, sub)
    c.report(label='base')
    c.report(c.inserted('d', 'HB1x1_R', 'n1', ['FFb/D']), 'HB_R@FFb/D')
    emit(c, sub)


# launch_records
# FFa drives ns through D1, a dont_touch INVx1_R, and ns feeds U1 (to FFc/D over
# a 10 fF wire) and G/B. G/A, from FFb, arrives 1 ps after G/B at the slow corner
for sub, launch, unlaunched in (('launched', True, ()), ('unlaunched', False, ()), ('one_record', True, ('FFb',))):
    c = Case('launch_records')
    c.cell('FFa', 'DFFHQNx1_L', 4, 10)
    c.cell('D1', 'INVx1_R', 4, 40)
    c.cell('U1', 'BUFx2_L', 4, 60)
    c.cell('FFc', 'DFFHQNx1_L', 4, 90)
    c.cell('FFb', 'DFFHQNx1_L', 7, 10)
    c.cell('G', 'AND2x2_L', 6, 60)
    c.cell('FFw', 'DFFHQNx1_L', 6, 90)
    c.inst_marked.add('D1')
    c.net('n1', 'FFa/QN', ['D1/A'])
    c.net('ns', 'D1/Y', ['U1/A', 'G/B'])
    c.net('nc', 'U1/Y', ['FFc/D'], cw=10, rw=100)
    c.net('nb', 'FFb/QN', ['G/A'])
    c.net('nw', 'G/Y', ['FFw/D'])
    c.target('FFc/D', slow=(-30, 80), fast=(150, 80))
    c.target('FFw/D', slow=(20, 80), fast=(150, 80))
    c.launch = launch
    c.unlaunched = set(unlaunched)
    c.anchor()

    c.latency['FFb'] = {'slow': 0.0, 'fast': 0.0}
    res = c.sta('slow')[0]
    c.latency['FFb']['slow'] = round(res['G/B']['arrival'] + 1 - res['G/A']['arrival'], 2)

    print(c.name, sub, 'FFb latency', c.latency['FFb'])
    c.report(label='base')
    pin_slacks(c, 'pins', ['G/A', 'G/B', 'FFw/D'])
    res = c.sta('slow')[0]
    print('  slow arrival G/A %.2f G/B %.2f' % (res['G/A']['arrival'], res['G/B']['arrival']))
    print('  slow D1 %.3f ps for 0.6 fF, U1 x2_L %.3f x4_L %.3f ps' % (
        delay('INVx1_R', 'slow', c.load('ns') + 0.6) - delay('INVx1_R', 'slow', c.load('ns')),
        delay('BUFx2_L', 'slow', c.load('nc')), delay('BUFx4_L', 'slow', c.load('nc'))))
    c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
    emit(c, sub)


# t1_opposite_edges, t2_clock_sets, t3_double_credit and u8_loss_past_bound (review.py)
import review
review.write(emit)

# v1_unbuffer (unbuffer.py)
import unbuffer
unbuffer.write(emit, ROOT)

# v1_removal_delay (removal.py)
import removal
removal.write(emit, ROOT)

# t6_arc_order and t7_two_outputs, with their own Liberty (arc_order.py)
import arc_order
arc_order.write(emit, ROOT)

# t11_reasons_kept, v4_swap_then_remove and d5_hold_cells (refusals.py)
import refusals
refusals.write(emit)

# access_kept_wire, access_partly_blocked and access_refused_record (access.py)
import access
access.write(emit)

# r_register_resize, on a kit with one Vt and its own Liberty (register.py)
import register
register.write(emit, ROOT)

# no_vt, on a kit with one Vt and a stronger buffer of the same footprint (no_vt.py)
import no_vt
no_vt.write(emit, ROOT)


# bad inputs: a two-flop export with one defect each
def small(name):
    c = Case(name)
    c.cell('FFa', 'DFFHQNx1_L', 3, 20)
    c.cell('U1', 'BUFx2_L', 3, 50)
    c.cell('FFb', 'DFFHQNx1_L', 3, 60)
    c.net('n1', 'FFa/QN', ['U1/A'])
    c.net('n2', 'U1/Y', ['FFb/D'])
    c.target('FFb/D', slow=(100, 30), fast=(200, 20))
    return c


def flip_digest(lines):
    out = []
    for l in lines:
        if l.startswith('digest '):
            h = l.split()[1]
            l = 'digest ' + h[:-1] + ('0' if h[-1] != '0' else '1')
        out.append(l)
    return out


emit(small('bad_digest'), corrupt={'fast': flip_digest})

c = small('bad_master')
emit(c)


def bad_lib(lines):
    return [l.replace('slow_l.lib', 'slow_x.lib') for l in lines]


emit(small('bad_corner'), corrupt={'slow': bad_lib})


def unknown_record(lines):
    i = lines.index('layer M2 2 h 36')
    return lines[:i] + ['track M2 0 36 300'] + lines[i:]


emit(small('bad_record'), corrupt={'design': unknown_record})

# bad_setting
for sub, key in (('misspelled', 'setup_trad'), ('unlisted', 'margin'), ('listed', 'setup_trade')):
    c = small('bad_setting')
    c.anchor()
    c.setting(key, '5' if key == 'margin' else '0')
    print(c.name, sub)
    c.report(label='base')
    emit(c, sub)


def design_digest(text):
    classes, insts, nets = {}, [], {}
    for line in text.splitlines():
        f = line.split()
        if not f:
            continue
        if f[0] == 'master':
            classes[f[1]] = f[2]
        elif f[0] == 'inst':
            insts.append(f)
        elif f[0] == 'conn':
            nets.setdefault(f[1], []).append(f[2])
    lines = []
    for f in sorted(insts, key=lambda f: f[1]):
        if classes.get(f[2]) in ('filler', 'decap'):
            continue
        lines.append(' '.join(f[1:6]))
    for n in sorted(nets):
        lines.append('%s: %s' % (n, ' '.join(sorted(nets[n]))))
    return hashlib.sha256(''.join(l + '\n' for l in lines).encode()).hexdigest()


folder = os.path.join(ROOT, 'bad_master')
design = open(folder + '/design.txt').read()
old = design_digest(design)
design = design.replace('inst U1 BUFx2_L ', 'inst U1 BUFx3_L ')
design = design.replace('master TAPCELLx1', 'master BUFx3_L core 324 270\nmaster TAPCELLx1')
new = design_digest(design)
design = design.replace(old, new)
open(folder + '/design.txt', 'w').write(design)
for corner in ('slow', 'fast'):
    p = '%s/timing/func.%s.txt' % (folder, corner)
    text = open(p).read().replace(old, new)
    open(p, 'w').write(text)
p = folder + '/parasitics.spef'
text = open(p).read().replace('*D BUFx2_L', '*D BUFx3_L')
open(p, 'w').write(text)
print('bad_master digest', new)

for name in os.listdir(ROOT):
    for sub in ('', 'round1', 'round2'):
        d = os.path.join(ROOT, name, sub, 'design.txt')
        if os.path.exists(d):
            text = open(d).read()
            stated = [l.split()[1] for l in text.splitlines() if l.startswith('digest ')][0]
            assert stated == design_digest(text), d
