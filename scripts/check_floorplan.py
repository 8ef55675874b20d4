#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 56.0
TARGET_RATIO = {'wide': 1.4, 'square': 1.0}
HALO = 40.0
TOP_SIGNAL_LAYER = 'Metal5'
LAYER_ORDER = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
SUPPLY_LAYER = 'TopMetal2'
CHAINS = 8
STAGES = ['floorplan', 'placed', 'routed']

# planned orientation of every macro: N is R0 (pins south), FS is MX (pins north)
ORIENTATION = [
    (r'u_store\.u_f[01]_p0\.u_macro', 'N'),
    (r'u_store\.u_f[01]_p1\.u_macro', 'FS'),
    (r'u_store\.u_f[01]_p2\.u_macro', 'N'),
    (r'u_store\.u_f[01]_p3\.u_macro', 'FS'),
    (r'u_accum\.u_ang\.u_macro', 'N'),
    (r'u_accum\.u_row\.u_macro', 'N'),
    (r'u_accum\.u_col\.u_macro', 'FS'),
    (r'u_corr\.u_ref_xy\.u_macro', 'N'),
    (r'u_corr\.u_ref_ang\.u_macro', 'FS'),
]

# on the square outline the accumulator SRAMs swap rows, and both reference
# SRAMs face the north band's rows
SQUARE_ORIENTATION = ORIENTATION[:4] + [
    (r'u_accum\.u_ang\.u_macro', 'FS'),
    (r'u_accum\.u_row\.u_macro', 'FS'),
    (r'u_accum\.u_col\.u_macro', 'N'),
    (r'u_corr\.u_ref_xy\.u_macro', 'FS'),
    (r'u_corr\.u_ref_ang\.u_macro', 'FS'),
]

# macro pairs whose pin edges face each other across a channel: upper, lower
CHANNELS = [
    ('u_store.u_f0_p0.u_macro', 'u_store.u_f0_p1.u_macro'),
    ('u_store.u_f1_p0.u_macro', 'u_store.u_f1_p1.u_macro'),
    ('u_store.u_f0_p2.u_macro', 'u_store.u_f0_p3.u_macro'),
    ('u_store.u_f1_p2.u_macro', 'u_store.u_f1_p3.u_macro'),
    ('u_accum.u_ang.u_macro', 'u_accum.u_col.u_macro'),
    ('u_accum.u_row.u_macro', 'u_accum.u_col.u_macro'),
    ('u_corr.u_ref_xy.u_macro', 'u_corr.u_ref_ang.u_macro'),
]
SQUARE_CHANNELS = CHANNELS[:4] + [
    ('u_accum.u_col.u_macro', 'u_accum.u_ang.u_macro'),
    ('u_accum.u_col.u_macro', 'u_accum.u_row.u_macro'),
]

# taps per edge, as multiples of W/6
TAPS = {'north': [1, 3, 5], 'south': [2, 4]}

# cells that a chain may pass through: buffers, inverters, delay cells and lockup latches
TRANSPARENT = re.compile(r'^sg13g2_(buf|inv|dlygate|dllr|dlhq|dlhr)')
TIE_CELLS = ('sg13g2_tiehi', 'sg13g2_tielo')

results = []


def report(name, passed, text):
    results.append(passed)
    print('%s %s: %s' % ('PASS' if passed else 'FAIL', name, text))


def plain(name):
    return name.replace('\\', '').replace('/', '.')


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'^SITE\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            kind = re.search(r'CLASS\s+([^;]+);', body).group(1).split()
            pins = {}
            for pin, pin_body in re.findall(r'PIN (\S+)(.*?)END \1', body, re.S):
                direction = re.search(r'DIRECTION\s+(\w+)', pin_body)
                pins[pin] = direction.group(1) if direction else 'INPUT'
            masters[name] = {'width': float(size.group(1)), 'height': float(size.group(2)),
                             'class': kind, 'pins': pins}
    return masters, sites


