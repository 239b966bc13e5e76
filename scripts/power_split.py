#!/usr/bin/env python3
import argparse
import json
import itertools
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class SplitError(Exception):
    pass


def fail(message):
    raise SplitError(message)


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]:*&|^\']+|[(){};,]|\\\n')


def parse_liberty(path):
    text = re.sub(r'/\*.*?\*/', ' ', Path(path).read_text(), flags=re.S)
    text = text.replace('\\\n', ' ')
    leftover = TOKEN.sub(' ', text).split()
    if leftover:
        fail(f'{path}: text not understood: {leftover[0][:40]}')
    tokens = TOKEN.findall(text)
    root = {'type': 'library', 'name': '', 'attrs': {}, 'groups': []}
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                fail(f'{path}: unbalanced braces')
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        if position + 1 >= count:
            fail(f'{path}: truncated at {name}')
        following = tokens[position + 1]
        if following == ':':
            value = tokens[position + 2]
            stack[-1]['attrs'][name] = value.strip('"')
            position += 3
            continue
        if following != '(':
            fail(f'{path}: unexpected token {following!r} after {name!r}')
        end = position + 2
        arguments = []
        while tokens[end] != ')':
            if tokens[end] != ',':
                arguments.append(tokens[end].strip('"'))
            end += 1
        end += 1
        if end < count and tokens[end] == '{':
            group = {'type': name, 'name': ','.join(arguments), 'attrs': {}, 'groups': []}
            stack[-1]['groups'].append(group)
            stack.append(group)
            position = end + 1
        else:
            stack[-1]['attrs'].setdefault(name, []).append(arguments)
            position = end
    if len(stack) != 1:
        fail(f'{path}: unbalanced braces at the end')
    libraries = [g for g in root['groups'] if g['type'] == 'library']
    if len(libraries) != 1:
        fail(f'{path}: expected one library group')
    return libraries[0]


def children(group, kind):
    return [g for g in group['groups'] if g['type'] == kind]


def numbers(text):
    return [float(v) for v in text.replace('"', '').replace(',', ' ').split()]


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    if x <= index[0]:
        low = 0
    elif x >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= x)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


WHEN_TOKEN = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*|[!*&|+()])')


def compile_when(when):
    tokens = []
    rest = when.strip()
    while rest:
        match = WHEN_TOKEN.match(rest)
        if not match:
            fail(f'when condition {when!r} not understood')
        tokens.append(match.group(1))
        rest = rest[match.end():].strip()
    words = []
    pins = []
    for token in tokens:
        if token == '!':
            words.append('not')
        elif token in '*&':
            words.append('and')
        elif token in '|+':
            words.append('or')
        elif token in '()':
            words.append(token)
        else:
            if token not in pins:
                pins.append(token)
            words.append(f'state[{pins.index(token)}]')
    code = compile(' '.join(words), when, 'eval')
    return pins, code


def probability(pins, code, chances):
    total = 0.0
    for state in itertools.product((0, 1), repeat=len(pins)):
        weight = 1.0
        for value, chance in zip(state, chances):
            weight *= chance if value else 1.0 - chance
        if weight and eval(code, {'__builtins__': {}}, {'state': state}):
            total += weight
    return total


def templates_of(library):
    result = {}
    for group in library['groups']:
        if group['type'] in ('power_lut_template', 'lu_table_template'):
            result[group['name']] = group
    return result


def table_value(table, templates, slew):
    values = numbers(table['attrs']['values'][0][0]) if 'values' in table['attrs'] else None
    if values is None:
        fail('power table without values')
    index_list = table['attrs'].get('index_1')
    if index_list:
        index = numbers(index_list[0][0])
    elif table['name'] == 'scalar':
        return values[0]
    else:
        template = templates.get(table['name'])
        if template is None or 'index_1' not in template['attrs']:
            fail(f'power template {table["name"]} not found')
        index = numbers(template['attrs']['index_1'][0][0])
    if len(values) != len(index):
        fail(f'power table of {len(values)} values on {len(index)} indices; only one-dimensional tables are expected')
    return interpolate(index, values, slew)


class CellInfo:
    def __init__(self, name, outputs, inputs, clock_pins, sequential, gate, function):
        self.name = name
        self.outputs = outputs
        self.inputs = inputs
        self.clock_pins = clock_pins
        self.sequential = sequential
        self.gate = gate
        self.function = function
        self.clock_groups = None


