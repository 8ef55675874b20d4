#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(
        description='Four-state simulation of both resets at their minimum lengths, with every other input idle. '
                    'No control output may be unknown afterwards, and each must be low at the end of its reset.')
    parser.add_argument('designs', nargs='*', metavar='DESIGN',
                        help='rtl, or a netlist (default: rtl and the synthesized netlist)')
    parser.add_argument('--sources', default=os.path.join(ROOT, 'design.json'),
                        help='design description whose file list is the RTL (default: design.json)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build/zelkova_rae/reset_check'))
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    designs = options.designs or ['rtl', os.path.join(ROOT, 'build/zelkova_rae/1_synth/zelkova_rae.v')]
    description = json.load(open(options.sources))
    sources = description['files']
    periods = [clock['period_ns'] for clock in description['clocks'] if clock['port'] == 'clk']
    if len(periods) != 1:
        print('FAIL: %s gives no single clk period' % options.sources)
        return 1
    period = '+period_ns=%s' % periods[0]

    passed = True
    for number, design in enumerate(designs):
        if design == 'rtl':
            label, files = 'rtl', [os.path.join(ROOT, name) for name in sources]
        else:
            path = os.path.abspath(design)
            label = os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path
            files = [path]
        folder = os.path.join(options.out, '%d_%s' % (number, 'rtl' if design == 'rtl' else 'netlist'))
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, 'simulation.log')
        status = subprocess.run([os.path.join(ROOT, 'tools', 'simulate.sh'), 'reset_check_tb', log] + files
                                + [os.path.join(ROOT, 'tests', 'reset', 'reset_check_tb.sv'), period],
                                cwd=folder).returncode
        lines = [line.strip() for line in open(log, errors='replace') if line.strip().startswith('reset check:')]
        summary = [line for line in lines if re.search(r'\d+ checks over', line)]
        good = status == 0 and len(summary) == 1 and ' 0 unknown, 0 not low' in summary[0]
        passed &= good
        text = summary[0][len('reset check: '):] if summary else 'no result from the simulator'
        print('%s %s at %s ns: %s' % ('PASS' if good else 'FAIL', label, periods[0], text))
        for line in lines:
            if line not in summary:
                print('  ' + line[len('reset check: '):])
        if status != 0:
            print('  simulator exit %d, see %s' % (status, log))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