def read_liberty(paths):
    flops, scan_in = set(), {}
    for path in paths:
        text = open(path).read()
        starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            if not re.search(r'\bff\s*\(', body):
                continue
            flops.add(start.group(1))
            test = re.search(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*signal_type\s*:\s*"?test_scan_in\b', body)
            if 'test_cell' in body and test:
                scan_in[start.group(1)] = test.group(1)
    return flops, scan_in


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(buffer)
            buffer = []


def transform(orient, x0, y0, x1, y1):
    corners = [(x0, y0), (x1, y1)]
    turn = {'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x),
            'E': lambda x, y: (y, -x), 'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
            'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x)}[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def read_def(path):
    design = {'rows': [], 'components': {}, 'pins': {}, 'nets': {}}
    section = None
    lines = []
    for line in open(path):
        word = line.split()[0] if line.split() else ''
        if word in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS', 'BLOCKAGES', 'FILLS'):
            section, lines = word, []
            continue
        if word == 'END' and len(line.split()) > 1 and line.split()[1] == section:
            parse_section(design, section, lines)
            section = None
            continue
        if section:
            lines.append(line)
        elif word == 'UNITS':
            design['dbu'] = float(line.split()[3])
        elif word == 'DIEAREA':
            numbers = [float(n) for n in re.findall(r'-?\d+', line)]
            design['die'] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif word == 'ROW':
            parts = line.split()
            design['rows'].append((parts[2], float(parts[3]), float(parts[4]), int(parts[7]), float(parts[11])))
    return design


def parse_section(design, section, lines):
    for statement in statements(lines):
        tokens = statement.split()
        if not tokens or tokens[0] != '-':
            continue
        if section == 'COMPONENTS':
            component = {'master': tokens[2], 'place': None, 'halo': None}
            for index, token in enumerate(tokens):
                if token in ('PLACED', 'FIXED', 'COVER'):
                    component['place'] = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
                elif token == 'HALO':
                    offset = 2 if tokens[index + 1] == 'SOFT' else 1
                    component['halo'] = [float(t) for t in tokens[index + offset:index + offset + 4]]
            design['components'][tokens[1]] = component
        elif section == 'PINS':
            pin = {'net': None, 'use': 'SIGNAL', 'shapes': []}
            layers = []
            for index, token in enumerate(tokens):
                if token == 'NET':
                    pin['net'] = tokens[index + 1]
                elif token == 'USE':
                    pin['use'] = tokens[index + 1]
                elif token == 'PORT':
                    layers = []
                elif token == 'LAYER':
                    numbers = [float(tokens[index + k]) for k in (3, 4, 7, 8)]
                    layers.append((tokens[index + 1], numbers))
                elif token in ('PLACED', 'FIXED', 'COVER'):
                    x, y, orient = float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5]
                    for layer, (x0, y0, x1, y1) in layers:
                        a, b, c, d = transform(orient, x0, y0, x1, y1)
                        pin['shapes'].append((layer, (x + a, y + b, x + c, y + d)))
            design['pins'][tokens[1]] = pin
        elif section == 'NETS':
            head, _, wiring = statement.partition(' + ')
            connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            layers = set(re.findall(r'(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\w+)', wiring))
            use = re.search(r'\+ USE (\w+)', statement)
            design['nets'][tokens[1]] = {'connections': connections, 'layers': layers,
                                        'use': use.group(1) if use else 'SIGNAL'}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    platform = os.environ.get('PLATFORM_DIR', os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2'))
    sram = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lef', '*.lef')
    parser = argparse.ArgumentParser(
        description='Holds a DEF and the flow settings to the floorplan and scan targets. Scan chains are '
                    'stitched after the first global placement, so they are checked from the placed stage on.')
    parser.add_argument('def_file')
    parser.add_argument('--stage', required=True, choices=STAGES,
                        help='floorplan: the design after the scan swap and the power grid')
    parser.add_argument('--lef', nargs='+',
                        default=[os.path.join(platform, 'lef', 'sg13g2_stdcell.lef')]
                        + (os.environ['ADDITIONAL_LEFS'].split() if 'ADDITIONAL_LEFS' in os.environ
                           else sorted(glob.glob(sram))))
    parser.add_argument('--liberty', nargs='+',
                        default=[os.path.join(platform, 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')])
    parser.add_argument('--settings', nargs='+', help='flow settings to search for the signal layers',
                        default=sorted(glob.glob(os.path.join(here, '..', 'flow', '*.tcl'))
                                       + glob.glob(os.path.join(here, '..', 'flow', '*.mk'))))
    parser.add_argument('--outline', choices=sorted(TARGET_RATIO), default=os.environ.get('OUTLINE', 'wide'),
                        help='the outline of the release (default: $OUTLINE, or wide)')
    options = parser.parse_args()
    stage = STAGES.index(options.stage)
    square = options.outline == 'square'

    masters, sites = read_lef(options.lef)
    flops, scan_in = read_liberty(options.liberty)
    design = read_def(options.def_file)
    dbu = design['dbu']
    die = [v / dbu for v in design['die']]

    # geometry
    boxes, halos, macros, cells = {}, {}, [], []
    unknown = sorted(set(c['master'] for c in design['components'].values() if c['master'] not in masters))
    if unknown:
        report('components', False, 'no LEF for %s' % ', '.join(unknown[:5]))
    for name, component in design['components'].items():
        master = masters.get(component['master'])
        if master is None:
            continue
        if component['place'] is None:
            continue
        x, y, orient = component['place']
        width, height = (master['height'], master['width']) if orient in ('E', 'W', 'FE', 'FW') \
            else (master['width'], master['height'])
        boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master['class'][0] == 'BLOCK':
            macros.append(name)
            margins = [v / dbu for v in component['halo']] if component['halo'] else None
            halos[name] = margins
        else:
            cells.append(name)
    rows = []
    for site, x, y, count, step in design['rows']:
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + sites[site][1]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    # utilization
    cell_area, macro_area = 0.0, 0.0
    for name, component in design['components'].items():
        master = masters.get(component['master'])
        if master is None:
            continue
        if master['class'][0] == 'BLOCK':
            macro_area += master['width'] * master['height']
        elif master['class'][0] == 'CORE' and len(master['class']) == 1:
            twin = masters.get(re.sub(r'^sg13g2_df', 'sg13g2_sdf', component['master']), master)
            cell_area += twin['width'] * twin['height']
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    text = '%.2f%% (cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um)' % (
        utilization, cell_area, macro_area, core[2] - core[0], core[3] - core[1])
    if stage == 0:
        report('utilization', abs(utilization - TARGET_UTILIZATION) <= 1.0,
               text + ', target %.0f%% within 1 point' % TARGET_UTILIZATION)
    else:
        report('utilization', True, text + ', reported at the %s stage' % options.stage)

    # outline
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target_ratio = TARGET_RATIO[options.outline]
    report('outline', abs(ratio / target_ratio - 1) <= 0.01,
           'die %.2f x %.2f um, ratio %.4f, target %.1f within 1%%' % (die[2] - die[0], die[3] - die[1], ratio,
                                                                   target_ratio))

    # keep-outs
    faults = []
    keepouts = {}
    for name in macros:
        margins = halos[name]
        box = boxes[name]
        if margins is None or min(margins) < HALO - 0.001:
            faults.append('%s has halo %s' % (name, margins))
            margins = margins or [0, 0, 0, 0]
        keepouts[name] = (box[0] - margins[0], box[1] - margins[1], box[2] + margins[2], box[3] + margins[3])
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append('%s lies outside the core' % name)
    for name in macros:
        for other in macros:
            if other != name and overlap(boxes[name], keepouts[other]):
                faults.append('%s overlaps the keep-out of %s' % (name, other))
    for row in rows:
        for name in macros:
            if overlap(row, keepouts[name]):
                faults.append('row at (%.2f %.2f) enters the keep-out of %s' % (row[0], row[1], name))
                break
    if stage >= 1:
        for cell in cells:
            for name in macros:
                if overlap(boxes[cell], keepouts[name]):
                    faults.append('%s stands in the keep-out of %s' % (cell, name))
    if len(macros) != 13:
        faults.append('%d macros, planned 13' % len(macros))
    report('keep-outs', not faults,
           '; '.join(faults[:5]) if faults else '%d macros, halo %.0f um, no overlap' % (len(macros), HALO))

    # orientation and rows
    faults = []
    by_name = {plain(name): name for name in macros}
    for pattern, orient in (SQUARE_ORIENTATION if square else ORIENTATION):
        found = [name for name in by_name if re.fullmatch(pattern, name)]
        if not found:
            faults.append('no macro matches %s' % pattern)
        for name in found:
            actual = design['components'][by_name[name]]['place'][2]
            if actual != orient:
                faults.append('%s is %s, planned %s' % (name, actual, orient))
    for upper, lower in (SQUARE_CHANNELS if square else CHANNELS):
        if upper in by_name and lower in by_name:
            gap = boxes[by_name[upper]][1] - boxes[by_name[lower]][3]
            if gap < 2 * HALO:
                faults.append('%s and %s are %.2f um apart' % (upper, lower, gap))
    for plane in range(4):
        west, east = 'u_store.u_f0_p%d.u_macro' % plane, 'u_store.u_f1_p%d.u_macro' % plane
        if west in by_name and east in by_name:
            if boxes[by_name[west]][1] != boxes[by_name[east]][1] or boxes[by_name[west]][2] >= boxes[by_name[east]][0]:
                faults.append('plane %d frames are not side by side, frame 0 west' % plane)
    store_y = [boxes[by_name['u_store.u_f0_p%d.u_macro' % p]][1] for p in range(4)
               if 'u_store.u_f0_p%d.u_macro' % p in by_name]
    if store_y != sorted(store_y, reverse=True):
        faults.append('image store rows are not A to D from north to south')
    report('orientation', not faults, '; '.join(faults[:5]) if faults else
           'every macro as planned, pin edges facing across their channels')

    # pin sides
    store = [boxes[by_name[n]] for n in by_name if n.startswith('u_store.')]
    frame_0 = [boxes[by_name[n]] for n in by_name if n.startswith('u_store.u_f0_')]
    frame_1 = [boxes[by_name[n]] for n in by_name if n.startswith('u_store.u_f1_')]
    spine = (max(b[2] for b in frame_0), min(b[0] for b in frame_1)) if frame_0 and frame_1 else (0, 0)
    east_band = max(b[2] for b in store) if store else 0
    interfaces = [
        (r's_axis_\w+', 'west', None),
        (r'res_\w+|irq', 'east', None),
        (r's_axil_\w+', 'north', (spine[1], east_band) if square else (east_band, die[2])),
        (r'clk|rst_n|ctl_clk|ctl_rst_n', 'north', spine),
        (r'scan_en|test_mode|scan_in|scan_out', 'south', None),
    ]
    faults, counts = [], {}
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        base = re.sub(r'\[\d+\]$', '', name)
        rule = next((r for r in interfaces if re.fullmatch(r[0], base)), None)
        if rule is None:
            faults.append('%s belongs to no interface' % name)
            continue
        if not pin['shapes']:
            faults.append('%s is not placed' % name)
            continue
        box = [v / dbu for v in pin['shapes'][0][1]]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        edge = min([('west', x - die[0]), ('east', die[2] - x), ('south', y - die[1]), ('north', die[3] - y)],
                   key=lambda e: e[1])[0]
        if edge != rule[1]:
            faults.append('%s is on the %s edge, planned %s' % (name, edge, rule[1]))
        elif rule[2] and not rule[2][0] <= x <= rule[2][1]:
            faults.append('%s at x = %.2f is outside %.2f to %.2f' % (name, x, rule[2][0], rule[2][1]))
        counts[rule[1]] = counts.get(rule[1], 0) + 1
    report('pin sides', not faults, '; '.join(faults[:5]) if faults else
           ', '.join('%s %d' % item for item in sorted(counts.items())))

    # routing layers
    faults, settings = [], []
    for path in options.settings:
        text = open(path).read()
        for top in re.findall(r'set_routing_layers\b[^\n]*-signal\s+\S+?-(\S+)', text):
            settings.append((os.path.basename(path), top))
        for top in re.findall(r'^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)', text, re.M):
            settings.append((os.path.basename(path), top))
    if not settings:
        faults.append('no signal layer setting found in %s' % ', '.join(os.path.basename(p) for p in options.settings))
    limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    for path, top in settings:
        if top not in LAYER_ORDER or LAYER_ORDER.index(top) > limit:
            faults.append('%s sets %s' % (path, top))
    for name, pin in design['pins'].items():
        if pin['use'] not in ('POWER', 'GROUND'):
            for layer, box in pin['shapes']:
                if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit:
                    faults.append('pin %s on %s' % (name, layer))
    for name, net in design['nets'].items():
        for layer in net['layers']:
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit:
                faults.append('net %s on %s' % (name, layer))
                break
    report('routing layers', not faults, '; '.join(faults[:5]) if faults else
           'top signal layer %s in %s' % (TOP_SIGNAL_LAYER, ', '.join(sorted(set(p for p, t in settings)))))

    # supply pins
    faults, landings = [], {'VDD': [], 'VSS': []}
    for name, pin in design['pins'].items():
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        for layer, box in pin['shapes']:
            if layer != SUPPLY_LAYER:
                faults.append('%s has a pin on %s' % (name, layer))
            elif pin['net'] in landings:
                landings[pin['net']].append([v / dbu for v in box])
    if not landings['VDD'] or not landings['VSS']:
        faults.append('VDD or VSS has no pin')
    report('supply pins', not faults, '; '.join(faults[:5]) if faults else
           'VDD %d and VSS %d, all on %s' % (len(landings['VDD']), len(landings['VSS']), SUPPLY_LAYER))

    # taps
    faults, found = [], []
    width = die[2] - die[0]
    for edge, sixths in TAPS.items():
        for sixth in sixths:
            center = die[0] + width * sixth / 6
            pair = {}
            for net in ('VDD', 'VSS'):
                pair[net] = [b for b in landings[net] if abs((b[0] + b[2]) / 2 - center) < 200
                             and (b[3] >= die[3] - 0.01 if edge == 'north' else b[1] <= die[1] + 0.01)]
            if len(pair['VDD']) != 1 or len(pair['VSS']) != 1:
                faults.append('tap at %s %d/6 has %d VDD and %d VSS landings' % (
                    edge, sixth, len(pair['VDD']), len(pair['VSS'])))
                continue
            vdd, vss = pair['VDD'][0], pair['VSS'][0]
            middle = (vdd[2] + vss[0]) / 2
            if vdd[2] > vss[0] or vdd[1] != vss[1] or vdd[3] != vss[3] or abs(middle - center) > 1.0:
                faults.append('tap at %s %d/6 is not a VDD and a VSS landing side by side about x = %.2f' % (
                    edge, sixth, center))
                continue
            found.append('%s %.2f' % (edge, center))
    if len(landings['VDD']) != 5 or len(landings['VSS']) != 5:
        faults.append('%d VDD and %d VSS landings, planned 5 each' % (len(landings['VDD']), len(landings['VSS'])))
    report('taps', not faults, '; '.join(faults[:5]) if faults else
           'VDD west of VSS at ' + ', '.join(found))

    # scan flops
    kinds = [component['master'] for component in design['components'].values()]
    unswapped = [name for name, component in design['components'].items()
                 if component['master'] in flops and component['master'] not in scan_in]
    flop_count = sum(1 for master in kinds if master in scan_in)
    report('scan flops', not unswapped and flop_count > 0,
           ('%d plain flops, first %s' % (len(unswapped), unswapped[0])) if unswapped
           else '%d flops, every one a scan flop' % flop_count)

    # scan chains
    if stage == 0:
        print('note: scan chains are stitched after the first global placement and checked from the placed stage on')
        return
    sinks, drivers = {}, {}
    for net_name, net in design['nets'].items():
        for component, pin in net['connections']:
            key = (component, pin)
            if component == 'PIN':
                sinks.setdefault(net_name, []).append(key)
                drivers[key] = net_name
                continue
            master = masters.get(design['components'].get(component, {}).get('master'))
            direction = master['pins'].get(pin, 'INPUT') if master else 'INPUT'
            if direction == 'OUTPUT':
                drivers[key] = net_name
            else:
                sinks.setdefault(net_name, []).append(key)
    outputs = {}
    for (component, pin), net_name in drivers.items():
        outputs.setdefault(component, []).append(net_name)

    def next_stops(start):
        stops, queue, seen = [], list(start), set()
        while queue:
            net_name = queue.pop()
            if net_name in seen:
                continue
            seen.add(net_name)
            for component, pin in sinks.get(net_name, []):
                if component == 'PIN':
                    if pin.startswith('scan_out'):
                        stops.append(('PIN', pin))
                    continue
                master_name = design['components'][component]['master']
                if scan_in.get(master_name) == pin:
                    stops.append((component, pin))
                elif TRANSPARENT.match(master_name):
                    queue.extend(outputs.get(component, []))
        return stops

    faults, lengths, ends, stitched = [], [], set(), set()
    for chain in range(CHAINS):
        port = 'scan_in[%d]' % chain
        if ('PIN', port) not in drivers:
            faults.append('%s drives nothing' % port)
            continue
        nets, length = [drivers[('PIN', port)]], 0
        while True:
            stops = next_stops(nets)
            flops_next = [s for s in stops if s[0] != 'PIN']
            if len(flops_next) > 1:
                faults.append('chain %d branches after %d flops' % (chain, length))
                break
            if flops_next:
                component = flops_next[0][0]
                if component in stitched:
                    faults.append('chain %d meets %s twice' % (chain, component))
                    break
                stitched.add(component)
                length += 1
                nets = outputs.get(component, [])
                continue
            if not stops and length == 0:
                faults.append('%s reaches no scan flop' % port)
            elif not stops:
                faults.append('chain %d stops after %d flops' % (chain, length))
            else:
                ends.add(stops[0][1])
            break
        lengths.append(length)
    if len(ends) != CHAINS and not faults:
        faults.append('the chains end on %d scan outputs' % len(ends))
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append('lengths %s differ by more than one' % lengths)
    # spare flops, clocked from a tie cell, belong to no chain
    tied_nets = {net_name for (component, pin), net_name in drivers.items()
                 if component != 'PIN' and design['components'][component]['master'] in TIE_CELLS}
    spares = set()
    for net_name in tied_nets:
        for component, pin in sinks.get(net_name, []):
            if component != 'PIN' and pin == 'CLK' and design['components'][component]['master'] in scan_in:
                spares.add(component)
    if len(stitched) != flop_count - len(spares) or stitched & spares:
        faults.append('%d of %d scan flops are on a chain' % (len(stitched), flop_count - len(spares)))
    report('scan chains', not faults, '; '.join(faults[:5]) if faults else
           '%d chains of %s flops%s' % (CHAINS, ', '.join(str(n) for n in lengths),
                                         ', %d spare flops clocked from a tie cell' % len(spares) if spares else ''))


if __name__ == '__main__':
    main()
    sys.exit(0 if results and all(results) else 1)
