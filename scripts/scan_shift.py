#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
MODELS = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref')
CELL_MODELS = [os.path.join(MODELS, 'sg13g2_stdcell', 'verilog', 'sg13g2_stdcell.v')]

# cells that a chain may pass through, with their data input; inverters flip the bit
TRANSPARENT = re.compile(r'^sg13g2_(buf|inv|dlygate|dllr|dlhq|dlhr)')
INVERTING = re.compile(r'^sg13g2_inv')


class ChainFault(Exception):
    pass


def read_directions(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'^\s*module\s+(\w+)(.*?)^\s*endmodule', text, re.S | re.M):
            pins = set()
            for declaration in re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);', body, re.M):
                pins.update(pin.strip() for pin in declaration.split(','))
            outputs[name] = pins
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def read_netlist(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    instances = []
    for statement in text.split(';'):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', match.group(3)):
            if net:
                pins[pin] = net_name(net)
        instances.append((match.group(1), net_name(match.group(2)), pins))
    return instances


def main():
    parser = argparse.ArgumentParser(
        description='Shifts a sequence through every scan chain of a netlist in the simulator and checks each bit '
                    'at its scan output, a chain length later.')
    parser.add_argument('netlist', nargs='?', default=os.path.join(ROOT, 'build/zelkova_rae/4_place/zelkova_rae.v'))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build/zelkova_rae/scan_shift'))
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    options.netlist = os.path.abspath(options.netlist)
    os.makedirs(options.out, exist_ok=True)

    outputs = read_directions(CELL_MODELS)
    instances = read_netlist(options.netlist)
    sinks, drives = {}, {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drives.setdefault(index, {})[pin] = net
            else:
                sinks.setdefault(net, []).append((index, pin))
    flops = {index for index, (cell, name, pins) in enumerate(instances) if 'SCD' in pins}

    # spare flops, clocked from a tie cell, belong to no chain
    tied_nets = {net for index, (cell, name, pins) in enumerate(instances)
                 if cell in ('sg13g2_tiehi', 'sg13g2_tielo') for net in drives.get(index, {}).values()}
    spares = {index for index in flops if instances[index][2].get('CLK') in tied_nets}
    flops -= spares
    if spares:
        print('note: %d spare flops clocked from a tie cell are left out of the chains' % len(spares))

    # chains
    # a chain is followed from its input through buffers, inverters and
    # lockup latches to the next scan input, until it reaches a scan output.
    def next_stop(nets):
        stops, lockups, queue, seen = [], 0, list(nets), set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r'scan_out\[\d+\]', net):
                stops.append(('port', net, inverted))
            for index, pin in sinks.get(net, []):
                cell = instances[index][0]
                if index in flops and pin == 'SCD':
                    stops.append(('flop', index, inverted))
                elif TRANSPARENT.match(cell) and pin in ('A', 'D'):
                    lockups += cell.startswith('sg13g2_dl') and not cell.startswith('sg13g2_dlygate')
                    flip = inverted ^ bool(INVERTING.match(cell))
                    queue.extend((out, flip) for out in drives.get(index, {}).values())
        return stops, lockups

    chains, on_chain = [], set()
    for chain in range(CHAINS):
        port = 'scan_in[%d]' % chain
        nets, length, lockups = [(port, False)], 0, 0
        try:
            while True:
                stops, passed = next_stop(nets)
                lockups += passed
                flop_stops = [stop for stop in stops if stop[0] == 'flop']
                if len(flop_stops) > 1:
                    raise ChainFault('branches after %d flops' % length)
                if flop_stops:
                    index, inverted = flop_stops[0][1], flop_stops[0][2]
                    if index in on_chain:
                        raise ChainFault('meets %s a second time' % instances[index][1])
                    on_chain.add(index)
                    length += 1
                    outputs_of = drives.get(index, {})
                    nets = [(outputs_of[pin], inverted ^ (pin == 'Q_N')) for pin in ('Q', 'Q_N') if pin in outputs_of]
                    continue
                if not stops:
                    raise ChainFault('stops after %d flops' % length)
                if stops[0][1] != 'scan_out[%d]' % chain:
                    raise ChainFault('ends on %s' % stops[0][1])
                chains.append({'length': length, 'lockups': lockups, 'inverted': stops[0][2], 'fault': None})
                break
        except ChainFault as fault:
            chains.append({'length': 0, 'lockups': lockups, 'inverted': False, 'fault': str(fault)})

    # a chain that can't be traced is still shifted, at the length that
    # balanced chains would have
    planned = -(-len(flops) // CHAINS)
    latency = [entry['length'] if not entry['fault'] else planned for entry in chains]

    # simulation
    package = os.path.join(options.out, 'scan_chains_pkg.sv')
    with open(package, 'w') as file:
        file.write('package scan_chains_pkg;\n')
        file.write('  timeunit 1ns;\n  timeprecision 1ps;\n')
        file.write('  localparam int CHAINS = %d;\n' % CHAINS)
        file.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ', '.join(map(str, latency)))
        file.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % ', '.join(str(int(c['inverted'])) for c in chains))
        file.write('endpackage\n')
    log = os.path.join(options.out, 'simulation.log')
    status = subprocess.run([os.path.join(ROOT, 'tools', 'simulate.sh'), 'scan_shift_tb', log, package,
                             os.path.abspath(options.netlist), os.path.join(ROOT, 'tests', 'scan', 'scan_shift_tb.sv')],
                            cwd=options.out).returncode
    results = {}
    for line in open(log, errors='replace'):
        match = re.match(r'\s*scan chain (\d+): (\d+) checked, (\d+) mismatches, first at cycle (-?\d+)', line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    # report
    passed = True
    for chain, entry in enumerate(chains):
        lockups = '%d lockup latch%s' % (entry['lockups'], '' if entry['lockups'] == 1 else 'es')
        if entry['fault']:
            text = '%s, %s before that' % (entry['fault'], lockups)
        else:
            text = '%d flops, %s' % (entry['length'], lockups)
        if chain in results:
            checked, mismatches, first = results[chain]
            text += ', %d of %d bits right at scan_out[%d] after %d cycles' % (
                checked - mismatches, checked, chain, latency[chain])
            if mismatches:
                text += ', first wrong at cycle %d' % first
            good = not entry['fault'] and mismatches == 0 and checked >= 2 * latency[chain]
        else:
            text += ', no result from the simulator'
            good = False
        passed &= good
        print('%s chain %d: %s' % ('PASS' if good else 'FAIL', chain, text))

    lengths = [entry['length'] for entry in chains if not entry['fault']]
    balanced = len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1 and len(on_chain) == len(flops)
    print('%s chains: %d of %d scan flops on a chain, lengths %s' % (
        'PASS' if balanced else 'FAIL', len(on_chain), len(flops), ', '.join(map(str, lengths)) or 'none'))
    if status != 0:
        print('FAIL simulator: exit %d, see %s' % (status, log))
    return 0 if passed and balanced and status == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