def cell_table(library, slew, used):
    templates = templates_of(library)
    cells = {}
    for cell in children(library, 'cell'):
        outputs, inputs, clock_pins = [], [], []
        function = {}
        pins = children(cell, 'pin')
        for bus in children(cell, 'bus'):
            pins += children(bus, 'pin')
        for pin in pins:
            direction = pin['attrs'].get('direction')
            for name in pin['name'].split(','):
                if direction == 'output':
                    outputs.append(name)
                    function[name] = pin['attrs'].get('function', '')
                elif direction == 'input':
                    inputs.append(name)
                if pin['attrs'].get('clock') == 'true':
                    clock_pins.append(name)
        sequential = bool(children(cell, 'ff') or children(cell, 'latch') or children(cell, 'ff_bank'))
        gate = 'clock_gating_integrated_cell' in cell['attrs']
        info = CellInfo(cell['name'], outputs, inputs, clock_pins, sequential, gate, function)
        if children(cell, 'ff') and clock_pins and cell['name'] in used:
            clock = [p for p in pins if p['name'] == clock_pins[0]][0]
            info.clock_groups = []
            for group in children(clock, 'internal_power'):
                rise = children(group, 'rise_power')
                fall = children(group, 'fall_power')
                if not rise or not fall:
                    fail(f'{cell["name"]}: clock pin power without rise and fall tables')
                energy = (table_value(rise[0], templates, slew) + table_value(fall[0], templates, slew)) / 2
                when = group['attrs'].get('when')
                condition = compile_when(when) if when else None
                if condition and not set(condition[0]) <= set(inputs + outputs):
                    fail(f'{cell["name"]}: when condition {when!r} names a pin the cell does not have')
                info.clock_groups.append((energy, condition))
            if not info.clock_groups:
                fail(f'{cell["name"]}: no clock pin power')
        cells[cell['name']] = info
    return cells


# run folder

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_instances(path):
    if not path.is_file():
        fail(f'{path} is missing')
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip('\n').split('\t')
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            fail(f'{path}: missing column {", ".join(missing)}')
        place = {c: header.index(c) for c in COLUMNS}
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail(f'{path}:{number}: {len(fields)} fields, expected {len(header)}')
            try:
                power = [float(fields[place[c]]) for c in COLUMNS[2:]]
            except ValueError:
                fail(f'{path}:{number}: a power field is not a number')
            if any(math.isnan(v) for v in power):
                fail(f'{path}:{number}: a power field is NaN')
            if abs(power[0] + power[1] + power[2] - power[3]) > 1e-6 * abs(power[3]) + 1e-15:
                fail(f'{path}:{number}: internal, switching and leakage do not add up to the total')
            rows.append((fields[place['instance']], fields[place['cell']], *power))
    if not rows:
        fail(f'{path}: no instances')
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        fail(f'{path} is missing')
    activity = {}
    applying = []
    with path.open() as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip('\n')
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            # the file ends with the loop that applies the array to pins and ports
            if not match and (applying or line.startswith('foreach {objects setter}')):
                applying.append(line)
                continue
            if not match:
                fail(f'{path}:{number}: line not understood: {line[:120]}')
            if applying:
                fail(f'{path}:{number}: activity after the closing loop')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f'{path}:{number}: activity is not a number')
    if not activity:
        fail(f'{path}: no activity')
    loop = '\n'.join(applying)
    if applying and (loop.count('{') != loop.count('}') or 'set_power_pin_activity' not in loop):
        fail(f'{path}: closing loop not understood')
    return activity


INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def read_netlist(path):
    if not path.is_file():
        fail(f'{path} is missing')
    text = path.read_text()
    body = text[text.index(';', text.index('module ')) + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('input', 'output', 'inout', 'wire', 'assign', 'module', 'endmodule'):
            continue
        name = name[1:] if name.startswith('\\') else name
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith('\\'):
                net = net[1:]
            if net:
                connections[pin] = net
        instances[name] = (cell, connections)
    if not instances:
        fail(f'{path}: no instances')
    return instances


# clock network, traced back from every clock pin of a register or macro through buffers,
# inverters and clock gates to a port

def trace_clocks(netlist, cells, ports):
    drivers = {}
    for name, (cell, connections) in netlist.items():
        info = cells.get(cell)
        if info is None:
            continue
        for pin in info.outputs:
            if pin in connections:
                drivers[connections[pin]] = (name, pin)
    tree = {}
    root_of_net = {}
    logic_on_clock = set()

    def root(net, path):
        if net in root_of_net:
            return root_of_net[net]
        if net in ports:
            root_of_net[net] = net
            return net
        if net in path:
            fail(f'clock net {net} loops')
        driver = drivers.get(net)
        if driver is None:
            fail(f'clock net {net} has no driver')
        name, pin = driver
        cell, connections = netlist[name]
        info = cells[cell]
        if not info.inputs:
            root_of_net[net] = 'constant'
            return 'constant'
        if info.gate:
            source = connections[info.clock_pins[0]]
        elif len(info.inputs) == 1 and re.sub(r'[\s()]', '', info.function.get(pin, '')) in (info.inputs[0], '!' + info.inputs[0], info.inputs[0] + "'"):
            source = connections[info.inputs[0]]
        else:
            logic_on_clock.add(name)
            tree[name] = '?'
            root_of_net[net] = '?'
            return '?'
        result = root(source, path | {net})
        tree[name] = result
        root_of_net[net] = result
        return result

    sys.setrecursionlimit(10000)
    sinks = {}
    for name, (cell, connections) in netlist.items():
        info = cells.get(cell)
        if info is None or not info.sequential or info.gate:
            continue
        for pin in info.clock_pins:
            if pin in connections:
                source = root(connections[pin], frozenset())
                if source != 'constant':
                    sinks[name] = source
    return tree, sinks, logic_on_clock


def unit_of(instance):
    parts = instance.split('.')
    if len(parts) == 1:
        return '(top)'
    if re.match(r'g_\w+\[\d+\]$', parts[0]) and len(parts) > 2:
        return re.sub(r'\[\d+\]', '[*]', parts[0]) + '.' + parts[1]
    return re.sub(r'\[\d+\]', '[*]', parts[0])


def register_of(instance):
    name = re.sub(r'\$_[A-Z0-9_]+_$', '', instance)
    return re.sub(r'\[\d+\]', '', name)


MACRO_GROUPS = [
    ('RM_IHPSG13_2P_256x32', 'banks'),
    ('RM_IHPSG13_2P_512x32', 'banks'),
    ('RM_IHPSG13_1P_512x32', 'tables'),
    ('RM_IHPSG13_1P_256x64', 'overlap'),
    ('RM_IHPSG13_1P_64x64', 'seam'),
]

KINDS = ['reg_clock', 'reg_data', 'banks', 'tables', 'overlap', 'seam', 'clock_tree', 'combinational', 'leakage']


def macro_group(cell):
    for prefix, group in MACRO_GROUPS:
        if cell.startswith(prefix):
            return group
    return None


def mw(value):
    return value * 1e3


def table_text(header, rows):
    texts = [header] + rows
    widths = [max(len(str(r[i])) for r in texts) for i in range(len(header))]
    lines = []
    for index, row in enumerate(texts):
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]))
        lines.append('  '.join(cells).rstrip())
        if index == 0:
            lines.append('  '.join('-' * w for w in widths))
    return '\n'.join(lines)


