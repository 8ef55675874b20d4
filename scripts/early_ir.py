#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_maps
from ir_maps import BIN_UM, CLOCK_LIMIT, RAIL_LIMIT, SCALE
from power_by_unit import CLOCK, LOOSE, UNIT_ORDER, InputError, attribute, unit_of_name
from unit_power import HEADER, REGISTER

MARGIN = 0.3
FILLER = re.compile(r'^sg13g2_(fill|decap)')
RAILS = (('VDD', False), ('VSS', True))


def read_units(path):
    path = Path(path)
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError('unit table %s cannot be read: %s' % (path, error))
    notes = []
    units = {}
    srams = {}
    header = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith('#') and header is None:
            notes.append(line[1:].strip())
            continue
        fields = line.split('\t')
        if header is None:
            if fields != HEADER:
                raise InputError('%s:%d: header %s is not %s' % (path, number, fields, HEADER))
            header = fields
            continue
        try:
            if len(fields) != len(HEADER) or fields[0] not in ('unit', 'sram'):
                raise ValueError
            own, clock, total = (float(value) for value in fields[3:])
            if min(own, clock, total) < 0 or abs(own + clock - total) > 1e-6 * max(total, 1e-12):
                raise ValueError
        except ValueError:
            raise InputError('%s:%d: unparsed line %r' % (path, number, line))
        table = units if fields[0] == 'unit' else srams
        if fields[1] in table:
            raise InputError('%s:%d: %s is given twice' % (path, number, fields[1]))
        if fields[0] == 'unit' and fields[1] not in UNIT_ORDER + [LOOSE]:
            raise InputError('%s:%d: %s is not a unit of the design' % (path, number, fields[1]))
        table[fields[1]] = total
    if not notes or not notes[0].startswith('written by'):
        raise InputError('%s does not name its generator and source run' % path)
    if not units or not srams:
        raise InputError('%s has %d units and %d SRAMs' % (path, len(units), len(srams)))
    return notes, units, srams


def read_sizes(lef_paths):
    sizes = {}
    for lef in lef_paths:
        master = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                master = words[1]
            elif master and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                sizes[master] = float(words[1]) * float(words[3])
    if not sizes:
        raise InputError('no cell size in %s' % ' '.join(lef_paths))
    return sizes


def spread(options):
    notes, unit_power, sram_power = read_units(options.units)
    sizes = read_sizes(options.lef)
    if not Path(options.def_file).exists():
        raise InputError('%s is missing' % options.def_file)
    masters, unit, clock = attribute(options.def_file, options.clocks)

    # clock gates take the unit of their name, since no tree exists yet
    owner = {}
    for instance, master in masters.items():
        if master.startswith('RM_') or FILLER.match(master):
            continue
        found = unit.get(instance, LOOSE)
        owner[instance] = (unit_of_name(instance) or LOOSE) if found == CLOCK else found

    macros = {instance for instance, master in masters.items() if master.startswith('RM_')}
    if macros != set(sram_power):
        raise InputError('SRAMs only in the layout: %s; only in the unit table: %s'
                         % (', '.join(sorted(macros - set(sram_power))) or 'none',
                            ', '.join(sorted(set(sram_power) - macros)) or 'none'))
    unsized = sorted({masters[instance] for instance in owner if masters[instance] not in sizes})
    if unsized:
        raise InputError('no size for %s in %s' % (', '.join(unsized), ' '.join(options.lef)))
    area = Counter()
    for instance, name in owner.items():
        area[name] += sizes[masters[instance]]
    for name in set(area) | set(unit_power):
        if name not in unit_power or name not in area:
            raise InputError('unit %s is %s' % (name, 'not in the unit table' if name not in unit_power
                                                 else 'in the unit table but has no cell in the layout'))

    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    for pattern in ('grid.tsv', '*.voltage.csv', 'report.txt', 'early_ir_*.png'):
        for stale in folder.glob(pattern):
            stale.unlink()
    powers = ['# supply_v %g' % options.supply, 'instance\twatts']
    rows = ['\t'.join(['instance', 'master', 'unit', 'register', 'watts'])]
    for instance in sorted(masters):
        master = masters[instance]
        if instance in macros:
            name = unit_of_name(instance) or LOOSE
            watts = SCALE * sram_power[instance]
        elif instance in owner:
            name = owner[instance]
            watts = SCALE * unit_power[name] * sizes[master] / area[name]
        else:
            name = 'filler'
            watts = 0.0
        powers.append('%s\t%.6e' % (instance, watts))
        rows.append('%s\t%s\t%s\t%d\t%.6e' % (instance, master, name, bool(REGISTER.match(master)), watts))
    (folder / 'powers.tsv').write_text('\n'.join(powers) + '\n')
    (folder / 'instances.tsv').write_text('\n'.join(rows) + '\n')
    (folder / 'source.txt').write_text('\n'.join([options.def_file, options.units] + notes) + '\n')

    total = SCALE * (sum(unit_power.values()) + sum(sram_power.values()))
    print('%s: %.2f mW at %.2f times on %d cells and %d SRAMs of %s'
          % (folder / 'powers.tsv', 1e3 * total, SCALE, len(owner), len(macros), options.def_file))
    return 0


