#!/usr/bin/env python3
"""Hold cells and hold slack by endpoint group, from the files of scripts/hold_trace.tcl of one or
more layouts. For each group: the hold cells (in the group of the worst path through each, as
hold_cells.tcl counts them), its endpoints and those with a hold cell on their worst path, the mean
clock arrival at the launch (early) and capture (late) clock pins, and the slack before repair
estimated as the slack less the delay of the hold cells on the path, with the number of endpoints
below the slack that the flow's hold repair aims at (0.10 ns into the SRAMs and from ctl_clk to clk,
where the repair adds 0.07 ns of uncertainty, 0.03 ns elsewhere). Also the mean clock-tree levels
above the launch and capture clock pins and the data path's delay without its hold cells."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


def endpoint_class(pin):
    if '/' not in pin:
        return 'port ' + re.sub(r'\[\d+\]', '[*]', pin)
    instance, name = pin.rsplit('/', 1)
    if instance.endswith('u_macro'):
        return re.sub(r'u_f([01])_p\d', r'u_f\1_p*', instance) + ' ' + re.sub(r'\[\d+\]', '', name)
    parts = instance.split('.')
    return parts[0] + '.' + re.sub(r'\[\d+\]', '[n]', parts[1] if len(parts) > 1 else parts[0]).split('$')[0]


def target(group):
    return 0.10 if group.startswith('SRAM inputs') or group == 'ctl_clk to clk' else 0.03


def read(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter='\t'))


def mean(values, form='%.3f'):
    return form % (sum(values) / len(values)) if values else '-'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', nargs=3, action='append', required=True, metavar=('LABEL', 'CELLS', 'ENDPOINTS'),
                        help='label, hold cell file and endpoint file of hold_trace.tcl')
    parser.add_argument('--least', type=int, default=4, help='groups with fewer cells in every run are left out')
    parser.add_argument('--out', type=Path, required=True, help='file for the table')
    options = parser.parse_args()
    groups = defaultdict(dict)
    for label, cells, endpoints in options.run:
        for row in read(cells):
            entry = groups[(row['group'], endpoint_class(row['endpoint']))].setdefault(label, defaultdict(list))
            entry['cells'].append(row['cell'])
        for row in read(endpoints):
            if row['group'] in ('unclocked',):
                continue
            entry = groups[(row['group'], endpoint_class(row['endpoint']))].setdefault(label, defaultdict(list))
            before = float(row['slack']) - float(row['path_hold_delay'])
            entry['ends'].append(before)
            if int(row['path_hold_cells']):
                entry['repaired'].append(before)
            if row['launch_early'] != '-':
                entry['launch'].append(float(row['launch_early']))
            if row['capture_late'] != '-':
                entry['capture'].append(float(row['capture_late']))
            if row['launch_early'] != '-' and row['capture_late'] != '-':
                entry['skew'].append(float(row['capture_late']) - float(row['launch_early']))
            if row['launch_early'] != '-':
                entry['data'].append(float(row['arrival']) - float(row['launch_early']) - float(row['path_hold_delay']))
            for side in ('launch', 'capture'):
                if row.get(side + '_levels', '-') != '-':
                    entry[side + ' levels'].append(int(row[side + '_levels']))
    labels = [run[0] for run in options.run]
    columns = ['cells', 'endpoints', 'with cells', 'launch ns', 'capture ns', 'capture - launch ns',
               'launch levels', 'capture levels', 'data path ns', 'before repair mean ns', 'before repair worst ns',
               'below target']
    lines = ['\t'.join(['group', 'endpoints', 'run'] + columns)]
    totals = defaultdict(lambda: defaultdict(int))
    for key in sorted(groups, key=lambda k: (k[0], -max(len(groups[k].get(l, {}).get('cells', [])) for l in labels))):
        for label in labels:
            entry = groups[key].get(label, defaultdict(list))
            totals[label][key[0]] += len(entry['cells'])
        if max(len(groups[key].get(l, {}).get('cells', [])) for l in labels) < options.least:
            continue
        for label in labels:
            entry = groups[key].get(label, defaultdict(list))
            below = sum(1 for value in entry['ends'] if value < target(key[0]))
            lines.append('\t'.join([key[0], key[1], label, str(len(entry['cells'])), str(len(entry['ends'])),
                                    str(len(entry['repaired'])), mean(entry['launch']), mean(entry['capture']),
                                    mean(entry['skew']), mean(entry['launch levels'], '%.1f'),
                                    mean(entry['capture levels'], '%.1f'), mean(entry['data']), mean(entry['ends']),
                                    '%.3f' % min(entry['ends']) if entry['ends'] else '-', str(below)]))
    lines.append('')
    for label in labels:
        lines.append('%s: hold cells by group: %s, all %d' % (label, ', '.join(
            '%s %d' % (group, count) for group, count in sorted(totals[label].items()) if count), sum(totals[label].values())))
    options.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
