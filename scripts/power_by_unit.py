#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_ir import clock_cells, read_def

UNITS = [
    ('u_store', 'image store'),
    ('u_writer', 'pixel writer'),
    ('u_resampler', 'resampler'),
    ('u_gather', 'gather'),
    ('u_interp', 'interpolator'),
    ('u_accum', 'accumulator'),
    ('u_corr', 'correlator'),
    ('u_seq', 'sequencer and register file'),
    ('u_regs', 'sequencer and register file'),
    ('u_bridge', 'control bridge'),
    ('u_core_rst', 'reset synchronizers'),
    ('u_ctl_rst', 'reset synchronizers'),
]
UNIT_OF = dict(UNITS)
UNIT_ORDER = list(dict.fromkeys(name for prefix, name in UNITS))
CLOCK = 'clock trees'
LOOSE = 'not attributed'
# nets with more pins than this (resets, scan enable, broadcast buses) say little about a cell's unit
FANOUT_LIMIT = 40


class InputError(Exception):
    pass


def unit_of_name(name):
    prefix = name.split('.')[0]
    return UNIT_OF.get(prefix) if '.' in name else None


def read_power(path):
    if not path.exists():
        raise InputError('%s is missing' % path)
    power = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter='\t')
        header = next(reader, None)
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise InputError('%s: unexpected header %s' % (path, header))
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
            except ValueError:
                raise InputError('%s:%d: unparsed line %r' % (path, number, '\t'.join(fields)))
    if not power:
        raise InputError('%s has no instance' % path)
    return power


# cells without a hierarchical name take the unit that most of their neighbours have
def attribute(def_path, clocks):
    masters, nets = read_def(def_path)
    clock = clock_cells(def_path, clocks)
    if not clock:
        raise InputError('no clock-tree cell found on the clock nets of %s' % def_path)
    unit = {}
    for instance in masters:
        if instance in clock:
            unit[instance] = CLOCK
        else:
            named = unit_of_name(instance)
            if named:
                unit[instance] = named
    neighbours = {}
    broad = []
    for net, pins in nets.items():
        members = [instance for instance, pin in pins if instance != 'PIN']
        if any(member in clock for member in members):
            continue
        if len(members) > FANOUT_LIMIT:
            broad.append(members)
            continue
        named = unit_of_name(net)
        for member in members:
            entry = neighbours.setdefault(member, [Counter(), []])
            if named:
                entry[0][named] += 1
            entry[1].extend(other for other in members if other != member)
    for _ in range(50):
        changes = {}
        for instance, (net_votes, others) in neighbours.items():
            if instance in unit:
                continue
            votes = Counter(net_votes)
            for other in others:
                if other in unit and unit[other] != CLOCK:
                    votes[unit[other]] += 1
            if votes:
                changes[instance] = votes.most_common(1)[0][0]
        if not changes:
            break
        unit.update(changes)

    # buffer trees of broad nets take the unit that most of the net has
    for _ in range(50):
        changes = {}
        for members in broad:
            votes = Counter(unit[member] for member in members if member in unit and unit[member] != CLOCK)
            if not votes:
                continue
            owner = votes.most_common(1)[0][0]
            for member in members:
                if member not in unit:
                    changes[member] = owner
        if not changes:
            break
        unit.update(changes)
        for instance, (net_votes, others) in neighbours.items():
            if instance not in unit:
                votes = Counter(unit[other] for other in others if other in unit and unit[other] != CLOCK)
                if votes:
                    unit[instance] = votes.most_common(1)[0][0]
    return masters, unit, clock


def tables(runs):
    groups = {}
    units = {}
    for label, power, masters, unit, clock in runs:
        missing = set(power) - set(masters)
        if missing:
            raise InputError('%d instances of the %s power table are not in its DEF, such as %s'
                             % (len(missing), label, ', '.join(sorted(missing)[:3])))
        for instance, (cell, internal, switching, leakage, total) in power.items():
            owner = unit.get(instance, LOOSE)
            if cell.startswith('RM_'):
                group = 'image-store SRAMs' if instance.startswith('u_store.') else 'other SRAMs'
            elif owner == CLOCK:
                group = 'clock trees'
            elif owner == 'correlator':
                group = 'correlator logic'
            else:
                group = 'other logic'
            row = groups.setdefault(group, {})
            entry = row.setdefault(label, [0.0, 0.0, 0.0])
            entry[0] += total
            entry[1] += internal
            entry[2] += switching
            part = 'sram' if cell.startswith('RM_') else 'logic'
            row = units.setdefault(owner, {})
            entry = row.setdefault(label, {'logic': 0.0, 'sram': 0.0, 'cells': 0})
            entry[part] += total
            entry['cells'] += 1
    labels = [run[0] for run in runs]
    totals = {label: sum(entry[4] for entry in power.values()) for label, power, masters, unit, clock in runs}

    lines = ['.. list-table:: power by kind of cell (mW)', '   :header-rows: 1', '', '   * - kind']
    for label in labels:
        lines += ['     - %s total' % label, '     - %s internal' % label, '     - %s switching' % label]
    for group in ('correlator logic', 'image-store SRAMs', 'other SRAMs', 'clock trees', 'other logic'):
        lines.append('   * - %s' % group)
        for label in labels:
            total, internal, switching = groups.get(group, {}).get(label, [0.0, 0.0, 0.0])
            lines += ['     - %.2f (%.0f%%)' % (1e3 * total, 100.0 * total / totals[label]),
                      '     - %.2f' % (1e3 * internal), '     - %.2f' % (1e3 * switching)]
    lines.append('   * - all')
    for label in labels:
        lines += ['     - %.2f' % (1e3 * totals[label]), '     -', '     -']

    lines += ['', '.. list-table:: power by unit (mW)', '   :header-rows: 1', '', '   * - unit']
    for label in labels:
        lines += ['     - %s logic' % label, '     - %s SRAMs' % label]
    for owner in UNIT_ORDER + [CLOCK, LOOSE]:
        if owner not in units:
            continue
        lines.append('   * - %s' % owner)
        for label in labels:
            entry = units[owner].get(label, {'logic': 0.0, 'sram': 0.0})
            lines += ['     - %.2f' % (1e3 * entry['logic']),
                      '     - %.2f' % (1e3 * entry['sram']) if entry['sram'] else '     -']
    return '\n'.join(lines) + '\n', units


def main():
    parser = argparse.ArgumentParser(
        description='Splits the power of sign-off runs by kind of cell and by unit, from power/instances.tsv '
                    'and the DEF that the run analysed.')
    parser.add_argument('--run', nargs=3, action='append', required=True, metavar=('WINDOW', 'FOLDER', 'DEF'),
                        help='window name, sign-off output folder and its DEF')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'], help='clock ports')
    parser.add_argument('--table', help='file for the tables')
    options = parser.parse_args()

    runs = []
    for label, folder, def_file in options.run:
        if not Path(def_file).exists():
            raise InputError('%s is missing' % def_file)
        power = read_power(Path(folder) / 'power' / 'instances.tsv')
        masters, unit, clock = attribute(def_file, options.clocks)
        runs.append((label, power, masters, unit, clock))
    text, units = tables(runs)
    for label, power, masters, unit, clock in runs:
        loose = units.get(LOOSE, {}).get(label, {'logic': 0.0, 'cells': 0})
        print('%s: %d clock-tree cells, %d cells and %.3f mW not attributed to a unit'
              % (label, len(clock), loose['cells'], 1e3 * loose['logic']))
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
