#!/usr/bin/env python3
"""One unit's power by phase in frame power runs, split by kind, class of cell, register clock and
cell, under the unit attribution of power_by_unit.py as it reads a routed DEF and under the same
attribution with each net's connections alone; and which cells changed unit between two runs."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_by_unit
from clock_ir import clock_cells, read_def
from frame_power import PHASES, SEQUENTIAL, behind_gates, combine, corrected, read_instances

CLASSES = [('hold cells', re.compile(r'^hold\d')), ('repair buffers', re.compile(r'^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|input|output)\d'))]


# the DEF's nets with the pins before the first '+' only, so that no routing point reads as a pin
def connections(def_path):
    masters, nets = {}, {}
    section, statement = None, []
    for line in open(def_path):
        words = line.replace('\\', '').split()
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'NETS') and len(words) > 1:
            section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ';':
            continue
        text, statement = ' '.join(statement), []
        fields = text.split()
        if fields[0] != '-':
            continue
        if section == 'COMPONENTS':
            masters[fields[1]] = fields[2]
        else:
            nets[fields[1]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split(' + ')[0])
    return masters, nets


def attributions(def_path, clocks):
    masters, routed, clock = power_by_unit.attribute(def_path, clocks)
    kept = power_by_unit.read_def
    power_by_unit.read_def = connections
    try:
        masters, plain, clock = power_by_unit.attribute(def_path, clocks)
    finally:
        power_by_unit.read_def = kept
    return masters, clock, {'routed DEF read': routed, 'connections only': plain}


# each register's clock: ctl_clk, clk behind a gate (with the gate's name), or clk ungated
def register_clocks(def_path, masters, clock):
    _, nets = connections(def_path)
    ctl = clock_cells(def_path, ['ctl_clk'])
    gates, behind = behind_gates(def_path, clock)
    result, outputs, drivers = {}, {}, {}
    for net, pins in nets.items():
        driver = [(i, p) for i, p in pins if p in ('X', 'Y', 'GCLK', 'Q', 'Q_N') or i == 'PIN']
        for i, p in driver:
            outputs.setdefault(i, net)
        if not any(i in clock or (i == 'PIN' and p in ('clk', 'ctl_clk')) for i, p in driver):
            continue
        source = driver[0]
        if source[0] == 'PIN':
            kind = 'ctl_clk' if source[1] == 'ctl_clk' else 'clk, ungated'
        elif source[0] in ctl:
            kind = 'ctl_clk'
        elif source[0] in gates or source[0] in behind:
            kind = 'clk, gated by ' + re.sub(r'\.u_cell(_copy\d+)?$', '', source[0])
            kind = re.sub(r'g_lane\[\d+\]', 'g_lane[n]', kind)
        else:
            kind = 'clk, ungated'
        for i, p in pins:
            if p in ('CLK', 'GATE', 'GATE_N') and SEQUENTIAL.match(masters.get(i, '')):
                result[i] = kind
                drivers[i] = source[0]
    return result, outputs, drivers


def class_of(instance, cell, clock):
    if instance in clock:
        return 'clock cells'
    if cell.startswith('RM_'):
        return 'SRAM macros'
    if SEQUENTIAL.match(cell):
        return 'registers'
    for name, pattern in CLASSES:
        if pattern.match(instance):
            return name
    return 'logic'


def phase_power(folder):
    summary = json.loads((folder / 'summary.json').read_text())
    samples = {}
    for line in open(folder / 'counts.txt'):
        fields = line.split()
        if fields[0] == 'bin':
            samples[fields[2]] = int(fields[3])
        elif fields[0] != 'port':
            break
    result = {}
    for phase in PHASES:
        names = ['%s_%d' % (phase, frame) for frame in summary['frames']]
        tables = [corrected(read_instances(folder / ('instances_%d.tsv' % summary['bins'][name])),
                            {i: 1e-3 * v for i, v in summary['sram_corrections_mw'][name].items()}) for name in names]
        result[phase] = combine(tables, [samples[name] for name in names])
    return result, summary['cycles']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', nargs=3, action='append', required=True, metavar=('LABEL', 'DEF', 'FRAME_POWER'),
                        help='label, final DEF and folder of a frame power run on it')
    parser.add_argument('--unit', default='correlator')
    parser.add_argument('--phases', nargs='+', default=['pass1', 'pass2'])
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'])
    parser.add_argument('--top', type=int, default=12, help='cells listed per run and phase')
    parser.add_argument('--out', type=Path, required=True)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    runs = {}
    lines = []
    for label, def_path, folder in options.run:
        masters, clock, units = attributions(def_path, options.clocks)
        clocks, outputs, drivers = register_clocks(def_path, masters, clock)
        power, cycles = phase_power(Path(folder))
        # what the routed DEF's nets give as pins, against their connections
        counts = []
        for reader in (read_def, connections):
            _, nets = reader(def_path)
            members = [[i for i, p in pins if i != 'PIN'] for pins in nets.values()]
            counts += [sum(len(m) for m in members), len({i for m in members for i in m} - set(masters)),
                       sum(len(m) > power_by_unit.FANOUT_LIMIT for m in members)]
        lines.append('%s: the nets read %d pins from the routed DEF (%d names of no cell, %d nets over %d members), '
                     'their connections %d (%d, %d)' % (label, counts[0], counts[1], counts[2], power_by_unit.FANOUT_LIMIT,
                                                         counts[3], counts[4], counts[5]))
        runs[label] = (masters, clock, units, clocks, outputs, power)
        total = sum(cycles.values())
        for way, unit in units.items():
            frame = defaultdict(float)
            for p in PHASES:
                for i, entry in power[p].items():
                    frame[unit.get(i, power_by_unit.LOOSE)] += 1e3 * cycles[p] * entry[4] / total
            lines.append('%s, %s: frame average by unit (mW): %s' % (label, way, ', '.join(
                '%s %.2f' % (name, frame[name]) for name in power_by_unit.UNIT_ORDER + [power_by_unit.CLOCK, power_by_unit.LOOSE])))
            members = [i for i in masters if unit.get(i) == options.unit]
            average = sum(cycles[p] * sum(power[p][i][4] for i in members if i in power[p]) for p in PHASES) / total
            lines.append('%s, %s: %d cells of the %s, frame average %.3f mW, %s' % (
                label, way, len(members), options.unit, 1e3 * average,
                ', '.join('%s %.3f mW' % (p, 1e3 * sum(power[p][i][4] for i in members if i in power[p])) for p in PHASES)))
        # the splits, in the phases asked for
        with open(options.out / ('split_%s.tsv' % label), 'w') as stream:
            stream.write('attribution\tphase\tsplit\tgroup\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n')
            for way, unit in units.items():
                members = [i for i in masters if unit.get(i) == options.unit]
                for phase in options.phases:
                    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
                    for i in members:
                        cell, internal, switching, leakage, whole = power[phase].get(i, (masters[i], 0, 0, 0, 0))
                        kind = class_of(i, cell, clock)
                        for split, group in (('all', 'all'), ('class', kind),
                                             ('register clock', clocks.get(i, 'no clock pin')),
                                             ('name', 'named %s.*' % i.split('.')[0] if '.' in i else 'unnamed'),
                                             ('unit from connections', units['connections only'].get(i, '-'))):
                            entry = groups[(split, group)]
                            entry[0] += 1
                            for k, value in enumerate((internal, switching, leakage, whole), 1):
                                entry[k] += value
                    for (split, group), entry in sorted(groups.items(), key=lambda x: (x[0][0], -x[1][4])):
                        stream.write('%s\t%s\t%s\t%s\t%d\t%s\n' % (way, phase, split, group, entry[0],
                                                                  '\t'.join('%.4f' % (1e3 * v) for v in entry[1:])))
                    # the clock cells that drive the unit's register clock pins, booked to the clock trees
                    feeding = {drivers[i] for i in members if i in drivers and drivers[i] in clock}
                    entry = [sum(power[phase].get(c, (0, 0, 0, 0, 0))[k] for c in feeding) for k in (1, 2, 3, 4)]
                    stream.write('%s\t%s\tclock cells at the registers\t%s\t%d\t%s\n' % (
                        way, phase, 'booked to the clock trees', len(feeding), '\t'.join('%.4f' % (1e3 * v) for v in entry)))
                    top = sorted(members, key=lambda i: -power[phase].get(i, (0, 0, 0, 0, 0))[4])[:options.top]
                    for i in top:
                        cell, internal, switching, leakage, whole = power[phase][i]
                        stream.write('%s\t%s\tcell\t%s %s (net %s)\t1\t%.4f\t%.4f\t%.4f\t%.4f\n' % (
                            way, phase, i, cell, outputs.get(i, '-'), 1e3 * internal, 1e3 * switching,
                            1e3 * leakage, 1e3 * whole))
    # cells that changed unit between the first two runs, by name
    if len(runs) >= 2:
        (first, a), (second, b) = list(runs.items())[:2]
        with open(options.out / 'moved.tsv', 'w') as stream:
            stream.write('attribution\t%s unit\t%s unit\tcells\t%s\t%s\n' % (first, second, '\t'.join(
                '%s %s_mw' % (first, p) for p in options.phases), '\t'.join('%s %s_mw' % (second, p) for p in options.phases)))
            for way in a[2]:
                groups = defaultdict(lambda: [0] + [0.0] * (2 * len(options.phases)))
                for i in set(a[0]) | set(b[0]):
                    before = a[2][way].get(i, '-') if i in a[0] else 'no such cell'
                    after = b[2][way].get(i, '-') if i in b[0] else 'no such cell'
                    if before == after or options.unit not in (before, after):
                        continue
                    entry = groups[(before, after)]
                    entry[0] += 1
                    for k, phase in enumerate(options.phases):
                        entry[1 + k] += a[5][phase].get(i, (0, 0, 0, 0, 0))[4]
                        entry[1 + len(options.phases) + k] += b[5][phase].get(i, (0, 0, 0, 0, 0))[4]
                for (before, after), entry in sorted(groups.items(), key=lambda x: -x[1][0]):
                    stream.write('%s\t%s\t%s\t%d\t%s\n' % (way, before, after, entry[0],
                                                           '\t'.join('%.4f' % (1e3 * v) for v in entry[1:])))
    (options.out / 'summary.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
