#!/usr/bin/env python3
"""Find the store window of a locked bench run: the stretch in which a frame
streams into one half of the image store while pass 1 of the frame before it
reads the other half. Writes a copy of the sign-off configuration whose
power is taken from that run over that window, since a time given to
sign-off as a variable reads as text."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, 'tests', 'power', 'store_window_probe.sv')
# a frame less its last beat, which waits for the engine
LEAST_BEATS = 4095


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sources', required=True, help='design file of the release (rtl and bench)')
    parser.add_argument('--run', required=True, help="the bench run's plusargs, as in the design file")
    parser.add_argument('--out', required=True, help='folder for the simulation')
    parser.add_argument('--config', required=True, help='sign-off configuration of the release')
    parser.add_argument('--config-out', required=True, help='copy of it with the store window as its power window')
    options = parser.parse_args()

    design = json.load(open(options.sources))
    runs = [run for run in design['bench']['plusargs'] if run.split() == options.run.split()]
    if len(runs) != 1:
        sys.exit('store_window: run "%s" is not in %s' % (options.run, options.sources))
    files = [os.path.join(ROOT, name) for name in design['files'] + design['bench']['files']]
    os.makedirs(options.out, exist_ok=True)
    log = os.path.join(options.out, 'simulation.log')
    status = subprocess.run([os.path.join(ROOT, 'tools', 'simulate.sh'), design['bench']['top'], log]
                            + files + [PROBE] + options.run.split(), cwd=ROOT).returncode
    text = open(log, errors='replace').read() if os.path.exists(log) else ''
    if status != 0 or 'BENCH PASS' not in text:
        sys.exit('store_window: the run failed (exit %d), see %s' % (status, log))
    found = re.findall(r'^store window: (\d+) beats from ([\d.]+) ns to ([\d.]+) ns$', text, re.MULTILINE)
    if len(found) != 1:
        sys.exit('store_window: no store window in %s' % log)
    beats, start, end = int(found[0][0]), float(found[0][1]), float(found[0][2])
    if beats < LEAST_BEATS:
        sys.exit('store_window: only %d beats streamed during a pass 1, %d expected' % (beats, LEAST_BEATS))

    name = ','.join(argument.lstrip('+') for argument in options.run.split())
    text = open(options.config).read()
    power = {'workload': '"%s"' % name, 'from_ns': '%d' % (int(start) + 1), 'to_ns': '%d' % int(end)}
    section = re.search(r'^\[power\]\n(.*?)(?=^\[|\Z)', text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit('store_window: %s has no [power] table' % options.config)
    body = section.group(1)
    for key, value in power.items():
        body, count = re.subn(r'^%s = .*$' % key, '%s = %s' % (key, value), body, flags=re.MULTILINE)
        if count != 1:
            sys.exit('store_window: [power] of %s has %d lines for %s' % (options.config, count, key))
    with open(options.config_out, 'w') as out:
        out.write(text[:section.start(1)] + body + text[section.end(1):])
    print('store window of %s: %d beats from %.3f to %.3f ns' % (name, beats, start, end))
    return 0


if __name__ == '__main__':
    sys.exit(main())
