#!/usr/bin/env python3
"""Reach of the free spare flops from the register file in a DEF."""

import argparse
import re
import sys
from pathlib import Path

FLOP_CELL = re.compile(r'sg13g2_s?df')
TIE_LOW_CELL = 'sg13g2_tielo'
FLOP_OUTPUTS = ('Q', 'Q_N')
GROUP = re.compile(r'(spare_([a-z]+)_(\d+))_(.+)')
FLOW = Path(__file__).resolve().parent.parent / 'flow'


def section(text, name):
    match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.M | re.S)
    if not match:
        sys.exit('FAIL: the DEF has no %s section' % name)
    return [statement.strip() for statement in match.group(1).split(';') if statement.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit('FAIL: %s' % error)
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    components = {}
    for statement in section(text, 'COMPONENTS'):
        words = statement.split()
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        if not place:
            continue
        components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
    pins = {}
    members = {}
    for statement in section(text, 'NETS'):
        head = re.split(r'\s\+\s', statement, 1)[0]
        name = head.split()[1]
        members[name] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        for instance, pin in members[name]:
            if instance != 'PIN':
                pins[instance, pin] = name
    return units, components, pins, members


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]) * units, float(words[3]) * units)
    return sizes


def read_mix(script):
    match = re.search(r'^set mix \{(.*?)\}', script.read_text(), re.M | re.S)
    if not match:
        sys.exit('FAIL: %s sets no group mix' % script)
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', default=[],
                        help='cell sizes, so that distances run between cell centres')
    parser.add_argument('--reach-um', type=float, default=150.0)
    parser.add_argument('--worst', type=int, default=5)
    parser.add_argument('--units', type=lambda text: text.split(','), default=[],
                        help='count only the spare flops of these units, such as control,regs')
    args = parser.parse_args()

    units, components, pins, members = read_def(args.def_file)
    sizes = read_sizes(args.lef, units)

    def centre(name):
        cell, x, y, orient = components[name]
        width, height = sizes.get(cell, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return x + width / 2.0, y + height / 2.0

    def is_flop(name):
        return FLOP_CELL.match(components[name][0]) is not None

    # register file and spare flops
    registers = sorted(name for name in components if name.startswith('u_regs.') and is_flop(name))
    free = []
    taken = []
    for name in sorted(components):
        if not name.startswith('spare_') or not is_flop(name):
            continue
        data = pins.get((name, 'D'))
        tied = data is not None and any(components.get(instance, ('',))[0] == TIE_LOW_CELL
                                        for instance, pin in members[data] if pin == 'L_LO')
        loaded = any(len(members.get(pins.get((name, pin)), [])) > 1 for pin in FLOP_OUTPUTS)
        (free if tied and not loaded else taken).append(name)
    if args.units:
        free = [name for name in free if GROUP.fullmatch(name) and GROUP.fullmatch(name).group(2) in args.units]
    print('register file flops: %d' % len(registers))
    print('free spare flops: %d%s' % (len(free), ' of ' + ', '.join(args.units) if args.units else ''))
    if taken:
        print('spare flops in use: %s' % ' '.join(taken))

    # groups by unit
    mixes = {'regs': read_mix(FLOW / 'spare_flops.tcl')}
    full_mix = read_mix(FLOW / 'spares.tcl')
    groups = {}
    for name in components:
        match = GROUP.fullmatch(name)
        if match:
            groups.setdefault(match.group(2), {}).setdefault(match.group(1), {})[match.group(4)] = \
                components[name][0]
    faults = []
    print('spare groups by unit:')
    print('  %-8s %6s %6s  %s' % ('unit', 'groups', 'match', 'mix'))
    for unit in sorted(groups):
        mix = mixes.get(unit, full_mix)
        wrong = sorted(group for group, cells in groups[unit].items() if cells != mix)
        label = 'flow/spare_flops.tcl' if unit in mixes else 'flow/spares.tcl'
        print('  %-8s %6d %6d  %s, %d cells' % (unit, len(groups[unit]), len(groups[unit]) - len(wrong),
                                                 label, len(mix)))
        faults += ['%s differs from the group mix of %s' % (group, label) for group in wrong]

    # reach
    limit = args.reach_um * units
    if not registers:
        faults.append('no register file flop in the DEF')
    if not free:
        faults.append('no free spare flop in the DEF')
    farthest = 0.0
    if registers and free:
        spots = [(name, centre(name)) for name in free]
        distances = []
        for register in registers:
            x, y = centre(register)
            nearest = min(spots, key=lambda spot: abs(spot[1][0] - x) + abs(spot[1][1] - y))
            distances.append((abs(nearest[1][0] - x) + abs(nearest[1][1] - y), register, nearest[0]))
        distances.sort(reverse=True)
        farthest = distances[0][0]
        print('free spare flops serving the register file:')
        print('  %-24s %9s %9s %6s %8s' % ('flop', 'x_um', 'y_um', 'served', 'reach_um'))
        for name in free:
            served = [distance for distance, register, spare in distances if spare == name]
            if served:
                x, y = centre(name)
                print('  %-24s %9.2f %9.2f %6d %8.1f' % (name, x / units, y / units, len(served),
                                                          max(served) / units))
        print('farthest register file flops:')
        for distance, register, spare in distances[:args.worst]:
            print('  %-40s %8.1f um from %s' % (register, distance / units, spare))
        within = sum(1 for distance, register, spare in distances if distance <= limit)
        print('%d of %d register file flops within %.1f um' % (within, len(registers), args.reach_um))
        if farthest > limit:
            faults.append('%s lies %.1f um from the nearest free spare flop, over %.1f um'
                          % (distances[0][1], farthest / units, args.reach_um))

    for fault in faults:
        print('FAIL: %s' % fault)
    if faults:
        return 1
    print('PASS: every register file flop within %.1f um of a free spare flop, farthest %.1f um'
          % (args.reach_um, farthest / units))
    return 0


if __name__ == '__main__':
    sys.exit(main())
