#!/usr/bin/env python3
"""Standard-cell area and power of a signed-off layout by unit and by bank stage."""

import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

UNITS = ['u_ingress', 'u_xbar', 'u_merge', 'u_slot_alloc', 'u_waitq', 'u_sched', 'u_gnt_out', 'u_stats',
         'u_csr', 'u_payload', 'banks', 'one bank on average']
REGISTER = re.compile(r'SDFH|DFF|ASYNC|DHL|DLL')
CLOCK_GATE = re.compile(r'ICG')
CLOCK_BUFFER = re.compile(r'BUF|INV|CKINV|HB')
BANK = re.compile(r'(g_bank\[\d+\])\.u_bank\.(.*)')

# cells without hierarchy, by name
FLOW_KINDS = [
    ('timing repair buffers', r'rebuffer\d+$'),
    ('timing repair logic', r'remap\d+$'),
    ('hold buffers', r'hold\d+$'),
    ('slew buffers', r'load_slew\d+$'),
    ('port buffers', r'(input|output|scan_en_root)\d+$'),
    ('clock tree buffers', r'clkbuf_'),
    ('spares', r'spare_'),
    ('taps', None),
    ('ties', None),
]
FLOW_ROWS = [kind for kind, _ in FLOW_KINDS]

# bank cells by their name below u_bank, first match wins
STAGES = [
    ('input', r'op2_'),
    ('read', r'(op3|op4|raw4|collided4)_'),
    ('check and correct', r'op5_|\w+5_q\b'),
    ('view', r'(merge|view)_'),
    ('update', r'(update|result)_'),
    ('history', r'history_'),
    ('limits', r'limit_'),
    ('injection', r'inject_'),
    ('clear', r'clear'),
    ('clock gates', r'u_\w*gate\.'),
    ('macro wrappers', r'g_way\['),
]
STAGE_ROWS = [stage for stage, _ in STAGES] + ['macro inputs', 'bank outputs', 'other']


def fail(message):
    sys.exit(f'unit_report: {message}')


def clean(name):
    return re.sub(r'[\\\s]', '', name)


def read_lef(folder):
    cells, macro, pin = {}, None, None
    for path in sorted(glob.glob(os.path.join(folder, '*.lef'))):
        with open(path) as lines:
            for words in (line.split() for line in lines):
                if words[:1] == ['MACRO']:
                    macro = cells[words[1]] = {'area': None, 'class': None, 'outputs': set(), 'clocks': set()}
                elif macro is None or not words:
                    continue
                elif words[0] == 'SIZE':
                    macro['area'] = float(words[1]) * float(words[3])
                elif words[0] == 'CLASS' and macro['class'] is None:
                    macro['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'PIN':
                    pin = re.sub(r'\[\d+\]$', '', words[1])
                elif words[:2] == ['DIRECTION', 'OUTPUT']:
                    macro['outputs'].add(pin)
                elif words[:2] == ['USE', 'CLOCK']:
                    macro['clocks'].add(pin)
                elif words[0] == 'END' and words[1:] and words[1] in cells:
                    macro = None
    if not cells:
        fail(f'no LEF macros in {folder}')
    return cells


def read_def(path):
    components, declared = {}, None
    with open(path) as lines:
        for line in lines:
            if declared is None:
                match = re.match(r'COMPONENTS (\d+) ;', line)
                declared = int(match[1]) if match else None
                continue
            if line.startswith('END COMPONENTS'):
                break
            match = re.match(r'\s*-\s+(\S+)\s+([^\s;]+)(\s.*)?;\s*$', line)
            if not match:
                fail(f'{path}: unparsed component line: {line.strip()}')
            components[clean(match[1])] = match[2]
    if declared != len(components):
        fail(f'{path}: {len(components)} components read against {declared} declared')
    return components


def read_netlist(path, cells):
    net = {'masters': {}, 'inputs': {}, 'outputs': {}, 'driver': {}, 'loads': {}, 'ports': set()}
    with open(path) as source:
        statements = source.read().split(';')
    for statement in statements:
        words = statement.split(None, 2)
        if not words or words[0] in ('module', 'endmodule', 'wire', 'input', 'inout'):
            continue
        if words[0] == 'output':
            net['ports'].add(words[-1])
            continue
        match = re.match(r'\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            fail(f'{path}: unparsed statement: {statement.strip()[:80]}')
        master, name = match[1], clean(match[2])
        if master not in cells:
            fail(f'no LEF size for {master}')
        net['masters'][name], net['inputs'][name], net['outputs'][name] = master, [], []
        for pin, wires in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match[3]):
            for wire in (clean(wire) for wire in wires.strip('{} \n').split(',')):
                if not wire or "'" in wire:
                    continue
                if pin in cells[master]['outputs']:
                    net['driver'][wire] = name
                    net['outputs'][name].append(wire)
                else:
                    net['inputs'][name].append((pin, wire))
                    net['loads'].setdefault(wire, []).append(name)
    return net


def read_power(path):
    power = {}
    with open(path) as lines:
        if next(lines).split('\t')[:2] != ['instance', 'cell']:
            fail(f'{path}: not a per-instance power table')
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}: unparsed line: {line.strip()}')
            power[fields[0]] = float(fields[5]) * 1e3
    return power


