#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)

# groups on the clock pins, which the flat run does not time
CLOCK_PIN_TYPES = {'min_pulse_width', 'minimum_period', 'max_clock_tree_path', 'min_clock_tree_path'}
CHECK_TYPES = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling'}
EDGE_TYPES = {'rising_edge', 'falling_edge'}
PRINTED_MISSES = 20


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.lists = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as channel:
        stream = [token for token in TOKEN.findall(channel.read())
                  if not token.isspace() and not token.startswith('/*') and token != '\\\n']
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError(f'{path}: ends inside a group')
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f'{path}: {expected!r} expected, {token!r} found at token {position}')
        position += 1
        return token

    def arguments():
        values = []
        take('(')
        while stream[position] != ')':
            token = take()
            if token != ',':
                values.append(token.strip('"'))
        take(')')
        return values

    def body(group):
        take('{')
        while stream[position] != '}':
            name = take()
            if stream[position] == ':':
                take(':')
                words = []
                while stream[position] != ';':
                    words.append(take().strip('"'))
                take(';')
                group.attributes[name] = ' '.join(words)
            elif stream[position] == '(':
                values = arguments()
                if stream[position] == '{':
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ';':
                        take(';')
                    group.lists[name] = values
            else:
                raise ValueError(f'{path}: unread statement {name!r} at token {position}')
        take('}')

    library = Group(take(), [])
    library.args = arguments()
    body(library)
    if library.kind != 'library' or position != len(stream):
        raise ValueError(f'{path}: not one library group')
    return library


def numbers(values):
    return [float(value) for item in values for value in item.split(',') if value.strip()]


# linear in each axis between the two nearest index points, and along the end span beyond them, as STA does
def interpolate(axes, values, point):
    if not axes:
        return values[0]
    axis = axes[0]
    stride = len(values) // len(axis)
    rows = [values[i * stride:(i + 1) * stride] for i in range(len(axis))]
    if len(axis) == 1:
        return interpolate(axes[1:], rows[0], point[1:])
    low = min(max(bisect.bisect_right(axis, point[0]) - 1, 0), len(axis) - 2)
    below = interpolate(axes[1:], rows[low], point[1:])
    above = interpolate(axes[1:], rows[low + 1], point[1:])
    return below + (above - below) * (point[0] - axis[low]) / (axis[low + 1] - axis[low])


# Arcs by port, related pin, type and edge of the data. The writer puts the early clock-to-output times in
# the timing groups that carry an sdf_cond, and the late ones in the groups without.
def view_arcs(path, design):
    library = parse_liberty(path)
    templates = {}
    for template in library.children('lu_table_template'):
        indices = [numbers(template.lists[f'index_{i}']) for i in (1, 2, 3) if f'index_{i}' in template.lists]
        variables = [template.attributes[f'variable_{i + 1}'] for i in range(len(indices))]
        templates[template.args[0]] = (variables, indices)
    cells = library.children('cell')
    if len(cells) != 1 or cells[0].args != [design]:
        raise ValueError(f'{path}: holds no single cell {design}')
    pins = cells[0].children('pin') + [pin for bus in cells[0].children('bus') for pin in bus.children('pin')]

    arcs = {}
    ports = {}
    for pin in pins:
        name = pin.args[0]
        ports[name] = pin
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            if kind in CLOCK_PIN_TYPES:
                continue
            if kind in CHECK_TYPES:
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
            elif kind in EDGE_TYPES:
                kind += '/early' if 'sdf_cond' in timing.attributes else '/late'
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            else:
                raise ValueError(f'{path}: pin {name} has a {kind} arc, which is not compared')
            for edge, table_kind in tables.items():
                for table in timing.children(table_kind):
                    variables, indices = templates[table.args[0]] if table.args[0] != 'scalar' else ([], [])
                    indices = [numbers(table.lists.get(f'index_{i + 1}', [])) or axis for i, axis in enumerate(indices)]
                    key = (name, timing.attributes['related_pin'], kind, edge)
                    if key in arcs:
                        raise ValueError(f'{path}: two {kind} {edge} arcs on pin {name}')
                    arcs[key] = (variables, indices, numbers(table.lists['values']))
    return arcs, ports


