#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_ir import read_def
from liberty_energy import LibertyError, cells as liberty_cells
from power_by_unit import CLOCK, LOOSE, UNIT_ORDER, InputError, attribute

ROOT = Path(__file__).resolve().parent.parent
PHASES = ['pass1', 'angular', 'pass2', 'translation', 'idle']
PHASE_TITLES = {
    'pass1': 'pass 1',
    'angular': 'angular correlation',
    'pass2': 'pass 2',
    'translation': 'translational correlation',
    'idle': 'idle',
}
KINDS = ['SRAM macros', 'clock-tree cells and clock gates', 'sequential', 'combinational']
SEQUENTIAL = re.compile(r'^sg13g2_(s?df|s?dl[hl]|sdl)')
# an unannotated pin share above this fails the run
UNANNOTATED_LIMIT = 0.02


def net_bits(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r'^\s*module\s+%s\b' % re.escape(top), text, re.M)
    if not start:
        raise InputError('%s has no module %s' % (netlist, top))
    end = text.find('endmodule', start.end())
    body = text[start.end():end]
    nets = []
    for kind, width, name in re.findall(r'^\s*(wire|input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;', body, re.M):
        name = name.strip()
        if width:
            high, low = (int(value) for value in width.strip()[1:-1].split(':'))
            for bit in range(min(high, low), max(high, low) + 1):
                nets.append(('%s[%d]' % (name, bit), '%s[%d]' % (name, bit)))
        else:
            plain = name[1:] if name.startswith('\\') else name
            reference = name + ' ' if name.startswith('\\') else name
            nets.append((plain, reference))
    if not nets:
        raise InputError('no net found in module %s of %s' % (top, netlist))
    return nets


# enable, write and read nets of each SRAM port, from the DEF's connections
def sram_ports(def_path, nets):
    masters, def_nets = read_def(def_path)
    index = {plain: number for number, (plain, reference) in enumerate(nets)}
    pins = {}
    for net, members in def_nets.items():
        for instance, pin in members:
            if masters.get(instance, '').startswith('RM_'):
                pins[(instance, pin)] = net
    ports = []
    for (instance, pin) in sorted(pins):
        if not pin.endswith('_CLK') or 'BIST' in pin:
            continue
        prefix = pin[:-len('CLK')]
        found = []
        for name in ('CLK', 'MEN', 'WEN', 'REN'):
            net = pins.get((instance, prefix + name))
            if net is None or net not in index:
                raise InputError('%s%s of %s has no net in the netlist' % (prefix, name, instance))
            found.append(index[net])
        ports.append((instance, masters[instance], prefix, found))
    if not ports:
        raise InputError('no SRAM port found in %s' % def_path)
    return ports


def write_words(path, nets, state_nets, ports):
    count = (len(nets) + 63) // 64
    lines = ['module phase_words (']
    lines += ['  input wire [63:0] word_%d%s' % (k, ',' if k < count - 1 else '') for k in range(count)]
    lines += [');', '', '  initial begin', '    phase_probe_pkg::size(%d);' % count]
    lines += ['    phase_probe_pkg::add_port(%d, %d, %d);' % tuple(found[1:]) for instance, cell, prefix, found in ports]
    lines += ['  end', '',
              '  always @(phase_probe_pkg::take) begin']
    lines += ['    phase_probe_pkg::words[%d] = word_%d;' % (k, k) for k in range(count)]
    lines += ['    phase_probe_pkg::count_sample();', '  end', '', 'endmodule', '']
    references = dict(nets)
    state = []
    for name in state_nets:
        if name not in references:
            raise InputError('state net %s is not in the netlist' % name)
        state.append(references[name])
    lines.append('bind zelkova_rae phase_probe u_phase_probe (.clk(clk), .state({%s}));' % ', '.join(state))
    lines.append('')
    lines.append('bind zelkova_rae phase_words u_phase_words (')
    for k in range(count):
        group = [reference for name, reference in nets[64 * k:64 * k + 64]]
        group += ["1'b0"] * (64 - len(group))
        lines.append('  .word_%d({%s})%s' % (k, ', '.join(reversed(group)), ',' if k < count - 1 else ''))
    lines.append(');')
    Path(path).write_text('\n'.join(lines) + '\n')


