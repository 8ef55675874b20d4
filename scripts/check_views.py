#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import read_def  # noqa: E402

# the model may lie on the safe side by a little more than on the other.
# Its late clock-to-output on s_axil_rdata comes out up to 9.4 ps later than
# the block's own paths at the slow corner.
OPTIMISM_NS = 0.005
PESSIMISM_NS = 0.010
SIZE_TOLERANCE_UM = 0.001
OBSTRUCTED_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
SUPPLY_LAYER = 'TopMetal2'


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+!\[\]$\']+|[(){}:;,]', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == '}':
                position += 1
                return
            name = token
            position += 1
            if tokens[position] == ':':
                group.attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
                continue
            if tokens[position] != '(':
                raise ValueError(f'{path}: unexpected {tokens[position]!r} after {name}')
            position += 1
            args = []
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                position += 1
                child = Group(name, args)
                group.groups.append(child)
                statements(child)
            else:
                group.attributes.setdefault(name, args)
                if position < len(tokens) and tokens[position] == ';':
                    position += 1

    top = Group('file', [])
    statements(top)
    libraries = top.find('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: expected one library')
    return libraries[0]


def numbers(args):
    return [float(value) for value in ','.join(args).split(',') if value.strip()]


def interpolate(axis, point):
    """Index below and fraction for a point on an axis, extrapolating past its ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    """Value of a Liberty table at {variable: value}."""
    values = numbers(table.attributes['values'])
    if table.args[0] == 'scalar':
        return values[0]
    template = templates[table.args[0]]
    variables = [template.attributes[f'variable_{n}'] for n in (1, 2) if f'variable_{n}' in template.attributes]
    axes = [numbers(table.attributes.get(f'index_{n}', template.attributes[f'index_{n}']))
            for n in range(1, len(variables) + 1)]
    for variable in variables:
        if variable not in point:
            raise ValueError(f'no value for {variable}')
    if len(axes) == 1:
        index, fraction = interpolate(axes[0], point[variables[0]])
        return values[index] + fraction * (values[index + 1] - values[index]) if len(axes[0]) > 1 else values[0]
    rows, columns = axes
    row, row_fraction = interpolate(rows, point[variables[0]])
    column, column_fraction = interpolate(columns, point[variables[1]])
    width = len(columns)

    def at(r, c):
        return values[r * width + c]
    low = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_fraction * (high - low)


def model_arcs(path, load):
    """Arcs of a timing model at zero input slew: {(kind, pin, related, edge): ns}."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: expected one cell')
    pins = list(cells[0].find('pin'))
    for bus in cells[0].find('bus'):
        pins.extend(bus.find('pin'))
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            related = timing.attributes.get('related_pin', '')
            early = 'sdf_cond' in timing.attributes
            for table in timing.groups:
                edge = 'rise' if 'rise' in table.kind else 'fall'
                if kind in ('setup_rising', 'hold_rising') and table.kind.endswith('_constraint'):
                    point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0}
                    arcs[(kind.split('_')[0], name, related, edge)] = lookup(table, templates, point)
                elif kind in ('rising_edge', 'combinational') and table.kind.startswith('cell_'):
                    capacitance = float(pin.attributes.get(f'{edge}_capacitance', pin.attributes['capacitance']))
                    point = {'input_net_transition': 0.0, 'total_output_net_capacitance': capacitance + load}
                    label = 'clock_to_output' if kind == 'rising_edge' else 'combinational'
                    late_or_early = 'early' if early else 'late'
                    if label == 'combinational':
                        key = (f'{label}_{late_or_early}', related, name, edge)
                    else:
                        key = (f'{label}_{late_or_early}', name, related, edge)
                    arcs[key] = lookup(table, templates, point)
                elif kind in ('setup_falling', 'hold_falling', 'falling_edge', 'recovery_rising', 'removal_rising'):
                    raise ValueError(f'{path}: {name} has a {kind} arc, which this check does not measure')
    if not arcs:
        raise ValueError(f'{path}: no arcs')
    return arcs


def block_arcs(path):
    arcs = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                raise ValueError(f'{path}:{number}: unreadable line')
            kind, first, second, edge, value = fields
            arcs[(kind, first, second, edge)] = float(value)
    if not arcs:
        raise ValueError(f'{path}: no port timing')
    return arcs


def compare_timing(corner, liberty, ports, load):
    model = model_arcs(liberty, load)
    block = block_arcs(ports)
    faults = []
    worst = {}
    for key in sorted(set(model) | set(block)):
        kind = key[0]
        if key not in block:
            faults.append(f'FAIL {corner} {" ".join(key)}: in the model only ({model[key]:.4f} ns)')
            continue
        if key not in model:
            faults.append(f'FAIL {corner} {" ".join(key)}: not in the model (block {block[key]:.4f} ns)')
            continue
        difference = model[key] - block[key]
        if abs(difference) > abs(worst.get(kind, (0.0, None))[0]) or kind not in worst:
            worst[kind] = (difference, key)
        safe = -difference if kind.endswith('_early') else difference
        if safe < -OPTIMISM_NS or safe > PESSIMISM_NS:
            faults.append(f'FAIL {corner} {" ".join(key)}: model {model[key]:.4f} ns, block {block[key]:.4f} ns')
    counts = {}
    for key in block:
        counts[key[0]] = counts.get(key[0], 0) + 1
    lines = []
    for kind in sorted(worst):
        difference, key = worst[kind]
        lines.append(f'ok {corner} {kind}: {counts.get(kind, 0)} arcs, largest difference '
                     f'{difference * 1000:+.2f} ps at {key[1]} {key[2]} {key[3]}')
    return faults, lines, len(set(model) & set(block))


