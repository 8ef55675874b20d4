#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CLOCK_CELL = re.compile(r'^sg13g2_(buf|inv|slgcp|lgcp|dlygate)')
OUTPUTS = ('X', 'Y', 'GCLK')


def read_def(def_path):
    masters = {}
    nets = {}
    section = None
    statement = []
    for line in open(def_path):
        words = line.replace('\\', '').split()
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS') and len(words) > 1:
            section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in ('COMPONENTS', 'NETS'):
            continue
        statement.extend(words)
        if words[-1] != ';':
            continue
        text = ' '.join(statement)
        statement = []
        fields = text.split()
        if fields[0] != '-':
            continue
        if section == 'COMPONENTS':
            masters[fields[1]] = fields[2]
        else:
            nets[fields[1]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text)
    return masters, nets


# clock-tree cells, traced from the clock ports through buffers, inverters
# and clock gates
def clock_cells(def_path, ports):
    masters, nets = read_def(def_path)
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in OUTPUTS:
                driven[(instance, pin)] = net
    cells = set()
    queue = [net for net, pins in nets.items() if ('PIN', net) in pins and net in ports]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in nets[net]:
            if instance == 'PIN' or not CLOCK_CELL.match(masters.get(instance, '')):
                continue
            cells.add(instance)
            for output in OUTPUTS:
                next_net = driven.get((instance, output))
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    queue.append(next_net)
    return cells


def worst_drop(csv_path, cells, supply, ground):
    worst = (0.0, None)
    found = set()
    with open(csv_path) as stream:
        for row in csv.DictReader(stream):
            instance = row['Instance'].replace('\\', '')
            if instance not in cells:
                continue
            found.add(instance)
            volts = float(row['Voltage'])
            drop = volts if ground else supply - volts
            if drop > worst[0]:
                worst = (drop, instance)
    return worst, found


def main():
    parser = argparse.ArgumentParser(
        description='Holds the static drop at every clock-tree buffer, inverter and clock gate to a limit, '
                    'from the voltage files of a power-grid analysis.')
    parser.add_argument('def_file', help='the routed design')
    parser.add_argument('ir_folder', help='folder with VDD.voltage.csv and VSS.voltage.csv')
    parser.add_argument('--supply', type=float, default=1.08, help='supply of the analysed corner, in volts')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'], help='clock ports')
    parser.add_argument('--limit', type=float, default=1.2,
                        help='drop limit in percent of the supply at the analysed power')
    options = parser.parse_args()

    cells = clock_cells(options.def_file, options.clocks)
    if not cells:
        print('FAIL clock cells: none found on the clock nets of %s' % options.def_file)
        return 1

    failed = False
    for net, ground in (('VDD', False), ('VSS', True)):
        path = Path(options.ir_folder) / ('%s.voltage.csv' % net)
        if not path.exists():
            print('FAIL %s: %s is missing' % (net, path))
            failed = True
            continue
        (drop, instance), found = worst_drop(path, cells, options.supply, ground)
        missing = sorted(cells - found)
        if missing:
            print('FAIL %s: %d of %d clock cells have no voltage in %s, such as %s'
                  % (net, len(missing), len(cells), path, ', '.join(missing[:3])))
            failed = True
            continue
        percent = 100.0 * drop / options.supply
        verdict = 'PASS' if percent <= options.limit else 'FAIL'
        failed |= verdict == 'FAIL'
        print('%s %s: worst drop at a clock cell %.3f%% (%.2f mV at %s), limit %.2f%%, over %d cells'
              % (verdict, net, percent, 1000.0 * drop, instance, options.limit, len(cells)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
