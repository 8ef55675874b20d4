#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_by_unit import CLOCK, LOOSE, UNIT_ORDER, InputError, attribute, read_power

REGISTER = re.compile(r'^sg13g2_(s?df|dl[hl])')
HEADER = ['kind', 'name', 'registers', 'own_w', 'clock_w', 'total_w']


def virus_window(folder):
    path = folder / 'report.json'
    if not path.exists():
        raise InputError('%s is missing' % path)
    report = json.loads(path.read_text())
    figures = report.get('figures', {})
    window = None
    for note in report.get('checks', {}).get('power', {}).get('notes', []):
        found = re.search(r'from ([\d.e+]+) to ([\d.e+]+) ns', note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    if window is None or 'power_mw' not in figures:
        raise InputError('%s: the power check gives no activity window or power' % path)
    if window != (figures.get('bench_virus_from_ns'), figures.get('bench_virus_to_ns')):
        raise InputError('%s: the power window %g to %g ns is not the bench virus window' % ((path,) + window))
    return report.get('name', '?'), window, figures['power_mw']


def main():
    parser = argparse.ArgumentParser(
        description='Writes the power of each unit and of each SRAM macro in the virus window, from a sign-off '
                    'run and the DEF that it analysed, with the clock-tree power booked to the units.')
    parser.add_argument('folder', help='sign-off output folder of the virus window, with power/ and report.json')
    parser.add_argument('def_file', help='the DEF that sign-off analysed')
    parser.add_argument('--source', required=True, help='the run, as the table will name it')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'], help='clock ports')
    parser.add_argument('--out', required=True, help='file for the table')
    options = parser.parse_args()

    folder = Path(options.folder)
    name, window, power_mw = virus_window(folder)
    power = read_power(folder / 'power' / 'instances.tsv')
    if not Path(options.def_file).exists():
        raise InputError('%s is missing' % options.def_file)
    masters, unit, clock = attribute(options.def_file, options.clocks)
    missing = set(power) ^ set(masters)
    if missing:
        raise InputError('%d instances are in only one of the power table and the DEF, such as %s'
                         % (len(missing), ', '.join(sorted(missing)[:3])))

    # logic by unit and SRAMs by instance
    own = Counter()
    registers = Counter()
    srams = {}
    clock_watts = 0.0
    for instance, (cell, internal, switching, leakage, total) in power.items():
        owner = unit.get(instance, LOOSE)
        if cell.startswith('RM_'):
            srams[instance] = total
        elif owner == CLOCK:
            clock_watts += total
        else:
            own[owner] += total
            if REGISTER.match(cell):
                registers[owner] += 1
    if not srams or not clock_watts or not sum(registers.values()):
        raise InputError('%s: no SRAM, clock-tree power or register' % options.def_file)

    # clock trees by register count
    counted = sum(registers.values())
    share = {owner: clock_watts * registers[owner] / counted for owner in own}
    grand = sum(entry[4] for entry in power.values())
    booked = sum(own.values()) + sum(share.values()) + sum(srams.values())
    if abs(booked - grand) > 1e-9 * grand or abs(1e3 * grand - power_mw) > 1e-3 * power_mw:
        raise InputError('booked %.4f mW of the table\'s %.4f mW, and the run reports %.4f mW'
                         % (1e3 * booked, 1e3 * grand, power_mw))

    lines = [
        '# written by scripts/unit_power.py from %s' % options.source,
        '# sign-off %s, virus window from %.0f to %.0f ns, %.2f mW (%.2f mW in its power table)'
        % (name, window[0], window[1], power_mw, 1e3 * grand),
        '# units of its final DEF, unnamed cells booked to the unit of their netlist neighbours',
        '# clock-tree power (%.2f mW) booked to the units in proportion to their register count'
        % (1e3 * clock_watts),
        '\t'.join(HEADER),
    ]
    for owner in UNIT_ORDER + [LOOSE]:
        if owner in own:
            lines.append('unit\t%s\t%d\t%.6e\t%.6e\t%.6e'
                         % (owner, registers[owner], own[owner], share[owner], own[owner] + share[owner]))
    for instance in sorted(srams):
        lines.append('sram\t%s\t0\t%.6e\t0\t%.6e' % (instance, srams[instance], srams[instance]))
    Path(options.out).write_text('\n'.join(lines) + '\n')

    print('%s: %.2f mW in %d units, %.2f mW of clock trees over %d registers, %.2f mW in %d SRAMs'
          % (options.out, 1e3 * sum(own.values()), len(own), 1e3 * clock_watts, counted,
             1e3 * sum(srams.values()), len(srams)))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print('FAIL %s' % error)
        sys.exit(1)
