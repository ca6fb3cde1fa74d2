import sys
from lib import *

def fmt(x):
    s = ('%.4f' % x).rstrip('0').rstrip('.')
    return s if s else '0'

def table(kind, d0, k, tmpl='delay_2x2'):
    lo, hi = fmt(d0), fmt(d0 + 100 * k)
    row = '"%s, %s"' % (lo, hi)
    return '        %s (%s) {\n          values (%s, \\\n                  %s);\n        }\n' % (kind, tmpl, row, row)

def constraint(kind, value):
    row = '"%s, %s"' % (fmt(value), fmt(value))
    return '        %s (constraint_2x2) {\n          values (%s, \\\n                  %s);\n        }\n' % (kind, row, row)

def write(vt, corner, path):
    scale = 1.0 if corner == 'slow' else 0.7
    o = []
    o.append('library (spec_%s_%s) {\n' % (corner, vt.lower()))
    o.append('  delay_model : table_lookup;\n')
    o.append('  time_unit : "1ps";\n  voltage_unit : "1V";\n  current_unit : "1mA";\n')
    o.append('  pulling_resistance_unit : "1kohm";\n  leakage_power_unit : "1nW";\n')
    o.append('  capacitive_load_unit (1, ff);\n')
    o.append('  nom_process : 1;\n  nom_voltage : %s;\n  nom_temperature : %s;\n' % (('0.63', '100') if corner == 'slow' else ('0.77', '0')))
    o.append('  default_max_transition : 320;\n')
    o.append('  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n')
    o.append('  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n')
    o.append('  slew_lower_threshold_pct_rise : 10;\n  slew_upper_threshold_pct_rise : 90;\n')
    o.append('  slew_lower_threshold_pct_fall : 10;\n  slew_upper_threshold_pct_fall : 90;\n')
    o.append('  lu_table_template (delay_2x2) {\n    variable_1 : input_net_transition;\n'
             '    variable_2 : total_output_net_capacitance;\n    index_1 ("5, 500");\n    index_2 ("0, 100");\n  }\n')
    o.append('  lu_table_template (constraint_2x2) {\n    variable_1 : constrained_pin_transition;\n'
             '    variable_2 : related_pin_transition;\n    index_1 ("5, 500");\n    index_2 ("5, 500");\n  }\n')
    for base, b in BASE.items():
        if vt not in FLAVOURS[base]:
            continue
        name = base + '_' + vt
        d0, k, t0, kt = params(name, corner)
        o.append('  cell (%s) {\n    area : %s;\n' % (name, ('%.6f' % area(name)).rstrip('0')))
        flop = b.get('flop')
        if flop:
            clocked = 'CLK' if flop == 'rise' else '!CLK'
            o.append('    ff (IQN, IQNN) {\n      clocked_on : "%s";\n      next_state : "!D";\n    }\n' % clocked)
        for pin, cap in b['inputs'].items():
            o.append('    pin (%s) {\n      direction : input;\n      capacitance : %s;\n' % (pin, fmt(cap)))
            if pin == 'CLK':
                o.append('      clock : true;\n')
            if flop and pin == 'D':
                edge = 'rising' if flop == 'rise' else 'falling'
                setup = (25 if vt == 'R' else 20) * scale
                hold = (6.25 if vt == 'R' else 5) * scale
                for typ, val in (('setup', setup), ('hold', hold)):
                    o.append('      timing () {\n        related_pin : "CLK";\n        timing_type : %s_%s;\n' % (typ, edge))
                    o.append(constraint('rise_constraint', val))
                    o.append(constraint('fall_constraint', val))
                    o.append('      }\n')
            o.append('    }\n')
        o.append('    pin (%s) {\n      direction : output;\n      function : "%s";\n' % (b['out'], b['func']))
        o.append('      max_capacitance : 46;\n      max_transition : 320;\n')
        related = ['CLK'] if flop else list(b['inputs'])
        for rel in related:
            o.append('      timing () {\n        related_pin : "%s";\n' % rel)
            if flop:
                o.append('        timing_sense : non_unate;\n        timing_type : %s;\n' % ('rising_edge' if flop == 'rise' else 'falling_edge'))
            else:
                o.append('        timing_sense : %s;\n        timing_type : combinational;\n' % b['sense'])
            o.append(table('cell_rise', d0, k))
            o.append(table('rise_transition', t0, kt))
            o.append(table('cell_fall', d0, k))
            o.append(table('fall_transition', t0, kt))
            o.append('      }\n')
        o.append('    }\n  }\n')
    o.append('}\n')
    open(path, 'w').write(''.join(o))

out = sys.argv[1]
for corner in ('slow', 'fast'):
    for vt in ('R', 'L'):
        write(vt, corner, '%s/%s_%s.lib' % (out, corner, vt.lower()))
