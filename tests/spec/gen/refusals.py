from gen import *
import removal


def t11_reasons_kept(emit):
    for sub in ('skipped_stage', 'trade_total', 'cached_refusal'):
        c = Case('t11_reasons_kept')
        c.derate = 0.05
        c.digits = 3
        c.setting('derate', '0.05')
        c.cell('FFa', 'DFFHQNx1_L', 4, 10)
        # FFy/D, behind nothing but its launching register, is the worst
        # endpoint of the mode, so that rule 3 refuses none of the edits
        c.cell('FFx', 'DFFHQNx1_L', 16, 10)
        c.cell('FFy', 'DFFHQNx1_L', 16, 40)
        c.net('nf', 'FFx/QN', ['FFy/D'])
        c.target('FFy/D', slow=(-60, 80), fast=(150, 80))
        if sub == 'skipped_stage':
            # U drives four endpoints 2 to 3.5 ps short of setup and 5.5 ps
            # above the hold margin at the fast corner. U to BUFx4_L speeds
            # them by 3.19 ps early and takes each below its hold floor
            c.cell('U', 'BUFx2_L', 4, 60)
            c.net('n1', 'FFa/QN', ['U/A'])
            sinks = []
            for i in range(1, 5):
                c.cell('FF%d' % i, 'DFFHQNx1_L', 2 * i + 2, 120)
                sinks.append('FF%d/D' % i)
                c.target('FF%d/D' % i, slow=(-4.0 + 0.5 * i, 80), fast=(150, 5.5))
            c.net('nu', 'U/Y', sinks, cw=4, rw=100)
            edits = [('U', 'BUFx4_L')]
        else:
            c.cell('D1', 'INVx1_R', 4, 40)
            c.inst_marked.add('D1')
            c.net('n1', 'FFa/QN', ['D1/A'])
        if sub == 'trade_total':
            # U1 to BUFx4_L lifts FFv/D and loads D1, which the five failing
            # payers FFp1/D to FFp5/D take on their D pins
            c.cell('U1', 'BUFx2_L', 4, 60)
            c.cell('FFv', 'DFFHQNx1_L', 4, 90)
            sinks = ['U1/A']
            for i in range(1, 6):
                c.cell('FFp%d' % i, 'DFFHQNx1_L', 2 * i + 4, 60)
                sinks.append('FFp%d/D' % i)
                c.target('FFp%d/D' % i, slow=(-4.0 - i, 80), fast=(150, 80))
            c.net('ns', 'D1/Y', sinks)
            c.net('nv', 'U1/Y', ['FFv/D'], cw=17, rw=100)
            c.target('FFv/D', slow=(-40, 80), fast=(150, 80))
            edits = [('U1', 'BUFx4_L')]
        elif sub == 'cached_refusal':
            # U drives FF1/D (-20 ps) and FF2/D (-15 ps), Y drives FF3/D
            # (-18 ps) and FFw/D (+6 ps), and D1 drives U and Y
            c.cell('U', 'BUFx2_L', 4, 60)
            c.cell('Y', 'BUFx2_L', 10, 60)
            c.cell('FF1', 'DFFHQNx1_L', 4, 90)
            c.cell('FF2', 'DFFHQNx1_L', 6, 90)
            c.cell('FF3', 'DFFHQNx1_L', 10, 90)
            c.cell('FFw', 'DFFHQNx1_L', 12, 90)
            c.net('ns', 'D1/Y', ['U/A', 'Y/A'])
            c.net('nu', 'U/Y', ['FF1/D', 'FF2/D'], cw=10, rw=100)
            c.net('ny', 'Y/Y', ['FF3/D', 'FFw/D'], cw=10, rw=100)
            c.target('FF1/D', slow=(-20, 80), fast=(150, 80))
            c.target('FF2/D', slow=(-15, 80), fast=(150, 80))
            c.target('FF3/D', slow=(-18, 80), fast=(150, 80))
            c.target('FFw/D', slow=(6, 80), fast=(150, 80))
            edits = [('U', 'BUFx4_L'), ('Y', 'BUFx4_L')]
        for key in ('setup_unbuffer', 'setup_pairs', 'setup_joint'):
            c.setting(key, '0')
        c.anchor()

        print(c.name, sub)
        c.report(label='base')
        if 'ns' in c.nets:
            print('  slow D1 load %.2f fF, %.4f ps for 0.6 fF (x1.05 %.4f)' % (
                c.load('ns'), delay('INVx1_R', 'slow', c.load('ns') + 0.6) - delay('INVx1_R', 'slow', c.load('ns')),
                1.05 * (delay('INVx1_R', 'slow', c.load('ns') + 0.6) - delay('INVx1_R', 'slow', c.load('ns')))))
        for inst, master in edits:
            c.report(c.resized(inst, master), '%s %s' % (inst, master))
        if sub == 'cached_refusal':
            c.report(c.resized('Y', 'BUFx4_L').resized('U', 'BUFx4_L'), 'Y then U')
        emit(c, sub)