def read_grid(folder):
    path = folder / 'grid.tsv'
    if not path.exists():
        raise InputError('%s is missing, so the router did not run' % path)
    grid = {'layers': [], 'landings': {'VDD': [], 'VSS': []}, 'macros': {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'layer' and len(fields) == 4:
                grid['layers'].append((fields[1], fields[2], float(fields[3])))
            elif fields[0] == 'die' and len(fields) == 5:
                grid['die'] = [float(value) for value in fields[1:]]
            elif fields[0] == 'landing' and len(fields) == 6 and fields[1] in grid['landings']:
                grid['landings'][fields[1]].append([float(value) for value in fields[2:]])
            elif fields[0] == 'macro' and len(fields) == 6:
                grid['macros'][fields[1].replace('\\', '')] = [float(value) for value in fields[2:]]
            else:
                raise ValueError
        except ValueError:
            raise InputError('%s:%d: unparsed line %r' % (path, number, line))
    if 'die' not in grid or not grid['layers'] or not all(grid['landings'].values()):
        raise InputError('%s has no die, layer or landing' % path)
    return grid


def read_instances(folder):
    path = folder / 'instances.tsv'
    if not path.exists():
        raise InputError('%s is missing' % path)
    instances = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            if len(fields) != 5:
                raise ValueError
            instances[fields[0]] = (fields[1], fields[2], fields[3] == '1', float(fields[4]))
        except ValueError:
            raise InputError('%s:%d: unparsed line %r' % (path, number, line))
    return instances


def read_supply(folder):
    path = folder / 'powers.tsv'
    if not path.exists():
        raise InputError('%s is missing' % path)
    found = re.match(r'# supply_v (\S+)\n', path.read_text())
    if not found:
        raise InputError('%s gives no supply' % path)
    return float(found.group(1))


def worst(nodes, test):
    best = None
    for instance, x, y, percent in nodes:
        if test(instance) and (best is None or percent > best[0]):
            best = (percent, instance, x, y)
    return best


def verdict(percent, limit):
    if percent > limit:
        return 'over the limit'
    if percent > limit - MARGIN:
        return 'within %.1f points of the limit' % MARGIN
    return 'below the limit'


def draw(net, nodes, grid, title, path):
    import matplotlib
    matplotlib.use('Agg')
    import matplotlib.pyplot as pyplot
    from matplotlib.colors import PowerNorm
    from matplotlib.patches import Rectangle

    width, height = grid['die'][2], grid['die'][3]
    columns = int(numpy.ceil(width / BIN_UM))
    rows = int(numpy.ceil(height / BIN_UM))
    binned = numpy.full((rows, columns), numpy.nan)
    for instance, x, y, percent in nodes:
        column = min(columns - 1, int(x / BIN_UM))
        row = min(rows - 1, int(y / BIN_UM))
        if numpy.isnan(binned[row, column]) or percent > binned[row, column]:
            binned[row, column] = percent

    figure, axes = pyplot.subplots(figsize=(6.4, 6.0), dpi=100)
    # a square-root scale keeps the limit at the top and still shows the low drops
    image = axes.imshow(binned, origin='lower', extent=(0, width, 0, height), cmap='viridis',
                        norm=PowerNorm(0.5, vmin=0.0, vmax=RAIL_LIMIT), interpolation='nearest')
    for name, (x0, y0, x1, y1) in grid['macros'].items():
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor='orange', linewidth=0.6))
    for rail, boxes in grid['landings'].items():
        for x0, y0, x1, y1 in boxes:
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor='white' if rail == net else 'grey',
                                     edgecolor='black', linewidth=0.5))
    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_aspect('equal')
    axes.set_xlabel('x (um)')
    axes.set_ylabel('y (um)')
    axes.set_title(title, fontsize=7)
    bar = figure.colorbar(image, ax=axes, fraction=0.04, pad=0.02)
    bar.set_label('%s drop at %.2f x power (%% of supply)' % (net, SCALE))
    bar.ax.axhline(CLOCK_LIMIT, color='magenta', linewidth=1.5)
    axes.text(0.0, -0.12, 'orange: SRAMs, white: %s landings, grey: the other rail, magenta on the bar: '
              'clock-cell limit' % net, transform=axes.transAxes, fontsize=6, va='top')
    figure.savefig(path, dpi=100, bbox_inches='tight')
    pyplot.close(figure)