def flat_table(path):
    arcs, slews, loads, through = {}, {}, {}, []
    unclocked = None
    parasitics = None
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'arc' and len(fields) == 7:
                arcs[tuple(fields[1:5])] = (float(fields[5]), fields[6])
            elif fields[0] == 'slew' and len(fields) == 4:
                slews[fields[1]] = {'rise': float(fields[2]), 'fall': float(fields[3])}
            elif fields[0] == 'load' and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            elif fields[0] == 'through' and len(fields) == 5:
                through.append(fields[1:])
            elif fields[0] == 'unclocked' and len(fields) == 2:
                unclocked = int(fields[1])
            elif fields[0] == 'done' and len(fields) == 4:
                parasitics = fields[3]
            else:
                raise ValueError(f'{path}: unread line {line.strip()!r}')
    if parasitics is None or unclocked is None:
        raise ValueError(f'{path}: cut short')
    return arcs, slews, loads, through, unclocked, parasitics


# the view's value at the slews and the load of the flat run
def lookup(key, table, pin, slews, loads):
    port, related, kind, edge = key
    variables, indices, values = table
    clock_edge = 'fall' if 'falling' in kind else 'rise'
    point = []
    for variable in variables:
        if variable in ('related_pin_transition', 'input_net_transition'):
            point.append(slews[related][clock_edge])
        elif variable == 'constrained_pin_transition':
            point.append(slews[port][edge])
        elif variable == 'total_output_net_capacitance':
            # The load axis counts the block's own net, which the view gives as the pin's capacitance and STA
            # adds to the load outside.
            own = float(pin.attributes.get(f'{edge}_capacitance', pin.attributes['capacitance']))
            point.append(own + loads[port])
        else:
            raise ValueError(f'{port}: table variable {variable} is not known')
    return interpolate(indices, values, point)


def compare(view_path, table_path, design, tolerance):
    name = os.path.basename(view_path)
    view, pins = view_arcs(view_path, design)
    flat, slews, loads, through, unclocked, parasitics = flat_table(table_path)
    misses = []
    worst = None
    for key in sorted(set(view) | set(flat)):
        label = ' '.join(key)
        if key not in flat:
            misses.append((1.0, f'{name} {label}: in the view, and no such path on the layout'))
            continue
        value, other = flat[key]
        if key not in view:
            misses.append((1.0, f'{name} {label}: {value:.3f} ns on the layout ({other}), and no arc in the view'))
            continue
        expected = lookup(key, view[key], pins[key[0]], slews, loads)
        difference = value - expected
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > tolerance:
            misses.append((abs(difference), f'{name} {label}: view {expected:.3f} ns, layout {value:.3f} ns '
                                             f'({other}), {difference:+.3f} ns'))
    for start, end in sorted({(start, end) for start, end, _, _ in through}):
        misses.append((1.0, f'{name} {start} to {end}: a path between ports, and no arc in the view'))
    compared = len(set(view) & set(flat))
    return sorted(misses, key=lambda miss: -miss[0]), compared, worst, unclocked, parasitics


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--views', required=True, help='folder of the timing views')
    parser.add_argument('--tables', required=True, help='folder of the flat timing, flat_MODE_CORNER.tsv')
    parser.add_argument('--modes', required=True)
    parser.add_argument('--corners', required=True)
    parser.add_argument('--tolerance', type=float, required=True, help='ns')
    options = parser.parse_args()

    print(f'difference = layout - view, tolerance {options.tolerance:.3f} ns on every arc')
    failed = 0
    lines = []
    for mode in options.modes.split():
        for corner in options.corners.split():
            view = os.path.join(options.views, f'{options.design}_{mode}_{corner}.lib')
            table = os.path.join(options.tables, f'flat_{mode}_{corner}.tsv')
            name = os.path.basename(view)
            try:
                misses, compared, worst, unclocked, parasitics = compare(view, table, options.design,
                                                                         options.tolerance)
            except (OSError, ValueError, KeyError) as error:
                failed += 1
                print(f'MISS  {name} not compared: {type(error).__name__} {error}')
                lines.append(f'{name:22} not compared{"":76}MISS')
                continue
            print(f'{name}: layout timed in mode {mode} at {corner}, parasitics {parasitics}')
            for _, text in misses[:PRINTED_MISSES]:
                print(f'MISS  {text}')
            if len(misses) > PRINTED_MISSES:
                print(f'MISS  {name}: {len(misses) - PRINTED_MISSES} more arcs beyond the tolerance')
            if unclocked:
                print(f'note  {name}: {unclocked} ends of a path delay without a clock, which no arc stands for')
            verdict = 'MISS' if misses or not compared else 'PASS'
            failed += verdict == 'MISS'
            worst_text = f'worst {worst[0]:+.3f} ns at {worst[1]}' if worst else 'no arc'
            lines.append(f'{name:22} {compared:5} arcs  {worst_text:70}  {verdict}')
    for line in lines:
        print(line)
    print('VIEW COMPARE FAIL' if failed else 'VIEW COMPARE PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