def unit_of(name, master):
    # The ties that the flow inserts are named after the cell they tie, so they stay with its unit.
    if '.' in name:
        top = name.split('.')[0]
        if top.startswith('g_bank['):
            return 'banks'
        return 'reset synchronizers' if re.match(r'u_\w*reset', top) else top
    for kind, pattern in FLOW_KINDS:
        if pattern and re.match(pattern, name):
            return kind
    if master.startswith('TAPCELL'):
        return 'taps'
    return 'ties' if master.startswith('TIE') else 'top level'


def stage_of(local):
    return next((stage for stage, pattern in STAGES if re.match(pattern, local)), 'other')


def clock_tree(net, cells, is_macro):
    stack = [wire for name, pins in net['inputs'].items() for pin, wire in pins
             if pin in cells[net['masters'][name]]['clocks'] or (is_macro[name] and pin.endswith('clk'))]
    tree = set()
    while stack:
        name = net['driver'].get(stack.pop())
        master = net['masters'].get(name, '')
        if name in tree or not (CLOCK_GATE.match(master) or CLOCK_BUFFER.match(master)):
            continue
        tree.add(name)
        stack += [wire for pin, wire in net['inputs'][name]
                  if not CLOCK_GATE.match(master) or pin in cells[master]['clocks']]
    return tree