def report(options):
    folder = Path(options.out)
    source = folder / 'source.txt'
    if not source.exists():
        raise InputError('%s is missing' % source)
    def_file, units_file, *notes = source.read_text().splitlines()
    instances = read_instances(folder)
    grid = read_grid(folder)
    supply = read_supply(folder)

    # drops by node, in percent of the supply
    drops = {}
    for net, ground in RAILS:
        nodes = ir_maps.read_voltages(folder / ('%s.voltage.csv' % net), instances)
        drops[net] = [(instance, x, y, ir_maps.drop_percent(volts, supply, ground))
                      for instance, x, y, volts in nodes]
        seen = {instance for instance, x, y, percent in drops[net]}
        unseen = sorted(instance for instance, entry in instances.items() if entry[3] > 0 and instance not in seen)
        if unseen:
            raise InputError('%d powered instances have no %s voltage, such as %s'
                             % (len(unseen), net, ', '.join(unseen[:3])))
    registers = {instance for instance, entry in instances.items() if entry[2]}
    if not registers:
        raise InputError('no register among the instances')

    power = sum(entry[3] for entry in instances.values())
    layers = ', '.join('%s %.4g' % (name, ohms) for name, kind, ohms in grid['layers'] if ohms > 0)
    lines = [
        'Early static IR-drop estimate: an estimate on release 2.1\'s powers, not a sign-off figure.',
        '',
        'Layout: %s.' % def_file,
        'Powers: %s, %s.' % (units_file, '; '.join(notes)),
        'Each unit\'s power is spread over its cells in proportion to cell area, each SRAM carries its own,',
        'all at %.2f times, %.2f mW in all. Supply %.2f V.' % (SCALE, 1e3 * power, supply),
        'Sources: the %d VDD and %d VSS TopMetal2 landings, the rails\' only pins.'
        % (len(grid['landings']['VDD']), len(grid['landings']['VSS'])),
        'Layer resistances of the database\'s technology (ohm a square, ohm a cut): %s.' % layers,
        '',
        'Worst drop at %.2f times power, in percent of %.2f V' % (SCALE, supply),
        '',
        '%-6s %-28s %-10s %-9s %-14s %s' % ('rail', 'cells', 'drop', 'mV', 'place (um)', 'against the limit'),
    ]
    failed = False
    for net, ground in RAILS:
        for label, limit, test in (('whole rail', RAIL_LIMIT, lambda instance: True),
                                   ('registers (clock-tree cells)', CLOCK_LIMIT, lambda instance: instance in registers)):
            percent, instance, x, y = worst(drops[net], test)
            judged = verdict(percent, limit)
            failed |= judged == 'over the limit'
            lines.append('%-6s %-28s %-10s %-9.2f %-14s %s of %.1f%% (%s)'
                         % (net, label, '%.3f%%' % percent, percent * supply * 10.0, '%.0f, %.0f' % (x, y),
                            judged, limit, instance))

    # regions by unit
    members = defaultdict(set)
    for instance, (master, name, register, watts) in instances.items():
        if name != 'filler':
            members[name].add(instance)
    lines += ['', 'Worst drop by unit, over its cells and SRAMs', '',
              '%-28s %7s %9s %10s %10s %-14s %10s %s' % ('unit', 'cells', 'mW', 'VDD', 'VSS', 'VDD place (um)',
                                                         'registers', 'worst register')]
    for name in UNIT_ORDER + [LOOSE]:
        if name not in members:
            continue
        cells = members[name]
        supply_worst = worst(drops['VDD'], lambda instance: instance in cells)
        ground_worst = worst(drops['VSS'], lambda instance: instance in cells)
        counted = cells & registers
        clocked = max((worst(drops[net], lambda instance: instance in counted) or (0.0,))[0] for net, ground in RAILS)
        lines.append('%-28s %7d %9.2f %10s %10s %-14s %10d %s'
                     % (name, len(cells), 1e3 * sum(instances[instance][3] for instance in cells),
                        '%.3f%%' % supply_worst[0], '%.3f%%' % ground_worst[0],
                        '%.0f, %.0f' % supply_worst[2:], len(counted), '%.3f%%' % clocked if counted else '-'))

    lines += ['', 'Limits: %.1f%% a rail and %.1f%% at any clock-tree cell at %.2f times power; within %.1f points '
              'of either, straps and vias are added where the map shows the current crowding.'
              % (RAIL_LIMIT, CLOCK_LIMIT, SCALE, MARGIN),
              'Registers stand in for the clock-tree cells, whose leaf buffers will sit among them.']
    for net, ground in RAILS:
        percent = worst(drops[net], lambda instance: True)[0]
        title = ('early IR estimate on release 2.1\'s powers at %.2f x, %s\n%s drop, worst %.3f%% of %.2f V '
                 '(limit %.1f%%)' % (SCALE, '/'.join(Path(def_file).parts[-3:]), net, percent, supply, RAIL_LIMIT))
        path = folder / ('early_ir_%s.png' % net)
        draw(net, drops[net], grid, title, path)
        lines.append('Map of %s: %s' % (net, path))
    text = '\n'.join(lines) + '\n'
    (folder / 'report.txt').write_text(text)
    print(text, end='')
    if failed:
        print('FAIL the estimate is over a limit')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description='Early static IR-drop estimate of a placed design, on release 2.1\'s powers by unit: '
                    '"spread" writes the instance powers for the router, "report" reads its voltages.')
    steps = parser.add_subparsers(dest='step', required=True)
    first = steps.add_parser('spread', help='instance powers from the unit table')
    first.add_argument('def_file', help='the placed DEF beside the database')
    first.add_argument('--units', required=True, help='table of power by unit and SRAM')
    first.add_argument('--lef', nargs='+', required=True, help='LEF files with the standard cells\' sizes')
    first.add_argument('--supply', type=float, default=1.08, help='supply in volts')
    first.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'], help='clock ports')
    first.add_argument('--out', required=True, help='folder for the powers, voltages, report and maps')
    second = steps.add_parser('report', help='report and maps from the router\'s voltages')
    second.add_argument('--out', required=True, help='the folder of the spread step')
    options = parser.parse_args()
    return spread(options) if options.step == 'spread' else report(options)


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (InputError, ir_maps.InputError) as error:
        print('FAIL %s' % error)
        sys.exit(1)
