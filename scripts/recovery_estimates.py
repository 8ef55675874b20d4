#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))
import rae_model as model
from clock_ir import read_def
from frame_power import PHASES, behind_gates, combine, corrected, net_bits, read_counts, read_instances, sram_ports
from liberty_energy import LibertyError, cells as liberty_cells
from power_by_unit import InputError, attribute

STORE_MACRO = 'RM_IHPSG13_1P_512x64_c2_bm_bist'
FLOP = 'sg13g2_sdfrbpq_1'
GATE = 'sg13g2_slgcp_1'
# an item worth less than this share of the frame average is dropped
DROP_SHARE = 0.005
SEQUENTIAL = re.compile(r'^sg13g2_(s?df|s?dl[hl]|sdl)')
DRIVE = re.compile(r'^(sg13g2_\w+?)_(\d+)$')


def clock_energy(cell, when=None):
    for condition, related, rise, fall in cell['pins']['A_CLK']['energy']:
        if when is None or re.sub(r'\s+', ' ', condition.strip()) == when:
            return rise
    raise InputError('no A_CLK energy for %s' % when)


# a clock pin's energy over a cycle, as the mean over its conditions
def cycle_energy(cell):
    energies = [rise + fall for when, related, rise, fall in cell['pins']['CLK']['energy']]
    return sum(energies) / len(energies)


def pin_energy(cell, pin, enabled):
    for name, data in cell['pins'].items():
        if name.split('[')[0] == pin.split('[')[0]:
            for condition, related, rise, fall in data['energy']:
                if condition.strip() == ('A_MEN' if enabled else '!A_MEN'):
                    return (rise + fall) / 2
    raise InputError('no energy for pin %s' % pin)


