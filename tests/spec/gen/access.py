from gen import *

# M1 holds the pins, V1 is the cut above it and M2 the first routing layer,
# each with 18 DBU spacing. a via is 18 DBU square on M1 and V1 and 36 by 18
# DBU on M2
LAYERS = [('pin', 'M1', 18), ('cut', 'V1', 18), ('route', 'M2', 18)]
VIA = [('pin', (-9, -9, 9, 9)), ('cut', (-9, -9, 9, 9)), ('route', (-18, -9, 18, 9))]
PIN_Y = (54, 216)


def pin_sites(master):
    """the site of each signal pin of a master: inputs from the left, the output two sites from the right"""
    base = split(master)[0]
    cell = BASE[base]
    sites = cell['sites']
    inputs = list(cell['inputs'])
    first = 0 if sites < 5 else 1
    places = {pin: first + 2 * i if 'flop' in cell else first + i for i, pin in enumerate(inputs)}
    places[cell['out']] = sites - 2
    return places


def master_shapes():
    lines = []
    for master in lib.masters():
        for pin, site in sorted(pin_sites(master).items()):
            x0 = site * SITE_W + 18
            lines.append('master_shape %s %s pin %d %d %d %d' % (master, pin, x0, PIN_Y[0], x0 + 18, PIN_Y[1]))
    return lines


def pin_box(case, inst, pin, master=None):
    """the placed M1 box of a pin, on an R0 row"""
    master = master or case.insts[inst]['master']
    x, y, orient = case.place(inst)
    assert orient == 'R0'
    x0 = x + pin_sites(master)[pin] * SITE_W + 18
    return x0, y + PIN_Y[0], x0 + 18, y + PIN_Y[1]


def with_access(kept=(), refused=(), layers=True):
    """a design edit that adds the access records, the kept shapes and the refused edits"""
    def edit(lines):
        head = []
        if layers:
            head += ['access_layer %s %s %d' % layer for layer in LAYERS]
            head += ['access_via %s %d %d %d %d' % ((role,) + box) for role, box in VIA]
            head += master_shapes()
        first = min(i for i, line in enumerate(lines) if line.startswith('inst '))
        last = max(i for i, line in enumerate(lines) if line.startswith('conn '))
        tail = ['kept_shape %s %s %d %d %d %d' % shape for shape in kept] + ['refused ' + line for line in refused]
        return lines[:first] + head + lines[first:last + 1] + tail + lines[last + 1:]
    return edit


def setup_path(name):
    """FFz/D 20 ps short behind U1, whose only edit is an upsize to BUFx4_L"""
    c = Case(name)
    c.cell('FFa', 'DFFHQNx1_L', 4, 40)
    c.cell('U1', 'BUFx2_L', 4, 60)
    c.cell('FFz', 'DFFHQNx1_L', 4, 90)
    c.net('n1', 'FFa/QN', ['U1/A'])
    c.net('n2', 'U1/Y', ['FFz/D'], cw=10, rw=100)
    c.target('FFz/D', slow=(-20, 80), fast=(150, 80))
    c.setting('dont_use', 'BUFx4_R')
    for key in ('setup_unbuffer', 'setup_pairs', 'setup_joint'):
        c.setting(key, '0')
    c.anchor()
    return c


def access_kept_wire(emit):
    # U1 sits against FFa, a dont_touch register, so BUFx4_L grows to the
    # right and its Y pin lands on site 65. a kept M1 piece of the clock net
    # crosses that pin in overlap, and lies 50 DBU to its right in clear
    for sub in ('overlap', 'clear'):
        c = setup_path('access_kept_wire')
        x0, y0, x1, y1 = pin_box(c, 'U1', 'Y', 'BUFx4_L')
        shift = 0 if sub == 'overlap' else x1 - x0 + 54
        kept = [('clk', 'pin', x0 - 4 + shift, y0 + 40, x1 + 4 + shift, y1 + 100)]
        old = pin_box(c, 'U1', 'Y')
        print(c.name, sub, 'old Y', old, 'new Y', (x0, y0, x1, y1), 'kept', kept[0])
        c.report(label='base')
        c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
        emit(c, sub, corrupt={'design': with_access(kept)})


def access_partly_blocked(emit):
    # a -2 ps hold miss at FFq/D whose delay cell has one place in reach,
    # sites 80 to 84 of row 4. a kept M2 piece of the clock net runs over the
    # A pin of a cell there: in partly it blocks the via centres from y 1833
    # up, of 1743 to 1887, in fully all of them
    for sub in ('partly', 'fully'):
        c = Case('access_partly_blocked')
        c.cell('FFh', 'DFFHQNx1_L', 4, 20)
        # FFq starts on site 86, so that the place lies within 1080 DBU of D
        # taken at the pin or at the centre of the register
        c.cell('FFq', 'DFFHQNx1_L', 4, 86)
        c.net('k', 'FFh/QN', ['FFq/D'], cw=0.5)
        c.target('FFq/D', slow=(300, 20), fast=(400, -2))
        c.anchor()
        c.setting('reach_rows', '4')

        # the register rule allows FFh the slower R flavour, which clears the
        # miss alone. it is barred so that the delay cell is the only fix
        c.setting('dont_use', 'DFFHQNx1_R')

        c.block_left(139, [(4, 80, 84)])
        x = CORE[0] + 81 * SITE_W + 18
        y = CORE[1] + 4 * ROW_H
        if sub == 'partly':
            kept = [('clk', 'route', x - 42, y + 180, x + 60, y + 198)]
        else:
            kept = [('clk', 'route', x - 42, y + 20, x + 60, y + 330)]
        print(c.name, sub, 'A pin of a cell on site 80: x %d to %d, via centres y %d to %d, kept %s' % (
            x, x + 18, y + PIN_Y[0] + 9, y + PIN_Y[1] - 9, kept[0]))
        c.report(label='base')
        emit(c, sub, corrupt={'design': with_access(kept)})


def access_refused_record(emit):
    # a round record dropped the upsize of U1 to BUFx4_L, the only edit for
    # FFz/D. offered is the same export without the refused record
    for sub in ('refused', 'offered'):
        c = setup_path('access_refused_record')
        print(c.name, sub)
        c.report(label='base')
        c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
        refused = ['size U1 BUFx4_L'] if sub == 'refused' else []
        emit(c, sub, corrupt={'design': with_access(refused=refused, layers=False)})


def write(emit, root=None):
    access_kept_wire(emit)
    access_partly_blocked(emit)
    access_refused_record(emit)
