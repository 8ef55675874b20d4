#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_ir import clock_cells

SCALE = 1.25
RAIL_LIMIT = 2.0
CLOCK_LIMIT = 1.5
BIN_UM = 10.0
MACRO_GAP_UM = 50.0
STRIPE = re.compile(r'(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+'
                    r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
MACRO_LEF = '$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%s.lef'


class InputError(Exception):
    pass


def read_layout(def_path):
    layout = {'macros': {}, 'cells': {}, 'taps': {'VDD': [], 'VSS': []}, 'straps': []}
    section = None
    statement = []
    pin_net = None
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            layout['dbu'] = float(words[3])
            continue
        if words[0] == 'DIEAREA':
            numbers = [float(value) for value in words if re.fullmatch(r'-?\d+', value)]
            layout['die'] = numbers
            continue
        if words[0] in ('COMPONENTS', 'PINS', 'SPECIALNETS') and len(words) > 1:
            section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == 'COMPONENTS':
            statement.extend(words)
            if words[-1] != ';':
                continue
            fields = statement
            statement = []
            if 'PLACED' in fields or 'FIXED' in fields:
                at = fields.index('FIXED' if 'FIXED' in fields else 'PLACED')
                place = (float(fields[at + 2]), float(fields[at + 3]), fields[at + 5])
                name = fields[1].replace('\\', '')
                if fields[2].startswith('RM_'):
                    layout['macros'][name] = (fields[2],) + place
                else:
                    layout['cells'][name] = (fields[2],) + place
        elif section == 'PINS':
            if words[0] == '-':
                pin_net = words[1] if words[1] in layout['taps'] else None
                layer_box = None
            if pin_net is None:
                continue
            if 'LAYER' in words:
                at = words.index('LAYER')
                layer_box = [float(words[at + 3]), float(words[at + 4]), float(words[at + 7]), float(words[at + 8])]
            if 'FIXED' in words or 'PLACED' in words:
                at = words.index('FIXED' if 'FIXED' in words else 'PLACED')
                x, y = float(words[at + 2]), float(words[at + 3])
                x0, y0, x1, y1 = layer_box
                layout['taps'][pin_net].append((x + x0, y + y0, x + x1, y + y1))
        elif section == 'SPECIALNETS':
            found = STRIPE.search(line)
            if found and found.group(1) == 'Metal5' and int(found.group(2)) > 0:
                layout['straps'].append(tuple(float(value) for value in found.group(3, 4, 5, 6, 2)))
    if 'die' not in layout or 'dbu' not in layout:
        raise InputError('%s: no UNITS or DIEAREA line' % def_path)
    if not layout['macros']:
        raise InputError('%s: no SRAM macro among the components' % def_path)
    for net, boxes in layout['taps'].items():
        if not boxes:
            raise InputError('%s: no %s supply pin' % (def_path, net))
    return layout


def macro_outlines(layout):
    sizes = {}
    outlines = {}
    dbu = layout['dbu']
    for name, (master, x, y, orientation) in layout['macros'].items():
        if master not in sizes:
            path = Path(os.path.expandvars(MACRO_LEF % master))
            if not path.exists():
                raise InputError('no LEF view of %s at %s' % (master, path))
            found = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', path.read_text(), re.M)
            if not found:
                raise InputError('%s has no SIZE line' % path)
            sizes[master] = (float(found.group(1)), float(found.group(2)))
        width, height = sizes[master]
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        outlines[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
    return outlines


# east-band straps are the Metal5 wires that lie over no macro
def band_straps(layout, outlines):
    dbu = layout['dbu']
    straps = []
    for x0, y0, x1, y1, width in layout['straps']:
        middle_x, middle_y = (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu
        if any(left <= middle_x <= right and bottom <= middle_y <= top
               for left, bottom, right, top in outlines.values()):
            continue
        straps.append((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu, width / dbu))
    return straps


def read_voltages(path, known):
    nodes = []
    if not path.exists():
        raise InputError('%s is missing' % path)
    with open(path) as stream:
        header = stream.readline().strip().split(',')
        expected = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
        if header != expected:
            raise InputError('%s: header %s is not %s' % (path, header, expected))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split(',')
            try:
                if len(fields) != 6:
                    raise ValueError
                nodes.append((fields[0].replace('\\', ''), float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise InputError('%s:%d: unparsed line %r' % (path, number, line.rstrip()))
    if not nodes:
        raise InputError('%s has no voltage' % path)
    # the analysis splits each macro supply pin into nodes named after the macro
    unknown = set()
    resolved = []
    for instance, x, y, volts in nodes:
        if instance not in known:
            base = re.sub(r'_\d+$', '', instance)
            if base not in known:
                unknown.add(instance)
                continue
            instance = base
        resolved.append((instance, x, y, volts))
    if unknown:
        raise InputError('%s: %d instances are not in the DEF, such as %s, so the DEF is not the analysed layout'
                         % (path, len(unknown), ', '.join(sorted(unknown)[:3])))
    return resolved


def supply_volts(folder):
    path = folder / 'ir' / 'VDD.log'
    if not path.exists():
        raise InputError('%s is missing' % path)
    found = re.search(r'Supply voltage\s*:\s*([-+\d.eE]+)\s*V', path.read_text())
    if not found:
        raise InputError('%s has no supply voltage line' % path)
    return float(found.group(1))


def run_identity(folder, label, others, commit=None):
    path = folder / 'report.json'
    if not path.exists():
        raise InputError('%s is missing' % path)
    report = json.loads(path.read_text())
    figures = report.get('figures', {})
    if 'power_mw' not in figures:
        raise InputError('%s has no power_mw figure' % path)
    notes = report.get('checks', {}).get('power', {}).get('notes', [])
    window = None
    for note in notes:
        found = re.search(r'from ([\d.e+]+) to ([\d.e+]+) ns', note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    if window is None:
        raise InputError('%s: the power check gives no activity window' % path)
    # the label must agree with the bench's window figures wherever a report has them
    for figures_seen in [figures] + others:
        for key, value in figures_seen.items():
            found = re.fullmatch(r'bench_(\w+)_from_ns', key)
            if not found or found.group(1).startswith(('min_', 'max_')) or value != window[0]:
                continue
            if found.group(1) != label:
                raise InputError('%s: its window starts at %g ns, which is the bench window %s, not %s'
                                 % (path, window[0], found.group(1), label))
    commit = commit or report.get('commit') or report.get('release_commit')
    return {
        'name': report.get('name', '?'),
        'commit': commit if commit else 'commit not recorded',
        'label': label,
        'window': window,
        'power_mw': figures['power_mw'],
    }


def title(run, subject):
    return '%s (%s), window %s from %.0f to %.0f ns, %.2f mW, drawn at %.2f x power\n%s' % (
        run['name'], run['commit'], run['label'], run['window'][0], run['window'][1],
        run['power_mw'], SCALE, subject)


def drop_percent(volts, supply, ground):
    drop = volts if ground else supply - volts
    return 100.0 * drop / supply


def draw_rail(run, net, nodes, supply, layout, outlines, straps, clock, path):
    import matplotlib
    matplotlib.use('Agg')
    import matplotlib.pyplot as pyplot
    from matplotlib.colors import PowerNorm
    from matplotlib.patches import Rectangle

    dbu = layout['dbu']
    width = layout['die'][2] / dbu
    height = layout['die'][3] / dbu
    columns = int(numpy.ceil(width / BIN_UM))
    rows = int(numpy.ceil(height / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    ground = net == 'VSS'
    for instance, x, y, volts in nodes:
        value = SCALE * drop_percent(volts, supply, ground)
        column = min(columns - 1, int(x / BIN_UM))
        row = min(rows - 1, int(y / BIN_UM))
        if numpy.isnan(grid[row, column]) or value > grid[row, column]:
            grid[row, column] = value

    figure, axes = pyplot.subplots(figsize=(8.0, 6.4), dpi=100)
    # a square-root colour scale keeps the limit at the top and still shows the low drops
    image = axes.imshow(grid, origin='lower', extent=(0, width, 0, height), cmap='viridis',
                        norm=PowerNorm(0.5, vmin=0.0, vmax=RAIL_LIMIT), interpolation='nearest')
    worst = numpy.nanmax(grid)
    levels = [level for level in (0.1, 0.2, 0.3, 0.4, 0.5, 0.75, 1.0, 1.5) if level < worst]
    if levels:
        smooth = numpy.where(numpy.isnan(grid), 0.0, grid)
        lines = axes.contour(numpy.linspace(BIN_UM / 2, width - BIN_UM / 2, columns),
                             numpy.linspace(BIN_UM / 2, height - BIN_UM / 2, rows),
                             smooth, levels=levels, colors='white', linewidths=0.5)
        axes.clabel(lines, fmt='%.2f%%', fontsize=6)
    for name, (x0, y0, x1, y1) in outlines.items():
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor='orange', linewidth=0.8))
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, name.replace('.u_macro', ''), color='orange',
                  fontsize=5, ha='center', va='center')
    for x0, y0, x1, y1, strap_width in straps:
        axes.plot([x0, x1], [y0, y1], color='red', linewidth=0.2, alpha=0.35)
    for tap_net, boxes in layout['taps'].items():
        for x0, y0, x1, y1 in boxes:
            edge = 'white' if tap_net == net else 'grey'
            axes.add_patch(Rectangle((x0 / dbu, y0 / dbu), (x1 - x0) / dbu, (y1 - y0) / dbu,
                                     facecolor=edge, edgecolor='black', linewidth=0.5))
    clock_x = [x for instance, x, y, volts in nodes if instance in clock]
    clock_y = [y for instance, x, y, volts in nodes if instance in clock]
    axes.scatter(clock_x, clock_y, s=1.5, color='magenta', linewidths=0)
    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_aspect('equal')
    axes.set_xlabel('x (um)')
    axes.set_ylabel('y (um)')
    axes.set_title(title(run, '%s static drop, worst %.3f%% of %.2f V (limit %.1f%%)'
                         % (net, worst, supply, RAIL_LIMIT)), fontsize=8)
    bar = figure.colorbar(image, ax=axes, fraction=0.035, pad=0.02)
    bar.set_label('drop at %.2f x power (%% of supply)' % SCALE)
    bar.ax.axhline(RAIL_LIMIT, color='red', linewidth=2)
    bar.ax.axhline(CLOCK_LIMIT, color='magenta', linewidth=1.5)
    bar.set_ticks([0.0, 0.1, 0.25, 0.5, 0.75, 1.0, 1.5, 2.0])
    axes.text(0.0, -0.13, 'orange: SRAMs, red: east-band Metal5 straps, white: %s taps, grey: other rail, '
              'magenta: clock-tree cells\ncolour bar: rail limit %.1f%% in red, clock-cell limit %.1f%% in magenta'
              % (net, RAIL_LIMIT, CLOCK_LIMIT), transform=axes.transAxes, fontsize=6, va='top')
    figure.savefig(path, dpi=100, bbox_inches='tight')
    pyplot.close(figure)
    return grid


def draw_clock(runs, path):
    import matplotlib
    matplotlib.use('Agg')
    import matplotlib.pyplot as pyplot

    figure, panes = pyplot.subplots(1, 2, figsize=(8.0, 3.6), dpi=100, sharey=True)
    bins = numpy.linspace(0.0, CLOCK_LIMIT * 1.1, 67)
    for pane, net in zip(panes, ('VDD', 'VSS')):
        for run in runs:
            drops = run['clock_drops'][net]
            pane.hist(drops, bins=bins, histtype='step', linewidth=1.2,
                      label='%s, worst %.3f%%' % (run['label'], max(drops)))
        pane.axvline(CLOCK_LIMIT, color='red', linewidth=1.5)
        pane.text(CLOCK_LIMIT, pane.get_ylim()[1] * 0.9, ' limit %.1f%%' % CLOCK_LIMIT, color='red', fontsize=7)
        pane.set_yscale('log')
        pane.set_xlabel('%s drop at %.2f x power (%% of supply)' % (net, SCALE))
        pane.legend(fontsize=7)
    panes[0].set_ylabel('clock-tree cells')
    names = '; '.join('%s (%s) window %s, %.2f mW' % (run['name'], run['commit'], run['label'], run['power_mw'])
                      for run in runs)
    figure.suptitle('static drop at the clock-tree cells, drawn at %.2f x power\n%s' % (SCALE, names), fontsize=8)
    figure.savefig(path, dpi=100, bbox_inches='tight')
    pyplot.close(figure)


def regions(layout, outlines, clock):
    dbu = layout['dbu']
    store = {name: box for name, box in outlines.items() if name.startswith('u_store.')}
    if len(store) != 8:
        raise InputError('found %d image-store SRAMs, not 8' % len(store))
    by_plane = {}
    for name, box in store.items():
        found = re.search(r'_p(\d)\.', name)
        by_plane.setdefault(int(found.group(1)), []).append(box)
    store_x0 = min(box[0] for box in store.values())
    store_x1 = max(box[2] for box in store.values())

    def between(upper, lower):
        return (store_x0, max(box[3] for box in by_plane[lower]), store_x1, min(box[1] for box in by_plane[upper]))

    channel_x = between(0, 1)
    channel_y = between(2, 3)

    def near_macro(x, y):
        return any(x0 - MACRO_GAP_UM <= x <= x1 + MACRO_GAP_UM and y0 - MACRO_GAP_UM <= y <= y1 + MACRO_GAP_UM
                   for x0, y0, x1, y1 in outlines.values())

    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    return [
        ('correlator (u_corr.* cells)', RAIL_LIMIT,
         lambda instance, x, y: instance.startswith('u_corr.') and instance not in outlines),
        ('clock-tree cells within %.0f um of an SRAM' % MACRO_GAP_UM, CLOCK_LIMIT,
         lambda instance, x, y: instance in clock and near_macro(x, y)),
        ('every clock-tree cell', CLOCK_LIMIT, lambda instance, x, y: instance in clock),
        ('channel X, rows A and B', RAIL_LIMIT, lambda instance, x, y: inside(channel_x, x, y)),
        ('channel Y, rows C and D', RAIL_LIMIT, lambda instance, x, y: inside(channel_y, x, y)),
        ('accumulator (u_accum.* and its SRAMs)', RAIL_LIMIT, lambda instance, x, y: instance.startswith('u_accum.')),
        ('whole rail', RAIL_LIMIT, lambda instance, x, y: True),
    ]


def region_table(run, nodes_by_net, supply, region_list):
    lines = ['.. list-table:: %s window, %.2f mW (%s %s)' % (run['label'], run['power_mw'], run['name'], run['commit']),
             '   :header-rows: 1', '',
             '   * - region', '     - rail', '     - worst drop at 1x', '     - at %.2fx' % SCALE,
             '     - share of the limit', '     - place (um)']
    for name, limit, test in region_list:
        for net in ('VDD', 'VSS'):
            ground = net == 'VSS'
            worst = None
            for instance, x, y, volts in nodes_by_net[net]:
                if not test(instance, x, y):
                    continue
                value = drop_percent(volts, supply, ground)
                if worst is None or value > worst[0]:
                    worst = (value, instance, x, y)
            if worst is None:
                raise InputError('region %s has no node on %s' % (name, net))
            value, instance, x, y = worst
            millivolts = value * supply * 10.0
            lines += ['   * - %s' % name, '     - %s' % net,
                      '     - %.3f%% (%.2f mV)' % (value, millivolts),
                      '     - %.3f%%' % (SCALE * value),
                      '     - %.0f%% of %.1f%%' % (100.0 * SCALE * value / limit, limit),
                      '     - %.0f, %.0f' % (x, y)]
    return '\n'.join(lines) + '\n'


# the largest rise of a bin over the median of the bins around it
def local_rise(grid, radius_bins=10):
    rows, columns = grid.shape
    best = (0.0, 0, 0, 0.0)
    for row in range(rows):
        for column in range(columns):
            value = grid[row, column]
            if numpy.isnan(value):
                continue
            window = grid[max(0, row - radius_bins):row + radius_bins + 1,
                          max(0, column - radius_bins):column + radius_bins + 1]
            surrounding = numpy.nanmedian(window)
            if value - surrounding > best[0]:
                best = (value - surrounding, column, row, surrounding)
    return best


def main():
    parser = argparse.ArgumentParser(
        description='Draws the static drop of each rail and at the clock-tree cells from sign-off output '
                    'folders, scaled to %.2f times the power, and prints the worst drop by region.' % SCALE)
    parser.add_argument('--run', nargs=3, action='append', required=True, metavar=('WINDOW', 'FOLDER', 'DEF'),
                        help='window name, sign-off output folder with ir/, power/ and report.json, '
                             'and the DEF that it analysed')
    parser.add_argument('--out', default='doc', help='folder for the pictures')
    parser.add_argument('--table', help='file for the region tables')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'], help='clock ports')
    parser.add_argument('--commit', help='commit of the analysed layout, for the titles')
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    reports = []
    for label, folder, def_file in options.run:
        path = Path(folder) / 'report.json'
        if path.exists():
            reports.append(json.loads(path.read_text()).get('figures', {}))

    runs = []
    tables = []
    for label, folder, def_file in options.run:
        folder = Path(folder)
        if not Path(def_file).exists():
            raise InputError('%s is missing' % def_file)
        for needed in ('power/instances.tsv', 'ir/VDD.current.csv', 'ir/VSS.current.csv'):
            if not (folder / needed).exists():
                raise InputError('%s is missing' % (folder / needed))
        run = run_identity(folder, label, reports, options.commit)
        supply = supply_volts(folder)
        layout = read_layout(def_file)
        outlines = macro_outlines(layout)
        straps = band_straps(layout, outlines)
        if not straps:
            raise InputError('%s: no Metal5 strap outside the SRAMs' % def_file)
        clock = clock_cells(def_file, options.clocks)
        if not clock:
            raise InputError('no clock-tree cell found on the clock nets of %s' % def_file)
        known = set(layout['cells']) | set(outlines)
        run['clock'] = clock
        run['clock_drops'] = {}
        nodes_by_net = {}
        for net in ('VDD', 'VSS'):
            nodes = read_voltages(folder / 'ir' / ('%s.voltage.csv' % net), known)
            nodes_by_net[net] = nodes
            drops = {}
            for instance, x, y, volts in nodes:
                if instance in clock:
                    value = SCALE * drop_percent(volts, supply, net == 'VSS')
                    drops[instance] = max(value, drops.get(instance, 0.0))
            missing = clock - set(drops)
            if missing:
                raise InputError('%s: %d of %d clock-tree cells have no voltage on %s, such as %s'
                                 % (folder, len(missing), len(clock), net, ', '.join(sorted(missing)[:3])))
            run['clock_drops'][net] = list(drops.values())
            picture = out / ('ir_%s_%s.png' % (label, net))
            grid = draw_rail(run, net, nodes, supply, layout, outlines, straps, clock, picture)
            rise, column, row, surrounding = local_rise(grid)
            print('%s %s: worst %.3f%% at %.2fx, clock cells worst %.3f%% (limit %.1f%%), largest local rise '
                  '%.3f points over %.3f%% around (%.0f, %.0f) um, %s'
                  % (label, net, numpy.nanmax(grid), SCALE, max(drops.values()), CLOCK_LIMIT, rise, surrounding,
                     (column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM, picture))
        tables.append(region_table(run, nodes_by_net, supply, regions(layout, outlines, clock)))
        runs.append(run)

    draw_clock(runs, out / 'ir_clock.png')
    text = '\n'.join(tables)
    print(text)
    if options.table:
        Path(options.table).write_text(text)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print('FAIL %s' % error)
        sys.exit(1)