def simulate(options, out, nets, ports):
    words = out / 'phase_words.sv'
    write_words(words, nets, options.state_nets, ports)
    counts = out / 'counts.txt'
    if counts.exists():
        counts.unlink()
    log = out / 'simulation.log'
    plusargs = ['+test=workload', '+period_ns=%g' % options.period, '+phase_counts=%s' % counts,
                '+phase_skip=%d' % options.skip, '+phase_frames=%d' % options.frames]
    for number, (name, start, stop) in enumerate(options.window):
        plusargs.append('+phase_window%d=%s:%s:%s' % (number, name, start, stop))
    command = ['bash', str(ROOT / 'tools' / 'simulate.sh'), 'zelkova_rae_tb', str(log), str(options.netlist),
               str(ROOT / 'tb' / 'zelkova_rae_tb.sv'), str(ROOT / 'tests' / 'power' / 'phase_probe.sv'), str(words),
               '--timescale', '1ns/1ps'] + plusargs
    environment = dict(os.environ, NUM_CORES=str(options.threads))
    result = subprocess.run(command, cwd=ROOT, env=environment)
    text = log.read_text() if log.exists() else ''
    if result.returncode != 0 or 'BENCH PASS' not in text:
        tail = '\n'.join(text.splitlines()[-15:])
        raise InputError('the workload run failed (exit %d), see %s:\n%s' % (result.returncode, log, tail))
    errors = [line for line in text.splitlines() if line.startswith('ERROR') or 'phase probe: the run ended' in line]
    if errors:
        raise InputError('the workload run reported %s' % errors[0])
    # a window that the bench names must be the bench's own
    figures = dict(re.findall(r'^FIGURE (\w+) (\S+)$', text, re.M))
    for name, start, stop in options.window:
        for edge, value in (('from', start), ('to', stop)):
            key = '%s_%s_ns' % (name, edge)
            if key not in figures:
                print('window %s: the bench gives no %s' % (name, key))
            elif float(figures[key]) != float(value):
                raise InputError('window %s: the bench gives %s = %s, not %s' % (name, key, figures[key], value))
    if not counts.exists():
        raise InputError('the workload run wrote no %s' % counts)
    return counts


def read_counts(path, nets, ports):
    bins = []
    toggles = {}
    high = {}
    accesses = defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == 'bin':
                    if len(fields) != 4:
                        raise ValueError
                    bins.append((fields[2], int(fields[3])))
                    continue
                if fields[0] == 'port':
                    if len(fields) != 11:
                        raise ValueError
                    accesses[int(fields[1])][int(fields[2])] = [int(value) for value in fields[3:]]
                    continue
                index = int(fields[0])
                values = [int(value) for value in fields[1:]]
                if len(values) != 2 * len(bins):
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError('%s:%d: unparsed line %r' % (path, number, line.rstrip()))
            if index < len(nets):
                toggles[index] = values[0::2]
                high[index] = values[1::2]
    if len(toggles) != len(nets):
        raise InputError('%s has counts of %d nets, the netlist %d' % (path, len(toggles), len(nets)))
    if sorted(accesses) != list(range(len(ports))):
        raise InputError('%s has access counts of %d SRAM ports, the netlist %d' % (path, len(accesses), len(ports)))
    return bins, toggles, high, accesses


def write_activity(out, bins, toggles, high, nets, half_period):
    for index, (name, samples) in enumerate(bins):
        if samples == 0:
            continue
        duration = samples * half_period
        path = out / ('activity_%d.txt' % index)
        with open(path, 'w') as stream:
            for net, (plain, reference) in enumerate(nets):
                stream.write('{%s} %.6g %.6g\n' % (plain, toggles[net][index] / duration, high[net][index] / samples))


# the analysis takes no activity set on the output of a cell whose output arcs are clocked and
# that has no register group, as the SRAM macros' Liberty gives it, nor on the nets behind it. The
# copies for power give those arcs as combinational, which leaves their delay and slew as they are.
def power_liberty(paths, out):
    copies = []
    for path in paths:
        text = path.read_text()
        if not re.search(r'^\s*cell\s*\(\s*"?RM_', text, re.M):
            copies.append(path)
            continue
        copy = out / path.name
        copy.write_text(re.sub(r'timing_type(\s*):(\s*)rising_edge', r'timing_type\1:\2combinational', text))
        copies.append(copy)
    return copies