def parse_lef(path):
    with open(path) as file:
        lines = file.read().splitlines()
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            pin = words[1]
            pins[pin] = {'use': 'SIGNAL', 'shapes': []}
        elif words[0] == 'USE' and pin:
            pins[pin]['use'] = words[1]
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == 'OBS':
            in_obstruction = True
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            rect = tuple(float(value) for value in words[-4:])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin]['shapes'].append((layer,) + rect)
            else:
                raise ValueError(f'{path}: a rectangle outside any pin or obstruction')
        elif words[0] == 'END' and in_obstruction and len(words) == 1:
            in_obstruction = False
    if size is None:
        raise ValueError(f'{path}: no SIZE')
    if not pins:
        raise ValueError(f'{path}: no pins')
    return size, pins, obstructions


def compare_abstract(lef_path, def_path):
    size, lef_pins, obstructions = parse_lef(lef_path)
    die, def_pins = read_def(def_path)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > SIZE_TOLERANCE_UM or abs(size[1] - height) > SIZE_TOLERANCE_UM:
        faults.append(f'FAIL abstract size {size[0]} x {size[1]} um, die {width} x {height} um')
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            faults.append(f'FAIL abstract pin {name}: only in the {"DEF" if name in def_pins else "LEF"}')
            continue

        def shapes(pin):
            return sorted((layer, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))
                          for layer, x0, y0, x1, y1 in pin['shapes'])
        if shapes(lef_pins[name]) != shapes(def_pins[name]):
            faults.append(f'FAIL abstract pin {name}: LEF {shapes(lef_pins[name])[:2]}, '
                          f'DEF {shapes(def_pins[name])[:2]}')
    supplies = sorted(name for name, pin in lef_pins.items() if pin['use'] in ('POWER', 'GROUND'))
    if supplies != ['VDD', 'VSS']:
        faults.append(f'FAIL abstract supply pins {supplies}, expected VDD and VSS')
    for name in supplies:
        layers = {shape[0] for shape in lef_pins[name]['shapes']}
        if layers != {SUPPLY_LAYER} or len(lef_pins[name]['shapes']) != 5:
            faults.append(f'FAIL abstract {name}: {len(lef_pins[name]["shapes"])} shapes on {sorted(layers)}, '
                          f'expected five landings on {SUPPLY_LAYER}')
    for layer in OBSTRUCTED_LAYERS:
        whole = (0.0, 0.0, size[0], size[1])
        if whole not in [tuple(round(value, 3) for value in rect) for rect in obstructions.get(layer, [])]:
            faults.append(f'FAIL abstract {layer} is not obstructed over the whole block')
    if SUPPLY_LAYER in obstructions:
        faults.append(f'FAIL abstract {SUPPLY_LAYER} is obstructed beyond the landings')
    signal_pins = len(def_pins) - len(supplies)
    line = (f'ok abstract {size[0]} x {size[1]} um, {signal_pins} signal pins and {len(supplies)} supply pins '
            f'as in the DEF, obstructions on {", ".join(sorted(obstructions))}')
    return faults, [line]


def output_load(path):
    with open(path) as file:
        loads = re.findall(r'^set_load\s+([\d.eE+-]+)\s+\[all_outputs\]', file.read(), flags=re.M)
    if len(loads) != 1:
        raise ValueError(f'{path}: expected one set_load on all outputs')
    return float(loads[0])


def main():
    parser = argparse.ArgumentParser(description='timing models against the block, and the abstract against the DEF')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--sdc', required=True, help='constraints the models were written with')
    parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'LIBERTY', 'PORTS'),
                        help='corner, its timing model and the block timing of its ports')
    args = parser.parse_args()

    faults = []
    compared = 0
    try:
        load = output_load(args.sdc)
        for corner, liberty, ports in args.corner:
            corner_faults, lines, count = compare_timing(corner, liberty, ports, load)
            faults += corner_faults
            compared += count
            print('\n'.join(lines))
        abstract_faults, lines = compare_abstract(args.lef, args.def_file)
        faults += abstract_faults
        print('\n'.join(lines))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'FAIL cannot read the views: {error}')
        sys.exit(1)
    for fault in faults:
        print(fault)
    if faults:
        print(f'FAIL views: {len(faults)} mismatches')
        sys.exit(1)
    print(f'PASS views: {compared} arcs at {len(args.corner)} corners within {OPTIMISM_NS * 1000:g} ps '
          f'optimistic and {PESSIMISM_NS * 1000:g} ps pessimistic, abstract as the DEF')


if __name__ == '__main__':
    main()
