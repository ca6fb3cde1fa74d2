# cell model shared by the liberty writer and the mini sta
SITE_W, ROW_H, DBU = 54, 270, 1000

# base figures: L vt, slow corner; delay = d0 + k*C, transition = t0 + kt*C
BASE = {
    'BUFx2':   dict(sites=5, inputs={'A': 0.6}, out='Y', func='A', d0=12, k=1.5, t0=8, kt=3.0, sense='positive_unate'),
    'BUFx4':   dict(sites=7, inputs={'A': 1.2}, out='Y', func='A', d0=12, k=0.75, t0=8, kt=1.5, sense='positive_unate'),
    'AND2x2':  dict(sites=6, inputs={'A': 0.6, 'B': 0.6}, out='Y', func='(A * B)', d0=16, k=1.5, t0=10, kt=3.0, sense='positive_unate'),
    'AND2x4':  dict(sites=8, inputs={'A': 1.2, 'B': 1.2}, out='Y', func='(A * B)', d0=16, k=0.75, t0=10, kt=1.5, sense='positive_unate'),
    'INVx1':   dict(sites=3, inputs={'A': 0.5}, out='Y', func='!A', d0=6, k=3.0, t0=6, kt=4.0, sense='negative_unate'),
    'INVx2':   dict(sites=4, inputs={'A': 1.0}, out='Y', func='!A', d0=6, k=1.5, t0=6, kt=2.0, sense='negative_unate'),
    'HB1x1':   dict(sites=5, inputs={'A': 0.6}, out='Y', func='A', d0=25, k=0.0, t0=20, kt=1.0, sense='positive_unate'),
    'DFFHQNx1': dict(sites=20, inputs={'D': 0.6, 'CLK': 0.8}, out='QN', func='IQN', d0=40, k=1.5, t0=10, kt=3.0, flop='rise'),
    'DFFLQNx1': dict(sites=20, inputs={'D': 0.6, 'CLK': 0.8}, out='QN', func='IQN', d0=40, k=1.5, t0=10, kt=3.0, flop='fall'),
}
# which vt flavours exist
FLAVOURS = {name: ('R', 'L') for name in BASE}
FLAVOURS['DFFLQNx1'] = ('L',)
# liberty files of a corner, in load order
VTS = ('r', 'l')

HB = {('R', 'slow'): 29, ('L', 'slow'): 25, ('R', 'fast'): 21, ('L', 'fast'): 18}

def split(master):
    base, vt = master.rsplit('_', 1)
    return base, vt

def params(master, corner):
    base, vt = split(master)
    b = BASE[base]
    d0, k, t0, kt = b['d0'], b['k'], b['t0'], b['kt']
    if vt == 'R':
        d0, k, t0, kt = d0 * 1.25, k * 1.2, t0 * 1.25, kt * 1.2
    if corner == 'fast':
        d0, k, t0, kt = d0 * 0.7, k * 0.7, t0 * 0.7, kt * 0.7
    if base == 'HB1x1':
        d0 = HB[(vt, corner)]
    return d0, k, t0, kt

def delay(master, corner, load):
    d0, k, _, _ = params(master, corner)
    return d0 + k * load

def slew(master, corner, load):
    _, _, t0, kt = params(master, corner)
    return t0 + kt * load

def cin(master, pin):
    return BASE[split(master)[0]]['inputs'][pin]

def width(master):
    if master.startswith('TAPCELL'):
        return 2 * SITE_W
    if master.startswith('FILLER'):
        return SITE_W
    return BASE[split(master)[0]]['sites'] * SITE_W

def area(master):
    return width(master) * ROW_H / DBU / DBU

def out_pin(master):
    return BASE[split(master)[0]]['out']

def is_flop(master):
    return 'flop' in BASE[split(master)[0]]

def masters():
    out = []
    for base in BASE:
        for vt in FLAVOURS[base]:
            out.append(base + '_' + vt)
    return out
