# rise/fall cell model of tests/cases/engine/liberty_rf, L flavour only
from lib import SITE_W, ROW_H, DBU

# L vt, slow corner; each edge is (d0, k) with delay = d0 + k*C, transition = t0 + kt*C on both edges.
# an XNOR input has a positive arc (other input high) and a negative one (other input low)
CELLS = {
    'DFFHQNx1': dict(sites=20, inputs={'D': 0.6, 'CLK': 0.8}, out='QN', func='IQN',
                     clock=dict(rise=(40, 1.5), fall=(50, 1.5)), t0=10, kt=3.0, setup=20, hold=5),
    'XNOR2x1': dict(sites=8, inputs={'A': 0.6, 'B': 0.6}, out='Y', func='!(A ^ B)', t0=10, kt=3.0,
                    positive=dict(rise=(18, 1.5), fall=(30, 1.5)),
                    negative=dict(rise=(20, 1.5), fall=(30, 1.5))),
    'XNOR2x2': dict(sites=10, inputs={'A': 0.6, 'B': 0.6}, out='Y', func='!(A ^ B)', t0=10, kt=3.0,
                    positive=dict(rise=(12, 1.5), fall=(19, 1.5)),
                    negative=dict(rise=(26.6, 1.5), fall=(19, 1.5))),
}
VTS = ('l',)


def split(master):
    return master.rsplit('_', 1)


def cell(master):
    return CELLS[split(master)[0]]


def scale(corner):
    return 1.0 if corner == 'slow' else 0.7


def edge_delay(figures, corner, load):
    d0, k = figures
    return scale(corner) * (d0 + k * load)


def arcs(master, corner, load):
    """(input, sense, rise delay, fall delay) of every combinational arc"""
    b = cell(master)
    out = []
    for pin in b['inputs']:
        for sense in ('positive', 'negative'):
            arc = b[sense]
            out.append((pin, sense, edge_delay(arc['rise'], corner, load), edge_delay(arc['fall'], corner, load)))
    return out


def clock_to_out(master, corner, load):
    b = cell(master)['clock']
    return edge_delay(b['rise'], corner, load), edge_delay(b['fall'], corner, load)


def slew(master, corner, load):
    b = cell(master)
    return scale(corner) * (b['t0'] + b['kt'] * load)


def cin(master, pin):
    return cell(master)['inputs'][pin]


def width(master):
    if master.startswith('TAPCELL'):
        return 2 * SITE_W
    if master.startswith('FILLER'):
        return SITE_W
    return cell(master)['sites'] * SITE_W


def area(master):
    return width(master) * ROW_H / DBU / DBU


def out_pin(master):
    return cell(master)['out']


def is_flop(master):
    return 'clock' in cell(master)


def inputs(master):
    return list(cell(master)['inputs'])


def masters():
    return [name + '_L' for name in CELLS]