def run_timer(options, out, indices):
    log = out / 'power.log'
    libraries = power_liberty(options.liberty, out)
    environment = dict(os.environ, POWER_LIBERTY=' '.join(str(path) for path in libraries),
                       POWER_NETLIST=str(options.netlist), POWER_SPEF=str(options.spef),
                       POWER_SDC=str(ROOT / 'constraints' / 'func.sdc'),
                       POWER_DIR=str(out), POWER_BINS=' '.join(str(index) for index in indices))
    command = ['sta', '-no_splash', '-no_init', '-threads', str(options.threads), '-exit',
               str(ROOT / 'scripts' / 'frame_power.tcl')]
    with open(log, 'w') as stream:
        result = subprocess.run(command, cwd=out, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or 'power by bin done' not in text:
        tail = '\n'.join(text.splitlines()[-10:])
        raise InputError('the power run failed (exit %d), see %s:\n%s' % (result.returncode, log, tail))
    for index in indices:
        found = re.search(r'^bin %d: (\d+) of (\d+) pins unannotated$' % index, text, re.M)
        missing = re.search(r'^bin %d: (\d+) nets of the counts are not in the timing netlist$' % index, text, re.M)
        if not found or not missing:
            raise InputError('%s has no annotation line for bin %d' % (log, index))
        if int(missing.group(1)):
            raise InputError('bin %d: %s nets of the counts are not in the timing netlist' % (index, missing.group(1)))
        share = int(found.group(1)) / max(int(found.group(2)), 1)
        if share > UNANNOTATED_LIMIT:
            raise InputError('bin %d: %s of %s pins unannotated (%.1f%%, limit %.0f%%)'
                             % (index, found.group(1), found.group(2), 100 * share, 100 * UNANNOTATED_LIMIT))
    return text


def read_instances(path):
    power = {}
    if not path.exists():
        raise InputError('%s is missing' % path)
    with open(path) as stream:
        header = stream.readline().split()
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise InputError('%s: unexpected header %s' % (path, header))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
            except ValueError:
                raise InputError('%s:%d: unparsed line %r' % (path, number, line.rstrip()))
    if not power:
        raise InputError('%s has no instance' % path)
    return power


# clock-tree cells behind a clock gate, found from each gate's output through buffers and inverters
def behind_gates(def_path, clock):
    masters, nets = read_def(def_path)
    drives = defaultdict(list)
    for net, pins in nets.items():
        driver = [instance for instance, pin in pins if pin in ('X', 'Y', 'GCLK') and instance in clock]
        for instance in driver:
            drives[instance].extend(other for other, pin in pins if other in clock and other != instance)
    gates = {instance for instance in clock if 'gcp' in masters.get(instance, '')}
    behind = set()
    queue = list(gates)
    while queue:
        instance = queue.pop()
        for other in drives[instance]:
            if other not in behind and other not in gates:
                behind.add(other)
                queue.append(other)
    return gates, behind


def literals(when):
    result = []
    for word in when.replace('(', ' ').replace(')', ' ').split('&'):
        word = word.strip()
        if not word:
            continue
        result.append((word.lstrip('!'), not word.startswith('!')))
    return result


# the analysis charges a clock pin's energy under a when condition by the product of the
# condition's pin duties, as if they were independent. The enable and the read or write strobe
# of an SRAM port are high together, so a port that is busy in a fraction d of the cycles is
# charged d squared of its access energy. Each port's clock energy is taken again from the
# rising edges that the simulation counted in each state, and the difference goes to the macro.
def sram_corrections(ports, macro_cells, bins, toggles, high, accesses, half_period):
    corrections = defaultdict(dict)
    for number, (instance, cell, prefix, (clock, enable, write, read)) in enumerate(ports):
        if cell not in macro_cells or prefix + 'CLK' not in macro_cells[cell]['pins']:
            raise InputError('no Liberty energy of %s%sCLK' % (cell, prefix))
        energies = macro_cells[cell]['pins'][prefix + 'CLK']['energy']
        nets = {prefix + 'MEN': enable, prefix + 'WEN': write, prefix + 'REN': read}
        for index, (name, samples) in enumerate(bins):
            if samples == 0:
                continue
            duration = samples * half_period
            states = accesses[number][index]
            edges = sum(states)
            if 2 * edges != toggles[clock][index]:
                raise InputError('%s%sCLK made %d transitions in bin %s, but %d clk edges were counted'
                                 % (instance, prefix, toggles[clock][index], name, edges))
            counted = 0.0
            modelled = 0.0
            for when, related, rise, fall in energies:
                terms = literals(when)
                if any(pin not in nets for pin, positive in terms):
                    raise InputError('%s%sCLK: unexpected condition %r' % (cell, prefix, when))
                for state in range(8):
                    bits = {prefix + 'MEN': state >> 2 & 1, prefix + 'WEN': state >> 1 & 1, prefix + 'REN': state & 1}
                    if all(bits[pin] == positive for pin, positive in terms):
                        counted += states[state] * rise
                probability = 1.0
                for pin, positive in terms:
                    duty = high[nets[pin]][index] / samples
                    probability *= duty if positive else 1.0 - duty
                modelled += probability * edges * rise
            corrections[index][instance] = corrections[index].get(instance, 0.0) + 1e-12 * (counted - modelled) / (duration * 1e-9)
    return corrections


def kind_of(instance, cell, clock):
    if cell.startswith('RM_'):
        return 'SRAM macros'
    if instance in clock:
        return 'clock-tree cells and clock gates'
    if SEQUENTIAL.match(cell):
        return 'sequential'
    return 'combinational'


def list_table(title, header, rows):
    lines = ['.. list-table:: %s' % title, '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append('   * - %s' % row[0])
        lines += ['     - %s' % value for value in row[1:]]
    return '\n'.join(lines) + '\n'


def combine(tables, weights):
    combined = {}
    total = float(sum(weights))
    for table, weight in zip(tables, weights):
        for instance, (cell, internal, switching, leakage, power) in table.items():
            entry = combined.setdefault(instance, [cell, 0.0, 0.0, 0.0, 0.0])
            for field, value in enumerate((internal, switching, leakage, power), 1):
                entry[field] += value * weight / total
    return {instance: tuple(entry) for instance, entry in combined.items()}


def corrected(table, corrections):
    result = dict(table)
    for instance, delta in corrections.items():
        cell, internal, switching, leakage, total = result[instance]
        result[instance] = (cell, internal + delta, switching, leakage, total + delta)
    return result


# a clock gate's own clock pin runs in every cycle, and its output net only while it is open
def tree_parts(instance, entry, clock, gates, behind):
    cell, internal, switching, leakage, total = entry
    if instance in gates:
        return [('tree from the root to the gates', internal + leakage), ('tree behind the gates', switching)]
    if instance in behind:
        return [('tree behind the gates', total)]
    if instance in clock:
        return [('tree from the root to the gates', total)]
    return []


def summarize(columns, cycles, unit, clock, gates, behind):
    total_cycles = sum(cycles.values())
    phases = list(cycles)

    def split(power, parts):
        groups = defaultdict(float)
        for instance, entry in power.items():
            for group, value in parts(instance, entry):
                groups[group] += value
        return groups

    def unit_parts(instance, entry):
        return [(unit.get(instance, LOOSE), entry[4])]

    def kind_parts(instance, entry):
        return [(kind_of(instance, entry[0], clock), entry[4])]

    def tree(instance, entry):
        return tree_parts(instance, entry, clock, gates, behind)

    text = []
    summary = {}
    for title, parts, order in (('power by unit (mW)', unit_parts, UNIT_ORDER + [CLOCK, LOOSE]),
                                ('power by kind of cell (mW)', kind_parts, KINDS),
                                ('clock-tree power by part (mW)', tree,
                                 ['tree from the root to the gates', 'tree behind the gates'])):
        groups = {name: split(power, parts) for name, power in columns.items()}
        rows = []
        for group in order + ['all']:
            if group == 'all':
                values = {name: sum(groups[name].get(member, 0.0) for member in order) for name in columns}
            else:
                values = {name: groups[name].get(group, 0.0) for name in columns}
            mean = sum(values[phase] * cycles[phase] for phase in phases) / total_cycles
            if group == LOOSE and not any(values.values()):
                continue
            summary.setdefault(title, {})[group] = 1e3 * mean
            row = [group] + ['%.2f' % (1e3 * values[phase]) for phase in phases] + ['%.2f' % (1e3 * mean)]
            row += ['%.2f' % (1e3 * values[name]) for name in columns if name not in cycles]
            rows.append(row)
        header = [title.split(' by ')[1].split(' (')[0]] + [PHASE_TITLES[phase] for phase in phases] + ['frame average']
        header += [name for name in columns if name not in cycles]
        text.append(list_table(title, header, rows))
    return text, summary


def phase_table(cycles, analysis, counted):
    total_cycles = sum(cycles.values())
    rows = []
    averages = []
    for columns in (analysis, counted):
        averages.append(sum(sum(entry[4] for entry in columns[phase].values()) * cycles[phase]
                            for phase in cycles) / total_cycles)
    for phase in cycles:
        plain = sum(entry[4] for entry in analysis[phase].values())
        power = sum(entry[4] for entry in counted[phase].values())
        rows.append([PHASE_TITLES[phase], '%d' % cycles[phase], '%.1f%%' % (100.0 * cycles[phase] / total_cycles),
                     '%.2f' % (1e3 * power), '%.1f%%' % (100.0 * power * cycles[phase] / total_cycles / averages[1]),
                     '%.2f' % (1e3 * plain)])
    rows.append(['frame', '%d' % total_cycles, '100%', '%.2f' % (1e3 * averages[1]), '100%', '%.2f' % (1e3 * averages[0])])
    header = ['phase', 'cycles', 'share of cycles', 'power (mW)', 'share of energy',
              'SRAM ports by duty product (mW)']
    return list_table('power by phase', header, rows), averages


def main():
    parser = argparse.ArgumentParser(
        description='Whole-frame power of the workload run by phase, unit and kind of cell, from a gate-level run '
                    'of the locked bench on the final netlist and the slow corner with extracted parasitics.')
    parser.add_argument('--netlist', type=Path, required=True, help='final netlist')
    parser.add_argument('--def', dest='def_file', type=Path, required=True, help='final DEF, for the unit of each cell')
    parser.add_argument('--spef', type=Path, required=True, help='parasitics at the slow corner')
    parser.add_argument('--liberty', type=Path, nargs='+', required=True,
                        help='slow Liberty of the cells and of each SRAM macro')
    parser.add_argument('--out', type=Path, required=True, help='folder for the run')
    parser.add_argument('--table', type=Path, help='file for the tables')
    parser.add_argument('--period', type=float, default=8.0, help='clk period of the run in ns')
    parser.add_argument('--skip', type=int, default=1, help='frames left out at the start')
    parser.add_argument('--frames', type=int, default=2, help='steady-state frames averaged, at most 4')
    parser.add_argument('--window', nargs=3, action='append', default=[], metavar=('NAME', 'FROM_NS', 'TO_NS'),
                        help='a window of the run to report beside the phases, as sign-off counts it')
    parser.add_argument('--state-nets', nargs=3, default=['u_seq.state[2]', 'u_seq.state[1]', 'u_seq.state[0]'],
                        help="the sequencer's state register, most significant bit first")
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'], help='clock ports')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--reuse-counts', action='store_true',
                        help='take the net counts of an earlier run in the same folder instead of simulating')
    options = parser.parse_args()
    if len(options.window) > 4:
        raise InputError('at most 4 windows')
    for name, start, stop in options.window:
        if not re.match(r'^\w+$', name):
            raise InputError('window name %r is not a word' % name)
    if not 1 <= options.frames <= 4:
        raise InputError('from 1 to 4 frames can be averaged')

    for path in [options.netlist, options.def_file, options.spef] + options.liberty:
        if not path.exists():
            raise InputError('%s is missing' % path)
    options.netlist = options.netlist.resolve()
    options.spef = options.spef.resolve()
    options.liberty = [path.resolve() for path in options.liberty]
    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    macro_cells = {}
    for path in options.liberty:
        if 'RM_' in path.name:
            try:
                macro_cells.update(liberty_cells(path))
            except LibertyError as error:
                raise InputError(str(error))

    started = time.time()
    nets = net_bits(options.netlist, 'zelkova_rae')
    ports = sram_ports(options.def_file, nets)
    if options.reuse_counts:
        counts = out / 'counts.txt'
        if not counts.exists():
            raise InputError('%s is missing, so there is no earlier run to reuse' % counts)
        print('the counts of the earlier workload run in %s are reused' % out)
    else:
        counts = simulate(options, out, nets, ports)
    simulated = time.time()
    bins, toggles, high, accesses = read_counts(counts, nets, ports)

    # bins of each phase of each frame, their union and the windows
    frames = range(options.skip + 1, options.skip + 1 + options.frames)
    index = {name: number for number, (name, samples) in enumerate(bins)}
    wanted = ['%s_%d' % (phase, frame) for frame in frames for phase in PHASES] + ['frames']
    wanted += ['window_%s' % name for name, start, stop in options.window]
    for name in wanted:
        if name not in index:
            raise InputError('%s has no bin %s' % (counts, name))
        if bins[index[name]][1] == 0:
            raise InputError('bin %s has no cycle' % name)
        if toggles[0][index[name]] != bins[index[name]][1]:
            raise InputError('bin %s: clk made %d transitions in %d samples'
                             % (name, toggles[0][index[name]], bins[index[name]][1]))
    # the phases of the averaged frames must add up to their union, net by net
    phase_bins = [index['%s_%d' % (phase, frame)] for frame in frames for phase in PHASES]
    union = index['frames']
    for net in range(len(nets)):
        if (sum(toggles[net][number] for number in phase_bins) != toggles[net][union]
                or sum(high[net][number] for number in phase_bins) != high[net][union]):
            raise InputError('the phases of net %s do not add up to the averaged frames' % nets[net][0])
    used = [index[name] for name in wanted]
    write_activity(out, [bins[number] if number in used else (name, 0) for number, (name, samples) in enumerate(bins)],
                   toggles, high, nets, options.period / 2)
    run_timer(options, out, used)
    timed = time.time()

    corrections = sram_corrections(ports, macro_cells, [bins[number] if number in used else (name, 0)
                                                        for number, (name, samples) in enumerate(bins)],
                                   toggles, high, accesses, options.period / 2)
    tables = {number: read_instances(out / ('instances_%d.tsv' % number)) for number in used}
    masters, unit, clock = attribute(options.def_file, options.clocks)
    gates, behind = behind_gates(options.def_file, clock)
    for number, power in tables.items():
        missing = set(power) - set(masters)
        if missing:
            raise InputError('%d instances of the table of bin %s are not in %s, such as %s'
                             % (len(missing), bins[number][0], options.def_file, ', '.join(sorted(missing)[:3])))

    cycles = {}
    analysis = {}
    counted = {}
    for phase in PHASES:
        members = [index['%s_%d' % (phase, frame)] for frame in frames]
        weights = [bins[number][1] for number in members]
        cycles[phase] = sum(weights) // 2
        analysis[phase] = combine([tables[number] for number in members], weights)
        counted[phase] = combine([corrected(tables[number], corrections[number]) for number in members], weights)
    windows = {}
    for name, start, stop in options.window:
        number = index['window_%s' % name]
        windows[name] = (tables[number], corrected(tables[number], corrections[number]))

    text, averages = phase_table(cycles, analysis, counted)
    columns = dict(counted)
    columns.update({'%s window' % name: pair[1] for name, pair in windows.items()})
    tables_text, summary = summarize(columns, cycles, unit, clock, gates, behind)
    text = '\n'.join([text] + tables_text)
    union_power = 1e3 * sum(entry[4] for entry in tables[union].values())

    print('simulation %.0f s, power %.0f s, %d nets, %d SRAM ports, %d clock-tree cells (%d gates, %d behind them)'
          % (simulated - started, timed - simulated, len(nets), len(ports), len(clock), len(gates), len(behind)))
    print('frames %d to %d: %d cycles, average %.2f mW with the SRAM ports counted, %.2f mW with them by duty '
          'product, %.2f mW on the activity of all the cycles at once'
          % (frames[0], frames[-1], sum(cycles.values()), 1e3 * averages[1], 1e3 * averages[0], union_power))
    for name, (plain, fixed) in windows.items():
        print('window %s: %.2f mW with the SRAM ports by duty product, %.2f mW with them counted'
              % (name, 1e3 * sum(entry[4] for entry in plain.values()), 1e3 * sum(entry[4] for entry in fixed.values())))
    print()
    print(text)
    record = {'period_ns': options.period, 'frames': list(frames), 'cycles': cycles,
              'bins': {name: number for name, number in index.items() if number in used},
              'windows': {name: [float(start), float(stop)] for name, start, stop in options.window},
              'average_mw': 1e3 * averages[1], 'average_duty_product_mw': 1e3 * averages[0],
              'sram_corrections_mw': {bins[number][0]: {instance: 1e3 * value for instance, value in corrections[number].items()}
                                      for number in used},
              'tables': summary}
    (out / 'summary.json').write_text(json.dumps(record, indent=1) + '\n')
    if options.table:
        options.table.write_text(text)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print('FAIL %s' % error)
        sys.exit(1)