def fan_out(net, is_macro):
    """Test for logic cells, and the (bank, stage) pairs that a logic cell's output reaches first."""
    labels, reach = {}, {}

    def is_logic(name):
        master = net['masters'][name]
        return not (is_macro[name] or REGISTER.match(master) or CLOCK_GATE.match(master))

    def label(name):
        bank = BANK.match(name)
        key = ('', 'bank outputs') if not bank else (bank[1], 'macro inputs' if is_macro[name] else stage_of(bank[2]))
        return 1 << labels.setdefault(key, len(labels))

    def reached(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            if not expanded:
                stack.append((name, True))
                stack += [(load, False) for wire in net['outputs'][name] for load in net['loads'].get(wire, ())
                          if is_logic(load) and load not in reach]
                continue
            mask = 0
            for wire in net['outputs'][name]:
                if re.sub(r'\[\d+\]$', '', wire) in net['ports']:
                    mask |= label('')
                for load in net['loads'].get(wire, ()):
                    mask |= reach.get(load, 0) if is_logic(load) else label(load)
            reach[name] = mask
        return {key for key, bit in labels.items() if reach[start] >> bit & 1}

    return is_logic, reached


def table(out, title, source, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '   ' + '  '.join('=' * width for width in widths)
    lines = ['   ' + '  '.join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    out += [f'.. Written by flow/unit_report.py from {source}.', '', f'.. table:: {title}', '',
            rule, lines[0], rule] + lines[1:] + [rule, '']


def number(value, digits=1):
    return f'{round(value, digits) + 0.0:,.{digits}f}'


def count(value):
    return number(value, 0 if value == int(value) else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for argument in ('def_file', 'netlist', 'instances', 'report', 'output'):
        parser.add_argument(argument)
    parser.add_argument('--lef', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lef'))
    # The sign-off adds this to every register file's Liberty power (macro_mw in the limits file).
    parser.add_argument('--macro-mw', type=float, default=1.5)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    components = read_def(args.def_file)
    net = read_netlist(args.netlist, cells)
    power = read_power(args.instances)
    with open(args.report) as source:
        figures = json.load(source)['figures']

    # inputs agree
    for name, master in components.items():
        if cells.get(master, {}).get('area') is None:
            fail(f'no LEF size for {master} ({name})')
        known = net['masters'].get(name)
        if known != master and (known or cells[master]['class'] not in ('CORE SPACER', 'CORE WELLTAP')):
            fail(f'{name} differs between the DEF and the netlist')
    if power.keys() != components.keys():
        fail(f'{args.instances} and the DEF name different instances')
    is_macro = {name: cells[master]['class'] == 'BLOCK' for name, master in components.items()}
    tree = clock_tree(net, cells, is_macro)
    is_logic, reached = fan_out(net, is_macro)

    # area and power by unit and by bank stage
    units, stages, groups, bank_names = defaultdict(Counter), defaultdict(Counter), Counter(), set()
    for name, master in components.items():
        if master.startswith('FILLER'):
            continue
        row, area, register = units[unit_of(name, master)], cells[master]['area'], bool(REGISTER.match(master))
        if is_macro[name]:
            row.update(macros=1, liberty=power[name])
            groups['register files, Liberty'] += power[name]
            continue
        row.update(cells=1, registers=register, area=area, power=power[name])
        clock = name in tree or name.startswith('clkbuf') or CLOCK_GATE.match(master)
        groups['clock tree' if clock else 'registers' if register else 'combinational'] += power[name]

        bank = BANK.match(name)
        if not bank:
            continue
        bank_names.add(bank[1])

        # logic by the stages it feeds, split evenly
        if re.search(r'(^|\.)_\d+_$', bank[2]) and is_logic(name):
            targets = {key[1] if key[0] == bank[1] else 'bank outputs' for key in reached(name)} or {'other'}
        else:
            targets = {stage_of(bank[2])}
        for target in targets:
            stages[target].update({'registers': register, 'register area': area * register,
                                   'area': area / len(targets), 'power': power[name] / len(targets)})

    # The sign-off's cell area leaves the taps out, as its placed cell count does.
    total = sum(units.values(), Counter())
    counted = total['area'] - units['taps']['area']
    if abs(counted - figures['cell_area_um2']) > 0.1:
        fail(f'standard cells less taps come to {counted:.3f} um2, the sign-off to {figures["cell_area_um2"]} um2')
    instances = sum(power.values())
    fixed = total['macros'] * args.macro_mw
    if abs(figures['power_mw'] - instances - fixed) > 0.01:
        fail(f'power_mw is {figures["power_mw"] - instances:.3f} mW over the instances, not {fixed:.3f} mW')
    for row in units.values():
        row['fixed'] = row['macros'] * args.macro_mw
        row['together'] = row['power'] + row['liberty'] + row['fixed']
    total.update(fixed=fixed, together=instances + fixed)

    # row order
    banks = len(bank_names)
    units['one bank on average'] = Counter({key: value / banks for key, value in units['banks'].items()})
    order = [unit for unit in UNITS if unit in units] + sorted(set(units) - set(UNITS) - set(FLOW_ROWS))
    order += [kind for kind in FLOW_ROWS if kind in units]
    added = sum((units[kind] for kind in FLOW_ROWS), Counter())
    rows = [(unit, units[unit]) for unit in order] + [('added by the layout flow', added), ('all', total)]

    out = []
    table(out, 'Standard-cell area by unit', args.def_file,
          ['Unit', 'Cells', 'Registers', 'Area (um\\ :sup:`2`)', 'Share (%)'],
          [[unit, count(row['cells']), count(row['registers']), number(row['area']),
            number(100 * row['area'] / total['area'])] for unit, row in rows]
          + [[f'all less taps (sign-off: {figures["cell_area_um2"]:,.3f})',
              count(total['cells'] - units['taps']['cells']), count(total['registers']), number(counted, 3), '']])

    bank = units['one bank on average']
    table(out, f'One bank by pipeline stage, average of {banks} banks', args.def_file,
          ['Stage', 'Registers', 'Register area (um\\ :sup:`2`)', 'Area (um\\ :sup:`2`)', 'Share (%)',
           'Cell power (mW)'],
          [[stage, count(stages[stage]['registers'] / banks), number(stages[stage]['register area'] / banks),
            number(stages[stage]['area'] / banks), number(100 * stages[stage]['area'] / units['banks']['area']),
            number(stages[stage]['power'] / banks, 3)] for stage in STAGE_ROWS]
          + [['one bank', count(bank['registers']), '', number(bank['area']), '100.0', number(bank['power'], 3)]])

    def compare(label, value, key=None):
        return [label, number(value, 3)] + ([f'{figures[key]:.3f} ({key})', number(value - figures[key], 3)]
                                            if key else ['', ''])

    liberty = groups['register files, Liberty']
    table(out, 'Power by group', args.instances, ['Group', 'Power (mW)', 'Sign-off (mW)', 'Difference (mW)'],
          [compare('clock tree', groups['clock tree'], 'clock_power_mw'),
           compare('registers', groups['registers'], 'sequential_power_mw'),
           compare('combinational', groups['combinational'], 'combinational_power_mw'),
           compare('register files, Liberty', liberty),
           compare('sum of the instance table', instances),
           compare(f'register files, fixed ({total["macros"]} x {args.macro_mw} mW)', fixed),
           compare('register files, together', liberty + fixed, 'macro_power_mw'),
           compare('total', instances + fixed, 'power_mw')])

    table(out, 'Power by unit', args.instances, ['Unit', 'Cells (mW)', 'Register files (mW)',
                                                  'Register files, fixed (mW)', 'Together (mW)', 'Share (%)'],
          [[unit] + [number(row[key], 3) for key in ('power', 'liberty', 'fixed', 'together')]
           + [number(100 * row['together'] / total['together'])] for unit, row in rows])

    with open(args.output, 'w') as target:
        target.write('\n'.join(out))


if __name__ == '__main__':
    main()