def bank_words(x, y):
    x = model.wrap(np.asarray(x, np.int64).reshape(-1), 18)
    y = model.wrap(np.asarray(y, np.int64).reshape(-1), 18)
    x0 = (x >> 8) & 1023
    y0 = (y >> 8) & 1023
    x_odd = (x0 >> 1) & 511
    y_odd = (y0 >> 1) & 511
    x_even = (x_odd + (x0 & 1)) & 511
    y_even = (y_odd + (y0 & 1)) & 511
    columns = [x_even & 63, x_odd & 63]
    rows = [y_even & 63, y_odd & 63]
    return [(rows[plane // 2] << 3) | (columns[plane % 2] >> 3) for plane in range(4)]


# reads per bank and pass when a bank reads only where its word changes, from the model
def word_changes(case):
    centre, shift = model.read_hex(model.CASE_DIR / ('%s.cfg' % case))
    cx = centre & 0xFFFF
    cy = centre >> 16 & 0xFFFF
    image = model.read_image(model.CASE_DIR / ('%s.img' % case))
    result = model.process_frame(image, model.read_hex(model.CASE_DIR / ('%s.ref' % case)), centre, shift)
    changes = {}
    for phase, (x, y) in (('pass1', model.polar_points(cx, cy)), ('pass2', model.derotated_points(cx, cy, result.rot))):
        words = bank_words(x, y)
        changes[phase] = [1 + int(np.count_nonzero(np.diff(bank))) for bank in words]
    return result.rot, changes


def main():
    parser = argparse.ArgumentParser(
        description='Estimates of the power-recovery items from the Liberty and a frame power run of the workload.')
    parser.add_argument('power_dir', type=Path, help='folder of a frame power run')
    parser.add_argument('--netlist', type=Path, required=True)
    parser.add_argument('--def', dest='def_file', type=Path, required=True)
    parser.add_argument('--liberty', type=Path, nargs='+', required=True, help='slow Liberty of the cells and macros')
    parser.add_argument('--cases', nargs='+', default=['wl_rand0', 'virus'],
                        help='the cases of the averaged frames, in order (the workload streams virus, wl_rand0, '
                             'virus, wl_rand1)')
    parser.add_argument('--window', default='virus', help='the window reported beside the frame average')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ctl_clk'])
    parser.add_argument('--table', type=Path, help='file for the tables')
    options = parser.parse_args()

    for path in [options.power_dir / 'summary.json', options.power_dir / 'counts.txt', options.netlist,
                 options.def_file] + options.liberty:
        if not path.exists():
            raise InputError('%s is missing' % path)
    summary = json.loads((options.power_dir / 'summary.json').read_text())
    library = {}
    for path in options.liberty:
        try:
            library.update(liberty_cells(path))
        except LibertyError as error:
            raise InputError(str(error))
    for cell in (STORE_MACRO, FLOP, GATE):
        if cell not in library:
            raise InputError('no Liberty of %s' % cell)
    period = summary['period_ns']
    frames = summary['frames']
    if len(options.cases) != len(frames):
        raise InputError('%d cases for %d averaged frames' % (len(options.cases), len(frames)))
    bins = summary['bins']
    cycles = summary['cycles']
    total_cycles = sum(cycles.values())
    frame_seconds = total_cycles / len(frames) * period * 1e-9
    if options.window not in summary['windows']:
        raise InputError('the run has no window %s' % options.window)
    window_bin = bins['window_%s' % options.window]

    # power of each instance by phase and in the window, with the SRAM ports counted
    nets = net_bits(options.netlist, 'zelkova_rae')
    ports = sram_ports(options.def_file, nets)
    counted_bins, toggles, high, accesses = read_counts(options.power_dir / 'counts.txt', nets, ports)
    corrections = summary['sram_corrections_mw']
    tables = {}
    for name, number in bins.items():
        table = read_instances(options.power_dir / ('instances_%d.tsv' % number))
        tables[name] = corrected(table, {instance: 1e-3 * value for instance, value in corrections[name].items()})
    phase_power = {}
    for phase in PHASES:
        members = ['%s_%d' % (phase, frame) for frame in frames]
        phase_power[phase] = combine([tables[name] for name in members], [counted_bins[bins[name]][1] for name in members])
    window = tables['window_%s' % options.window]
    window_samples = counted_bins[window_bin][1]
    window_seconds = window_samples * period / 2 * 1e-9
    average = sum(sum(entry[4] for entry in phase_power[phase].values()) * cycles[phase] for phase in PHASES) / total_cycles
    window_total = sum(entry[4] for entry in window.values())

    def average_of(instances, phases):
        return sum((phase_power[phase][i][4] - phase_power[phase][i][3]) * cycles[phase]
                   for phase in phases for i in instances if i in phase_power[phase]) / total_cycles

    def window_of(instances):
        return sum(window[i][4] - window[i][3] for i in instances if i in window)

    masters, unit, clock = attribute(options.def_file, options.clocks)
    def_masters, def_nets = read_def(options.def_file)
    index = {plain: number for number, (plain, reference) in enumerate(nets)}
    store = library[STORE_MACRO]
    flop = library[FLOP]
    gate = library[GATE]
    flop_area = flop['area']
    rows = []

    # energies of a 512x64 access
    read_energy = clock_energy(store, 'A_MEN & !A_WEN & A_REN')
    write_energy = clock_energy(store, 'A_MEN & A_WEN & !A_REN')
    energy_rows = [
        ['read', '%.2f' % read_energy, '%.2f' % clock_energy(store, '!A_MEN & !A_WEN & A_REN')],
        ['write', '%.2f' % write_energy, '%.2f' % clock_energy(store, '!A_MEN & A_WEN & !A_REN')],
        ['write with read', '%.2f' % clock_energy(store, 'A_MEN & A_WEN & A_REN'),
         '%.2f' % clock_energy(store, '!A_MEN & A_WEN & A_REN')],
        ['neither', '%.2f' % clock_energy(store, 'A_MEN & !A_WEN & !A_REN'),
         '%.2f' % clock_energy(store, '!A_MEN & !A_WEN & !A_REN')],
    ]
    din_energy = pin_energy(store, 'A_DIN', True)
    bm_energy = pin_energy(store, 'A_BM', True)

    # accesses of the store's ports by phase, counted in the run
    store_ports = [number for number, (instance, cell, prefix, found) in enumerate(ports)
                   if cell == STORE_MACRO and instance.startswith('u_store.')]
    if len(store_ports) != 8:
        raise InputError('%d image-store ports found, expected 8' % len(store_ports))

    def port_count(phase_bins, state_mask):
        total = 0
        for name in phase_bins:
            for number in store_ports:
                states = accesses[number][bins[name]]
                total += sum(states[state] for state in range(8) if state_mask(state))
        return total

    def reading(state):
        return state == 0b101

    def writing(state):
        return state >> 2 & 1 and state >> 1 & 1

    # item 1: reads only where a bank's word changes
    changes = defaultdict(int)
    rotations = []
    for case in options.cases:
        rot, case_changes = word_changes(case)
        rotations.append('%s at rot %d' % (case, rot))
        for phase in ('pass1', 'pass2'):
            changes[phase] += sum(case_changes[phase])
    read_rows = []
    saved_energy = 0.0
    charged_energy = 0.0
    for phase in ('pass1', 'pass2'):
        names = ['%s_%d' % (phase, frame) for frame in frames]
        reads = port_count(names, reading)
        skipped = reads - changes[phase]
        saved_energy += skipped * read_energy
        # the analysis charges a port busy in a share r of a pass's cycles r squared of its reads
        kept = changes[phase] / reads
        charged_energy += reads * (1.0 - kept * kept) * read_energy
        read_rows.append([phase.replace('pass', 'pass '), '%d' % (reads // len(frames)),
                          '%d' % (changes[phase] // len(frames)), '%.1f%%' % (100.0 * skipped / reads),
                          '%.2f' % (1e3 * skipped * read_energy * 1e-12 / (cycles[phase] * period * 1e-9))])
    # a last address and a valid bit a bank, and a 9-bit comparator of about 13 cells
    compare_flops = 4 * 10
    compare_cells = 4 * 13
    capture = [i for i in masters if i.startswith('u_store.capture_') and SEQUENTIAL.match(masters[i])]
    capture_share = sum(1.0 - changes[phase] / port_count(['%s_%d' % (phase, f) for f in frames], reading)
                        for phase in ('pass1', 'pass2')) / 2
    capture_saving = average_of(capture, ['pass1', 'pass2']) * capture_share
    flop_cycle = 1e-12 * cycle_energy(flop)
    compare_power = compare_flops * flop_cycle / (period * 1e-9) * (cycles['pass1'] + cycles['pass2']) / total_cycles
    item1 = 1e-12 * saved_energy / (len(frames) * frame_seconds) - compare_power
    item1_charged = 1e-12 * charged_energy / (len(frames) * frame_seconds) - compare_power
    area1 = compare_flops * flop_area + compare_cells * library['sg13g2_xnor2_1']['area']
    rows.append(['1 store reads', item1, 0.0, area1, item1_charged, 0.0,
                 'reads only where a bank word changes; %.2f mW more if the capture clock is also gated on a '
                 'skipped read' % (1e3 * capture_saving)])

    # item 2: one write a word
    write_names = ['%s_%d' % (phase, frame) for frame in frames for phase in PHASES]
    writes = port_count(write_names, writing)
    window_writes = sum(sum(accesses[number][window_bin][state] for state in range(8) if writing(state))
                        for number in store_ports)
    store_pins = defaultdict(list)
    for net, members in def_nets.items():
        for instance, pin in members:
            if def_masters.get(instance) == STORE_MACRO and re.match(r'A_(DIN|BM)\[', pin):
                store_pins[pin.split('[')[0]].append(index[net])

    def pin_toggles(names, kind):
        return sum(toggles[net][bins[name]] for name in names for net in store_pins[kind])

    din_frame = pin_toggles(write_names, 'A_DIN') * din_energy
    bm_frame = pin_toggles(write_names, 'A_BM') * bm_energy
    din_window = pin_toggles(['window_%s' % options.window], 'A_DIN') * din_energy
    bm_window = pin_toggles(['window_%s' % options.window], 'A_BM') * bm_energy

    # writes as the analysis charges them now, by the product of enable and write duty, and with a
    # quarter of each duty after the change
    def charged_writes(names):
        total = 0.0
        for name in names:
            samples = counted_bins[bins[name]][1]
            for number in store_ports:
                clock_net, enable, write, read = ports[number][3]
                duty = [high[net][bins[name]] / samples for net in (enable, write, read)]
                total += duty[0] * duty[1] * (1.0 - duty[2]) * toggles[clock_net][bins[name]] / 2
        return total * (1.0 - 1.0 / 16)

    # three beats of two pixels for each of two planes a channel, and one channel clocked a beat
    collect_flops = 192
    frame_energy = 1e-12 * 0.75 * (writes * write_energy + din_frame + bm_frame) - collect_flops / 2 * writes / 2 * flop_cycle
    window_energy = (1e-12 * 0.75 * (window_writes * write_energy + din_window + bm_window)
                     - collect_flops / 2 * window_writes / 2 * flop_cycle)
    item2 = frame_energy / (len(frames) * frame_seconds)
    item2_window = window_energy / window_seconds
    pins_frame = 1e-12 * 0.75 * (din_frame + bm_frame) - collect_flops / 2 * writes / 2 * flop_cycle
    pins_window = 1e-12 * 0.75 * (din_window + bm_window) - collect_flops / 2 * window_writes / 2 * flop_cycle
    item2_charged = (1e-12 * charged_writes(write_names) * write_energy + pins_frame) / (len(frames) * frame_seconds)
    item2_window_charged = (1e-12 * charged_writes(['window_%s' % options.window]) * write_energy + pins_window) / window_seconds
    rows.append(['2 store writes', item2, item2_window, collect_flops * flop_area, item2_charged, item2_window_charged,
                 '%d writes a frame, with the A_DIN and A_BM pins at %.3f and %.3f pJ a transition'
                 % (writes // len(frames), din_energy, bm_energy)])

    # item 3: idle units
    gated_by = {}
    for net, members in def_nets.items():
        drivers = [instance for instance, pin in members if pin == 'GCLK']
        for instance, pin in members:
            if pin == 'CLK' and instance not in clock:
                gated_by[instance] = bool(drivers)
    correlator = [i for i in masters if unit.get(i) == 'correlator' and SEQUENTIAL.match(masters[i])
                  and not gated_by.get(i, False)]
    datapath = [i for i in masters if unit.get(i) in ('gather', 'interpolator') and SEQUENTIAL.match(masters[i])
                and not gated_by.get(i, False)]
    # loads of each clock-tree buffer and inverter
    drives = defaultdict(set)
    for net, members in def_nets.items():
        for instance, pin in members:
            if instance in clock and pin in ('X', 'Y'):
                drives[instance] |= {other for other, other_pin in members if other != instance}


    # a leaf cell of the tree counts with the share of its loads that the new gate takes
    def leaf_share(sinks, phases):
        total = 0.0
        for cell, loads in drives.items():
            plain = [load for load in loads if load not in clock]
            if not plain:
                continue
            share = sum(1 for load in plain if load in sinks) / len(loads)
            if phases is None:
                if cell in window:
                    total += (window[cell][4] - window[cell][3]) * share
                continue
            for phase in phases:
                entry = phase_power[phase].get(cell)
                if entry:
                    total += (entry[4] - entry[3]) * share * cycles[phase] / total_cycles
        return total

    gate_power = 1e-12 * cycle_energy(gate) / (period * 1e-9)
    quiet_correlator = ['pass1', 'pass2', 'idle']
    quiet_datapath = ['angular', 'translation', 'idle']
    registers3 = average_of(correlator, quiet_correlator) + average_of(datapath, quiet_datapath)
    tree3 = leaf_share(set(correlator), quiet_correlator) + leaf_share(set(datapath), quiet_datapath)
    item3 = registers3 + tree3 - 2 * gate_power
    item3_window = window_of(datapath) + leaf_share(set(datapath), None) - 2 * gate_power
    detail3 = {phase: 1e3 * (average_of(correlator, [phase]) if phase in quiet_correlator else 0.0)
               * total_cycles / cycles[phase] for phase in PHASES}
    def leaf_phase(sinks, phase):
        return leaf_share(sinks, [phase]) * total_cycles / cycles[phase]

    idle_rows = []
    for title, members, quiet in (('correlator registers outside the lanes', correlator, quiet_correlator),
                                  ('gather and interpolator registers', datapath, quiet_datapath)):
        for part, value_of in (('registers', lambda phase: average_of(members, [phase]) * total_cycles / cycles[phase]),
                               ('leaf tree share', lambda phase: leaf_phase(set(members), phase))):
            values = [value_of(phase) if phase in quiet else None for phase in PHASES]
            mean = sum(value * cycles[phase] for value, phase in zip(values, PHASES) if value is not None) / total_cycles
            in_window = (window_of(members) if part == 'registers' else leaf_share(set(members), None)) \
                if members is datapath else None
            idle_rows.append(['%s, %s' % (title, part if part == 'leaf tree share' else '%d cells' % len(members))]
                             + ['%.2f' % (1e3 * value) if value is not None else '' for value in values]
                             + ['%.2f' % (1e3 * mean), '%.2f' % (1e3 * in_window) if in_window is not None else ''])
    rows.append(['3 idle units', item3, item3_window, 2 * gate['area'] + 10 * library['sg13g2_nor2_1']['area'],
                 item3, item3_window,
                 'correlator: %d ungated registers (%.2f mW in pass 1, %.2f in pass 2); gather and interpolator: '
                 '%d (%.2f mW in the angular correlation); %.2f mW of it is the leaf tree cells\' share'
                 % (len(correlator), detail3['pass1'], detail3['pass2'], len(datapath),
                    1e3 * average_of(datapath, ['angular']) * total_cycles / cycles['angular'], 1e3 * tree3)])

    # item 4: each gate's sinks clustered, so that the tree cells that serve one gate's sinks run behind it
    gates, behind = behind_gates(options.def_file, clock)
    group_of = {g: re.sub(r'_copy\d+$', '', g) for g in gates}
    gate_output = {}
    for net, members in def_nets.items():
        for instance, pin in members:
            if instance in gates and pin == 'GCLK':
                gate_output[instance] = index[net]
    ahead = {cell for cell in clock if cell not in gates and cell not in behind}
    open_share = {}
    for phase in PHASES:
        names = ['%s_%d' % (phase, frame) for frame in frames]
        per_group = defaultdict(list)
        for g, net in gate_output.items():
            edges = sum(toggles[net][bins[name]] for name in names) / 2
            per_group[group_of[g]].append(edges / cycles[phase])
        open_share[phase] = {group: float(np.mean(values)) for group, values in per_group.items()}
    window_share = defaultdict(list)
    for g, net in gate_output.items():
        window_share[group_of[g]].append(toggles[net][window_bin] / window_samples)
    window_share = {group: float(np.mean(values)) for group, values in window_share.items()}

    # a leaf cell ahead of the gates that drives clones of a gate would run behind that gate, for
    # the share of its loads that they are, and each clone's own clock pin would go with it.
    def closed_power(entry, share, opened):
        return (entry[4] - entry[3]) * share * (1.0 - opened)
    item4 = 0.0
    item4_window = 0.0
    leaves = 0
    for cell in ahead:
        loads = drives[cell]
        groups = defaultdict(int)
        for load in loads:
            if load in gates:
                groups[group_of[load]] += 1
        if not groups:
            continue
        leaves += 1
        for group, count in groups.items():
            share = count / len(loads)
            for phase in PHASES:
                entry = phase_power[phase].get(cell)
                if entry:
                    item4 += closed_power(entry, share, open_share[phase][group]) * cycles[phase] / total_cycles
            if cell in window:
                item4_window += closed_power(window[cell], share, window_share[group])
    clones = 0.0
    clones_window = 0.0
    for g in gates:
        for phase in PHASES:
            entry = phase_power[phase].get(g)
            if entry:
                clones += entry[1] * (1.0 - open_share[phase][group_of[g]]) * cycles[phase] / total_cycles
        if g in window:
            clones_window += window[g][1] * (1.0 - window_share[group_of[g]])
    item4 += clones
    item4_window += clones_window
    groups_count = len(set(group_of.values()))
    rows.append(['4 clock tree', item4, item4_window, 0.0, item4, item4_window,
                 '%d leaf cells ahead of the gates drive %d clones of %d gates; %.2f mW of it is the clones\' '
                 'own clock pins' % (leaves, len(gates), groups_count, 1e3 * clones)])

    # item 5: hold cells in front of the control port's input registers
    loads = defaultdict(list)
    outputs = {}
    for net, members in def_nets.items():
        for instance, pin in members:
            if pin in ('X', 'Y'):
                outputs[instance] = net
        loads[net] = [(instance, pin) for instance, pin in members]
    hold_cells = set()
    for port in [net for net in def_nets if net.startswith('s_axil_') and ('PIN', net) in def_nets[net]]:
        queue = [port]
        seen = set()
        while queue:
            net = queue.pop()
            for instance, pin in loads[net]:
                cell = def_masters.get(instance, '')
                if instance == 'PIN' or instance in seen or SEQUENTIAL.match(cell):
                    continue
                if re.match(r'sg13g2_(buf|dlygate)', cell):
                    seen.add(instance)
                    if 'dlygate' in cell or instance.startswith('hold'):
                        hold_cells.add(instance)
                    if instance in outputs:
                        queue.append(outputs[instance])
    hold_area = sum(library[def_masters[i]]['area'] for i in hold_cells)
    item5 = average_of(hold_cells, PHASES) + sum(phase_power['pass1'][i][3] for i in hold_cells if i in phase_power['pass1'])
    item5_window = window_of(hold_cells) + sum(window[i][3] for i in hold_cells if i in window)
    kinds = defaultdict(int)
    for i in hold_cells:
        kinds[def_masters[i]] += 1
    rows.append(['5 control-clock window', item5, item5_window, -hold_area, item5, item5_window,
                 '%d delay and hold cells in front of the s_axil input registers (%s), %.1f uW in the frame average'
                 % (len(hold_cells), ', '.join('%d %s' % (n, c) for c, n in sorted(kinds.items())), 1e6 * item5)])

    # item 6: every logic cell above the smallest drive taken down to it, an upper bound
    item6 = 0.0
    item6_window = 0.0
    downsized = 0
    for instance, cell in masters.items():
        match = DRIVE.match(cell)
        if instance in clock or not match or match.group(2) == '1' or match.group(1) + '_1' not in library:
            continue
        small = library[match.group(1) + '_1']
        large = library[cell]

        def internal(data):
            values = [rise + fall for pin in data['pins'].values() for when, related, rise, fall in pin['energy']]
            return sum(values) / len(values) if values else 0.0
        if internal(large) <= 0:
            continue
        ratio = min(1.0, internal(small) / internal(large))
        downsized += 1
        for phase in PHASES:
            entry = phase_power[phase].get(instance)
            if entry:
                item6 += entry[1] * (1.0 - ratio) * cycles[phase] / total_cycles
        if instance in window:
            item6_window += window[instance][1] * (1.0 - ratio)
    rows.append(['6 sizing', item6, item6_window, 0.0, item6, item6_window,
                 'bound: the internal power of all %d logic cells above the smallest drive, taken down to it'
                 % downsized])

    # tables
    lines = ['.. list-table:: access energy of the 512x64 macro at the slow corner (pJ)', '   :header-rows: 1', '',
             '   * - access', '     - A_MEN high', '     - A_MEN low']
    for row in energy_rows:
        lines += ['   * - %s' % row[0]] + ['     - %s' % value for value in row[1:]]
    lines += ['', '.. list-table:: image-store reads a frame (four banks)', '   :header-rows: 1', '',
              '   * - pass', '     - reads now', '     - word changes', '     - skipped', '     - saving in the pass (mW)']
    for row in read_rows:
        lines += ['   * - %s' % row[0]] + ['     - %s' % value for value in row[1:]]
    lines += ['', '.. list-table:: power that the idle gates stop, in the phases where they are closed (mW)',
              '   :header-rows: 1', '', '   * - cells'] + ['     - %s' % phase for phase in PHASES]
    lines += ['     - frame average', '     - %s window' % options.window]
    for row in idle_rows:
        lines += ['   * - %s' % row[0]] + ['     - %s' % value for value in row[1:]]
    lines += ['', '.. list-table:: estimates of the recovery items', '   :header-rows: 1', '',
              '   * - item', '     - frame average (mW)', '     - share', '     - %s window (mW)' % options.window,
              '     - area (um2)', '     - as the analysis charges it (mW)', '     - basis']
    for name, saving, window_saving, area, charged, window_charged, basis in rows:
        share = saving / average
        flag = ' (under 0.5%, dropped)' if share < DROP_SHARE else ''
        lines += ['   * - %s' % name, '     - %.2f' % (1e3 * saving), '     - %.1f%%%s' % (100 * share, flag),
                  '     - %.2f' % (1e3 * window_saving), '     - %+.0f' % area,
                  '     - %.2f and %.2f' % (1e3 * charged, 1e3 * window_charged), '     - %s' % basis]
    text = '\n'.join(lines) + '\n'
    print('frame average %.2f mW, %s window %.2f mW; cases %s' % (1e3 * average, options.window, 1e3 * window_total,
                                                                  ', '.join(rotations)))
    print(text)
    if options.table:
        options.table.write_text(text)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print('FAIL %s' % error)
        sys.exit(1)
