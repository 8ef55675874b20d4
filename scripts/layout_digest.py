#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

SECTIONS = ['DIEAREA', 'ROW', 'TRACKS', 'VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS']


def digest(path):
    hashes = {name: hashlib.sha256() for name in SECTIONS}
    counts = {name: 0 for name in SECTIONS}
    section = None
    for line in open(path, errors='strict'):
        if line.startswith('#'):
            continue
        words = line.split()
        if not words:
            continue
        if words[0] in ('DIEAREA', 'ROW', 'TRACKS'):
            hashes[words[0]].update(line.encode())
            counts[words[0]] += 1
            continue
        if words[0] in SECTIONS:
            section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section:
            hashes[section].update(line.encode())
            if words[0] == '-':
                counts[section] += 1
    return {name: (counts[name], hashes[name].hexdigest()) for name in SECTIONS}


def main():
    parser = argparse.ArgumentParser(
        description='Digest of a DEF by section, without its comment lines, or its check against a digest file.')
    parser.add_argument('def_file')
    parser.add_argument('--check', metavar='DIGEST', help='digest file to compare with')
    options = parser.parse_args()

    found = digest(options.def_file)
    if not options.check:
        for name in SECTIONS:
            print('%-12s %7d %s' % (name, *found[name]))
        return 0

    expected = {}
    for line in open(options.check):
        if line.startswith('#') or not line.strip():
            continue
        match = re.match(r'^(\S+)\s+(\d+)\s+([0-9a-f]{64})$', line.strip())
        if not match or match.group(1) not in SECTIONS:
            print('FAIL unreadable line in %s: %s' % (options.check, line.strip()))
            return 1
        expected[match.group(1)] = (int(match.group(2)), match.group(3))
    missing = [name for name in SECTIONS if name not in expected]
    if missing:
        print('FAIL %s lacks %s' % (options.check, ' '.join(missing)))
        return 1
    differ = [name for name in SECTIONS if found[name] != expected[name]]
    for name in SECTIONS:
        state = 'differs' if name in differ else 'equal'
        print('%-12s %7d against %7d %s' % (name, found[name][0], expected[name][0], state))
    if differ:
        print('FAIL %s is not the layout of %s: %s differ' % (options.def_file, options.check, ', '.join(differ)))
        return 1
    print('PASS %s equals the layout of %s' % (options.def_file, options.check))
    return 0


if __name__ == '__main__':
    sys.exit(main())