def v4_swap_then_remove(emit):
    # the swapped export of v1_removal_delay: B is exported as BUFx2_R, its
    # delay 1.25 times its derated lookup, on the -13 ps path to FFz/D
    c = removal.ScaledCase('v4_swap_then_remove')
    c.cell('FFa', 'DFFHQNx1_L', 4, 10)
    c.cell('D', 'BUFx2_L', 4, 40)
    c.cell('B', 'BUFx2_R', 4, 140)
    c.cell('FFz', 'DFFHQNx1_L', 4, 160)
    c.inst_marked.add('D')
    c.net('n0', 'FFa/QN', ['D/A'])
    c.net('n1', 'D/Y', ['B/A'])
    c.net('n2', 'B/Y', ['FFz/D'], cw=1.0)
    c.target('FFz/D', slow=(-13, 40), fast=(150, 30))
    c.scale['B'] = {'slow': 1.25, 'fast': 1.25}
    c.setting('dont_use', 'BUFx4*')
    for key in ('setup_pairs', 'setup_joint', 'setup_rebuffer'):
        c.setting(key, '0')
    c.setting('wire_res', '200')
    c.setting('wire_cap', '0.2')
    c.setting('derate', '%g' % removal.DERATE)
    c.anchor()
    print(c.name)
    c.report(label='base')
    emit(c)


def d5_hold_cells(emit):
    # four hold endpoints 3 ps below the margin, each a whole HB1x1_R away
    # from it, and nine deep setup misses whose upsizes cost 0.02916 um2 each
    c = Case('d5_hold_cells', area_case=True)
    c.setting('delay_cells', 'HB1x1_R')
    c.setting('setup_unbuffer', '0')
    for i in range(1, 10):
        c.cell('FFs%d' % i, 'DFFHQNx1_L', 2 * i - 2, 10)
        c.cell('U%d' % i, 'BUFx2_L', 2 * i - 2, 40)
        c.cell('FFz%d' % i, 'DFFHQNx1_L', 2 * i - 2, 60)
        c.net('a%d' % i, 'FFs%d/QN' % i, ['U%d/A' % i])
        c.net('m%d' % i, 'U%d/Y' % i, ['FFz%d/D' % i], cw=20, rw=100)
        c.target('FFz%d/D' % i, slow=(-39 - i, 40), fast=(150, 30))
    for j in range(1, 5):
        # the launching registers are R already, so no slower Vt takes the miss
        c.cell('FFh%d' % j, 'DFFHQNx1_R', 2 * j - 1, 110)
        c.cell('FFq%d' % j, 'DFFHQNx1_L', 2 * j - 1, 160)
        c.net('k%d' % j, 'FFh%d/QN' % j, ['FFq%d/D' % j], cw=0.5)
        c.target('FFq%d/D' % j, slow=(300, 20), fast=(400, 2))
    c.anchor()

    # round 1 holds 0.5% of the start back; what is left covers the four
    # whole cells and 0.015 um2 more, less than one upsize
    cell = area('HB1x1_R')
    whole = 4 * cell
    continuous = 4 * 3.0 / 21.0 * cell
    left = whole + 0.015
    start = c.cell_area()
    c.setting('area_allowance', '%.6f' % ((left + 0.005 * start) / start))
    print(c.name, 'start_area %.6f, round may add %.5f, whole cells %.5f, continuous %.5f, '
          'left for setup %.5f (%.5f), upsize %.5f' % (start, left, whole, continuous, left - whole,
                                                        left - continuous, area('BUFx4_L') - area('BUFx2_L')))
    c.report(label='base')
    c.report(c.resized('U1', 'BUFx4_L'), 'U1 x4_L')
    c.report(c.inserted('d', 'HB1x1_R', 'k1', ['FFq1/D']), 'HB@FFq1/D')
    emit(c)


def write(emit, root=None):
    t11_reasons_kept(emit)
    v4_swap_then_remove(emit)
    d5_hold_cells(emit)