def clock_pin_energy(name, info, activity, cache):
    chances = []
    for energy, condition in info.clock_groups:
        if condition is None:
            continue
        for pin in condition[0]:
            key = f'{name}.{pin}'
            if key not in activity:
                fail(f'no activity for {key}')
            chances.append(activity[key][1])
    key = (info.name, tuple(chances))
    if key not in cache:
        total = 0.0
        position = 0
        for energy, condition in info.clock_groups:
            if condition is None:
                total += energy
                continue
            pins, code = condition
            total += energy * probability(pins, code, chances[position:position + len(pins)])
            position += len(pins)
        cache[key] = total
    return cache[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=Path)
    parser.add_argument('--liberty', type=Path, required=True)
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--clock-slew', type=float, default=0.06)
    parser.add_argument('--tolerance-mw', type=float, default=0.001)
    parser.add_argument('--groups', type=int, default=0)
    options = parser.parse_args()

    run = options.run
    report_path = run / 'report.json'
    if not report_path.is_file():
        fail(f'{report_path} is missing')
    figures = json.loads(report_path.read_text()).get('figures', {})
    for key in ('power_mw', 'clock_power_mw'):
        if key not in figures:
            fail(f'{report_path}: figure {key} is missing')
    if not options.liberty.is_file():
        fail(f'{options.liberty} is missing')

    rows = read_instances(run / 'power' / 'instances.tsv')
    cells = cell_table(parse_liberty(options.liberty), options.clock_slew, {row[1] for row in rows})
    activity = read_activity(run / 'activity' / 'activity.tcl')
    netlist = read_netlist(run / 'layout' / 'final.v')

    ports = {name for name in activity if '.' not in name}
    for path in sorted((run / 'power').glob('macro*.lib')):
        for cell in children(parse_liberty(path), 'cell'):
            pins = []
            for pin in children(cell, 'pin'):
                if pin['attrs'].get('clock') == 'true':
                    pins.append(pin['name'])
            cells[cell['name']] = CellInfo(cell['name'], [], [], pins, True, False, {})
    tree, sinks, logic_on_clock = trace_clocks(netlist, cells, ports)
    if logic_on_clock:
        fail(f'clock net driven by logic other than a buffer, inverter or gate: {sorted(logic_on_clock)[:5]}')
    clock_rate = {port: activity[port][0] / 2 for port in set(sinks.values()) if port in activity}

    names = {row[0] for row in rows}
    missing = [name for name in netlist if name not in names]
    if missing:
        fail(f'{len(missing)} netlist instances are not in instances.tsv, for example {missing[0]}')

    # split
    table = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(lambda: {'count': 0, 'clock': 0.0, 'data': 0.0, 'q': 0.0, 'idle': 0.0})
    macros = []
    negative = 0
    total = 0.0
    cache = {}
    energies = {}
    for name, cell, internal, switching, leakage, row_total in rows:
        unit = unit_of(name)
        total += row_total
        table[unit]['leakage'] += leakage
        dynamic = internal + switching
        info = cells.get(cell)
        group = macro_group(cell)
        if group:
            table[unit][group] += dynamic
            macros.append((name, group, row_total))
        elif info is not None and info.clock_groups is not None:
            clock_pin = info.clock_pins[0]
            key = f'{name}.{clock_pin}'
            if key not in activity:
                fail(f'no activity for {key}')
            clock_toggles = activity[key][0]
            energies[name] = clock_pin_energy(name, info, activity, cache)
            clock_power = energies[name] * 1e-12 * clock_toggles
            if clock_power > internal:
                negative += 1
            table[unit]['reg_clock'] += clock_power
            table[unit]['reg_data'] += dynamic - clock_power
            q_key = f'{name}.Q'
            if q_key not in activity:
                fail(f'no activity for {q_key}')
            rate = clock_rate.get(sinks.get(name))
            if not rate:
                fail(f'{name}: no clock root with activity')
            q_per_cycle = activity[q_key][0] / rate
            edges = clock_toggles / 2
            changed = min(1.0, activity[q_key][0] / edges) if edges > 0 else 1.0
            entry = groups[register_of(name)]
            entry['count'] += 1
            entry['clock'] += clock_power
            entry['data'] += dynamic - clock_power
            entry['q'] += q_per_cycle
            entry['idle'] += clock_power * (1 - changed)
        elif name in tree:
            table[unit]['clock_tree'] += dynamic
        else:
            table[unit]['combinational'] += dynamic

    split_total = sum(sum(kinds.values()) for kinds in table.values())
    if abs(mw(split_total) - mw(total)) > options.tolerance_mw:
        fail(f'split total {mw(split_total):.6f} mW differs from the instance total {mw(total):.6f} mW')
    if abs(mw(total) - figures['power_mw']) > options.tolerance_mw:
        fail(f'instance total {mw(total):.6f} mW differs from the sign-off power_mw {figures["power_mw"]:.6f} mW')
    tree_total = sum(row[5] for row in rows if row[0] in tree)

    # output
    quiet = []
    for name, cell, internal, switching, leakage, row_total in rows:
        info = cells.get(cell)
        if name not in energies:
            continue
        pins = [f'{name}.{p}' for p in info.inputs + info.outputs if p not in info.clock_pins]
        toggles = activity[f'{name}.{info.clock_pins[0]}'][0]
        if all(activity.get(p, (1, 0))[0] == 0 for p in pins) and toggles > 0:
            quiet.append(internal / (energies[name] * 1e-12 * toggles))
    spread = sorted(energies.values())
    lines = []
    lines.append(f'power split of {run.resolve()}')
    lines.append(f'typical corner, workload window of the sign-off run; sign-off power_mw {figures["power_mw"]:.3f}')
    lines.append('')
    lines.append('method')
    lines.append(f'  Power of every instance is taken from power/instances.tsv and its leakage is kept in its own column.')
    lines.append('  The clock-pin part of a register is the internal energy of its clock pin in the typical Liberty, the mean')
    lines.append(f'  of rise and fall at a fixed input transition of {options.clock_slew} ns, times the clock pin transitions per second')
    lines.append('  in activity/activity.tcl. The conditional power groups are weighted by the probability of their condition,')
    lines.append('  from the static probabilities of the other pins taken as independent, and the unconditional group is added')
    lines.append('  at full weight, as the timer does. The rest of the register is its data part.')
    lines.append(f'  Energy per clock transition: median {spread[len(spread) // 2] * 1e3:.2f} fJ, range {spread[0] * 1e3:.2f} to'
                 f' {spread[-1] * 1e3:.2f} fJ over {len(spread)} registers.')
    lines.append(f'  This is an estimate, because the timer used the slew of each clock pin. On {len(quiet)} registers whose')
    if quiet:
        quiet.sort()
        lines.append(f'  other pins never toggle, the timer\'s internal power is {quiet[len(quiet) // 2]:.3f} (median) of this estimate,'
                     f' range {quiet[0]:.3f} to {quiet[-1]:.3f}.')
    else:
        lines.append('  other pins never toggle, no comparison was possible.')
    lines.append(f'  {negative} registers have an estimated clock-pin part above their internal power.')
    lines.append(f'  The clock tree holds the buffers, inverters and gates traced back from every register and macro clock pin')
    lines.append(f'  to a port in layout/final.v: {len(tree)} instances, {mw(tree_total):.3f} mW with leakage, against the sign-off')
    lines.append(f'  clock_power_mw of {figures["clock_power_mw"]:.3f}.')
    lines.append(f'  Totals: {mw(split_total):.4f} mW split, {mw(total):.4f} mW in instances.tsv, {figures["power_mw"]:.4f} mW signed off;')
    lines.append(f'  the check allows {options.tolerance_mw} mW. Table entries are rounded to 0.01 mW, so rows and columns can be off by')
    lines.append(f'  0.01 mW per entry.')
    lines.append('')

    lines.append('unit x kind (mW)')
    header = ['unit'] + KINDS + ['total']
    body = []
    ordered = sorted(table, key=lambda u: -sum(table[u].values()))
    for unit in ordered:
        values = [mw(table[unit][k]) for k in KINDS]
        body.append([unit] + [f'{v:.2f}' for v in values] + [f'{sum(values):.2f}'])
    sums = [mw(sum(table[u][k] for u in table)) for k in KINDS]
    body.append(['total'] + [f'{v:.2f}' for v in sums] + [f'{sum(sums):.2f}'])
    lines.append(table_text(header, body))
    lines.append('')

    lines.append('register groups, by clock-pin power on edges where Q does not change (mW)')
    lines.append('  idle = clock-pin power x (1 - Q toggles per clock edge of the register)')
    header = ['register', 'flops', 'clock', 'data', 'q/cycle', 'idle']
    body = []
    ranked = sorted(groups.items(), key=lambda item: -item[1]['idle'])
    shown = ranked[:options.groups] if options.groups else ranked
    for name, entry in shown:
        body.append([name, entry['count'], f'{mw(entry["clock"]):.3f}', f'{mw(entry["data"]):.3f}',
                     f'{entry["q"] / entry["count"]:.4f}', f'{mw(entry["idle"]):.3f}'])
    rest = ranked[len(shown):]
    if rest:
        body.append([f'({len(rest)} more groups)', sum(e['count'] for _, e in rest),
                     f'{mw(sum(e["clock"] for _, e in rest)):.3f}', f'{mw(sum(e["data"] for _, e in rest)):.3f}', '',
                     f'{mw(sum(e["idle"] for _, e in rest)):.3f}'])
    body.append(['all registers', sum(e['count'] for e in groups.values()),
                 f'{mw(sum(e["clock"] for e in groups.values())):.3f}', f'{mw(sum(e["data"] for e in groups.values())):.3f}', '',
                 f'{mw(sum(e["idle"] for e in groups.values())):.3f}'])
    lines.append(table_text(header, body))
    lines.append('')

    lines.append('macros (enable duty is the static probability of the pin over the window)')
    header = ['macro', 'group', 'A_MEN', 'A_WEN', 'B_MEN', 'mW']
    body = []
    for name, group, power in sorted(macros):
        duties = []
        for pin in ('A_MEN', 'A_WEN', 'B_MEN'):
            key = f'{name}.{pin}'
            if pin == 'B_MEN' and group != 'banks':
                duties.append('')
                continue
            if key not in activity:
                fail(f'no activity for {key}')
            duties.append(f'{activity[key][1]:.4f}')
        body.append([name, group] + duties + [f'{mw(power):.3f}'])
    lines.append(table_text(header, body))
    lines.append('')

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text('\n'.join(lines))
    print(f'power-split: {mw(split_total):.3f} mW split against {figures["power_mw"]:.3f} mW signed off, written to {options.out}')


if __name__ == '__main__':
    try:
        main()
    except SplitError as error:
        print(f'power-split: FAIL, {error}', file=sys.stderr)
        sys.exit(1)
