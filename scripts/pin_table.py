#!/usr/bin/env python3
import argparse
import re
import sys

# DEF orientation as a map of a pin's local offset (x, y)
ORIENT = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'E': lambda x, y: (-y, x),
    'W': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FE': lambda x, y: (y, x),
    'FW': lambda x, y: (-y, -x),
}


def read_def(path):
    """Die box and pins of a DEF: {name: {'direction', 'use', 'shapes': [(layer, x0, y0, x1, y1)]}} in um."""
    units = None
    die = None
    statements = []
    with open(path) as file:
        in_pins = False
        text = []
        for line in file:
            if not in_pins:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    if len(numbers) != 4:
                        raise ValueError(f'{path}: die area is not a rectangle: {line.strip()}')
                    die = numbers
                elif line.startswith('PINS '):
                    in_pins = True
                continue
            if line.startswith('END PINS'):
                break
            text.append(line)
        else:
            raise ValueError(f'{path}: no PINS section')
    if units is None or die is None:
        raise ValueError(f'{path}: no UNITS or DIEAREA before the pins')
    statements = ' '.join(text).split(';')

    pins = {}
    for statement in statements:
        tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        if tokens[0] != '-':
            raise ValueError(f'{path}: unreadable pin statement: {statement.strip()[:80]}')
        name = tokens[1].replace('\\', '')
        pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
        ports = [[]]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == '+' and tokens[index + 1] == 'PORT':
                if ports[-1]:
                    ports.append([])
                index += 2
                continue
            if token == 'DIRECTION':
                pin['direction'] = tokens[index + 1]
            elif token == 'USE':
                pin['use'] = tokens[index + 1]
            elif token == 'LAYER':
                layer = tokens[index + 1]
                numbers = [float(value) for value in tokens[index + 2:index + 12] if re.match(r'-?\d', value)][:4]
                ports[-1].append(('layer', layer, numbers))
            elif token in ('PLACED', 'FIXED', 'COVER'):
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                ports[-1].append(('place', x, y, tokens[index + 5]))
            index += 1
        for port in ports:
            places = [item for item in port if item[0] == 'place']
            if len(places) != 1:
                raise ValueError(f'{path}: pin {name} has a port without exactly one place')
            _, origin_x, origin_y, orient = places[0]
            for item in port:
                if item[0] != 'layer':
                    continue
                _, layer, (x0, y0, x1, y1) = item
                corners = [ORIENT[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                pin['shapes'].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        if not pin['shapes']:
            raise ValueError(f'{path}: pin {name} has no shape')
        pins[name] = pin
    return [value / units for value in die], pins


def read_budgets(path):
    """Port delays of a written SDC: {port: {'clock', 'input', 'output', 'case', 'max_delay'}}."""
    with open(path) as file:
        text = file.read().replace('\\\n', ' ')
    budgets = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = [braced or bare for braced, bare in re.findall(r'\[get_ports (?:\{([^}]*)\}|([^\s\]\[{}]+))\]', line)]
        if words[0] in ('set_input_delay', 'set_output_delay'):
            clock = re.search(r'-clock \[get_clocks \{?([^\s{}\]]+)\}?\]', line)
            if not clock or len(ports) != 1:
                raise ValueError(f'{path}: unreadable port delay: {line.strip()[:100]}')
            kind = 'input' if words[0] == 'set_input_delay' else 'output'
            bound = 'max' if '-max' in words else 'min' if '-min' in words else 'both'
            for port in ports[0].split():
                entry = budgets.setdefault(port, {})
                entry['clock'] = clock.group(1)
                delays = entry.setdefault(kind, {})
                for side in (('max', 'min') if bound == 'both' else (bound,)):
                    delays[side] = float(words[1])
        elif words[0] == 'set_case_analysis':
            for port in ' '.join(ports).split():
                budgets.setdefault(port, {})['case'] = words[1]
        elif words[0] == 'set_max_delay':
            for bound in re.finditer(r'-from \[get_ports \{?([^\s{}]+?)\}?\]\s+([\d.]+)', line):
                budgets.setdefault(bound.group(1), {})['max_delay'] = float(bound.group(2))
    return budgets


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    width, height = die[2], die[3]
    if y1 >= height - 1e-6:
        return 'north', (x0 + x1) / 2
    if y0 <= 1e-6:
        return 'south', (x0 + x1) / 2
    if x0 <= 1e-6:
        return 'west', (y0 + y1) / 2
    if x1 >= width - 1e-6:
        return 'east', (y0 + y1) / 2
    return 'inside', (x0 + x1) / 2


def budget_text(entry):
    if not entry:
        return ''
    if 'case' in entry:
        return f'held at {entry["case"]}'
    if 'max_delay' in entry:
        return f'max delay {entry["max_delay"]:g}'
    parts = []
    for kind in ('input', 'output'):
        if kind in entry:
            delays = entry[kind]
            parts.append(f'{kind} {delays.get("min", 0):g} to {delays.get("max", 0):g}')
    return ' and '.join(parts)


def main():
    parser = argparse.ArgumentParser(description='pin order of the final layout, with clocks and budgets')
    parser.add_argument('def_file')
    parser.add_argument('--func', required=True, help='functional constraints as written for the chip')
    parser.add_argument('--shift', required=True, help='scan shift constraints as written for the chip')
    args = parser.parse_args()

    try:
        die, pins = read_def(args.def_file)
        func = read_budgets(args.func)
        shift = read_budgets(args.shift)
    except (OSError, ValueError) as error:
        sys.exit(f'pin_table: {error}')
    if not func or not shift:
        sys.exit('pin_table: no port budgets in the constraints')
    clocks = set(re.findall(r'create_clock -name (\S+) .*\[get_ports \{?(\S+?)\}?\]', open(args.func).read()))
    clock_ports = {port: name for name, port in clocks}

    rows = []
    for name, pin in pins.items():
        for shape in pin['shapes']:
            edge, position = edge_of(shape, die)
            if edge == 'inside':
                sys.exit(f'pin_table: {name} does not reach the die edge')
            clock = clock_ports.get(name, func.get(name, {}).get('clock', ''))
            rows.append((edge, position, name, pin, shape, clock))
    rows.sort(key=lambda row: (['north', 'east', 'south', 'west'].index(row[0]), row[1]))

    print('pin,direction,edge,layer,x0_um,y0_um,x1_um,y1_um,clock,func_budget_ns,shift_budget_ns')
    for edge, _, name, pin, shape, clock in rows:
        if pin['use'] in ('POWER', 'GROUND'):
            clock = ''
        layer, x0, y0, x1, y1 = shape
        print(f'{name},{pin["direction"].lower()},{edge},{layer},{x0:.3f},{y0:.3f},{x1:.3f},{y1:.3f},{clock},'
              f'{budget_text(func.get(name))},{budget_text(shift.get(name))}')


if __name__ == '__main__':
    main()
